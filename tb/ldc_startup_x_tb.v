// Four-state start-up check: no control output is unknown once reset has acted.
`timescale 1ns/1ps
module ldc_startup_x_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [127:0] map_data = 128'd0;
  reg          map_valid = 1'b0;
  reg          m_axi_arready = 1'b1;
  reg  [127:0] m_axi_rdata = 128'd0;
  reg  [1:0]   m_axi_rresp = 2'd0;
  reg          m_axi_rlast = 1'b0;
  reg          m_axi_rvalid = 1'b0;
  reg          m_axi_awready = 1'b1;
  reg          m_axi_wready = 1'b1;
  reg  [1:0]   m_axi_bresp = 2'd0;
  reg          m_axi_bvalid = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  reg  [383:0] pt_in = 384'd0;

  wire         map_ready;
  wire         map_done;
  wire         map_error;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire         m_axi_awvalid;
  wire [127:0] m_axi_wdata;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_bready;
  wire [15:0]  scan_out;
  wire [383:0] pt_out;

  pampero_ldc dut (
    .clk (clk), .rst_n (rst_n),
    .map_data (map_data), .map_valid (map_valid), .map_ready (map_ready),
    .map_done (map_done), .map_error (map_error),
    .m_axi_araddr (m_axi_araddr), .m_axi_arlen (m_axi_arlen), .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata (m_axi_rdata), .m_axi_rresp (m_axi_rresp), .m_axi_rlast (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid), .m_axi_rready (m_axi_rready),
    .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen), .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata (m_axi_wdata), .m_axi_wlast (m_axi_wlast), .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_bresp (m_axi_bresp), .m_axi_bvalid (m_axi_bvalid), .m_axi_bready (m_axi_bready),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .pt_in (pt_in), .pt_out (pt_out)
  );

  always #0.4445 clk = ~clk;

  // CONTROL OUTPUTS
  wire [9:0] control = {map_ready, map_done, map_error, m_axi_arvalid, m_axi_rready,
                        m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, scan_out[0]};

  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;
    for (cycle = 0; cycle < 4; cycle = cycle + 1) @(posedge clk);
    #0.1;
    if (^control === 1'bx) begin
      $display("X CHECK FAIL: control outputs %b after four reset cycles", control);
      unknown = unknown + 1;
    end
    rst_n = 1'b1;
    for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (^control === 1'bx) begin
        $display("X CHECK FAIL: control outputs %b in cycle %0d after reset", control, cycle);
        unknown = unknown + 1;
      end
    end
    if (unknown == 0)
      $display("X CHECK PASS: no control output unknown in 64 cycles after reset");
    $finish;
  end

endmodule
