module rrob_ret_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         ret_valid,
  input  logic [8:0]   ret_slot,
  input  logic [255:0] ret_data,
  input  logic         ret_err,

  input  logic [255:0] chunk_free,
  input  logic         link_valid,
  input  logic [7:0]   link_tag,
  input  logic [1:0]   link_chunks,
  input  logic         pad_valid,
  input  logic [8:0]   pad_slot,
  input  logic         chunk_release,
  input  logic [7:0]   chunk_release_index,

  input  logic [8:0]   error_slot,
  output logic         error_value,
  output logic [511:0] valid_map,

  output logic         arrival_valid,
  output logic [8:0]   arrival_slot,
  output logic [7:0]   write_mask,
  output logic [255:0] write_data_west,
  output logic [255:0] write_data_east,
  output logic         write_new,

  output logic         drop_valid,
  output logic         drop_free,
  output logic [8:0]   drop_slot
);

  // east input register
  logic         return_valid;
  logic [8:0]   return_slot;
  logic [255:0] return_data;
  logic         return_error;
  logic         return_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  rrob_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (test_enable),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_slot <= ret_slot;
    return_data <= ret_data;
    return_error <= ret_err;
  end

  // unexpected-return check
  logic       chunk_is_free;
  logic       chunk_linking;
  logic [7:0] link_offset;
  logic       slot_taken;
  logic       accept;

  // a chunk reserved at the last edge has no queue link yet, so a return to it would be
  // stored where no head pointer looks for it; drop it as a return to a free chunk
  assign link_offset = return_slot[8:1] - link_tag;
  assign chunk_linking = link_valid & (link_offset <= {6'd0, link_chunks});
  assign chunk_is_free = chunk_free[return_slot[8:1]] | chunk_linking;
  assign slot_taken = valid_map[return_slot];
  assign accept = return_valid & ~chunk_is_free & ~slot_taken;

  assign arrival_valid = accept;
  assign arrival_slot = return_slot;
  assign drop_valid = return_valid & ~accept;
  assign drop_free = chunk_is_free;
  assign drop_slot = return_slot;

  // bank of the captured return, in a register of its own beside the arbiter
  // the bank is reserved for every return, dropped or not, to keep the mask short
  always_ff @(posedge clk) begin
    write_mask <= ret_valid ? (8'd1 << ret_slot[2:0]) : 8'd0;
  end

  // valid and error bitmaps, gated in groups of 64 slots
  logic [511:0] set_slot;
  logic [511:0] set_pad;
  logic [511:0] clear_slot;
  logic [511:0] error_map;
  logic [255:0] clear_chunk;

  assign set_slot = accept ? (512'd1 << return_slot) : 512'd0;
  assign set_pad = pad_valid ? (512'd1 << pad_slot) : 512'd0;
  assign clear_chunk = chunk_release ? (256'd1 << chunk_release_index) : 256'd0;

  for (genvar c = 0; c < 256; c++) begin : g_clear
    assign clear_slot[2*c] = clear_chunk[c];
    assign clear_slot[2*c+1] = clear_chunk[c];
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        group_clock;
    logic        group_enable;
    logic [63:0] valid_bits;
    logic [63:0] error_bits;
    logic [63:0] group_set;
    logic [63:0] group_clear;

    assign group_set = set_slot[64*g +: 64] | set_pad[64*g +: 64];
    assign group_clear = clear_slot[64*g +: 64];
    assign group_enable = (accept & (return_slot[8:6] == 3'(g)))
                        | (pad_valid & (pad_slot[8:6] == 3'(g)))
                        | (chunk_release & (chunk_release_index[7:5] == 3'(g)))
                        | ~rst_n;

    rrob_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!rst_n) begin
        valid_bits <= '0;
      end else begin
        valid_bits <= group_set | (valid_bits & ~group_clear);
      end
    end

    always_ff @(posedge group_clock) begin
      for (int i = 0; i < 64; i++) begin
        if (set_slot[64*g+i]) begin
          error_bits[i] <= return_error;
        end
      end
    end

    assign valid_map[64*g +: 64] = valid_bits;
    assign error_map[64*g +: 64] = error_bits;
  end

  assign error_value = error_map[error_slot];

  // A write-data register for each half of the banks, loaded only for a write to that
  // half, so that the other half's data pins and their buffer trees keep still whatever
  // the data. Banks 0 to 3 stand in the west macro column of the tall layout and in the
  // west pair of columns of the wide one.
  logic west_clock;
  logic east_clock;

  rrob_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (accept & ~return_slot[2]),
    .test_enable (test_enable),
    .gated_clk   (west_clock)
  );

  rrob_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (accept & return_slot[2]),
    .test_enable (test_enable),
    .gated_clk   (east_clock)
  );

  always_ff @(posedge west_clock) begin
    write_data_west <= return_data;
  end

  always_ff @(posedge east_clock) begin
    write_data_east <= return_data;
  end

  always_ff @(posedge clk) begin
    write_new <= accept;
  end

endmodule
