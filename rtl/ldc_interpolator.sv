// Bilinear interpolation of one lane in three pipeline stages, exact to the last bit.
module ldc_interpolator (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       stage_enable,  // valid ahead of each stage
  input  logic [3:0][11:0] corner,        // I00, I01, I10, I11
  input  logic [5:0]       right_weight,  // a
  input  logic [5:0]       lower_weight,  // b
  output logic [11:0]      pixel
);

  // Each product is the sum of one shifted copy of a difference per weight bit, reduced by
  // carry-save adders and a single carry-propagate add per stage. The adder tree is written
  // out so that no stage depends on how synthesis maps a multiplier.
  //   top    = (64 - a) I00 + a I01 = 64 I00 + a (I01 - I00)
  //   bottom - top = 64 (I10 - I00) + a (I11 - I10 - I01 + I00)
  //   pixel  = ((64 - b) top + b bottom + 2048) >> 12 = (64 top + b (bottom - top) + 2048) >> 12
  // Every sum is taken modulo its register width. The true values fit that width, so the
  // wrapped results are exact.

  function automatic logic [1:0][23:0] carry_save(
    input logic [23:0] x,
    input logic [23:0] y,
    input logic [23:0] z
  );
    logic [1:0][23:0] terms;

    terms[0] = x ^ y ^ z;
    terms[1] = {(x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]), 1'b0};
    return terms;
  endfunction

  // Shifted copies of a signed difference, one per bit of a 6-bit weight
  function automatic logic [5:0][23:0] partial_products(
    input logic [5:0]  weight,
    input logic [23:0] difference  // sign-extended
  );
    logic [5:0][23:0] products;

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      products[bit_index] = weight[bit_index] ? difference << bit_index : 24'd0;
    end
    return products;
  endfunction

  // Sum of six partial products and two more terms, in four carry-save levels
  function automatic logic [1:0][23:0] reduce_eight(
    input logic [5:0][23:0] products,
    input logic [23:0]      extra_0,
    input logic [23:0]      extra_1
  );
    logic [1:0][23:0] level_1a;
    logic [1:0][23:0] level_1b;
    logic [1:0][23:0] level_2a;
    logic [1:0][23:0] level_2b;
    logic [1:0][23:0] level_3;

    level_1a = carry_save(products[0], products[1], products[2]);
    level_1b = carry_save(products[3], products[4], products[5]);
    level_2a = carry_save(level_1a[0], level_1a[1], level_1b[0]);
    level_2b = carry_save(level_1b[1], extra_0, extra_1);
    level_3 = carry_save(level_2a[0], level_2a[1], level_2b[0]);
    return carry_save(level_3[0], level_3[1], level_2b[1]);
  endfunction

  logic [2:0] stage_clock;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    ldc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // DIFFERENCES
  logic [12:0]      top_difference_next;       // I01 - I00
  logic [12:0]      left_difference_next;      // I10 - I00
  logic [1:0][23:0] cross_terms;
  logic [13:0]      cross_difference_next;     // I11 - I10 - I01 + I00

  assign top_difference_next = 13'(corner[1]) - 13'(corner[0]);
  assign left_difference_next = 13'(corner[2]) - 13'(corner[0]);

  // The two's complement of I10 and I01 is ~x + 1. Both ones go into bit 0 of the carry
  // vectors, which is always zero.
  logic [1:0][23:0] cross_level_1;

  assign cross_level_1 = carry_save(24'(corner[3]), {12'hfff, ~corner[2]}, {12'hfff, ~corner[1]});
  assign cross_terms = carry_save(cross_level_1[0], cross_level_1[1] | 24'd1, 24'(corner[0]));
  assign cross_difference_next = 14'(cross_terms[0]) + 14'(cross_terms[1] | 24'd1);

  logic [12:0] top_difference;
  logic [12:0] left_difference;
  logic [13:0] cross_difference;
  logic [11:0] reference;
  logic [5:0]  horizontal_weight;
  logic [5:0]  vertical_weight_1;

  always_ff @(posedge stage_clock[0]) begin
    top_difference <= top_difference_next;
    left_difference <= left_difference_next;
    cross_difference <= cross_difference_next;
    reference <= corner[0];
    horizontal_weight <= right_weight;
    vertical_weight_1 <= lower_weight;
  end

  // HORIZONTAL
  logic [1:0][23:0] top_terms;
  logic [1:0][23:0] vertical_terms;
  logic [17:0]      top_next;
  logic [18:0]      vertical_next;  // bottom - top

  assign top_terms = reduce_eight(
    partial_products(horizontal_weight, {{11{top_difference[12]}}, top_difference}),
    {6'd0, reference, 6'd0},
    24'd0
  );
  assign vertical_terms = reduce_eight(
    partial_products(horizontal_weight, {{10{cross_difference[13]}}, cross_difference}),
    {{5{left_difference[12]}}, left_difference, 6'd0},
    24'd0
  );
  assign top_next = 18'(top_terms[0]) + 18'(top_terms[1]);
  assign vertical_next = 19'(vertical_terms[0]) + 19'(vertical_terms[1]);

  logic [17:0] top;
  logic [18:0] vertical;
  logic [5:0]  vertical_weight_2;

  always_ff @(posedge stage_clock[1]) begin
    top <= top_next;
    vertical <= vertical_next;
    vertical_weight_2 <= vertical_weight_1;
  end

  // VERTICAL AND ROUNDING
  // The rounded sum is at most 4095 * 4096 + 2048, so 24 bits hold it.
  logic [1:0][23:0] pixel_terms;
  logic [11:0]      rounded;

  assign pixel_terms = reduce_eight(
    partial_products(vertical_weight_2, {{5{vertical[18]}}, vertical}),
    {top, 6'd0},
    24'd2048
  );
  assign rounded = 12'((pixel_terms[0] + pixel_terms[1]) >> 12);

  always_ff @(posedge stage_clock[2]) begin
    pixel <= rounded;
  end

endmodule
