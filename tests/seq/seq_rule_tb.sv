// Unit bench of the trigger sequencer against the on-time rule, with random pushes, flushes and
// times. +seed=N, +mode=1 pushes four times as often (full queue, overflow).
module seq_rule_tb;
  logic clk = 0, rst_n = 0;
  logic [63:0] now;
  logic push, flush, trig_in;
  logic [63:0] push_time;
  logic [7:0] push_mask, trig_mask;
  logic [7:0] issue;
  logic [3:0] depth;
  logic late, overflow;
  sde_trigger_seq dut (.clk, .rst_n, .time_now(now), .push, .push_time, .push_mask, .flush, .trig_in,
                       .trig_mask, .issue, .depth, .late, .overflow);
  always #5 clk = ~clk;
  // times of the entries pushed and not yet long past, in push order
  longint q_time [$];
  int errors = 0, fired_ok = 0, must_total = 0, late_pushes = 0;
  int seed;
  int state;
  function automatic int rnd(int lo, int hi);
    return lo + int'({$random(state)} % (hi - lo + 1));
  endfunction
  int mode;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    state = seed;
    push = 0; flush = 0; trig_in = 0; trig_mask = 0; push_time = 0; push_mask = 0;
    now = 0;
    repeat (3) @(posedge clk);
    rst_n = 1;
  end
  // timebase
  always @(posedge clk) if (!rst_n) now <= 0; else now <= now + 1;
  // pushes late, close and ahead, and flushes
  int cyc = 0;
  always @(posedge clk) begin
    cyc <= cyc + 1;
    push <= 0; flush <= 0;
    if (rst_n && cyc > 5 && cyc < 200000) begin
      if (rnd(0, 99) < (mode == 1 ? 30 : 8)) begin
        automatic int r = rnd(0, 99);
        automatic longint t;
        if (r < 15) t = longint'(now) - rnd(0, 20);
        else if (r < 30) t = longint'(now) + rnd(0, 4);
        else t = longint'(now) + rnd(5, 60);
        if (t < 0) t = 0;
        push <= 1;
        push_time <= t;
        push_mask <= 8'h01;
      end else if (rnd(0, 999) < 3) begin
        flush <= 1;
      end
    end
  end
  // reference bookkeeping, at the edge that takes the push (depth before it)
  longint expect_issue [longint];   // timebase value in the issue cycle -> count of must-fire entries
  longint may_issue [longint];
  always @(posedge clk) if (rst_n) begin
    if (flush) begin
      foreach (q_time[i]) if (expect_issue.exists(q_time[i] + 2)) begin
        expect_issue.delete(q_time[i] + 2);
        may_issue[q_time[i] + 2] = 1;
      end
      q_time.delete();
    end
    if (push && !flush) begin
      if (depth != 8) begin : accepted
        // on time: T later than the timebase of the cycle after the push (the entry's first
        // compare) and at least 4 later than every entry in the queue
        bit ok;
        ok = push_time >= now + 1;
        foreach (q_time[i]) if (push_time < q_time[i] + 4) ok = 0;
        if (ok) begin
          expect_issue[push_time + 2] = expect_issue.exists(push_time + 2) ? expect_issue[push_time + 2] + 1 : 1;
        end else if (push_time > now) begin
          may_issue[push_time + 2] = 1;
        end else late_pushes++;
        q_time.push_back(push_time);
      end
    end
    // entries leave the bookkeeping when the timebase is past them by 16 (they fired or were removed)
    while (q_time.size() > 0 && q_time[0] + 16 < now) void'(q_time.pop_front());
  end
  // issue check: in the cycle with timebase V, issue[0] must be high if an entry must fire and
  // may be high only if some entry of time V - 2 was pushed in time
  always @(posedge clk) if (rst_n && cyc > 8) begin
    bit must = expect_issue.exists(now);
    bit may = must || may_issue.exists(now);
    if (must && !issue[0]) begin errors++; if (errors < 10) $display("MISS at timebase %0d", now); end
    if (!may && issue[0]) begin errors++; if (errors < 10) $display("STRAY fire at timebase %0d", now); end
    if (must) must_total++;
    if (must && issue[0]) fired_ok++;
  end
  final begin
    $display("seed %0d mode %0d: must-fire %0d, fired %0d, late pushes %0d, errors %0d", seed, mode, must_total, fired_ok, late_pushes, errors);
  end
  initial begin
    #2100000;
    if (errors) $error("SEQ RULE FAIL");
    else $display("SEQ RULE PASS");
    $finish;
  end
endmodule
