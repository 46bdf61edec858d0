// Corner pixel select by reference offset parity, with zero-weight corners cleared.
module ldc_pixel_select #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        enable,        // X stage valid
  input  logic [LANES-1:0][3:0][47:0] quad_pixels,   // X stage
  input  logic [LANES-1:0]            pixel,
  input  logic [LANES-1:0]            odd_x,
  input  logic [LANES-1:0]            odd_y,
  input  logic [LANES-1:0][5:0]       weight_a,
  input  logic [LANES-1:0][5:0]       weight_b,
  output logic [LANES-1:0][3:0][11:0] corner         // C stage: I00, I01, I10, I11
);

  localparam int CORNERS = 4;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                      has_a;
    logic                      has_b;
    logic [CORNERS-1:0]        keep;
    logic [CORNERS-1:0][11:0]  selected;
    logic                      corner_clock;
    logic [CORNERS-1:0][11:0]  corner_pixels;

    // ZERO-WEIGHT CORNERS
    // Zero-weight corners are forced to 0, because their bank may not have been read.
    assign has_a = |weight_a[lane];
    assign has_b = |weight_b[lane];
    assign keep[0] = pixel[lane];
    assign keep[1] = pixel[lane] & has_a;
    assign keep[2] = pixel[lane] & has_b;
    assign keep[3] = pixel[lane] & has_a & has_b;

    // PARITY SELECT
    // Corner (cx, cy) lies in window quad (odd_x & cx) + 2 (odd_y & cy), at pixel
    // (odd_x ^ cx) + 2 (odd_y ^ cy) of that quad.
    for (genvar c = 0; c < CORNERS; c++) begin : g_corner
      logic [1:0] quad;
      logic [1:0] position;

      assign quad = {odd_y[lane] & 1'(c / 2), odd_x[lane] & 1'(c % 2)};
      assign position = {odd_y[lane] ^ 1'(c / 2), odd_x[lane] ^ 1'(c % 2)};
      assign selected[c] = keep[c] ? quad_pixels[lane][quad][12 * position +: 12] : 12'd0;
    end

    // C REGISTERS
    ldc_clock_gate u_corner_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (corner_clock)
    );

    always_ff @(posedge corner_clock) begin
      corner_pixels <= selected;
    end

    assign corner[lane] = corner_pixels;
  end

endmodule
