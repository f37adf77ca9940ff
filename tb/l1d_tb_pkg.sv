package l1d_tb_pkg;

  typedef enum int {
    OP_LOAD0, OP_LOAD1, OP_STORE, OP_FILL, OP_EVICT_READY, OP_EVICT_HOLD, OP_REFETCH, OP_REG_WRITE, OP_REG_READ
  } op_kind_e;

  typedef enum int {EXPECT_ANY, EXPECT_HIT, EXPECT_MISS, EXPECT_INSTALL, EXPECT_DISCARD} expect_e;

  // register numbers
  localparam bit [3:0] REG_CONTROL = 4'd0;
  localparam bit [3:0] REG_STATUS = 4'd1;
  localparam bit [3:0] REG_LOAD0 = 4'd2;
  localparam bit [3:0] REG_LOAD1 = 4'd3;
  localparam bit [3:0] REG_LB_HIT = 4'd4;
  localparam bit [3:0] REG_LINE_READ = 4'd5;
  localparam bit [3:0] REG_STORE = 4'd6;
  localparam bit [3:0] REG_STORE_MISS = 4'd7;
  localparam bit [3:0] REG_FILL = 4'd8;
  localparam bit [3:0] REG_EVICT = 4'd9;
  localparam bit [3:0] REG_ARB_WAIT = 4'd10;
  localparam bit [3:0] REG_DISCARD = 4'd11;
  localparam bit [3:0] REG_REVISION = 4'd12;

  // REVISION reads 0 in the first and second revisions, where address 12 is reserved, and 3 in the third
  localparam bit [3:0] LAYOUT_REVISION = 4'd0;

  function automatic string register_name(bit [3:0] number);
    case (number)
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_LOAD0: return "LOAD0_COUNT";
      REG_LOAD1: return "LOAD1_COUNT";
      REG_LB_HIT: return "LB_HIT_COUNT";
      REG_LINE_READ: return "LINE_READ_COUNT";
      REG_STORE: return "STORE_COUNT";
      REG_STORE_MISS: return "STORE_MISS_COUNT";
      REG_FILL: return "FILL_COUNT";
      REG_EVICT: return "EVICT_COUNT";
      REG_ARB_WAIT: return "ARB_WAIT_COUNT";
      REG_DISCARD: return "DISCARD_COUNT";
      REG_REVISION: return "REVISION";
      default: return $sformatf("reserved %0d", number);
    endcase
  endfunction

  // xorshift64*, seeded from the run's seed so that every run repeats exactly
  class tb_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'hbf58_476d_1ce4_e5b9;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide128();
      return {next(), next()};
    endfunction
  endclass

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  // the L2's copy of every line: a fixed pattern until an eviction replaces it
  class l2_memory;
    bit [511:0] lines [bit [33:0]];

    function bit [511:0] read(bit [33:0] line);
      bit [511:0] result;
      if (lines.exists(line))
        return lines[line];
      for (int k = 0; k < 8; k++)
        result[64*k +: 64] = mix64({27'd0, line, 3'(k)} + 64'h5151);
      return result;
    endfunction

    function void write(bit [33:0] line, bit [511:0] line_data);
      lines[line] = line_data;
    endfunction

  endclass

  class tb_op;
    op_kind_e   kind;
    longint     at;
    bit         exact;
    bit [39:0]  addr;
    bit [127:0] data;
    bit [15:0]  enables;
    bit [31:0]  value;
    bit         check_value;
    expect_e    expected;
    string      origin;
    longint     accepted;
    longint     responded;
    bit         hit;
    bit         discarded;
    bit [127:0] result;
    longint     evict_taken;

    function new(op_kind_e kind, longint at, bit [39:0] addr = '0);
      this.kind = kind;
      this.at = at;
      this.addr = addr;
      this.expected = EXPECT_ANY;
      this.origin = "";
      this.accepted = -1;
      this.responded = -1;
      this.evict_taken = -1;
    endfunction
  endclass

  function automatic void split_words(string text, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte character = text[i];
      if (character == "#")
        break;
      // carriage return as a number, since the language defines no escape for it
      if (character == " " || character == "\t" || character == "\n" || character == 8'd13) begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end
      else
        word = {word, string'(character)};
    end
    if (word.len() != 0)
      words.push_back(word);
  endfunction

  function automatic bit is_hex(string word);
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      byte character = word[i];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F") || character == "_"))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_decimal(string word);
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (word[i] < "0" || word[i] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int hex_digits(string word);
    int digits = 0;
    for (int i = 0; i < word.len(); i++)
      if (word[i] != "_")
        digits++;
    return digits;
  endfunction

  // widest hexadecimal field of each operation, so that nothing is cut off silently
  function automatic int field_width(string port, int position);
    case (port)
      "ld0", "ld1", "fill": return 10;
      "st": return position == 2 ? 10 : position == 3 ? 4 : 32;
      "evict_ready": return 1;
      default: return 8;
    endcase
  endfunction

  function automatic bit [127:0] hex_value(string word);
    bit [127:0] value = '0;
    for (int i = 0; i < word.len(); i++) begin
      byte character = word[i];
      if (character == "_")
        continue;
      value = value << 4;
      if (character >= "0" && character <= "9")
        value[3:0] = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        value[3:0] = 4'(character - "a" + 10);
      else
        value[3:0] = 4'(character - "A" + 10);
    end
    return value;
  endfunction

  // evict_hold N: the L2 takes each eviction N cycles after it is offered (0 ends the mode)
  // refetch K: the L2 raises a fill of each evicted line K cycles before it takes the eviction
  function automatic string parse_l2_mode(string words[$], string origin, output tb_op op);
    string number;
    bit negative;
    op = null;
    if (words.size() != 3)
      return $sformatf("'%s' needs one field", words[1]);
    number = words[2];
    negative = number.len() > 1 && number[0] == "-";
    if (negative)
      number = number.substr(1, number.len() - 1);
    if (words[1] == "refetch" && words[2] == "off") begin
      op = new(OP_REFETCH, words[0].atoi());
      op.check_value = 1'b0;
    end
    else if (!is_decimal(number) || number.len() > 4 || (negative && words[1] == "evict_hold"))
      return $sformatf("field '%s' of %s is not a %snumber of cycles", words[2], words[1],
                       words[1] == "refetch" ? "signed " : "");
    else begin
      op = new(words[1] == "refetch" ? OP_REFETCH : OP_EVICT_HOLD, words[0].atoi());
      op.value = negative ? -32'(number.atoi()) : 32'(number.atoi());
      op.check_value = 1'b1;
    end
    op.exact = 1'b1;
    op.origin = origin;
    return "";
  endfunction

  // one line of a case file, with the cycle taken relative to the case start
  function automatic string parse_case_line(string words[$], string origin, output tb_op op);
    string port;
    int needed;
    bit [127:0] first;
    bit [127:0] expected_word;
    op = null;
    if (words.size() < 2 || !is_decimal(words[0]))
      return "expected a cycle number and an operation";
    port = words[1];
    if (port == "evict_hold" || port == "refetch")
      return parse_l2_mode(words, origin, op);
    case (port)
      "ld0", "ld1": needed = 3;
      "st": needed = 5;
      "fill": needed = 3;
      "evict_ready": needed = 3;
      "reg_write": needed = 4;
      "reg_read": needed = 3;
      default: return $sformatf("unknown operation '%s'", port);
    endcase
    if (words.size() < needed)
      return $sformatf("'%s' needs %0d fields", port, needed);
    for (int i = 2; i < needed; i++)
      if (!is_hex(words[i]) || (port.substr(0, 2) == "reg" && i == 2 && !is_decimal(words[i])))
        return $sformatf("field '%s' is not a number", words[i]);
      else if (port.substr(0, 2) != "reg" || i != 2)
        if (hex_digits(words[i]) > field_width(port, i))
          return $sformatf("field '%s' has more than %0d digits", words[i], field_width(port, i));
    if (port == "evict_ready" && words[2] != "0" && words[2] != "1")
      return "evict_ready takes 0 or 1";

    first = hex_value(words[2]);
    case (port)
      "ld0": op = new(OP_LOAD0, words[0].atoi(), first[39:0]);
      "ld1": op = new(OP_LOAD1, words[0].atoi(), first[39:0]);
      "st": begin
        op = new(OP_STORE, words[0].atoi(), first[39:0]);
        op.enables = 16'(hex_value(words[3]));
        op.data = hex_value(words[4]);
      end
      "fill": op = new(OP_FILL, words[0].atoi(), first[39:0]);
      "evict_ready": begin
        op = new(OP_EVICT_READY, words[0].atoi());
        op.value = 32'(first != 0);
      end
      "reg_write": begin
        op = new(OP_REG_WRITE, words[0].atoi());
        op.addr = 40'(words[2].atoi());
        op.value = 32'(hex_value(words[3]));
      end
      "reg_read": begin
        op = new(OP_REG_READ, words[0].atoi());
        op.addr = 40'(words[2].atoi());
      end
      default: ;
    endcase
    op.exact = 1'b1;
    op.origin = origin;

    if (words.size() > needed + 1)
      return "too many fields";
    if (words.size() == needed + 1) begin
      string last = words[needed];
      if ((port == "ld0" || port == "ld1" || port == "st") && (last == "hit" || last == "miss"))
        op.expected = last == "hit" ? EXPECT_HIT : EXPECT_MISS;
      else if (port == "fill" && (last == "install" || last == "discard"))
        op.expected = last == "install" ? EXPECT_INSTALL : EXPECT_DISCARD;
      else if (port == "reg_read" && is_hex(last) && hex_digits(last) <= 8) begin
        expected_word = hex_value(last);
        op.value = expected_word[31:0];
        op.check_value = 1'b1;
      end
      else
        return $sformatf("'%s' is not an outcome of %s", last, port);
    end
    if (op.kind == OP_REG_WRITE || op.kind == OP_REG_READ)
      if (op.addr > 15)
        return "register number above 15";
    return "";
  endfunction

endpackage
