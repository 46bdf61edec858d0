// Two register stages on the pass-through bus.
module ldc_pass_through (
  input  logic         clk,
  input  logic [383:0] pt_in,
  output logic [383:0] pt_out
);

  logic [383:0] stage1_q;

  // No reset and no enable, so the bus keeps running through reset.
  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    pt_out <= stage1_q;
  end

endmodule
