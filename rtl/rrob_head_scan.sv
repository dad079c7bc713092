module rrob_head_scan #(
  parameter int NUM_QUEUES = 32,
  parameter int QUEUE_BITS = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            release_enable,
  input  logic                            release_space,

  input  logic [511:0]                    valid_map,
  input  logic                            arrival_valid,
  input  logic [8:0]                      arrival_slot,
  input  logic [7:0]                      write_mask,

  input  logic                            link_valid,
  input  logic [QUEUE_BITS-1:0]           link_queue,
  input  logic [5:0]                      link_entry,
  input  logic [7:0]                      link_tag,
  input  logic [2:0]                      link_len,

  input  logic [NUM_QUEUES-1:0]           head_valid,
  input  logic [NUM_QUEUES-1:0][5:0]      head_entry,
  input  logic [NUM_QUEUES-1:0][5:0]      tail_entry,
  input  logic [5:0]                      refresh_entry,
  input  logic [7:0]                      refresh_tag,
  input  logic [2:0]                      refresh_len,
  output logic [NUM_QUEUES-1:0]           retire,
  output logic [NUM_QUEUES-1:0]           behind_valid,
  output logic [NUM_QUEUES-1:0][5:0]      behind_entry,
  output logic [NUM_QUEUES-1:0]           refresh,

  output logic                            release_grant,
  output logic                            read_valid,
  output logic [8:0]                      read_slot,

  output logic                            grant_valid,
  output logic [8:0]                      grant_slot,
  output logic [5:0]                      grant_entry,
  output logic                            grant_last,
  output logic                            grant_forward,

  output logic                            chunk_release,
  output logic [7:0]                      chunk_release_index,
  output logic                            entry_release,
  output logic [5:0]                      entry_release_index
);

  logic [NUM_QUEUES-1:0][8:0] slot_pointer;
  logic [NUM_QUEUES-1:0][8:0] lookup_candidate;
  logic [NUM_QUEUES-1:0]      lookup_unwritten;
  logic [NUM_QUEUES-1:0]      current_forward;
  logic [NUM_QUEUES-1:0]      last_beat;
  logic [NUM_QUEUES-1:0]      eligible;
  logic [NUM_QUEUES-1:0]      grant;
  logic [NUM_QUEUES-1:0]      last_grant;
  logic                       grant_lookup_result;

  // per-queue head state
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic       append;
    logic       load_head;
    logic       match_current;
    logic       match_next;
    logic       current_now;
    logic       next_now;
    logic       queue_clock;

    logic [8:0] pointer;
    logic [8:0] following;
    logic [2:0] remaining;
    logic       current;
    logic       forward;
    logic       following_valid;
    logic       pending;
    logic       behind;
    logic [5:0] behind_id;
    logic [7:0] behind_tag;
    logic [2:0] behind_len;
    logic       beyond;
    logic [5:0] beyond_id;
    logic [7:0] beyond_tag;
    logic [2:0] beyond_len;

    logic       beyond_now;
    logic [5:0] beyond_now_id;
    logic [7:0] beyond_now_tag;
    logic [2:0] beyond_now_len;
    logic       tail_is_beyond;

    logic       retiring;
    logic       hold_behind;
    logic [7:0] hold_behind_tag;
    logic       hold_beyond;
    logic       behind_load;
    logic       beyond_load;
    logic       behind_clock;
    logic       beyond_clock;

    logic [8:0] hold_pointer;
    logic [8:0] hold_following;
    logic [2:0] hold_remaining;
    logic       hold_current;
    logic       hold_forward;
    logic       hold_following_valid;

    logic [8:0] grant_pointer;
    logic [8:0] grant_following;
    logic [2:0] grant_remaining;
    logic       grant_current;
    logic       grant_forward_next;
    logic       grant_behind;
    logic       grant_beyond;
    logic       grant_refresh;
    logic [8:0] grant_lookup;
    logic       grant_fresh;

    assign append = link_valid & (link_queue == QUEUE_BITS'(q));
    assign load_head = append & ~head_valid[q];
    assign match_current = arrival_valid & (arrival_slot == pointer);
    assign match_next = arrival_valid & (arrival_slot == following);
    assign current_now = current | match_current;

    // the slot after the current one was looked up in the shared port if its pointer just moved
    assign next_now = (last_grant[q] ? grant_lookup_result : following_valid) | match_next;

    // the third request, which is read from the table in the cycle after a refresh was asked for
    assign beyond_now = beyond | pending;
    assign beyond_now_id = pending ? refresh_entry : beyond_id;
    assign beyond_now_tag = pending ? refresh_tag : beyond_tag;
    assign beyond_now_len = pending ? refresh_len : beyond_len;
    assign tail_is_beyond = tail_entry[q] == beyond_now_id;

    // copies of the two requests behind the head, when this queue retires nothing
    always_comb begin
      hold_behind = behind;
      hold_behind_tag = behind_tag;
      hold_beyond = beyond_now;
      if (load_head) begin
        hold_behind = 1'b0;
        hold_beyond = 1'b0;
      end else if (append & ~behind) begin
        hold_behind = 1'b1;
        hold_behind_tag = link_tag;
      end else if (append & ~beyond_now) begin
        hold_beyond = 1'b1;
      end
    end

    // next state without a grant
    always_comb begin
      if (load_head) begin
        hold_pointer = {link_tag, 1'b0};
        hold_following = {link_tag, 1'b1};
        hold_remaining = link_len;
        hold_current = 1'b0;
        hold_forward = 1'b0;
        hold_following_valid = 1'b0;
      end else begin
        hold_pointer = pointer;
        hold_remaining = remaining;
        hold_current = current_now;
        hold_forward = match_current;
        if (append & ~behind & last_beat[q]) begin
          hold_following = {link_tag, 1'b0};
          hold_following_valid = 1'b0;
        end else begin
          hold_following = following;
          hold_following_valid = next_now;
        end
      end
    end

    // next state with a grant, where the new following slot's valid bit comes from the shared
    // lookup in the next cycle
    always_comb begin
      grant_behind = hold_behind;
      grant_beyond = hold_beyond;
      grant_refresh = 1'b0;
      if (last_beat[q] & ~behind) begin
        grant_pointer = {link_tag, 1'b0};
        grant_following = {link_tag, 1'b1};
        grant_remaining = link_len;
        grant_current = 1'b0;
        grant_forward_next = 1'b0;
        grant_behind = 1'b0;
        grant_beyond = 1'b0;
      end else if (last_beat[q]) begin
        grant_pointer = following;
        grant_remaining = behind_len;
        grant_current = next_now;
        grant_forward_next = match_next;
        if (behind_len != 3'd0) begin
          grant_following = following + 9'd1;
        end else if (beyond_now) begin
          grant_following = {beyond_now_tag, 1'b0};
        end else begin
          grant_following = {link_tag, 1'b0};
        end
        if (beyond_now) begin
          grant_behind = 1'b1;
          grant_beyond = append & tail_is_beyond;
          grant_refresh = ~tail_is_beyond;
        end else begin
          grant_behind = append;
          grant_beyond = 1'b0;
        end
      end else begin
        grant_pointer = following;
        grant_remaining = remaining - 3'd1;
        grant_current = next_now;
        grant_forward_next = match_next;
        if (remaining != 3'd1) begin
          grant_following = following + 9'd1;
        end else begin
          grant_following = {hold_behind_tag, 1'b0};
        end
      end
    end

    // slot to look up after a grant
    // a slot of a request allocated this cycle is known to be unwritten, which keeps the
    // allocator's tag out of the lookup
    always_comb begin
      grant_lookup = following + 9'd1;
      grant_fresh = 1'b0;
      if (last_beat[q]) begin
        if (behind_len == 3'd0) begin
          grant_lookup = {beyond_now_tag, 1'b0};
        end
        grant_fresh = ~behind | ((behind_len == 3'd0) & ~beyond_now);
      end else if (remaining == 3'd1) begin
        grant_lookup = {behind_tag, 1'b0};
        grant_fresh = ~behind;
      end
    end

    rrob_clock_gate u_gate (
      .clk         (clk),
      .enable      (append | grant[q] | pending),
      .test_enable (test_enable),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (grant[q]) begin
        pointer <= grant_pointer;
        following <= grant_following;
        remaining <= grant_remaining;
      end else begin
        pointer <= hold_pointer;
        following <= hold_following;
        remaining <= hold_remaining;
      end
      if (retiring) begin
        behind <= grant_behind;
        beyond <= grant_beyond;
      end else begin
        behind <= hold_behind;
        beyond <= hold_beyond;
      end
    end

    // The copies' fields have clocks of their own and load only when a copy takes a new
    // request. A load into a copy that is not valid, or that a refresh replaces in the next
    // cycle, is of no account.
    assign retiring = grant[q] & last_beat[q];
    assign behind_load = retiring | (append & ~behind);
    assign beyond_load = pending | (append & (~beyond | retiring));

    rrob_clock_gate u_behind_gate (
      .clk         (clk),
      .enable      (behind_load),
      .test_enable (test_enable),
      .gated_clk   (behind_clock)
    );

    rrob_clock_gate u_beyond_gate (
      .clk         (clk),
      .enable      (beyond_load),
      .test_enable (test_enable),
      .gated_clk   (beyond_clock)
    );

    always_ff @(posedge behind_clock) begin
      if (retiring & beyond_now) begin
        behind_id <= beyond_now_id;
        behind_tag <= beyond_now_tag;
        behind_len <= beyond_now_len;
      end else begin
        behind_id <= link_entry;
        behind_tag <= link_tag;
        behind_len <= link_len;
      end
    end

    always_ff @(posedge beyond_clock) begin
      if (pending & ~retiring) begin
        beyond_id <= refresh_entry;
        beyond_tag <= refresh_tag;
        beyond_len <= refresh_len;
      end else begin
        beyond_id <= link_entry;
        beyond_tag <= link_tag;
        beyond_len <= link_len;
      end
    end

    // a retirement with two or more requests behind the new head reads the one after the
    // next copy from the table in the next cycle
    always_ff @(posedge clk) begin
      pending <= retiring & grant_refresh;
      if (grant[q]) begin
        current <= grant_current;
        forward <= grant_forward_next;
        following_valid <= 1'b0;
      end else begin
        current <= hold_current;
        forward <= hold_forward;
        following_valid <= hold_following_valid;
      end
    end

    assign slot_pointer[q] = pointer;
    assign lookup_candidate[q] = grant_lookup;
    assign lookup_unwritten[q] = grant_fresh;
    assign current_forward[q] = forward;
    assign last_beat[q] = remaining == 3'd0;
    assign refresh[q] = pending;
    assign behind_valid[q] = behind;
    assign behind_entry[q] = behind_id;
    assign retire[q] = retiring;

    // a beat still in the write-data register is forwarded, so a write to its bank does not hold it
    assign eligible[q] = head_valid[q] & current
                       & ~(write_mask[pointer[2:0]] & ~forward);

    refresh_behind_not_tail: assert property (@(posedge clk) disable iff (!rst_n)
      pending |-> behind & (tail_entry[q] != behind_id));
  end

  // round-robin release arbiter
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] upper_prefix;
  logic [NUM_QUEUES-1:0] request_prefix;
  logic [NUM_QUEUES-1:0] grant_prefix;
  logic [NUM_QUEUES-1:0] rotate_mask;

  assign request = eligible & {NUM_QUEUES{release_enable & release_space}};
  assign upper = request & rotate_mask;

  always_comb begin
    upper_prefix = upper;
    request_prefix = request;
    for (int step = 1; step < NUM_QUEUES; step = step * 2) begin
      upper_prefix = upper_prefix | (upper_prefix << step);
      request_prefix = request_prefix | (request_prefix << step);
    end
  end

  assign grant = (|upper) ? (upper & ~(upper_prefix << 1)) : (request & ~(request_prefix << 1));
  assign release_grant = |grant;

  always_comb begin
    grant_prefix = grant;
    for (int step = 1; step < NUM_QUEUES; step = step * 2) begin
      grant_prefix = grant_prefix | (grant_prefix << step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= '0;
      last_grant <= '0;
    end else begin
      if (release_grant) begin
        rotate_mask <= grant_prefix << 1;
      end
      last_grant <= grant;
    end
  end

  // granted beat
  logic [8:0] selected_slot;
  logic [5:0] selected_entry;
  logic       selected_last;
  logic       selected_forward;
  logic [8:0] selected_lookup;
  logic       selected_unwritten;

  always_comb begin
    selected_slot = 9'd0;
    selected_entry = 6'd0;
    selected_last = 1'b0;
    selected_forward = 1'b0;
    selected_lookup = 9'd0;
    selected_unwritten = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (grant[q]) begin
        selected_lookup = selected_lookup | lookup_candidate[q];
        selected_unwritten = selected_unwritten | lookup_unwritten[q];
        selected_slot = selected_slot | slot_pointer[q];
        selected_entry = selected_entry | head_entry[q];
        selected_last = selected_last | last_beat[q];
        selected_forward = selected_forward | current_forward[q];
      end
    end
  end

  assign read_valid = release_grant & ~selected_forward;
  assign read_slot = selected_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= release_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (release_grant) begin
      grant_slot <= selected_slot;
      grant_entry <= selected_entry;
      grant_last <= selected_last;
      grant_forward <= selected_forward;
    end
  end

  // shared valid lookup for the pointers that moved at the last edge
  // the slots are registered at that edge to keep the one-hot select out of the lookup path
  logic [8:0] grant_lookup_slot;
  logic       grant_lookup_unwritten;

  always_ff @(posedge clk) begin
    if (release_grant) begin
      grant_lookup_slot <= selected_lookup;
      grant_lookup_unwritten <= selected_unwritten;
    end
  end

  assign grant_lookup_result = valid_map[grant_lookup_slot] & ~grant_lookup_unwritten;

  // the chunk is freed after the read of its last beat
  assign chunk_release = grant_valid & (grant_slot[0] | grant_last);
  assign chunk_release_index = grant_slot[8:1];
  assign entry_release = grant_valid & grant_last;
  assign entry_release_index = grant_entry;

  single_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);
  single_refresh: assert property (@(posedge clk) disable iff (!rst_n) (refresh & (refresh - 1'b1)) == '0);

endmodule
