`timescale 1ns/1ps

module pampero_ldc_tb #(
  parameter int LANES = 3    // lane count of the design, not passed down
);

  localparam int     MEM_WORDS    = 1 << 20;
  localparam int     STREAM_BEATS = 1 << 18;
  localparam int     MAX_TILES    = 1 << 15;
  localparam int     MAX_PASSES   = 64;
  localparam int     MAX_BURSTS   = 1 << 17;
  localparam longint IDLE_LIMIT   = 5000;      // cycles without a handshake on any port
  localparam int     DRAIN_CYCLES = 200;
  localparam int     MAX_MESSAGES = 30;
  localparam int     LANE_RATE_MIN = 970;     // output pixels per 1000 cycles and lane

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  real    period_ns = 0.0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic [127:0] map_data = '0;
  logic         map_valid = 1'b0;
  logic         map_ready;
  logic         map_done;
  logic         map_error;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [383:0] pt_in;
  logic [383:0] pt_out;

  pampero_ldc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .map_data      (map_data),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_done      (map_done),
    .map_error     (map_error),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pt_in         (pt_in),
    .pt_out        (pt_out)
  );

  // MEMORY
  int unsigned read_latency = 20;
  int unsigned write_latency = 4;
  int unsigned stall_percent = 0;
  int unsigned write_stall_percent = 0;
  logic        read_error_arm = 1'b0;
  logic [19:0] read_error_word = '0;
  logic        write_error_arm = 1'b0;
  logic [19:0] write_error_word = '0;
  logic        address_after_data = 1'b0;

  ldc_axi_memory #(.WORDS(MEM_WORDS)) memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_latency     (read_latency),
    .write_latency    (write_latency),
    .stall_percent    (stall_percent),
    .write_stall_percent (write_stall_percent),
    .read_error_arm   (read_error_arm),
    .read_error_word  (read_error_word),
    .write_error_arm  (write_error_arm),
    .write_error_word (write_error_word),
    .address_after_data (address_after_data),
    .araddr           (m_axi_araddr),
    .arlen            (m_axi_arlen),
    .arvalid          (m_axi_arvalid),
    .arready          (m_axi_arready),
    .rdata            (m_axi_rdata),
    .rresp            (m_axi_rresp),
    .rlast            (m_axi_rlast),
    .rvalid           (m_axi_rvalid),
    .rready           (m_axi_rready),
    .awaddr           (m_axi_awaddr),
    .awlen            (m_axi_awlen),
    .awvalid          (m_axi_awvalid),
    .awready          (m_axi_awready),
    .wdata            (m_axi_wdata),
    .wlast            (m_axi_wlast),
    .wvalid           (m_axi_wvalid),
    .wready           (m_axi_wready),
    .bresp            (m_axi_bresp),
    .bvalid           (m_axi_bvalid),
    .bready           (m_axi_bready)
  );

  // PROTOCOL AND PASS-THROUGH CHECKERS
  logic        reset_seen = 1'b0;     // rst_n has been sampled low once
  int unsigned protocol_errors;
  int unsigned passthrough_errors;
  logic [383:0] pt_rose;
  logic [383:0] pt_fell;

  ldc_axi_checker axi_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (reset_seen),
    .cycle   (cycle),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .errors  (protocol_errors)
  );

  ldc_passthrough_check #(.WIDTH(384)) passthrough (
    .clk    (clk),
    .cycle  (cycle),
    .pt_in  (pt_in),
    .pt_out (pt_out),
    .rose   (pt_rose),
    .fell   (pt_fell),
    .errors (passthrough_errors)
  );

  // RESULTS
  string       test_name = "";
  int unsigned bench_errors = 0;
  bit          finished = 1'b0;

  function automatic int unsigned total_errors();
    return bench_errors + protocol_errors + passthrough_errors;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    bench_errors++;
    if (bench_errors <= MAX_MESSAGES) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Later calls must do nothing, because $finish takes effect at the end of the time step.
  task automatic finish_run();
    if (finished) return;
    if (!(&pt_rose) || !(&pt_fell))
      fail($sformatf("pt_out bits that never rose %h, never fell %h", ~pt_rose, ~pt_fell));
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, AXI protocol %0d, pass-through %0d)",
               total_errors(), bench_errors, protocol_errors, passthrough_errors);
    end
    finished = 1'b1;
    $finish;
  endtask

  task automatic abort_run(input string message);
    if (finished) return;
    fail(message);
    $display("BENCH FAIL %0d errors, run stopped", total_errors());
    finished = 1'b1;
    $finish;
  endtask

  // CASE FILES
  logic [127:0] stream [STREAM_BEATS];
  logic [31:0]  meta [16];
  logic [31:0]  tile_reads_expected [MAX_TILES];
  logic [127:0] expect_words [MEM_WORDS];
  logic [127:0] mask_words [MEM_WORDS];
  logic [127:0] mask_probe [MEM_WORDS];  // mask.hex over all ones, equal to mask_words where listed
  string        case_name = "";
  string        case_root = "tests/cases";
  int unsigned  stream_length = 0;
  int unsigned  tile_count = 0;
  int unsigned  pass_beats [$];           // stream index of every PASS beat

  function automatic bit listed(input logic [35:0] word);
    return word < 36'(MEM_WORDS) && mask_words[word[19:0]] == mask_probe[word[19:0]];
  endfunction

  // STREAM DECODER
  typedef struct {
    bit           open;
    int unsigned  pass_lines;
    int unsigned  lines_done;
    logic [35:0]  dst_word;
    int unsigned  stride;
    logic [35:0]  stripe_dst_word;  // DEST in force at the STRIPE beat
    int unsigned  stripe_stride;
    int unsigned  x0;
    int unsigned  y0;
    int unsigned  width;
    int unsigned  stripe_lines;
    int unsigned  stripe_line;
    int unsigned  line_beat;
    int unsigned  stripes;          // STRIPE beats taken
    bit           opened;
    bit           malformed;
    bit           line_done;
    bit           closed;
    logic [35:0]  line_word;
    int unsigned  line_beats;
    logic [119:0] payload;
  } decoder_t;

  function automatic void decode_beat(inout decoder_t s, input logic [127:0] beat);
    bit all_config = 1'b1;
    bit all_pixel = 1'b1;
    logic [119:0] p;
    logic [3:0] opcode;

    for (int i = 0; i < 4; i++) begin
      if (beat[32*i+30 +: 2] != 2'd2) all_config = 1'b0;
      if (beat[32*i+31]) all_pixel = 1'b0;
      p[30*i +: 30] = beat[32*i +: 30];
    end
    opcode = p[3:0];
    s.payload = p;
    s.opened = 1'b0;
    s.malformed = 1'b0;
    s.line_done = 1'b0;
    s.closed = 1'b0;

    if (all_config && opcode == 4'd1) begin
      if (s.open) begin
        s.malformed = 1'b1;
      end else begin
        s.open = 1'b1;
        s.opened = 1'b1;
        s.pass_lines = int'(p[102:87]);
        s.lines_done = 0;
        s.stripe_lines = 0;
        s.stripe_line = 0;
        s.line_beat = 0;
      end
    end else if (!s.open) begin
      // dropped outside a pass
    end else if (all_config && opcode == 4'd2) begin
      s.dst_word = p[39:4];
      s.stride = int'(p[55:40]);
    end else if (all_config && opcode == 4'd3) begin
      if (s.stripe_line < s.stripe_lines) begin
        s.malformed = 1'b1;
      end else begin
        s.x0 = int'(p[19:4]);
        s.y0 = int'(p[35:20]);
        s.width = int'(p[44:36]);
        s.stripe_lines = int'(p[60:45]);
        s.stripe_line = 0;
        s.line_beat = 0;
        s.stripes++;
        s.stripe_dst_word = s.dst_word;
        s.stripe_stride = s.stride;
      end
    end else if (all_pixel) begin
      if (s.stripe_line >= s.stripe_lines || s.width < 8) begin
        s.malformed = 1'b1;
      end else begin
        s.line_beat++;
        if (s.line_beat == s.width / 4) begin
          s.line_done = 1'b1;
          s.line_word = s.stripe_dst_word
                        + 36'(longint'(s.stripe_stride)
                              * (longint'(s.y0) + longint'(s.stripe_line)))
                        + 36'(s.x0 / 8);
          s.line_beats = s.width / 8;
          s.line_beat = 0;
          s.stripe_line++;
          s.lines_done++;
          if (s.lines_done >= s.pass_lines) begin
            s.open = 1'b0;
            s.closed = 1'b1;
          end
        end
      end
    end else begin
      s.malformed = 1'b1;
    end
  endfunction

  // PHASE SETTINGS
  int unsigned phase_request = 0;
  int unsigned send_stop = 0;
  int unsigned map_stall_percent = 0;
  bit          check_data = 1'b1;
  localparam int TILES_OFF = 0;
  localparam int TILES_FROM_CASE = 1;            // tile_reads.hex
  localparam int TILES_FROM_SCHEDULE = 2;        // the schedules of the passes since the last reset
  int          tile_check = TILES_FROM_CASE;

  // MAP SOURCE
  int unsigned source_phase = 0;
  int unsigned send_next = 0;
  int unsigned present_index = 0;
  int unsigned beats_accepted = 0;

  always @(posedge clk) begin
    if (phase_request != source_phase) begin
      source_phase = phase_request;
      send_next = 0;
      beats_accepted = 0;
      map_valid <= 1'b0;
    end else begin
      if (map_valid && map_ready && rst_n) beats_accepted = present_index + 1;
      if (!map_valid || (map_ready && rst_n)) begin
        if (send_next < send_stop
            && !(map_stall_percent != 0 && $urandom_range(99) < map_stall_percent)) begin
          map_valid <= 1'b1;
          map_data <= stream[send_next];
          present_index <= send_next;
          send_next++;
        end else begin
          map_valid <= 1'b0;
        end
      end
    end
  end

  // MONITOR STATE
  typedef struct {
    logic [35:0] word;
    int unsigned beats;
  } burst_t;

  int unsigned phase_seen = 0;
  decoder_t    decoder;
  int unsigned pass_count = 0;         // passes opened by accepted PASS beats
  int unsigned active_pass = 0;        // the pass the engine works on
  int unsigned done_count = 0;         // map_done pulses since the phase start or the last reset
  logic [35:0] pass_src_word [MAX_PASSES];
  logic [35:0] pass_sched_word [MAX_PASSES];
  int unsigned pass_sched_len [MAX_PASSES];
  int unsigned pass_number [MAX_PASSES];     // pass number in the case files
  int unsigned pass_end_burst [MAX_PASSES];
  longint      pass_pixels [MAX_PASSES];
  bit          pass_closed [MAX_PASSES];
  bit          pass_malformed [MAX_PASSES];
  bit          pass_injected [MAX_PASSES];
  logic [35:0] burst_word [MAX_BURSTS];
  int unsigned burst_beats [MAX_BURSTS];
  int unsigned burst_pass [MAX_BURSTS];
  bit          burst_line_start [MAX_BURSTS];
  int unsigned burst_stripe [MAX_BURSTS];    // STRIPE beats taken in the phase up to its line
  int unsigned burst_width [MAX_BURSTS];
  longint      burst_cycle [MAX_BURSTS];     // of the AW handshake
  int unsigned burst_count = 0;
  int unsigned burst_next = 0;
  burst_t      write_queue [$];
  int unsigned write_beat = 0;
  longint      early_beat_cycle [$];    // W beats taken ahead of their address, which AXI4 allows
  realtime     early_beat_time [$];
  int unsigned reads_outstanding = 0;
  int unsigned read_beats_seen = 0;
  int unsigned responses_outstanding = 0;
  int unsigned tile_reads_seen [MAX_TILES];
  int unsigned written_epoch [MEM_WORDS];
  longint      written_cycle [MEM_WORDS];
  int unsigned epoch = 1;
  longint      first_write_cycle = -1;
  longint      last_write_cycle = -1;
  realtime     first_write_time = 0;
  realtime     last_write_time = 0;
  longint      last_progress = 0;
  int unsigned write_messages = 0;
  logic        rst_n_1 = 1'b1;         // rst_n one edge back
  logic        rst_n_2 = 1'b1;         // rst_n two edges back
  logic        map_done_q = 1'b0;
  logic        map_error_q = 1'b0;
  bit          error_due = 1'b0;       // an error response was taken at the last edge
  bit          error_may_fall = 1'b0;
  bit          check_schedule_stop = 1'b0;
  bit          schedule_stopped = 1'b0;  // map_error rose in the active pass
  int unsigned stopped_cycles = 0;      // since that rise
  logic        ar_waiting = 1'b0;       // an AR request is presented and not yet taken
  bit          ar_after_stop = 1'b0;    // the presented request came after the schedule failed

  function automatic bit expected_error(input int unsigned pass);
    return meta[3][pass_number[pass] % 32] || pass_malformed[pass] || pass_injected[pass];
  endfunction

  function automatic void add_burst(input logic [35:0] word, input int unsigned beats,
                                    input bit line_start);
    if (burst_count >= MAX_BURSTS) begin
      fail("more write bursts than the testbench can track");
      return;
    end
    burst_word[burst_count] = word;
    burst_beats[burst_count] = beats;
    burst_pass[burst_count] = pass_count - 1;
    burst_line_start[burst_count] = line_start;
    burst_stripe[burst_count] = decoder.stripes;
    burst_width[burst_count] = decoder.width;
    burst_cycle[burst_count] = -1;
    burst_count++;
  endfunction

  // Line burst, split at 4 KB (256 words)
  function automatic void add_line(input logic [35:0] word, input int unsigned beats);
    int unsigned room = 256 - int'(word[7:0]);
    if (beats > room) begin
      add_burst(word, room, 1'b1);
      add_burst(word + 36'(room), beats - room, 1'b0);
    end else begin
      add_burst(word, beats, 1'b1);
    end
  endfunction

  function automatic int unsigned case_pass_number(input int unsigned index);
    int unsigned number = 0;
    foreach (pass_beats[i]) if (pass_beats[i] < index) number++;
    return number;
  endfunction

  function automatic void forget_passes();
    decoder = '{default: '0};
    active_pass = pass_count;
    burst_next = burst_count;
    write_queue.delete();
    write_beat = 0;
    early_beat_cycle.delete();
    early_beat_time.delete();
    reads_outstanding = 0;
    responses_outstanding = 0;
    done_count = 0;
    epoch++;
    for (int t = 0; t < MAX_TILES; t++) tile_reads_seen[t] = 0;
    first_write_cycle = -1;
    last_write_cycle = -1;
    error_due = 1'b0;
    schedule_stopped = 1'b0;
    ar_waiting = 1'b0;
  endfunction

  function automatic void start_phase();
    pass_count = 0;
    burst_count = 0;
    forget_passes();
    error_may_fall = 1'b1;
    read_beats_seen = 0;
    last_progress = cycle;
  endfunction

  function automatic void take_map_beat(input int unsigned index);
    decode_beat(decoder, stream[index]);
    if (decoder.opened) begin
      if (pass_count >= MAX_PASSES) begin
        fail("more passes than the testbench can track");
        return;
      end
      pass_src_word[pass_count] = {decoder.payload[34:4], 5'd0};
      pass_sched_word[pass_count] = decoder.payload[70:35];
      pass_sched_len[pass_count] = int'(decoder.payload[86:71]);
      pass_number[pass_count] = case_pass_number(index);
      pass_end_burst[pass_count] = burst_count;
      pass_pixels[pass_count] = 0;
      pass_closed[pass_count] = 1'b0;
      pass_malformed[pass_count] = 1'b0;
      pass_injected[pass_count] = 1'b0;
      pass_count++;
    end
    if (pass_count == 0) return;
    if (decoder.malformed) pass_malformed[pass_count - 1] = 1'b1;
    if (decoder.line_done) begin
      add_line(decoder.line_word, decoder.line_beats);
      pass_pixels[pass_count - 1] += 8 * decoder.line_beats;
    end
    if (decoder.closed) begin
      pass_closed[pass_count - 1] = 1'b1;
      pass_end_burst[pass_count - 1] = burst_count;
    end
  endfunction

  function automatic void take_read_address(input logic [39:0] addr, input logic [7:0] len,
                                            input bit after_stop);
    logic [35:0] word = addr[39:4];
    logic [35:0] sched_end;
    int unsigned pass = active_pass;
    reads_outstanding++;
    if (pass >= pass_count) begin
      fail($sformatf("read of %h with no pass open", addr));
      return;
    end
    sched_end = pass_sched_word[pass] + 36'((longint'(pass_sched_len[pass]) + 1) / 2);
    if (word >= pass_sched_word[pass] && word < sched_end) begin
      if (len > 8'd15)
        fail($sformatf("schedule burst at %h has arlen %0d, above 15", addr, len));
      if (check_schedule_stop && after_stop)
        fail($sformatf("schedule burst at %h requested after the schedule failed", addr));
    end else if (word >= pass_src_word[pass]
                 && word < pass_src_word[pass] + 36'(32 * longint'(tile_count))) begin
      logic [35:0] offset = word - pass_src_word[pass];
      if (offset[4:0] != 5'd0)
        fail($sformatf("read at %h is inside tile %0d, not at its start", addr, offset / 32));
      else begin
        if (len != 8'd31)
          fail($sformatf("tile burst at %h has arlen %0d, not 31", addr, len));
        tile_reads_seen[15'(offset / 32)]++;
      end
    end else begin
      fail($sformatf("read at %h is outside the schedule and the tiles of pass %0d", addr, pass));
    end
  endfunction

  function automatic void take_write_address(input logic [39:0] addr, input logic [7:0] len);
    logic [35:0] word = addr[39:4];
    responses_outstanding++;
    write_queue.push_back('{word: word, beats: int'(len) + 1});
    if (burst_next >= burst_count) begin
      fail($sformatf("write burst at %h, %0d beats, with no complete line waiting", addr,
                     int'(len) + 1));
      return;
    end
    if (burst_pass[burst_next] != active_pass)
      fail($sformatf("write burst at %h belongs to pass %0d, before map_done of pass %0d",
                     addr, burst_pass[burst_next], active_pass));
    if (word != burst_word[burst_next] || int'(len) + 1 != burst_beats[burst_next])
      fail($sformatf("write burst at %h, %0d beats; the next line burst is at %h, %0d beats",
                     addr, int'(len) + 1, {burst_word[burst_next], 4'h0},
                     burst_beats[burst_next]));
    burst_cycle[burst_next] = cycle;
    burst_next++;
  endfunction

  function automatic void match_early_beats();
    while (write_queue.size() != 0 && early_beat_cycle.size() != 0)
      write_addressed_beat(early_beat_cycle.pop_front(), early_beat_time.pop_front());
  endfunction

  function automatic void take_write_beat();
    early_beat_cycle.push_back(cycle);
    early_beat_time.push_back($realtime);
    match_early_beats();
  endfunction

  function automatic void write_addressed_beat(input longint beat_cycle, input realtime beat_time);
    logic [35:0] word;
    word = write_queue[0].word + 36'(write_beat);
    if (!listed(word)) begin
      write_messages++;
      if (write_messages <= 5)
        fail($sformatf("write to word %h (address %h) that expect.hex does not list", word,
                       {word, 4'h0}));
      else
        bench_errors++;
    end else begin
      written_epoch[word[19:0]] = epoch;
      written_cycle[word[19:0]] = beat_cycle;
    end
    if (first_write_cycle < 0) begin
      first_write_cycle = beat_cycle;
      first_write_time = beat_time;
    end
    last_write_cycle = beat_cycle;
    last_write_time = beat_time;
    write_beat++;
    if (write_beat == write_queue[0].beats) begin
      void'(write_queue.pop_front());
      write_beat = 0;
    end
  endfunction

  function automatic void take_error_response(input string what);
    int unsigned pass = active_pass;
    if (pass >= pass_count) return;
    if (!expected_error(pass) && map_error)
      fail($sformatf("map_error already high when the %s error response was taken", what));
    pass_injected[pass] = 1'b1;
    error_due = 1'b1;
  endfunction

  function automatic void take_map_done();
    int unsigned pass = active_pass;
    if (pass >= pass_count) begin
      fail("map_done with no pass open");
      return;
    end
    if (!pass_closed[pass])
      fail($sformatf("map_done of pass %0d before all its lines were sent", pass));
    else if (burst_next != pass_end_burst[pass])
      fail($sformatf("map_done of pass %0d with %0d of its line bursts not written", pass,
                     pass_end_burst[pass] - burst_next));
    if (write_queue.size() != 0)
      fail($sformatf("map_done of pass %0d with write data still to send", pass));
    if (responses_outstanding != 0)
      fail($sformatf("map_done of pass %0d with %0d write responses outstanding", pass,
                     responses_outstanding));
    if (reads_outstanding != 0)
      fail($sformatf("map_done of pass %0d with %0d read bursts outstanding", pass,
                     reads_outstanding));
    if (map_error != expected_error(pass))
      fail($sformatf("map_error %0b at map_done of pass %0d (case pass %0d), expected %0b",
                     map_error, pass, pass_number[pass], expected_error(pass)));
    active_pass++;
    done_count++;
    error_may_fall = 1'b1;
    schedule_stopped = 1'b0;
  endfunction

  // MONITOR
  int unsigned passes_before;

  always @(posedge clk) begin
    if (phase_request != phase_seen) begin
      start_phase();
      phase_seen = phase_request;
    end

    // Outputs while and after reset
    if (reset_seen && !rst_n_1) begin
      if (map_ready || map_done || map_error || m_axi_arvalid || m_axi_rready || m_axi_awvalid
          || m_axi_wvalid || m_axi_bready)
        fail({$sformatf("outputs not low in reset: map_ready %0b map_done %0b map_error %0b",
                        map_ready, map_done, map_error),
              $sformatf(" arvalid %0b rready %0b awvalid %0b wvalid %0b bready %0b",
                        m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready)});
    end else if (reset_seen && !rst_n_2 && !map_ready) begin
      fail("map_ready low in the first cycle after reset");
    end

    if (!rst_n) begin
      reset_seen = 1'b1;
      forget_passes();
      error_may_fall = 1'b0;
      map_done_q = 1'b0;
      map_error_q = 1'b0;
    end else if (reset_seen) begin
      passes_before = pass_count;
      if (error_due && !map_error)
        fail("map_error did not rise in the cycle after an error response");
      error_due = 1'b0;

      // Handshakes
      if (map_valid && map_ready) begin
        take_map_beat(present_index);
        last_progress = cycle;
      end
      // A request placed in the cycle of the failing beat can appear one cycle after the
      // rise of map_error, so only later requests count.
      if (m_axi_arvalid && !ar_waiting) ar_after_stop = schedule_stopped && stopped_cycles >= 2;
      if (m_axi_arvalid && m_axi_arready) begin
        take_read_address(m_axi_araddr, m_axi_arlen, ar_after_stop);
        last_progress = cycle;
      end
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      if (m_axi_rvalid && m_axi_rready) begin
        read_beats_seen++;
        if (m_axi_rlast && reads_outstanding != 0) reads_outstanding--;
        if (m_axi_rresp != 2'b00) take_error_response("read");
        last_progress = cycle;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        take_write_address(m_axi_awaddr, m_axi_awlen);
        match_early_beats();
        last_progress = cycle;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        take_write_beat();
        last_progress = cycle;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        if (responses_outstanding != 0) responses_outstanding--;
        if (m_axi_bresp != 2'b00) take_error_response("write");
        last_progress = cycle;
      end

      // map_error rise and fall
      if (map_error && !map_error_q && active_pass >= passes_before)
        fail("map_error rose with no pass open");
      if (schedule_stopped) stopped_cycles++;
      if (map_error && !map_error_q && active_pass < pass_count) begin
        schedule_stopped = 1'b1;
        stopped_cycles = 0;
      end
      if (!map_error && map_error_q) begin
        if (!error_may_fall || active_pass >= passes_before)
          fail("map_error fell before the next PASS beat was taken");
        error_may_fall = 1'b0;
      end

      // map_done
      if (map_done && map_done_q)
        fail("map_done high for more than one cycle");
      else if (map_done)
        take_map_done();

      map_done_q = map_done;
      map_error_q = map_error;
    end

    rst_n_2 = rst_n_1;
    rst_n_1 = rst_n;
  end

  // PORT TRACE
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $write("trace %0d rst_n %b map %b%b done %b error %b ", cycle, rst_n, map_valid, map_ready,
             map_done, map_error);
      $write("ar %b%b %h/%0d r %b%b%b %0d ", m_axi_arvalid, m_axi_arready, m_axi_araddr,
             m_axi_arlen, m_axi_rvalid, m_axi_rready, m_axi_rlast, m_axi_rresp);
      $display("aw %b%b %h/%0d w %b%b%b b %b%b %0d", m_axi_awvalid, m_axi_awready, m_axi_awaddr,
               m_axi_awlen, m_axi_wvalid, m_axi_wready, m_axi_wlast, m_axi_bvalid, m_axi_bready,
               m_axi_bresp);
    end
  end

  // CASE LOADING
  function automatic void clear_expected_words();
    for (int i = 0; i < MEM_WORDS; i++) begin
      expect_words[i] = '0;
      mask_words[i] = '0;
      mask_probe[i] = '1;
    end
  endfunction

  function automatic string case_file(input string name, input string file);
    return {case_root, "/", name, "/", file};
  endfunction

  task automatic load_case(input string name);
    int unsigned passes;
    int unsigned first_width = 0;
    decoder_t    offline;
    case_name = name;
    for (int i = 0; i < 16; i++) meta[i] = '0;
    meta[7] = 32'hffff_ffff;
    $readmemh(case_file(name, "meta.hex"), meta);
    stream_length = meta[0];
    tile_count = meta[5];
    if (stream_length == 0 || stream_length > STREAM_BEATS)
      abort_run($sformatf("case %s has %0d stream beats, the testbench takes 1 to %0d", name,
                          stream_length, STREAM_BEATS));
    if (tile_count > MAX_TILES)
      abort_run($sformatf("case %s has %0d tiles, the testbench takes %0d", name, tile_count,
                          MAX_TILES));
    if (meta[7] != LANES)
      abort_run($sformatf("case %s was made for %0d lanes, the design has %0d", name, meta[7],
                          LANES));

    for (int i = 0; i < STREAM_BEATS; i++) stream[i] = {4{32'hc000_0000}};
    $readmemh(case_file(name, "stream.hex"), stream, 0, stream_length - 1);
    for (int i = 0; i < MAX_TILES; i++) tile_reads_expected[i] = 32'hffff_ffff;
    $readmemh(case_file(name, "tile_reads.hex"), tile_reads_expected, 0, tile_count - 1);
    clear_expected_words();
    $readmemh(case_file(name, "expect.hex"), expect_words);
    $readmemh(case_file(name, "mask.hex"), mask_words);
    $readmemh(case_file(name, "mask.hex"), mask_probe);
    memory.load(case_file(name, "mem.hex"));

    // Files read in full
    if (stream[stream_length - 1] == {4{32'hc000_0000}})
      abort_run({"stream.hex is shorter than meta.hex says in case ", name});
    if (tile_count != 0 && tile_reads_expected[tile_count - 1] == 32'hffff_ffff)
      abort_run({"tile_reads.hex is shorter than meta.hex says in case ", name});

    pass_beats.delete();
    offline = '{default: '0};
    passes = 0;
    for (int i = 0; i < stream_length; i++) begin
      decode_beat(offline, stream[i]);
      if (first_width == 0) first_width = offline.width;
      if (offline.opened) begin
        pass_beats.push_back(i);
        passes++;
        if (passes == 1 && {offline.payload[34:4], 5'd0} != 36'(meta[4]))
          abort_run($sformatf("case %s: meta.hex gives tile 0 at word %h, the PASS beat at %h",
                              name, meta[4], {offline.payload[34:4], 5'd0}));
      end
    end
    if (first_width != meta[6])
      abort_run($sformatf("case %s: meta.hex gives a first stripe %0d wide, the stream %0d",
                          name, meta[6], first_width));
    if (passes != meta[1])
      abort_run($sformatf("case %s: meta.hex gives %0d passes, the stream opens %0d", name,
                          meta[1], passes));
    if (passes > 1 && pass_beats[1] != meta[8])
      abort_run($sformatf("case %s: meta.hex gives pass 1 at beat %0d, the stream at %0d", name,
                          meta[8], pass_beats[1]));
  endtask

  // STREAM EDITS
  function automatic void insert_beat(input int unsigned index, input logic [127:0] beat);
    if (stream_length >= STREAM_BEATS) begin
      fail("no room in the stream for an inserted beat");
      return;
    end
    for (int i = int'(stream_length); i > int'(index); i--) stream[i] = stream[i - 1];
    stream[index] = beat;
    stream_length++;
  endfunction

  function automatic void find_passes();
    decoder_t offline = '{default: '0};
    pass_beats.delete();
    for (int i = 0; i < int'(stream_length); i++) begin
      decode_beat(offline, stream[i]);
      if (offline.opened) pass_beats.push_back(i);
    end
  endfunction

  // Stream index just after the given number of complete lines of the first pass
  function automatic int unsigned beat_after_line(input int unsigned lines);
    decoder_t    offline = '{default: '0};
    int unsigned done = 0;
    for (int i = 0; i < int'(stream_length); i++) begin
      decode_beat(offline, stream[i]);
      if (offline.line_done) done++;
      if (done == lines) return i + 1;
    end
    return stream_length;
  endfunction

  // Malformed beats between lines of the first pass
  function automatic void insert_malformed();
    decoder_t     offline = '{default: '0};
    int unsigned  line_end [$];
    int unsigned  stripe_end = 0;
    int unsigned  stripe_index = 0;
    int unsigned  pass_index = 0;
    int unsigned  place [6];
    logic [127:0] beat [6];

    for (int i = 0; i < int'(stream_length) && stripe_end == 0; i++) begin
      decode_beat(offline, stream[i]);
      if (offline.opened) pass_index = i;
      if ({stream[i][127:126], stream[i][95:94], stream[i][63:62], stream[i][31:30]} == 8'haa
          && offline.payload[3:0] == 4'd3 && line_end.size() == 0)
        stripe_index = i;
      if (offline.line_done) begin
        line_end.push_back(i + 1);
        if (offline.stripe_line == offline.stripe_lines && !offline.closed) stripe_end = i + 1;
      end
    end
    if (stripe_end == 0 || line_end.size() < 7) begin
      fail({"case ", case_name, " has no second stripe to place malformed beats in"});
      return;
    end

    place[0] = line_end[1];
    beat[0] = {4{32'hc000_0000}};                                      // kind 3
    place[1] = line_end[2];
    beat[1] = {32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h8000_0003};  // mixed kinds
    place[2] = line_end[3];
    beat[2] = {32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_000f};  // opcode 15
    place[3] = line_end[4];
    beat[3] = stream[pass_index];                                      // PASS in the pass
    place[4] = line_end[5];
    beat[4] = stream[stripe_index];                                    // STRIPE too early
    place[5] = stripe_end;
    beat[5] = {4{32'h4000_0000}};                                      // fill, no line left

    for (int k = 5; k >= 0; k--) insert_beat(place[k], beat[k]);
    find_passes();
  endfunction

  // Move the load read by the first pixel beat to the end of the after_lines 0 loads. The
  // expected data still hold, because loads with equal after_lines may come in any order.
  function automatic void hold_back_first_load();
    decoder_t     offline = '{default: '0};
    logic [35:0]  sched_word;
    int unsigned  sched_len;
    int unsigned  group = 0;
    int           chosen = -1;
    logic [4:0]   slot;
    logic [63:0]  entry [$];
    logic [63:0]  moved;
    logic [127:0] word;

    decode_beat(offline, stream[pass_beats[0]]);
    sched_word = offline.payload[70:35];
    sched_len = int'(offline.payload[86:71]);
    for (int i = pass_beats[0]; i < int'(stream_length); i++) begin
      if (stream[i][31:30] == 2'd0) begin
        slot = stream[i][29:25];
        break;
      end
    end
    for (int e = 0; e < int'(sched_len); e++) begin
      word = memory.peek(int'(sched_word[19:0]) + e / 2);
      entry.push_back(word[64 * (e % 2) +: 64]);
    end
    while (group < sched_len && entry[group][59:44] == 16'd0) group++;
    for (int e = 0; e < int'(group); e++) if (entry[e][28:24] == slot) chosen = e;
    if (chosen < 0) begin
      fail($sformatf("case %s loads slot %0d of the first beat after line 0", case_name, slot));
      return;
    end
    moved = entry[chosen];
    entry.delete(chosen);
    entry.insert(group - 1, moved);
    for (int e = 0; e + 1 < int'(sched_len); e += 2)
      memory.poke(int'(sched_word[19:0]) + e / 2, {entry[e + 1], entry[e]});
    if (sched_len % 2 == 1) begin
      word = memory.peek(int'(sched_word[19:0]) + sched_len / 2);
      memory.poke(int'(sched_word[19:0]) + sched_len / 2, {word[127:64], entry[sched_len - 1]});
    end
  endfunction

  // PHASE CONTROL
  longint phase_deadline = 0;

  // Limit of about ten times the cycles that a correct design needs
  task automatic new_phase();
    phase_deadline = cycle + 20000 + 8 * longint'(stream_length);
    send_stop = 0;
    phase_request = phase_request + 1;
    @(negedge clk);
    while (phase_seen != phase_request || source_phase != phase_request) @(negedge clk);
  endtask

  task automatic apply_reset(input int unsigned edges, input bit resume);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    if (resume) send_stop = stream_length;
  endtask

  task automatic wait_done(input int unsigned passes);
    while (done_count < passes) begin
      @(negedge clk);
      if (cycle - last_progress > IDLE_LIMIT)
        abort_run({$sformatf("watchdog: no handshake for %0d cycles in case %s, ", IDLE_LIMIT,
                             case_name),
                   $sformatf("%0d of %0d passes done, %0d of %0d beats taken, ", done_count,
                             passes, beats_accepted, stream_length),
                   $sformatf("%0d read bursts and %0d write responses outstanding",
                             reads_outstanding, responses_outstanding)});
      if (cycle > phase_deadline)
        abort_run($sformatf("watchdog: case %s still running in cycle %0d, %0d of %0d passes done",
                            case_name, cycle, done_count, passes));
    end
  endtask

  // PHASE CHECKS
  task automatic check_outputs();
    int unsigned missing = 0;
    int unsigned wrong = 0;
    int unsigned words = 0;
    for (int i = 0; i < MEM_WORDS; i++) begin
      logic [127:0] got;
      logic [127:0] diff;
      if (mask_words[i] != mask_probe[i]) continue;
      words++;
      if (written_epoch[i] != epoch) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("case %s: word %h (address %h) never written", case_name, i,
                         {20'(i), 4'h0}));
        else
          bench_errors++;
        continue;
      end
      if (!check_data) continue;
      got = memory.peek(i);
      diff = (got ^ expect_words[i]) & mask_words[i];
      if (diff != '0) begin
        wrong++;
        if (wrong <= 8) begin
          for (int p = 0; p < 8; p++) begin
            if (diff[16*p +: 16] != '0)
              fail({$sformatf("case %s: word %h (address %h) pixel %0d is %h, expected %h",
                              case_name, i, {20'(i), 4'h0}, p, got[16*p +: 16],
                              expect_words[i][16*p +: 16]),
                    $sformatf(" (last written in cycle %0d)", written_cycle[i])});
          end
        end else begin
          bench_errors++;
        end
      end
    end
    if (words == 0) fail({"expect.hex lists no word in case ", case_name});
    if (check_data)
      $display("case %s: %0d words checked, %0d not written, %0d wrong", case_name, words,
               missing, wrong);
    else
      $display("case %s: %0d words listed, %0d not written, data not checked", case_name, words,
               missing);
  endtask

  // One tile burst per schedule entry
  int unsigned tile_reads_scheduled [MAX_TILES];

  function automatic void count_schedule_loads(input int unsigned pass);
    for (int e = 0; e < int'(pass_sched_len[pass]); e++) begin
      logic [127:0] word = memory.peek(int'(pass_sched_word[pass][19:0]) + e / 2);
      logic [23:0]  tile = word[64 * (e % 2) +: 24];
      if (tile < 24'(tile_count)) tile_reads_scheduled[15'(tile)]++;
    end
  endfunction

  task automatic check_tile_reads(input int unsigned passes);
    int unsigned wrong = 0;
    for (int t = 0; t < MAX_TILES; t++) tile_reads_scheduled[t] = 0;
    if (tile_check == TILES_FROM_SCHEDULE)
      for (int p = int'(active_pass - passes); p < int'(active_pass); p++)
        count_schedule_loads(p);
    for (int t = 0; t < int'(tile_count); t++) begin
      int unsigned expected = tile_check == TILES_FROM_SCHEDULE ? tile_reads_scheduled[t]
                                                                : tile_reads_expected[t];
      if (tile_reads_seen[t] != expected) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("case %s: tile %0d read %0d times, expected %0d", case_name, t,
                         tile_reads_seen[t], expected));
        else
          bench_errors++;
      end
      if (tile_check == TILES_FROM_SCHEDULE && expected > tile_reads_expected[t])
        fail($sformatf("case %s: the schedule loads tile %0d more often than tile_reads.hex",
                       case_name, t));
    end
  endtask

  task automatic finish_phase(input int unsigned passes);
    longint pixels = 0;
    wait_done(passes);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (done_count != passes)
      fail($sformatf("case %s: %0d map_done pulses for %0d passes", case_name, done_count,
                     passes));
    if (active_pass > 0 && map_error != expected_error(active_pass - 1))
      fail($sformatf("case %s: map_error %0b after the last pass, expected %0b", case_name,
                     map_error, expected_error(active_pass - 1)));
    check_outputs();
    if (tile_check != TILES_OFF) check_tile_reads(passes);
    for (int p = int'(pass_count - passes); p < int'(pass_count); p++) pixels += pass_pixels[p];
    if (pixels != longint'(meta[2]) && passes == meta[1])
      fail($sformatf("case %s: the stream holds %0d output pixels, meta.hex says %0d",
                     case_name, pixels, meta[2]));
  endtask

  function automatic int unsigned count_pass_beats(input int unsigned from);
    int unsigned count = 0;
    foreach (pass_beats[i]) if (pass_beats[i] >= from) count++;
    return count;
  endfunction

  // PHASES
  task automatic run_case(input string name, input bit reset_first);
    load_case(name);
    new_phase();
    if (reset_first) apply_reset(4, 1'b0);
    send_stop = stream_length;
    finish_phase(pass_beats.size());
  endtask

  task automatic run_workload();
    longint pixels = 0;
    longint cycles;
    longint rate;
    real    lane_rate;
    run_case("workload", 1'b1);
    for (int p = 0; p < int'(pass_count); p++) pixels += pass_pixels[p];
    cycles = last_write_cycle - first_write_cycle + 1;
    if (first_write_cycle < 0) begin
      fail("no write beat in the workload");
      return;
    end
    rate = pixels * 1000 / cycles;
    lane_rate = real'(rate) / real'(LANES);
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE first_write_ns %0.3f", first_write_time);
    $display("FIGURE last_write_ns %0.3f", last_write_time);
    $display("workload: %0d pixels written in %0d cycles, %0.1f per 1000 cycles and lane", pixels,
             cycles, lane_rate);
    if (lane_rate < real'(LANE_RATE_MIN))
      fail($sformatf("workload gives %0.1f pixels per 1000 cycles and lane, below %0d", lane_rate,
                     LANE_RATE_MIN));
  endtask

  task automatic run_narrow();
    run_case("narrow", 1'b1);

    // Malformed beats inside the pass, which follows the clean one without reset
    load_case("narrow");
    insert_malformed();
    new_phase();
    send_stop = stream_length;
    finish_phase(pass_beats.size());
    if (!pass_malformed[0]) fail("no malformed beat was taken inside the pass");
  endtask

  // LINE PERIODS
  // With awready always high, the first AW handshake of a line follows the issue of its last
  // group by a fixed delay. The distance between two lines of one stripe is then the issue time
  // of the second line.
  function automatic int unsigned line_groups(input int unsigned width);
    return (width + LANES - 1) / LANES;
  endfunction

  task automatic check_line_periods();
    int          previous = -1;
    int unsigned checked = 0;
    int unsigned wrong = 0;
    for (int b = 0; b < int'(burst_next); b++) begin
      if (!burst_line_start[b]) continue;
      if (previous >= 0 && burst_stripe[b] == burst_stripe[previous]) begin
        longint period = burst_cycle[b] - burst_cycle[previous];
        checked++;
        if (period != longint'(line_groups(burst_width[b]))) begin
          wrong++;
          fail($sformatf("case %s: line at %h took %0d cycles, expected %0d for width %0d",
                         case_name, {burst_word[b], 4'h0}, period, line_groups(burst_width[b]),
                         burst_width[b]));
        end
      end
      previous = b;
    end
    if (checked == 0) fail({"no line period checked in case ", case_name});
    $display("case %s: %0d line periods checked, %0d wrong", case_name, checked, wrong);
  endtask

  // PASSES BUILT BY THE BENCH
  // Column (x + row) mod 16 keeps the quads of a group on different banks, unless a pair is
  // moved 8 columns on purpose.
  localparam int          OWN_TILES = 4;
  localparam logic [35:0] OWN_SRC_WORD = 36'h1_0000;
  localparam logic [35:0] OWN_SCHED_WORD = 36'h0_8000;
  localparam logic [35:0] OWN_DST_WORD = 36'h4_0000;

  logic [15:0] own_pixels [OWN_TILES][16][16];
  int unsigned own_passes;
  longint      own_pixel_count;
  logic [35:0] own_dst_word;
  int unsigned own_stride;
  int unsigned own_x0;
  int unsigned own_width;
  int unsigned own_stripe_line;
  logic [31:0] own_entry [256];      // of the line being built
  logic [11:0] own_value [256];
  bit          own_lost [256];
  int          own_column [256];

  // Steps are listed first and turned into beats in one place (own_build), because each
  // function call is a copy in the simulator code.
  localparam int OWN_PASS = 0;
  localparam int OWN_DEST = 1;
  localparam int OWN_STRIPE = 2;
  localparam int OWN_LINE = 3;
  localparam int OWN_FILL = 4;

  typedef struct {
    int          kind;
    logic [35:0] word;             // schedule word of a PASS, destination word of a DEST
    int unsigned value [4];        // PASS lines, first entry, entries. DEST stride.
                                   // STRIPE x0, width, lines. LINE slot, tile, row, fill percent
    int unsigned moved [6];        // LINE pixel pairs moved 8 columns apart
    int unsigned moved_count;
  } own_step_t;

  own_step_t   own_steps [$];
  int unsigned own_schedule [$][3];

  function automatic logic [127:0] config_beat(input logic [119:0] payload);
    logic [127:0] beat;
    for (int i = 0; i < 4; i++) beat[32*i +: 32] = {2'b10, payload[30*i +: 30]};
    return beat;
  endfunction

  function automatic void own_beat(input logic [127:0] beat);
    stream[stream_length] = beat;
    stream_length++;
  endfunction

  function automatic void own_start(input string name);
    logic [127:0] word;
    case_name = name;
    for (int i = 0; i < 16; i++) meta[i] = '0;
    tile_count = 32;
    for (int t = 0; t < MAX_TILES; t++) tile_reads_expected[t] = 0;
    clear_expected_words();
    stream_length = 0;
    own_passes = 0;
    own_pixel_count = 0;

    for (int t = 0; t < OWN_TILES; t++) begin
      for (int y = 0; y < 16; y++) for (int x = 0; x < 16; x++) own_pixels[t][y][x] = 16'($urandom);
      for (int w = 0; w < 32; w++) begin
        for (int half = 0; half < 2; half++) begin
          int unsigned qx = (2 * w + half) % 8;
          int unsigned qy = (2 * w + half) / 8;
          word[64*half +: 64] = {own_pixels[t][2*qy + 1][2*qx + 1], own_pixels[t][2*qy + 1][2*qx],
                                 own_pixels[t][2*qy][2*qx + 1], own_pixels[t][2*qy][2*qx]};
        end
        memory.poke(int'(OWN_SRC_WORD) + 32 * t + w, word);
      end
    end
  endfunction

  // Schedule entries are {after_lines, slot, tile}, with no neighbour slots.
  function automatic void own_pass(input logic [35:0] sched_word, input int unsigned lines,
                                   input int unsigned first, input int unsigned count);
    logic [119:0] payload = '0;
    logic [63:0]  half [2];
    for (int e = 0; e < int'(count); e++) begin
      int unsigned entry [3] = own_schedule[first + e];
      half[e % 2] = {4'd0, 16'(entry[0]), 15'd0, 5'(entry[1]), 24'(entry[2])};
      if (e % 2 == 0) half[1] = '0;
      if (e % 2 == 1 || e + 1 == int'(count))
        memory.poke(int'(sched_word) + e / 2, {half[1], half[0]});
      tile_reads_expected[entry[2]]++;
    end
    payload[3:0] = 4'd1;
    payload[34:4] = OWN_SRC_WORD[35:5];
    payload[70:35] = sched_word;
    payload[86:71] = 16'(count);
    payload[102:87] = 16'(lines);
    own_beat(config_beat(payload));
    own_passes++;
  endfunction

  function automatic void own_dest(input logic [35:0] dst_word, input int unsigned stride);
    logic [119:0] payload = '0;
    payload[3:0] = 4'd2;
    payload[39:4] = dst_word;
    payload[55:40] = 16'(stride);
    own_beat(config_beat(payload));
    own_dst_word = dst_word;
    own_stride = stride;
  endfunction

  function automatic void own_stripe(input int unsigned x0, input int unsigned width,
                                     input int unsigned lines);
    logic [119:0] payload = '0;
    payload[3:0] = 4'd3;
    payload[19:4] = 16'(x0);
    payload[44:36] = 9'(width);
    payload[60:45] = 16'(lines);
    own_beat(config_beat(payload));
    if (meta[6] == 0) meta[6] = width;
    own_x0 = x0;
    own_width = width;
    own_stripe_line = 0;
  endfunction

  // One line of the current stripe. On odd rows the last entry is also a fill. In each moved
  // pair (a, b), pixel b reads 8 columns right of pixel a, on the same bank at the other word.
  function automatic void own_line(input int unsigned slot, input int unsigned tile,
                                   input int unsigned row, input int unsigned fill_percent,
                                   input int unsigned moved [6], input int unsigned moved_count);
    int           bank_word [16];
    logic [127:0] beat;

    for (int x = 0; x < int'(own_width); x++) begin
      own_column[x] = (x + row) % 16;
      if ($urandom_range(99) < fill_percent) own_column[x] = -1;
    end
    if (row % 2 == 1) own_column[own_width - 1] = -1;
    for (int k = 0; k + 1 < int'(moved_count); k += 2) begin
      own_column[moved[k]] = (moved[k] + row) % 16;
      own_column[moved[k + 1]] = (own_column[moved[k]] + 8) % 16;
    end
    for (int x = 0; x < int'(own_width); x++) begin
      own_lost[x] = 1'b0;
      if (own_column[x] < 0) begin
        own_entry[x] = {2'b01, 30'($urandom)};
        own_value[x] = '0;
      end else begin
        own_entry[x] = {2'b00, 5'(slot), 4'(own_column[x]), 4'(row % 16), 12'd0, 5'($urandom)};
        own_value[x] = own_pixels[tile][row % 16][own_column[x]][11:0];
      end
    end

    // Bank claims by group
    for (int first = 0; first < int'(own_width); first += LANES) begin
      for (int b = 0; b < 16; b++) bank_word[b] = -1;
      for (int x = first; x < first + LANES && x < int'(own_width); x++) begin
        int qx;
        int qy;
        int bank;
        int word;
        if (own_column[x] < 0) continue;
        qx = own_column[x] / 2;
        qy = int'(row % 16) / 2;
        bank = qx % 4 + 4 * (qy % 4);
        word = 4 * int'(slot) + 2 * (qy / 4) + qx / 4;
        if (bank_word[bank] < 0) bank_word[bank] = word;
        else if (bank_word[bank] != word) own_lost[x] = 1'b1;
      end
    end

    for (int x = 0; x < int'(own_width); x++) begin
      int unsigned index = int'(own_dst_word) + own_stride * own_stripe_line + (own_x0 + x) / 8;
      int unsigned place = 16 * ((own_x0 + x) % 8);
      expect_words[index][place +: 16] = {4'd0, own_value[x]};
      mask_words[index][place +: 16] = own_lost[x] ? 16'h0000 : 16'hffff;
      mask_probe[index] = mask_words[index];
      if (own_lost[x]) meta[3][own_passes - 1] = 1'b1;
      beat[32 * (x % 4) +: 32] = own_entry[x];
      if (x % 4 == 3) own_beat(beat);
    end
    own_stripe_line++;
    own_pixel_count += own_width;
  endfunction

  function automatic own_step_t make_step(input int kind, input logic [35:0] word,
                                          input int unsigned a, input int unsigned b,
                                          input int unsigned c, input int unsigned d);
    own_step_t next;
    next.kind = kind;
    next.word = word;
    next.value = '{a, b, c, d};
    next.moved = '{default: 0};
    next.moved_count = 0;
    return next;
  endfunction

  function automatic void step(input int kind, input logic [35:0] word, input int unsigned a,
                               input int unsigned b, input int unsigned c, input int unsigned d);
    own_steps.push_back(make_step(kind, word, a, b, c, d));
  endfunction

  function automatic void step_pass(input logic [35:0] sched_word, input int unsigned lines,
                                    input int unsigned entries [$][3]);
    step(OWN_PASS, sched_word, lines, own_schedule.size(), entries.size(), 0);
    foreach (entries[e]) own_schedule.push_back(entries[e]);
  endfunction

  function automatic void step_line(input int unsigned slot, input int unsigned tile,
                                    input int unsigned row, input int unsigned fill_percent,
                                    input int unsigned moved [$]);
    own_step_t next = make_step(OWN_LINE, '0, slot, tile, row, fill_percent);
    foreach (moved[k]) next.moved[k] = moved[k];
    next.moved_count = moved.size();
    own_steps.push_back(next);
  endfunction

  function automatic void own_build();
    foreach (own_steps[i]) begin
      own_step_t next = own_steps[i];
      case (next.kind)
        OWN_PASS: own_pass(next.word, next.value[0], next.value[1], next.value[2]);
        OWN_DEST: own_dest(next.word, next.value[0]);
        OWN_STRIPE: own_stripe(next.value[0], next.value[1], next.value[2]);
        OWN_FILL: own_beat({4{32'h4000_0000}});
        default: own_line(next.value[0], next.value[1], next.value[2], next.value[3], next.moved,
                          next.moved_count);
      endcase
    end
    own_steps.delete();
    own_schedule.delete();
    own_finish();
  endfunction

  function automatic void own_finish();
    meta[0] = stream_length;
    meta[1] = own_passes;
    meta[2] = 32'(own_pixel_count);
    meta[4] = 32'(OWN_SRC_WORD);
    meta[5] = tile_count;
    meta[7] = LANES;
    find_passes();
    if (pass_beats.size() > 1) meta[8] = pass_beats[1];
  endfunction

  // LINE LOADS
  // Line k loads slot k, which no group reads, so that a load is in flight at each line end.
  localparam int          LOAD_STRIPE_LINES = 10;
  localparam int unsigned LOAD_WIDTHS [3] = '{120, 128, 136};

  function automatic void plan_line_loads();
    int unsigned entries [$][3];
    int unsigned x0 = 0;
    int unsigned none [$];
    for (int k = 0; k < 3 * LOAD_STRIPE_LINES; k++) entries.push_back('{k, k, k});
    step_pass(OWN_SCHED_WORD, 3 * LOAD_STRIPE_LINES, entries);
    step(OWN_DEST, OWN_DST_WORD, 64, 0, 0, 0);
    for (int s = 0; s < 3; s++) begin
      step(OWN_STRIPE, '0, x0, LOAD_WIDTHS[s], LOAD_STRIPE_LINES, 0);
      for (int j = 0; j < LOAD_STRIPE_LINES; j++)
        step_line(0, 0, s * LOAD_STRIPE_LINES + j, 25, none);
      x0 += LOAD_WIDTHS[s];
    end
  endfunction

  // QUEUE EDGES
  // Lines 0 and 4 wait for their loads, so that at three lanes a whole line sits in the entry
  // queue while DEST, STRIPE and PASS beats come up behind it.
  function automatic void plan_queue_edges();
    int unsigned first [$][3] = '{'{0, 0, 0}, '{4, 1, 1}};
    int unsigned second [$][3] = '{'{0, 0, 2}, '{0, 2, 3}};
    int unsigned lines [4] = '{1, 1, 2, 1};
    int unsigned row = 0;
    int unsigned none [$];
    step_pass(OWN_SCHED_WORD, 5, first);
    for (int s = 0; s < 4; s++) begin
      step(OWN_DEST, OWN_DST_WORD + 36'(16 * s), 64, 0, 0, 0);
      step(OWN_STRIPE, '0, 8 * s, 8, lines[s], 0);
      for (int j = 0; j < int'(lines[s]); j++) begin
        step_line(row == 4 ? 1 : 0, row == 4 ? 1 : 0, row + 3, 25, none);
        row++;
      end
    end
    step(OWN_FILL, '0, 0, 0, 0, 0);
    step(OWN_DEST, OWN_DST_WORD + 36'h300, 16, 0, 0, 0);
    step(OWN_STRIPE, '0, 0, 8, 1, 0);
    step_pass(OWN_SCHED_WORD + 36'h10, 3, second);
    step(OWN_DEST, OWN_DST_WORD + 36'h200, 16, 0, 0, 0);
    step(OWN_STRIPE, '0, 0, 16, 2, 0);
    step_line(0, 2, 7, 25, none);
    step_line(2, 3, 8, 25, none);
    step(OWN_STRIPE, '0, 16, 8, 1, 0);
    step_line(0, 2, 9, 0, none);
  endfunction

  // BANK COLLISIONS
  // Pixels 0 and 3 share a group only at four lanes. Pixels 3 and 5, 6 and 8, and 15 and 16
  // share one only at three lanes.
  function automatic void plan_own_collisions();
    int unsigned first [$][3] = '{'{0, 0, 0}};
    int unsigned second [$][3] = '{'{0, 0, 1}};
    int unsigned four_only [$] = '{0, 3};
    int unsigned three_only [$] = '{3, 5, 6, 8, 15, 16};
    step_pass(OWN_SCHED_WORD, 2, first);
    step(OWN_DEST, OWN_DST_WORD, 16, 0, 0, 0);
    step(OWN_STRIPE, '0, 0, 24, 2, 0);
    step_line(0, 0, 2, 0, four_only);
    step_line(0, 0, 11, 20, four_only);
    step_pass(OWN_SCHED_WORD + 36'h10, 2, second);
    step(OWN_DEST, OWN_DST_WORD + 36'h100, 16, 0, 0, 0);
    step(OWN_STRIPE, '0, 0, 24, 2, 0);
    step_line(0, 1, 4, 0, three_only);
    step_line(0, 1, 13, 20, three_only);
  endfunction

  // Hold line_loads pixel beats until the schedule is accepted
  task automatic run_own(input string name);
    int unsigned waited = 0;
    own_start(name);
    case (name)
      "line_loads": plan_line_loads();
      "queue_edges": plan_queue_edges();
      default: plan_own_collisions();
    endcase
    own_build();
    if (name == "own_collisions")
      $display("case own_collisions: map_error expected %b in pass 0, %b in pass 1", meta[3][0],
               meta[3][1]);
    new_phase();
    if (name == "line_loads") begin
      send_stop = 3;
      while (read_beats_seen < (3 * LOAD_STRIPE_LINES + 1) / 2 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (read_beats_seen < (3 * LOAD_STRIPE_LINES + 1) / 2)
        fail("the schedule of case line_loads was not returned");
      repeat (100) @(negedge clk);
    end
    send_stop = stream_length;
    finish_phase(pass_beats.size());
    if (name == "line_loads") check_line_periods();
  endtask

  // Bench passes at the end of a run
  task automatic run_own_cases(input string test);
    case (test)
      "late_load": run_own("line_loads");
      "back_to_back": run_own("queue_edges");
      "collision": run_own("own_collisions");
      default: ;
    endcase
  endtask

  // Tile beat in the middle of the read tiles
  function automatic logic [19:0] tile_error_word();
    int unsigned read_tiles = 0;
    int unsigned chosen = 0;
    for (int t = 0; t < int'(tile_count); t++) if (tile_reads_expected[t] != 0) read_tiles++;
    for (int t = 0; t < int'(tile_count); t++) begin
      if (tile_reads_expected[t] != 0) begin
        if (chosen == read_tiles / 2) return 20'(meta[4] + 32 * t + 5);
        chosen++;
      end
    end
    return '0;
  endfunction

  // Start of the last burst of the last line
  function automatic logic [35:0] last_line_burst();
    decoder_t    offline = '{default: '0};
    logic [35:0] word = '0;
    for (int i = 0; i < int'(stream_length); i++) begin
      decode_beat(offline, stream[i]);
      if (offline.line_done) begin
        int unsigned room = 256 - int'(offline.line_word[7:0]);
        word = offline.line_word;
        if (offline.line_beats > room) word = offline.line_word + 36'(room);
      end
    end
    return word;
  endfunction

  task automatic run_errors();
    logic [35:0] word;

    // Tile SLVERR, with the data used as returned
    load_case("narrow");
    read_error_word = tile_error_word();
    read_error_arm = 1'b1;
    new_phase();
    apply_reset(4, 1'b0);
    send_stop = stream_length;
    finish_phase(pass_beats.size());
    if (!pass_injected[0]) fail("the tile read error was never returned");
    read_error_arm = 1'b0;

    // Write SLVERR on the last line, in a pass that opens on the failed one
    load_case("narrow");
    word = last_line_burst();
    write_error_word = word[19:0];
    write_error_arm = 1'b1;
    new_phase();
    send_stop = stream_length;
    finish_phase(pass_beats.size());
    if (!pass_injected[0]) fail("the write error response was never returned");
    write_error_arm = 1'b0;
  endtask

  // The case has no failing pass of its own. The first tile beat of pass 1 returns SLVERR, so
  // that pass 0 is good, pass 1 fails and pass 2 must be good again.
  task automatic run_back_to_back();
    decoder_t     offline = '{default: '0};
    logic [127:0] entries;
    load_case("back_to_back");
    if (pass_beats.size() != 3) abort_run("case back_to_back does not hold three passes");
    decode_beat(offline, stream[pass_beats[1]]);
    entries = memory.peek(int'(offline.payload[54:35]));
    read_error_word = 20'({offline.payload[34:4], 5'd0} + 36'(32 * entries[23:0]));
    new_phase();
    apply_reset(4, 1'b0);
    send_stop = stream_length;
    wait_done(1);
    read_error_arm = 1'b1;
    finish_phase(3);
    if (!pass_injected[1] || pass_injected[0] || pass_injected[2])
      fail("the tile read error did not fall in pass 1");
    read_error_arm = 1'b0;
  endtask

  // Entries ahead of the first failing one are loaded as usual, each by one tile burst, and no
  // later entry is loaded.
  int unsigned tile_reads_ahead [MAX_TILES];

  function automatic void check_loads_ahead(input logic [35:0] sched_word, input int unsigned ahead);
    int unsigned wrong = 0;
    for (int t = 0; t < MAX_TILES; t++) tile_reads_ahead[t] = 0;
    for (int e = 0; e < int'(ahead); e++) begin
      logic [127:0] word = memory.peek(int'(sched_word[19:0]) + e / 2);
      logic [23:0]  tile = word[64 * (e % 2) +: 24];
      if (tile < 24'(tile_count)) tile_reads_ahead[15'(tile)]++;
    end
    for (int t = 0; t < int'(tile_count); t++) begin
      if (tile_reads_seen[t] != tile_reads_ahead[t]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("case %s: tile %0d read %0d times, the %0d entries ahead of the failing %s",
                         case_name, t, tile_reads_seen[t], ahead,
                         $sformatf("schedule beat load it %0d times", tile_reads_ahead[t])));
        else
          bench_errors++;
      end
    end
  endfunction

  task automatic run_bad_schedule();
    check_data = 1'b0;
    tile_check = TILES_OFF;
    check_schedule_stop = 1'b1;
    run_case("unsorted", 1'b1);

    // SLVERR on a schedule beat, with no reset after the failed pass
    load_case("schedule_error");
    begin
      decoder_t    offline = '{default: '0};
      logic [35:0] sched_word;
      int unsigned sched_len;
      decode_beat(offline, stream[pass_beats[0]]);
      sched_word = offline.payload[70:35];
      sched_len = int'(offline.payload[86:71]);
      read_error_word = 20'(sched_word + 36'((longint'(sched_len) + 1) / 4));
      read_error_arm = 1'b1;
    end
    new_phase();
    send_stop = stream_length;
    finish_phase(pass_beats.size());
    if (!pass_injected[0]) fail("the schedule read error was never returned");
    read_error_arm = 1'b0;
    check_loads_ahead(pass_sched_word[0], 2 * (int'(read_error_word) - int'(pass_sched_word[0][19:0])));

    // SLVERR on the first beat of a schedule that takes two bursts
    load_case("narrow");
    begin
      decoder_t offline = '{default: '0};
      decode_beat(offline, stream[pass_beats[0]]);
      if (offline.payload[86:71] <= 16'd32)
        abort_run("case narrow has a schedule of one burst");
      read_error_word = offline.payload[54:35];
    end
    new_phase();
    read_error_arm = 1'b1;
    send_stop = stream_length;
    finish_phase(pass_beats.size());
    if (!pass_injected[0]) fail("the schedule read error was never returned");
    read_error_arm = 1'b0;
    check_loads_ahead(pass_sched_word[0], 0);
  endtask

  // Beats taken in 8 cycles at the full rate
  function automatic int full_rate();
    if (decoder.width == 0) return 8;
    return 8 * (decoder.width / 4) / line_groups(decoder.width);
  endfunction

  task automatic run_restart();
    int unsigned first_pass;
    int unsigned complete_pass;
    int unsigned cut;
    int unsigned waited;
    logic [7:0]  recent;   // a map beat taken in each of the last 8 cycles
    int unsigned taken;

    // Cut inside the configuration packet, while the schedule is being read
    load_case("restart");
    first_pass = pass_beats[0];
    complete_pass = meta[8];
    if (pass_beats.size() < 2 || complete_pass <= first_pass + 2)
      abort_run("case restart has no interrupted pass ahead of the complete one");
    tile_check = TILES_FROM_SCHEDULE;
    new_phase();
    apply_reset(4, 1'b0);
    send_stop = first_pass + 1;
    waited = 0;
    while ((beats_accepted <= first_pass || read_beats_seen == 0) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (read_beats_seen == 0) fail("no schedule beat returned before the reset in the packet");
    $display("restart: reset in the configuration packet after beat %0d, cycle %0d",
             beats_accepted, cycle);
    apply_reset(1, 1'b1);
    finish_phase(count_pass_beats(beats_accepted));

    // Cut inside the pixel data, while a write burst is under way
    load_case("restart");
    new_phase();
    apply_reset(4, 1'b0);
    send_stop = complete_pass;
    cut = first_pass + (complete_pass - first_pass) / 2;
    waited = 0;
    while (beats_accepted < cut && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    waited = 0;
    while (!(write_queue.size() != 0 && write_beat != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (beats_accepted >= complete_pass)
      fail("the pixel data of the interrupted pass ran out before the reset");
    if (write_queue.size() != 0 && write_beat != 0)
      $display("restart: reset in pixel data after beat %0d, cycle %0d, inside a write burst",
               beats_accepted, cycle);
    else
      $display("restart: reset in pixel data after beat %0d, cycle %0d, between write bursts",
               beats_accepted, cycle);
    apply_reset(3, 1'b1);
    finish_phase(count_pass_beats(present_index));

    // Single reset cycles at the full rate, one beat further past a line end each time, so
    // that the last beat of a line meets the reset in each pipeline stage
    for (int offset = 1; offset <= 10; offset++) begin
      load_case("restart");
      new_phase();
      apply_reset(4, 1'b0);
      send_stop = complete_pass;
      waited = 0;
      recent = '0;
      while (!(decoder.lines_done >= 4 && decoder.line_beat == offset
               && $countones(recent) >= full_rate()) && waited < 20000) begin
        taken = beats_accepted;
        @(negedge clk);
        recent = {recent[6:0], beats_accepted != taken};
        waited++;
      end
      if ($countones(recent) < full_rate())
        fail($sformatf("fewer than %0d beats in the 8 cycles before the cut %0d beats after %s",
                       full_rate(), offset, "a line end"));
      $display("restart: 1-cycle reset %0d beats after a line end, beat %0d, cycle %0d", offset,
               beats_accepted, cycle);
      apply_reset(1, 1'b1);
      finish_phase(count_pass_beats(present_index));
    end

    // Cut in an idle gap after five lines. A line count that survived the reset would then
    // show, because five is not a multiple of eight.
    load_case("restart");
    new_phase();
    apply_reset(4, 1'b0);
    send_stop = beat_after_line(5);
    waited = 0;
    while (!(beats_accepted == send_stop && burst_next == burst_count && write_queue.size() == 0
             && responses_outstanding == 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (burst_next != burst_count || decoder.lines_done != 5)
      fail($sformatf("%0d lines taken and %0d of %0d bursts written before the idle cut",
                     decoder.lines_done, burst_next, burst_count));
    repeat (20) @(negedge clk);
    $display("restart: reset in an idle gap after 5 lines, cycle %0d", cycle);
    apply_reset(2, 1'b1);
    finish_phase(count_pass_beats(present_index));
  endtask

  // RUN
  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name.getc(i));
    end
    void'($urandom(seed));
    if (LANES != 4) case_root = $sformatf("tests/cases/lanes%0d", LANES);
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    for (int i = 0; i < MEM_WORDS; i++) written_epoch[i] = 0;
    @(negedge clk);
    $display("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "narrow": run_narrow();
      "wide": run_case("wide", 1'b1);
      "backpressure": begin
        stall_percent = 30;
        map_stall_percent = 30;
        read_latency = 8;
        run_case("narrow", 1'b1);

        // Drain about one beat in ten cycles to make the fetcher wait at each word
        stall_percent = 0;
        map_stall_percent = 0;
        write_stall_percent = 90;
        run_case("narrow", 1'b0);

        // A write slave that raises awready only while write data is offered or held, which
        // AXI4 allows. The master must not wait for awready before it raises wvalid.
        write_stall_percent = 0;
        stall_percent = 20;
        address_after_data = 1'b1;
        run_case("narrow", 1'b0);
        address_after_data = 1'b0;
        stall_percent = 0;
      end
      "reset": run_restart();
      "errors": run_errors();
      "collision": run_case("collision", 1'b1);
      "late_load": begin
        read_latency = 150;
        run_case("late_load", 1'b1);

        // Loads of one after_lines in another order
        read_latency = 20;
        load_case("narrow");
        hold_back_first_load();
        new_phase();
        apply_reset(4, 1'b0);
        send_stop = stream_length;
        finish_phase(pass_beats.size());
      end
      "bad_schedule": run_bad_schedule();
      "back_to_back": run_back_to_back();
      "split4k": run_case("split4k", 1'b1);
      "mirror": begin
        run_case("identity", 1'b1);
        run_case("mirror", 1'b0);
      end
      default: abort_run({"unknown test ", test_name});
    endcase
    run_own_cases(test_name);
    finish_run();
  end

  // CLOCK
  initial begin
    int unsigned period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 0.1 || period_ns > 1000.0) begin
      $display("BENCH FAIL: no usable +period_ns=VALUE");
      finished = 1'b1;
      $finish;
    end else begin
      period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
      high_ns = real'(period_ps / 2) / 1000.0;
      low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    end
  end

endmodule
