// Load schedule buffer of 32 entries with a registered head.
module ldc_schedule_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        write,
  input  logic        write_both,        // else only the low entry of the beat
  input  logic [59:0] write_low,
  input  logic [59:0] write_high,
  input  logic        pop,
  output logic        head_valid,
  output logic [59:0] head,
  output logic [5:0]  held               // entries behind the head
);

  logic [5:0]        write_ptr_q;
  logic [5:0]        read_ptr_q;
  logic              head_valid_q;
  logic              refill;
  logic [31:0][59:0] entries;

  assign held = write_ptr_q - read_ptr_q;
  assign refill = (held != 6'd0) & (~head_valid_q | pop);

  // POINTERS
  // A beat fills an even-odd pair. Only the last beat of a schedule can leave the write
  // pointer odd, and nothing is written after it until the next flush.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + (write ? (write_both ? 6'd2 : 6'd1) : 6'd0);
      read_ptr_q <= read_ptr_q + {5'd0, refill};
      head_valid_q <= refill | (head_valid_q & ~pop);
    end
  end

  assign head_valid = head_valid_q;

  // ENTRIES
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic        low_clock;
    logic        high_clock;
    logic [59:0] low_q;
    logic [59:0] high_q;
    logic        row_hit;

    assign row_hit = write & (write_ptr_q[4:1] == 4'(row));

    ldc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (row_hit),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    always_ff @(posedge low_clock) begin
      low_q <= write_low;
    end

    ldc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (row_hit & write_both),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge high_clock) begin
      high_q <= write_high;
    end

    assign entries[2 * row] = low_q;
    assign entries[2 * row + 1] = high_q;
  end

  // HEAD
  logic head_clock;

  ldc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= entries[read_ptr_q[4:0]];
  end

endmodule
