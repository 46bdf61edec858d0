`timescale 1ns/1ps

module ldc_axi_memory #(
  parameter int WORDS = 1 << 20
) (
  input  logic         clk,
  input  logic         rst_n,

  // BEHAVIOUR
  input  int unsigned  read_latency,       // cycles from AR handshake to first R beat, at least 1
  input  int unsigned  write_latency,      // cycles from last W beat to B, at least 1
  input  int unsigned  stall_percent,      // chance of a stall on every channel, every cycle
  input  int unsigned  write_stall_percent, // further chance of a stall on AW and W, every cycle
  input  logic         read_error_arm,
  input  logic [19:0]  read_error_word,    // SLVERR once, on the first beat read from this word
  input  logic         write_error_arm,
  input  logic [19:0]  write_error_word,   // SLVERR once, on the burst that starts at this word
  input  logic         address_after_data, // awready only while write data is offered or held

  // READ SLAVE
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // WRITE SLAVE
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    logic [19:0] word;
    int unsigned beats;
    longint      due;
  } burst_t;

  typedef struct {
    logic [1:0] resp;
    longint     due;
  } response_t;

  logic [127:0] mem [WORDS];

  longint    now = 0;
  burst_t    read_queue[$];
  int unsigned read_beat = 0;
  burst_t    write_queue[$];
  int unsigned write_beat = 0;
  logic [127:0] wdata_queue[$];
  response_t response_queue[$];
  logic      read_error_used = 1'b0;
  logic      write_error_used = 1'b0;

  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    rlast = 1'b0;
    rresp = OKAY;
    rdata = '0;
    bvalid = 1'b0;
    bresp = OKAY;
  end

  // ACCESS FROM THE TESTBENCH
  task automatic load(input string path);
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    $readmemh(path, mem);
  endtask

  function automatic logic [127:0] peek(input int unsigned index);
    return mem[index];
  endfunction

  function automatic void poke(input int unsigned index, input logic [127:0] value);
    mem[index] = value;
  endfunction

  function automatic bit stall();
    return stall_percent != 0 && $urandom_range(99) < stall_percent;
  endfunction

  function automatic bit write_stall();
    return write_stall_percent != 0 && $urandom_range(99) < write_stall_percent;
  endfunction

  always @(posedge clk) begin
    now = now + 1;
    if (!read_error_arm) read_error_used = 1'b0;
    if (!write_error_arm) write_error_used = 1'b0;

    if (!rst_n) begin
      // Bursts in progress are forgotten with the engine, as ARESETn does.
      read_queue.delete();
      write_queue.delete();
      wdata_queue.delete();
      response_queue.delete();
      read_beat = 0;
      write_beat = 0;
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
      bvalid <= 1'b0;
      bresp <= OKAY;
    end else begin
      // READ ADDRESS
      if (arvalid && arready)
        read_queue.push_back('{word: araddr[23:4], beats: int'(arlen) + 1,
                               due: now + longint'(read_latency) - 1});
      arready <= !stall();

      // READ DATA
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (read_queue.size() != 0 && now >= read_queue[0].due && !stall()) begin
          logic [19:0] word;
          word = read_queue[0].word + 20'(read_beat);
          rvalid <= 1'b1;
          rdata <= mem[word];
          rlast <= read_beat + 1 == read_queue[0].beats;
          if (read_error_arm && !read_error_used && word == read_error_word) begin
            rresp <= SLVERR;
            read_error_used = 1'b1;
          end else begin
            rresp <= OKAY;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // WRITE ADDRESS AND DATA
      if (awvalid && awready)
        write_queue.push_back('{word: awaddr[23:4], beats: int'(awlen) + 1, due: 0});
      if (wvalid && wready)
        wdata_queue.push_back(wdata);
      while (write_queue.size() != 0 && wdata_queue.size() != 0) begin
        mem[write_queue[0].word + 20'(write_beat)] = wdata_queue.pop_front();
        write_beat++;
        if (write_beat == write_queue[0].beats) begin
          if (write_error_arm && !write_error_used && write_queue[0].word == write_error_word) begin
            response_queue.push_back('{resp: SLVERR, due: now + longint'(write_latency) - 1});
            write_error_used = 1'b1;
          end else begin
            response_queue.push_back('{resp: OKAY, due: now + longint'(write_latency) - 1});
          end
          void'(write_queue.pop_front());
          write_beat = 0;
        end
      end
      // AXI4 lets a slave wait for WVALID before it raises AWREADY.
      awready <= !stall() && !write_stall()
                 && (!address_after_data || wvalid || wdata_queue.size() != 0);
      wready <= !stall() && !write_stall();

      // WRITE RESPONSE
      if (bvalid && bready) void'(response_queue.pop_front());
      if (!bvalid || bready) begin
        if (response_queue.size() != 0 && now >= response_queue[0].due && !stall()) begin
          bvalid <= 1'b1;
          bresp <= response_queue[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
