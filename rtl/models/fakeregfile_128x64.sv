// Simulation model of the fakeregfile_128x64 register-file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        collide;

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read of the word being written at the same edge returns X in the written bits.
  assign collide = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= collide ? ((memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in)) : memory[raddr_in];
    end
  end

endmodule
