module l1d_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [3:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // reg_clk side
  logic        request;
  logic        retry;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic        up_sync;
  logic        take;
  logic        clk_ack;
  logic [31:0] clk_rdata;

  l1d_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (clk_ack),
    .q     (ack_sync)
  );

  l1d_sync u_up_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (up),
    .q     (up_sync)
  );

  // a new request waits until the clk side has ended the previous handshake
  assign take = reg_req & ~request & ~retry & ~reg_ack & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (take) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // a request acknowledged while the clk side is down is withdrawn and raised again, so the access is repeated
  // reg_ack is not raised for a request that the core dropped, which it does only at its own reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      retry <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (take) begin
      request <= 1'b1;
    end else if (request & ack_sync & up_sync) begin
      request <= 1'b0;
      reg_ack <= reg_req;
      reg_rdata <= (reg_req & ~held_write) ? clk_rdata : '0;
    end else if (request & ack_sync) begin
      request <= 1'b0;
      retry <= 1'b1;
    end else if (retry & ~ack_sync) begin
      retry <= 1'b0;
      request <= 1'b1;
    end else if (reg_ack & ~reg_req & ~ack_sync) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // clk side
  logic req_sync;
  logic start;

  l1d_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (req_sync)
  );

  assign start = req_sync & ~clk_ack & ~acc_valid & up & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      clk_rdata <= acc_rdata;
    end
  end

  // the acknowledge falls only with the request, even in reset, so that no reset shortens reg_ack
  always_ff @(posedge clk) begin
    clk_ack <= req_sync & (clk_ack | (acc_valid & up & rst_n));
  end

endmodule
