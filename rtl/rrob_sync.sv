module rrob_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= {2{RESET_VALUE}};
    end else begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule
