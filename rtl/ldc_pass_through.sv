// Pass-through bus: two register stages with no reset and no enable, running through reset.
module ldc_pass_through (
  input  logic         clk,
  input  logic [383:0] pt_in,
  output logic [383:0] pt_out
);

  logic [383:0] stage1_q;

  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    pt_out <= stage1_q;
  end

endmodule
