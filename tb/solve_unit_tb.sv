// Solve unit testbench
`timescale 1ns/1ps

module solve_unit_tb;

  localparam int SUMS = 189;
  localparam int WEIGHTS = 18;
  localparam int MAX_CASES = 64;
  localparam int CASE_WORDS = SUMS + 1;
  localparam int RESULT_WORDS = WEIGHTS + 1;
  localparam int SOLVE_BOUND = 12000;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_GAP = 3;
  localparam real PERIOD = 0.709;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic load_ready;
  logic load_start = 1'b0;
  logic [31:0] load_diag_load = '0;
  logic load_cancel = 1'b0;
  logic load_valid = 1'b0;
  logic [47:0] load_sum_re = '0;
  logic [47:0] load_sum_im = '0;
  logic weight_valid;
  logic [4:0] weight_index;
  logic [19:0] weight_re;
  logic [19:0] weight_im;
  logic weights_done;
  logic status_pivot_fail;
  logic [4:0] status_fail_column;
  logic status_nonfinite;
  logic status_weight_sat;

  solve_unit dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .load_ready         (load_ready),
    .load_start         (load_start),
    .load_diag_load     (load_diag_load),
    .load_cancel        (load_cancel),
    .load_valid         (load_valid),
    .load_sum_re        (load_sum_re),
    .load_sum_im        (load_sum_im),
    .weight_valid       (weight_valid),
    .weight_index       (weight_index),
    .weight_re          (weight_re),
    .weight_im          (weight_im),
    .weights_done       (weights_done),
    .status_pivot_fail  (status_pivot_fail),
    .status_fail_column (status_fail_column),
    .status_nonfinite   (status_nonfinite),
    .status_weight_sat  (status_weight_sat)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Cases
  string folder = "build/unit/solve";
  logic [95:0] inputs [MAX_CASES * CASE_WORDS];
  logic [39:0] results [MAX_CASES * RESULT_WORDS];
  string names [MAX_CASES];
  int case_total = 0;
  int seed = 1;

  // Solves in flight, oldest first
  int pending_case [$];
  longint pending_last_beat [$];
  logic [39:0] received [WEIGHTS];
  bit seen [WEIGHTS];

  longint cycle = 0;
  int errors = 0;
  int solved = 0;
  int flagged = 0;
  int longest = 0;
  bit timed = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at clk cycle %0d: %s", cycle, message);
  endtask

  task automatic load_cases();
    int handle;
    string line;
    $readmemh({folder, "/inputs.hex"}, inputs);
    $readmemh({folder, "/results.hex"}, results);
    handle = $fopen({folder, "/names.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", folder, "/names.txt"});
      return;
    end
    while (case_total < MAX_CASES && $fgets(line, handle) > 0) begin
      names[case_total] = line.substr(0, line.len() - 2);
      case_total++;
    end
    $fclose(handle);
    if (case_total == 0) fail({"no cases in ", folder});
    $display("solve: %0d cases from %s, seed %0d", case_total, folder, seed);
  endtask

  // Drive a batch: a start pulse, then the 189 sums with random gaps of up to max_gap cycles
  task automatic send_case(input int index, input int max_gap);
    int base = index * CASE_WORDS;
    while (load_ready !== 1'b1) @(negedge clk);
    load_start = 1'b1;
    load_cancel = inputs[base][32];
    load_diag_load = inputs[base][31:0];
    pending_case.push_back(index);
    @(negedge clk);
    load_start = 1'b0;
    for (int a = 0; a < SUMS; a++) begin
      if (max_gap > 0) repeat ($urandom_range(max_gap, 0)) @(negedge clk);
      load_valid = 1'b1;
      load_sum_re = inputs[base + 1 + a][95:48];
      load_sum_im = inputs[base + 1 + a][47:0];
      @(negedge clk);
      load_valid = 1'b0;
    end
    pending_last_beat.push_back(cycle);
  endtask

  task automatic wait_solved(input int count);
    longint start = cycle;
    while (solved < count && cycle - start < 4 * SOLVE_BOUND) @(negedge clk);
    if (solved < count) fail($sformatf("%0d solves done, %0d expected", solved, count));
  endtask

  // Forget the solves that a reset drops
  task automatic drop_pending();
    pending_case.delete();
    pending_last_beat.delete();
    for (int i = 0; i < WEIGHTS; i++) seen[i] = 1'b0;
  endtask

  task automatic pulse_reset();
    core_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    drop_pending();
    core_reset = 1'b0;
  endtask

  function automatic string describe(input logic [39:0] status);
    string text = "";
    if (status[16]) text = $sformatf("pivot failure at column %0d", status[12:8]);
    if (status[4]) text = {text, text == "" ? "" : ", ", "non-finite weight"};
    if (status[0]) text = {text, text == "" ? "" : ", ", "saturated weight"};
    return text == "" ? "no flags" : text;
  endfunction

  // Check each solve against the model
  task automatic check_solve();
    int index;
    int base;
    longint latency;
    logic [39:0] status;
    if (pending_case.size() == 0) begin
      fail("weights_done with no batch loaded");
      return;
    end
    index = pending_case.pop_front();
    latency = cycle - pending_last_beat.pop_front();
    base = index * RESULT_WORDS;
    for (int i = 0; i < WEIGHTS; i++) begin
      logic [39:0] expected = results[base + 1 + i];
      if (!seen[i]) fail($sformatf("%s: no weight %0d", names[index], i));
      else if (received[i] !== expected) begin
        fail($sformatf("%s: weight %0d is (%05h, %05h), the model gives (%05h, %05h)", names[index], i,
                       received[i][39:20], received[i][19:0], expected[39:20], expected[19:0]));
      end
      seen[i] = 1'b0;
    end
    status = {23'd0, status_pivot_fail, 3'd0, status_fail_column, 3'd0, status_nonfinite, 3'd0, status_weight_sat};
    if (status !== results[base]) begin
      fail($sformatf("%s: %s, the model gives %s", names[index], describe(status), describe(results[base])));
    end
    if (results[base] != 0) flagged++;
    solved++;

    // Time the solves of the isolated phase, where no batch waits for a bank
    if (!timed) return;
    if (latency > SOLVE_BOUND) fail($sformatf("%s: weights %0d cycles after the last sum", names[index], latency));
    if (latency > longest) longest = int'(latency);
    $display("case %2d  %-34s %5d cycles  %s", index, names[index], latency, describe(status));
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_reset) begin
      if ($isunknown({load_ready, weight_valid, weights_done})) fail("unknown handshake output");
      if (weight_valid === 1'b1) begin
        if (weight_index >= WEIGHTS) fail($sformatf("weight index %0d", weight_index));
        else if (seen[weight_index]) fail($sformatf("weight %0d sent twice", weight_index));
        else begin
          seen[weight_index] = 1'b1;
          received[weight_index] = {weight_re, weight_im};
        end
      end
      if (weights_done === 1'b1) check_solve();
    end
  end

  // Phases
  task automatic run_isolated();
    $display("solve: each case alone, sums with gaps in every third");
    for (int index = 0; index < case_total; index++) begin
      send_case(index, index % 3 == 2 ? MAX_GAP : 0);
      wait_solved(solved + 1);
    end
  endtask

  // Loading runs ahead of the solves, so both matrix banks fill and load_ready must fall
  task automatic run_back_to_back();
    int target = solved + case_total;
    int low_cycles = 0;
    $display("solve: every case back to back");
    timed = 1'b0;
    fork
      begin
        for (int index = 0; index < case_total; index++) send_case(index, 0);
      end
      begin
        while (solved < target) begin
          @(negedge clk);
          if (!load_ready) low_cycles++;
        end
      end
    join_any
    wait_solved(target);
    disable fork;
    $display("solve: load_ready low for %0d cycles", low_cycles);
    if (low_cycles == 0) fail("load_ready never fell with both banks full");
  endtask

  // A reset drops the batch in flight, and the next batch solves as usual
  task automatic run_resets();
    int index = case_total / 2;
    int solved_before;
    $display("solve: reset in mid-load");
    timed = 1'b1;
    while (load_ready !== 1'b1) @(negedge clk);
    load_start = 1'b1;
    load_cancel = 1'b1;
    load_diag_load = inputs[index * CASE_WORDS][31:0];
    @(negedge clk);
    load_start = 1'b0;
    for (int a = 0; a < SUMS / 2; a++) begin
      load_valid = 1'b1;
      load_sum_re = inputs[index * CASE_WORDS + 1 + a][95:48];
      load_sum_im = inputs[index * CASE_WORDS + 1 + a][47:0];
      @(negedge clk);
    end
    load_valid = 1'b0;
    pulse_reset();
    send_case(index, 0);
    wait_solved(solved + 1);

    $display("solve: reset in mid-solve");
    solved_before = solved;
    send_case(0, 0);
    repeat (SOLVE_BOUND / 8) @(negedge clk);
    if (solved != solved_before) fail("the batch solved before the reset");
    pulse_reset();
    send_case(1, 0);
    wait_solved(solved + 1);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_cases();
    repeat (RESET_CYCLES) @(negedge clk);
    core_reset = 1'b0;
    @(negedge clk);
    if (load_ready !== 1'b1 || weight_valid !== 1'b0 || weights_done !== 1'b0) fail("outputs after reset");
    if (case_total > 0) begin
      run_isolated();
      run_back_to_back();
      run_resets();
    end
    $display("solve: %0d solves checked, %0d with status flags, longest %0d cycles after the last sum", solved, flagged,
             longest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
