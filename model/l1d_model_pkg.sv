package l1d_model_pkg;

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // most cycles from the later of a store's acceptance and the previous store's response to its
  // response, leaving out the cycles in which evict_valid is high and evict_ready low
  localparam int STORE_RESPONSE_BOUND = 61;

  // a store with no byte enabled may or may not set the dirty bit
  typedef enum bit [1:0] {CLEAN, DIRTY, MAYBE_DIRTY} dirt_e;

  function automatic bit [7:0] set_of(bit [33:0] line);
    return line[7:0];
  endfunction

  function automatic bit [39:0] line_address(bit [33:0] line);
    return {line, 6'd0};
  endfunction

  function automatic bit [127:0] load_bytes(bit [511:0] line_data, bit [5:0] offset);
    bit [127:0] result = '0;
    for (int i = 0; i < 16; i++)
      if (int'(offset) + i < 64)
        result[8*i +: 8] = line_data[8*(int'(offset) + i) +: 8];
    return result;
  endfunction

  function automatic bit [511:0] merge_chunk(bit [511:0] line_data, bit [1:0] chunk,
                                             bit [127:0] store_data, bit [15:0] enables);
    for (int i = 0; i < 16; i++)
      if (enables[i])
        line_data[128*int'(chunk) + 8*i +: 8] = store_data[8*i +: 8];
    return line_data;
  endfunction

  // the event counters in register order, from LOAD0_COUNT at address 2
  typedef enum int {
    COUNT_LOAD0, COUNT_LOAD1, COUNT_LB_HIT, COUNT_LINE_READ, COUNT_STORE, COUNT_STORE_MISS,
    COUNT_FILL, COUNT_EVICT, COUNT_ARB_WAIT, COUNT_DISCARD
  } counter_e;

  // The cycle in which an event reaches the register file, from the cycle in which it is seen at the
  // ports: a load's or store's acceptance, a store's response, an eviction's take, or a fill's
  // acceptance. A fill that evicted is placed from the take of its eviction instead.
  function automatic longint sampling_cycle(counter_e counter, longint seen, bit waited = 1'b0,
                                            bit evicted = 1'b0);
    case (counter)
      COUNT_LINE_READ: return seen + (waited ? 3 : 2);
      COUNT_STORE_MISS: return seen;
      COUNT_FILL: return seen + (evicted ? 6 : 10);
      COUNT_DISCARD: return seen + 6;
      default: return seen + 1;
    endcase
  endfunction

  // CONTROL.COUNT_FREEZE over time, which exists from the fourth revision on. Each change takes
  // effect in the cycle after an access cycle that is known to lie between first and last.
  class register_model;
    int     revision;
    longint change_first [$];
    longint change_last [$];
    int     change_value [$];

    function new(int revision);
      this.revision = revision;
    endfunction

    function bit freeze_exists();
      return revision >= 4;
    endfunction

    function bit [31:0] control_mask();
      return freeze_exists() ? 32'h3 : 32'h1;
    endfunction

    // -1 stands for a value that the bench cannot know, such as that of a write cut by a reset
    function void freeze_change(int value, longint first, longint last);
      change_first.push_back(first);
      change_last.push_back(last);
      change_value.push_back(freeze_exists() ? value : 0);
    endfunction

    function void control_written(bit [31:0] value, longint first, longint last);
      freeze_change(int'(value[1]), first, last);
    endfunction

    // the reset clears COUNT_FREEZE from the cycle in which it takes effect
    function void clk_reset(longint at);
      freeze_change(0, at - 1, at - 1);
    endfunction

    function int frozen_at(longint at);
      int state = 0;
      foreach (change_value[i]) begin
        if (at > change_last[i])
          state = change_value[i];
        else if (at > change_first[i] && state != change_value[i])
          return -1;
        else
          return state;
      end
      return state;
    endfunction

    function int frozen_now();
      return change_value.size() == 0 ? 0 : change_value[$];
    endfunction

    // 1 when an event sampled in this cycle is counted, 0 when it is not, -1 when either can be
    function int counted(longint sampled);
      int state = frozen_at(sampled);
      return state < 0 ? -1 : 1 - state;
    endfunction
  endclass

  class fill_record;
    bit [33:0]  line;
    longint     accepted;
    bit         discarded;
    bit         stale;
    bit         victim_valid;
    bit [33:0]  victim_line;
    dirt_e      victim_dirt;
    bit [511:0] victim_data;
    bit         offered;
    bit         taken;
    bit         ended;

    // the cycle of the write is not seen at the ports: loads accepted up to
    // old_through must see the old contents and loads from new_from on the new
    // ones, and in between each load that only one side explains narrows it
    longint     old_through;
    longint     new_from;
    longint     last_old_seen;
    longint     first_new_seen;

    function string window_check();
      string what = $sformatf("fill of line %h accepted in cycle %0d", line_address(line), accepted);
      if (last_old_seen > first_new_seen)
        return $sformatf("%s: a load accepted in cycle %0d saw the old contents, after a load accepted in cycle %0d saw the new ones",
                         what, last_old_seen, first_new_seen);
      if (first_new_seen <= old_through)
        return $sformatf("%s: a load accepted in cycle %0d saw the new contents, but the fill cannot write before cycle %0d",
                         what, first_new_seen, old_through + 1);
      if (last_old_seen >= new_from)
        return $sformatf("%s: a load accepted in cycle %0d saw the old contents, after the fill had ended (cycle %0d)",
                         what, last_old_seen, new_from - 1);
      return "";
    endfunction
  endclass

  class store_record;
    bit [39:0]  addr;
    bit [127:0] data;
    bit [15:0]  enables;
    longint     accepted;
    bit         may_hit;
    bit         may_miss;
    bit         responded;
    bit         hit;
  endclass

  class load_record;
    int          port;
    bit [39:0]   addr;
    longint      accepted;
    bit          new_hit;
    bit [127:0]  new_data;
    fill_record  fill;
    bit          old_hit;
    bit [127:0]  old_data;
    store_record stores [$];
  endclass

  class l1d_model;
    bit         valid   [SETS][WAYS];
    bit [25:0]  tag     [SETS][WAYS];
    dirt_e      dirt    [SETS][WAYS];
    bit [511:0] data    [SETS][WAYS];
    bit [1:0]   pointer [SETS];

    fill_record  fill;
    bit          fill_busy;
    store_record stores [$];

    // A fill offered while the eviction of its line was taken. The mark belongs to the offer, which
    // the L2 holds through a clk reset, so only the acceptance or a cycle without fill_valid ends it.
    bit          stale_offer;
    bit [33:0]   stale_line;

    function new();
      stale_offer = 1'b0;
      stale_line = '0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        pointer[s] = 2'd0;
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 1'b0;
          tag[s][w] = '0;
          dirt[s][w] = CLEAN;
          data[s][w] = '0;
        end
      end
      fill = null;
      fill_busy = 1'b0;
      stores.delete();
    endfunction

    function int lookup(bit [33:0] line);
      bit [7:0] s = set_of(line);
      for (int w = 0; w < WAYS; w++)
        if (valid[s][w] && tag[s][w] == line[33:8])
          return w;
      return -1;
    endfunction

    function bit present(bit [33:0] line);
      return lookup(line) >= 0;
    endfunction

    function bit [511:0] line_data(bit [33:0] line);
      int w = lookup(line);
      if (w < 0)
        return '0;
      return data[set_of(line)][w];
    endfunction

    function int victim_way(bit [7:0] s);
      for (int w = 0; w < WAYS; w++)
        if (!valid[s][w])
          return w;
      return int'(pointer[s]);
    endfunction

    function bit in_window(bit [33:0] line, longint cycle);
      if (fill == null)
        return 1'b0;
      if (fill.discarded || cycle >= fill.new_from)
        return 1'b0;
      return line == fill.line || (fill.victim_valid && line == fill.victim_line);
    endfunction

    function bit settled_hit(bit [33:0] line, longint cycle);
      return present(line) && !in_window(line, cycle);
    endfunction

    function bit fill_in_progress();
      return fill != null && fill_busy;
    endfunction

    // stores

    function store_record store_accept(bit [39:0] addr, bit [127:0] store_data,
                                       bit [15:0] enables, longint cycle);
      store_record s = new;
      bit here = present(addr[39:6]);
      s.addr = addr;
      s.data = store_data;
      s.enables = enables;
      s.accepted = cycle;
      s.may_hit = here;
      s.may_miss = !here;
      stores.push_back(s);
      return s;
    endfunction

    function string store_write(store_record s);
      bit [33:0] line = s.addr[39:6];
      bit [7:0] set = set_of(line);
      int w = lookup(line);
      if (w >= 0) begin
        data[set][w] = merge_chunk(data[set][w], s.addr[5:4], s.data, s.enables);
        if (s.enables != 0)
          dirt[set][w] = DIRTY;
        else if (dirt[set][w] == CLEAN)
          dirt[set][w] = MAYBE_DIRTY;
        return "";
      end

      // the line was replaced in the model at the fill's acceptance, but the
      // store may have looked up before the fill read its victim
      if (fill == null)
        return $sformatf("store to %h accepted in cycle %0d hit, but line %h is not in the cache",
                         s.addr, s.accepted, line_address(line));
      if (!fill.discarded && fill.victim_valid && fill.victim_line == line) begin
        if (fill.offered || fill.ended)
          return $sformatf("store to %h accepted in cycle %0d hit line %h after the fill of line %h had %s it",
                           s.addr, s.accepted, line_address(line), line_address(fill.line),
                           fill.offered ? "evicted" : "replaced");
        fill.victim_data = merge_chunk(fill.victim_data, s.addr[5:4], s.data, s.enables);
        if (s.enables != 0)
          fill.victim_dirt = DIRTY;
        else if (fill.victim_dirt == CLEAN)
          fill.victim_dirt = MAYBE_DIRTY;
        return "";
      end
      return $sformatf("store to %h accepted in cycle %0d hit, but line %h is not in the cache",
                       s.addr, s.accepted, line_address(line));
    endfunction

    function string store_response(bit hit, longint cycle, output store_record s);
      s = null;
      if (stores.size() == 0)
        return "store response with no store outstanding";
      s = stores.pop_front();
      s.responded = 1'b1;
      s.hit = hit;
      if (hit && !s.may_hit)
        return $sformatf("store to %h accepted in cycle %0d hit, but its line was absent from acceptance to response",
                         s.addr, s.accepted);
      if (!hit && !s.may_miss)
        return $sformatf("store to %h accepted in cycle %0d missed, but its line was present from acceptance to response",
                         s.addr, s.accepted);
      if (hit)
        return store_write(s);
      return "";
    endfunction

    // loads

    function load_record load_accept(int port, bit [39:0] addr, longint cycle);
      load_record r = new;
      bit [33:0] line = addr[39:6];
      r.port = port;
      r.addr = addr;
      r.accepted = cycle;
      r.new_hit = present(line);
      r.new_data = r.new_hit ? load_bytes(line_data(line), addr[5:0]) : '0;
      r.fill = null;
      if (in_window(line, cycle)) begin
        r.fill = fill;
        r.old_hit = fill.victim_valid && line == fill.victim_line;
        r.old_data = r.old_hit ? load_bytes(fill.victim_data, addr[5:0]) : '0;
      end
      foreach (stores[i])
        if (stores[i].addr[39:6] == line)
          r.stores.push_back(stores[i]);
      return r;
    endfunction

    // a byte may also come from a store outstanding at acceptance
    function bit load_matches(load_record r, bit want_hit, bit [127:0] base,
                              bit hit, bit [127:0] got);
      if (hit != want_hit)
        return 1'b0;
      if (!hit)
        return got == 0;
      for (int i = 0; i < 16; i++) begin
        int position = int'(r.addr[5:0]) + i;
        bit byte_ok = got[8*i +: 8] == base[8*i +: 8];
        if (position < 64)
          foreach (r.stores[k]) begin
            store_record s = r.stores[k];
            if (!(s.responded && !s.hit) && position / 16 == int'(s.addr[5:4])
                && s.enables[position % 16]
                && got[8*i +: 8] == s.data[8*(position % 16) +: 8])
              byte_ok = 1'b1;
          end
        if (!byte_ok)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function string load_response(load_record r, bit hit, bit [127:0] got, longint cycle);
      bit can_old = 1'b0;
      bit can_new = 1'b1;
      bit old_ok;
      bit new_ok;
      string expected;
      if (r.fill != null) begin
        can_old = r.accepted < r.fill.new_from;
        can_new = r.accepted > r.fill.old_through;
      end
      new_ok = can_new && load_matches(r, r.new_hit, r.new_data, hit, got);
      old_ok = can_old && load_matches(r, r.old_hit, r.old_data, hit, got);
      if (old_ok && !new_ok) begin
        if (r.accepted > r.fill.last_old_seen)
          r.fill.last_old_seen = r.accepted;
        return r.fill.window_check();
      end
      if (new_ok && !old_ok && r.fill != null) begin
        if (r.accepted < r.fill.first_new_seen)
          r.fill.first_new_seen = r.accepted;
        return r.fill.window_check();
      end
      if (new_ok || old_ok)
        return "";

      expected = "";
      if (can_new)
        expected = $sformatf("hit %0d data %h", r.new_hit, r.new_data);
      if (can_old)
        expected = $sformatf("%s%shit %0d data %h before the fill of line %h is written",
                             expected, can_new ? ", or " : "", r.old_hit, r.old_data,
                             line_address(r.fill.line));
      if (r.stores.size() != 0)
        expected = $sformatf("%s, with the bytes of %0d outstanding stores", expected, r.stores.size());
      return $sformatf("ld%0d load of %h accepted in cycle %0d returned hit %0d data %h, expected %s",
                       r.port, r.addr, r.accepted, hit, got, expected);
    endfunction

    // fills and evictions

    function fill_record fill_accept(bit [39:0] addr, bit [511:0] fill_data, longint cycle);
      fill_record f = new;
      bit [33:0] line = addr[39:6];
      bit [7:0] s = set_of(line);
      int w;
      f.line = line;
      f.accepted = cycle;
      f.old_through = cycle;
      f.new_from = NEVER;
      f.last_old_seen = -1;
      f.first_new_seen = NEVER;
      f.stale = stale_offer && stale_line == line;
      f.discarded = present(line) || f.stale;
      stale_offer = 1'b0;
      fill_busy = 1'b1;
      fill = f;
      if (f.discarded)
        return f;

      w = victim_way(s);
      f.victim_valid = valid[s][w];
      f.victim_line = {tag[s][w], s};
      f.victim_dirt = dirt[s][w];
      f.victim_data = data[s][w];
      valid[s][w] = 1'b1;
      tag[s][w] = line[33:8];
      dirt[s][w] = CLEAN;
      data[s][w] = fill_data;
      pointer[s] = 2'(w + 1);

      // a store still outstanding may have looked up before this fill or wait until it ends
      foreach (stores[i])
        if (set_of(stores[i].addr[39:6]) == s) begin
          if (stores[i].addr[39:6] == line)
            stores[i].may_hit = 1'b1;
          if (f.victim_valid && stores[i].addr[39:6] == f.victim_line)
            stores[i].may_miss = 1'b1;
        end
      return f;
    endfunction

    function void fill_not_offered();
      stale_offer = 1'b0;
    endfunction

    // cycle is the first cycle in which fill_ready is seen high again
    function string fill_end(longint cycle);
      fill_busy = 1'b0;
      if (fill == null)
        return "fill ended with no fill accepted";
      fill.ended = 1'b1;
      if (fill.discarded)
        return "";
      if (fill.offered && !fill.taken)
        return $sformatf("fill of line %h ended while its eviction was still offered",
                         line_address(fill.line));
      if (fill.victim_valid && fill.victim_dirt == DIRTY && !fill.taken)
        return $sformatf("fill of line %h ended without evicting its dirty victim %h",
                         line_address(fill.line), line_address(fill.victim_line));
      if (cycle + 1 < fill.new_from)
        fill.new_from = cycle + 1;
      return fill.window_check();
    endfunction

    function string evict_offer(bit [39:0] addr, bit [511:0] evict_data, longint cycle);
      string differing = "";
      if (!fill_in_progress())
        return $sformatf("eviction of %h offered with no fill in progress", addr);
      if (fill.discarded || !fill.victim_valid)
        return $sformatf("eviction of %h offered with no fill in progress that replaces a valid line", addr);
      if (fill.offered)
        return $sformatf("second eviction (%h) for the fill of line %h", addr, line_address(fill.line));
      fill.offered = 1'b1;
      if (fill.victim_dirt == CLEAN)
        return $sformatf("eviction of clean line %h", addr);
      if (addr != line_address(fill.victim_line))
        return $sformatf("eviction of %h, expected the victim %h of the fill of line %h",
                         addr, line_address(fill.victim_line), line_address(fill.line));
      for (int i = 0; i < 64; i++)
        if (evict_data[8*i +: 8] != fill.victim_data[8*i +: 8])
          differing = {differing, $sformatf(" %0d", i)};
      if (differing != "")
        return $sformatf("eviction of %h differs in bytes%s: got %h expected %h",
                         addr, differing, evict_data, fill.victim_data);
      return "";
    endfunction

    // the L2 read the offered fill before it took the eviction, so a fill of
    // the evicted line carries the older copy and must be discarded
    function string evict_taken(longint cycle, bit fill_offered, bit [39:0] fill_address);
      if (fill == null)
        return "eviction taken that was never offered";
      if (!fill.offered)
        return "eviction taken that was never offered";
      fill.taken = 1'b1;
      if (fill_offered && fill_address[39:6] == fill.victim_line) begin
        stale_offer = 1'b1;
        stale_line = fill.victim_line;
      end
      if (cycle > fill.old_through)
        fill.old_through = cycle;
      return fill.window_check();
    endfunction

  endclass

endpackage
