// Bank read registers and the crossbar from banks to lane window quads.
module ldc_read_crossbar #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [15:0]                 capture,      // bank was read at the last edge
  // Bits [15:12] of every pixel are not part of the image and are dropped here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0][63:0]           read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][3:0][3:0]  quad_bank,    // R stage
  input  logic [LANES-1:0][3:0]       quad_enable,  // R stage
  output logic [LANES-1:0][3:0][47:0] quad_pixels   // X stage
);

  localparam int BANKS = 16;
  localparam int QUADS = 4;

  // R REGISTERS
  logic [BANKS-1:0][47:0] bank_pixels;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        read_clock;
    logic [47:0] pixels;

    ldc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      pixels <= {read_data[b][59:48], read_data[b][43:32], read_data[b][27:16], read_data[b][11:0]};
    end

    assign bank_pixels[b] = pixels;
  end

  // X REGISTERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      logic [BANKS-1:0] select;
      logic [47:0]      selected;
      logic             quad_clock;
      logic [47:0]      pixels;

      // One-hot AND-OR select, smaller than a binary mux tree
      assign select = BANKS'(1) << quad_bank[lane][quad];

      always_comb begin
        selected = '0;
        for (int b = 0; b < BANKS; b++) begin
          selected = selected | (bank_pixels[b] & {48{select[b]}});
        end
      end

      ldc_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (quad_enable[lane][quad]),
        .test_enable (scan_en),
        .gated_clk   (quad_clock)
      );

      always_ff @(posedge quad_clock) begin
        pixels <= selected;
      end

      assign quad_pixels[lane][quad] = pixels;
    end
  end

endmodule
