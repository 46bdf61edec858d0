// Slot table of the pixel cache with the blocked-slot vectors of the issue rule.
module ldc_slot_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,                 // pass opens
  input  logic             released,
  input  logic             accept,
  input  logic [4:0]       accept_slot,
  input  logic [15:0]      accept_after,
  input  logic [14:0]      accept_neighbours,     // {lower_right, lower, right}
  input  logic             start,
  input  logic [4:0]       start_slot,
  input  logic             done,
  input  logic [4:0]       done_slot,
  input  logic [15:0]      line,
  input  logic [15:0]      line_next,
  input  logic             line_ahead,            // vectors are wanted for line_next
  input  logic             line_advance,          // line becomes line_next at this edge
  output logic [31:0]      pending,
  output logic [31:0][4:0] right,
  output logic [31:0][4:0] lower,
  output logic [31:0][4:0] lower_right,
  output logic [31:0]      blocked_here,
  output logic [31:0]      blocked_right,
  output logic [31:0]      blocked_lower,
  output logic [31:0]      blocked_lower_right,
  output logic             due_next_line
);

  logic [31:0] pending_q;
  logic [31:0] accept_hit;
  logic [31:0] start_hit;
  logic [31:0] done_hit;
  logic [31:0] due_at_line;
  logic [31:0] due_at_next;
  logic [31:0] reached_q;        // after_lines <= line, kept up to date without a magnitude compare
  logic        accept_reached;

  // PER-SLOT FIELDS
  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic        accept_clock;
    logic        start_clock;
    logic [15:0] after_q;
    logic [14:0] pending_neighbours_q;
    logic [14:0] neighbours_q;

    assign accept_hit[slot] = accept & (accept_slot == 5'(slot));
    assign start_hit[slot] = start & (start_slot == 5'(slot));
    assign done_hit[slot] = done & (done_slot == 5'(slot));

    ldc_clock_gate u_accept_gate (
      .clk         (clk),
      .enable      (accept_hit[slot]),
      .test_enable (scan_en),
      .gated_clk   (accept_clock)
    );

    always_ff @(posedge accept_clock) begin
      after_q <= accept_after;
      pending_neighbours_q <= accept_neighbours;
    end

    ldc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_hit[slot]),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    always_ff @(posedge start_clock) begin
      neighbours_q <= pending_neighbours_q;
    end

    assign right[slot] = neighbours_q[4:0];
    assign lower[slot] = neighbours_q[9:5];
    assign lower_right[slot] = neighbours_q[14:10];
    assign due_at_next[slot] = after_q == line_next;
    assign due_at_line[slot] = reached_q[slot] | (line_ahead & due_at_next[slot]);
  end

  // LINE REACHED
  // Lines only step by one, so after_lines <= line is set at acceptance from one compare on
  // the accepted entry, and afterwards by an equality with the next line at each step.
  assign accept_reached = (accept_after <= line) | (line_advance & (accept_after == line_next));

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (accept_hit[slot]) begin
        reached_q[slot] <= accept_reached;
      end else begin
        reached_q[slot] <= reached_q[slot] | (line_advance & due_at_next[slot]);
      end
    end
  end

  // PENDING BITS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~done_hit) | accept_hit;
    end
  end

  assign pending = pending_q;

  // BLOCKED-SLOT VECTORS
  // The vectors are registered, because a lookup through a neighbour field is too slow for the
  // issue cycle. They are built from the next state (pending bits after this cycle's accept and
  // done, line given by line_ahead), and an entry accepted now is folded in directly so that it
  // blocks from the next cycle on. The neighbour fields are one cycle old when used, which is
  // safe because a slot's fields change only at its load start, when every beat still to issue
  // that names it is of a later line and already blocked by its pending bit.
  logic [31:0] blocking;
  logic        accept_due;
  logic        kill;
  logic [31:0] here_d;
  logic [31:0] right_d;
  logic [31:0] lower_d;
  logic [31:0] lower_right_d;

  assign blocking = pending_q & ~done_hit & due_at_line;
  assign accept_due = accept & ((accept_after <= line) | (line_ahead & (accept_after == line_next)));
  assign kill = clear | released;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      here_d[slot] = blocking[slot] | (accept_due & accept_hit[slot]);
      right_d[slot] = blocking[right[slot]] | (accept_due & (right[slot] == accept_slot));
      lower_d[slot] = blocking[lower[slot]] | (accept_due & (lower[slot] == accept_slot));
      lower_right_d[slot] = blocking[lower_right[slot]] | (accept_due & (lower_right[slot] == accept_slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || kill) begin
      blocked_here <= '0;
      blocked_right <= '0;
      blocked_lower <= '0;
      blocked_lower_right <= '0;
      due_next_line <= 1'b0;
    end else begin
      blocked_here <= here_d;
      blocked_right <= right_d;
      blocked_lower <= lower_d;
      blocked_lower_right <= lower_right_d;
      due_next_line <= |(pending_q & ~done_hit & due_at_next) | (accept & (accept_after == line_next));
    end
  end

endmodule
