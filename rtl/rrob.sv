module rrob #(
  parameter int NUM_QUEUES = 16
) (
  input  logic         clk,
  // also sampled as data by the register side's view of the main reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_arid,
  input  logic [33:0]  axi_araddr,
  input  logic [2:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [7:0]   cmd_tag,
  output logic [33:0]  cmd_addr,
  output logic [2:0]   cmd_len,
  input  logic         ret_valid,
  input  logic [8:0]   ret_slot,
  input  logic [255:0] ret_data,
  input  logic         ret_err,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [8:0]   reg_addr,
  // register fields are at most six bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int QUEUE_BITS = (NUM_QUEUES > 32) ? 6 : ((NUM_QUEUES > 16) ? 5 : 4);

  // resets
  logic main_rst_n;
  logic port_rst_n;
  logic register_rst_n;

  rrob_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (main_rst_n)
  );

  // a copy with few loads for the handshake ports, kept apart from the reset tree
  rrob_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (port_rst_n)
  );

  rrob_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (register_rst_n)
  );

  // internal connections
  logic                           arready_credit;
  logic                           rvalid_queue;
  logic                           cmd_valid_queue;
  logic                           port_ack;
  logic [31:0]                    port_rdata;
  logic                           port_error;

  logic                           intake_enable;
  logic                           release_enable;
  logic [7:0]                     map_id;
  logic [QUEUE_BITS-1:0]          map_queue;
  logic                           command_space;
  logic                           intake_busy;
  logic [255:0]                   chunk_free;

  logic                           alloc_valid;
  logic [5:0]                     alloc_entry;
  logic [7:0]                     alloc_tag;
  logic [2:0]                     alloc_len;
  logic [7:0]                     alloc_id;
  logic [33:0]                    alloc_addr;
  logic [QUEUE_BITS-1:0]          alloc_queue;
  logic [2:0]                     alloc_chunks;

  logic [NUM_QUEUES-1:0]          retire;
  logic [NUM_QUEUES-1:0]          behind_valid;
  logic [NUM_QUEUES-1:0][5:0]     behind_entry;
  logic [NUM_QUEUES-1:0]          refresh;
  logic [5:0]                     refresh_entry;
  logic [7:0]                     refresh_tag;
  logic [2:0]                     refresh_len;
  logic [NUM_QUEUES-1:0]          head_valid;
  logic [NUM_QUEUES-1:0][5:0]     head_entry;
  logic [NUM_QUEUES-1:0][5:0]     tail_entry;
  logic                           link_valid;
  logic [QUEUE_BITS-1:0]          link_queue;
  logic [5:0]                     link_entry;
  logic [7:0]                     link_tag;
  logic [2:0]                     link_len;
  logic [7:0]                     grant_id;
  logic                           pad_valid;
  logic [8:0]                     pad_slot;

  logic [511:0]                   valid_map;
  logic                           arrival_valid;
  logic [8:0]                     arrival_slot;
  logic [7:0]                     write_mask;
  logic [255:0]                   write_data_west;
  logic [255:0]                   write_data_east;
  logic                           write_new;
  logic                           grant_error;
  logic                           drop_valid;
  logic                           drop_free;
  logic [8:0]                     drop_slot;

  logic                           release_space;
  logic                           release_idle;
  logic                           release_grant;
  logic                           read_valid;
  logic [8:0]                     read_slot;
  logic                           grant_valid;
  logic [8:0]                     grant_slot;
  logic [5:0]                     grant_entry;
  logic                           grant_last;
  logic                           grant_forward;
  logic                           chunk_release;
  logic [7:0]                     chunk_release_index;
  logic                           entry_release;
  logic [5:0]                     entry_release_index;

  rrob_alloc #(
    .QUEUE_BITS (QUEUE_BITS)
  ) u_alloc (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .axi_arvalid         (axi_arvalid & port_rst_n),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .arready             (arready_credit),
    .intake_enable       (intake_enable),
    .map_id              (map_id),
    .map_queue           (map_queue),
    .command_space       (command_space),
    .chunk_release       (chunk_release),
    .chunk_release_index (chunk_release_index),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_tag           (alloc_tag),
    .alloc_len           (alloc_len),
    .alloc_id            (alloc_id),
    .alloc_addr          (alloc_addr),
    .alloc_queue         (alloc_queue),
    .alloc_chunks        (alloc_chunks),
    .chunk_free          (chunk_free),
    .intake_busy         (intake_busy)
  );

  rrob_req_table #(
    .NUM_QUEUES (NUM_QUEUES),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_req_table (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .test_enable   (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_tag     (alloc_tag),
    .alloc_len     (alloc_len),
    .alloc_id      (alloc_id),
    .alloc_addr    (alloc_addr),
    .alloc_queue   (alloc_queue),
    .retire        (retire),
    .behind_valid  (behind_valid),
    .behind_entry  (behind_entry),
    .refresh       (refresh),
    .refresh_entry (refresh_entry),
    .refresh_tag   (refresh_tag),
    .refresh_len   (refresh_len),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .tail_entry    (tail_entry),
    .link_valid    (link_valid),
    .link_queue    (link_queue),
    .link_entry    (link_entry),
    .link_tag      (link_tag),
    .link_len      (link_len),
    .id_entry      (grant_entry),
    .id_value      (grant_id),
    .command_space (command_space),
    .pad_valid     (pad_valid),
    .pad_slot      (pad_slot),
    .cmd_valid     (cmd_valid_queue),
    .cmd_ready     (cmd_ready & port_rst_n),
    .cmd_tag       (cmd_tag),
    .cmd_addr      (cmd_addr),
    .cmd_len       (cmd_len)
  );

  rrob_ret_write u_ret_write (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .test_enable         (scan_en),
    .ret_valid           (ret_valid),
    .ret_slot            (ret_slot),
    .ret_data            (ret_data),
    .ret_err             (ret_err),
    .chunk_free          (chunk_free),
    .link_valid          (link_valid),
    .link_tag            (link_tag),
    .link_chunks         (link_len[2:1]),
    .pad_valid           (pad_valid),
    .pad_slot            (pad_slot),
    .chunk_release       (chunk_release),
    .chunk_release_index (chunk_release_index),
    .error_slot          (grant_slot),
    .error_value         (grant_error),
    .valid_map           (valid_map),
    .arrival_valid       (arrival_valid),
    .arrival_slot        (arrival_slot),
    .write_mask          (write_mask),
    .write_data_west     (write_data_west),
    .write_data_east     (write_data_east),
    .write_new           (write_new),
    .drop_valid          (drop_valid),
    .drop_free           (drop_free),
    .drop_slot           (drop_slot)
  );

  rrob_head_scan #(
    .NUM_QUEUES (NUM_QUEUES),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_head_scan (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .test_enable         (scan_en),
    .release_enable      (release_enable),
    .release_space       (release_space),
    .valid_map           (valid_map),
    .arrival_valid       (arrival_valid),
    .arrival_slot        (arrival_slot),
    .write_mask          (write_mask),
    .link_valid          (link_valid),
    .link_queue          (link_queue),
    .link_entry          (link_entry),
    .link_tag            (link_tag),
    .link_len            (link_len),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .tail_entry          (tail_entry),
    .refresh_entry       (refresh_entry),
    .refresh_tag         (refresh_tag),
    .refresh_len         (refresh_len),
    .retire              (retire),
    .behind_valid        (behind_valid),
    .behind_entry        (behind_entry),
    .refresh             (refresh),
    .release_grant       (release_grant),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .grant_valid         (grant_valid),
    .grant_slot          (grant_slot),
    .grant_entry         (grant_entry),
    .grant_last          (grant_last),
    .grant_forward       (grant_forward),
    .chunk_release       (chunk_release),
    .chunk_release_index (chunk_release_index),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index)
  );

  rrob_buffer u_buffer (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .test_enable   (scan_en),
    .write_fire    (arrival_valid),
    .write_slot    (arrival_slot),
    .write_data_west (write_data_west),
    .write_data_east (write_data_east),
    .write_new     (write_new),
    .release_grant (release_grant),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .grant_valid   (grant_valid),
    .grant_bank    (grant_slot[2:0]),
    .grant_forward (grant_forward),
    .grant_last    (grant_last),
    .grant_id      (grant_id),
    .grant_error   (grant_error),
    .release_space (release_space),
    .release_idle  (release_idle),
    .axi_rvalid    (rvalid_queue),
    .axi_rready    (axi_rready & port_rst_n),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast)
  );

  rrob_regs #(
    .NUM_QUEUES (NUM_QUEUES),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .main_reset_n   (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .test_enable    (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[5:0]),
    .port_ack       (port_ack),
    .port_rdata     (port_rdata),
    .port_error     (port_error),
    .intake_enable  (intake_enable),
    .release_enable (release_enable),
    .map_id         (map_id),
    .map_queue      (map_queue),
    .alloc_valid    (alloc_valid),
    .alloc_chunks   (alloc_chunks),
    .chunk_release  (chunk_release),
    .entry_release  (entry_release),
    .arrival_valid  (arrival_valid),
    .grant_valid    (grant_valid),
    .drop_valid     (drop_valid),
    .drop_free      (drop_free),
    .drop_slot      (drop_slot),
    .intake_busy    (intake_busy),
    .release_idle   (release_idle)
  );

  // handshakes drop as soon as the reset is asserted, ahead of the synchronous clear
  // the incoming valid and readies are gated the same way, so the logic sees only the port's transfers
  assign axi_arready = arready_credit & port_rst_n;
  assign axi_rvalid = rvalid_queue & port_rst_n;
  assign cmd_valid = cmd_valid_queue & port_rst_n;
  assign reg_ack = port_ack & register_rst_n;
  assign reg_rdata = port_rdata & {32{register_rst_n}};
  assign reg_error = port_error & register_rst_n;

  assign scan_out = 16'd0;

endmodule
