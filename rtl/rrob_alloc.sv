module rrob_alloc #(
  parameter int QUEUE_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  axi_arvalid,
  input  logic [7:0]            axi_arid,
  input  logic [33:0]           axi_araddr,
  input  logic [2:0]            axi_arlen,
  output logic                  arready,

  input  logic                  intake_enable,
  output logic [7:0]            map_id,
  input  logic [QUEUE_BITS-1:0] map_queue,
  input  logic                  command_space,

  input  logic                  chunk_release,
  input  logic [7:0]            chunk_release_index,
  input  logic                  entry_release,
  input  logic [5:0]            entry_release_index,

  output logic                  alloc_valid,
  output logic [5:0]            alloc_entry,
  output logic [7:0]            alloc_tag,
  output logic [2:0]            alloc_len,
  output logic [7:0]            alloc_id,
  output logic [33:0]           alloc_addr,
  output logic [QUEUE_BITS-1:0] alloc_queue,
  output logic [2:0]            alloc_chunks,

  output logic [255:0]          chunk_free,
  output logic                  intake_busy
);

  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [6:0] partial [64];
    for (int i = 0; i < 64; i++) begin
      partial[i] = {6'd0, bits[i]};
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        partial[i] = partial[2*i] + partial[2*i+1];
      end
    end
    return partial[0];
  endfunction

  // ar skid buffer
  logic [1:0][7:0]  skid_id;
  logic [1:0][33:0] skid_addr;
  logic [1:0][2:0]  skid_len;
  logic [1:0]       skid_count;
  logic             skid_write;
  logic             skid_read;
  logic             accept;
  logic             advance;

  logic                  lookup_valid;
  logic [7:0]            lookup_id;
  logic [33:0]           lookup_addr;
  logic [2:0]            lookup_len;
  logic [QUEUE_BITS-1:0] lookup_queue;
  logic [3:0]            lookup_size;

  assign accept = axi_arvalid & arready;
  assign advance = (skid_count != 2'd0) & (~lookup_valid | alloc_valid);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_id[skid_write] <= axi_arid;
      skid_addr[skid_write] <= axi_araddr;
      skid_len[skid_write] <= axi_arlen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, accept} - {1'b0, advance};
      skid_write <= skid_write ^ accept;
      skid_read <= skid_read ^ advance;
    end
  end

  // queue-map lookup stage
  assign map_id = skid_id[skid_read];

  always_ff @(posedge clk) begin
    if (advance) begin
      lookup_id <= skid_id[skid_read];
      lookup_addr <= skid_addr[skid_read];
      lookup_len <= skid_len[skid_read];
      lookup_queue <= map_queue;
      lookup_size <= 4'b0001 << skid_len[skid_read][2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= advance | (lookup_valid & ~alloc_valid);
    end
  end

  assign alloc_valid = lookup_valid & command_space;
  assign alloc_id = lookup_id;
  assign alloc_addr = lookup_addr;
  assign alloc_len = lookup_len;
  assign alloc_queue = lookup_queue;
  assign alloc_chunks = {1'b0, lookup_len[2:1]} + 3'd1;

  // first fit over the chunk map
  logic [255:0] free_map;
  logic [255:0] run_two;
  logic [255:0] run_three;
  logic [255:0] run_four;
  logic [255:0] candidate;
  logic [255:0] candidate_prefix;
  logic [255:0] first_chunk;
  logic [255:0] taken;
  logic [255:0] released_chunk;

  assign run_two = free_map & (free_map >> 1);
  assign run_three = run_two & (free_map >> 2);
  assign run_four = run_two & (run_two >> 2);

  assign candidate = ({256{lookup_size[0]}} & free_map)
                   | ({256{lookup_size[1]}} & run_two)
                   | ({256{lookup_size[2]}} & run_three)
                   | ({256{lookup_size[3]}} & run_four);

  always_comb begin
    candidate_prefix = candidate;
    for (int step = 1; step < 256; step = step * 2) begin
      candidate_prefix = candidate_prefix | (candidate_prefix << step);
    end
  end

  assign first_chunk = candidate & ~(candidate_prefix << 1);

  assign taken = first_chunk
               | ((first_chunk << 1) & {256{~lookup_size[0]}})
               | ((first_chunk << 2) & {256{lookup_size[2] | lookup_size[3]}})
               | ((first_chunk << 3) & {256{lookup_size[3]}});

  always_comb begin
    alloc_tag = 8'd0;
    for (int i = 0; i < 256; i++) begin
      if (first_chunk[i]) begin
        alloc_tag = alloc_tag | 8'(i);
      end
    end
  end

  assign released_chunk = chunk_release ? (256'd1 << chunk_release_index) : 256'd0;

  // first free request entry
  logic [63:0] entry_free;
  logic [63:0] entry_prefix;
  logic [63:0] first_entry;
  logic [63:0] released_entry;

  always_comb begin
    entry_prefix = entry_free;
    for (int step = 1; step < 64; step = step * 2) begin
      entry_prefix = entry_prefix | (entry_prefix << step);
    end
  end

  assign first_entry = entry_free & ~(entry_prefix << 1);

  always_comb begin
    alloc_entry = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (first_entry[i]) begin
        alloc_entry = alloc_entry | 6'(i);
      end
    end
  end

  assign released_entry = entry_release ? (64'd1 << entry_release_index) : 64'd0;

  // a chunk or entry freed in the cycle of an allocation is not offered to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      entry_free <= '1;
    end else begin
      free_map <= (free_map & ~(taken & {256{alloc_valid}})) | released_chunk;
      entry_free <= (entry_free & ~(first_entry & {64{alloc_valid}})) | released_entry;
    end
  end

  assign chunk_free = free_map;
  assign intake_busy = (skid_count != 2'd0) | lookup_valid;

  // arready credit
  logic [63:0] group_free;
  logic [6:0]  group_count;
  logic [6:0]  entry_count;
  logic [2:0]  waiting;
  logic [2:0]  need_idle;
  logic [2:0]  need_accept;
  logic        room_idle;
  logic        room_accept;
  logic        fits_idle;
  logic        fits_accept;
  logic        alone;
  logic        ready_idle;
  logic        ready_accept;

  for (genvar g = 0; g < 64; g++) begin : g_group
    assign group_free[g] = &free_map[4*g +: 4];
  end

  assign group_count = count_ones(group_free);
  assign entry_count = count_ones(entry_free);

  // the credit covers every request in the skid buffer and lookup stage plus the one
  // being offered now, two aligned groups each, since a first-fit run can straddle two
  assign waiting = {1'b0, skid_count} + {2'b00, lookup_valid};
  assign need_idle = waiting + 3'd1;
  assign need_accept = waiting + 3'd2;
  assign room_idle = ~skid_count[1] | advance;
  assign room_accept = (skid_count == 2'd0) | ((skid_count == 2'd1) & advance);
  assign fits_idle = (group_count >= {3'b000, need_idle, 1'b0}) & (entry_count >= {4'b0000, need_idle});
  assign fits_accept = (group_count >= {3'b000, need_accept, 1'b0}) & (entry_count >= {4'b0000, need_accept});
  assign alone = (waiting == 3'd0) & (|run_four) & (entry_count != 7'd0);
  assign ready_idle = intake_enable & room_idle & (fits_idle | alone);
  assign ready_accept = intake_enable & room_accept & fits_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
    end else begin
      arready <= accept ? ready_accept : ready_idle;
    end
  end

  allocation_found: assert property (@(posedge clk) disable iff (!rst_n) !alloc_valid || ((|candidate) && (|entry_free)));
  release_allocated: assert property (@(posedge clk) disable iff (!rst_n) !chunk_release || !free_map[chunk_release_index]);

endmodule
