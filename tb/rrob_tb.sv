`timescale 1ns/1ps

module rrob_tb;

  import rrob_ref_pkg::*;
  import rrob_rand_pkg::*;

  typedef struct packed {
    logic [7:0]  id;
    logic [33:0] addr;
    logic [2:0]  len;
  } ar_item_t;

  typedef struct packed {
    logic         valid;
    logic [8:0]   slot;
    logic         err;
    logic         early;
    logic         data_set;
    logic [255:0] data;
  } ret_item_t;

  localparam int OFF = 0;
  localparam int ON = 1;
  localparam int CHANGING = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_STRETCH = 2;

  localparam int LEN_UNIFORM = 0;
  localparam int LEN_BIMODAL = 1;
  localparam int LEN_FIXED = 2;

  // run settings
  string     test_name = "workload";
  int        seed = 1;
  real       period_ns = 1.111;
  int        period_ps = 1111;
  int        clk_high_ps = 555;
  int        clk_low_ps = 556;
  int        strobe_ps = 20;
  real       drive_ns = 0.3;
  real       reg_phase_ns = 3.3;
  real       reg_drive_ns = 1.0;
  longint    watchdog_ns = 200000;
  bit        clocks_ready = 0;
  bit        min_resets = 0;
  bit        no_arready_check = 0;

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
  logic         axi_rready = 1'b0;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rrob_ref  model;
  rrob_rand rng_seq;
  rrob_rand rng_ar;
  rrob_rand rng_ret;
  rrob_rand rng_ready;
  rrob_rand rng_reg;
  int       num_queues = 32;

  // failure and pass

  longint cyc = 0;

  bit failed = 0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cyc, $realtime);
    $finish;
  endtask

  task automatic pass();
    if (failed)
      return;
    $display("BENCH PASS");
    $finish;
  endtask

  // clocks; a strobe just before each rising edge samples the outputs

  event     clk_strobe;
  event     reg_strobe;
  longint   clk_edges = 0;
  longint   reg_edges = 0;
  realtime  clk_next_edge = 0;
  realtime  reg_next_edge = 0;

  // reset lengths, in rising edges of reg_clk and clk
  localparam int MAIN_RESET_REG_EDGES = 4;
  localparam int MAIN_RESET_CLK_EDGES = 4;
  localparam int REG_RESET_REG_EDGES = 3;
  localparam int REG_RESET_CLK_EDGES = 4;

  // Edges seen with each reset low. An edge in the time step of the fall is not counted,
  // whichever way the simulator orders the two.
  int       rst_low_reg_edges = 0;
  int       rst_low_clk_edges = 0;
  int       reg_rst_low_reg_edges = 0;
  int       reg_rst_low_clk_edges = 0;
  realtime  rst_fall_time = 0;
  realtime  reg_rst_fall_time = 0;
  realtime  rst_ready_time = 0;
  realtime  reg_rst_ready_time = 0;
  bit       rst_exact = 0;
  bit       reg_rst_exact = 0;

  // ready_time marks the edge at which the later of a reset's two minimums was met
  function automatic void count_reset_edges(bit register_clock);
    if (rst_n === 1'b0 && $realtime > rst_fall_time) begin
      if (register_clock)
        rst_low_reg_edges++;
      else
        rst_low_clk_edges++;
      if (rst_ready_time < 0 && rst_low_reg_edges >= MAIN_RESET_REG_EDGES &&
          rst_low_clk_edges >= MAIN_RESET_CLK_EDGES)
        rst_ready_time = $realtime;
    end
    if (reg_rst_n === 1'b0 && $realtime > reg_rst_fall_time) begin
      if (register_clock)
        reg_rst_low_reg_edges++;
      else
        reg_rst_low_clk_edges++;
      if (reg_rst_ready_time < 0 && reg_rst_low_reg_edges >= REG_RESET_REG_EDGES &&
          reg_rst_low_clk_edges >= REG_RESET_CLK_EDGES)
        reg_rst_ready_time = $realtime;
    end
  endfunction

  initial begin
    wait (clocks_ready);
    clk_next_edge = $realtime + real'(clk_low_ps) / 1000.0;
    forever begin
      #(real'(clk_low_ps - strobe_ps) / 1000.0);
      ->clk_strobe;
      #(real'(strobe_ps) / 1000.0);
      clk = 1'b1;
      clk_edges++;
      clk_next_edge = $realtime + real'(period_ps) / 1000.0;
      count_reset_edges(0);
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    reg_next_edge = $realtime + reg_phase_ns;
    #(reg_phase_ns - real'(strobe_ps) / 1000.0);
    forever begin
      ->reg_strobe;
      #(real'(strobe_ps) / 1000.0);
      reg_clk = 1'b1;
      reg_edges++;
      reg_next_edge = $realtime + 10.0;
      count_reset_edges(1);
      #5.0;
      reg_clk = 1'b0;
      #(5.0 - real'(strobe_ps) / 1000.0);
    end
  end

  initial begin
    wait (clocks_ready);
    #(real'(watchdog_ns));
    fail("watchdog: the run did not finish in time");
  end

  // stimulus settings, changed by the tests

  bit        ar_gen = 0;
  bit        ar_pause = 0;
  int        ar_rate = 100;
  int        len_mode = LEN_UNIFORM;
  int        len_fixed = 7;
  int        id_count = 256;
  int        id_base = 0;
  ar_item_t  ar_script [$];

  bit        ret_gen = 0;
  int        ret_rate = 100;
  int        ret_window = 16;
  int        ret_in_order = 75;
  int        ret_err_rate = 0;
  ret_item_t ret_script [$];
  int        flood_count = 0;
  logic [8:0] flood_slot = '0;
  bit        junk_in_reset = 0;

  // early return under test: the request and beat it lands on, and the
  // request's own return that follows its command
  bit         ret_early_now = 0;
  int         early_seq = -1;
  int         early_beat = 0;
  logic [255:0] early_own_data = '0;
  logic       early_own_err = 1'b0;
  longint     early_cycle = -1;

  int        rready_mode = READY_ALWAYS;
  int        rready_low_max = 200;
  int        rready_left = 0;
  int        cmdready_mode = READY_ALWAYS;
  int        cmdready_low_max = 60;
  int        cmdready_left = 0;
  bit        cmdready_hold = 0;

  // scheduler: commands taken, with beats not yet returned
  int        pool [$];
  bit [7:0]  sent [POOL];

  // clock-domain monitor state

  int        rst_low_strobes = 0;
  int        since_rst = 0;
  bit        judge_clk = 0;
  bit        ar_accepted = 0;
  longint    ar_accepts = 0;
  int        peak_requests = 0;

  bit        cmd_shown = 0;
  int        cmd_seq = -1;
  logic [7:0]  cmd_tag_held = '0;
  logic [33:0] cmd_addr_held = '0;
  logic [2:0]  cmd_len_held = '0;
  longint    cmdready_low_cycle = -100;
  int        unclean_upto = -1;
  bit        cmd_clean [POOL];
  int        cmd_lat_worst = -1;
  int        cmd_lat_samples = 0;

  // command timing once cmd_ready is high again
  longint    cmd_last_transfer = -100;
  int        stall_waited = 0;
  int        stall_fresh = 0;
  int        stall_held = 0;
  int        stall_lat_worst = 0;

  bit        r_shown = 0;
  int        r_seq = -1;
  int        r_beat = -1;
  int        r_queue = -1;
  int        starve_base [64];
  logic [7:0]   r_id_held = '0;
  logic [255:0] r_data_held = '0;
  logic [1:0]   r_resp_held = '0;
  logic         r_last_held = 1'b0;
  longint    r_transfers = 0;
  longint    r_errors_seen = 0;

  bit        cand_active = 0;
  int        cand_seq = -1;
  int        cand_beat = -1;
  longint    cand_start = 0;
  int        ret_lat_worst = -1;
  int        ret_lat_samples = 0;
  int        ret_lat_last = -1;

  longint    drops_free = 0;
  longint    drops_dup = 0;
  longint    last_drop_cycle = -100;

  int        intake_state = ON;
  longint    intake_since = 0;
  bit        ctrl_from_reset = 0;
  int        release_state = ON;
  longint    release_since = 0;
  int        release_quiet = 0;
  longint    release_off_cycle = 0;
  int        release_stall = 0;
  int        credit_hold = 0;

  // first clk edge at which reg_ack was seen high, and axi_arready then
  longint    ack_cycle = -1;
  bit        ack_high = 0;
  bit        arready_at_ack = 0;

  longint    main_resets = 0;
  longint    reg_resets = 0;
  longint    rst_fall_reg_edges = -100;
  longint    rst_rise_reg_edges = -100;
  bit        req_raised_in_reset = 0;

  // register window: bounds of the moving registers between request and acknowledge
  bit        win_open = 0;
  bit        win_frozen = 0;
  int        win_low [8];
  int        win_high [8];

  function automatic bit payload_r_zero();
    return axi_rid === '0 && axi_rdata === '0 && axi_rresp === '0 && axi_rlast === 1'b0;
  endfunction

  function automatic bit payload_cmd_zero();
    return cmd_tag === '0 && cmd_addr === '0 && cmd_len === '0;
  endfunction

  function automatic int oldest_pending_command();
    if (cmd_shown)
      return cmd_seq;
    if (model.waiting.size() != 0)
      return model.waiting[0];
    return -1;
  endfunction

  // Latest edge for the command of request seq with cmd_ready high from edge ready_from on:
  // the rise itself, one edge after the command before it, or 5 cycles after its AR.
  function automatic longint command_deadline(int seq, longint ready_from);
    longint deadline;
    deadline = model.accept_cycle[seq % POOL] + 5;
    if (cmd_last_transfer + 1 > deadline)
      deadline = cmd_last_transfer + 1;
    if (ready_from > deadline)
      deadline = ready_from;
    return deadline;
  endfunction

  // $error for the simulator's status, then the verdict line
  task automatic command_timing_error(string message);
    $error("%s", message);
    fail(message);
  endtask

  // timing of one command transfer at edge now, before cmd_last_transfer moves on
  task automatic command_after_stall(int seq, longint now, int lat);
    longint accepted;
    longint ready_from;
    longint ideal;
    accepted = model.accept_cycle[seq % POOL];
    ready_from = cmdready_low_cycle + 1;
    if (ready_from <= accepted && lat > 5)
      command_timing_error($sformatf("command latency %0d cycles with cmd_ready high from the AR transfer on, above 5",
                                     lat));
    if (ready_from <= accepted && cmd_last_transfer <= accepted && lat != 4)
      command_timing_error($sformatf("command latency %0d cycles with no earlier command waiting, expected 4", lat));
    if (ready_from > accepted && lat > 4)
      stall_waited++;
    if (ready_from <= accepted && cmd_last_transfer <= accepted)
      stall_fresh++;
    if (ready_from <= accepted && lat > stall_lat_worst)
      stall_lat_worst = lat;
    // counted, not judged: 4 cycles unless the stall or the command before holds it back,
    // which the design gives although the interface allows 5
    ideal = accepted + 4;
    if (cmd_last_transfer + 1 > ideal)
      ideal = cmd_last_transfer + 1;
    if (ready_from > ideal)
      ideal = ready_from;
    if (now > ideal)
      stall_held++;
  endtask

  function automatic bit command_backlog();
    int p;
    p = oldest_pending_command();
    if (p < 0)
      return 0;
    return model.accept_cycle[p % POOL] <= cyc - 4;
  endfunction

  task automatic clk_side_reset();
    model.reset(cyc);
    pool.delete();
    ret_script.delete();
    flood_count = 0;
    cmd_shown = 0;
    r_shown = 0;
    cand_active = 0;
    unclean_upto = -1;
    cmd_last_transfer = -100;
    intake_state = model.ctrl[0] ? ON : OFF;
    intake_since = cyc;
    ctrl_from_reset = 1;
    release_state = model.ctrl[1] ? ON : OFF;
    release_since = cyc;
    release_quiet = 0;
    release_stall = 0;
    credit_hold = 0;
    foreach (starve_base[i])
      starve_base[i] = -1;
    if (win_open)
      win_frozen = 1;
  endtask

  longint trace_from = -1;
  longint trace_to = -1;

  task automatic trace_cycle();
    if (cyc < trace_from || cyc > trace_to)
      return;
    $display("trace %0d: ar %b%b id %0d len %0d | cmd %b%b tag %0d | ret %b slot %0d | r %b%b id %0d last %b | grantable %0d presented %0d",
             cyc, axi_arvalid, axi_arready, axi_arid, axi_arlen, cmd_valid, cmd_ready, cmd_tag, ret_valid,
             ret_slot, axi_rvalid, axi_rready, axi_rid, axi_rlast, model.b_grantable, model.b_presented);
  endtask

  task automatic clk_monitor();
    string  message;
    int     seq;
    int     beat;
    int     k;
    int     lat;
    int     low;
    int     high;
    int     grantable_before;
    int     pending;
    bit     presented_now;
    ret_kind_e kind;

    cyc++;
    presented_now = 0;
    if (reg_ack === 1'b1 && !ack_high) begin
      ack_cycle = cyc;
      arready_at_ack = (axi_arready === 1'b1);
    end
    ack_high = (reg_ack === 1'b1);

    if (rst_n !== 1'b1) begin
      rst_low_strobes++;
      since_rst = 0;
      if (rst_low_strobes == 1)
        clk_side_reset();
      if (rst_low_strobes >= 4)
        judge_clk = 1;
      if (judge_clk) begin
        if (axi_arready !== 1'b0 || axi_rvalid !== 1'b0 || cmd_valid !== 1'b0)
          fail($sformatf("handshake output high while rst_n is low (arready %b rvalid %b cmd_valid %b)",
                         axi_arready, axi_rvalid, cmd_valid));
        if (rst_low_strobes >= 2 && (!payload_r_zero() || !payload_cmd_zero()))
          fail("payload output not 0 during reset");
      end
      model.tick(cyc);
      return;
    end

    rst_low_strobes = 0;
    since_rst++;
    trace_cycle();
    if (!judge_clk) begin
      model.tick(cyc);
      return;
    end

    if ($isunknown({axi_arready, axi_rvalid, cmd_valid}))
      fail($sformatf("handshake output unknown (arready %b rvalid %b cmd_valid %b)", axi_arready,
                     axi_rvalid, cmd_valid));
    if (since_rst <= 3 && axi_arready !== 1'b0)
      fail($sformatf("axi_arready high at edge %0d after rst_n rose", since_rst));
    // +no_arready_check lets a bring-up test run on to its own checks on an RTL with intake
    // enabled at reset
    if (intake_state == OFF && axi_arready !== 1'b0 && ctrl_from_reset && !no_arready_check)
      fail($sformatf("axi_arready high at edge %0d after rst_n rose, with no CTRL write since (INTAKE_EN resets to 0)",
                     since_rst));
    if (intake_state == OFF && axi_arready !== 1'b0 && !ctrl_from_reset)
      fail("axi_arready high while CTRL.INTAKE_EN is 0");

    // R channel
    if (axi_rvalid === 1'b1) begin
      if (!r_shown) begin
        message = model.present(axi_rid, axi_rdata, axi_rresp, axi_rlast, cyc, seq, beat);
        if (message != "")
          fail(message);
        if (release_state == OFF && release_quiet >= 8)
          fail("a beat was granted while CTRL.RELEASE_EN is 0");
        if (release_state == OFF && model.grantable_at[seq % POOL][beat] > release_off_cycle)
          fail("a beat that became releasable after CTRL.RELEASE_EN was cleared left on R");
        r_shown = 1;
        r_seq = seq;
        r_beat = beat;
        r_queue = model.queue[seq % POOL];
        r_id_held = axi_rid;
        r_data_held = axi_rdata;
        r_resp_held = axi_rresp;
        r_last_held = axi_rlast;
        presented_now = 1;
        if (axi_rresp == 2'd2)
          r_errors_seen++;
        if (cand_active && !(seq == cand_seq && beat == cand_beat))
          cand_active = 0;
      end else if (axi_rid !== r_id_held || axi_rdata !== r_data_held ||
                   axi_rresp !== r_resp_held || axi_rlast !== r_last_held) begin
        fail("R payload changed while axi_rvalid was high and axi_rready low");
      end
      if (axi_rready === 1'b1) begin
        r_transfers++;
        model.transferred(r_last_held);
        r_shown = 0;
        if (cand_active && r_seq == cand_seq && r_beat == cand_beat) begin
          lat = int'(cyc - cand_start);
          if (lat > 8)
            fail($sformatf("return latency %0d cycles, above 8", lat));
          if (lat > ret_lat_worst)
            ret_lat_worst = lat;
          ret_lat_last = lat;
          ret_lat_samples++;
          cand_active = 0;
        end
      end
    end else begin
      if (r_shown)
        fail("axi_rvalid fell before its transfer");
      if (!payload_r_zero())
        fail($sformatf("R payload not 0 while axi_rvalid is low (rid %h rresp %h rlast %b)",
                       axi_rid, axi_rresp, axi_rlast));
    end
    if (release_state == OFF)
      release_quiet = (axi_rvalid === 1'b1) ? 0 : release_quiet + 1;
    else
      release_quiet = 0;
    if (cand_active && (axi_rready !== 1'b1 || release_state != ON))
      cand_active = 0;
    if (cand_active && cyc - cand_start > 8)
      fail($sformatf("return latency above 8 cycles for slot %0d",
                     2 * model.tag[cand_seq % POOL] + cand_beat));

    // commands
    if (cmd_valid === 1'b1) begin
      if (!cmd_shown) begin
        message = model.command(cmd_tag, cmd_addr, cmd_len, cyc, seq);
        if (message != "")
          fail(message);
        cmd_shown = 1;
        cmd_seq = seq;
        cmd_tag_held = cmd_tag;
        cmd_addr_held = cmd_addr;
        cmd_len_held = cmd_len;
      end else if (cmd_tag !== cmd_tag_held || cmd_addr !== cmd_addr_held || cmd_len !== cmd_len_held) begin
        fail("command payload changed while cmd_valid was high and cmd_ready low");
      end
      if (cmd_ready === 1'b1) begin
        model.command_taken(cmd_seq);
        sent[cmd_seq % POOL] = 0;
        pool.push_back(cmd_seq);
        cmd_shown = 0;
        lat = int'(cyc - model.accept_cycle[cmd_seq % POOL]);
        command_after_stall(cmd_seq, cyc, lat);
        cmd_last_transfer = cyc;
        if (cmd_seq > unclean_upto && cmd_clean[cmd_seq % POOL]) begin
          if (lat > 4)
            fail($sformatf("command latency %0d cycles, above 4", lat));
          if (lat > cmd_lat_worst)
            cmd_lat_worst = lat;
          cmd_lat_samples++;
        end
      end
    end else begin
      if (cmd_shown)
        fail("cmd_valid fell before its transfer");
      if (!payload_cmd_zero())
        fail("command payload not 0 while cmd_valid is low");
    end
    if (cmd_ready !== 1'b1) begin
      cmdready_low_cycle = cyc;
      unclean_upto = model.seq_next - 1;
    end
    pending = oldest_pending_command();
    if (cmd_ready === 1'b1 && pending >= 0 && cyc >= command_deadline(pending, cmdready_low_cycle + 1))
      command_timing_error($sformatf("command late after cmd_ready rose: AR at edge %0d, cmd_ready high from edge %0d, previous command at edge %0d, none by edge %0d",
                                     model.accept_cycle[pending % POOL], cmdready_low_cycle + 1,
                                     cmd_last_transfer, cyc));
    if (pending >= 0 && pending > unclean_upto && cmd_clean[pending % POOL] &&
        cyc - model.accept_cycle[pending % POOL] >= 4)
      fail($sformatf("no command 4 cycles after its AR (ID %0d)", model.id[pending % POOL]));

    // AR
    ar_accepted = 0;
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      seq = model.accept(axi_arid, axi_araddr, axi_arlen, cyc);
      if (seq < 0)
        fail(model.fault);
      cmd_clean[seq % POOL] = (cyc - cmdready_low_cycle > 8) && !command_backlog();
      ar_accepted = 1;
      ar_accepts++;
      if (model.n_accepted - model.n_retired > peak_requests)
        peak_requests = model.n_accepted - model.n_retired;
      if (model.entries_held() > 64)
        fail("AR accepted although 64 requests already hold every entry");
      if (model.c_accepted - model.c_maybe_freed > 256)
        fail("AR accepted although its chunks cannot all be free");
    end

    // returns
    if (ret_valid === 1'b1 && ret_early_now) begin
      model.ret_early(early_seq, early_beat, ret_slot, ret_data, ret_err, early_own_data,
                      early_own_err, cyc);
      early_cycle = cyc;
      last_drop_cycle = cyc;
    end else if (ret_valid === 1'b1) begin
      grantable_before = model.b_grantable;
      kind = model.ret(ret_slot, ret_data, ret_err, cyc);
      case (kind)
        RET_UNCLEAR:
          fail($sformatf("bench fault: return to slot %0d has no single outcome", ret_slot));
        RET_DROP_FREE: begin
          drops_free++;
          last_drop_cycle = cyc;
        end
        RET_DROP_DUP: begin
          drops_dup++;
          last_drop_cycle = cyc;
        end
        default: begin
          seq = model.owner[ret_slot >> 1];
          k = seq % POOL;
          beat = int'(ret_slot) - 2 * model.tag[k];
          if (!cand_active && release_state == ON && cyc - release_since > 8 && since_rst > 8 &&
              axi_rready === 1'b1 && !r_shown && grantable_before == model.b_presented &&
              model.grantable[k] > beat && model.presented[k] == beat) begin
            cand_active = 1;
            cand_seq = seq;
            cand_beat = beat;
            cand_start = cyc;
          end
        end
      endcase
    end
    if (model.fault != "")
      fail({"bench fault: ", model.fault});

    // round robin: a queue with a releasable beat is not passed over for long.
    // The bound allows a dozen rotations, since a grant lost to a write on the
    // beat's bank costs the queue its turn.
    for (int q = 0; q < num_queues; q++) begin
      if (model.order[q].size() != 0 &&
          model.grantable[model.order[q][0] % POOL] > model.presented[model.order[q][0] % POOL]) begin
        if (starve_base[q] < 0 || (presented_now && r_queue == q))
          starve_base[q] = model.b_presented;
        else if (model.b_presented - starve_base[q] > 12 * num_queues + 32)
          fail($sformatf("queue %0d has had a releasable beat while %0d beats of other queues left",
                         q, model.b_presented - starve_base[q]));
      end else begin
        starve_base[q] = -1;
      end
    end

    // release keeps going while a beat is releasable
    if (release_state == ON && cyc - release_since > 8 && model.b_grantable > model.b_presented &&
        !presented_now && !(axi_rvalid === 1'b1 && axi_rready !== 1'b1))
      release_stall++;
    else
      release_stall = 0;
    if (release_stall > 40)
      fail("no beat released for 40 cycles although one is releasable");

    // credit: high when nothing waits, an entry is free and a run of four chunks is free
    if (intake_state == ON && cyc - intake_since > 8 && since_rst > 8 && cyc - cmdready_low_cycle > 8 &&
        model.waiting.size() == 0 && !cmd_shown && model.n_accepted - model.n_retired < 64 &&
        model.run_of_four_free())
      credit_hold++;
    else
      credit_hold = 0;
    if (credit_hold > 6 && axi_arready !== 1'b1)
      fail("axi_arready low although nothing waits, an entry is free and a run of four chunks is free");

    if (win_open && !win_frozen) begin
      for (int a = 1; a < 8; a++) begin
        if (rrob_ref::reg_bounded(9'(a))) begin
          model.bounds(a, cyc, low, high);
          if (low < win_low[a])
            win_low[a] = low;
          if (high > win_high[a])
            win_high[a] = high;
        end
      end
    end

    model.tick(cyc);
  endtask

  always @(clk_strobe)
    clk_monitor();

  always @(negedge rst_n) begin
    main_resets++;
    rst_fall_reg_edges = reg_edges;
    #0.005;
    if (judge_clk && (axi_arready !== 1'b0 || axi_rvalid !== 1'b0 || cmd_valid !== 1'b0))
      fail("a handshake output did not fall with rst_n");
  end

  always @(posedge rst_n)
    rst_rise_reg_edges = reg_edges;

  // clock-domain drivers

  function automatic logic [2:0] pick_len();
    case (len_mode)
      LEN_FIXED:
        return 3'(len_fixed);
      LEN_BIMODAL: begin
        case (rng_ar.below(4))
          0, 1: return 3'(rng_ar.below(2));
          2: return 3'(rng_ar.range(2, 3));
          default: return 3'(rng_ar.range(6, 7));
        endcase
      end
      default:
        return 3'(rng_ar.below(8));
    endcase
  endfunction

  function automatic ar_item_t random_ar();
    ar_item_t item;
    item.id = 8'((id_base + rng_ar.below(id_count)) % 256);
    item.addr = {rng_ar.next32(), rng_ar.next32()};
    item.len = pick_len();
    return item;
  endfunction

  function automatic ret_item_t pick_return();
    ret_item_t item;
    int        window;
    int        index;
    int        s;
    int        k;
    int        b;
    bit [7:0]  unsent;
    int        choices [$];
    window = (pool.size() < ret_window) ? pool.size() : ret_window;
    index = rng_ret.below(window);
    s = pool[index];
    k = s % POOL;
    unsent = ~sent[k];
    for (int i = 0; i < model.beats[k]; i++)
      if (unsent[i])
        choices.push_back(i);
    if (rng_ret.chance(ret_in_order))
      b = choices[0];
    else
      b = choices[rng_ret.below(choices.size())];
    sent[k][b] = 1;
    if (choices.size() == 1)
      pool.delete(index);
    item.valid = 1;
    item.slot = 9'(2 * model.tag[k] + b);
    item.err = rng_ret.chance(ret_err_rate);
    return item;
  endfunction

  // mark a beat as returned by a test, so that the scheduler skips it
  function automatic ret_item_t claim_beat(int seq, int beat);
    ret_item_t item;
    int        k;
    k = seq % POOL;
    sent[k][beat] = 1;
    if (sent[k] == 8'((1 << model.beats[k]) - 1)) begin
      foreach (pool[i])
        if (pool[i] == seq) begin
          pool.delete(i);
          break;
        end
    end
    item = '0;
    item.valid = 1;
    item.slot = 9'(2 * model.tag[k] + beat);
    return item;
  endfunction

  // ready patterns; returns the new level in bit 0 and the cycles left above it
  function automatic int next_ready(int mode, int low_max, int left, bit current);
    case (mode)
      READY_TOGGLE:
        return int'(rng_ready.chance(70));
      READY_STRETCH: begin
        if (left > 0)
          return ((left - 1) << 1) | int'(current);
        if (current)
          return (rng_ready.chance(20) ? rng_ready.range(1, low_max) : rng_ready.range(0, 3)) << 1;
        return (rng_ready.range(0, 40) << 1) | 1;
      end
      default:
        return 1;
    endcase
  endfunction

  task automatic clk_drive();
    ar_item_t  item;
    ret_item_t back;
    int        ready;

    if (!(axi_arvalid === 1'b1 && !ar_accepted)) begin
      axi_arvalid = 1'b0;
      item = random_ar();
      axi_arid = item.id;
      axi_araddr = item.addr;
      axi_arlen = item.len;
      if (ar_script.size() != 0) begin
        item = ar_script.pop_front();
        axi_arvalid = 1'b1;
        axi_arid = item.id;
        axi_araddr = item.addr;
        axi_arlen = item.len;
      end else if (ar_gen && !ar_pause && rng_ar.chance(ar_rate)) begin
        axi_arvalid = 1'b1;
      end
    end

    ready = next_ready(rready_mode, rready_low_max, rready_left, axi_rready === 1'b1);
    axi_rready = ready[0];
    rready_left = ready >> 1;
    ready = next_ready(cmdready_mode, cmdready_low_max, cmdready_left, cmd_ready === 1'b1);
    cmd_ready = ready[0] & ~cmdready_hold;
    cmdready_left = ready >> 1;

    ret_valid = 1'b0;
    ret_early_now = 0;
    ret_slot = 9'(rng_ret.below(512));
    ret_data = rng_ret.next256();
    ret_err = rng_ret.chance(50);
    if (rst_n !== 1'b1) begin
      ret_valid = junk_in_reset ? rng_ret.chance(60) : 1'b0;
    end else if (ret_script.size() != 0) begin
      back = ret_script.pop_front();
      if (back.valid) begin
        ret_valid = 1'b1;
        ret_slot = back.slot;
        ret_err = back.err;
        ret_early_now = (back.early === 1'b1);
        if (back.data_set === 1'b1)
          ret_data = back.data;
      end
    end else if (flood_count > 0) begin
      flood_count--;
      ret_valid = 1'b1;
      ret_slot = flood_slot;
    end else if (ret_gen && pool.size() != 0 && rng_ret.chance(ret_rate)) begin
      back = pick_return();
      ret_valid = 1'b1;
      ret_slot = back.slot;
      ret_err = back.err;
    end
  endtask

  always @(posedge clk) begin
    #(drive_ns);
    clk_drive();
  end

  // register port monitor

  int          reg_low_strobes = 0;
  bit          judge_reg = 0;
  bit          ack_prev = 0;
  bit          req_prev = 0;
  logic [31:0] ack_rdata = '0;
  logic        ack_error = 1'b0;
  int          ack_after_req = 0;

  task automatic reg_monitor();
    if (reg_rst_n !== 1'b1) begin
      reg_low_strobes++;
      if (reg_low_strobes >= 2)
        judge_reg = 1;
      if (judge_reg && (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_error !== 1'b0))
        fail("register port outputs not 0 while reg_rst_n is low");
      ack_prev = 0;
      req_prev = 0;
      return;
    end
    reg_low_strobes = 0;
    if (!judge_reg)
      return;
    if (reg_ack !== 1'b1) begin
      if (ack_prev && req_prev && reg_req === 1'b1)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_error !== 1'b0)
        fail($sformatf("reg_rdata %h or reg_error %b not 0 while reg_ack is low (reg_ack %b)",
                       reg_rdata, reg_error, reg_ack));
      ack_after_req = 0;
    end else begin
      if (!ack_prev) begin
        if (reg_req !== 1'b1)
          fail("reg_ack rose with no request");
        ack_rdata = reg_rdata;
        ack_error = reg_error;
      end else if (req_prev && (reg_rdata !== ack_rdata || reg_error !== ack_error)) begin
        fail("reg_rdata or reg_error changed while reg_ack and reg_req were high");
      end
      if (reg_req !== 1'b1) begin
        ack_after_req++;
        if (ack_after_req > 12)
          fail("reg_ack still high 12 reg_clk cycles after reg_req fell");
      end
    end
    ack_prev = (reg_ack === 1'b1);
    req_prev = (reg_req === 1'b1);
  endtask

  always @(reg_strobe)
    reg_monitor();

  always @(negedge reg_rst_n) begin
    reg_resets++;
    reg_req = 1'b0;
    #0.005;
    if (judge_reg && (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_error !== 1'b0))
      fail("reg_ack, reg_rdata or reg_error did not fall with reg_rst_n");
  end

  // the register side sees the main reset three reg_clk edges late at most
  always @(posedge reg_ack) begin
    if (judge_reg && judge_clk && rst_n !== 1'b1 &&
        (req_raised_in_reset || reg_edges - rst_fall_reg_edges > 3))
      fail("reg_ack rose while rst_n was low");
  end

  // register accesses

  // fields that the next access drives once it has started
  bit          swap_armed = 0;
  logic        swap_write = 1'b0;
  logic [8:0]  swap_addr = '0;
  logic [31:0] swap_wdata = '0;

  task automatic wait_reg_idle();
    while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1)
      @(reg_strobe);
  endtask

  // One four-phase access. done is 0 when the register reset abandoned it.
  // Write effects go into the model at the acknowledge, unless a main reset
  // came between, which clears them in any case.
  task automatic reg_access(input bit write, input logic [8:0] a, input logic [31:0] wdata,
                            input bit check, output logic [31:0] rdata, output logic error,
                            output bit done);
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    logic        expect_error;
    longint      main_before;
    longint      reg_before;
    bit          raised_in_reset;
    bit          raised_after_reset;
    bit          crossed_reset;
    bit          empty_at_request;
    bit          ok_normal;
    bit          ok_aborted;
    int          waited;
    int          low;
    int          high;
    int          field;

    done = 0;
    rdata = '0;
    error = 1'b0;
    wait_reg_idle();
    @(posedge reg_clk);
    #(reg_drive_ns);
    if (reg_rst_n !== 1'b1)
      return;
    main_before = main_resets;
    reg_before = reg_resets;
    raised_in_reset = (rst_n !== 1'b1);
    raised_after_reset = !raised_in_reset && reg_edges - rst_rise_reg_edges <= 3;
    req_raised_in_reset = raised_in_reset;
    model.read_expect(a, expect_value, expect_mask, expect_error);
    empty_at_request = model.empty_sure(cyc) && intake_state == OFF && cyc - intake_since > 8;
    if (write)
      expect_error = model.write_outcome(a, wdata, empty_at_request);
    if (check && write && a >= 256 && model.ctrl[0] == 1'b0 && !empty_at_request) begin
      model.bounds(1, cyc, low, high);
      if (high != 0)
        fail("bench fault: QMAP write while the block may or may not be empty");
    end
    if (write && a == 0) begin
      if (wdata[0] != model.ctrl[0])
        intake_state = CHANGING;
      if (wdata[1] != model.ctrl[1]) begin
        release_state = CHANGING;
        cand_active = 0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      win_low[i] = 1 << 30;
      win_high[i] = -1;
    end
    win_frozen = raised_in_reset;
    win_open = 1;
    reg_write = write;
    reg_addr = a;
    reg_wdata = wdata;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      @(reg_strobe);
      if (reg_resets != reg_before) begin
        win_open = 0;
        if (write)
          model.write_maybe(a, wdata);
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > 60)
        fail($sformatf("no reg_ack 60 reg_clk cycles after a request to %h", a));
      // the access starts at the second edge with reg_req high
      if (swap_armed && waited == 2) begin
        #(reg_drive_ns);
        if (reg_ack === 1'b1)
          fail("bench fault: reg_ack rose before the request fields could change");
        reg_write = swap_write;
        reg_addr = swap_addr;
        reg_wdata = swap_wdata;
        swap_armed = 0;
      end
    end
    rdata = reg_rdata;
    error = reg_error;
    win_open = 0;
    crossed_reset = (main_resets != main_before);

    ok_aborted = (error === 1'b1 && rdata === '0);
    ok_normal = 1;
    if (write) begin
      if (!crossed_reset && !raised_in_reset) begin
        if (!(raised_after_reset && ok_aborted)) begin
          void'(model.write_apply(a, wdata, empty_at_request));
          if (a == 0)
            ctrl_from_reset = 0;
        end else if (expect_error)
          model.write_maybe(a, wdata);
      end
      if (error !== expect_error)
        ok_normal = 0;
      if (rdata !== '0)
        ok_normal = 0;
      if (a == 0) begin
        intake_state = model.ctrl[0] ? ON : OFF;
        intake_since = cyc;
        release_state = model.ctrl[1] ? ON : OFF;
        release_since = cyc;
        release_off_cycle = cyc;
      end
    end else if (rrob_ref::reg_bounded(a)) begin
      field = (a == 1) ? int'(rdata[0]) : (a == 7) ? int'(rdata[9:0]) :
              (a == 6) ? int'(rdata[8:0]) : int'(rdata[6:0]);
      if (error !== 1'b0)
        ok_normal = 0;
      if (a == 1 && rdata[31:1] !== '0)
        ok_normal = 0;
      if (a == 5 && rdata[31:7] !== '0)
        ok_normal = 0;
      if (a == 6 && rdata[31:9] !== '0)
        ok_normal = 0;
      if (a == 7 && rdata[31:10] !== '0)
        ok_normal = 0;
      if (win_high[a] < 0) begin
        if (!raised_in_reset && !crossed_reset)
          fail("bench fault: register window saw no clk cycle");
        ok_normal = 0;
      end else if (field < win_low[a] || field > win_high[a]) begin
        ok_normal = 0;
      end
      if (check && !ok_normal && !(crossed_reset && ok_aborted))
        fail($sformatf("register %h read %h (error %b), expected a value from %0d to %0d",
                       a, rdata, error, win_low[a], win_high[a]));
    end else begin
      if (error !== expect_error)
        ok_normal = 0;
      if ((rdata & expect_mask) !== (expect_value & expect_mask))
        ok_normal = 0;
      if (expect_error && rdata !== '0)
        ok_normal = 0;
      if (ok_normal && !crossed_reset && !raised_in_reset)
        model.read_settle(a, rdata);
    end

    if (check) begin
      if (raised_in_reset) begin
        if (!ok_aborted)
          fail($sformatf("access to %h raised during the main reset ended with error %b data %h",
                         a, error, rdata));
      end else if (crossed_reset || raised_after_reset) begin
        if (!ok_aborted && !ok_normal)
          fail($sformatf("%s of %h across the main reset ended with error %b data %h, expected an abort or data %h error %b",
                         write ? "write" : "read", a, error, rdata, expect_value, expect_error));
      end else if (!ok_normal) begin
        fail($sformatf("%s of register %h: data %h error %b, expected data %h (mask %h) error %b",
                       write ? "write" : "read", a, rdata, error, expect_value, expect_mask,
                       expect_error));
      end
    end

    // the request's fields may change once reg_ack is high
    repeat (rng_reg.below(3)) begin
      @(posedge reg_clk);
      #(reg_drive_ns);
      reg_write = rng_reg.chance(50);
      reg_addr = 9'(rng_reg.below(512));
      reg_wdata = rng_reg.next32();
    end
    @(posedge reg_clk);
    #(reg_drive_ns);
    reg_req = 1'b0;
    reg_write = rng_reg.chance(50);
    reg_addr = 9'(rng_reg.below(512));
    reg_wdata = rng_reg.next32();
    done = 1;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(reg_strobe);
      if (reg_resets != reg_before)
        return;
      waited++;
      if (waited > 20)
        fail("reg_ack did not fall after reg_req fell");
    end
  endtask

  task automatic reg_read(input logic [8:0] a, output logic [31:0] rdata);
    logic error;
    bit   done;
    reg_access(1'b0, a, '0, 1'b1, rdata, error, done);
  endtask

  task automatic reg_write_check(input logic [8:0] a, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    reg_access(1'b1, a, wdata, 1'b1, rdata, error, done);
  endtask

  // accesses to the error registers wait until no drop is in flight
  task automatic reg_error_access(input bit write, input logic [8:0] a, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    while (cyc - last_drop_cycle < 16)
      @(posedge clk);
    reg_access(write, a, wdata, 1'b1, rdata, error, done);
  endtask

  task automatic ctrl_write(input logic [1:0] value);
    reg_write_check(9'h000, {rng_reg.next32() & 32'hFFFF_FFFC} | 32'(value));
  endtask

  // resets

  task automatic away_from_edges();
    while (clk_next_edge - $realtime < 0.08 || $realtime - (clk_next_edge - period_ns) < 0.08 ||
           reg_next_edge - $realtime < 0.08 || $realtime - (reg_next_edge - 10.0) < 0.08)
      #0.05;
  endtask

  function automatic void main_reset_fall();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    rst_low_reg_edges = 0;
    rst_low_clk_edges = 0;
    rst_ready_time = -1;
    rst_exact = 0;
  endfunction

  function automatic void reg_reset_fall();
    reg_rst_n = 1'b0;
    reg_rst_fall_time = $realtime;
    reg_rst_low_reg_edges = 0;
    reg_rst_low_clk_edges = 0;
    reg_rst_ready_time = -1;
    reg_rst_exact = 0;
  endfunction

  // Hold a reset until both of its minimums are met and extra_ns more, then release it away
  // from the clock edges. Without the extra time, or with +min_resets, it lasts exactly the
  // minimum.
  task automatic main_reset_release(input real extra_ns);
    wait (rst_ready_time >= 0);
    rst_exact = min_resets || extra_ns == 0.0;
    if (!rst_exact)
      #(extra_ns);
    away_from_edges();
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_release(input real extra_ns);
    wait (reg_rst_ready_time >= 0);
    reg_rst_exact = min_resets || extra_ns == 0.0;
    if (!reg_rst_exact)
      #(extra_ns);
    away_from_edges();
    reg_rst_n = 1'b1;
  endtask

  int      resets_at_minimum = 0;
  realtime reset_lag_worst = 0;

  // every reset against its minimum, and one applied as the minimum against one edge more
  task automatic check_reset_length(input string name, input int reg_count, input int clk_count,
                                    input int reg_min, input int clk_min, input bit exact,
                                    input realtime ready_time);
    realtime lag;
    if (reg_count < reg_min || clk_count < clk_min)
      fail($sformatf("bench fault: %s low for %0d reg_clk and %0d clk edges, below its minimum of %0d and %0d",
                     name, reg_count, clk_count, reg_min, clk_min));
    if (!exact)
      return;
    lag = $realtime - ready_time;
    if (reg_count > reg_min && clk_count > clk_min)
      fail($sformatf("bench fault: %s held for its minimum was low for %0d reg_clk and %0d clk edges, an edge more than %0d and %0d",
                     name, reg_count, clk_count, reg_min, clk_min));
    // away_from_edges moves a release by 0.3 ns at most
    if (lag > 0.4)
      fail($sformatf("bench fault: %s held for its minimum rose %0.3f ns after its last required edge",
                     name, lag));
    resets_at_minimum++;
    if (lag > reset_lag_worst)
      reset_lag_worst = lag;
  endtask

  always @(posedge rst_n)
    if (main_resets != 0)
      check_reset_length("rst_n", rst_low_reg_edges, rst_low_clk_edges, MAIN_RESET_REG_EDGES,
                         MAIN_RESET_CLK_EDGES, rst_exact, rst_ready_time);

  always @(posedge reg_rst_n)
    if (reg_resets != 0)
      check_reset_length("reg_rst_n", reg_rst_low_reg_edges, reg_rst_low_clk_edges, REG_RESET_REG_EDGES,
                         REG_RESET_CLK_EDGES, reg_rst_exact, reg_rst_ready_time);

  task automatic main_reset(input real offset, input real extra_ns);
    @(posedge clk);
    #(offset * period_ns);
    main_reset_fall();
    main_reset_release(extra_ns);
    ret_valid = 1'b0;
  endtask

  task automatic reg_reset(input real offset, input real extra_ns);
    @(posedge reg_clk);
    #(offset * 10.0);
    reg_reset_fall();
    reg_reset_release(extra_ns);
  endtask

  // both resets from power-up, released in either order and longer than the minimum
  task automatic first_reset();
    #0.2;
    main_reset_fall();
    reg_reset_fall();
    if (min_resets)
      fork
        main_reset_release(0.0);
        reg_reset_release(0.0);
      join
    else if (rng_seq.chance(50)) begin
      main_reset_release(rng_seq.range(1, 100) / 10.0);
      reg_reset_release(rng_seq.range(1, 60) / 10.0);
    end else begin
      reg_reset_release(rng_seq.range(1, 100) / 10.0);
      main_reset_release(rng_seq.range(1, 60) / 10.0);
    end
    repeat (8)
      @(posedge clk);
  endtask

  // helpers for the tests

  task automatic tick(input int n);
    repeat (n)
      @(posedge clk);
  endtask

  function automatic int id_for_queue(int q, int nth);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++)
      if (int'(model.qmap[i]) == q) begin
        if (count == nth)
          return i;
        count++;
      end
    return -1;
  endfunction

  // stop intake, return everything, and wait for the block to empty
  task automatic drain(input int limit);
    int waited;
    ar_gen = 0;
    ar_script.delete();
    ret_gen = 1;
    ret_rate = 100;
    rready_mode = READY_ALWAYS;
    cmdready_mode = READY_ALWAYS;
    waited = 0;
    while (model.live_count != 0 || axi_arvalid === 1'b1 || ret_script.size() != 0 ||
           flood_count != 0 || r_shown || cmd_shown) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("block did not drain in %0d cycles (%0d requests left, %0d beats releasable)",
                       limit, model.live_count, model.b_grantable - model.b_presented));
    end
    tick(12);
  endtask

  task automatic check_idle_registers();
    logic [31:0] value;
    for (int a = 1; a < 8; a++)
      if (rrob_ref::reg_bounded(9'(a)))
        reg_read(9'(a), value);
    reg_error_access(1'b0, 9'h002, '0);
    reg_error_access(1'b0, 9'h003, '0);
    reg_error_access(1'b0, 9'h004, '0);
  endtask

  // issue one AR now and wait for its command; returns its sequence number
  task automatic issue(input int id, input int len, output int seq);
    ar_item_t item;
    longint   seq_before;
    int       waited;
    item.id = 8'(id);
    item.addr = {rng_ar.next32(), rng_ar.next32()};
    item.len = 3'(len);
    seq_before = model.seq_next;
    ar_script.push_back(item);
    waited = 0;
    while (model.seq_next == seq_before || model.cmd_taken[seq_before % POOL] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("AR for ID %0d not accepted and commanded in 2000 cycles", id));
    end
    seq = int'(seq_before);
  endtask

  task automatic return_beat(input int seq, input int beat);
    ret_script.push_back(claim_beat(seq, beat));
  endtask

  task automatic wait_scripts();
    while (ret_script.size() != 0 || ar_script.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_r_idle();
    int waited;
    waited = 0;
    while (model.b_grantable != model.b_presented || r_shown || ret_script.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 500)
        fail("R channel did not go idle");
    end
    tick(10);
  endtask

  // background register reads, for activity and the occupancy bounds
  bit reg_background = 0;
  bit reg_background_busy = 0;

  task automatic background_reads();
    logic [31:0] value;
    logic [8:0]  a;
    reg_background_busy = 1;
    while (reg_background) begin
      case (rng_reg.below(6))
        0: a = 9'h001;
        1: a = 9'h005;
        2: a = 9'h006;
        3: a = 9'h007;
        4: a = 9'h008;
        default: a = 9'h100 + 9'(rng_reg.below(256));
      endcase
      reg_read(a, value);
      repeat (rng_reg.range(0, 8))
        @(posedge reg_clk);
    end
    reg_background_busy = 0;
  endtask

  task automatic stop_background();
    reg_background = 0;
    while (reg_background_busy)
      @(posedge reg_clk);
  endtask

  `include "rrob_tb_tests.svh"

  // run

  initial begin
    logic [31:0] info;
    logic        error;
    bit          done;
    int          phase_steps;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("trace=%d", trace_from))
      trace_to = trace_from + 120;
    min_resets = $test$plusargs("min_resets");
    no_arready_check = $test$plusargs("no_arready_check");
    // main_period_ns runs the main clock at a rate of its own, since the sign-off adds
    // period_ns at the target rate to every run
    if (!$value$plusargs("main_period_ns=%f", period_ns) &&
        !$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    drive_ns = real'(period_ps) * 0.25 / 1000.0;
    rng_seq = new(64'(seed) * 64'h1000 + 1);
    rng_ar = new(64'(seed) * 64'h1000 + 2);
    rng_ret = new(64'(seed) * 64'h1000 + 3);
    rng_ready = new(64'(seed) * 64'h1000 + 4);
    rng_reg = new(64'(seed) * 64'h1000 + 5);
    phase_steps = rng_seq.range(1, 89);
    reg_phase_ns = real'(phase_steps) * 0.1 + 0.037;
    model = new(32);
    foreach (cmd_clean[i])
      cmd_clean[i] = 0;
    foreach (sent[i])
      sent[i] = 0;
    foreach (starve_base[i])
      starve_base[i] = -1;
    for (int i = 0; i < 8; i++) begin
      win_low[i] = 0;
      win_high[i] = 0;
    end
    watchdog_ns = test_watchdog_ns(test_name);
    if (period_ps > 1111)
      watchdog_ns = watchdog_ns * period_ps / 1111;
    $display("rrob_tb: test %s seed %0d clk %0d ps reg_clk phase %0.3f ns%s%s", test_name, seed,
             period_ps, reg_phase_ns, min_resets ? ", resets at their minimum" : "",
             no_arready_check ? ", no check of axi_arready before the first CTRL write" : "");
    clocks_ready = 1;

    first_reset();
    reg_access(1'b0, 9'h008, '0, 1'b0, info, error, done);
    if (error !== 1'b0 || info[31:6] !== '0 || info[5:0] < 16 || info[5:0] > 48)
      fail($sformatf("INFO reads %h (error %b), expected NUM_QUEUES from 16 to 48", info, error));
    num_queues = int'(info[5:0]);
    model.set_queues(num_queues);

    run_test(test_name);
    if (min_resets && resets_at_minimum != main_resets + reg_resets)
      fail($sformatf("bench fault: %0d of %0d resets held for exactly their minimum", resets_at_minimum,
                     main_resets + reg_resets));
    $display("rrob_tb: %0d main and %0d register resets, %0d of them held for exactly the minimum, released up to %0.3f ns after the last required edge",
             main_resets, reg_resets, resets_at_minimum, reset_lag_worst);
    pass();
  end

endmodule
