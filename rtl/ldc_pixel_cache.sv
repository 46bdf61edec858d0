// Pixel cache of sixteen bank macros with a tile write stage per bank row.
module ldc_pixel_cache (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0]       read_enable,
  input  logic [15:0][6:0]  read_address,
  output logic [15:0][63:0] read_data,
  input  logic              tw_valid,
  input  logic [4:0]        tw_slot,
  input  logic [4:0]        tw_beat,
  input  logic [127:0]      tw_data
);

  localparam int ROWS = 2;
  localparam int ROW_BANKS = 8;

  // Beat k carries quads (2 (k mod 4), k div 4) and its right neighbour. Bit 3 of k is
  // bit 1 of qy and picks the bank row. Bits 2 and 0 pick the bank pair within the row.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                 row_write;
    logic                 write_clock;
    logic [ROW_BANKS-1:0] write_enable;
    logic [6:0]           write_address;
    logic [127:0]         write_data;

    // WRITE STAGE
    assign row_write = tw_valid & (tw_beat[3] == 1'(row));

    ldc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_address <= {tw_slot, tw_beat[4], tw_beat[1]};
      write_data <= tw_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable <= '0;
      end else begin
        for (int local_bank = 0; local_bank < ROW_BANKS; local_bank++) begin
          write_enable[local_bank] <= row_write & (tw_beat[2] == local_bank[2]) & (tw_beat[0] == local_bank[1]);
        end
      end
    end

    // BANKS
    for (genvar local_bank = 0; local_bank < ROW_BANKS; local_bank++) begin : g_bank
      localparam int BANK = ROW_BANKS * row + local_bank;

      ldc_bank_ram u_bank (
        .clk           (clk),
        .read_enable   (read_enable[BANK]),
        .read_address  (read_address[BANK]),
        .read_data     (read_data[BANK]),
        .write_enable  (write_enable[local_bank]),
        .write_address (write_address),
        .write_data    (local_bank % 2 == 1 ? write_data[127:64] : write_data[63:0])
      );
    end
  end

endmodule
