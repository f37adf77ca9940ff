module l1d_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         take,
  input  logic         take_hit,
  input  logic [4:0]   take_offset,
  input  logic [127:0] bank0_data,
  input  logic [127:0] bank1_data,
  input  logic [127:0] bank2_data,
  input  logic [127:0] bank3_data,
  output logic         resp_valid,
  output logic         resp_hit,
  output logic [127:0] resp_data
);

  logic         s3_valid;
  logic         s3_hit;
  logic [4:0]   s3_offset;
  logic         s4_valid;
  logic         s4_hit;
  logic [4:0]   s4_offset;
  logic [127:0] even_lane;
  logic [127:0] odd_lane;
  logic [255:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_hit <= 1'b0;
      s4_valid <= 1'b0;
      s4_hit <= 1'b0;
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_data <= '0;
    end else begin
      s3_valid <= take;
      s3_hit <= take_hit;
      s4_valid <= s3_valid;
      s4_hit <= s3_hit;
      resp_valid <= s4_valid;
      resp_hit <= s4_hit;
      resp_data <= window[{1'b0, s4_offset[3:0], 3'b000} +: 128];
    end
  end

  always_ff @(posedge clk) begin
    s3_offset <= take_offset;
    s4_offset <= s3_offset;
  end

  // banks drive zero unless enabled, and the lanes are plain ORs
  assign even_lane = bank0_data | bank2_data;
  assign odd_lane = bank1_data | bank3_data;

  // chunk c is on lane c[0] and chunk c + 1 on the other; the data register is reset with the
  // valid, because a reset in mid-traffic would else leave a chunk without its response
  assign window = s4_offset[4] ? {even_lane, odd_lane} : {odd_lane, even_lane};

endmodule
