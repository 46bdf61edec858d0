// Cache address stage that assigns banks to lanes, lowest lane first, and flags bank collisions.
module ldc_bank_address #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       l0_valid,
  input  logic [LANES-1:0][3:0][4:0] l0_slot,
  input  logic [LANES-1:0][2:0]      l0_qx,
  input  logic [LANES-1:0][2:0]      l0_qy,
  input  logic [LANES-1:0][3:0]      l0_use,
  output logic [15:0]                read_enable,
  output logic [15:0][6:0]           read_address,
  output logic [LANES-1:0][3:0][3:0] quad_bank,
  output logic                       collision
);

  localparam int BANKS = 16;
  localparam int QUADS = 4;

  // WINDOW QUAD PLACEMENT
  logic [LANES-1:0][QUADS-1:0][3:0] bank;
  logic [LANES-1:0][QUADS-1:0][6:0] word;
  logic [LANES-1:0][QUADS-1:0]      claim;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      logic [2:0] tile_qx;
      logic [2:0] tile_qy;

      // The 3-bit sums wrap into the neighbour tile, whose slot the fetcher has resolved.
      assign tile_qx = l0_qx[lane] + 3'(quad % 2);
      assign tile_qy = l0_qy[lane] + 3'(quad / 2);
      assign bank[lane][quad] = {tile_qy[1:0], tile_qx[1:0]};
      assign word[lane][quad] = {l0_slot[lane][quad], tile_qy[2], tile_qx[2]};
      assign claim[lane][quad] = l0_valid & l0_use[lane][quad];
    end
  end

  // CLAIMS PER BANK
  logic [BANKS-1:0][LANES-1:0]      hit;
  logic [BANKS-1:0][LANES-1:0][6:0] lane_word;
  logic [BANKS-1:0]                 next_enable;
  logic [BANKS-1:0][6:0]            next_address;
  logic [BANKS-1:0]                 conflict;

  // A lane's four window quads fall on four different banks, so at most one quad of a lane
  // matches a bank and the quad words can be merged with an OR.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[b][lane] = 1'b0;
        lane_word[b][lane] = '0;
        for (int quad = 0; quad < QUADS; quad++) begin
          if (claim[lane][quad] && bank[lane][quad] == 4'(b)) begin
            hit[b][lane] = 1'b1;
            lane_word[b][lane] = lane_word[b][lane] | word[lane][quad];
          end
        end
      end
    end
  end

  // Lowest lane wins
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_enable[b] = |hit[b];
      next_address[b] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (hit[b][lane]) begin
          next_address[b] = lane_word[b][lane];
        end
      end
      conflict[b] = 1'b0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (hit[b][lane] && lane_word[b][lane] != next_address[b]) begin
          conflict[b] = 1'b1;
        end
      end
    end
  end

  // A REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       address_clock;
    logic [6:0] address;

    ldc_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (next_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      address <= next_address[b];
    end

    assign read_address[b] = address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      collision <= 1'b0;
    end else begin
      read_enable <= next_enable;
      collision <= |conflict;
    end
  end

  // Bank of each window quad, carried to the crossbar select
  logic quad_clock;

  ldc_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (l0_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    quad_bank <= bank;
  end

endmodule
