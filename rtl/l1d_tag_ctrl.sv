module l1d_tag_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load0_accept,
  input  logic         tag0_needed,
  input  logic [7:0]   load0_set,
  input  logic         load1_accept,
  input  logic         tag1_needed,
  input  logic [7:0]   load1_set,

  input  logic         lookup_request,
  input  logic [7:0]   lookup_set,
  output logic         lookup_grant,
  output logic         lookup_copy,

  input  logic         fill_read,
  input  logic         fill_write,
  input  logic [7:0]   fill_set,
  input  logic [127:0] fill_tag_word,
  input  logic [5:0]   fill_meta_word,

  input  logic         store_meta_read,
  input  logic         store_meta_write,
  input  logic [7:0]   store_meta_set,
  input  logic [5:0]   store_meta_word,

  output logic         tag0_ce,
  output logic         tag0_we,
  output logic [7:0]   tag0_addr,
  output logic [127:0] tag0_wdata,
  output logic         tag1_ce,
  output logic         tag1_we,
  output logic [7:0]   tag1_addr,
  output logic [127:0] tag1_wdata,
  output logic         meta_ce,
  output logic         meta_we,
  output logic [7:0]   meta_addr,
  output logic [31:0]  meta_wdata,

  output logic         init_done,
  output logic         up_next
);

  logic       sweeping;
  logic [7:0] sweep_set;
  logic [7:0] other0_set;
  logic [7:0] other1_set;
  logic       copy0_busy;

  // initialization sweep
  assign sweeping = ~init_done;
  assign up_next = init_done | (sweep_set == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      sweep_set <= '0;
    end else if (sweeping) begin
      init_done <= sweep_set == 8'hff;
      sweep_set <= sweep_set + 8'd1;
    end
  end

  // store lookups take copy 0 when its port leaves it free, else copy 1
  assign copy0_busy = tag0_needed | fill_read;
  assign lookup_grant = lookup_request & ~fill_write & (~copy0_busy | ~tag1_needed);
  assign lookup_copy = copy0_busy;

  // only the select comes from the late load inputs, the other addresses from registers
  assign other0_set = sweeping ? sweep_set : (fill_read | fill_write) ? fill_set : lookup_set;
  assign other1_set = sweeping ? sweep_set : fill_write ? fill_set : lookup_set;

  // A copy is enabled for every accepted load, also for one that leaves it to a store, so that the
  // enables do not wait for the late repeat compare. The extra read goes unused.
  assign tag0_ce = load0_accept | sweeping | fill_read | fill_write | lookup_request;
  assign tag0_we = sweeping | fill_write;
  assign tag0_addr = tag0_needed ? load0_set : other0_set;
  assign tag0_wdata = {128{fill_write}} & fill_tag_word;

  assign tag1_ce = load1_accept | sweeping | fill_write | lookup_request;
  assign tag1_we = sweeping | fill_write;
  assign tag1_addr = tag1_needed ? load1_set : other1_set;
  assign tag1_wdata = {128{fill_write}} & fill_tag_word;

  // replacement and dirty bits
  assign meta_ce = sweeping | fill_read | fill_write | store_meta_read | store_meta_write;
  assign meta_we = sweeping | fill_write | store_meta_write;
  assign meta_addr = sweeping ? sweep_set : (fill_read | fill_write) ? fill_set : store_meta_set;
  assign meta_wdata = {26'd0, ({6{fill_write}} & fill_meta_word) | ({6{store_meta_write}} & store_meta_word)};

endmodule
