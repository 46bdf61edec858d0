// Pampero-LDC lens-distortion correction engine, top level.
module pampero_ldc #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // map stream
  input  logic [127:0] map_data,
  input  logic         map_valid,
  output logic         map_ready,
  output logic         map_done,
  output logic         map_error,

  // AXI4 read master
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4 write master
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
  output logic         m_axi_bready,

  // scan, stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // pass-through bus
  input  logic [383:0] pt_in,
  output logic [383:0] pt_out
);

  if (LANES != 4 && LANES != 3) begin : g_lanes_check
    $fatal(1, "pampero_ldc: LANES must be 4 or 3");
  end

  // RESET
  // The units reset from a registered copy of rst_n, which takes the input budget of the port
  // off the reset tree. Registers that drive ports also take rst_n itself, so that the ports are
  // low from the first edge of reset (Pampero-LDC interface, Reset).
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // FETCHER TO LOADER
  logic                       pass_open;
  logic [30:0]                pass_src_base;
  logic [35:0]                pass_sched_base;
  logic [15:0]                pass_sched_len;
  logic [15:0]                pass_lines;
  logic [15:0]                line;
  logic [15:0]                line_next;
  logic                       line_ahead;
  logic                       line_advance;
  logic [31:0]                blocked_here;
  logic [31:0]                blocked_right;
  logic [31:0]                blocked_lower;
  logic [31:0]                blocked_lower_right;
  logic                       due_next_line;
  logic [31:0][4:0]           right;
  logic [31:0][4:0]           lower;
  logic [31:0][4:0]           lower_right;
  logic                       schedule_clear;
  logic                       loader_idle;
  logic                       loader_error;

  // READ PATH
  logic                       l0_valid;
  logic [LANES-1:0]           l0_pixel;
  logic [LANES-1:0][3:0][4:0] l0_slot;
  logic [LANES-1:0][2:0]      l0_qx;
  logic [LANES-1:0][2:0]      l0_qy;
  logic [LANES-1:0]           l0_px;
  logic [LANES-1:0]           l0_py;
  logic [LANES-1:0][5:0]      l0_a;
  logic [LANES-1:0][5:0]      l0_b;
  logic [LANES-1:0][3:0]      l0_use;
  logic                       l0_half;
  logic [5:0]                 l0_word;
  logic                       l0_last;
  logic [1:0]                 l0_offset;
  logic [LANES-1:0]           l0_present;
  logic                       tw_valid;
  logic [4:0]                 tw_slot;
  logic [4:0]                 tw_beat;
  logic [127:0]               tw_data;
  logic                       m_line_read;
  logic                       collision;
  logic                       px_valid;
  logic [16*LANES-1:0]        px_data;
  logic                       px_half;
  logic [5:0]                 px_word;
  logic                       px_last;
  logic [1:0]                 px_offset;
  logic [LANES-1:0]           px_present;

  // OUTPUT BUFFER
  logic                       line_push;
  logic [39:0]                line_addr;
  logic [8:0]                 line_width;
  logic [2:0]                 drained_lines;
  logic [6:0]                 drain_word;
  logic                       line_finished;
  logic                       write_error;

  ldc_map_fetcher #(
    .LANES (LANES)
  ) u_map_fetcher (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .port_rst_n          (rst_n),
    .scan_en             (scan_en),
    .map_data            (map_data),
    .map_valid           (map_valid),
    .map_ready           (map_ready),
    .map_done            (map_done),
    .map_error           (map_error),
    .pass_open           (pass_open),
    .pass_src_base       (pass_src_base),
    .pass_sched_base     (pass_sched_base),
    .pass_sched_len      (pass_sched_len),
    .pass_lines          (pass_lines),
    .line                (line),
    .line_next           (line_next),
    .line_ahead          (line_ahead),
    .line_advance        (line_advance),
    .blocked_here        (blocked_here),
    .blocked_right       (blocked_right),
    .blocked_lower       (blocked_lower),
    .blocked_lower_right (blocked_lower_right),
    .due_next_line       (due_next_line),
    .right               (right),
    .lower               (lower),
    .lower_right         (lower_right),
    .schedule_clear      (schedule_clear),
    .loader_idle         (loader_idle),
    .loader_error        (loader_error),
    .collision           (collision),
    .l0_valid            (l0_valid),
    .l0_pixel            (l0_pixel),
    .l0_slot             (l0_slot),
    .l0_qx               (l0_qx),
    .l0_qy               (l0_qy),
    .l0_px               (l0_px),
    .l0_py               (l0_py),
    .l0_a                (l0_a),
    .l0_b                (l0_b),
    .l0_use              (l0_use),
    .l0_half             (l0_half),
    .l0_word             (l0_word),
    .l0_last             (l0_last),
    .l0_offset           (l0_offset),
    .l0_present          (l0_present),
    .line_push           (line_push),
    .line_addr           (line_addr),
    .line_width          (line_width),
    .drained_lines       (drained_lines),
    .drain_word          (drain_word),
    .line_finished       (line_finished),
    .write_error         (write_error)
  );

  ldc_tile_loader u_tile_loader (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .port_rst_n          (rst_n),
    .scan_en             (scan_en),
    .pass_open           (pass_open),
    .pass_src_base       (pass_src_base),
    .pass_sched_base     (pass_sched_base),
    .pass_sched_len      (pass_sched_len),
    .pass_lines          (pass_lines),
    .line                (line),
    .line_next           (line_next),
    .line_ahead          (line_ahead),
    .line_advance        (line_advance),
    .blocked_here        (blocked_here),
    .blocked_right       (blocked_right),
    .blocked_lower       (blocked_lower),
    .blocked_lower_right (blocked_lower_right),
    .due_next_line       (due_next_line),
    .right               (right),
    .lower               (lower),
    .lower_right         (lower_right),
    .schedule_clear      (schedule_clear),
    .loader_idle         (loader_idle),
    .loader_error        (loader_error),
    .m_line_read         (m_line_read),
    .tw_valid            (tw_valid),
    .tw_slot             (tw_slot),
    .tw_beat             (tw_beat),
    .tw_data             (tw_data),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready)
  );

  ldc_read_path #(
    .LANES (LANES)
  ) u_read_path (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .l0_valid    (l0_valid),
    .l0_pixel    (l0_pixel),
    .l0_slot     (l0_slot),
    .l0_qx       (l0_qx),
    .l0_qy       (l0_qy),
    .l0_px       (l0_px),
    .l0_py       (l0_py),
    .l0_a        (l0_a),
    .l0_b        (l0_b),
    .l0_use      (l0_use),
    .l0_half     (l0_half),
    .l0_word     (l0_word),
    .l0_last     (l0_last),
    .l0_offset   (l0_offset),
    .l0_present  (l0_present),
    .tw_valid    (tw_valid),
    .tw_slot     (tw_slot),
    .tw_beat     (tw_beat),
    .tw_data     (tw_data),
    .m_line_read (m_line_read),
    .collision   (collision),
    .px_valid    (px_valid),
    .px_data     (px_data),
    .px_half     (px_half),
    .px_word     (px_word),
    .px_last     (px_last),
    .px_offset   (px_offset),
    .px_present  (px_present)
  );

  ldc_output_buffer #(
    .LANES (LANES)
  ) u_output_buffer (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_half       (px_half),
    .px_word       (px_word),
    .px_last       (px_last),
    .px_offset     (px_offset),
    .px_present    (px_present),
    .line_push     (line_push),
    .line_addr     (line_addr),
    .line_width    (line_width),
    .drained_lines (drained_lines),
    .drain_word    (drain_word),
    .line_finished (line_finished),
    .write_error   (write_error),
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
    .m_axi_bready  (m_axi_bready)
  );

  ldc_pass_through u_pass_through (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  assign scan_out = '0;

endmodule
