// Tile loader that checks the load schedule and fetches tiles over AXI4.
module ldc_tile_loader (
  input  logic             clk,
  input  logic             rst_n,                // registered copy of the reset port
  input  logic             port_rst_n,           // reset port, for the registers at ports
  input  logic             scan_en,

  // pass configuration from the fetcher
  input  logic             pass_open,
  input  logic [30:0]      pass_src_base,        // src_base[39:9]
  input  logic [35:0]      pass_sched_base,      // sched_base[39:4]
  input  logic [15:0]      pass_sched_len,
  input  logic [15:0]      pass_lines,

  // issue rule
  input  logic [15:0]      line,
  input  logic [15:0]      line_next,
  input  logic             line_ahead,
  input  logic             line_advance,
  output logic [31:0]      blocked_here,
  output logic [31:0]      blocked_right,
  output logic [31:0]      blocked_lower,
  output logic [31:0]      blocked_lower_right,
  output logic             due_next_line,
  output logic [31:0][4:0] right,
  output logic [31:0][4:0] lower,
  output logic [31:0][4:0] lower_right,
  output logic             schedule_clear,       // every entry with after_lines <= line accepted
  output logic             loader_idle,
  output logic             loader_error,

  // read path
  input  logic             m_line_read,
  output logic             tw_valid,
  output logic [4:0]       tw_slot,
  output logic [4:0]       tw_beat,
  output logic [127:0]     tw_data,

  // AXI4 read master
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [127:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready
);

  // PASS CONFIGURATION
  logic [30:0] src_base_q;
  logic        config_clock;

  ldc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (pass_open),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    src_base_q <= pass_src_base;
  end

  // SCHEDULE BUFFER
  logic        head_valid;
  logic [59:0] head_entry;
  logic [5:0]  held_entries;
  logic        buffer_write;
  logic        buffer_write_both;
  logic [59:0] buffer_low;
  logic [59:0] buffer_high;
  logic        accept;

  ldc_schedule_buffer u_schedule_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (pass_open),
    .write      (buffer_write),
    .write_both (buffer_write_both),
    .write_low  (buffer_low),
    .write_high (buffer_high),
    .pop        (accept),
    .head_valid (head_valid),
    .head       (head_entry),
    .held       (held_entries)
  );

  // HEAD CHECKS AND ACCEPTANCE
  // The checks and the tile address of a new head are registered, so an entry is accepted
  // at the earliest in the second cycle that it stands at the head.
  logic [23:0] head_tile;
  logic [4:0]  head_slot;
  logic [14:0] head_neighbours;
  logic [15:0] head_after;
  logic        head_settled_q;     // head unchanged since last cycle
  logic        head_sound_q;       // sorted and below pass_lines
  logic [30:0] head_tile_addr_q;   // address [39:9]
  logic [24:0] tile_addr_low;
  logic [6:0]  src_high_next_q;    // src_base [39:33] + 1
  logic        head_ready;
  logic        head_fails;
  logic        released_q;
  logic        sched_stopped_q;    // an error response was taken on a schedule beat
  logic [15:0] previous_after_q;
  logic [15:0] accept_left_q;
  logic [31:0] pending;
  logic        accept_clock;

  assign head_tile = head_entry[23:0];
  assign head_slot = head_entry[28:24];
  assign head_neighbours = head_entry[43:29];
  assign head_after = head_entry[59:44];
  assign head_ready = head_valid & head_settled_q & ~released_q;
  assign head_fails = head_ready & ~head_sound_q;
  assign accept = head_ready & head_sound_q & ~pending[head_slot];
  assign tile_addr_low = {1'b0, src_base_q[23:0]} + {1'b0, head_tile};

  always_ff @(posedge clk) begin
    if (!rst_n || pass_open) begin
      head_settled_q <= 1'b0;
    end else begin
      head_settled_q <= head_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    head_sound_q <= (head_after >= previous_after_q) & (head_after < pass_lines);
    head_tile_addr_q <= {tile_addr_low[24] ? src_high_next_q : src_base_q[30:24], tile_addr_low[23:0]};
    src_high_next_q <= src_base_q[30:24] + 7'd1;
  end

  // SCHEDULE CHECK
  // Registered for timing, for both lines the fetcher can be at next cycle. A head that was
  // clear stays clear when it is accepted, since later entries come sorted (or fail their
  // check and release everything), and an acceptance or release is seen one cycle late.
  logic clear_here_q;
  logic clear_next_q;
  logic advanced_q;
  logic clear_always;
  logic head_clear_ready;

  assign clear_always = released_q | (accept_left_q == 16'd0);
  assign head_clear_ready = head_valid & head_settled_q & head_sound_q;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_open) begin
      clear_here_q <= 1'b0;
      clear_next_q <= 1'b0;
      advanced_q <= 1'b0;
    end else begin
      clear_here_q <= clear_always | (head_clear_ready & (head_after > line));
      clear_next_q <= clear_always | (head_clear_ready & (head_after > line_next));
      advanced_q <= line_advance;
    end
  end

  assign schedule_clear = advanced_q ? clear_next_q : clear_here_q;

  ldc_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (pass_open | accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    if (!rst_n) begin
      previous_after_q <= '0;
      accept_left_q <= '0;
    end else if (pass_open) begin
      previous_after_q <= '0;
      accept_left_q <= pass_sched_len;
    end else begin
      previous_after_q <= head_after;
      accept_left_q <= accept_left_q - 16'd1;
    end
  end

  // LOAD QUEUE
  // Accepted loads wait here for lines_read to reach their after_lines. Each pending slot
  // holds at most one, so 32 entries never overflow. Entries carry the tile address.
  logic [5:0]        queue_write_q;
  logic [5:0]        queue_read_q;
  logic              queue_valid;
  logic [31:0][51:0] queue_entries;
  logic [30:0]       queue_tile_addr;     // address [39:9]
  logic [4:0]        queue_slot;
  logic [15:0]       queue_after;
  logic              place_tile;

  for (genvar entry = 0; entry < 32; entry++) begin : g_queue
    logic        entry_clock;
    logic [51:0] entry_q;

    ldc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (queue_write_q[4:0] == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {head_after, head_slot, head_tile_addr_q};
    end

    assign queue_entries[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_open) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + {5'd0, accept};
      queue_read_q <= queue_read_q + {5'd0, place_tile};
    end
  end

  assign queue_valid = queue_write_q != queue_read_q;
  assign {queue_after, queue_slot, queue_tile_addr} = queue_entries[queue_read_q[4:0]];

  // LINES READ
  logic [15:0] lines_read_q;
  logic        lines_clock;

  ldc_clock_gate u_lines_gate (
    .clk         (clk),
    .enable      (pass_open | m_line_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lines_clock)
  );

  always_ff @(posedge lines_clock) begin
    if (!rst_n || pass_open) begin
      lines_read_q <= '0;
    end else begin
      lines_read_q <= lines_read_q + 16'd1;
    end
  end

  // SCHEDULE READER
  // A burst of up to 16 beats is requested when the buffer has room for all of it or for at
  // least 8 beats. It never crosses a 4 KB boundary, and only one is in flight. Its size is
  // registered a cycle ahead for timing. The size cannot go stale, because the buffer only
  // drains in between and nothing is sized at pass_open or while a schedule burst is in flight.
  logic [35:0] sched_addr_q;
  logic [15:0] beats_left_q;
  logic [15:0] receive_left_q;
  logic        sched_busy_q;
  logic [8:0]  boundary_beats;
  logic [4:0]  room_beats;
  logic [4:0]  want_beats;
  logic [4:0]  burst_beats;
  logic [4:0]  burst_beats_q;
  logic        burst_ready_q;
  logic        sched_request;
  logic        tile_request;
  logic        place_sched;
  logic [2:0]  outstanding_q;
  logic        sched_clock;
  logic        receive_clock;
  logic        arvalid_q;
  logic [8:0]  sched_low_sum;
  // Next 4 KB page of sched_addr_q, one cycle behind
  logic [13:0] page_low_next_q;
  logic [13:0] page_high_next_q;
  logic        page_low_full_q;
  logic [27:0] sched_page_next;

  assign boundary_beats = 9'd256 - {1'b0, sched_addr_q[7:0]};
  assign room_beats = 5'((6'd32 - held_entries) >> 1);

  always_comb begin
    want_beats = 5'd16;
    if (beats_left_q < 16'd16) begin
      want_beats = beats_left_q[4:0];
    end
    if (boundary_beats < {4'd0, want_beats}) begin
      want_beats = boundary_beats[4:0];
    end
    burst_beats = want_beats;
    if (room_beats < want_beats) begin
      burst_beats = room_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ready_q <= 1'b0;
    end else begin
      burst_ready_q <= ~pass_open & ~sched_busy_q & (burst_beats != 5'd0) & ((burst_beats == want_beats) | (burst_beats >= 5'd8));
    end
  end

  always_ff @(posedge clk) begin
    burst_beats_q <= burst_beats;
  end

  assign sched_request = burst_ready_q & ~released_q & ~sched_stopped_q & ~sched_busy_q & (outstanding_q != 3'd4);

  // LOAD START
  // A load may start once lines_read has reached its after_lines. The condition is registered
  // for timing. The queue head only changes when a request is placed, the address register is
  // busy in the next cycle, and lines_read only grows, so the registered value is never early.
  logic tile_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_open) begin
      tile_ready_q <= 1'b0;
    end else begin
      tile_ready_q <= queue_valid & ~place_tile & (queue_after <= lines_read_q);
    end
  end

  assign tile_request = tile_ready_q & (outstanding_q != 3'd4);
  assign place_sched = ~arvalid_q & sched_request;
  assign place_tile = ~arvalid_q & ~sched_request & tile_request;

  ldc_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (pass_open | place_sched | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sched_clock)
  );

  always_ff @(posedge sched_clock) begin
    if (!rst_n) begin
      sched_addr_q <= '0;
      beats_left_q <= '0;
    end else if (pass_open) begin
      sched_addr_q <= pass_sched_base;
      beats_left_q <= 16'(({1'b0, pass_sched_len} + 17'd1) >> 1);
    end else begin
      sched_addr_q <= {sched_low_sum[8] ? sched_page_next : sched_addr_q[35:8], sched_low_sum[7:0]};
      beats_left_q <= beats_left_q - {11'd0, burst_beats_q};
    end
  end

  // The address moves by the burst within its 4 KB page, and into the next page when the low
  // byte wraps. The next page number is registered from the address, as two 14-bit increments
  // and the carry between them, to keep the 28-bit increment off the path from the burst size.
  // A burst is placed at least two cycles after the address changes, so these registers are
  // current whenever they are used (checked by the assertion below).
  assign sched_low_sum = {1'b0, sched_addr_q[7:0]} + {4'd0, burst_beats_q};
  assign sched_page_next = {page_low_full_q ? page_high_next_q : sched_addr_q[35:22], page_low_next_q};

  always_ff @(posedge clk) begin
    page_low_next_q <= sched_addr_q[21:8] + 14'd1;
    page_high_next_q <= sched_addr_q[35:22] + 14'd1;
    page_low_full_q <= &sched_addr_q[21:8];
  end

  // READ ADDRESS
  // A request is placed only while the address register is empty, which costs nothing with
  // bursts of 8 beats and more, and keeps arready out of the request logic.
  logic        ar_clock;
  logic        ar_tile_q;
  logic [4:0]  ar_slot_q;
  logic        place;
  logic        address_accept;

  assign place = place_sched | place_tile;
  assign address_accept = arvalid_q & m_axi_arready;

  ldc_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (place),
    .test_enable (scan_en),
    .gated_clk   (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (place_sched) begin
      m_axi_araddr <= {sched_addr_q, 4'd0};
      m_axi_arlen <= {3'd0, burst_beats_q - 5'd1};
    end else begin
      m_axi_araddr <= {queue_tile_addr, 9'd0};
      m_axi_arlen <= 8'd31;
    end
    ar_tile_q <= place_tile;
    ar_slot_q <= queue_slot;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      arvalid_q <= 1'b0;
    end else begin
      arvalid_q <= place | (arvalid_q & ~m_axi_arready);
    end
  end

  assign m_axi_arvalid = arvalid_q;

  // BURSTS IN FLIGHT
  // Read data returns in the order of the addresses, so a FIFO of the placed bursts routes
  // each beat.
  logic [2:0]      route_write_q;
  logic [2:0]      route_read_q;
  logic [3:0][5:0] route_entries;
  logic            route_tile;
  logic [4:0]      route_slot;
  logic            read_accept;
  logic            burst_end;
  logic [2:0]      outstanding_d;
  logic            rready_q;

  for (genvar entry = 0; entry < 4; entry++) begin : g_route
    logic       entry_clock;
    logic [5:0] entry_q;

    ldc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (place & (route_write_q[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {place_tile, queue_slot};
    end

    assign route_entries[entry] = entry_q;
  end

  assign {route_tile, route_slot} = route_entries[route_read_q[1:0]];
  assign read_accept = m_axi_rvalid & rready_q;
  assign burst_end = read_accept & m_axi_rlast;
  assign outstanding_d = outstanding_q + {2'd0, place} - {2'd0, burst_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_write_q <= '0;
      route_read_q <= '0;
      outstanding_q <= '0;
    end else begin
      route_write_q <= route_write_q + {2'd0, place};
      route_read_q <= route_read_q + {2'd0, burst_end};
      outstanding_q <= outstanding_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= outstanding_d != 3'd0;
    end
  end

  assign m_axi_rready = rready_q;

  // READ DATA
  // Every beat is captured in the tile write registers. Schedule beats are taken from there
  // into the schedule buffer in the next cycle.
  logic       tw_clock;
  logic [4:0] beat_q;
  logic       tile_end_q;
  logic       sched_beat_q;
  logic       sched_end_q;
  logic       sched_fault_q;

  ldc_clock_gate u_tw_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (tw_clock)
  );

  always_ff @(posedge tw_clock) begin
    tw_data <= m_axi_rdata;
    tw_slot <= route_slot;
    tw_beat <= beat_q;
  end

  logic beat_clock;

  ldc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (!rst_n || m_axi_rlast) begin
      beat_q <= '0;
    end else begin
      beat_q <= beat_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
      tile_end_q <= 1'b0;
      sched_beat_q <= 1'b0;
      sched_end_q <= 1'b0;
      sched_fault_q <= 1'b0;
    end else begin
      tw_valid <= read_accept & route_tile;
      tile_end_q <= burst_end & route_tile;
      sched_beat_q <= read_accept & ~route_tile;
      sched_end_q <= burst_end & ~route_tile;
      sched_fault_q <= m_axi_rresp != 2'b00;
    end
  end

  // SCHEDULE BEATS
  // A beat with an error response is written with both entries' after_lines at 65535, so each
  // fails its check at the head after the entries ahead of it have been accepted as usual. No
  // schedule beat is read or written after it in the pass.
  assign buffer_write = sched_beat_q & ~sched_stopped_q & ~released_q;
  assign buffer_low = {sched_fault_q ? 16'hffff : tw_data[59:44], tw_data[43:0]};
  assign buffer_high = {sched_fault_q ? 16'hffff : tw_data[123:108], tw_data[107:64]};
  assign buffer_write_both = receive_left_q != 16'd1;

  ldc_clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (pass_open | buffer_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (receive_clock)
  );

  always_ff @(posedge receive_clock) begin
    if (!rst_n) begin
      receive_left_q <= '0;
    end else if (pass_open) begin
      receive_left_q <= pass_sched_len;
    end else begin
      receive_left_q <= receive_left_q - (buffer_write_both ? 16'd2 : 16'd1);
    end
  end

  // A failed check releases every interlock for the rest of the pass, and so does an error
  // response on a schedule beat, once its first entry reaches the head. Schedule bursts still in
  // flight return and are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || pass_open) begin
      released_q <= 1'b0;
      sched_stopped_q <= 1'b0;
      sched_busy_q <= 1'b0;
    end else begin
      released_q <= released_q | head_fails;
      sched_stopped_q <= sched_stopped_q | (sched_beat_q & sched_fault_q);
      sched_busy_q <= place_sched | (sched_busy_q & ~sched_end_q);
    end
  end

  assign loader_error = head_fails | (read_accept & (m_axi_rresp != 2'b00));

  // PENDING CLEAR
  // The cache has one write register stage per bank row, so the last quad reaches the macro
  // at the end of the cycle after tw_valid. done follows tile_end by one cycle and clears the
  // pending bit at that edge, so it reads as clear from the cycle after the write.
  logic       done_q;
  logic [4:0] done_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= tile_end_q;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q <= tw_slot;
  end

  // SLOT TABLE
  ldc_slot_table u_slot_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear               (pass_open),
    .released            (released_q),
    .accept              (accept),
    .accept_slot         (head_slot),
    .accept_after        (head_after),
    .accept_neighbours   (head_neighbours),
    .start               (address_accept & ar_tile_q),
    .start_slot          (ar_slot_q),
    .done                (done_q),
    .done_slot           (done_slot_q),
    .line                (line),
    .line_next           (line_next),
    .line_ahead          (line_ahead),
    .line_advance        (line_advance),
    .pending             (pending),
    .right               (right),
    .lower               (lower),
    .lower_right         (lower_right),
    .blocked_here        (blocked_here),
    .blocked_right       (blocked_right),
    .blocked_lower       (blocked_lower),
    .blocked_lower_right (blocked_lower_right),
    .due_next_line       (due_next_line)
  );

  // IDLE
  assign loader_idle = (outstanding_q == 3'd0) & (pending == 32'd0) & (released_q | (accept_left_q == 16'd0));

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && place_sched) begin
      assert (sched_page_next == sched_addr_q[35:8] + 28'd1) else $error("schedule page registers stale at a placed burst");
    end
  end

endmodule
