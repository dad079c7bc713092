module rrob_out_queue #(
  parameter int WIDTH = 45,
  parameter int STORAGE = 2,
  parameter int POINTER_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [POINTER_BITS+1:0] count
);

  logic [POINTER_BITS:0]   stored;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [STORAGE-1:0][WIDTH-1:0] storage_data;
  logic                    head_free;
  logic                    from_storage;
  logic                    take_input;
  logic                    push;
  logic [WIDTH-1:0]        head_next;
  logic                    head_clock;

  assign head_free = ~out_valid | out_ready;
  assign from_storage = head_free & (stored != '0);
  assign take_input = head_free & (stored == '0) & in_valid;
  assign push = in_valid & ~take_input;

  // payload is zero whenever nothing valid is loaded, and the ready only opens the clock gate
  always_comb begin
    if (stored != '0) begin
      head_next = storage_data[read_pointer];
    end else if (in_valid) begin
      head_next = in_data;
    end else begin
      head_next = '0;
    end
  end

  // output register
  rrob_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      out_valid <= from_storage | take_input | (out_valid & ~out_ready);
      stored <= stored + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(from_storage);
      read_pointer <= read_pointer + POINTER_BITS'(from_storage);
      write_pointer <= write_pointer + POINTER_BITS'(push);
    end
  end

  // storage behind the output register
  for (genvar i = 0; i < STORAGE; i++) begin : g_entry
    logic             entry_clock;
    logic             entry_write;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = push & (write_pointer == POINTER_BITS'(i));

    rrob_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= in_data;
    end

    assign storage_data[i] = entry_data;
  end

  assign count = {1'b0, stored} + (POINTER_BITS+2)'(out_valid);

endmodule
