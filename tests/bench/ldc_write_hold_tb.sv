`timescale 1ns/1ps

module ldc_write_hold_tb #(
  parameter int LANES = 3    // lane count of the design, not passed down
);

  localparam int     MEM_WORDS    = 1 << 20;
  localparam int     STREAM_BEATS = 1 << 14;
  localparam int     RESPONSE_CAP = 8;        // outstanding responses that hold the write master
  localparam int     HOLDS_MIN    = 4;
  localparam int     DRAIN_CYCLES = 200;
  localparam int     MAX_MESSAGES = 30;
  localparam longint CYCLE_LIMIT  = 100000;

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
  logic [383:0] pt_in = '0;
  logic [383:0] pt_out;

  pampero_ldc dut (.*);

  // MEMORY
  int unsigned write_latency = 400;
  int unsigned stall_percent = 0;

  ldc_axi_memory #(.WORDS(MEM_WORDS)) memory (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_latency        (20),
    .write_latency       (write_latency),
    .stall_percent       (stall_percent),
    .write_stall_percent (0),
    .read_error_arm      (1'b0),
    .read_error_word     ('0),
    .write_error_arm     (1'b0),
    .write_error_word    ('0),
    .address_after_data  (1'b0),
    .araddr              (m_axi_araddr),
    .arlen               (m_axi_arlen),
    .arvalid             (m_axi_arvalid),
    .arready             (m_axi_arready),
    .rdata               (m_axi_rdata),
    .rresp               (m_axi_rresp),
    .rlast               (m_axi_rlast),
    .rvalid              (m_axi_rvalid),
    .rready              (m_axi_rready),
    .awaddr              (m_axi_awaddr),
    .awlen               (m_axi_awlen),
    .awvalid             (m_axi_awvalid),
    .awready             (m_axi_awready),
    .wdata               (m_axi_wdata),
    .wlast               (m_axi_wlast),
    .wvalid              (m_axi_wvalid),
    .wready              (m_axi_wready),
    .bresp               (m_axi_bresp),
    .bvalid              (m_axi_bvalid),
    .bready              (m_axi_bready)
  );

  // AXI4 CHECKER
  logic        reset_seen = 1'b0;
  int unsigned protocol_errors;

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

  // RESULTS
  int unsigned bench_errors = 0;
  bit          finished = 1'b0;

  function automatic void fail(input string message);
    bench_errors++;
    if (bench_errors <= MAX_MESSAGES) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    int unsigned total = bench_errors + protocol_errors;
    if (finished) return;
    finished = 1'b1;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors (bench %0d, AXI protocol %0d)", total, bench_errors,
                  protocol_errors);
    $finish;
    forever @(negedge clk);
  endtask

  // CASE FILES
  typedef struct {
    logic [35:0] word;
    int unsigned beats;
    int unsigned last_beat;   // stream index of the line's last pixel beat
  } burst_t;

  logic [127:0] stream [STREAM_BEATS];
  logic [31:0]  meta [16];
  logic [127:0] expect_words [MEM_WORDS];
  logic [127:0] mask_words [MEM_WORDS];
  logic [127:0] mask_probe [MEM_WORDS];  // mask.hex over all ones, equal to mask_words where listed
  byte unsigned write_count [MEM_WORDS];
  string        case_name = "narrow";
  string        case_root = "";
  int unsigned  stream_length = 0;
  burst_t       bursts [$];

  function automatic bit listed(input logic [35:0] word);
    return word < 36'(MEM_WORDS) && mask_words[word[19:0]] == mask_probe[word[19:0]];
  endfunction

  // Line bursts of the whole stream, split at 4 KB (256 words)
  function automatic void list_bursts();
    logic [119:0] p;
    logic [35:0]  dst_word = '0;
    logic [35:0]  stripe_word = '0;
    int unsigned  stride = 0;
    int unsigned  stripe_stride = 0;
    int unsigned  x0 = 0;
    longint       y0 = 0;
    int unsigned  width = 0;
    longint       line = 0;
    int unsigned  line_beat = 0;
    longint       pixels = 0;

    bursts.delete();
    for (int i = 0; i < int'(stream_length); i++) begin
      bit all_config = 1'b1;
      for (int e = 0; e < 4; e++) begin
        if (stream[i][32*e+30 +: 2] != 2'd2) all_config = 1'b0;
        p[30*e +: 30] = stream[i][32*e +: 30];
      end

      if (all_config && p[3:0] == 4'd2) begin
        dst_word = p[39:4];
        stride = int'(p[55:40]);
      end else if (all_config && p[3:0] == 4'd3) begin
        x0 = int'(p[19:4]);
        y0 = longint'(p[35:20]);
        width = int'(p[44:36]);
        line = 0;
        line_beat = 0;
        stripe_word = dst_word;
        stripe_stride = stride;
      end else if (!all_config && width != 0) begin
        line_beat++;
        if (line_beat == width / 4) begin
          logic [35:0] word = stripe_word + 36'(longint'(stripe_stride) * (y0 + line))
                              + 36'(x0 / 8);
          int unsigned beats = width / 8;
          int unsigned room = 256 - int'(word[7:0]);
          if (beats > room) begin
            bursts.push_back('{word: word, beats: room, last_beat: i});
            bursts.push_back('{word: word + 36'(room), beats: beats - room, last_beat: i});
          end else begin
            bursts.push_back('{word: word, beats: beats, last_beat: i});
          end
          pixels += longint'(width);
          line++;
          line_beat = 0;
        end
      end
    end

    if (pixels != longint'(meta[2]))
      fail($sformatf("case %s: the stream holds %0d output pixels, meta.hex says %0d", case_name,
                     pixels, meta[2]));
  endfunction

  task automatic load_case();
    string folder = {case_root, "/", case_name, "/"};
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    stream_length = meta[0];
    if (stream_length == 0 || stream_length > STREAM_BEATS || meta[1] != 1 || meta[3] != 0
        || meta[7] != LANES) begin
      fail($sformatf("case %s: %0d beats, %0d passes, errors %h, %0d lanes; %s", case_name,
                     meta[0], meta[1], meta[3], meta[7], "the bench takes one good pass"));
      finish_run();
    end

    $readmemh({folder, "stream.hex"}, stream, 0, stream_length - 1);
    for (int i = 0; i < MEM_WORDS; i++) begin
      expect_words[i] = '0;
      mask_words[i] = '0;
      mask_probe[i] = '1;
      write_count[i] = 0;
    end
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "mask.hex"}, mask_words);
    $readmemh({folder, "mask.hex"}, mask_probe);
    memory.load({folder, "mem.hex"});
    list_bursts();
  endtask

  // MAP SOURCE
  int unsigned map_stall_percent = 0;
  int unsigned send_next = 0;
  int unsigned send_stop = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (!map_valid || map_ready) begin
      if (send_next < send_stop
          && !(map_stall_percent != 0 && $urandom_range(99) < map_stall_percent)) begin
        map_valid <= 1'b1;
        map_data <= stream[send_next];
        send_next++;
      end else begin
        map_valid <= 1'b0;
      end
    end
  end

  // MONITOR STATE
  int unsigned beats_taken = 0;
  int unsigned burst_next = 0;
  burst_t      address_queue [$];   // bursts addressed and not yet fully written
  logic [127:0] write_data [$];     // W beats not yet matched with their burst
  int unsigned write_beat = 0;
  int unsigned responses_outstanding = 0;
  int unsigned responses_peak = 0;
  int unsigned done_count = 0;
  logic        map_done_q = 1'b0;
  bit          holding = 1'b0;
  int unsigned hold_count = 0;
  longint      hold_cycles = 0;
  longint      last_progress = 0;

  function automatic void take_write_address();
    logic [35:0] word = m_axi_awaddr[39:4];
    int unsigned beats = int'(m_axi_awlen) + 1;
    address_queue.push_back('{word: word, beats: beats, last_beat: 0});
    responses_outstanding++;
    if (responses_outstanding > responses_peak) responses_peak = responses_outstanding;
    if (burst_next >= bursts.size()) begin
      fail($sformatf("write burst at %h, %0d beats, after the last line of the pass",
                     m_axi_awaddr, beats));
      return;
    end
    if (word != bursts[burst_next].word || beats != bursts[burst_next].beats)
      fail($sformatf("write burst at %h, %0d beats; the next line burst is at %h, %0d beats",
                     m_axi_awaddr, beats, {bursts[burst_next].word, 4'h0},
                     bursts[burst_next].beats));
    burst_next++;
  endfunction

  function automatic void match_write_data();
    while (address_queue.size() != 0 && write_data.size() != 0) begin
      logic [35:0]  word = address_queue[0].word + 36'(write_beat);
      logic [127:0] data = write_data.pop_front();
      if (!listed(word)) begin
        fail($sformatf("write to word %h that expect.hex does not list", word));
      end else begin
        write_count[word[19:0]]++;
        if (write_count[word[19:0]] == 2)
          fail($sformatf("word %h written twice", word));
        if (((data ^ expect_words[word[19:0]]) & mask_words[word[19:0]]) != '0)
          fail($sformatf("word %h written %h, expected %h under mask %h", word, data,
                         expect_words[word[19:0]], mask_words[word[19:0]]));
      end
      write_beat++;
      if (write_beat == address_queue[0].beats) begin
        void'(address_queue.pop_front());
        write_beat = 0;
      end
    end
  endfunction

  function automatic void take_map_done();
    done_count++;
    if (done_count > 1) fail("second map_done in a case of one pass");
    if (burst_next != bursts.size())
      fail($sformatf("map_done with %0d of %0d line bursts not addressed",
                     bursts.size() - burst_next, bursts.size()));
    if (address_queue.size() != 0 || write_data.size() != 0)
      fail("map_done with write data still to send");
    if (responses_outstanding != 0)
      fail($sformatf("map_done with %0d write responses outstanding", responses_outstanding));
  endfunction

  // MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (map_valid && map_ready) begin
        beats_taken++;
        last_progress = cycle;
      end
      if ((m_axi_arvalid && m_axi_arready) || (m_axi_rvalid && m_axi_rready))
        last_progress = cycle;
      if (m_axi_awvalid && m_axi_awready) begin
        take_write_address();
        last_progress = cycle;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        write_data.push_back(m_axi_wdata);
        last_progress = cycle;
      end
      match_write_data();
      if (m_axi_bvalid && m_axi_bready) begin
        if (responses_outstanding == 0) fail("write response with no burst outstanding");
        else responses_outstanding--;
        last_progress = cycle;
      end

      // Write responses held while a complete line waits
      if (responses_outstanding >= RESPONSE_CAP && burst_next < bursts.size()
          && beats_taken > bursts[burst_next].last_beat) begin
        if (!holding) hold_count++;
        holding = 1'b1;
        hold_cycles++;
      end else begin
        holding = 1'b0;
      end

      if (map_error) fail("map_error high in a good pass");
      if (map_done && map_done_q) fail("map_done high for more than one cycle");
      else if (map_done) take_map_done();
      map_done_q = map_done;
    end
  end

  // END CHECKS
  task automatic check_words();
    int unsigned words = 0;
    int unsigned wrong = 0;
    for (int i = 0; i < MEM_WORDS; i++) begin
      if (!listed(36'(i))) continue;
      words++;
      if (write_count[i] != 1) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("word %h written %0d times, expected once", i, write_count[i]));
        else
          bench_errors++;
      end
    end
    if (words == 0) fail({"expect.hex lists no word in case ", case_name});
    $display("case %s: %0d line bursts, %0d words listed, %0d not written once", case_name,
             bursts.size(), words, wrong);
  endtask

  // RUN
  int unsigned phase = 0;

  initial begin
    int unsigned seed;
    void'($value$plusargs("phase=%d", phase));
    if (!$value$plusargs("seed=%d", seed)) seed = 17 + phase;
    void'($urandom(seed));
    case_root = $sformatf("tests/cases/lanes%0d", LANES);
    void'($value$plusargs("cases=%s", case_root));

    // Phase 1 splits lines at 4 KB and stalls every channel and the map stream
    case (phase)
      0: write_latency = 400;
      1: begin
        case_name = "split4k";
        write_latency = 400;
        stall_percent = 20;
        map_stall_percent = 20;
      end
      default: begin
        fail($sformatf("unknown phase %0d", phase));
        finish_run();
      end
    endcase
    void'($value$plusargs("write_latency=%d", write_latency));

    load_case();
    repeat (4) @(negedge clk);
    $display("phase %0d: case %s, write latency %0d, stalls %0d%%, seed %0d, period %0.4f ns",
             phase, case_name, write_latency, stall_percent, seed, period_ns);
    rst_n = 1'b1;
    send_stop = stream_length;
    last_progress = cycle;

    // The idle limit includes the write latency, because a held write master makes no
    // handshake until a response returns.
    while (done_count == 0) begin
      @(negedge clk);
      if (cycle - last_progress > 2000 + longint'(write_latency)) begin
        fail($sformatf("watchdog: no handshake for %0d cycles, %0d of %0d beats taken, %s",
                       cycle - last_progress, beats_taken, stream_length,
                       $sformatf("%0d of %0d line bursts addressed, %0d responses outstanding",
                                 burst_next, bursts.size(), responses_outstanding)));
        finish_run();
      end
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: no map_done by cycle %0d", cycle));
        finish_run();
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (done_count != 1) fail($sformatf("%0d map_done pulses for one pass", done_count));
    check_words();
    $display("write holds: peak %0d responses outstanding, %0d holds over %0d cycles",
             responses_peak, hold_count, hold_cycles);
    if (hold_count < HOLDS_MIN)
      fail($sformatf("%0d holds with %0d responses outstanding and a line waiting, %s %0d",
                     hold_count, RESPONSE_CAP, "the phase needs", HOLDS_MIN));
    finish_run();
  end

  // CLOCK
  initial begin
    int unsigned period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 0.1 || period_ns > 1000.0) begin
      $display("BENCH FAIL: no usable +period_ns=VALUE");
      $finish;
    end else begin
      period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
      forever begin
        #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
      end
    end
  end

endmodule
