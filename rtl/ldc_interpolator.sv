// Bilinear interpolation of one lane in three pipeline stages, exact to the last bit.
module ldc_interpolator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       stage_enable,  // valid ahead of each stage
  input  logic [3:0][11:0] corner,        // I00, I01, I10, I11
  input  logic [5:0]       right_weight,  // a
  input  logic [6:0]       left_weight,   // 64 - a
  input  logic [5:0]       lower_weight,  // b
  output logic [11:0]      pixel
);

  logic [2:0] stage_clock;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    ldc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // HORIZONTAL
  // Both weights arrive from registers, so each product starts its stage and the two
  // products of a row share one adder tree.
  logic [17:0] top_next;
  logic [17:0] bottom_next;
  logic [17:0] top;
  logic [17:0] bottom;
  logic [5:0]  bottom_weight;
  logic [6:0]  top_weight;

  assign top_next = 18'(left_weight) * 18'(corner[0]) + 18'(right_weight) * 18'(corner[1]);
  assign bottom_next = 18'(left_weight) * 18'(corner[2]) + 18'(right_weight) * 18'(corner[3]);

  always_ff @(posedge stage_clock[0]) begin
    top <= top_next;
    bottom <= bottom_next;
    bottom_weight <= lower_weight;
    top_weight <= 7'd64 - 7'(lower_weight);
  end

  // VERTICAL
  logic [23:0] top_product;
  logic [23:0] bottom_product;

  always_ff @(posedge stage_clock[1]) begin
    top_product <= 24'(top_weight) * 24'(top);
    bottom_product <= 24'(bottom_weight) * 24'(bottom);
  end

  // ROUNDING
  // The sum is at most 4095 * 4096 + 2048, so 24 bits hold it.
  logic [11:0] rounded;

  assign rounded = 12'((top_product + bottom_product + 24'd2048) >> 12);

  always_ff @(posedge stage_clock[2]) begin
    pixel <= rounded;
  end

endmodule
