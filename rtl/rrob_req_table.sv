module rrob_req_table #(
  parameter int NUM_QUEUES = 32,
  parameter int QUEUE_BITS = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            alloc_valid,
  input  logic [5:0]                      alloc_entry,
  input  logic [7:0]                      alloc_tag,
  input  logic [2:0]                      alloc_len,
  input  logic [7:0]                      alloc_id,
  input  logic [33:0]                     alloc_addr,
  input  logic [QUEUE_BITS-1:0]           alloc_queue,

  input  logic [NUM_QUEUES-1:0]           retire,
  input  logic [NUM_QUEUES-1:0]           behind_valid,
  input  logic [NUM_QUEUES-1:0][5:0]      behind_entry,

  input  logic [NUM_QUEUES-1:0]           refresh,
  output logic [5:0]                      refresh_entry,
  output logic [7:0]                      refresh_tag,
  output logic [2:0]                      refresh_len,

  output logic [NUM_QUEUES-1:0]           head_valid,
  output logic [NUM_QUEUES-1:0][5:0]      head_entry,
  output logic [NUM_QUEUES-1:0][5:0]      tail_entry,

  output logic                            link_valid,
  output logic [QUEUE_BITS-1:0]           link_queue,
  output logic [5:0]                      link_entry,
  output logic [7:0]                      link_tag,
  output logic [2:0]                      link_len,

  input  logic [5:0]                      id_entry,
  output logic [7:0]                      id_value,

  output logic                            command_space,
  output logic                            pad_valid,
  output logic [8:0]                      pad_slot,

  output logic                            cmd_valid,
  input  logic                            cmd_ready,
  output logic [7:0]                      cmd_tag,
  output logic [33:0]                     cmd_addr,
  output logic [2:0]                      cmd_len
);

  // command stage
  // the table write and queue link are made from it, one cycle ahead of the command, which
  // keeps the first-fit result off the inputs of the table and the head scan
  logic                  command_valid;
  logic [5:0]            command_entry;
  logic [7:0]            command_tag;
  logic [33:0]           command_addr;
  logic [2:0]            command_len;
  logic [7:0]            command_id;
  logic [QUEUE_BITS-1:0] command_queue;
  logic [2:0]            queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      command_entry <= alloc_entry;
      command_tag <= alloc_tag;
      command_addr <= alloc_addr;
      command_len <= alloc_len;
      command_id <= alloc_id;
      command_queue <= alloc_queue;
    end
  end

  assign link_valid = command_valid;
  assign link_queue = command_queue;
  assign link_entry = command_entry;
  assign link_tag = command_tag;
  assign link_len = command_len;

  logic [63:0][7:0] entry_id;
  logic [63:0][7:0] entry_tag;
  logic [63:0][2:0] entry_len;
  logic [63:0][5:0] entry_next;
  logic [63:0]      entry_write;
  logic [63:0]      entry_link;
  logic             link;
  logic [5:0]       link_tail;

  // append behind the current tail of the request's queue
  assign link = command_valid & head_valid[command_queue];
  assign link_tail = tail_entry[command_queue];
  assign entry_write = command_valid ? (64'd1 << command_entry) : 64'd0;
  assign entry_link = link ? (64'd1 << link_tail) : 64'd0;

  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic       entry_clock;
    logic [7:0] id;
    logic [7:0] tag;
    logic [2:0] len;
    logic [5:0] next;

    rrob_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e] | entry_link[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write[e]) begin
        id <= command_id;
        tag <= command_tag;
        len <= command_len;
      end
      if (entry_link[e]) begin
        next <= command_entry;
      end
    end

    assign entry_id[e] = id;
    assign entry_tag[e] = tag;
    assign entry_len[e] = len;
    assign entry_next[e] = next;
  end

  // order lists
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic       append;
    logic       single_retire;
    logic       queue_clock;
    logic [5:0] head;
    logic [5:0] tail;
    logic       occupied;

    assign append = command_valid & (command_queue == QUEUE_BITS'(q));
    assign single_retire = retire[q] & ~behind_valid[q];

    rrob_clock_gate u_gate (
      .clk         (clk),
      .enable      (append | retire[q]),
      .test_enable (test_enable),
      .gated_clk   (queue_clock)
    );

    // an append that meets the retirement of the only request makes the new entry head and tail
    always_ff @(posedge queue_clock) begin
      if (append & (~occupied | single_retire)) begin
        head <= command_entry;
      end else if (retire[q]) begin
        head <= behind_entry[q];
      end
      if (append) begin
        tail <= command_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied <= 1'b0;
      end else begin
        occupied <= append | (occupied & ~single_retire);
      end
    end

    assign head_valid[q] = occupied;
    assign head_entry[q] = head;
    assign tail_entry[q] = tail;
  end

  // successor of the request behind a head that has just moved, for the head scan's copies
  // a refresh is only asked for when that successor exists
  logic [5:0] refresh_key;

  always_comb begin
    refresh_key = 6'd0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (refresh[q]) begin
        refresh_key = refresh_key | behind_entry[q];
      end
    end
  end

  assign refresh_entry = entry_next[refresh_key];
  assign refresh_tag = entry_tag[refresh_entry];
  assign refresh_len = entry_len[refresh_entry];

  assign id_value = entry_id[id_entry];

  rrob_out_queue #(
    .WIDTH        (45),
    .STORAGE      (2),
    .POINTER_BITS (1)
  ) u_command_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (command_valid),
    .in_data     ({command_tag, command_addr, command_len}),
    .out_valid   (cmd_valid),
    .out_ready   (cmd_ready),
    .out_data    ({cmd_tag, cmd_addr, cmd_len}),
    .count       (queued)
  );

  // the command stage always moves on, so allocation waits while the queue could overflow
  assign command_space = ({2'b00, command_valid} + queued) <= 3'd2;

  // the unused second slot of an odd-length request's last chunk is marked written
  assign pad_valid = command_valid & ~command_len[0];
  assign pad_slot = {command_tag + {6'd0, command_len[2:1]}, 1'b1};

endmodule
