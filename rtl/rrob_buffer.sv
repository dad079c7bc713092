module rrob_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write_fire,
  input  logic [8:0]   write_slot,
  input  logic [255:0] write_data_west,
  input  logic [255:0] write_data_east,
  input  logic         write_new,

  input  logic         release_grant,
  input  logic         read_valid,
  input  logic [8:0]   read_slot,

  input  logic         grant_valid,
  input  logic [2:0]   grant_bank,
  input  logic         grant_forward,
  input  logic         grant_last,
  input  logic [7:0]   grant_id,
  input  logic         grant_error,

  output logic         release_space,
  output logic         release_idle,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // bank ports, where the arbiter keeps reads off a bank that is being written
  logic [7:0][255:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic       port_enable;
    logic       port_write;
    logic [5:0] port_address;

    assign write_here = write_fire & (write_slot[2:0] == 3'(b));
    assign read_here = read_valid & (read_slot[2:0] == 3'(b));

    always_ff @(posedge clk) begin
      port_enable <= write_here | read_here;
      port_write <= write_here;
      if (write_here) begin
        port_address <= write_slot[8:3];
      end else if (read_here) begin
        port_address <= read_slot[8:3];
      end
    end

    // The macro is clocked only in cycles that access it. The gate is enabled by the
    // registered chip enable itself, which is steady through the low phase in which the
    // gate's latch samples it.
    logic bank_clock;

    rrob_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (test_enable),
      .gated_clk   (bank_clock)
    );

    rrob_sram_64x256 u_sram (
      .clk          (bank_clock),
      .test_enable  (test_enable),
      .chip_enable  (port_enable),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (b < 4 ? write_data_west : write_data_east),
      .read_data    (bank_data[b])
    );

    bank_conflict: assert property (@(posedge clk) disable iff (!rst_n) !(write_here & read_here));

    // The gate's latch holds its enable's value at the rising edge, so every access must
    // find the enable high there, and every edge of the gated clock must be an access.
    bank_clock_on_access: assert property (@(posedge clk) disable iff (!rst_n)
      (port_enable & ~test_enable) |-> u_bank_gate.enable);
    bank_clock_idle: assert property (@(posedge bank_clock) disable iff (!rst_n)
      port_enable | test_enable);
  end

  // forwarding history of written beats
  logic [255:0] history_one;
  logic [255:0] history_two;
  logic         history_one_new;
  logic         history_one_clock;
  logic         history_two_clock;

  rrob_clock_gate u_history_one_gate (
    .clk         (clk),
    .enable      (write_new),
    .test_enable (test_enable),
    .gated_clk   (history_one_clock)
  );

  rrob_clock_gate u_history_two_gate (
    .clk         (clk),
    .enable      (history_one_new),
    .test_enable (test_enable),
    .gated_clk   (history_two_clock)
  );

  // column of the beat in the write-data registers
  logic write_east;

  always_ff @(posedge clk) begin
    if (write_fire) begin
      write_east <= write_slot[2];
    end
  end

  always_ff @(posedge history_one_clock) begin
    history_one <= write_east ? write_data_east : write_data_west;
  end

  always_ff @(posedge history_two_clock) begin
    history_two <= history_one;
  end

  always_ff @(posedge clk) begin
    history_one_new <= write_new;
  end

  // read stage: the macro output or the forwarded beat
  logic       read_stage_valid;
  logic [8:0] read_stage_select;
  logic [7:0] read_stage_id;
  logic       read_stage_error;
  logic       read_stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_stage_select <= grant_forward ? 9'h100 : {1'b0, 8'h01 << grant_bank};
      read_stage_id <= grant_id;
      read_stage_error <= grant_error;
      read_stage_last <= grant_last;
    end
  end

  logic [255:0] read_mux;

  always_comb begin
    read_mux = read_stage_select[8] ? history_two : '0;
    for (int b = 0; b < 8; b++) begin
      if (read_stage_select[b]) begin
        read_mux = read_mux | bank_data[b];
      end
    end
  end

  // read-data register in the data channel
  logic         data_valid;
  logic [255:0] data_beat;
  logic [7:0]   data_id;
  logic         data_error;
  logic         data_last;
  logic         data_clock;

  rrob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_stage_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_beat <= read_mux;
    data_id <= read_stage_id;
    data_error <= read_stage_error;
    data_last <= read_stage_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_stage_valid;
    end
  end

  // r output queue at the west edge
  logic [3:0] queued;

  logic resp_error;

  rrob_out_queue #(
    .WIDTH        (266),
    .STORAGE      (4),
    .POINTER_BITS (2)
  ) u_r_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (data_valid),
    .in_data     ({data_id, data_beat, data_error, data_last}),
    .out_valid   (axi_rvalid),
    .out_ready   (axi_rready),
    .out_data    ({axi_rid, axi_rdata, resp_error, axi_rlast}),
    .count       (queued)
  );

  // OKAY and SLVERR differ only in bit 1
  assign axi_rresp = {resp_error, 1'b0};

  // release credit, so that every beat granted and not yet taken on R has a place in the queue
  logic [2:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'b00, release_grant} - {2'b00, axi_rvalid & axi_rready};
    end
  end

  assign release_space = in_flight < 3'd5;
  assign release_idle = in_flight == 3'd0;

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) queued <= 4'd5);

endmodule
