`timescale 1ns/1ps

module ldc_passthrough_check #(
  parameter int WIDTH = 384
) (
  input  logic             clk,
  input  longint           cycle,
  output logic [WIDTH-1:0] pt_in,
  input  logic [WIDTH-1:0] pt_out,
  output logic [WIDTH-1:0] rose,
  output logic [WIDTH-1:0] fell,
  output int unsigned      errors
);

  logic [WIDTH-1:0] sent_1;              // pt_in one cycle back
  logic [WIDTH-1:0] sent_2;              // pt_in two cycles back
  logic [WIDTH-1:0] last_out;
  int unsigned      edges = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i += 32) value[i +: 32] = $urandom();
    return value;
  endfunction

  initial begin
    errors = 0;
    rose = '0;
    fell = '0;
    pt_in = random_word();
  end

  // No reset, because the bus keeps passing data while rst_n is low
  always @(posedge clk) begin
    if (edges >= 2) begin
      if (pt_out !== sent_2) begin
        errors++;
        if (errors <= 10)
          $display("BENCH FAIL cycle %0d: pt_out differs from pt_in two cycles earlier in bits %h",
                   cycle, pt_out ^ sent_2);
      end
      if (edges >= 3) begin
        rose = rose | (pt_out & ~last_out);
        fell = fell | (~pt_out & last_out);
      end
      last_out = pt_out;
    end
    sent_2 = sent_1;
    sent_1 = pt_in;
    edges++;
    pt_in <= random_word();
  end

endmodule
