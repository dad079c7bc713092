`timescale 1ns/1ps

module rrob_rate_tb;

  typedef struct {
    int          seq;
    logic [7:0]  id;
    logic [33:0] addr;
    logic [2:0]  len;
  } request_t;

  typedef struct {
    int         seq;
    int         beat;
    logic [8:0] slot;
  } beat_t;

  // IDs of the one- and two-ID patterns, and the queues that QMAP gives them
  localparam logic [7:0] ID_A = 8'h3C;
  localparam logic [7:0] ID_B = 8'hC3;
  localparam int QUEUE_A = 5;
  localparam int QUEUE_B = 10;

  // run settings
  string pattern = "spread";
  int    seed = 1;
  int    warmup = 5000;
  int    window = 100000;
  // The scheduler holds its returns while no more than depth beats are owed, so that it
  // reorders over a window that deep. It returns anyway once no command has come for 4
  // cycles, since a full block takes no new request until it releases.
  int    depth = 0;

  // Offsets of the appended AR in the refresh_tail sweep, in cycles after the CTRL write that
  // enables release
  int    tail_first = 0;
  int    tail_last = 40;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_arid = '0;
  logic [33:0]  axi_araddr = '0;
  logic [2:0]   axi_arlen = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cmd_valid;
  logic         cmd_ready = 1'b1;
  logic [7:0]   cmd_tag;
  logic [33:0]  cmd_addr;
  logic [2:0]   cmd_len;
  logic         ret_valid = 1'b0;
  logic [8:0]   ret_slot = '0;
  logic [255:0] ret_data = '0;
  logic         ret_err = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [8:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic [15:0]  scan_out;

  rrob dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_tag     (cmd_tag),
    .cmd_addr    (cmd_addr),
    .cmd_len     (cmd_len),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .ret_data    (ret_data),
    .ret_err     (ret_err),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  longint cycle = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  // xorshift64*
  bit [63:0] rng_state;

  function automatic bit [63:0] random64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(int n);
    bit [63:0] value;
    value = random64();
    return int'(value[62:32] % 31'(n));
  endfunction

  function automatic logic [255:0] beat_data(int seq, int beat);
    logic [31:0] word;
    word = {seq[28:0], beat[2:0]};
    return {4{word, ~word}};
  endfunction

  // clocks: clk at 1 GHz, reg_clk at 100 MHz, and a strobe 20 ps before each clk edge
  event strobe;

  initial
    forever begin
      #0.48;
      ->strobe;
      #0.02;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end

  initial begin
    #2.37;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // block state as the bench sees it
  int       num_queues = 16;
  int       qmap [256];
  request_t commands [$];
  request_t expected [64][$];
  int       next_beat [64];
  beat_t    owed [$];
  longint   returned_at [int];
  beat_t    ret_now;

  bit       started = 0;
  bit       directed = 0;
  bit       intake_stop = 0;
  bit       ar_taken = 0;
  bit       alternate = 0;
  int       accepted = 0;
  int       completed = 0;
  longint   commands_seen = 0;
  longint   returns = 0;
  longint   r_beats = 0;
  bit       counting = 0;
  longint   lost_cycles = 0;
  longint   owed_sum = 0;
  longint   last_command = 0;
  longint   first_r = 0;
  longint   tail_cycle = 0;
  int       tail_hits = 0;

  // checks at the strobe, for the transfers of the coming edge
  task automatic monitor();
    request_t request;
    beat_t    item;
    int       queue;
    int       beat;

    cycle++;
    if (rst_n !== 1'b1 || !started)
      return;
    if ($isunknown({axi_arready, axi_rvalid, cmd_valid}))
      fail($sformatf("handshake output unknown (arready %b rvalid %b cmd_valid %b)", axi_arready,
                     axi_rvalid, cmd_valid));

`ifdef RATE_PROBE
    // A retirement in the cycle of a table lookup whose result is the queue's tail, with an
    // append to the same queue. The copy of the third request must then take the appended one.
    if (dut.u_head_scan.g_queue[QUEUE_A].pending === 1'b1 &&
        dut.u_head_scan.g_queue[QUEUE_A].retiring === 1'b1 &&
        dut.u_head_scan.g_queue[QUEUE_A].tail_is_beyond === 1'b1 &&
        dut.u_head_scan.link_valid === 1'b1 && dut.u_head_scan.link_queue == QUEUE_A) begin
      tail_hits++;
      tail_cycle = cycle;
    end
`endif

    // AR
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      request.seq = accepted;
      request.id = axi_arid;
      request.addr = axi_araddr;
      request.len = axi_arlen;
      commands.push_back(request);
      expected[qmap[axi_arid]].push_back(request);
      accepted++;
      ar_taken = 1;
    end

    // commands
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      if (commands.size() == 0)
        fail("command offered with no request waiting for one");
      request = commands.pop_front();
      if (cmd_addr !== request.addr || cmd_len !== request.len)
        fail($sformatf("command addr %h len %0d, expected addr %h len %0d", cmd_addr, cmd_len,
                       request.addr, request.len));
      if ($isunknown(cmd_tag) || 2 * int'(cmd_tag) + int'(cmd_len) > 511)
        fail($sformatf("command tag %0d with len %0d runs past slot 511", cmd_tag, cmd_len));
      for (int b = 0; b <= int'(request.len); b++) begin
        item.seq = request.seq;
        item.beat = b;
        item.slot = 9'(2 * int'(cmd_tag) + b);
        owed.push_back(item);
      end
      commands_seen++;
      last_command = cycle;
    end

    // a cycle without a transfer while a head beat was returned 8 or more cycles ago
    if (counting && axi_rvalid !== 1'b1) begin
      for (int q = 0; q < num_queues; q++)
        if (expected[q].size() != 0) begin
          request = expected[q][0];
          beat = next_beat[q];
          if (returned_at.exists(8 * request.seq + beat) &&
              cycle - returned_at[8 * request.seq + beat] >= 8) begin
            lost_cycles++;
            break;
          end
        end
    end

    // R, checked against the queue of its ID
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      if ($isunknown(axi_rid))
        fail("axi_rid unknown on a transfer");
      queue = qmap[axi_rid];
      if (expected[queue].size() == 0)
        fail($sformatf("beat of ID %0d with no request outstanding on its queue %0d", axi_rid, queue));
      request = expected[queue][0];
      beat = next_beat[queue];
      if (axi_rid !== request.id)
        fail($sformatf("beat of ID %0d left ahead of request %0d (ID %0d) on queue %0d", axi_rid,
                       request.seq, request.id, queue));
      if (!returned_at.exists(8 * request.seq + beat))
        fail($sformatf("beat %0d of request %0d (ID %0d) left before its return", beat, request.seq,
                       request.id));
      if (axi_rdata !== beat_data(request.seq, beat))
        fail($sformatf("beat %0d of request %0d (ID %0d): data %h, expected %h", beat, request.seq,
                       request.id, axi_rdata, beat_data(request.seq, beat)));
      if (axi_rresp !== 2'd0 || axi_rlast !== (beat == int'(request.len)))
        fail($sformatf("beat %0d of request %0d (ID %0d, len %0d): rresp %0d rlast %b", beat,
                       request.seq, request.id, request.len, axi_rresp, axi_rlast));
      if (first_r == 0)
        first_r = cycle;
      r_beats++;
      if (beat == int'(request.len)) begin
        for (int b = 0; b <= int'(request.len); b++)
          returned_at.delete(8 * request.seq + b);
        void'(expected[queue].pop_front());
        next_beat[queue] = 0;
        completed++;
      end else begin
        next_beat[queue]++;
      end
    end

    // the return sampled at this edge
    if (ret_valid === 1'b1) begin
      returned_at[8 * ret_now.seq + ret_now.beat] = cycle;
      returns++;
    end
  endtask

  always @(strobe)
    monitor();

  function automatic void next_ar();
    case (pattern)
      "one_id_one_beat": begin
        axi_arid = ID_A;
        axi_arlen = 3'd0;
      end
      "two_ids_one_beat": begin
        axi_arid = alternate ? ID_B : ID_A;
        axi_arlen = 3'd0;
        alternate = !alternate;
      end
      "one_id_eight_beats": begin
        axi_arid = ID_A;
        axi_arlen = 3'd7;
      end
      "one_id_mixed": begin
        axi_arid = ID_A;
        axi_arlen = 3'(below(8));
      end
      default: begin
        axi_arid = 8'(below(256));
        axi_arlen = 3'(below(8));
      end
    endcase
    axi_araddr = 34'(random64());
  endfunction

  // one AR offered in every cycle, and one owed beat returned, picked uniformly
  task automatic drive();
    int index;

    if (started && !directed && (ar_taken || axi_arvalid !== 1'b1)) begin
      ar_taken = 0;
      axi_arvalid = !intake_stop;
      if (!intake_stop)
        next_ar();
    end

    ret_valid = 1'b0;
    ret_slot = '0;
    ret_data = '0;
    if (counting)
      owed_sum += owed.size();
    if (started && owed.size() != 0 &&
        (owed.size() > depth || intake_stop || cycle - last_command > 4)) begin
      index = below(owed.size());
      ret_now = owed[index];
      owed[index] = owed[owed.size() - 1];
      void'(owed.pop_back());
      ret_valid = 1'b1;
      ret_slot = ret_now.slot;
      ret_data = beat_data(ret_now.seq, ret_now.beat);
    end
  endtask

  always @(posedge clk) begin
    #0.25;
    drive();
  end

  // register port
  task automatic reg_access(input bit write, input logic [8:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #1.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 40)
        fail($sformatf("no reg_ack 40 reg_clk cycles after a request to %h", address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (reg_error !== 1'b0)
      fail($sformatf("%s of register %h ended with reg_error %b", write ? "write" : "read", address,
                     reg_error));
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 20)
        fail("reg_ack did not fall after reg_req fell");
    end
  endtask

  task automatic reg_expect(input logic [8:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    reg_access(1'b0, address, '0, rdata);
    if (rdata !== value)
      fail($sformatf("%s reads %h after the drain, expected %h", name, rdata, value));
  endtask

  task automatic map_id(input logic [7:0] id, input int queue);
    logic [31:0] rdata;
    reg_access(1'b1, 9'h100 + 9'(id), 32'(queue), rdata);
    qmap[id] = queue;
  endtask

  // one AR of one beat for ID_A, offered until it is taken
  task automatic offer_ar();
    @(posedge clk);
    #0.25;
    axi_arvalid = 1'b1;
    axi_arid = ID_A;
    axi_arlen = 3'd0;
    axi_araddr = 34'(random64());
    do
      @(posedge clk);
    while (!ar_taken);
    ar_taken = 0;
    #0.25;
    axi_arvalid = 1'b0;
  endtask

  task automatic wait_drained(input string step);
    int waited = 0;
    while (completed != accepted || owed.size() != 0 || commands.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 500)
        fail($sformatf("%s: %0d of %0d requests released after 500 cycles", step, completed,
                       accepted));
    end
  endtask

  // Reads A to D of one ID are returned with release off, then release is enabled and E is
  // offered some cycles after that CTRL write. A retires, and B retires in the cycle of the
  // lookup that finds D, the tail. One offset links E in exactly that cycle.
  task automatic refresh_tail();
    logic [31:0] unused;
    longint      write_cycle;
    longint      ar_cycle;
    int          hits;
    int          reached = 0;

    for (int offset = tail_first; offset <= tail_last; offset++) begin
      reg_access(1'b1, 9'h000, 32'h1, unused);
      repeat (4)
        offer_ar();
      while (owed.size() != 0 || commands.size() != 0 || returned_at.size() != 4)
        @(posedge clk);
      repeat (4)
        @(posedge clk);

      hits = tail_hits;
      first_r = 0;
      fork
        reg_access(1'b1, 9'h000, 32'h3, unused);
        begin
          @(posedge reg_req);
          write_cycle = cycle;
          repeat (offset)
            @(posedge clk);
          ar_cycle = cycle;
          offer_ar();
        end
      join
      wait_drained($sformatf("offset %0d", offset));
      if (tail_hits != hits) begin
        reached++;
        $display("rrob_rate_tb: E offered %0d cycles after the CTRL write is linked as B retires on the lookup of the tail, %0d cycles before A leaves on R",
                 ar_cycle - write_cycle, first_r - tail_cycle);
      end
    end

`ifdef RATE_PROBE
    $display("rrob_rate_tb: the case was reached %0d times, at %0d of %0d offsets from %0d to %0d",
             tail_hits, reached, tail_last - tail_first + 1, tail_first, tail_last);
    if (tail_hits == 0)
      fail("no offset linked E in the cycle in which B retired on the lookup of the tail");
`else
    $display("rrob_rate_tb: the head scan is not probed in this build, so the case is not counted");
`endif
  endtask

  // run
  initial begin
    logic [31:0] info;
    longint      start_beats;
    longint      beats;
    int          waited;
    real         rate;

    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("depth=%d", depth));
    void'($value$plusargs("tail_first=%d", tail_first));
    void'($value$plusargs("tail_last=%d", tail_last));
    if (!(pattern inside {"one_id_one_beat", "two_ids_one_beat", "one_id_eight_beats", "one_id_mixed",
                          "spread", "refresh_tail"}))
      fail({"unknown pattern ", pattern});
    directed = pattern == "refresh_tail";
    rng_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 | 64'd1;
    if (directed)
      $display("rrob_rate_tb: pattern %s seed %0d, E offered %0d to %0d cycles after the CTRL write",
               pattern, seed, tail_first, tail_last);
    else
      $display("rrob_rate_tb: pattern %s seed %0d depth %0d, %0d cycles of warm-up, %0d counted",
               pattern, seed, depth, warmup, window);

    fork
      begin
        #(real'(warmup + window) + 20000.0);
        fail("watchdog: the run did not finish in time");
      end
    join_none

    // both resets, well over their minimum
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6)
      @(posedge reg_clk);
    started = 1;

    reg_access(1'b0, 9'h008, '0, info);
    if (info[31:6] !== '0 || info[5:0] < 16 || info[5:0] > 48)
      fail($sformatf("INFO reads %h, expected NUM_QUEUES from 16 to 48", info));
    num_queues = int'(info[5:0]);
    foreach (qmap[id])
      qmap[id] = id % num_queues;
    if (pattern != "spread")
      map_id(ID_A, QUEUE_A);
    if (pattern == "two_ids_one_beat")
      map_id(ID_B, QUEUE_B);

    if (directed) begin
      refresh_tail();
    end else begin
      reg_access(1'b1, 9'h000, 32'h3, info);
      repeat (warmup)
        @(posedge clk);
      if (accepted == 0)
        fail("no AR accepted in the warm-up");
      start_beats = r_beats;
      counting = 1;
      repeat (window)
        @(posedge clk);
      counting = 0;
      beats = r_beats - start_beats;
      rate = real'(beats) / real'(window);
      $display("RATE %s %0.3f", pattern, rate);
      $display("rrob_rate_tb: %0d beats in %0d cycles; %0d ARs, %0d commands, %0d returns so far",
               beats, window, accepted, commands_seen, returns);
      $display("rrob_rate_tb: %0.1f beats owed on average, %0d cycles without a beat on R while a head beat waited 8 cycles or more",
               real'(owed_sum) / real'(window), lost_cycles);
    end

    // drain, then the counters must show an empty block
    intake_stop = 1;
    waited = 0;
    while (completed != accepted || owed.size() != 0 || commands.size() != 0 ||
           axi_arvalid === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("block did not drain in 3000 cycles: %0d of %0d requests released",
                       completed, accepted));
    end
    repeat (20)
      @(posedge clk);
    reg_expect(9'h001, 32'h1, "STATUS");
    reg_expect(9'h002, 32'h0, "ERROR");
    reg_expect(9'h004, 32'h0, "DROPPED");
    reg_expect(9'h005, 32'h0, "ENTRIES");
    reg_expect(9'h006, 32'h0, "CHUNKS");
    reg_expect(9'h007, 32'h0, "BEATS");

    if (!directed && beats * 9 < longint'(window) * 8)
      fail($sformatf("%0.4f beats per cycle is below 8/9", rate));
    $display("BENCH PASS");
    $finish;
  end

endmodule
