`timescale 1ns/1ps

module ldc_axi_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,       // low until reset has acted once
  input  longint       cycle,

  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready,

  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,

  output int unsigned  errors
);

  logic        ar_held = 1'b0;
  logic [39:0] ar_addr_held;
  logic [7:0]  ar_len_held;
  logic        aw_held = 1'b0;
  logic [39:0] aw_addr_held;
  logic [7:0]  aw_len_held;
  logic        w_held = 1'b0;
  logic [127:0] w_data_held;
  logic        w_last_held;

  int unsigned burst_lengths[$];
  int unsigned write_beat = 0;
  logic        write_lasts[$];       // wlast of W beats not yet matched with their burst
  longint      addresses_taken = 0;  // AW handshakes since reset
  longint      bursts_written = 0;   // W beats with wlast since reset
  logic        last;

  initial errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check_burst(input string channel, input logic [39:0] addr,
                                      input logic [7:0] len);
    if (addr[3:0] != 4'h0)
      fail($sformatf("%s address %h is not 16-byte aligned", channel, addr));
    if (int'(addr[11:0]) + 16 * (int'(len) + 1) > 4096)
      fail($sformatf("%s burst at %h, %0d beats, crosses a 4 KB boundary", channel, addr,
                     int'(len) + 1));
    if (addr[39:24] != '0)
      fail($sformatf("%s address %h is beyond the 16 MB of the test memory", channel, addr));
  endfunction

  always @(posedge clk) begin
    if (!enable) begin
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
    end else begin
      // VALID HELD, PAYLOAD STABLE
      if (ar_held && (!arvalid || araddr != ar_addr_held || arlen != ar_len_held))
        fail($sformatf("AR dropped or changed before arready: %h/%0d became %0b %h/%0d",
                       ar_addr_held, ar_len_held, arvalid, araddr, arlen));
      if (aw_held && (!awvalid || awaddr != aw_addr_held || awlen != aw_len_held))
        fail($sformatf("AW dropped or changed before awready: %h/%0d became %0b %h/%0d",
                       aw_addr_held, aw_len_held, awvalid, awaddr, awlen));
      if (w_held && (!wvalid || wdata != w_data_held || wlast != w_last_held))
        fail("W beat dropped or changed before wready");
      if (rvalid && !rready)
        fail("rready low while a beat that the engine asked for is returned");

      // A reset at this edge releases every valid.
      ar_held = rst_n && arvalid && !arready;
      ar_addr_held = araddr;
      ar_len_held = arlen;
      aw_held = rst_n && awvalid && !awready;
      aw_addr_held = awaddr;
      aw_len_held = awlen;
      w_held = rst_n && wvalid && !wready;
      w_data_held = wdata;
      w_last_held = wlast;
    end

    if (!enable || !rst_n) begin
      burst_lengths.delete();
      write_beat = 0;
      write_lasts.delete();
      addresses_taken = 0;
      bursts_written = 0;
    end else begin
      // BURST SHAPE
      if (arvalid && arready) check_burst("AR", araddr, arlen);

      // WRITE DATA AGAINST ITS ADDRESS
      // AXI4 lets the slave take write data before its address, and the master must not wait for
      // awready before it raises wvalid. The data of a burst must not be presented before its
      // address is, so a W beat belongs to a burst whose AW is taken or on the channel.
      if (wvalid && bursts_written >= addresses_taken + longint'(awvalid))
        fail("W beat presented ahead of its write address");

      // WLAST AGAINST AWLEN
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen);
        burst_lengths.push_back(int'(awlen) + 1);
        addresses_taken++;
      end
      if (wvalid && wready) begin
        write_lasts.push_back(wlast);
        if (wlast) bursts_written++;
      end
      while (burst_lengths.size() != 0 && write_lasts.size() != 0) begin
        last = write_lasts.pop_front();
        write_beat++;
        if (last != (write_beat == burst_lengths[0]))
          fail($sformatf("wlast %0b on beat %0d of a %0d-beat burst", last, write_beat,
                         burst_lengths[0]));
        if (write_beat == burst_lengths[0]) begin
          void'(burst_lengths.pop_front());
          write_beat = 0;
        end
      end
    end
  end

endmodule
