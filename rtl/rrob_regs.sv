module rrob_regs #(
  parameter int NUM_QUEUES = 32,
  parameter int QUEUE_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  main_reset_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  test_enable,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [8:0]            reg_addr,
  input  logic [5:0]            reg_wdata,
  output logic                  port_ack,
  output logic [31:0]           port_rdata,
  output logic                  port_error,

  output logic                  intake_enable,
  output logic                  release_enable,
  input  logic [7:0]            map_id,
  output logic [QUEUE_BITS-1:0] map_queue,

  input  logic                  alloc_valid,
  input  logic [2:0]            alloc_chunks,
  input  logic                  chunk_release,
  input  logic                  entry_release,
  input  logic                  arrival_valid,
  input  logic                  grant_valid,
  input  logic                  drop_valid,
  input  logic                  drop_free,
  input  logic [8:0]            drop_slot,
  input  logic                  intake_busy,
  input  logic                  release_idle
);

  // register clock side
  logic        request_seen;
  logic        main_in_reset;
  logic        acknowledge_seen;
  logic        busy;
  logic        aborted;
  logic        request_out;
  logic        start;
  logic        held_write;
  logic [8:0]  held_addr;
  logic [5:0]  held_wdata;
  logic        main_acknowledge;
  logic [31:0] main_rdata;
  logic        main_error;
  logic        main_reset_seen_n;
  logic        request_to_main;

  always_ff @(posedge reg_clk) begin
    request_seen <= reg_req;
  end

  // follows rst_n at all times, so it carries no reset of its own
  rrob_sync u_main_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (main_reset_n),
    .q     (main_reset_seen_n)
  );

  assign main_in_reset = ~main_reset_seen_n;

  // resets to 1 so that a new access waits until the main side is seen idle
  rrob_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (main_acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = request_seen & ~busy & ~port_ack & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // an access that meets the main reset is never passed on, and is answered with an
  // error once the main reset is seen to end
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      busy <= 1'b0;
      aborted <= 1'b0;
      request_out <= 1'b0;
      port_ack <= 1'b0;
      port_rdata <= '0;
      port_error <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      aborted <= main_in_reset;
      request_out <= ~main_in_reset;
    end else if (busy) begin
      if (main_in_reset) begin
        aborted <= 1'b1;
        request_out <= 1'b0;
      end else if (aborted) begin
        busy <= 1'b0;
        aborted <= 1'b0;
        port_ack <= 1'b1;
        port_error <= 1'b1;
      end else if (acknowledge_seen) begin
        busy <= 1'b0;
        request_out <= 1'b0;
        port_ack <= 1'b1;
        port_rdata <= main_rdata;
        port_error <= main_error;
      end
    end else if (port_ack & ~request_seen) begin
      port_ack <= 1'b0;
      port_rdata <= '0;
      port_error <= 1'b0;
    end
  end

  // the request crosses gated by the register reset, which falls at once with reg_rst_n
  assign request_to_main = request_out & reg_rst_n;

  // main clock side
  logic        request_synced;
  logic        executing;
  logic        command_write;
  logic [8:0]  command_addr;
  logic [5:0]  command_wdata;

  rrob_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_to_main),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (request_synced & ~main_acknowledge & ~executing) begin
      command_write <= held_write;
      command_addr <= held_addr;
      command_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
      main_acknowledge <= 1'b0;
    end else begin
      executing <= request_synced & ~main_acknowledge & ~executing;
      if (executing) begin
        main_acknowledge <= 1'b1;
      end else if (~request_synced) begin
        main_acknowledge <= 1'b0;
      end
    end
  end

  // registers
  logic [2:0]  error_flags;
  logic        error_slot_valid;
  logic [8:0]  error_slot;
  logic [15:0] dropped;
  logic [6:0]  entries;
  logic [8:0]  chunks;
  logic [9:0]  beats;
  logic        empty;

  assign empty = (entries == 7'd0) & ~intake_busy & release_idle;

  // access decode
  logic        is_map;
  logic        is_known;
  logic        is_read_only;
  logic        map_refused;
  logic        access_error;
  logic        write_ok;
  logic [31:0] read_value;
  logic [2:0]  error_clear;
  logic [QUEUE_BITS-1:0] map_read;

  assign is_map = command_addr[8];
  assign is_known = is_map | (command_addr <= 9'h008);
  assign is_read_only = ~is_map & (command_addr != 9'h000) & (command_addr != 9'h002);
  assign map_refused = is_map & command_write
                     & (intake_enable | ~empty | (command_wdata[5:0] >= 6'(NUM_QUEUES)));
  assign access_error = ~is_known | (command_write & is_read_only) | map_refused;
  assign write_ok = executing & command_write & ~access_error;

  always_comb begin
    case (command_addr)
      9'h000: read_value = {30'd0, release_enable, intake_enable};
      9'h001: read_value = {31'd0, empty};
      9'h002: read_value = {29'd0, error_flags};
      9'h003: read_value = {error_slot_valid, 22'd0, error_slot};
      9'h004: read_value = {16'd0, dropped};
      9'h005: read_value = {25'd0, entries};
      9'h006: read_value = {23'd0, chunks};
      9'h007: read_value = {22'd0, beats};
      9'h008: read_value = 32'(NUM_QUEUES);
      default: read_value = {{(32-QUEUE_BITS){1'b0}}, map_read};
    endcase
  end

  // served data is kept through a main reset so that an acknowledge in flight completes
  always_ff @(posedge clk) begin
    if (executing) begin
      main_error <= access_error;
      if (command_write | access_error) begin
        main_rdata <= '0;
      end else begin
        main_rdata <= read_value;
      end
    end
  end

  // control, error status and counters
  logic [2:0] flags_kept;
  logic       record_slot;

  assign error_clear = (write_ok & (command_addr == 9'h002)) ? command_wdata[2:0] : 3'd0;
  assign flags_kept = error_flags & ~error_clear;
  assign record_slot = drop_valid & (flags_kept[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_enable <= 1'b0;
      release_enable <= 1'b1;
      error_flags <= 3'd0;
      error_slot_valid <= 1'b0;
      error_slot <= 9'd0;
      dropped <= 16'd0;
      entries <= 7'd0;
      chunks <= 9'd0;
      beats <= 10'd0;
    end else begin
      if (write_ok & (command_addr == 9'h000)) begin
        intake_enable <= command_wdata[0];
        release_enable <= command_wdata[1];
      end
      error_flags <= flags_kept
                   | {executing & map_refused, drop_valid & ~drop_free, drop_valid & drop_free};
      if (record_slot) begin
        error_slot_valid <= 1'b1;
        error_slot <= drop_slot;
      end else if (flags_kept[1:0] == 2'd0) begin
        error_slot_valid <= 1'b0;
      end
      if (drop_valid & (dropped != 16'hffff)) begin
        dropped <= dropped + 16'd1;
      end
      entries <= entries + {6'd0, alloc_valid} - {6'd0, entry_release};
      chunks <= chunks + (alloc_valid ? {6'd0, alloc_chunks} : 9'd0) - {8'd0, chunk_release};
      beats <= beats + {9'd0, arrival_valid} - {9'd0, grant_valid};
    end
  end

  // queue map, gated in groups of 32 ids
  logic [255:0][QUEUE_BITS-1:0] queue_map;
  logic                         map_write;

  assign map_write = write_ok & is_map;

  for (genvar g = 0; g < 8; g++) begin : g_map_group
    logic group_clock;

    rrob_clock_gate u_gate (
      .clk         (clk),
      .enable      ((map_write & (command_addr[7:5] == 3'(g))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    for (genvar i = 0; i < 32; i++) begin : g_id
      logic [QUEUE_BITS-1:0] queue;

      always_ff @(posedge group_clock) begin
        if (!rst_n) begin
          queue <= QUEUE_BITS'((32 * g + i) % NUM_QUEUES);
        end else if (map_write & (command_addr[4:0] == 5'(i))) begin
          queue <= command_wdata[QUEUE_BITS-1:0];
        end
      end

      assign queue_map[32*g+i] = queue;
    end
  end

  assign map_queue = queue_map[map_id];
  assign map_read = queue_map[command_addr[7:0]];

endmodule
