// Map fetcher that decodes the map stream and issues pixel groups to the lanes.
module ldc_map_fetcher #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,              // registered copy of the reset port
  input  logic                       port_rst_n,         // reset port, for the registers at ports
  input  logic                       scan_en,

  // map stream
  input  logic [127:0]               map_data,
  input  logic                       map_valid,
  output logic                       map_ready,
  output logic                       map_done,
  output logic                       map_error,

  // pass configuration to the loader
  output logic                       pass_open,
  output logic [30:0]                pass_src_base,      // src_base[39:9]
  output logic [35:0]                pass_sched_base,    // sched_base[39:4]
  output logic [15:0]                pass_sched_len,
  output logic [15:0]                pass_lines,

  // slot table and schedule state from the loader
  output logic [15:0]                line,
  output logic [15:0]                line_next,
  output logic                       line_ahead,
  output logic                       line_advance,
  input  logic [31:0]                blocked_here,
  input  logic [31:0]                blocked_right,
  input  logic [31:0]                blocked_lower,
  input  logic [31:0]                blocked_lower_right,
  input  logic                       due_next_line,
  input  logic [31:0][4:0]           right,
  input  logic [31:0][4:0]           lower,
  input  logic [31:0][4:0]           lower_right,
  input  logic                       schedule_clear,
  input  logic                       loader_idle,
  input  logic                       loader_error,

  // read path
  input  logic                       collision,
  output logic                       l0_valid,
  output logic [LANES-1:0]           l0_pixel,
  output logic [LANES-1:0][3:0][4:0] l0_slot,
  output logic [LANES-1:0][2:0]      l0_qx,
  output logic [LANES-1:0][2:0]      l0_qy,
  output logic [LANES-1:0]           l0_px,
  output logic [LANES-1:0]           l0_py,
  output logic [LANES-1:0][5:0]      l0_a,
  output logic [LANES-1:0][5:0]      l0_b,
  output logic [LANES-1:0][3:0]      l0_use,
  output logic                       l0_half,
  output logic [5:0]                 l0_word,
  output logic                       l0_last,
  output logic [1:0]                 l0_offset,
  output logic [LANES-1:0]           l0_present,

  // output buffer
  output logic                       line_push,
  output logic [39:0]                line_addr,
  output logic [8:0]                 line_width,
  input  logic [2:0]                 drained_lines,
  input  logic [6:0]                 drain_word,
  input  logic                       line_finished,
  input  logic                       write_error
);

  if (LANES != 4 && LANES != 3) begin : g_lanes_check
    $fatal(1, "ldc_map_fetcher: LANES must be 4 or 3");
  end

  // INPUT BUFFER
  // Two beats in a shift pair, so that the head is a register and needs no read mux.
  // map_ready is a register, high when the buffer will hold at most one beat after this
  // cycle.
  logic [127:0] head_q;
  logic [127:0] second_q;
  logic         head_clock;
  logic         second_clock;
  logic [1:0]   count_q;
  logic [1:0]   count_d;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         load_head;
  logic         load_second;

  assign push = map_valid & ready_q;
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};
  assign load_head = (push & (count_q == 2'd0)) | (pop & (count_q[1] | push));
  assign load_second = push & (count_q == 2'd1) & ~pop;

  // map_ready is low from the first edge of reset and high from the first edge after it,
  // while the rest of the fetcher resets a cycle later from the registered copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= port_rst_n;
    end else begin
      count_q <= count_d;
      ready_q <= port_rst_n & (count_d != 2'd2);
    end
  end

  assign map_ready = ready_q;

  ldc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= count_q[1] ? second_q : map_data;
  end

  ldc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_q <= map_data;
  end

  // HEAD DECODE
  logic         head_valid;
  logic [102:0] payload;
  logic [3:0]   opcode;
  logic         beat_pixel;
  logic         beat_config;
  logic         beat_pass;
  logic         beat_dest;
  logic         beat_stripe;

  assign head_valid = count_q != 2'd0;
  assign payload = {head_q[108:96], head_q[93:64], head_q[61:32], head_q[29:0]};
  assign opcode = payload[3:0];
  assign beat_pixel = ~head_q[127] & ~head_q[95] & ~head_q[63] & ~head_q[31];
  assign beat_config = (head_q[127:126] == 2'b10) & (head_q[95:94] == 2'b10) & (head_q[63:62] == 2'b10) & (head_q[31:30] == 2'b10);
  assign beat_pass = beat_config & (opcode == 4'd1);
  assign beat_dest = beat_config & (opcode == 4'd2);
  assign beat_stripe = beat_config & (opcode == 4'd3);

  // BEAT ACTIONS
  // Outside a pass every beat but PASS is dropped, and PASS waits for map_done of the
  // previous pass. Inside, a beat that is not DEST, a STRIPE after a finished stripe, or a
  // pixel beat of an open stripe is malformed.
  logic        busy_q;            // pass opened and map_done not given yet
  logic        issuing_q;         // pixel beats of the pass left to take
  logic [15:0] lines_left_q;      // of the current stripe
  logic        stripe_open_q;     // lines_left_q != 0
  logic [2:0]  mult_count_q;
  logic        mult_busy;
  logic        act_pass;
  logic        act_dest;
  logic        act_stripe;
  logic        drop;
  logic        malformed;
  logic        pixel_ready;
  logic        issue;
  logic        l0_load;           // issue without the slot table's blocked test, for the L0 gate
  logic        advance;
  logic        take;              // head pixel beat leaves the input buffer
  logic        beat_line_end;     // last beat of a line taken
  logic        pass_end;          // last beat of the pass taken
  logic        first_beat;
  logic        blocked;
  logic        output_clear;
  logic        line_hold;
  logic        last_q;
  logic [5:0]  word_q;

  // Group at the lane inputs (head beat at four lanes, first queue entries at three)
  logic                   group_ready;
  logic                   group_last;
  logic                   group_first;
  logic                   group_ahead;      // ready and last, from registers only
  logic [LANES-1:0]       group_present;
  logic [LANES-1:0][31:5] group_entry;
  logic [5:0]             group_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]             group_offset;     // not needed at four lanes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]             group_end_word;   // last output word that the group writes
  logic                   queue_empty;

  assign mult_busy = mult_count_q != 3'd0;
  assign act_pass = head_valid & ~issuing_q & beat_pass & ~busy_q;
  assign drop = head_valid & ~issuing_q & ~beat_pass;
  assign act_dest = head_valid & issuing_q & beat_dest;
  assign act_stripe = head_valid & issuing_q & beat_stripe & ~stripe_open_q & ~mult_busy & queue_empty;
  assign pixel_ready = head_valid & issuing_q & beat_pixel & stripe_open_q;
  assign malformed = head_valid & issuing_q & ~beat_dest & ~(beat_stripe & ~stripe_open_q) & ~pixel_ready;
  assign l0_load = group_ready & ~mult_busy & schedule_clear & output_clear & ~line_hold;
  assign issue = l0_load & ~blocked;
  assign advance = issue & group_last;
  assign first_beat = issue & group_first;
  assign beat_line_end = take & last_q;
  assign pop = act_pass | drop | act_dest | act_stripe | malformed | take;

  // PASS CONFIGURATION
  logic [15:0] pass_lines_q;
  logic        pass_clock;

  assign pass_open = act_pass;
  assign pass_src_base = payload[34:4];
  assign pass_sched_base = payload[70:35];
  assign pass_sched_len = payload[86:71];

  ldc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (act_pass),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_lines_q <= payload[102:87];
  end

  assign pass_lines = pass_lines_q;

  // DESTINATION
  logic [35:0] dst_base_q;        // 16-byte units
  logic [15:0] dst_stride_q;
  logic        dest_clock;

  ldc_clock_gate u_dest_gate (
    .clk         (clk),
    .enable      (act_dest),
    .test_enable (scan_en),
    .gated_clk   (dest_clock)
  );

  always_ff @(posedge dest_clock) begin
    dst_base_q <= payload[39:4];
    dst_stride_q <= payload[55:40];
  end

  // STRIPE CONFIGURATION
  // The stripe keeps the stride in force at its STRIPE beat, since a later DEST only
  // applies to the stripes after it.
  logic [15:0] stride_q;
  logic [8:0]  width_q;
  logic [5:0]  beats_less_one_q;
  logic [2:0]  x0_low_q;
  logic [5:0]  stripe_beats_less_one;
  logic        stripe_clock;

  assign stripe_beats_less_one = payload[43:38] - 6'd1;

  ldc_clock_gate u_stripe_gate (
    .clk         (clk),
    .enable      (act_stripe),
    .test_enable (scan_en),
    .gated_clk   (stripe_clock)
  );

  always_ff @(posedge stripe_clock) begin
    stride_q <= dst_stride_q;
    width_q <= payload[44:36];
    beats_less_one_q <= stripe_beats_less_one;
    x0_low_q <= payload[6:4];
  end

  // LINE ADDRESS
  // Line j of a stripe starts at 16 (dst_base + dst_stride (y0 + j) + x0 div 8) + 2 (x0 mod 8).
  // The product is formed in four 16 x 4 carry-save steps and added in two 18-bit halves, so
  // the first pixel beat of a stripe waits six cycles. Each further line adds the stride to the
  // lower half and takes the upper half or its increment, formed a cycle earlier. The base
  // never changes in two cycles running, so that increment is always current.
  function automatic logic [1:0][35:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [1:0][35:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [15:0]      multiplier_q;
  logic [35:0]      sum_q;
  logic [35:0]      carry_q;
  logic [12:0]      x0_high_q;
  logic [17:0]      base_low_q;       // line address in 16-byte units, lower half
  logic [17:0]      base_high_q;
  logic [17:0]      base_high_next_q; // base_high_q + 1
  logic [17:0]      high_sum_q;
  logic [17:0]      high_sum_next_q;
  logic             low_carry_q;
  logic [3:0][35:0] rows;
  logic [35:0]      last_row;
  logic [35:0]      base_row;
  logic [1:0][35:0] level1a;
  logic [1:0][35:0] level1b;
  logic [1:0][35:0] level2;
  logic [1:0][35:0] level3;
  logic [1:0][35:0] level4;
  logic [1:0][35:0] level5;
  logic [18:0]      low_sum;
  logic [18:0]      low_step;
  logic             mult_step;
  logic             mult_last_step;
  logic             mult_low;
  logic             mult_high;
  logic             mult_clock;
  logic             low_clock;
  logic             high_clock;

  assign mult_step = mult_count_q[2] | (mult_count_q == 3'd3);
  assign mult_last_step = mult_count_q == 3'd3;
  assign mult_low = mult_count_q == 3'd2;
  assign mult_high = mult_count_q == 3'd1;

  logic count_clock;

  ldc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (act_stripe | mult_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      mult_count_q <= '0;
    end else if (act_stripe) begin
      mult_count_q <= 3'd6;
    end else begin
      mult_count_q <= mult_count_q - 3'd1;
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      rows[row] = multiplier_q[12 + row] ? ({20'd0, stride_q} << row) : 36'd0;
    end
  end

  assign last_row = mult_last_step ? {23'd0, x0_high_q} : 36'd0;
  assign base_row = mult_last_step ? {base_high_q, base_low_q} : 36'd0;
  assign level1a = compress({sum_q[31:0], 4'd0}, {carry_q[31:0], 4'd0}, rows[0]);
  assign level1b = compress(rows[1], rows[2], rows[3]);
  assign level2 = compress(level1a[0], level1a[1], level1b[0]);
  assign level3 = compress(level1b[1], last_row, base_row);
  assign level4 = compress(level2[0], level2[1], level3[0]);
  assign level5 = compress(level4[0], level4[1], level3[1]);
  assign low_sum = {1'b0, sum_q[17:0]} + {1'b0, carry_q[17:0]};
  assign low_step = {1'b0, base_low_q} + {3'd0, stride_q};

  ldc_clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (act_stripe | mult_step | mult_low),
    .test_enable (scan_en),
    .gated_clk   (mult_clock)
  );

  always_ff @(posedge mult_clock) begin
    if (act_stripe) begin
      multiplier_q <= payload[35:20];
      x0_high_q <= payload[19:7];
      sum_q <= '0;
      carry_q <= '0;
    end else if (mult_step) begin
      multiplier_q <= {multiplier_q[11:0], 4'd0};
      sum_q <= level5[0];
      carry_q <= level5[1];
    end else begin
      high_sum_q <= sum_q[35:18] + carry_q[35:18];
      high_sum_next_q <= sum_q[35:18] + carry_q[35:18] + 18'd1;
      low_carry_q <= low_sum[18];
    end
  end

  ldc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (act_stripe | mult_low | advance),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (act_stripe) begin
      base_low_q <= dst_base_q[17:0];
    end else if (mult_low) begin
      base_low_q <= low_sum[17:0];
    end else begin
      base_low_q <= low_step[17:0];
    end
  end

  ldc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (act_stripe | mult_high | (advance & low_step[18])),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    if (act_stripe) begin
      base_high_q <= dst_base_q[35:18];
    end else if (mult_high) begin
      base_high_q <= low_carry_q ? high_sum_next_q : high_sum_q;
    end else begin
      base_high_q <= base_high_next_q;
    end
  end

  always_ff @(posedge clk) begin
    base_high_next_q <= base_high_q + 18'd1;
  end

  // LINE POSITION
  logic [15:0] line_q;            // global line of the group at the lane inputs
  logic [15:0] line_next_q;
  logic [2:0]  issued_lines_q;    // lines issued since reset, counted like drained_lines
  logic [15:0] finished_q;
  logic        position_clock;
  logic        line_clock;
  logic        left_clock;
  logic        issued_clock;
  logic        finished_clock;

  ldc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (act_stripe | take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_n) begin
      word_q <= '0;
      last_q <= 1'b0;
    end else if (act_stripe) begin
      word_q <= '0;
      last_q <= stripe_beats_less_one == 6'd0;
    end else if (last_q) begin
      word_q <= '0;
      last_q <= beats_less_one_q == 6'd0;
    end else begin
      word_q <= word_q + 6'd1;
      last_q <= word_q + 6'd1 == beats_less_one_q;
    end
  end

  ldc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (act_pass | advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (!rst_n || act_pass) begin
      line_q <= '0;
      line_next_q <= 16'd1;
    end else begin
      line_q <= line_next_q;
      line_next_q <= line_next_q + 16'd1;
    end
  end

  assign line = line_q;
  assign line_next = line_next_q;
  assign line_advance = advance;

  ldc_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (act_pass | act_stripe | beat_line_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (left_clock)
  );

  always_ff @(posedge left_clock) begin
    if (!rst_n || act_pass) begin
      lines_left_q <= '0;
      stripe_open_q <= 1'b0;
    end else if (act_stripe) begin
      lines_left_q <= payload[60:45];
      stripe_open_q <= payload[60:45] != 16'd0;
    end else begin
      lines_left_q <= lines_left_q - 16'd1;
      stripe_open_q <= lines_left_q != 16'd1;
    end
  end

  ldc_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    if (!rst_n) begin
      issued_lines_q <= '0;
    end else begin
      issued_lines_q <= issued_lines_q + 3'd1;
    end
  end

  ldc_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (act_pass | line_finished | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (finished_clock)
  );

  always_ff @(posedge finished_clock) begin
    if (!rst_n || act_pass) begin
      finished_q <= '0;
    end else begin
      finished_q <= finished_q + 16'd1;
    end
  end

  // OUTPUT BUFFER CONDITION
  // drained_lines counts from reset, not from the pass, so the distance is taken from a
  // count of issued lines that never restarts. The drain position comes from the far side of
  // the block and is registered here first. A position one cycle old only holds issue back.
  logic [2:0] buffer_distance;
  logic [2:0] drained_lines_q;
  logic [6:0] drain_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_lines_q <= '0;
      drain_word_q <= '0;
    end else begin
      drained_lines_q <= drained_lines;
      drain_word_q <= drain_word;
    end
  end

  assign buffer_distance = issued_lines_q - drained_lines_q;
  assign output_clear = (buffer_distance < 3'd2) | ((buffer_distance == 3'd2) & (drain_word_q > {1'b0, group_end_word}));

  // LINE CHANGE
  // The loader builds the blocked vectors a cycle ahead, for line_next_q when the next group
  // is the last of its line (line_ahead, from registers only) and for line_q otherwise. A wrong
  // guess can only miss slots pending for the later line, and the group waits a cycle if there
  // are any. The cycle after a wrong guess does not guess.
  logic ahead_q;
  logic advanced_q;
  logic ahead_missed_q;

  assign line_ahead = group_ahead & ~ahead_missed_q;
  assign line_hold = (ahead_q ^ advanced_q) & due_next_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q <= 1'b0;
      advanced_q <= 1'b0;
      ahead_missed_q <= 1'b0;
    end else begin
      ahead_q <= line_ahead;
      advanced_q <= advance;
      ahead_missed_q <= line_ahead & ~advance;
    end
  end

  // GROUPS
  if (LANES == 4) begin : g_beat_groups
    assign take = issue;
    assign pass_end = advance & (line_next_q == pass_lines_q);
    assign group_ready = pixel_ready;
    assign group_last = last_q;
    assign group_first = word_q == 6'd0;
    assign group_ahead = head_valid & issuing_q & stripe_open_q & last_q;
    assign group_present = '1;
    assign group_word = word_q;
    assign group_offset = 2'd0;
    assign group_end_word = word_q;
    assign queue_empty = 1'b1;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign group_entry[lane] = head_q[32 * lane + 5 +: 27];
    end
  end else begin : g_entry_queue
    localparam int QUEUE = 8;
    localparam int FIELDS = 27;  // fill bit, entry bits [29:5], line-end flag

    logic [QUEUE-1:0][FIELDS-1:0] stored_q;
    logic [3:0]                   entries_q;
    logic [3:0][FIELDS-1:0]       incoming;
    logic [1:0]                   size;
    logic [3:0]                   remaining;   // entries left when the group issues
    logic                         room_now;
    logic                         room_after;
    logic                         take_now;
    logic                         take_after;
    logic [QUEUE-1:0][FIELDS-1:0] hold_next;
    logic [QUEUE-1:0][FIELDS-1:0] issue_next;
    logic [3:0]                   hold_count;
    logic [3:0]                   issue_count;
    logic                         queue_clock;
    logic [2:0]                   end_flag;

    // INCOMING BEAT
    for (genvar position = 0; position < 4; position++) begin : g_incoming
      assign incoming[position] = {head_q[32 * position + 5 +: 26], position == 3 && last_q};
    end

    // GROUP AT THE HEAD
    // Size, line end and idle lanes come from the first three flags and the count, so the
    // lanes below start from registers.
    for (genvar slot = 0; slot < 3; slot++) begin : g_flag
      assign end_flag[slot] = stored_q[slot][0];
    end

    assign size = end_flag[0] ? 2'd1 : (end_flag[1] ? 2'd2 : 2'd3);
    assign group_ready = (entries_q >= 4'd3) | ((entries_q != 4'd0) & end_flag[0]) | ((entries_q >= 4'd2) & end_flag[1]);
    assign group_last = end_flag[0] | end_flag[1] | end_flag[2];
    assign group_ahead = group_ready & group_last;
    assign group_present = {~end_flag[0] & ~end_flag[1], ~end_flag[0], 1'b1};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign group_entry[lane] = {1'b0, stored_q[lane][FIELDS-1:1]};
    end

    // TAKE
    // A beat enters when at most four entries are left after this cycle's group. Both
    // outcomes of the issue rule are prepared, and issue only picks one at the end.
    assign remaining = entries_q - 4'(size);
    assign room_now = entries_q <= 4'd4;
    assign room_after = remaining <= 4'd4;
    assign take_now = pixel_ready & room_now;
    assign take_after = pixel_ready & room_after;
    assign take = issue ? take_after : take_now;
    assign queue_empty = entries_q == 4'd0;

    always_comb begin
      for (int slot = 0; slot < QUEUE; slot++) begin
        hold_next[slot] = stored_q[slot];
        issue_next[slot] = stored_q[slot];
        for (int shift = 1; shift <= 3; shift++) begin
          if (int'(size) == shift && slot + shift < QUEUE) begin
            issue_next[slot] = stored_q[slot + shift];
          end
        end
        for (int position = 0; position < 4; position++) begin
          if (slot == int'(entries_q) + position) begin
            hold_next[slot] = incoming[position];
          end
          if (slot == int'(remaining) + position) begin
            issue_next[slot] = incoming[position];
          end
        end
      end
    end

    assign hold_count = entries_q + (take_now ? 4'd4 : 4'd0);
    assign issue_count = remaining + (take_after ? 4'd4 : 4'd0);

    ldc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (issue | take_now),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      stored_q <= issue ? issue_next : hold_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entries_q <= '0;
      end else begin
        entries_q <= issue ? issue_count : hold_count;
      end
    end

    // LINES TAKEN
    // The pass closes for the beats behind it once its last beat is taken, while its groups
    // may still wait in the queue.
    logic [15:0] taken_next_q;
    logic        taken_clock;

    ldc_clock_gate u_taken_gate (
      .clk         (clk),
      .enable      (act_pass | beat_line_end | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (taken_clock)
    );

    always_ff @(posedge taken_clock) begin
      if (!rst_n || act_pass) begin
        taken_next_q <= 16'd1;
      end else begin
        taken_next_q <= taken_next_q + 16'd1;
      end
    end

    assign pass_end = beat_line_end & (taken_next_q == pass_lines_q);

    // GROUP POSITION
    // Group g starts at position 3 g mod 4 of word 3 g div 4. A full group that starts at
    // position 2 or 3 ends in the next word (far_q), and the last group of a line ends in its
    // last word.
    logic [5:0] word_group_q;
    logic [1:0] offset_q;
    logic [5:0] far_q;
    logic       first_q;
    logic       group_clock;

    ldc_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (issue | act_stripe | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!rst_n || act_stripe || advance) begin
        word_group_q <= '0;
        offset_q <= '0;
        far_q <= '0;
        first_q <= 1'b1;
      end else begin
        word_group_q <= word_group_q + 6'(offset_q != 2'd0);
        offset_q <= offset_q - 2'd1;
        far_q <= word_group_q + ((offset_q == 2'd3) ? 6'd2 : 6'd1);
        first_q <= 1'b0;
      end
    end

    assign group_first = first_q;
    assign group_word = word_group_q;
    assign group_offset = offset_q;
    assign group_end_word = group_last ? beats_less_one_q : far_q;
  end

  // LANES
  // Window quad q of an entry lies in slot s or in a neighbour of s when the reference quad
  // sits on the right or lower tile edge. A quad is used when it holds a corner of nonzero
  // weight, and fill entries use none.
  logic [LANES-1:0]           lane_pixel;
  logic [LANES-1:0][3:0][4:0] lane_slot;
  logic [LANES-1:0][3:0]      lane_use;
  logic [LANES-1:0]           lane_blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:5] entry;
    logic [4:0]  slot;
    logic        edge_x;
    logic        edge_y;
    logic        use_right;
    logic        use_lower;

    assign entry = group_entry[lane];
    assign slot = entry[29:25];
    assign edge_x = entry[24:22] == 3'd7;
    assign edge_y = entry[20:18] == 3'd7;
    assign lane_pixel[lane] = group_present[lane] & (entry[31:30] == 2'b00);
    assign use_right = lane_pixel[lane] & entry[21] & (entry[16:11] != 6'd0);
    assign use_lower = lane_pixel[lane] & entry[17] & (entry[10:5] != 6'd0);
    assign lane_use[lane] = {use_right & use_lower, use_lower, use_right, lane_pixel[lane]};

    assign lane_slot[lane][0] = slot;
    assign lane_slot[lane][1] = edge_x ? right[slot] : slot;
    assign lane_slot[lane][2] = edge_y ? lower[slot] : slot;
    assign lane_slot[lane][3] = (edge_x & edge_y) ? lower_right[slot] : (edge_x ? right[slot] : lane_slot[lane][2]);

    assign lane_blocked[lane] = (lane_pixel[lane] & blocked_here[slot])
                              | (use_right & edge_x & blocked_right[slot])
                              | (use_lower & edge_y & blocked_lower[slot])
                              | (use_right & use_lower & edge_x & edge_y & blocked_lower_right[slot]);
  end

  assign blocked = |lane_blocked;

  // L0 REGISTERS
  // The L0 gate opens on l0_load, which holds whenever issue does but leaves out the slot-table
  // lookup. That lookup is the deepest cone into the gate enable, which is checked at the early
  // gate clock. The L0 registers are read only in the cycle after an issue (l0_valid), so the
  // extra loads are harmless.
  logic l0_clock;

  ldc_clock_gate u_l0_gate (
    .clk         (clk),
    .enable      (l0_load),
    .test_enable (scan_en),
    .gated_clk   (l0_clock)
  );

  always_ff @(posedge l0_clock) begin
    l0_pixel <= lane_pixel;
    l0_slot <= lane_slot;
    l0_use <= lane_use;
    l0_half <= line_q[0];
    l0_word <= group_word;
    l0_last <= group_last;
    for (int lane = 0; lane < LANES; lane++) begin
      l0_qx[lane] <= group_entry[lane][24:22];
      l0_qy[lane] <= group_entry[lane][20:18];
      l0_px[lane] <= group_entry[lane][21];
      l0_py[lane] <= group_entry[lane][17];
      l0_a[lane] <= group_entry[lane][16:11];
      l0_b[lane] <= group_entry[lane][10:5];
    end
  end

  if (LANES == 4) begin : g_aligned
    assign l0_offset = 2'd0;
    assign l0_present = '1;
  end else begin : g_regrouped
    always_ff @(posedge l0_clock) begin
      l0_offset <= group_offset;
      l0_present <= group_present;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= issue;
    end
  end

  // LINE DESCRIPTORS
  logic descriptor_clock;

  ldc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    line_addr <= {base_high_q, base_low_q, x0_low_q, 1'b0};
    line_width <= width_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_push <= 1'b0;
    end else begin
      line_push <= first_beat;
    end
  end

  // PASS STATE
  logic pass_done;
  logic error_event;

  assign pass_done = busy_q & ~issuing_q & loader_idle & (finished_q == pass_lines_q);
  assign error_event = malformed | collision | write_error | loader_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      issuing_q <= 1'b0;
    end else begin
      busy_q <= act_pass | (busy_q & ~pass_done);
      if (act_pass) begin
        issuing_q <= payload[102:87] != 16'd0;
      end else if (pass_end) begin
        issuing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      map_done <= 1'b0;
      map_error <= 1'b0;
    end else begin
      map_done <= pass_done;
      map_error <= (map_error & ~act_pass) | error_event;
    end
  end

endmodule
