module l1d_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] stage;

  // both edges are synchronized, because no ASAP7 scan flip-flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  assign rst_n_out = stage[1];

endmodule
