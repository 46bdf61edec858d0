// Output line buffer and AXI4 write master.
module ldc_output_buffer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,       // registered copy of the reset port
  input  logic         port_rst_n,  // reset port, for the AXI4 handshake outputs only
  input  logic         scan_en,
  input  logic         px_valid,
  input  logic [16*LANES-1:0] px_data,
  input  logic         px_half,
  input  logic [5:0]   px_word,
  input  logic         px_last,
  // A four-lane group is a whole word, so these two are used at three lanes only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   px_offset,   // pixel of lane 0 in word px_word
  input  logic [LANES-1:0] px_present,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         line_push,
  // Lines start on a 16-byte boundary and hold a multiple of 8 pixels, so the low
  // bits of both fields are always zero and are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  line_addr,
  input  logic [8:0]   line_width,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   drained_lines,
  output logic [6:0]   drain_word,
  output logic         line_finished,
  output logic         write_error,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready
);

  localparam int ENTRIES = 4;
  localparam int RESPONSES = 8;

  // LINE DESCRIPTORS
  // A line is one burst of width / 8 beats, or two when it crosses a 4 KB boundary. The split
  // is worked out when the descriptor is pushed.
  logic [2:0]               pushed_lines;
  logic [8:0]               boundary_beats;
  logic [5:0]               push_beats;
  logic                     push_split;
  logic [ENTRIES-1:0][35:0] entry_base;      // byte address [39:4]
  logic [ENTRIES-1:0][5:0]  entry_beats;
  logic [ENTRIES-1:0]       entry_split;
  logic [ENTRIES-1:0][4:0]  entry_first;     // beats of the first burst when split

  assign push_beats = line_width[8:3];
  assign boundary_beats = 9'd256 - 9'(line_addr[11:4]);
  assign push_split = 9'(push_beats) > boundary_beats;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clock;
    logic [35:0] base;
    logic [5:0]  beats;
    logic        split;
    logic [4:0]  first;

    ldc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (line_push && pushed_lines[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      base <= line_addr[39:4];
      beats <= push_beats;
      split <= push_split;
      first <= boundary_beats[4:0];
    end

    assign entry_base[entry] = base;
    assign entry_beats[entry] = beats;
    assign entry_split[entry] = split;
    assign entry_first[entry] = first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed_lines <= '0;
    end else begin
      pushed_lines <= pushed_lines + 3'(line_push);
    end
  end

  // LINE COMPLETION
  // Lines complete in the order in which they were pushed. The buffer half of each line is
  // taken from its last word, so the drain never depends on line numbering across passes.
  logic [2:0]         written_lines;
  logic [ENTRIES-1:0] entry_half;
  logic               line_written;

  assign line_written = px_valid & px_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_lines <= '0;
      entry_half <= '0;
    end else begin
      written_lines <= written_lines + 3'(line_written);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (line_written && written_lines[1:0] == 2'(entry)) begin
          entry_half[entry] <= px_half;
        end
      end
    end
  end

  // WRITE ADDRESS
  logic [2:0]  address_lines;
  logic        address_second;
  logic [1:0]  address_entry;
  logic        address_ready;
  logic        address_load;
  logic [39:0] next_awaddr;
  logic [7:0]  next_awlen;
  logic        next_line_end;
  logic [3:0]  response_count;
  logic [3:0]  address_credit;  // bursts whose address is presented and whose data has not started
  logic        awaddr_clock;

  assign address_entry = address_lines[1:0];
  assign address_ready = written_lines != address_lines && !response_count[3];
  assign address_load = address_ready && (!m_axi_awvalid || m_axi_awready);

  always_comb begin
    if (address_second) begin
      next_awaddr = {entry_base[address_entry][35:8] + 28'd1, 12'd0};
      next_awlen = {2'd0, entry_beats[address_entry] - 6'(entry_first[address_entry]) - 6'd1};
      next_line_end = 1'b1;
    end else if (entry_split[address_entry]) begin
      next_awaddr = {entry_base[address_entry], 4'd0};
      next_awlen = {3'd0, entry_first[address_entry] - 5'd1};
      next_line_end = 1'b0;
    end else begin
      next_awaddr = {entry_base[address_entry], 4'd0};
      next_awlen = {2'd0, entry_beats[address_entry] - 6'd1};
      next_line_end = 1'b1;
    end
  end

  ldc_clock_gate u_awaddr_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (awaddr_clock)
  );

  always_ff @(posedge awaddr_clock) begin
    m_axi_awaddr <= next_awaddr;
    m_axi_awlen <= next_awlen;
  end

  // The valid flops also reset from the port, so they are low from its first low edge. The
  // registered copy keeps them low as well, so that a one-cycle reset pulse cannot raise them
  // from state that is still being reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else begin
      m_axi_awvalid <= address_load || (m_axi_awvalid && !m_axi_awready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_lines <= '0;
      address_second <= 1'b0;
    end else begin
      if (address_load) begin
        address_lines <= address_lines + 3'(next_line_end);
        address_second <= !next_line_end;
      end
    end
  end

  // DRAIN
  // The macros hold their read data until the next read, so the word pair read last waits
  // there while the write data register is full, and no further read is issued. A pair that
  // opens a burst moves on to the write data register once the burst's address has been
  // presented, at the latest in the same cycle, so wvalid never rises before awvalid and never
  // waits for awready.
  logic [1:0]   drain_entry;
  logic [4:0]   beat;
  logic         drain_ready;
  logic         burst_start;
  logic         burst_end;
  logic         line_end;
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic         address_open;
  logic         data_load;
  logic         read_issue;
  logic [5:0]   read_address;
  logic [63:0]  even_data;
  logic [63:0]  odd_data;

  assign drain_entry = drained_lines[1:0];
  assign drain_ready = written_lines != drained_lines;
  assign line_end = 6'(beat) == entry_beats[drain_entry] - 6'd1;
  assign burst_start = beat == 5'd0 || (entry_split[drain_entry] && beat == entry_first[drain_entry]);
  assign burst_end = line_end || (entry_split[drain_entry] && beat == entry_first[drain_entry] - 5'd1);
  assign address_open = address_credit != 4'd0 || address_load;
  assign data_load = read_valid && (!m_axi_wvalid || m_axi_wready) && (!read_first || address_open);
  assign read_issue = drain_ready && (!read_valid || data_load);
  assign read_address = {entry_half[drain_entry], beat};
  assign drain_word = {1'b0, beat, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_lines <= '0;
      beat <= '0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      address_credit <= '0;
    end else begin
      drained_lines <= drained_lines + 3'(read_issue && line_end);
      if (read_issue) begin
        beat <= line_end ? 5'd0 : beat + 5'd1;
        read_first <= burst_start;
        read_last <= burst_end;
      end
      read_valid <= read_issue || (read_valid && !data_load);
      address_credit <= address_credit + 4'(address_load) - 4'(data_load && read_first);
    end
  end

  // LINE MEMORIES
  // Word k of a line goes to macro k mod 2 at address 32 half + k div 2.
  logic        even_write;
  logic [5:0]  even_address;
  logic [63:0] even_write_data;
  logic [63:0] even_mask;
  logic        odd_write;
  logic [5:0]  odd_address;
  logic [63:0] odd_write_data;
  logic [63:0] odd_mask;

  if (LANES == 4) begin : g_word_writes
    assign even_write = px_valid && !px_word[0];
    assign odd_write = px_valid && px_word[0];
    assign even_address = {px_half, px_word[5:1]};
    assign odd_address = {px_half, px_word[5:1]};
    assign even_write_data = px_data;
    assign odd_write_data = px_data;
    assign even_mask = '1;
    assign odd_mask = '1;
  end else begin : g_masked_writes
    // A group of three starting at pixel 2 or 3 of word k ends in word k + 1, which lies in
    // the other macro, so both macros are written in one cycle under pixel masks. Pixel p of
    // the group goes to position (offset + p) mod 4 of its word.
    logic [3:0][15:0] rotated;
    logic [3:0]       first_pixels;   // positions in word px_word
    logic [3:0]       next_pixels;    // positions in word px_word + 1
    logic [4:0]       next_pair;      // macro address of word px_word + 1 when px_word is odd
    logic [63:0]      first_mask;
    logic [63:0]      next_mask;

    always_comb begin
      rotated = '0;
      first_pixels = '0;
      next_pixels = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int position = 0; position < 4; position++) begin
          if (2'(int'(px_offset) + lane) == 2'(position)) begin
            rotated[position] = px_data[16 * lane +: 16];
            if (int'(px_offset) + lane < 4) begin
              first_pixels[position] = px_present[lane];
            end else begin
              next_pixels[position] = px_present[lane];
            end
          end
        end
      end
    end

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign first_mask[16 * position +: 16] = {16{first_pixels[position]}};
      assign next_mask[16 * position +: 16] = {16{next_pixels[position]}};
    end

    assign next_pair = px_word[5:1] + 5'd1;
    assign even_write = px_valid && (px_word[0] ? |next_pixels : |first_pixels);
    assign odd_write = px_valid && (px_word[0] ? |first_pixels : |next_pixels);
    assign even_address = {px_half, px_word[0] ? next_pair : px_word[5:1]};
    assign odd_address = {px_half, px_word[5:1]};
    assign even_write_data = rotated;
    assign odd_write_data = rotated;
    assign even_mask = px_word[0] ? next_mask : first_mask;
    assign odd_mask = px_word[0] ? first_mask : next_mask;
  end

  ldc_line_ram u_even_ram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (even_data),
    .write_enable  (even_write),
    .write_address (even_address),
    .write_data    (even_write_data),
    .write_mask    (even_mask)
  );

  ldc_line_ram u_odd_ram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (odd_data),
    .write_enable  (odd_write),
    .write_address (odd_address),
    .write_data    (odd_write_data),
    .write_mask    (odd_mask)
  );

  // WRITE DATA
  logic wdata_clock;

  // The gate also opens in reset, so that wlast is known from the first cycle after reset.
  ldc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    m_axi_wdata <= {odd_data, even_data};
  end

  always_ff @(posedge wdata_clock) begin
    if (!rst_n) begin
      m_axi_wlast <= 1'b0;
    end else begin
      m_axi_wlast <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      m_axi_wvalid <= 1'b0;
    end else begin
      m_axi_wvalid <= data_load || (m_axi_wvalid && !m_axi_wready);
    end
  end

  // WRITE RESPONSE
  // One flag per burst in flight marks the last burst of its line.
  logic [RESPONSES-1:0] response_line_end;
  logic [2:0]           response_write;
  logic [2:0]           response_read;
  logic                 response_accept;

  assign response_accept = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk) begin
    m_axi_bready <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_line_end <= '0;
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
      line_finished <= 1'b0;
    end else begin
      if (address_load) begin
        response_line_end[response_write] <= next_line_end;
      end
      response_write <= response_write + 3'(address_load);
      response_read <= response_read + 3'(response_accept);
      response_count <= response_count + 4'(address_load) - 4'(response_accept);
      line_finished <= response_accept && response_line_end[response_read];
    end
  end

  // The fetcher registers this pulse into map_error, so it is left combinational. It is two
  // gates from the response ports.
  assign write_error = m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && line_push) begin
      assert (3'(pushed_lines - drained_lines) < 3'(ENTRIES)) else $error("line descriptor queue overflow");
    end
    if (rst_n && line_written) begin
      assert (written_lines != pushed_lines) else $error("line completed without a descriptor");
    end
    if (rst_n && response_accept) begin
      assert (response_count != 4'd0) else $error("write response without a burst");
    end
  end

endmodule
