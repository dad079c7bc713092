`timescale 1ns/1ps

package rrob_ref_pkg;

  localparam int POOL = 4096;
  localparam int HIST = 16;

  typedef enum int {
    RET_STORED,
    RET_DROP_FREE,
    RET_DROP_DUP,
    RET_UNCLEAR
  } ret_kind_e;

  // Reference model of rrob at its ports. Internal timing is not modelled:
  // wherever the specification leaves a moment open (allocation, grant, chunk
  // free, counter update) the model keeps the earliest and latest state that
  // the ports allow, and the scoreboard accepts anything between them.
  class rrob_ref;

    int        num_queues;
    string     fault;

    // requests, by sequence number modulo POOL
    int         seq_next;
    int         live_count;
    bit         live         [POOL];
    bit [7:0]   id           [POOL];
    bit [33:0]  addr         [POOL];
    int         beats        [POOL];
    int         chunks       [POOL];
    int         queue        [POOL];
    int         tag          [POOL];
    bit         cmd_seen     [POOL];
    bit         cmd_taken    [POOL];
    longint     accept_cycle [POOL];
    bit [7:0]   returned     [POOL];
    bit [7:0]   error_beat   [POOL];
    bit [255:0] data         [POOL][8];
    int         grantable    [POOL];
    longint     grantable_at [POOL][8];
    int         presented    [POOL];

    // queues in acceptance order; front is the first request with a beat
    // that cannot have been granted yet
    int         order        [64][$];
    int         front        [64];
    int         waiting      [$];
    int         id_live      [256];
    int         id_queue     [256];

    // chunk map: owner is -1 once the chunk is certainly free
    int         owner        [256];
    bit         maybe_free   [256];
    longint     free_cycle   [256];

    longint     last_accept_cycle;
    longint     last_free_drop_cycle;

    // occupancy, as lower and upper bounds
    int n_accepted;
    int n_cmd_seen;
    int n_maybe_retired;
    int n_retired;
    int n_done;
    int c_accepted;
    int c_cmd_seen;
    int c_maybe_freed;
    int c_freed;
    int b_stored;
    int b_grantable;
    int b_presented;
    int hist_stored   [HIST];
    int hist_accepted [HIST];
    int hist_done     [HIST];

    // registers
    bit [1:0]  ctrl;
    bit [2:0]  error_bits;
    bit [2:0]  error_maybe;
    bit        slot_valid;
    bit        slot_stale;
    bit [8:0]  slot_first;
    bit [15:0] dropped;
    bit        slot_unknown;
    bit [5:0]  qmap [256];

    // a return sampled before the command of the request that owns its slot:
    // it is either stored, and the request's own return to that slot is then
    // dropped, or dropped as free, and the own return stored
    bit         alt_on;
    int         alt_k;
    int         alt_b;
    bit [255:0] alt_data;
    bit         alt_err;
    int         alt_outcome;
    bit         absorb_on;
    int         early_wait_k;

    function new(int queues);
      num_queues = queues;
      fault = "";
      reset(0);
    endfunction

    function void set_queues(int queues);
      num_queues = queues;
      for (int i = 0; i < 256; i++)
        qmap[i] = 6'(i % num_queues);
    endfunction

    function void reset(longint cycle);
      seq_next = 0;
      live_count = 0;
      for (int k = 0; k < POOL; k++) begin
        live[k] = 0;
        cmd_seen[k] = 0;
        cmd_taken[k] = 0;
        returned[k] = 0;
        grantable[k] = 0;
        presented[k] = 0;
        tag[k] = -1;
      end
      for (int q = 0; q < 64; q++) begin
        order[q].delete();
        front[q] = 0;
      end
      waiting.delete();
      for (int i = 0; i < 256; i++) begin
        id_live[i] = 0;
        id_queue[i] = 0;
        owner[i] = -1;
        maybe_free[i] = 0;
        free_cycle[i] = cycle;
        qmap[i] = 6'(i % num_queues);
      end
      last_accept_cycle = cycle - 100;
      last_free_drop_cycle = cycle - 100;
      n_accepted = 0;
      n_cmd_seen = 0;
      n_maybe_retired = 0;
      n_retired = 0;
      n_done = 0;
      c_accepted = 0;
      c_cmd_seen = 0;
      c_maybe_freed = 0;
      c_freed = 0;
      b_stored = 0;
      b_grantable = 0;
      b_presented = 0;
      for (int h = 0; h < HIST; h++) begin
        hist_stored[h] = 0;
        hist_accepted[h] = 0;
        hist_done[h] = 0;
      end
      ctrl = 2'b10;
      error_bits = 0;
      error_maybe = 0;
      slot_valid = 0;
      slot_stale = 0;
      slot_first = 0;
      slot_unknown = 0;
      dropped = 0;
      alt_on = 0;
      alt_outcome = 0;
      absorb_on = 0;
      early_wait_k = -1;
    endfunction

    static function int hist_index(longint cycle);
      return int'(cycle & longint'(HIST - 1));
    endfunction

    function int seq_slot(int seq);
      return seq % POOL;
    endfunction

    // intake

    function int accept(bit [7:0] arid, bit [33:0] araddr, bit [2:0] arlen, longint cycle);
      int seq;
      int k;
      int q;
      seq = seq_next;
      k = seq % POOL;
      if (live[k]) begin
        fault = "request pool of the model overflowed";
        return -1;
      end
      seq_next++;
      q = qmap[arid];
      live[k] = 1;
      id[k] = arid;
      addr[k] = araddr;
      beats[k] = int'(arlen) + 1;
      chunks[k] = (int'(arlen) + 2) / 2;
      queue[k] = q;
      tag[k] = -1;
      cmd_seen[k] = 0;
      cmd_taken[k] = 0;
      accept_cycle[k] = cycle;
      returned[k] = 0;
      error_beat[k] = 0;
      grantable[k] = 0;
      presented[k] = 0;
      order[q].push_back(seq);
      id_live[arid]++;
      id_queue[arid] = q;
      waiting.push_back(seq);
      n_accepted++;
      c_accepted += chunks[k];
      live_count++;
      if (cycle - last_free_drop_cycle < 8)
        fault = "an AR was accepted within 8 cycles of a return to a free chunk";
      last_accept_cycle = cycle;
      return seq;
    endfunction

    // a command was offered; checks it against the oldest waiting request
    function string command(bit [7:0] cmdtag, bit [33:0] cmdaddr, bit [2:0] cmdlen,
                            longint cycle, output int seq);
      int k;
      int n;
      int t;
      bit all_free;
      seq = -1;
      if (waiting.size() == 0)
        return "command offered with no accepted request waiting for one";
      seq = waiting.pop_front();
      k = seq % POOL;
      t = int'(cmdtag);
      n = chunks[k];
      if (cmdaddr !== addr[k] || cmdlen !== 3'(beats[k] - 1))
        return $sformatf("command addr %h len %0d, expected addr %h len %0d (ID %0d)",
                         cmdaddr, cmdlen, addr[k], beats[k] - 1, id[k]);
      if (t + n > 256)
        return $sformatf("tag %0d for %0d chunks runs past chunk 255", t, n);
      for (int c = t; c < t + n; c++)
        if (owner[c] >= 0 && !maybe_free[c])
          return $sformatf("tag %0d: chunk %0d is still reserved by ID %0d tag %0d",
                           t, c, id[owner[c] % POOL], tag[owner[c] % POOL]);
      for (int start = 0; start < t && start + n <= 256; start++) begin
        all_free = 1;
        for (int c = start; c < start + n; c++)
          if (owner[c] >= 0 || free_cycle[c] >= accept_cycle[k])
            all_free = 0;
        if (all_free)
          return $sformatf("tag %0d for %0d chunks is not the first fit: chunks %0d to %0d were free",
                           t, n, start, start + n - 1);
      end
      for (int c = t; c < t + n; c++) begin
        if (owner[c] >= 0)
          c_freed++;
        owner[c] = seq;
        maybe_free[c] = 0;
      end
      tag[k] = t;
      cmd_seen[k] = 1;
      n_cmd_seen++;
      c_cmd_seen += n;
      if (early_wait_k == k) begin
        early_wait_k = -1;
        advance(queue[k], cycle);
      end
      return "";
    endfunction

    function void command_taken(int seq);
      cmd_taken[seq % POOL] = 1;
    endfunction

    // returns

    // ERROR_SLOT records the slot when both drop bits are clear, and is
    // unknown when an abandoned clear leaves that open
    function void record_slot(bit [8:0] slot);
      if (error_bits[1:0] == 0 && error_maybe[1:0] == 0) begin
        slot_valid = 1;
        slot_stale = 1;
        slot_first = slot;
        slot_unknown = 0;
      end else if ((error_bits[1:0] & ~error_maybe[1:0]) == 0) begin
        slot_unknown = 1;
      end
    endfunction

    function void drop(bit [8:0] slot, bit duplicate);
      record_slot(slot);
      error_bits |= duplicate ? 3'b010 : 3'b001;
      if (dropped != 16'hFFFF)
        dropped++;
    endfunction

    // a drop counted as RET_FREE or RET_DUP; a read of ERROR settles which
    function void drop_either(bit [8:0] slot);
      record_slot(slot);
      error_maybe[1:0] |= ~error_bits[1:0];
      if (dropped != 16'hFFFF)
        dropped++;
    endfunction

    // early return to beat of request seq, whose own return will carry
    // own_data and own_err; a beat past the request's length is only dropped
    function void ret_early(int seq, int beat, bit [8:0] slot, bit [255:0] beat_data, bit beat_error,
                            bit [255:0] own_data, bit own_err, longint cycle);
      int k;
      k = seq % POOL;
      drop_either(slot);
      if (beat >= beats[k])
        return;
      returned[k][beat] = 1;
      error_beat[k][beat] = beat_error;
      data[k][beat] = beat_data;
      b_stored++;
      alt_on = 1;
      alt_k = k;
      alt_b = beat;
      alt_data = own_data;
      alt_err = own_err;
      alt_outcome = 0;
      absorb_on = 1;
      if (cmd_seen[k])
        advance(queue[k], cycle);
      else
        early_wait_k = k;
    endfunction

    function void advance(int q, longint cycle);
      int s;
      int k;
      int b;
      while (front[q] < order[q].size()) begin
        s = order[q][front[q]];
        k = s % POOL;
        b = grantable[k];
        if (!returned[k][b])
          break;
        grantable[k] = b + 1;
        grantable_at[k][b] = cycle;
        b_grantable++;
        if (b % 2 == 1 || b == beats[k] - 1) begin
          maybe_free[tag[k] + b / 2] = 1;
          c_maybe_freed++;
        end
        if (grantable[k] == beats[k]) begin
          n_maybe_retired++;
          front[q]++;
        end
      end
    endfunction

    function ret_kind_e ret(bit [8:0] slot, bit [255:0] beat_data, bit beat_error, longint cycle);
      int c;
      int o;
      int k;
      int i;
      c = int'(slot >> 1);
      o = owner[c];
      if (o < 0) begin
        if (waiting.size() != 0 || cycle - last_accept_cycle < 8)
          return RET_UNCLEAR;
        drop(slot, 0);
        last_free_drop_cycle = cycle;
        return RET_DROP_FREE;
      end
      k = o % POOL;
      if (!cmd_taken[k] || maybe_free[c])
        return RET_UNCLEAR;
      i = int'(slot) - 2 * tag[k];
      if (absorb_on && k == alt_k && i == alt_b) begin
        absorb_on = 0;
        return RET_DROP_DUP;
      end
      if (i >= beats[k] || returned[k][i]) begin
        drop(slot, 1);
        return RET_DROP_DUP;
      end
      returned[k][i] = 1;
      error_beat[k][i] = beat_error;
      data[k][i] = beat_data;
      b_stored++;
      advance(queue[k], cycle);
      return RET_STORED;
    endfunction

    // release: a new beat shown on R, checked against the head of its queue

    function string present(bit [7:0] rid, bit [255:0] rdata, bit [1:0] rresp, bit rlast,
                            longint cycle, output int seq, output int beat);
      int q;
      int k;
      int b;
      int c;
      bit [255:0] expect_data;
      bit         expect_err;
      seq = -1;
      beat = -1;
      if (id_live[rid] == 0)
        return $sformatf("R beat with ID %0d, which has no request outstanding", rid);
      q = id_queue[rid];
      seq = order[q][0];
      k = seq % POOL;
      if (id[k] != rid)
        return $sformatf("R beat with ID %0d overtakes ID %0d at the head of queue %0d",
                         rid, id[k], q);
      b = presented[k];
      beat = b;
      if (b >= grantable[k])
        return $sformatf("ID %0d beat %0d (slot %0d) released before it was returned",
                         rid, b, 2 * tag[k] + b);
      expect_data = data[k][b];
      expect_err = error_beat[k][b];
      if (alt_on && k == alt_k && b == alt_b) begin
        alt_on = 0;
        alt_outcome = 2;
        if (rdata === alt_data && rresp === (alt_err ? 2'd2 : 2'd0)) begin
          expect_data = alt_data;
          expect_err = alt_err;
          alt_outcome = 1;
        end
      end
      if (rdata !== expect_data)
        return $sformatf("ID %0d beat %0d (slot %0d): data %h, expected %h",
                         rid, b, 2 * tag[k] + b, rdata, expect_data);
      if (rresp !== (expect_err ? 2'd2 : 2'd0))
        return $sformatf("ID %0d beat %0d (slot %0d): rresp %0d, expected %0d",
                         rid, b, 2 * tag[k] + b, rresp, expect_err ? 2 : 0);
      if (rlast !== (b == beats[k] - 1))
        return $sformatf("ID %0d beat %0d of %0d: rlast %0d", rid, b, beats[k], rlast);
      presented[k] = b + 1;
      b_presented++;
      if (b % 2 == 1 || b == beats[k] - 1) begin
        c = tag[k] + b / 2;
        if (owner[c] == seq) begin
          owner[c] = -1;
          maybe_free[c] = 0;
          free_cycle[c] = cycle;
          c_freed++;
        end
      end
      if (presented[k] == beats[k]) begin
        n_retired++;
        void'(order[q].pop_front());
        front[q]--;
        id_live[rid]--;
        live[k] = 0;
        live_count--;
      end
      return "";
    endfunction

    function void transferred(bit rlast);
      if (rlast)
        n_done++;
    endfunction

    function void tick(longint cycle);
      int h;
      h = hist_index(cycle);
      hist_stored[h] = b_stored;
      hist_accepted[h] = n_accepted;
      hist_done[h] = n_done;
    endfunction

    // occupancy registers and STATUS.EMPTY, as bounds at this cycle
    function void bounds(int reg_addr, longint cycle, output int low, output int high);
      low = 0;
      high = 0;
      case (reg_addr)
        1: begin
          low = (n_accepted == hist_done[hist_index(cycle - 4)]) ? 1 : 0;
          high = (hist_accepted[hist_index(cycle - 4)] > n_done) ? 0 : 1;
        end
        5: begin
          low = n_cmd_seen - n_maybe_retired;
          high = n_accepted - n_retired;
        end
        6: begin
          low = c_cmd_seen - c_maybe_freed;
          high = c_accepted - c_freed;
        end
        7: begin
          low = hist_stored[hist_index(cycle - 8)] - b_grantable;
          if (low < 0)
            low = 0;
          high = b_stored - b_presented;
        end
        default: ;
      endcase
    endfunction

    function bit empty_sure(longint cycle);
      int low;
      int high;
      bounds(1, cycle, low, high);
      return low == 1;
    endfunction

    // requests accepted and not yet possibly retired, for the credit check
    function int entries_held();
      return n_accepted - n_maybe_retired;
    endfunction

    function bit run_of_four_free();
      int run;
      run = 0;
      for (int c = 0; c < 256; c++) begin
        run = (owner[c] < 0) ? run + 1 : 0;
        if (run == 4)
          return 1;
      end
      return 0;
    endfunction

    // registers

    static function bit reg_bounded(bit [8:0] a);
      return a == 1 || a == 5 || a == 6 || a == 7;
    endfunction

    static function bit reg_mapped(bit [8:0] a);
      return a <= 8 || a >= 256;
    endfunction

    // expected read of a register that does not move with traffic timing
    function void read_expect(bit [8:0] a, output bit [31:0] value, output bit [31:0] mask,
                              output bit error);
      value = 0;
      mask = 32'hFFFF_FFFF;
      error = 0;
      if (a == 0) begin
        value[1:0] = ctrl;
      end else if (a == 2) begin
        value[2:0] = error_bits;
        mask[2:0] = ~error_maybe;
      end else if (a == 3) begin
        value[31] = slot_valid;
        value[8:0] = slot_first;
        if (slot_unknown)
          mask[8:0] = 0;
        if (!slot_valid && !slot_stale)
          value[8:0] = 0;
        if (error_maybe[1:0] != 0)
          mask[31] = 0;
      end else if (a == 4) begin
        value[15:0] = dropped;
      end else if (a == 8) begin
        value[5:0] = 6'(num_queues);
      end else if (a >= 256) begin
        value[5:0] = qmap[a - 256];
      end else if (!reg_mapped(a)) begin
        error = 1;
      end
    endfunction

    // a read of ERROR settles bits that an abandoned access left open
    function void read_settle(bit [8:0] a, bit [31:0] value);
      if (a == 2 && error_maybe != 0) begin
        error_bits = (error_bits & ~error_maybe) | (value[2:0] & error_maybe);
        error_maybe = 0;
      end
    endfunction

    // whether a write ends with reg_error; empty is STATUS.EMPTY when carried out
    function bit write_outcome(bit [8:0] a, bit [31:0] wdata, bit empty);
      if (a == 0 || a == 2)
        return 0;
      if (a >= 256)
        return ctrl[0] || !empty || int'(wdata[5:0]) >= num_queues;
      return 1;
    endfunction

    // a write, as carried out
    function bit write_apply(bit [8:0] a, bit [31:0] wdata, bit empty);
      if (a == 0) begin
        ctrl = wdata[1:0];
        return 0;
      end
      if (a == 2) begin
        error_bits &= ~wdata[2:0];
        error_maybe &= ~wdata[2:0];
        if (error_bits[1:0] == 0 && error_maybe[1:0] == 0)
          slot_valid = 0;
        return 0;
      end
      if (a >= 256) begin
        if (ctrl[0] || !empty || int'(wdata[5:0]) >= num_queues) begin
          error_bits[2] = 1;
          return 1;
        end
        qmap[a - 256] = wdata[5:0];
        return 0;
      end
      return 1;
    endfunction

    // an access abandoned by the register reset may or may not have acted
    function void write_maybe(bit [8:0] a, bit [31:0] wdata);
      bit [1:0] ctrl_before;
      bit [2:0] error_before;
      bit       refused;
      ctrl_before = ctrl;
      error_before = error_bits;
      if (a == 2) begin
        error_maybe |= error_bits & wdata[2:0];
        return;
      end
      if (a >= 256 && (ctrl[0] || int'(wdata[5:0]) >= num_queues)) begin
        if (!error_bits[2])
          error_maybe[2] = 1;
        return;
      end
      if (a == 0 && wdata[1:0] != ctrl)
        fault = "a CTRL write that changes it was abandoned; its effect is unknown";
      if (a >= 256 && int'(wdata[5:0]) != int'(qmap[a - 256]))
        fault = "a QMAP write that changes it was abandoned; its effect is unknown";
    endfunction

  endclass

endpackage
