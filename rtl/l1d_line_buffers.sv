module l1d_line_buffers #(
  parameter int LB_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lb_enable,

  input  logic                          load0_accept,
  input  logic [33:0]                   load0_line,
  input  logic                          load1_accept,
  input  logic [33:0]                   load1_line,
  output logic                          load0_hit,
  output logic [LB_ENTRIES-1:0]         load0_match,
  output logic                          load1_hit,
  output logic [LB_ENTRIES-1:0]         load1_match,

  input  logic                          store_valid,
  input  logic                          store_ready,
  input  logic [33:0]                   store_line,
  input  logic                          fill_accepted,
  input  logic [7:0]                    fill_set,
  input  logic                          write_valid,
  input  logic [33:0]                   write_line,
  input  logic                          victim_valid,
  input  logic [33:0]                   victim_line,

  output logic                          alloc0_ready,
  output logic [$clog2(LB_ENTRIES)-1:0] alloc0_entry,
  output logic                          alloc1_ready,
  output logic [$clog2(LB_ENTRIES)-1:0] alloc1_entry,

  input  logic                          pending0,
  input  logic [$clog2(LB_ENTRIES)-1:0] pending0_entry,
  input  logic [33:0]                   pending0_line,
  input  logic                          pending0_hit,
  input  logic                          pending1,
  input  logic [$clog2(LB_ENTRIES)-1:0] pending1_entry,
  input  logic [33:0]                   pending1_line,
  input  logic                          pending1_hit,

  input  logic [LB_ENTRIES-1:0]         read0_match,
  output logic                          read0_hit,
  output logic                          read0_live,
  input  logic [LB_ENTRIES-1:0]         read1_match,
  output logic                          read1_hit,
  output logic                          read1_live,
  output logic                          accept_valid
);

  localparam int INDEX_BITS = $clog2(LB_ENTRIES);
  localparam int HALF = LB_ENTRIES / 2;
  localparam int HALF_BITS = $clog2(HALF);
  localparam logic [2:0] AGE_FREE = 3'd5;

  logic [LB_ENTRIES-1:0] entry_valid;
  logic [LB_ENTRIES-1:0] entry_hit;
  logic [33:0]           entry_line [LB_ENTRIES];
  logic [2:0]            entry_age [LB_ENTRIES];
  logic [HALF_BITS-1:0]  pointer0;
  logic [HALF_BITS-1:0]  pointer1;

  // an allocation of the last cycle, written into its entry in this one
  logic [1:0]            pending;
  logic [1:0]            pending_live;
  logic [INDEX_BITS-1:0] pending_entry [2];
  logic [33:0]           pending_line [2];
  logic [1:0]            pending_hit;
  logic [LB_ENTRIES-1:0] shadow;

  logic [LB_ENTRIES-1:0] live;
  logic [LB_ENTRIES-1:0] match0;
  logic [LB_ENTRIES-1:0] match1;
  logic [1:0]            pending_match0;
  logic [1:0]            pending_match1;
  logic                  store_accept;
  logic                  last_store;
  logic [33:0]           last_store_line;
  logic [7:0]            fill_set_q;
  logic                  block0;
  logic                  block1;
  logic                  drop_valid;
  logic [33:0]           drop_line;
  logic [LB_ENTRIES-1:0] drop;
  logic [1:0]            pending_drop;
  logic [LB_ENTRIES-1:0] touch;
  logic [LB_ENTRIES-1:0] touched;
  logic [LB_ENTRIES-1:0] shadow0;
  logic [LB_ENTRIES-1:0] shadow1;

  logic [HALF-1:0]       free0;
  logic [HALF-1:0]       free1;
  logic                  found0;
  logic                  found1;
  logic [HALF_BITS-1:0]  pick0;
  logic [HALF_BITS-1:0]  pick1;

  assign pending = {pending1, pending0};
  assign pending_entry[0] = pending0_entry;
  assign pending_entry[1] = pending1_entry;
  assign pending_line[0] = pending0_line;
  assign pending_line[1] = pending1_line;
  assign pending_hit = {pending1_hit, pending0_hit};

  always_comb begin
    for (int e = 0; e < LB_ENTRIES; e++) begin
      shadow0[e] = pending[0] & (pending_entry[0] == INDEX_BITS'(e));
      shadow1[e] = pending[1] & (pending_entry[1] == INDEX_BITS'(e));
    end
  end

  assign shadow = shadow0 | shadow1;

  // line match, entries and pending allocations alike
  assign live = entry_valid & ~shadow & {LB_ENTRIES{lb_enable}};

  always_comb begin
    for (int e = 0; e < LB_ENTRIES; e++) begin
      match0[e] = live[e] & ~|(entry_line[e] ^ load0_line);
      match1[e] = live[e] & ~|(entry_line[e] ^ load1_line);
    end
    for (int p = 0; p < 2; p++) begin
      pending_match0[p] = pending[p] & pending_live[p] & lb_enable & ~|(pending_line[p] ^ load0_line);
      pending_match1[p] = pending[p] & pending_live[p] & lb_enable & ~|(pending_line[p] ^ load1_line);
    end
  end

  // A store hides its line from loads of its own cycle and of the next, and its entries are dropped
  // a cycle late. The fill port is too far away for a compare in the fill's own cycle, so a fill
  // hides its whole set from the cycle after its acceptance, by the set bits registered on their way
  // from the port, and the entries of that set are dropped then.
  assign store_accept = store_valid & store_ready;
  assign accept_valid = store_accept | fill_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_store <= 1'b0;
    end else begin
      last_store <= store_accept;
    end
  end

  always_ff @(posedge clk) begin
    last_store_line <= store_line;
    fill_set_q <= fill_set;
  end

  assign block0 = (store_accept & (store_line == load0_line)) | (last_store & (last_store_line == load0_line)) | (fill_accepted & (fill_set_q == load0_line[7:0]));
  assign block1 = (store_accept & (store_line == load1_line)) | (last_store & (last_store_line == load1_line)) | (fill_accepted & (fill_set_q == load1_line[7:0]));

  assign load0_hit = ((|match0) | (|pending_match0)) & ~block0;
  assign load1_hit = ((|match1) | (|pending_match1)) & ~block1;

  // matched entry, one-hot; a pending allocation stands for its entry
  assign load0_match = match0 | ({LB_ENTRIES{pending_match0[0]}} & shadow0) | ({LB_ENTRIES{pending_match0[1]}} & shadow1);
  assign load1_match = match1 | ({LB_ENTRIES{pending_match1[0]}} & shadow0) | ({LB_ENTRIES{pending_match1[1]}} & shadow1);

  // allocation candidates, even entries for port 0 and odd for port 1
  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      free0[k] = (entry_age[2 * k] == AGE_FREE) & ~touched[2 * k] & ~shadow[2 * k];
      free1[k] = (entry_age[2 * k + 1] == AGE_FREE) & ~touched[2 * k + 1] & ~shadow[2 * k + 1];
    end
  end

  function automatic logic [HALF_BITS-1:0] advance(logic [HALF_BITS-1:0] start, logic [HALF_BITS:0] step);
    logic [HALF_BITS:0] sum;
    sum = {1'b0, start} + step;
    return sum >= (HALF_BITS + 1)'(HALF) ? HALF_BITS'(sum - (HALF_BITS + 1)'(HALF)) : HALF_BITS'(sum);
  endfunction

  always_comb begin
    found0 = 1'b0;
    found1 = 1'b0;
    pick0 = pointer0;
    pick1 = pointer1;
    for (int step = HALF - 1; step >= 0; step--) begin
      if (free0[advance(pointer0, (HALF_BITS + 1)'(step))]) begin
        found0 = 1'b1;
        pick0 = advance(pointer0, (HALF_BITS + 1)'(step));
      end
      if (free1[advance(pointer1, (HALF_BITS + 1)'(step))]) begin
        found1 = 1'b1;
        pick1 = advance(pointer1, (HALF_BITS + 1)'(step));
      end
    end
  end

  assign alloc0_entry = {pick0, 1'b0};
  assign alloc1_entry = {pick1, 1'b1};

  // an entry that the other port matches in this cycle is not taken
  assign alloc0_ready = found0 & lb_enable & ~(load1_accept & match1[alloc0_entry]);
  assign alloc1_ready = found1 & lb_enable & ~(load0_accept & match0[alloc1_entry]);

  // invalidation
  assign drop_valid = write_valid | victim_valid;
  assign drop_line = victim_valid ? victim_line : write_line;

  always_comb begin
    for (int e = 0; e < LB_ENTRIES; e++) begin
      drop[e] = (last_store & (entry_line[e] == last_store_line)) | (fill_accepted & (entry_line[e][7:0] == fill_set_q)) | (drop_valid & (entry_line[e] == drop_line));
      touch[e] = (load0_accept & match0[e]) | (load1_accept & match1[e]);
    end
    for (int p = 0; p < 2; p++) begin
      pending_drop[p] = (drop_valid & (pending_line[p] == drop_line)) | (fill_accepted & (pending_line[p][7:0] == fill_set_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_live <= '0;
    end else begin
      pending_live <= {~block1, ~block0};
    end
  end

  // entry state; a pending allocation takes its entry with the compare of its load
  // The age register runs a cycle behind the loads that match an entry: a match is registered
  // (touched) and counts as age 0 until the age has taken it, which keeps the match compare off the
  // age counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      touched <= touch;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LB_ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_age[e] <= AGE_FREE;
      end else if (shadow[e]) begin
        entry_valid[e] <= pending_live[e % 2] & ~pending_drop[e % 2] & pending_hit[e % 2];
        entry_age[e] <= '0;
      end else begin
        entry_valid[e] <= entry_valid[e] & ~drop[e];
        if (touched[e]) begin
          entry_age[e] <= 3'd1;
        end else if (entry_age[e] != AGE_FREE) begin
          entry_age[e] <= entry_age[e] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LB_ENTRIES; e++) begin
      if (shadow[e]) begin
        entry_line[e] <= pending_line[e % 2];
        entry_hit[e] <= pending_hit[e % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer0 <= '0;
      pointer1 <= '0;
    end else begin
      if (pending[0]) begin
        pointer0 <= advance(pending_entry[0][INDEX_BITS-1:1], (HALF_BITS + 1)'(1));
      end
      if (pending[1]) begin
        pointer1 <= advance(pending_entry[1][INDEX_BITS-1:1], (HALF_BITS + 1)'(1));
      end
    end
  end

  assign read0_hit = |(entry_hit & read0_match);
  assign read1_hit = |(entry_hit & read1_match);

  // whether the entry of each port's last load can still be matched
  assign read0_live = pending[0] ? pending_live[0] & lb_enable : |(live & read0_match);
  assign read1_live = pending[1] ? pending_live[1] & lb_enable : |(live & read1_match);

endmodule
