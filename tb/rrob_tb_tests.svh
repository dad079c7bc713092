// included in the body of rrob_tb

int scale = 100;

function automatic int scaled(int n);
  return (n * scale + 99) / 100;
endfunction

function automatic longint test_watchdog_ns(string name);
  case (name)
    "workload": return 60000;
    "latency": return 80000;
    "backpressure": return 60000;
    "errors": return 200000;
    "registers": return 150000;
    "resets": return 100000;
    "ordering": return 150000;
    "directed": return 150000;
    "traces": return 30000;
    "stall": return 30000;
    default: return 100000;
  endcase
endfunction

task automatic run_test(input string name);
  if (!$value$plusargs("scale=%d", scale))
    scale = 100;
  case (name)
    "workload": test_workload();
    "latency": test_latency();
    "backpressure": test_backpressure();
    "errors": test_errors();
    "registers": test_registers();
    "resets": test_resets();
    "ordering": test_ordering();
    "directed": test_directed();
    "traces": test_traces();
    "stall": test_stall();
    "boot_main": test_boot_main();
    "boot_both": test_boot_both();
    "boot_midtraffic": test_boot_midtraffic();
    "boot_qmap": test_boot_qmap();
    "boot_latency": test_boot_latency();
    default: fail({"unknown test ", name});
  endcase
endtask

task automatic print_latency_figures();
  if (ret_lat_samples > 0)
    $display("FIGURE return_latency_cycles %0d", ret_lat_worst);
  if (cmd_lat_samples > 0)
    $display("FIGURE command_latency_cycles %0d", cmd_lat_worst);
endtask

task automatic random_traffic(input int ar, input int ret);
  ar_gen = 1;
  ar_rate = ar;
  len_mode = LEN_UNIFORM;
  id_base = 0;
  id_count = 256;
  ret_gen = 1;
  ret_rate = ret;
endtask

// sustained workload

task automatic test_workload();
  longint start_cycle;
  longint start_beats;
  real    rate;

  ctrl_write(2'b11);
  random_traffic(100, 100);
  ret_window = 16;
  ret_in_order = 75;
  ret_err_rate = 2;
  rready_mode = READY_ALWAYS;
  cmdready_mode = READY_ALWAYS;
  reg_background = 1;
  fork
    background_reads();
  join_none
  tick(scaled(1500));
  start_cycle = cyc;
  start_beats = r_transfers;
  tick(scaled(8000));
  rate = real'(r_transfers - start_beats) / real'(cyc - start_cycle);
  stop_background();
  drain(5000);
  check_idle_registers();
  $display("rrob_tb: %0d ARs, %0d beats released, %0d commands timed, %0d head returns timed",
           ar_accepts, r_transfers, cmd_lat_samples, ret_lat_samples);
  $display("FIGURE release_beats_per_cycle %0.3f", rate);
  if (rate < 8.0 / 9.0)
    fail($sformatf("%0.3f beats released per cycle, below 8/9", rate));
endtask

// latency: isolated head beats with same-bank returns behind them, a full
// and fragmented table, 64 reads of eight beats, runs straddling groups

function automatic bit beat_blocked(int seq, int beat);
  int k;
  int q;
  int fs;
  int fk;
  k = seq % POOL;
  q = model.queue[k];
  if (model.front[q] >= model.order[q].size())
    return 0;
  fs = model.order[q][model.front[q]];
  fk = fs % POOL;
  if (sent[fk][model.grantable[fk]])
    return 0;
  return !(fs == seq && beat <= model.grantable[fk]);
endfunction

task automatic latency_heads(input int iterations);
  int        queues [$];
  int        seq;
  int        cand;
  int        cand_k;
  int        cand_b;
  int        bank;
  int        burst [$];
  int        burst_beat [$];
  int        picks;
  int        pre;
  int        done_iterations;
  int        samples_before;
  int        q;
  int        k;
  ret_item_t gap;
  bit        found;

  done_iterations = 0;
  samples_before = ret_lat_samples;
  gap = '0;
  while (done_iterations < iterations) begin
    drain(3000);
    ret_gen = 0;
    ar_gen = 0;
    queues.delete();
    q = rng_seq.below(num_queues);
    for (int i = 0; i < 8; i++)
      queues.push_back((q + 3 * i) % num_queues);
    for (int r = 0; r < 4; r++)
      foreach (queues[i])
        issue(id_for_queue(queues[i], r % 2), 7, seq);

    forever begin
      wait_r_idle();
      found = 0;
      queues.shuffle();
      foreach (queues[i]) begin
        q = queues[i];
        if (!found && model.front[q] < model.order[q].size()) begin
          cand = model.order[q][model.front[q]];
          cand_k = cand % POOL;
          cand_b = model.grantable[cand_k];
          if (!sent[cand_k][cand_b])
            found = 1;
        end
      end
      if (!found)
        break;
      bank = (2 * model.tag[cand_k] + cand_b) % 8;
      burst.delete();
      burst_beat.delete();
      for (int s = model.seq_next - 40; s < model.seq_next; s++) begin
        if (s >= 0 && model.live[s % POOL] && model.queue[s % POOL] != model.queue[cand_k]) begin
          k = s % POOL;
          for (int b = 0; b < model.beats[k]; b++)
            if (!sent[k][b] && (2 * model.tag[k] + b) % 8 == bank && beat_blocked(s, b)) begin
              burst.push_back(s);
              burst_beat.push_back(b);
            end
        end
      end
      if (burst.size() < 3)
        break;
      picks = rng_seq.range(1, burst.size() < 6 ? burst.size() : 6);
      pre = rng_seq.below(3);
      for (int i = 0; i < pre; i++)
        ret_script.push_back(gap);
      ret_script.push_back(claim_beat(cand, cand_b));
      if (rng_seq.chance(30))
        ret_script.push_back(gap);
      for (int i = 0; i < picks; i++)
        ret_script.push_back(claim_beat(burst[i], burst_beat[i]));
      wait_scripts();
      done_iterations++;
    end
    ret_gen = 1;
  end
  drain(3000);
  if (ret_lat_samples - samples_before < iterations / 2)
    fail($sformatf("only %0d of %0d head returns met the conditions for timing",
                   ret_lat_samples - samples_before, iterations));
endtask

task automatic latency_churn(input int cycles);
  random_traffic(100, 60);
  len_mode = LEN_BIMODAL;
  ret_window = 64;
  ret_in_order = 50;
  ret_err_rate = 0;
  tick(cycles);
  drain(5000);
endtask

task automatic latency_full_table();
  int       base;
  int       waited;
  ar_item_t item;
  logic [31:0] value;

  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  base = model.seq_next;
  for (int i = 0; i < 64; i++) begin
    item.id = 8'(i % 7);
    item.addr = {rng_ar.next32(), rng_ar.next32()};
    item.len = 3'd7;
    ar_script.push_back(item);
  end
  waited = 0;
  while (model.seq_next - base < 64 || model.waiting.size() != 0 || cmd_shown) begin
    @(posedge clk);
    waited++;
    if (waited > 1000)
      fail($sformatf("only %0d of 64 reads of eight beats accepted", model.seq_next - base));
  end
  for (int i = 0; i < 64; i++)
    if (model.tag[(base + i) % POOL] != 4 * i)
      fail($sformatf("read %0d of eight beats got tag %0d, expected %0d", i,
                     model.tag[(base + i) % POOL], 4 * i));
  tick(10);
  reg_read(9'h005, value);
  if (value != 64)
    fail($sformatf("ENTRIES reads %0d with 64 reads outstanding", value));
  reg_read(9'h006, value);
  if (value != 256)
    fail($sformatf("CHUNKS reads %0d with every chunk reserved", value));

  item.id = 8'(7 + rng_ar.below(249));
  item.len = 3'(rng_ar.below(8));
  ar_script.push_back(item);
  tick(150);
  if (model.seq_next - base != 64)
    fail("an AR was accepted with every entry and chunk reserved");

  for (int b = 0; b < 8; b++)
    return_beat(base, b);
  waited = 0;
  while (model.seq_next - base < 65 || model.waiting.size() != 0 || cmd_shown) begin
    @(posedge clk);
    waited++;
    if (waited > 200)
      fail("AR not accepted after a run of four chunks was freed");
  end
  if (model.tag[(base + 64) % POOL] != 0)
    fail($sformatf("AR after the first run was freed got tag %0d, expected 0",
                   model.tag[(base + 64) % POOL]));
  ret_gen = 1;
  drain(3000);
endtask

task automatic wait_commands(input int base, input int count, input string what);
  int waited;
  waited = 0;
  while (model.seq_next - base < count || model.waiting.size() != 0 || cmd_shown) begin
    @(posedge clk);
    waited++;
    if (waited > 1000)
      fail($sformatf("%s: only %0d of %0d requests accepted and commanded", what,
                     model.seq_next - base, count));
  end
endtask

task automatic latency_straddle();
  int       base;
  int       seq;
  int       qa;
  int       qb;
  int       id;
  ar_item_t item;

  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  qa = rng_seq.below(num_queues);
  qb = (qa + 1 + rng_seq.below(num_queues - 1)) % num_queues;
  base = model.seq_next;
  issue(id_for_queue(qa, 0), 3, seq);
  issue(id_for_queue(qb, 0), 7, seq);
  for (int i = 0; i < 62; i++) begin
    id = rng_ar.below(256);
    while (int'(model.qmap[id]) == qb)
      id = rng_ar.below(256);
    item.id = 8'(id);
    item.addr = {rng_ar.next32(), rng_ar.next32()};
    item.len = 3'd7;
    ar_script.push_back(item);
  end
  wait_commands(base, 64, "straddle case");
  for (int i = 0; i < 64; i++)
    if (model.tag[(base + i) % POOL] != (i == 0 ? 0 : 4 * i - 2))
      fail($sformatf("straddle case: request %0d got tag %0d", i, model.tag[(base + i) % POOL]));

  // free chunks 2 to 5: no aligned group is free, one run of four is
  item.id = 8'(rng_ar.below(256));
  item.addr = {rng_ar.next32(), rng_ar.next32()};
  item.len = 3'd7;
  ar_script.push_back(item);
  tick(60);
  if (model.seq_next - base != 64)
    fail("an AR was accepted with every entry in use");
  for (int b = 0; b < 8; b++)
    return_beat(base + 1, b);
  wait_commands(base, 65, "AR into chunks 2 to 5");
  if (model.tag[(base + 64) % POOL] != 2)
    fail($sformatf("AR into the freed run got tag %0d, expected 2", model.tag[(base + 64) % POOL]));

  // chunks 0 and 1 free, and 254 and 255: no run of four, so no credit
  for (int b = 0; b < 4; b++)
    return_beat(base, b);
  wait_r_idle();
  item.id = 8'(rng_ar.below(256));
  item.addr = {rng_ar.next32(), rng_ar.next32()};
  item.len = 3'd0;
  ar_script.push_back(item);
  tick(60);
  if (model.seq_next - base != 65)
    fail("an AR was accepted with no run of four chunks free");
  for (int b = 0; b < 8; b++)
    return_beat(base + 2, b);
  wait_commands(base, 66, "AR after chunks 6 to 9 were freed");
  if (model.tag[(base + 65) % POOL] != 0)
    fail($sformatf("one-chunk AR got tag %0d, expected 0", model.tag[(base + 65) % POOL]));
  ret_gen = 1;
  drain(3000);
endtask

task automatic test_latency();
  ctrl_write(2'b11);
  cmdready_mode = READY_ALWAYS;
  rready_mode = READY_ALWAYS;
  latency_heads(scaled(150));
  latency_churn(scaled(3000));
  latency_full_table();
  latency_straddle();
  check_idle_registers();
  if (cmd_lat_samples == 0)
    fail("no command latency was timed");
  $display("rrob_tb: %0d head returns and %0d commands timed", ret_lat_samples, cmd_lat_samples);
  print_latency_figures();
endtask

// backpressure on R and on the command port, with the enables toggled

task automatic test_backpressure();
  ctrl_write(2'b11);
  random_traffic(60, 85);
  ret_window = 24;
  ret_in_order = 60;
  ret_err_rate = 5;
  rready_mode = READY_STRETCH;
  rready_low_max = 300;
  cmdready_mode = READY_STRETCH;
  cmdready_low_max = 80;
  for (int round = 0; round < scaled(4); round++) begin
    tick(rng_seq.range(800, 1500));
    ctrl_write(2'b01);
    tick(rng_seq.range(100, 400));
    ctrl_write(2'b11);
    tick(rng_seq.range(300, 800));
    ctrl_write(2'b10);
    tick(rng_seq.range(100, 300));
    ctrl_write(2'b11);
    rready_mode = rng_seq.chance(50) ? READY_STRETCH : READY_TOGGLE;
    cmdready_mode = rng_seq.chance(50) ? READY_STRETCH : READY_TOGGLE;
  end
  drain(6000);
  check_idle_registers();
  print_latency_figures();
endtask

// error returns

task automatic intake_quiet();
  int waited;
  ar_pause = 1;
  waited = 0;
  while (axi_arvalid === 1'b1 || model.waiting.size() != 0 || cmd_shown ||
         cyc - model.last_accept_cycle < 8) begin
    @(posedge clk);
    waited++;
    if (waited > 3000)
      fail("intake did not go quiet");
  end
endtask

function automatic ret_item_t raw_return(int slot, bit err);
  ret_item_t item;
  item = '0;
  item.valid = 1;
  item.slot = 9'(slot);
  item.err = err;
  return item;
endfunction

// returns -1 when no slot fits the case now
function automatic int error_slot_for(int kind);
  int start;
  int s;
  int k;
  int c;
  int best;
  longint newest;
  start = rng_seq.below(POOL);
  case (kind)
    1, 2, 3: begin
      for (int i = 0; i < POOL; i++) begin
        s = (start + i) % POOL;
        k = s;
        if (model.live[k] && model.cmd_taken[k]) begin
          if (kind == 1) begin
            for (int b = 0; b < model.beats[k]; b++) begin
              c = model.tag[k] + b / 2;
              if (model.returned[k][b] && !model.maybe_free[c] && model.owner[c] % POOL == k)
                return 2 * model.tag[k] + b;
            end
          end else if (kind == 2) begin
            c = model.tag[k] + model.beats[k] / 2;
            if (model.beats[k] % 2 == 1 && !model.maybe_free[c])
              return 2 * model.tag[k] + model.beats[k];
          end else begin
            for (int b = 0; b < model.beats[k] - 1; b += 2) begin
              c = model.tag[k] + b / 2;
              if (model.presented[k] == b + 1 && !model.returned[k][b + 1] && !model.maybe_free[c])
                return 2 * model.tag[k] + b;
            end
          end
        end
      end
      return -1;
    end
    default: begin
      best = -1;
      newest = -1;
      for (int i = 0; i < 256; i++) begin
        c = (start + i) % 256;
        if (model.owner[c] < 0 && (kind == 0 || model.free_cycle[c] > newest)) begin
          best = c;
          newest = model.free_cycle[c];
          if (kind == 0)
            break;
        end
      end
      if (best < 0)
        return -1;
      return 2 * best + rng_seq.below(2);
    end
  endcase
endfunction

// kinds: 0 free chunk, 1 duplicate, 2 past the length, 3 after release while
// the chunk is held, 4 after release once the chunk is free
task automatic inject_error(input int kind);
  int slot;
  if (kind == 0 || kind == 4)
    intake_quiet();
  slot = error_slot_for(kind);
  if (slot >= 0) begin
    ret_script.push_back(raw_return(slot, rng_seq.chance(30)));
    wait_scripts();
  end
  if (kind == 0 || kind == 4) begin
    tick(10);
    ar_pause = 0;
  end
endtask

task automatic test_errors();
  ctrl_write(2'b11);
  random_traffic(40, 70);
  ret_window = 24;
  ret_in_order = 50;
  ret_err_rate = 10;
  rready_mode = READY_TOGGLE;
  for (int i = 0; i < scaled(120); i++) begin
    tick(rng_seq.range(10, 40));
    inject_error(rng_seq.below(5));
    if (i % 6 == 5) begin
      reg_error_access(1'b0, 9'h002, '0);
      reg_error_access(1'b0, 9'h003, '0);
      reg_error_access(1'b0, 9'h004, '0);
      if (rng_seq.chance(60))
        reg_error_access(1'b1, 9'h002, 32'(rng_seq.below(8)) | (rng_seq.next32() & 32'hFFFF_FFF8));
    end
  end
  drain(5000);
  check_idle_registers();
  if (drops_free == 0 || drops_dup == 0 || r_errors_seen == 0)
    fail($sformatf("error cases not all reached: %0d free, %0d duplicate, %0d SLVERR beats",
                   drops_free, drops_dup, r_errors_seen));

  // DROPPED saturates
  reg_error_access(1'b1, 9'h002, 32'h7);
  intake_quiet();
  flood_slot = 9'(error_slot_for(0));
  flood_count = 65540 - int'(model.dropped);
  while (flood_count != 0)
    @(posedge clk);
  ar_pause = 0;
  tick(20);
  reg_error_access(1'b0, 9'h004, '0);
  reg_error_access(1'b0, 9'h003, '0);
  reg_error_access(1'b0, 9'h002, '0);
  if (model.dropped != 16'hFFFF)
    fail("bench fault: DROPPED did not reach saturation in the model");

  // ERROR_SLOT keeps its slot once RET_FREE and RET_DUP are cleared
  reg_error_access(1'b1, 9'h002, 32'h7);
  inject_error(0);
  reg_error_access(1'b0, 9'h003, '0);
  reg_error_access(1'b1, 9'h002, 32'h3);
  reg_error_access(1'b0, 9'h003, '0);
  reg_error_access(1'b0, 9'h002, '0);
  $display("rrob_tb: %0d free and %0d duplicate returns dropped, %0d SLVERR beats", drops_free,
           drops_dup, r_errors_seen);
endtask

// register port

task automatic test_registers();
  logic [31:0] value;
  int          seq;
  int          seqs [$];
  int          ids [$];

  // reset values
  for (int r = 0; r <= 8; r++) begin
    if (r == 2 || r == 3 || r == 4)
      reg_error_access(1'b0, 9'(r), '0);
    else
      reg_read(9'(r), value);
  end
  for (int id = 0; id < 256; id++)
    reg_read(9'h100 + 9'(id), value);

  // unmapped and read-only
  ids = '{9, 10, 128, 255};
  for (int i = 0; i < scaled(6); i++)
    ids.push_back(rng_seq.range(9, 255));
  foreach (ids[i]) begin
    reg_read(9'(ids[i]), value);
    reg_write_check(9'(ids[i]), rng_seq.next32());
  end
  for (int r = 1; r <= 8; r++)
    if (r != 2) begin
      reg_write_check(9'(r), 32'hFFFF_FFFF);
      reg_write_check(9'(r), rng_seq.next32());
      if (r == 3 || r == 4)
        reg_error_access(1'b0, 9'(r), '0);
      else
        reg_read(9'(r), value);
    end

  // CTRL ignores unlisted bits
  reg_write_check(9'h000, 32'hFFFF_FFFF);
  reg_read(9'h000, value);
  reg_write_check(9'h000, 32'hFFFF_FFFC);
  reg_read(9'h000, value);
  ctrl_write(2'b01);
  reg_read(9'h000, value);
  ctrl_write(2'b11);

  // QMAP refused with intake enabled; ERROR is write one to clear
  reg_write_check(9'h100 + 9'(rng_seq.below(256)), 32'(rng_seq.below(num_queues)));
  reg_error_access(1'b0, 9'h002, '0);
  reg_error_access(1'b1, 9'h002, 32'h3);
  reg_error_access(1'b0, 9'h002, '0);
  reg_error_access(1'b1, 9'h002, 32'h4);
  reg_error_access(1'b0, 9'h002, '0);

  // QMAP applied with intake disabled and the block empty
  ctrl_write(2'b10);
  tick(20);
  for (int id = 0; id < 256; id++)
    reg_write_check(9'h100 + 9'(id), (rng_seq.next32() & 32'hFFFF_FFC0) | 32'(rng_seq.below(num_queues)));
  reg_write_check(9'h100 + 9'(rng_seq.below(256)), 32'(num_queues));
  reg_write_check(9'h100 + 9'(rng_seq.below(256)), 32'h3F);
  reg_error_access(1'b0, 9'h002, '0);
  reg_error_access(1'b1, 9'h002, 32'h4);
  for (int id = 0; id < 256; id++)
    reg_read(9'h100 + 9'(id), value);
  ctrl_write(2'b11);

  // traffic on the new map, with the moving registers read in flight
  random_traffic(70, 90);
  ret_window = 16;
  rready_mode = READY_TOGGLE;
  reg_background = 1;
  fork
    background_reads();
  join_none
  tick(scaled(1500));
  stop_background();
  drain(5000);

  // counters with requests held, and QMAP refused while not empty
  ret_gen = 0;
  seqs.delete();
  for (int i = 0; i < 6; i++) begin
    issue(rng_ar.below(256), rng_ar.below(8), seq);
    seqs.push_back(seq);
  end
  ctrl_write(2'b10);
  tick(20);
  reg_write_check(9'h100 + 9'(rng_seq.below(256)), 32'(rng_seq.below(num_queues)));
  for (int r = 1; r <= 7; r++)
    if (rrob_ref::reg_bounded(9'(r)))
      reg_read(9'(r), value);
  foreach (seqs[i])
    if (model.beats[seqs[i] % POOL] > 1)
      return_beat(seqs[i], model.beats[seqs[i] % POOL] - 1);
  wait_scripts();
  tick(20);
  for (int r = 1; r <= 7; r++)
    if (rrob_ref::reg_bounded(9'(r)))
      reg_read(9'(r), value);
  reg_error_access(1'b0, 9'h002, '0);
  reg_error_access(1'b1, 9'h002, 32'h4);
  ret_gen = 1;
  drain(3000);
  for (int r = 1; r <= 7; r++)
    if (rrob_ref::reg_bounded(9'(r)))
      reg_read(9'(r), value);
  ctrl_write(2'b11);

  // enables changed in traffic, and queue-map writes refused in traffic
  random_traffic(70, 90);
  rready_mode = READY_ALWAYS;
  tick(500);
  for (int i = 0; i < 4; i++)
    reg_write_check(9'h100 + 9'(rng_seq.below(256)), 32'(rng_seq.below(num_queues)));
  reg_error_access(1'b0, 9'h002, '0);
  reg_error_access(1'b1, 9'h002, 32'h4);
  ctrl_write(2'b01);
  tick(300);
  reg_read(9'h007, value);
  reg_read(9'h005, value);
  ctrl_write(2'b11);
  tick(300);
  ctrl_write(2'b10);
  tick(300);
  reg_read(9'h001, value);
  ctrl_write(2'b00);
  tick(100);
  ctrl_write(2'b11);
  tick(300);
  drain(5000);
  check_idle_registers();
  registers_capture();
endtask

// an access whose fields change after it has started, before reg_ack
task automatic capture_access(input bit write, input logic [8:0] a, input logic [31:0] wdata,
                              input bit write_late, input logic [8:0] a_late,
                              input logic [31:0] wdata_late);
  logic [31:0] rdata;
  logic        error;
  bit          done;
  wait_reg_idle();
  repeat (6)
    @(posedge reg_clk);
  swap_write = write_late;
  swap_addr = a_late;
  swap_wdata = wdata_late;
  swap_armed = 1;
  reg_access(write, a, wdata, 1'b1, rdata, error, done);
  if (swap_armed)
    fail("bench fault: the request fields were not changed during the access");
endtask

task automatic registers_capture();
  logic [31:0] value;
  int          id_a;
  int          id_b;
  int          queue_a;

  id_a = rng_seq.below(256);
  id_b = (id_a + 1 + rng_seq.below(255)) % 256;

  // read of INFO, then a write of CTRL on the pins
  capture_access(1'b0, 9'h008, '0, 1'b1, 9'h000, 32'h0);
  reg_read(9'h000, value);

  // write of CTRL, then a QMAP address and other data
  capture_access(1'b1, 9'h000, 32'h2, 1'b1, 9'h100 + 9'(id_a), 32'h1);
  reg_read(9'h000, value);
  reg_read(9'h100 + 9'(id_a), value);
  reg_error_access(1'b0, 9'h002, '0);
  tick(20);

  // QMAP write, then another ID and queue
  queue_a = (int'(model.qmap[id_a]) + 1) % num_queues;
  capture_access(1'b1, 9'h100 + 9'(id_a), 32'(queue_a), 1'b1, 9'h100 + 9'(id_b),
                 32'((int'(model.qmap[id_b]) + 2) % num_queues));
  reg_read(9'h100 + 9'(id_a), value);
  reg_read(9'h100 + 9'(id_b), value);
  reg_write_check(9'h100 + 9'(id_a), 32'(id_a % num_queues));

  // write that turns into a read, and a read moved to an unmapped address
  capture_access(1'b1, 9'h000, 32'h3, 1'b0, 9'h000, 32'h0);
  reg_read(9'h000, value);
  capture_access(1'b0, 9'h001, '0, 1'b0, 9'h0FF, 32'h0);
  capture_access(1'b0, 9'h0FF, '0, 1'b0, 9'h008, 32'h0);
  reg_error_access(1'b0, 9'h002, '0);
endtask

// resets

task automatic first_cycle_accesses();
  ar_item_t item;
  if (axi_arvalid !== 1'b1 && ar_script.size() == 0) begin
    item.id = 8'(rng_ar.below(256));
    item.addr = {rng_ar.next32(), rng_ar.next32()};
    item.len = 3'(rng_ar.below(8));
    ar_script.push_back(item);
  end
endtask

task automatic settle_error_register();
  reg_error_access(1'b0, 9'h002, '0);
  if (model.error_bits[2])
    reg_error_access(1'b1, 9'h002, 32'h4);
endtask

task automatic test_resets();
  real         offsets [7];
  int          ids [$];
  logic [31:0] value;
  logic        error;
  bit          done;
  real         delay;
  int          kind;
  int          steps;
  logic [8:0]  a;
  logic [31:0] wdata;
  bit          write;

  offsets = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.92};
  junk_in_reset = 1;
  ctrl_write(2'b11);

  // main reset alone in traffic, at offsets within a clk cycle
  for (int i = 0; i < 7; i++) begin
    random_traffic(80, 90);
    rready_mode = READY_TOGGLE;
    cmdready_mode = (i % 2 == 1) ? READY_TOGGLE : READY_ALWAYS;
    tick(rng_seq.range(150, 300));
    while (!(axi_arvalid === 1'b1 && axi_arready === 1'b1) && i % 2 == 0)
      @(posedge clk);
    main_reset(offsets[i], 0.0);
    first_cycle_accesses();
    fork
      reg_read(9'h000, value);
      tick(rng_seq.range(40, 120));
    join
    ctrl_write(2'b11);
  end
  cmdready_mode = READY_ALWAYS;

  // register reset alone, at phases of an access, with traffic running
  steps = scaled(24);
  for (int i = 0; i < steps; i++) begin
    random_traffic(50, 80);
    rready_mode = READY_TOGGLE;
    delay = 0.7 + real'(i) * 3.13;
    kind = i % 4;
    case (kind)
      0: begin write = 0; a = 9'h008; wdata = 0; end
      1: begin write = 1; a = 9'h000; wdata = 32'h3; end
      2: begin write = 1; a = 9'h100 + 9'(rng_seq.below(256)); wdata = 32'(rng_seq.below(num_queues)); end
      default: begin write = 1; a = 9'h002; wdata = 32'h4; end
    endcase
    fork
      reg_access(write, a, wdata, 1'b1, value, error, done);
      begin
        wait (reg_req === 1'b1);
        #(delay);
        reg_reset_fall();
        reg_reset_release(rng_seq.range(1, 50) / 10.0);
      end
    join
    if (reg_rst_n !== 1'b1)
      wait (reg_rst_n === 1'b1);
    settle_error_register();
    tick(rng_seq.range(20, 60));
  end

  // main reset at phases of an access: no access carried out twice, none
  // acknowledged with reset data
  for (int i = 0; i < steps; i++) begin
    random_traffic(50, 80);
    ctrl_write(2'b01);
    delay = 0.4 + real'(i) * 3.07;
    kind = i % 4;
    case (kind)
      0: begin write = 0; a = 9'h000; wdata = 0; end
      1: begin write = 1; a = 9'h000; wdata = 32'h0; end
      2: begin write = 1; a = 9'h100 + 9'(rng_seq.below(256)); wdata = 32'(rng_seq.below(num_queues)); end
      default: begin write = 0; a = 9'h005; wdata = 0; end
    endcase
    fork
      reg_access(write, a, wdata, 1'b1, value, error, done);
      begin
        wait (reg_req === 1'b1);
        #(delay);
        main_reset(rng_seq.range(5, 90) / 100.0, 0.0);
        first_cycle_accesses();
      end
    join
    reg_read(9'h000, value);
    reg_error_access(1'b0, 9'h002, '0);
    tick(rng_seq.range(10, 40));
  end

  // requests raised while rst_n is low
  for (int i = 0; i < scaled(4); i++) begin
    ctrl_write(2'b11);
    random_traffic(50, 80);
    tick(rng_seq.range(50, 100));
    fork
      main_reset(rng_seq.range(5, 90) / 100.0, 0.0);
      begin
        wait (rst_n === 1'b0);
        reg_access(1'b0, 9'h008, '0, 1'b1, value, error, done);
      end
    join
    first_cycle_accesses();
    reg_read(9'h008, value);
  end

  // both resets, either released first
  for (int i = 0; i < scaled(8); i++) begin
    ctrl_write(2'b11);
    random_traffic(80, 90);
    tick(rng_seq.range(100, 200));
    fork
      reg_access(1'b0, 9'h005, '0, 1'b1, value, error, done);
      begin
        wait (reg_req === 1'b1);
        #(real'(rng_seq.range(0, 400)) / 10.0);
        fork
          main_reset(rng_seq.range(5, 90) / 100.0, real'(rng_seq.range(0, 80)) / 10.0);
          begin
            #(real'(rng_seq.range(0, 30)) / 10.0);
            reg_reset(rng_seq.range(5, 90) / 100.0, real'(rng_seq.range(0, 80)) / 10.0);
          end
        join
        first_cycle_accesses();
      end
    join
    reg_read(9'h000, value);
    tick(rng_seq.range(20, 60));
  end

  // register state is kept by the register reset and cleared by the main reset
  junk_in_reset = 0;
  ctrl_write(2'b11);
  drain(5000);
  ctrl_write(2'b10);
  tick(20);
  ids.delete();
  for (int i = 0; i < 4; i++) begin
    ids.push_back(rng_seq.below(256));
    reg_write_check(9'h100 + 9'(ids[i]), 32'((ids[i] + 1 + rng_seq.below(num_queues - 1)) % num_queues));
  end
  for (int i = 0; i < 12; i++)
    ids.push_back(rng_seq.below(256));
  ctrl_write(2'b11);
  inject_error(0);
  ctrl_write(2'b01);
  reg_reset(rng_seq.range(5, 90) / 100.0, 0.0);
  check_register_state(ids);
  main_reset(rng_seq.range(5, 90) / 100.0, 0.0);
  tick(10);
  check_register_state(ids);

  drain(5000);
  check_idle_registers();
  print_latency_figures();
endtask

task automatic check_register_state(input int ids [$]);
  logic [31:0] value;
  reg_read(9'h000, value);
  reg_error_access(1'b0, 9'h002, '0);
  reg_error_access(1'b0, 9'h003, '0);
  reg_error_access(1'b0, 9'h004, '0);
  foreach (ids[i])
    reg_read(9'h100 + 9'(ids[i]), value);
endtask

// ordering: append around the retirement of a queue's last request, and the
// request-boundary lookahead

task automatic ordering_append_sweep();
  int       q;
  int       id_first;
  int       id_second;
  int       lengths [4];
  int       len;
  int       seq_e;
  int       seq_f;
  int       seq_before;
  int       waited;
  ar_item_t item;

  lengths = '{0, 1, 3, 7};
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  q = rng_seq.below(num_queues);
  id_first = id_for_queue(q, 0);
  id_second = id_for_queue(q, 1);
  for (int variant = 0; variant < 8; variant++) begin
    len = lengths[variant % 4];
    for (int offset = -6; offset <= 10; offset++) begin
      issue(id_first, len, seq_e);
      for (int b = 1; b <= len; b++)
        return_beat(seq_e, b);
      wait_scripts();
      tick(2);
      item.id = 8'(variant >= 4 ? id_second : id_first);
      item.addr = {rng_ar.next32(), rng_ar.next32()};
      item.len = 3'(rng_ar.below(8));
      seq_before = model.seq_next;
      for (int t = (offset < 0 ? offset : 0); t <= (offset > 0 ? offset : 0); t++) begin
        if (t == 0)
          return_beat(seq_e, 0);
        if (t == offset)
          ar_script.push_back(item);
        tick(1);
      end
      waited = 0;
      while (model.seq_next == seq_before || !model.cmd_taken[seq_before % POOL]) begin
        @(posedge clk);
        waited++;
        if (waited > 100)
          fail("appended request not commanded");
      end
      seq_f = seq_before;
      for (int b = 0; b < model.beats[seq_f % POOL]; b++)
        return_beat(seq_f, b);
      waited = 0;
      while (model.live_count != 0) begin
        @(posedge clk);
        waited++;
        if (waited > 200)
          fail($sformatf("request appended %0d cycles from the last retirement of its queue was not released",
                         offset));
      end
    end
  end
  ret_gen = 1;
endtask

task automatic ordering_boundary(input int variant);
  int qg;
  int qb;
  int q3;
  int seq;
  int seq_e;
  int seq_f;
  int seq_g;
  int fills [$];
  int waited;

  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  q3 = rng_seq.below(num_queues);
  qg = (q3 + 1) % num_queues;
  qb = (q3 + 2) % num_queues;
  fills.delete();
  issue(id_for_queue(qg, 0), 7, seq);
  fills.push_back(seq);
  issue(id_for_queue(qg, 0), 7, seq);
  fills.push_back(seq);
  issue(id_for_queue(qg, 1), 3, seq);
  fills.push_back(seq);
  issue(id_for_queue(q3, 0), 1, seq_e);
  issue(id_for_queue(qg, 1), 1, seq_g);
  for (int i = 0; i < 7; i++) begin
    issue(id_for_queue(qb, i % 2), 7, seq);
    fills.push_back(seq);
  end
  issue(id_for_queue(q3, variant % 2), 1, seq_f);
  if (model.tag[seq_e % POOL] != 10 || model.tag[seq_g % POOL] != 11 || model.tag[seq_f % POOL] != 40)
    fail($sformatf("boundary case: tags %0d %0d %0d, expected 10 11 40", model.tag[seq_e % POOL],
                   model.tag[seq_g % POOL], model.tag[seq_f % POOL]));

  // slot 22 of another queue is written, then E; F stays unwritten
  return_beat(seq_g, 0);
  return_beat(seq_g, 1);
  wait_scripts();
  tick(4);
  case (variant / 2)
    0: begin
      return_beat(seq_e, 0);
      return_beat(seq_e, 1);
      wait_scripts();
      tick(40);
      return_beat(seq_f, 1);
      wait_scripts();
      tick(20);
      return_beat(seq_f, 0);
    end
    1: begin
      return_beat(seq_e, 0);
      return_beat(seq_e, 1);
      tick(rng_seq.range(0, 6));
      return_beat(seq_f, 0);
      return_beat(seq_f, 1);
    end
    default: begin
      return_beat(seq_e, 1);
      return_beat(seq_f, 1);
      tick(20);
      return_beat(seq_e, 0);
      tick(rng_seq.range(0, 8));
      return_beat(seq_f, 0);
    end
  endcase
  wait_scripts();
  waited = 0;
  while (model.live[seq_f % POOL]) begin
    @(posedge clk);
    waited++;
    if (waited > 200)
      fail("request F of the boundary case was not released");
  end
  ret_gen = 1;
  drain(3000);
endtask

task automatic ordering_shared_queues();
  drain(3000);
  ctrl_write(2'b10);
  tick(20);
  for (int id = 0; id < 16; id++)
    reg_write_check(9'h100 + 9'(id), 32'(id % 2));
  ctrl_write(2'b11);
  random_traffic(80, 100);
  id_base = 0;
  id_count = 16;
  ret_window = 32;
  ret_in_order = 40;
  tick(scaled(2000));

  // long lists in a full table: few queues, slow and scattered returns
  len_mode = LEN_BIMODAL;
  ar_rate = 100;
  ret_rate = 45;
  ret_window = 64;
  ret_in_order = 30;
  peak_requests = 0;
  tick(scaled(3000));
  $display("rrob_tb: shared queues, peak %0d requests", peak_requests);
  drain(5000);
  ctrl_write(2'b10);
  tick(20);
  for (int id = 0; id < 16; id++)
    reg_write_check(9'h100 + 9'(id), 32'(id % num_queues));
  ctrl_write(2'b11);
endtask

// Request boundaries on every queue, over a buffer whose other slots hold
// returned beats of a blocked queue, so that a lookahead at a wrong slot finds
// a valid bit and releases a beat early.

int background_head = -1;

function automatic int other_queue(int q, int avoid_a, int avoid_b, int step);
  int r;
  r = (q + step) % num_queues;
  while (r == q || r == avoid_a || r == avoid_b)
    r = (r + 1) % num_queues;
  return r;
endfunction

task automatic wait_released(input int seq, input string what);
  int waited;
  waited = 0;
  while (model.live[seq % POOL] && model.seq_next - seq < POOL) begin
    @(posedge clk);
    waited++;
    if (waited > 400)
      fail($sformatf("%s: request with ID %0d not released", what, model.id[seq % POOL]));
  end
endtask

task automatic return_all(input int seq);
  for (int b = 0; b < model.beats[seq % POOL]; b++)
    if (!sent[seq % POOL][b])
      return_beat(seq, b);
endtask

task automatic background_build(input int qz, input int qh, input int holes);
  int holders [$];
  int seq;
  issue(id_for_queue(qz, 0), 0, background_head);
  for (int i = 0; i < holes; i++) begin
    issue(id_for_queue(qh, i % 2), 0, seq);
    holders.push_back(seq);
    issue(id_for_queue(qz, 1 + i % 2), 7, seq);
    return_all(seq);
  end
  foreach (holders[i])
    return_all(holders[i]);
  wait_scripts();
  foreach (holders[i])
    wait_released(holders[i], "hole holder");
endtask

// an AR at cycle offset from the return that completes the head request
task automatic append_at(input int head_seq, input int head_beat, input int offset, input int id,
                         output int seq);
  ar_item_t item;
  int       seq_before;
  int       waited;
  item.id = 8'(id);
  item.addr = {rng_ar.next32(), rng_ar.next32()};
  item.len = 3'(rng_ar.below(2));
  seq_before = model.seq_next;
  for (int t = (offset < 0 ? offset : 0); t <= (offset > 0 ? offset : 0); t++) begin
    if (t == 0)
      return_beat(head_seq, head_beat);
    if (t == offset)
      ar_script.push_back(item);
    tick(1);
  end
  waited = 0;
  while (model.seq_next == seq_before || !model.cmd_taken[seq_before % POOL]) begin
    @(posedge clk);
    waited++;
    if (waited > 200)
      fail("appended request not commanded");
  end
  seq = seq_before;
endtask

task automatic spacers_add(input int qp, input int count, output int head);
  int seq;
  issue(id_for_queue(qp, 0), 0, head);
  for (int i = 0; i < count; i++) begin
    issue(id_for_queue(qp, 1), rng_ar.below(2), seq);
    return_all(seq);
  end
  wait_scripts();
endtask

task automatic spacers_remove(input int head);
  return_all(head);
  wait_scripts();
  wait_released(head, "spacer");
  tick(8);
endtask

task automatic boundary_queue(input int q, input int qz);
  int qp;
  int qy;
  int spacer_head;
  int seq;
  int seq_e;
  int seq_g;
  int seq_f;
  int seq_y;
  int parked [$];
  int id_e;
  int id_f;
  int offset;

  qp = other_queue(q, qz, -1, 1);
  qy = other_queue(q, qz, qp, 2);
  id_e = id_for_queue(q, 0);

  // the last request of the queue retires around the append; spacers move
  // the holes that E and F take, so that each offset meets two hole positions
  spacers_add(qp, 0, spacer_head);
  for (int step = 0; step < 14; step++) begin
    offset = step % 7 - 1;
    if (step % 5 == 0 && step != 0) begin
      spacers_remove(spacer_head);
      spacers_add(qp, 0, spacer_head);
    end else if (step != 0) begin
      issue(id_for_queue(qp, 1), rng_ar.below(2), seq);
      return_all(seq);
    end
    id_f = id_for_queue(q, rng_seq.below(2));
    issue(id_e, rng_ar.below(2), seq_e);
    if (model.beats[seq_e % POOL] == 2)
      return_beat(seq_e, 1);
    wait_scripts();
    tick(2);
    append_at(seq_e, 0, offset, id_f, seq_f);
    tick(12);
    return_all(seq_f);
    wait_scripts();
    wait_released(seq_f, "append at the last retirement");
  end
  spacers_remove(spacer_head);

  // the head retires around the append, with a returned request behind it
  spacers_add(qp, 0, spacer_head);
  for (int step = 0; step < 14; step++) begin
    offset = step % 7 - 1;
    if (step % 5 == 0 && step != 0) begin
      spacers_remove(spacer_head);
      spacers_add(qp, 0, spacer_head);
    end else if (step != 0) begin
      issue(id_for_queue(qp, 1), rng_ar.below(2), seq);
      return_all(seq);
    end
    id_f = id_for_queue(q, rng_seq.below(2));
    issue(id_e, rng_ar.below(2), seq_e);
    issue(id_for_queue(q, rng_seq.below(2)), rng_ar.below(2), seq_g);
    return_all(seq_g);
    if (model.beats[seq_e % POOL] == 2)
      return_beat(seq_e, 1);
    wait_scripts();
    tick(2);
    append_at(seq_e, 0, offset, id_f, seq_f);
    tick(12);
    return_all(seq_f);
    wait_scripts();
    wait_released(seq_f, "append behind a returned request");
  end

  // a lone request after the queue had one behind its head: the holes of
  // E, G and F hold returned beats of a blocked queue
  parked.delete();
  issue(id_for_queue(qy, 0), 0, seq_y);
  for (int i = 0; i < 2; i++) begin
    issue(id_for_queue(qy, 1), rng_ar.below(2), seq);
    parked.push_back(seq);
    return_all(seq);
  end
  issue(id_e, rng_ar.below(2), seq_e);
  wait_scripts();
  tick(4);
  return_all(seq_e);
  wait_scripts();
  wait_released(seq_e, "lone request");
  tick(20);
  return_all(seq_y);
  wait_scripts();
  foreach (parked[i])
    wait_released(parked[i], "parked request");
  spacers_remove(spacer_head);

  // longer requests streamed in order, and appends to a queue of two at
  // any time before its head retires
  spacers_add(qp, rng_seq.below(5), spacer_head);
  issue(id_e, rng_ar.range(2, 7), seq_e);
  issue(id_for_queue(q, 1), rng_ar.below(8), seq_g);
  tick(rng_seq.below(12));
  issue(id_for_queue(q, rng_seq.below(2)), rng_ar.below(8), seq_f);
  for (int b = 0; b < model.beats[seq_g % POOL]; b++)
    return_beat(seq_g, b);
  for (int b = 0; b < model.beats[seq_e % POOL]; b++)
    return_beat(seq_e, b);
  wait_scripts();
  tick(rng_seq.below(6));
  for (int b = 0; b < model.beats[seq_f % POOL]; b++)
    return_beat(seq_f, b);
  wait_scripts();
  wait_released(seq_f, "streamed requests");
  spacers_remove(spacer_head);
endtask

// the background is rebuilt for every group of eight queues, with its
// blocked queue outside the group
task automatic ordering_all_queues();
  int qz;
  int qh;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  for (int first = 0; first < num_queues; first += 8) begin
    qz = (first + 8 + rng_seq.below(num_queues - 8)) % num_queues;
    qh = other_queue(qz, -1, -1, 3);
    background_build(qz, qh, 24);
    for (int q = first; q < first + 8 && q < num_queues; q++)
      boundary_queue(q, qz);
    return_all(background_head);
    wait_scripts();
    drain(3000);
    ret_gen = 0;
  end
  ret_gen = 1;
endtask

task automatic test_ordering();
  ctrl_write(2'b11);
  rready_mode = READY_ALWAYS;
  cmdready_mode = READY_ALWAYS;
  ordering_append_sweep();
  for (int variant = 0; variant < 6; variant++)
    ordering_boundary(variant);
  ordering_all_queues();
  ordering_shared_queues();
  check_idle_registers();
  print_latency_figures();
endtask

// directed cases: late duplicates at the reuse of a chunk, and the traces
// of the protocol models at full size

typedef struct {
  int cycle;
  int kind;
  int req;
  int id;
  int len;
  int beat;
} replay_step_t;

replay_step_t replay_steps [$];
int           replay_base_seq = 0;

function automatic void trace_ar(int cycle, int req, int id, int len);
  replay_step_t step;
  step.cycle = cycle;
  step.kind = 0;
  step.req = req;
  step.id = id;
  step.len = len;
  step.beat = 0;
  replay_steps.push_back(step);
endfunction

// a return to a request issued before the trace, by sequence number
function automatic void trace_ret_held(int cycle, int seq, int beat);
  replay_step_t step;
  step.cycle = cycle;
  step.kind = 2;
  step.req = seq;
  step.id = 0;
  step.len = 0;
  step.beat = beat;
  replay_steps.push_back(step);
endfunction

function automatic void trace_ret(int cycle, int req, int beat);
  replay_step_t step;
  step.cycle = cycle;
  step.kind = 1;
  step.req = req;
  step.id = 0;
  step.len = 0;
  step.beat = beat;
  replay_steps.push_back(step);
endfunction

// An AR in cycle n is transferred at the edge that ends cycle n, and a return
// in cycle n is sampled at that edge. ARs are numbered in the order they come.
task automatic replay_trace();
  int       now;
  int       seq;
  ar_item_t item;
  if (ar_script.size() != 0 || ret_script.size() != 0 || axi_arvalid === 1'b1)
    fail("bench fault: a trace replay started with stimulus pending");
  replay_steps.sort() with (item.cycle * 4 + item.kind);
  replay_base_seq = model.seq_next;
  @(posedge clk);
  now = 0;
  foreach (replay_steps[i]) begin
    while (now < replay_steps[i].cycle) begin
      @(posedge clk);
      now++;
    end
    if (replay_steps[i].kind == 0) begin
      item.id = 8'(replay_steps[i].id);
      item.addr = {rng_ar.next32(), rng_ar.next32()};
      item.len = 3'(replay_steps[i].len);
      ar_script.push_back(item);
    end else begin
      seq = (replay_steps[i].kind == 2) ? replay_steps[i].req : replay_base_seq + replay_steps[i].req;
      if (seq >= model.seq_next || !model.cmd_taken[seq % POOL])
        fail($sformatf("bench fault: trace return in cycle %0d comes before its command",
                       replay_steps[i].cycle));
      ret_script.push_back(claim_beat(seq, replay_steps[i].beat));
    end
  end
  replay_steps.delete();
  while (ret_script.size() != 0)
    @(posedge clk);
endtask

function automatic int trace_seq(int req);
  return replay_base_seq + req;
endfunction

task automatic error_read(output logic [31:0] value);
  logic error;
  bit   done;
  while (cyc - last_drop_cycle < 16)
    @(posedge clk);
  reg_access(1'b0, 9'h002, '0, 1'b1, value, error, done);
endtask

task automatic wait_taken(input int seq, input string what);
  int waited;
  waited = 0;
  while (model.seq_next <= seq || !model.cmd_taken[seq % POOL] || ret_script.size() != 0) begin
    @(posedge clk);
    waited++;
    if (waited > 200)
      fail($sformatf("%s: request not commanded in 200 cycles", what));
  end
endtask

// Read X (ID 3, two beats) leaves and frees chunk 0. Read Y (ID 5) is
// accepted at edge n and takes chunk 0, and a late duplicate of X's beat is
// sampled at edge n + offset. With pad set, Y has one beat and the duplicate
// goes to the unused slot 1, which is always dropped.
task automatic late_duplicate(input int offset, input bit pad);
  int          seq_x;
  int          seq_y;
  int          seq;
  int          slot;
  int          later [$];
  logic [31:0] value;
  ret_item_t   item;
  ar_item_t    ar;
  string       what;

  what = $sformatf("late duplicate %0d edges after the AR%s", offset, pad ? ", pad slot" : "");
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  reg_error_access(1'b1, 9'h002, 32'h7);
  issue(3, 1, seq_x);
  return_all(seq_x);
  wait_scripts();
  wait_released(seq_x, what);
  wait_r_idle();
  if (model.tag[seq_x % POOL] != 0 || model.owner[0] >= 0)
    fail($sformatf("bench fault: %s: read X did not hold and free chunk 0", what));

  slot = pad ? 1 : 0;
  ar.id = 8'd5;
  ar.addr = {rng_ar.next32(), rng_ar.next32()};
  ar.len = pad ? 3'd0 : 3'd1;
  seq_y = model.seq_next;
  early_seq = seq_y;
  early_beat = slot;
  early_own_data = rng_ret.next256();
  early_own_err = 1'b0;
  early_cycle = -1;
  item = raw_return(slot, 1'b1);
  item.early = 1;
  item.data_set = 1;
  item.data = rng_ret.next256();
  @(posedge clk);
  ar_script.push_back(ar);
  for (int i = 0; i < offset; i++)
    ret_script.push_back('0);
  ret_script.push_back(item);
  wait_taken(seq_y, what);
  if (early_cycle - model.accept_cycle[seq_y % POOL] != offset)
    fail($sformatf("bench fault: %s: AR at cycle %0d, duplicate at %0d", what,
                   model.accept_cycle[seq_y % POOL], early_cycle));
  if (model.tag[seq_y % POOL] != 0)
    fail($sformatf("%s: read Y got tag %0d, expected chunk 0", what, model.tag[seq_y % POOL]));

  // Y's own returns follow its command at once
  item = claim_beat(seq_y, 0);
  if (!pad) begin
    item.data_set = 1;
    item.data = early_own_data;
    item.err = early_own_err;
  end
  ret_script.push_back(item);
  if (!pad)
    return_beat(seq_y, 1);
  wait_scripts();
  wait_released(seq_y, what);

  // later reads on both IDs
  for (int i = 0; i < 3; i++) begin
    issue(i == 1 ? 3 : 5, rng_ar.below(8), seq);
    later.push_back(seq);
  end
  foreach (later[i])
    return_all(later[i]);
  wait_scripts();
  foreach (later[i])
    wait_released(later[i], what);
  wait_r_idle();

  // one drop, counted once, with its slot
  error_read(value);
  if (value[1:0] != 2'b01 && value[1:0] != 2'b10)
    fail($sformatf("%s: ERROR reads %h, expected exactly one of RET_FREE and RET_DUP", what, value));
  if (!pad && model.alt_outcome == 0)
    fail($sformatf("bench fault: %s: beat 0 of read Y was not seen", what));
  if (!pad && model.alt_outcome == 1 && value[1:0] != 2'b01)
    fail($sformatf("%s: the duplicate was dropped, but ERROR reads %h, expected RET_FREE", what, value));
  if (!pad && model.alt_outcome == 2 && value[1:0] != 2'b10)
    fail($sformatf("%s: the duplicate was stored, but ERROR reads %h, expected RET_DUP", what, value));
  reg_error_access(1'b0, 9'h003, '0);
  reg_error_access(1'b0, 9'h004, '0);
  reg_error_access(1'b1, 9'h002, 32'h3);
  reg_error_access(1'b0, 9'h003, '0);
  for (int a = 5; a <= 7; a++)
    reg_read(9'(a), value);
  $display("rrob_tb: %s: %s", what, pad ? "dropped" :
           model.alt_outcome == 1 ? "dropped as free" : "stored, own return dropped");
endtask

// pipeline-r1 and pipeline-history: a head beat with returns to its bank
// behind it. Holders keep chunks 1 to 3 and 5 to 8, so B lands on slot 8,
// in the bank of slot 0, and slot 16 of a blocked request is in it too.
task automatic head_beat_bank(input int variant);
  int qa;
  int qh;
  int qp;
  int holder_a;
  int holder_b;
  int blocked_a;
  int blocked_b;
  int seq_a;
  int seq_b;
  int samples;

  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  qa = rng_seq.below(num_queues);
  qh = (qa + 1) % num_queues;
  qp = (qa + 2) % num_queues;
  issue(id_for_queue(qh, 0), 0, holder_a);
  issue(id_for_queue(qp, 0), 5, blocked_a);
  issue(id_for_queue(qh, 0), 0, holder_b);
  issue(id_for_queue(qp, 0), 7, blocked_b);
  return_all(holder_a);
  return_all(holder_b);
  wait_scripts();
  wait_released(holder_b, "bank case holders");
  wait_r_idle();

  samples = ret_lat_samples;
  trace_ar(2, 0, id_for_queue(qa, 0), variant % 2);
  trace_ar(6, 1, id_for_queue(qa, 0), 0);
  trace_ret(9, 0, 0);
  if (variant % 2 == 1)
    trace_ret(10, 0, 1);
  trace_ret(11, 1, 0);
  if (variant / 2 == 1)
    trace_ret_held(12, blocked_b, 6);
  replay_trace();
  seq_a = trace_seq(0);
  seq_b = trace_seq(1);
  wait_released(seq_b, "bank case");
  wait_r_idle();
  if (model.tag[seq_a % POOL] != 0 || model.tag[seq_b % POOL] != 4)
    fail($sformatf("bank case: tags %0d and %0d, expected 0 and 4", model.tag[seq_a % POOL],
                   model.tag[seq_b % POOL]));
  if (ret_lat_samples == samples)
    fail("bank case: the head beat was not timed");
  $display("rrob_tb: bank case %0d: head beat latency %0d cycles", variant, ret_lat_last);
  return_all(blocked_a);
  return_all(blocked_b);
  wait_scripts();
  ret_gen = 1;
endtask

// pipeline-r2 and pipeline-r2-empty: B is appended around the retirement of
// A, the only request of its queue, and C and D follow on that queue
task automatic append_at_retire(input int b_cycle, input bit c_first);
  int id;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  id = rng_seq.below(256);
  trace_ar(2, 0, id, 0);
  trace_ret(7, 0, 0);
  trace_ar(b_cycle, 1, id, 0);
  trace_ar(12, 2, id, 0);
  trace_ar(16, 3, id, 0);
  if (c_first) begin
    trace_ret(17, 2, 0);
    trace_ret(19, 1, 0);
  end else begin
    trace_ret(b_cycle + 5, 1, 0);
    trace_ret(17, 2, 0);
  end
  trace_ret(21, 3, 0);
  replay_trace();
  wait_released(trace_seq(3), $sformatf("append in cycle %0d at the retirement", b_cycle));
  ret_gen = 1;
endtask

// pipeline-r3: request boundary of E with slot 2 of another queue valid and
// F's slot 4 not yet written
task automatic boundary_trace();
  int q0;
  int q1;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  q0 = rng_seq.below(num_queues);
  q1 = (q0 + 1 + rng_seq.below(num_queues - 1)) % num_queues;
  trace_ar(2, 0, id_for_queue(q0, 0), 1);
  trace_ar(6, 1, id_for_queue(q1, 0), 0);
  trace_ret(7, 0, 0);
  trace_ar(10, 2, id_for_queue(q0, 0), 0);
  trace_ret(11, 1, 0);
  trace_ret(12, 0, 1);
  replay_trace();
  tick(60);
  if (model.tag[trace_seq(0) % POOL] != 0 || model.tag[trace_seq(1) % POOL] != 1 ||
      model.tag[trace_seq(2) % POOL] != 2)
    fail("boundary trace: tags are not 0, 1 and 2");
  return_all(trace_seq(2));
  wait_scripts();
  wait_released(trace_seq(2), "boundary trace");
  ret_gen = 1;
endtask

// pipeline-stale: one-beat reads to one queue that reuse slots 0 and 2
task automatic reused_slots(input int spacing);
  int id;
  int tags [4];
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  id = rng_seq.below(256);
  for (int i = 0; i < 4; i++) begin
    trace_ar(2 + spacing * i, i, id, 0);
    trace_ret(7 + spacing * i, i, 0);
  end
  replay_trace();
  wait_released(trace_seq(3), "reused slots");
  for (int i = 0; i < 4; i++)
    tags[i] = model.tag[trace_seq(i) % POOL];
  $display("rrob_tb: reused slots, spacing %0d: tags %0d %0d %0d %0d", spacing, tags[0], tags[1],
           tags[2], tags[3]);
  ret_gen = 1;
endtask

// pipeline-credit: 61 reads held, then ARs in cycles 2, 3, 7 and 8; the last
// finds every entry taken and must wait for one to free
task automatic credit_same_cycle();
  int qh;
  int qa;
  int held [$];
  int seq;
  int base;
  int waited;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  qh = rng_seq.below(num_queues);
  qa = (qh + 1) % num_queues;
  base = model.seq_next;
  for (int i = 0; i < 61; i++) begin
    issue(id_for_queue(qh, i % 2), 0, seq);
    held.push_back(seq);
  end
  trace_ar(2, 0, id_for_queue(qa, 0), 0);
  trace_ar(3, 1, id_for_queue(qa, 1), 0);
  trace_ar(7, 2, id_for_queue(qa, 0), 0);
  trace_ar(8, 3, id_for_queue(qa, 1), 0);
  replay_trace();
  tick(40);
  $display("rrob_tb: credit case: %0d requests outstanding, AR waiting %0d", model.seq_next - base,
           axi_arvalid === 1'b1);
  if (model.seq_next - base != 64)
    fail($sformatf("credit case: %0d requests accepted, expected 64", model.seq_next - base));
  return_all(held[0]);
  wait_scripts();
  wait_commands(base, 65, "credit case");
  ret_gen = 1;
  drain(3000);
endtask

// messages-credit: with commands held, chunks 0, 1 and 250 to 255 are free
// and two entries; an AR admitted by a run of four waits at allocation, and
// a second must not be admitted on the same run
task automatic credit_while_waiting();
  int       holder;
  int       seq;
  int       base;
  int       accepted;
  int       waited;
  ar_item_t item;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  base = model.seq_next;
  issue(rng_ar.below(256), 3, holder);
  for (int i = 0; i < 59; i++)
    issue(rng_ar.below(256), 7, seq);
  cmdready_hold = 1;
  for (int i = 0; i < 3; i++) begin
    item.id = 8'(rng_ar.below(256));
    item.addr = {rng_ar.next32(), rng_ar.next32()};
    item.len = 3'd7;
    ar_script.push_back(item);
  end
  waited = 0;
  while (model.seq_next - base < 63) begin
    @(posedge clk);
    waited++;
    if (waited > 200)
      fail("credit with commands held: the fill reads were not accepted");
  end
  return_all(holder);
  wait_scripts();
  wait_released(holder, "credit with commands held");
  wait_r_idle();
  trace_ar(0, 0, 1, 7);
  trace_ar(1, 1, 0, 7);
  trace_ar(3, 2, 1, 7);
  trace_ar(5, 3, 1, 7);
  replay_trace();
  tick(40);
  accepted = model.seq_next - base - 63;
  cmdready_hold = 0;
  waited = 0;
  while (model.waiting.size() != 0 || cmd_shown) begin
    @(posedge clk);
    waited++;
    if (waited > 100)
      fail($sformatf("credit with commands held: %0d of the reads accepted found no space",
                     model.waiting.size() + (cmd_shown ? 1 : 0)));
  end
  $display("rrob_tb: credit with commands held: %0d of 4 ARs accepted while held", accepted);
  ret_gen = 1;
  drain(5000);
endtask

// messages-free: a chunk stays reserved until both its beats are read
task automatic chunk_after_first_beat();
  int seq_a;
  int seq_b;
  logic [31:0] value;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  issue(rng_ar.below(256), 1, seq_a);
  return_beat(seq_a, 0);
  wait_scripts();
  wait_r_idle();
  issue(rng_ar.below(256), 0, seq_b);
  if (model.tag[seq_b % POOL] != 1)
    fail($sformatf("chunk case: read B got tag %0d, expected 1", model.tag[seq_b % POOL]));
  tick(10);
  reg_read(9'h006, value);
  reg_read(9'h005, value);
  return_beat(seq_a, 1);
  return_all(seq_b);
  wait_scripts();
  wait_released(seq_a, "chunk case");
  wait_released(seq_b, "chunk case");
  ret_gen = 1;
endtask

// messages-order: the second of two one-beat reads on one queue returns
// first and waits for the first
task automatic one_beat_behind(input bit two_ids);
  int q;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  q = rng_seq.below(num_queues);
  trace_ar(0, 0, id_for_queue(q, 0), 0);
  trace_ar(1, 1, id_for_queue(q, two_ids ? 1 : 0), 0);
  trace_ret(7, 1, 0);
  trace_ret(47, 0, 0);
  replay_trace();
  wait_released(trace_seq(1), "one-beat read behind the head");
  ret_gen = 1;
endtask

// cycle in which each beat of the first requests of a replay left on R
longint replay_shown [8][8];
bit     replay_watch = 0;

task automatic watch_replay();
  int last_seq;
  int last_beat;
  int req;
  foreach (replay_shown[i, j])
    replay_shown[i][j] = -1;
  last_seq = r_seq;
  last_beat = r_beat;
  while (replay_watch) begin
    @(posedge clk);
    if (r_seq != last_seq || r_beat != last_beat) begin
      last_seq = r_seq;
      last_beat = r_beat;
      req = r_seq - replay_base_seq;
      if (req >= 0 && req < 8 && r_beat >= 0 && r_beat < 8)
        replay_shown[req][r_beat] = cyc;
    end
  end
endtask

task automatic replay_watched();
  replay_base_seq = model.seq_next;
  replay_watch = 1;
  fork
    watch_replay();
  join_none
  replay_trace();
endtask

// one-beat reads of one ID, all returned while release is disabled, leave on R in
// consecutive cycles once it is enabled
task automatic one_beat_stream(input int len);
  int id;
  int seq;
  int first;
  longint previous;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  ctrl_write(2'b01);
  id = rng_seq.below(256);
  for (int i = 0; i < 8; i++) begin
    issue(id, len, seq);
    if (i == 0)
      first = seq;
    return_all(seq);
  end
  wait_scripts();
  tick(12);
  replay_base_seq = first;
  replay_watch = 1;
  fork
    watch_replay();
  join_none
  ctrl_write(2'b11);
  wait_released(first + 7, "one-beat stream");
  tick(2);
  replay_watch = 0;
  previous = -1;
  for (int i = 0; i < 8; i++)
    for (int b = 0; b <= len; b++) begin
      if (replay_shown[i][b] < 0)
        fail($sformatf("one-beat stream: beat %0d of read %0d of ID %0d not seen on R", b, i, id));
      if (previous >= 0 && replay_shown[i][b] - previous != 1)
        fail($sformatf("one-beat stream: beat %0d of read %0d of ID %0d left %0d cycles after the beat before, expected 1",
                       b, i, id, replay_shown[i][b] - previous));
      previous = replay_shown[i][b];
    end
  $display("rrob_tb: one-beat stream: eight reads of ID %0d in consecutive cycles", id);
  ret_gen = 1;
endtask

task automatic check_tags(input string what, input int expected [$]);
  foreach (expected[i])
    if (model.tag[trace_seq(i) % POOL] != expected[i])
      fail($sformatf("bench fault: %s: read %0d got tag %0d, expected %0d", what, i,
                     model.tag[trace_seq(i) % POOL], expected[i]));
endtask

// pipeline-refresh: A retires with B and C behind it, and B's one beat follows A at once
// while the copy behind B is refreshed, without C dropping out of the list or D overtaking it
task automatic refresh_trace();
  int id;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  id = rng_seq.below(256);
  trace_ar(2, 0, id, 0);
  trace_ar(6, 1, id, 0);
  trace_ar(10, 2, id, 0);
  trace_ret(12, 0, 0);
  trace_ret(13, 1, 0);
  trace_ar(17, 3, id, 0);
  trace_ret(22, 3, 0);
  trace_ret(40, 2, 0);
  replay_watched();
  check_tags("refresh trace", '{0, 1, 2, 0});
  wait_released(trace_seq(3), "refresh trace");
  tick(2);
  replay_watch = 0;

  // B is returned in the cycle after A, so its queue is granted in consecutive cycles
  if (replay_shown[1][0] - replay_shown[0][0] != 1)
    fail($sformatf("refresh trace: B left %0d cycles after A, expected 1",
                   replay_shown[1][0] - replay_shown[0][0]));
  $display("rrob_tb: refresh trace: B in the cycle after A, D behind C");
  ret_gen = 1;
endtask

// pipeline-lookup: the first beat of the request of cycle 18 is checked in the cycle in which
// the copy behind the new head is refreshed, and only the refresh lookup sees it
task automatic lookup_trace();
  int id;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  id = rng_seq.below(256);
  trace_ar(2, 0, id, 0);
  trace_ar(6, 1, id, 0);
  trace_ret(8, 0, 0);
  trace_ar(10, 2, id, 0);
  trace_ret(13, 1, 0);
  trace_ar(14, 3, id, 0);
  trace_ar(18, 4, id, 1);
  trace_ret(21, 2, 0);
  trace_ret(23, 4, 0);
  trace_ar(26, 5, id, 1);
  trace_ret(30, 4, 1);
  trace_ret(31, 5, 0);
  trace_ret(32, 3, 0);
  trace_ret(35, 5, 1);
  replay_trace();
  check_tags("lookup trace", '{0, 1, 0, 2, 1, 0});
  wait_released(trace_seq(5), "lookup trace");
  $display("rrob_tb: lookup trace: all six reads released");
  ret_gen = 1;
endtask

// pipeline-bank: the second beat of E in slot 1 must be held while the return to slot 9, in
// its bank, is written. A read of six beats holds chunks 1 to 3, so F lands on slots 8 and 9.
task automatic bank_trace();
  int qa;
  int qh;
  int qp;
  int holder_a;
  int holder_b;
  int blocked;
  drain(3000);
  ret_gen = 0;
  ar_gen = 0;
  qa = rng_seq.below(num_queues);
  qh = (qa + 1) % num_queues;
  qp = (qa + 2) % num_queues;
  issue(id_for_queue(qh, 0), 0, holder_a);
  issue(id_for_queue(qp, 0), 5, blocked);
  issue(id_for_queue(qh, 0), 0, holder_b);
  return_all(holder_a);
  return_all(holder_b);
  wait_scripts();
  wait_released(holder_b, "bank trace holders");
  wait_r_idle();

  trace_ar(2, 0, id_for_queue(qa, 0), 1);
  trace_ar(6, 1, id_for_queue(qa, 0), 1);
  trace_ret(8, 0, 1);
  trace_ret(9, 0, 0);
  trace_ret(11, 1, 1);
  replay_watched();
  check_tags("bank trace", '{0, 4});
  wait_released(trace_seq(0), "bank trace");
  tick(2);
  replay_watch = 0;

  // the one-cycle hold shows that the replay meets the model's cycles at full size
  if (replay_shown[0][1] - replay_shown[0][0] != 2)
    fail($sformatf("bench fault: bank trace: slot 1 left %0d cycles after slot 0, expected 2",
                   replay_shown[0][1] - replay_shown[0][0]));
  $display("rrob_tb: bank trace: slot 1 held for the write to slot 9");
  return_all(trace_seq(1));
  return_all(blocked);
  wait_scripts();
  wait_released(trace_seq(1), "bank trace");
  wait_released(blocked, "bank trace");
  ret_gen = 1;
endtask

task automatic model_traces();
  refresh_trace();
  lookup_trace();
  bank_trace();
endtask

task automatic test_traces();
  ctrl_write(2'b11);
  rready_mode = READY_ALWAYS;
  cmdready_mode = READY_ALWAYS;
  ret_err_rate = 0;
  model_traces();
  drain(3000);
endtask

// command timing after cmd_ready stalls

// cmd_ready is held low for length edges, lead cycles into a stream of ARs every gap cycles
// that goes on past the rise; a lone AR follows once every command has left
task automatic stall_round(input int length, input int lead, input int gap);
  int base;
  int count;
  int fresh;
  int seq;
  drain(3000);
  ar_gen = 0;
  ret_gen = 1;
  len_mode = LEN_UNIFORM;
  id_base = 0;
  id_count = 256;
  base = model.seq_next;
  count = 0;
  for (int i = 0; i < lead + length + 12; i++) begin
    if (i % gap == 0) begin
      ar_script.push_back(random_ar());
      count++;
    end
    if (i == lead)
      cmdready_hold = 1;
    if (i == lead + length)
      cmdready_hold = 0;
    @(posedge clk);
  end
  wait_commands(base, count, $sformatf("stall of %0d edges", length));

  fresh = stall_fresh;
  issue(rng_ar.below(256), rng_ar.below(8), seq);
  if (stall_fresh != fresh + 1)
    fail($sformatf("bench fault: stall of %0d edges: the lone AR after it was not timed", length));
endtask

task automatic command_stalls();
  int lengths [$] = '{1, 2, 3, 5, 8, 40};
  int leads [$] = '{0, 1, 3, 6};
  int gaps [$] = '{1, 2, 5};
  int waited;
  int held;
  rready_mode = READY_ALWAYS;
  cmdready_mode = READY_ALWAYS;
  foreach (lengths[i]) begin
    waited = stall_waited;
    held = stall_held;
    stall_lat_worst = 0;
    foreach (leads[j])
      foreach (gaps[k])
        stall_round(lengths[i], leads[j], gaps[k]);
    if (stall_waited == waited)
      fail($sformatf("bench fault: no command waited through a stall of %0d edges", lengths[i]));
    $display("rrob_tb: stall of %2d edges: %3d commands waited, worst latency after the rise %0d, %0d later than the command order requires",
             lengths[i], stall_waited - waited, stall_lat_worst, stall_held - held);
  end
endtask

task automatic test_stall();
  ctrl_write(2'b11);
  ret_err_rate = 0;
  command_stalls();
  drain(3000);
endtask

// bring-up: intake stays off from a main reset until CTRL is written

// With clk at 900 MHz the first AR, offered at every edge, is accepted this many cycles before
// the first clk edge at which reg_ack of the CTRL write is high. Intake starts two edges after
// the write is carried out, while the acknowledge is still crossing back to reg_clk.
localparam int BOOT_LEAD_MIN = 22;
localparam int BOOT_LEAD_MAX = 23;

int boot_lead_low = 1 << 30;
int boot_lead_high = -1 << 30;
int boot_rounds = 0;

task automatic boot_reset(input bit both);
  if (both)
    fork
      main_reset(rng_seq.range(5, 90) / 100.0, real'(rng_seq.range(0, 80)) / 10.0);
      reg_reset(rng_seq.range(5, 90) / 100.0, real'(rng_seq.range(0, 80)) / 10.0);
    join
  else
    main_reset(rng_seq.range(5, 90) / 100.0, 0.0);
endtask

// ARs wait at every edge from the reset on, none is accepted before the CTRL write, and the
// first is then timed against the write's reg_ack
task automatic boot_intake(input string what, input int quiet);
  logic [31:0] value;
  int          lead;
  int          waited;

  for (int i = 0; i < quiet; i++) begin
    @(posedge clk);
    if (model.seq_next != 0)
      fail($sformatf("%s: AR accepted at edge %0d after rst_n rose, before the CTRL write", what,
                     since_rst - int'(cyc - model.accept_cycle[0])));
    if (axi_arvalid !== 1'b1)
      fail($sformatf("bench fault: %s: no AR offered %0d cycles after the reset", what, i));
  end
  reg_read(9'h000, value);
  reg_read(9'h001, value);
  for (int a = 5; a <= 7; a++)
    reg_read(9'(a), value);
  if (model.seq_next != 0 || axi_arvalid !== 1'b1)
    fail($sformatf("%s: %0d ARs accepted before the CTRL write, AR waiting %b", what, model.seq_next,
                   axi_arvalid));

  ack_cycle = -1;
  ctrl_write(2'b11);
  waited = 0;
  while (model.seq_next == 0) begin
    @(posedge clk);
    waited++;
    if (waited > 100)
      fail($sformatf("%s: no AR accepted 100 cycles after the CTRL write", what));
  end
  if (ack_cycle < 0)
    fail($sformatf("bench fault: %s: reg_ack of the CTRL write was not seen", what));
  lead = int'(ack_cycle - model.accept_cycle[0]);
  $display("rrob_tb: %s: first AR accepted %0d cycles before reg_ack of the CTRL write", what, lead);

  // the figures hold for clk at 900 MHz; at other rates only the order is checked
  if (lead < 0 || (period_ps == 1111 && (lead < BOOT_LEAD_MIN || lead > BOOT_LEAD_MAX)))
    fail($sformatf("%s: first AR accepted at edge %0d and reg_ack of the CTRL write first high at edge %0d, %0d cycles apart, expected %0d to %0d",
                   what, model.accept_cycle[0], ack_cycle, lead, BOOT_LEAD_MIN, BOOT_LEAD_MAX));
  if (lead < boot_lead_low)
    boot_lead_low = lead;
  if (lead > boot_lead_high)
    boot_lead_high = lead;
  boot_rounds++;
endtask

// kinds: 0 rst_n alone with the block idle, 1 both resets with the block idle, 2 rst_n alone in
// traffic. In the idle cases the ARs start while rst_n is low.
task automatic boot_round(input int kind, input int quiet);
  string what;
  what = (kind == 0) ? "rst_n alone" : (kind == 1) ? "both resets" : "rst_n in traffic";
  if (kind < 2) begin
    drain(3000);
    fork
      boot_reset(kind == 1);
      begin
        wait (rst_n === 1'b0);
        random_traffic(100, 90);
      end
    join
  end else begin
    random_traffic(80, 90);
    rready_mode = READY_TOGGLE;
    cmdready_mode = READY_TOGGLE;
    tick(rng_seq.range(200, 600));
    ar_rate = 100;
    boot_reset(0);
  end
  boot_intake(what, quiet);
  rready_mode = READY_ALWAYS;
  cmdready_mode = READY_ALWAYS;
  tick(rng_seq.range(100, 300));
endtask

task automatic test_boot_main();
  ctrl_write(2'b11);
  for (int round = 0; round < 3; round++) begin
    random_traffic(60, 90);
    tick(rng_seq.range(100, 300));
    boot_round(0, rng_seq.range(20, 300));
  end
  drain(3000);
endtask

task automatic test_boot_both();
  ctrl_write(2'b11);
  for (int round = 0; round < 3; round++) begin
    random_traffic(60, 90);
    tick(rng_seq.range(100, 300));
    boot_round(1, rng_seq.range(20, 300));
  end
  drain(3000);
endtask

task automatic test_boot_midtraffic();
  ctrl_write(2'b11);
  for (int round = 0; round < 3; round++)
    boot_round(2, rng_seq.range(20, 300));
  drain(3000);
endtask

// a QMAP write of the bring-up sequence, which must be applied
task automatic boot_qmap_write(input int id, input int queue);
  logic [31:0] rdata;
  logic        error;
  bit          done;
  reg_access(1'b1, 9'h100 + 9'(id), (rng_seq.next32() & 32'hFFFF_FFC0) | 32'(queue), 1'b0, rdata, error, done);
  if (!done || error !== 1'b0 || rdata !== '0)
    fail($sformatf("QMAP[%0d] write after the reset refused, before the CTRL write (reg_error %b, reg_rdata %h)",
                   id, error, rdata));
endtask

// QMAP written as the first access after the reset, with intake still off. Y joins the queue
// of X, and V leaves the queue of U; the releases then show the new map in use.
task automatic test_boot_qmap();
  int          q;
  int          id_x;
  int          id_y;
  int          id_u;
  int          id_v;
  int          seq_x;
  int          seq_y;
  int          seq_u;
  int          seq_v;
  logic [31:0] value;

  for (int round = 0; round < 2; round++) begin
    drain(3000);
    ret_gen = 0;
    boot_reset(round == 1);

    // the first access whose outcome the main reset leaves defined, once the bench is sure
    // that the block is empty, which takes longer with a slow clk
    while (reg_edges - rst_rise_reg_edges < 3 || reg_rst_n !== 1'b1 || cyc - intake_since <= 8)
      @(posedge reg_clk);
    q = rng_seq.below(num_queues);
    id_x = id_for_queue(q, 0);
    id_y = id_for_queue((q + 1) % num_queues, 0);
    id_u = id_for_queue((q + 2) % num_queues, 0);
    id_v = id_for_queue((q + 2) % num_queues, 1);
    if (!model.empty_sure(cyc) || intake_state != OFF)
      fail("bench fault: boot_qmap: the block is not surely empty with intake off after the reset");
    boot_qmap_write(id_y, q);
    boot_qmap_write(id_v, (q + 3) % num_queues);
    reg_read(9'h100 + 9'(id_y), value);
    reg_read(9'h100 + 9'(id_v), value);
    reg_error_access(1'b0, 9'h002, '0);
    reg_read(9'h000, value);
    ctrl_write(2'b11);

    issue(id_x, rng_ar.below(8), seq_x);
    issue(id_y, rng_ar.below(8), seq_y);
    return_all(seq_y);
    wait_scripts();
    tick(40);
    return_all(seq_x);
    wait_scripts();
    wait_released(seq_y, "ID moved into a queue after the reset");

    issue(id_u, rng_ar.below(8), seq_u);
    issue(id_v, rng_ar.below(8), seq_v);
    return_all(seq_v);
    wait_scripts();
    wait_released(seq_v, "ID moved out of a queue after the reset");
    return_all(seq_u);
    wait_scripts();
    wait_released(seq_u, "ID moved out of a queue after the reset");
    ret_gen = 1;
  end
  drain(3000);
endtask

// The rounds span more than 11 us, in which the reg_clk edges drift once through the clk period,
// so the CTRL writes meet clk at phases spread over it. A requester that waits for reg_ack has
// its first AR accepted at once.
task automatic test_boot_latency();
  int offered;
  int waited;

  ctrl_write(2'b11);
  for (int round = 0; round < 12; round++)
    boot_round(round % 3, rng_seq.range(800, 1000));

  drain(3000);
  boot_reset(0);
  tick(rng_seq.range(20, 300));
  ack_cycle = -1;
  ctrl_write(2'b11);
  if (ack_cycle < 0 || !arready_at_ack)
    fail("axi_arready low at the first clk edge at which reg_ack of the CTRL write was high");
  @(posedge clk);
  offered = int'(cyc) + 1;
  ar_script.push_back(random_ar());
  waited = 0;
  while (model.seq_next == 0) begin
    @(posedge clk);
    waited++;
    if (waited > 100)
      fail("AR offered after reg_ack of the CTRL write not accepted in 100 cycles");
  end
  if (model.accept_cycle[0] != offered)
    fail($sformatf("AR offered after reg_ack of the CTRL write waited %0d cycles",
                   model.accept_cycle[0] - offered));
  drain(3000);
  $display("rrob_tb: first AR %0d to %0d cycles before reg_ack of the CTRL write, %0d main resets",
           boot_lead_low, boot_lead_high, boot_rounds);
endtask

task automatic boot_tests();
  test_boot_main();
  test_boot_both();
  test_boot_midtraffic();
  test_boot_qmap();
  test_boot_latency();
endtask

task automatic test_directed();
  ctrl_write(2'b11);
  rready_mode = READY_ALWAYS;
  cmdready_mode = READY_ALWAYS;
  ret_err_rate = 0;
  for (int pad = 0; pad < 2; pad++)
    for (int offset = 1; offset <= 4; offset++)
      late_duplicate(offset, pad);
  for (int variant = 0; variant < 4; variant++)
    head_beat_bank(variant);
  for (int b_cycle = 6; b_cycle <= 11; b_cycle++) begin
    append_at_retire(b_cycle, 0);
    append_at_retire(b_cycle, 1);
  end
  boundary_trace();
  model_traces();
  for (int spacing = 4; spacing <= 7; spacing++)
    reused_slots(spacing);
  credit_same_cycle();
  credit_while_waiting();
  chunk_after_first_beat();
  one_beat_behind(0);
  one_beat_behind(1);
  one_beat_stream(0);
  command_stalls();
  boot_tests();
  drain(3000);
  check_idle_registers();
  print_latency_figures();
endtask
