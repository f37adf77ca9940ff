localparam string CASE_FOLDER = "tests/cases/";

task automatic case_registers(tb_op ops[$]);
  bit [31:0] value;
  bit done;
  foreach (ops[i]) begin
    wait_until(ops[i].at);
    ops[i].accepted = cycle;
    reg_access(ops[i].kind == OP_REG_WRITE, ops[i].addr[3:0], ops[i].value, value, done);
    ops[i].responded = cycle;
    if (!done)
      fail($sformatf("%s: register access cut short", ops[i].origin));
    else if (ops[i].kind == OP_REG_READ && ops[i].check_value && value != ops[i].value)
      fail($sformatf("%s: %s read %h, expected %h", ops[i].origin, register_name(ops[i].addr[3:0]),
                     value, ops[i].value));
  end
endtask

task automatic run_case_file(string name);
  string path = {CASE_FOLDER, name};
  int file = $fopen(path, "r");
  string text;
  string words [$];
  string message;
  tb_op op;
  tb_op ops [$];
  tb_op registers [$];
  int number = 0;
  longint start;

  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  while ($fgets(text, file) != 0) begin
    number++;
    split_words(text, words);
    if (words.size() == 0)
      continue;
    message = parse_case_line(words, $sformatf("%s:%0d", name, number), op);
    if (message != "") begin
      fail($sformatf("%s:%0d: %s", path, number, message));
      $fclose(file);
      return;
    end
    ops.push_back(op);
  end
  $fclose(file);
  if (ops.size() == 0) begin
    fail($sformatf("%s holds no operation", path));
    return;
  end

  hazard_start(name);
  refetch_ops.delete();
  start = cycle + 4;
  foreach (ops[i]) begin
    ops[i].at += start;
    case (ops[i].kind)
      OP_LOAD0: load_waiting[0].push_back(ops[i]);
      OP_LOAD1: load_waiting[1].push_back(ops[i]);
      OP_STORE: store_waiting.push_back(ops[i]);
      OP_FILL: fill_waiting.push_back(ops[i]);
      OP_EVICT_READY, OP_EVICT_HOLD, OP_REFETCH: control_waiting.push_back(ops[i]);
      default: registers.push_back(ops[i]);
    endcase
  end
  case_registers(registers);
  while (traffic_waiting() || control_waiting.size() != 0)
    @(posedge clk);
  hazard_finish(name);

  foreach (ops[i])
    if (ops[i].kind inside {OP_LOAD0, OP_LOAD1, OP_STORE})
      $display("  %s accepted in %0d, %s in %0d", ops[i].origin, ops[i].accepted - start,
               ops[i].hit ? "hit" : "miss", ops[i].responded - start);
    else if (ops[i].kind == OP_FILL)
      $display("  %s accepted in %0d, %s in %0d", ops[i].origin, ops[i].accepted - start,
               fill_outcome(ops[i]), ops[i].responded - start);
  foreach (refetch_ops[i])
    $display("  %s of %h raised in %0d, eviction taken in %0d, accepted in %0d, %s in %0d", refetch_ops[i].origin,
             refetch_ops[i].addr, refetch_ops[i].at - start, refetch_ops[i].evict_taken - start,
             refetch_ops[i].accepted - start, fill_outcome(refetch_ops[i]), refetch_ops[i].responded - start);
endtask

function automatic string fill_outcome(tb_op op);
  return op.discarded ? "discarded" : "ended";
endfunction

task automatic run_cases();
  int list = $fopen({CASE_FOLDER, "cases.list"}, "r");
  string text;
  string words [$];
  int count = 0;
  if (list == 0) begin
    fail({"cannot open ", CASE_FOLDER, "cases.list"});
    return;
  end
  while ($fgets(text, list) != 0) begin
    split_words(text, words);
    if (words.size() == 0)
      continue;
    run_case_file(words[0]);
    count++;
  end
  $fclose(list);
  if (count == 0)
    fail("cases.list names no case");
  $display("%0d cases run", count);
endtask
