module l1d_sync #(
  parameter bit RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  // with RESET clear both stages while rst_n is low, else rst_n is unused
  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule
