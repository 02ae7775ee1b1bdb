`timescale 1ps/1fs

module occ_tb;

  localparam int DOMAINS = 2;
  localparam real SCAN_HALF = 5000.0;
  localparam real LANE_PERIOD = 625.0;
  localparam real FLIT_PERIOD = 1000.0;
  localparam real TOLERANCE = 0.5;
  localparam real CAPTURE_LOW = 40000.0;

  logic lane_clk = 1'b0;
  logic flit_clk = 1'b0;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic lane_rst_n;
  logic flit_rst_n;
  logic [DOMAINS-1:0] gclk;

  int requests = 400;
  int sweeps = 48;
  int wait_points = 64;
  int reset_requests = 24;
  int seed = 1;
  int errors = 0;
  int captures_checked = 0;
  int transitions_checked = 0;
  int wait_changes_checked = 0;
  bit watching = 1'b0;
  bit seeded = 1'b0;
  logic [31:0] random_state;

  int fast_pulses [DOMAINS];
  int scan_pulses [DOMAINS];
  real last_rise [DOMAINS];
  real last_fall [DOMAINS];
  real first_fast_rise [DOMAINS];
  real last_fast_fall [DOMAINS];
  real first_scan_rise [DOMAINS];
  real scan_rise_time [$];
  real fast_rise_log [DOMAINS][$];
  bit last_was_fast [DOMAINS];
  bit last_was_scan [DOMAINS];
  int fast_to_scan [DOMAINS];
  int scan_to_fast [DOMAINS];

  clock_controller #(
    .WAIT_CYCLES (16)
  ) u_lane_occ (
    .fast_clk  (lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .arst_n    (lane_rst_n),
    .gclk      (gclk[0])
  );

  clock_controller #(
    .WAIT_CYCLES (10)
  ) u_flit_occ (
    .fast_clk  (flit_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .arst_n    (flit_rst_n),
    .gclk      (gclk[1])
  );

  function automatic real period_of(int domain);
    return domain == 0 ? LANE_PERIOD : FLIT_PERIOD;
  endfunction

  function automatic int wait_of(int domain);
    return domain == 0 ? 16 : 10;
  endfunction

  function automatic string name_of(int domain);
    return domain == 0 ? "lane" : "flit";
  endfunction

  function automatic real fraction_of(real value);
    return value - $floor(value);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // xorshift, so that both simulators see the same stimulus for one seed
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_delay(real limit);
    return limit * real'(next_random() % 1000000) / 1000000.0;
  endfunction

  function automatic void fail(int domain, string what);
    errors++;
    if (errors <= 20) begin
      $display("[%0.3f ns] ERROR %s: %s", $realtime / 1000.0, name_of(domain), what);
    end
  endfunction

  // free-running fast clocks, each from its own random start
  initial begin
    real start;
    wait (seeded);
    start = random_delay(LANE_PERIOD) + 1.0;
    $display("lane_clk starts at %0.3f ps", start);
    #(start);
    forever #(LANE_PERIOD / 2.0) lane_clk = !lane_clk;
  end

  initial begin
    real start;
    wait (seeded);
    #(0.5);
    start = random_delay(FLIT_PERIOD) + 1.0;
    $display("flit_clk starts at %0.3f ps", start);
    #(start);
    forever #(FLIT_PERIOD / 2.0) flit_clk = !flit_clk;
  end

  always @(posedge scan_clk) begin
    scan_rise_time.push_back($realtime);
  end

  // pulse and gap checks on the gated clocks
  for (genvar d = 0; d < DOMAINS; d++) begin : g_monitor
    always @(posedge gclk[d]) begin
      if (watching && $realtime - last_fall[d] < period_of(d) / 2.0 - TOLERANCE) begin
        fail(d, $sformatf("low phase of %0.3f ps", $realtime - last_fall[d]));
      end
      last_rise[d] = $realtime;
    end

    always @(negedge gclk[d]) begin
      real width;
      width = $realtime - last_rise[d];
      if (watching) begin
        if (magnitude(width - period_of(d) / 2.0) < TOLERANCE) begin
          fast_pulses[d]++;
          fast_rise_log[d].push_back(last_rise[d]);
          if (last_was_scan[d]) begin
            scan_to_fast[d]++;
          end
          last_was_fast[d] = 1'b1;
          last_was_scan[d] = 1'b0;
          if (first_fast_rise[d] < 0.0) begin
            first_fast_rise[d] = last_rise[d];
          end
          last_fast_fall[d] = $realtime;
        end else if (magnitude(width - SCAN_HALF) < TOLERANCE) begin
          scan_pulses[d]++;
          if (last_was_fast[d]) begin
            fast_to_scan[d]++;
          end
          last_was_fast[d] = 1'b0;
          last_was_scan[d] = 1'b1;
          if (first_scan_rise[d] < 0.0) begin
            first_scan_rise[d] = last_rise[d];
          end
        end else begin
          fail(d, $sformatf("high phase of %0.3f ps", width));
        end
      end
      last_fall[d] = $realtime;
    end

    always @(gclk[d]) begin
      if (watching && $isunknown(gclk[d])) begin
        fail(d, "gated clock unknown");
      end
    end
  end

  function automatic int fast_pulses_between(int domain, real from, real to);
    int count;
    count = 0;
    for (int index = 0; index < fast_rise_log[domain].size(); index++) begin
      if (fast_rise_log[domain][index] >= from && fast_rise_log[domain][index] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void clear_marks();
    for (int d = 0; d < DOMAINS; d++) begin
      first_fast_rise[d] = -1.0;
      first_scan_rise[d] = -1.0;
    end
  endfunction

  // one scan_clk cycle, optionally with a change of scan_en after its falling edge
  task automatic scan_cycle(bit pulse = 1'b1);
    scan_clk = pulse;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  task automatic scan_cycle_then_set(bit value, real skew);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(skew);
    scan_en = value;
    #(SCAN_HALF - skew);
  endtask

  task automatic expect_counts(int fast_before [DOMAINS], int scan_before [DOMAINS], int fast_added, int scan_added, string where);
    for (int d = 0; d < DOMAINS; d++) begin
      if (fast_pulses[d] - fast_before[d] != fast_added) begin
        fail(d, $sformatf("%s: %0d fast pulses, expected %0d", where, fast_pulses[d] - fast_before[d], fast_added));
      end
      if (scan_pulses[d] - scan_before[d] != scan_added) begin
        fail(d, $sformatf("%s: %0d scan pulses, expected %0d", where, scan_pulses[d] - scan_before[d], scan_added));
      end
    end
  endtask

  // functional clock: every fast cycle reaches the output
  task automatic expect_functional(string where);
    int fast_before [DOMAINS];
    int scan_before [DOMAINS];
    fast_before = fast_pulses;
    scan_before = scan_pulses;
    #(40000.0);
    for (int d = 0; d < DOMAINS; d++) begin
      int expected;
      expected = int'(40000.0 / period_of(d));
      if (fast_pulses[d] - fast_before[d] < expected - 1 || fast_pulses[d] - fast_before[d] > expected) begin
        fail(d, $sformatf("%s: %0d functional pulses in 40 ns, expected %0d", where, fast_pulses[d] - fast_before[d], expected));
      end
      if (scan_pulses[d] != scan_before[d]) begin
        fail(d, $sformatf("%s: scan pulse in functional mode", where));
      end
    end
  endtask

  // capture request with scan_en low for the minimum time
  task automatic capture(string where, bit scan_running, bit raise_after = 1'b1);
    int fast_before [DOMAINS];
    int scan_before [DOMAINS];
    real skew;

    skew = random_delay(SCAN_HALF / 10.0);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(skew);
    fast_before = fast_pulses;
    scan_before = scan_pulses;
    scan_en = 1'b0;
    #(SCAN_HALF - skew);

    for (int cycle = 1; cycle < int'(CAPTURE_LOW / (2.0 * SCAN_HALF)); cycle++) begin
      scan_cycle(scan_running);
    end
    scan_clk = scan_running;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(skew);
    expect_counts(fast_before, scan_before, 2, 0, where);
    scan_en = raise_after;
    #(SCAN_HALF - skew);
    captures_checked++;
  endtask

  // domain resets as a test pattern sets them, bit 0 for lane_rst_n and bit 1 for flit_rst_n, 1 asserted
  function automatic void set_resets(int asserted);
    lane_rst_n = !asserted[0];
    flit_rst_n = !asserted[1];
  endfunction

  function automatic string resets_name(int asserted);
    case (asserted)
      1: return "lane_rst_n";
      2: return "flit_rst_n";
      3: return "lane_rst_n and flit_rst_n";
      default: return "no reset";
    endcase
  endfunction

  // shift cycles: every scan_clk pulse reaches the output, no fast pulse does
  task automatic shift(int cycles, string where);
    int fast_before [DOMAINS];
    int scan_before [DOMAINS];
    fast_before = fast_pulses;
    scan_before = scan_pulses;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_cycle();
    end
    expect_counts(fast_before, scan_before, 0, cycles, where);
  endtask

  // shift cycles or a capture request, with the resets changed at a random point of it, for a
  // request from before it to after its pulses
  task automatic setting_resets(bit request, int cycles, bit scan_running, int asserted, string where);
    real change;
    change = random_delay(request ? 6.0 * SCAN_HALF : 2.0 * SCAN_HALF * real'(cycles));
    fork
      if (request) capture(where, scan_running);
      else shift(cycles, where);
      begin
        #(change);
        set_resets(asserted);
      end
    join
  endtask

  // test_mode rises now, scan_clk starts after scan_start and runs ten cycles
  task automatic raise_test_mode(bit scan_enable, real scan_start, string where, bit capture_pending = 1'b0);
    real rise;
    int fast_before [DOMAINS];
    int scan_before [DOMAINS];

    clear_marks();
    fast_before = fast_pulses;
    scan_before = scan_pulses;
    rise = $realtime;
    test_mode = 1'b1;
    #(scan_start);
    scan_rise_time.delete();
    for (int cycle = 0; cycle < 10; cycle++) begin
      scan_cycle();
    end

    for (int d = 0; d < DOMAINS; d++) begin
      if (!capture_pending && fast_pulses[d] != fast_before[d] && last_fast_fall[d] > rise + 5.0 * period_of(d)) begin
        fail(d, $sformatf("%s: fast clock still running %0.3f ns after test_mode rose", where, (last_fast_fall[d] - rise) / 1000.0));
      end
      if (!scan_enable && scan_pulses[d] != scan_before[d]) begin
        fail(d, $sformatf("%s: scan pulse with scan_en low", where));
      end
      if (scan_enable) begin
        if (first_scan_rise[d] < 0.0) begin
          fail(d, $sformatf("%s: shift clock never opened", where));
        end else begin
          if (first_scan_rise[d] < scan_rise_time[2] - TOLERANCE) begin
            fail(d, $sformatf("%s: shift clock opened within two scan_clk cycles", where));
          end
          if (first_scan_rise[d] > scan_rise_time[6] + TOLERANCE) begin
            fail(d, $sformatf("%s: shift clock opened after more than six scan_clk cycles", where));
          end
          if (first_scan_rise[d] < last_fast_fall[d] && fast_pulses[d] != fast_before[d]) begin
            fail(d, $sformatf("%s: shift clock opened before the fast clock closed", where));
          end
        end
      end
    end
  endtask

  // func to test mode with scan_en at the given level, test_mode at a swept phase
  task automatic enter_test(bit scan_enable, real fast_phase, real scan_start, string where);
    scan_en = scan_enable;
    @(posedge flit_clk);
    #(fast_phase);
    raise_test_mode(scan_enable, scan_start, where);
  endtask

  // test to func mode, test_mode falling at a swept point of the scan_clk low phase
  task automatic leave_test(bit scan_enable, real fast_phase, real scan_phase, real scan_en_delay, string where);
    real fall;

    if (scan_en != scan_enable) begin
      if (scan_enable) begin
        scan_cycle_then_set(1'b1, 0.0);
        shift(3, {where, ", shift before leaving"});
      end else begin
        capture({where, ", capture before leaving"}, 1'b1, 1'b0);
      end
    end
    @(posedge flit_clk);
    #(fast_phase);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(scan_phase);
    clear_marks();
    fall = $realtime;
    test_mode = 1'b0;
    #(scan_en_delay);
    scan_en = 1'b0;
    #(30000.0 - scan_en_delay);

    for (int d = 0; d < DOMAINS; d++) begin
      if (first_fast_rise[d] >= 0.0 && first_fast_rise[d] < fall + wait_of(d) * period_of(d) - TOLERANCE) begin
        fail(d, $sformatf("%s: functional clock back %0.3f ns after test_mode fell, before the wait", where, (first_fast_rise[d] - fall) / 1000.0));
      end
    end
    expect_functional({where, ", functional after leaving"});
    transitions_checked++;
  endtask

  task automatic clear_rise_log();
    for (int d = 0; d < DOMAINS; d++) begin
      fast_rise_log[d].delete();
    end
  endtask

  // no functional pulse may start within the wait after test_mode fell
  task automatic expect_wait_kept(real fall, string where);
    for (int d = 0; d < DOMAINS; d++) begin
      if (fast_pulses_between(d, fall, fall + wait_of(d) * period_of(d) - TOLERANCE) != 0) begin
        fail(d, $sformatf("%s: fast pulse within the wait after test_mode fell", where));
      end
    end
  endtask

  // from shift mode, test_mode falls and rises again at a swept point of the functional wait
  task automatic functional_wait_change(bit scan_enable, real fast_phase, real scan_phase, real offset, real width,
                                        bit leave_again, real scan_start, string where);
    real fall;
    real rise;
    real second_fall;

    if (!scan_enable) begin
      capture({where, ", capture before leaving"}, 1'b1, 1'b0);
    end
    clear_rise_log();
    @(posedge flit_clk);
    #(fast_phase);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(scan_phase);
    fall = $realtime;
    test_mode = 1'b0;
    #(offset);
    rise = $realtime;

    if (!leave_again) begin
      raise_test_mode(scan_enable, scan_start, {where, ", entering within the wait"});
      expect_wait_kept(fall, where);
      if (!scan_enable) begin
        scan_cycle_then_set(1'b1, 0.0);
        shift(3, {where, ", shift after entering"});
      end
    end else begin
      test_mode = 1'b1;
      #(width);
      second_fall = $realtime;
      test_mode = 1'b0;
      scan_en = 1'b0;
      #(30000.0);
      expect_wait_kept(fall, where);

      // a test_mode pulse shorter than a fast cycle can pass the synchronizer unseen
      for (int d = 0; d < DOMAINS; d++) begin
        real stopped;
        stopped = rise + 5.0 * period_of(d);
        if (width > period_of(d) + TOLERANCE &&
            fast_pulses_between(d, stopped, second_fall + wait_of(d) * period_of(d) - TOLERANCE) != 0) begin
          fail(d, $sformatf("%s: fast pulse between test_mode rising and the wait after it fell again", where));
        end
      end
      expect_functional({where, ", functional after leaving again"});
    end
    wait_changes_checked++;
  endtask

  // from shift mode, a capture request and then test_mode falling at a swept point of the capture wait
  task automatic capture_wait_change(real fast_phase, real offset, real width, bit enter_again, bit scan_running,
                                     real scan_start, string where);
    real skew;
    real request;
    real fall;
    real rise;
    real next_rise;

    clear_rise_log();
    skew = random_delay(SCAN_HALF / 10.0);
    @(posedge flit_clk);
    #(fast_phase);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(skew);
    request = $realtime;
    scan_en = 1'b0;

    // scan_clk stops in time to be low when test_mode falls
    fall = request + offset;
    next_rise = request - skew + SCAN_HALF;
    while (scan_running && next_rise + SCAN_HALF < fall) begin
      #(next_rise - $realtime);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      next_rise += 2.0 * SCAN_HALF;
    end
    #(fall - $realtime);
    test_mode = 1'b0;

    if (enter_again) begin
      #(width);
      rise = $realtime;
      raise_test_mode(1'b0, scan_start, {where, ", entering again"}, 1'b1);

      // once test_mode has been seen low the fast clock stops soon after it rises, and a pair that
      // comes later is only possible for a low pulse shorter than a fast cycle, which can pass unseen
      for (int d = 0; d < DOMAINS; d++) begin
        real stopped;
        real pair_end;
        int total;
        stopped = rise + 5.0 * period_of(d);
        pair_end = request + (wait_of(d) + 4) * period_of(d);
        total = fast_pulses_between(d, request, $realtime);
        if (width > period_of(d) + TOLERANCE) begin
          if (fast_pulses_between(d, stopped, $realtime) != 0) begin
            fail(d, $sformatf("%s: fast pulse more than five cycles after test_mode rose", where));
          end
        end else begin
          if (fast_pulses_between(d, stopped > pair_end ? stopped : pair_end, $realtime) != 0) begin
            fail(d, $sformatf("%s: fast pulse after test_mode rose, later than a capture pair", where));
          end
          if (total != 0 && total != 2) begin
            fail(d, $sformatf("%s: %0d fast pulses after a short low pulse of test_mode", where, total));
          end
        end
      end
    end else begin
      #(30000.0);
    end

    // the pair is cancelled early in the wait and given once started, with a fast cycle of margin either side
    for (int d = 0; d < DOMAINS; d++) begin
      int pulses;
      bit seen;
      pulses = fast_pulses_between(d, request, fall + wait_of(d) * period_of(d) - TOLERANCE);
      seen = !enter_again || width > period_of(d) + TOLERANCE;
      if (seen && pulses != 0 && pulses != 2) begin
        fail(d, $sformatf("%s: %0d fast pulses from the request to the end of the wait after test_mode fell", where, pulses));
      end else if (seen && pulses != 0 && offset < (wait_of(d) - 3) * period_of(d)) begin
        fail(d, $sformatf("%s: capture not cancelled by test_mode falling %0.3f ns after the request", where, offset / 1000.0));
      end else if (pulses != 2 && offset > wait_of(d) * period_of(d)) begin
        fail(d, $sformatf("%s: capture pulses lost when test_mode fell %0.3f ns after the request", where, offset / 1000.0));
      end
    end

    if (enter_again) begin
      scan_cycle_then_set(1'b1, 0.0);
      shift(3, {where, ", shift after entering again"});
      capture({where, ", capture after entering again"}, 1'b1);
    end else begin
      expect_functional({where, ", functional after the cancelled capture"});
    end
    wait_changes_checked++;
  endtask

  initial begin
    void'($value$plusargs("requests=%d", requests));
    void'($value$plusargs("sweeps=%d", sweeps));
    void'($value$plusargs("wait_points=%d", wait_points));
    void'($value$plusargs("reset_requests=%d", reset_requests));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    seeded = 1'b1;
    for (int d = 0; d < DOMAINS; d++) begin
      fast_pulses[d] = 0;
      scan_pulses[d] = 0;
      last_rise[d] = 0.0;
      last_fall[d] = 0.0;
      last_fast_fall[d] = 0.0;
      last_was_fast[d] = 1'b0;
      last_was_scan[d] = 1'b0;
      fast_to_scan[d] = 0;
      scan_to_fast[d] = 0;
    end
    clear_marks();

    // pins start unknown, as at power-up, so that asynchronous clears see an edge
    #(1.0);
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    lane_rst_n = 1'b0;
    flit_rst_n = 1'b0;

    // reset in func mode
    #(80000.0);
    lane_rst_n = 1'b1;
    flit_rst_n = 1'b1;
    #(40000.0);
    watching = 1'b1;
    expect_functional("after reset");

    // capture requests at random phase
    enter_test(1'b1, random_delay(5000.0), random_delay(SCAN_HALF), "entering shift");
    shift(2, "shift");
    for (int request = 0; request < requests; request++) begin
      string where;
      where = $sformatf("capture %0d", request);
      scan_clk = 1'b0;
      #(random_delay(2.0 * SCAN_HALF));
      shift(1 + next_random() % 3, {where, ", shift"});
      capture(where, next_random() % 4 != 0);
    end

    // each reset alone and both, asserted in a shift, held over two requests and released in a shift
    for (int asserted = 1; asserted < 4; asserted++) begin
      string where;
      where = $sformatf("%s low", resets_name(asserted));
      #(random_delay(2.0 * SCAN_HALF));
      setting_resets(1'b0, 4, 1'b0, asserted, {where, ", asserted in the shift"});
      capture({where, ", first capture"}, next_random() % 2 == 0);
      shift(3, {where, ", shift"});
      capture({where, ", second capture"}, next_random() % 2 == 0);
      setting_resets(1'b0, 2, 1'b0, 0, {where, ", released in the shift"});
      capture({where, ", capture after the release"}, next_random() % 2 == 0);
    end

    // resets falling and rising at random points of capture requests
    for (int request = 0; request < reset_requests; request++) begin
      int asserted;
      string where;
      asserted = 1 + next_random() % 3;
      where = $sformatf("reset request %0d, %s", request, resets_name(asserted));
      #(random_delay(2.0 * SCAN_HALF));
      shift(1 + next_random() % 3, {where, ", shift before"});
      setting_resets(1'b1, 0, next_random() % 2 == 0, asserted, {where, " falling"});
      shift(1 + next_random() % 3, {where, " low, shift"});
      setting_resets(1'b1, 0, next_random() % 2 == 0, 0, {where, " rising"});
    end
    leave_test(1'b1, random_delay(5000.0), random_delay(SCAN_HALF), 0.0, "leaving after captures");

    // mode changes at swept phases
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      real fast_phase;
      real scan_start;
      real scan_phase;
      // a step of 1237.77 ps walks the phase of both fast clocks in small steps
      fast_phase = 1237.77 * real'(sweep);
      fast_phase = fast_phase - 5000.0 * $floor(fast_phase / 5000.0);
      scan_start = 2.0 * SCAN_HALF * real'((7 * sweep) % 16) / 16.0;
      scan_phase = SCAN_HALF * real'((5 * sweep) % 16) / 16.0;
      for (int mode = 0; mode < 4; mode++) begin
        bit enable_in;
        bit enable_out;
        string where;
        enable_in = mode[0];
        enable_out = mode[1];
        where = $sformatf("sweep %0d, scan_en %0d in and %0d out", sweep, enable_in, enable_out);
        enter_test(enable_in, fast_phase, scan_start, {where, ", entering"});
        leave_test(enable_out, 5000.0 - fast_phase, scan_phase, random_delay(20000.0), {where, ", leaving"});
      end
    end

    // mode changes within the functional and capture waits
    enter_test(1'b1, random_delay(5000.0), random_delay(SCAN_HALF), "entering shift before the waits");
    shift(2, "shift before the waits");
    for (int point = 0; point < wait_points; point++) begin
      real offset;
      real width;
      real fast_phase;
      real scan_phase;
      real scan_start;
      string where;

      // the test_mode change walks from before either wait starts to after both end, and each phase
      // steps by its own irrational fraction of its range, so that any number of points spreads evenly
      offset = 16000.0 * real'(point) / real'(wait_points);
      fast_phase = 5000.0 * fraction_of(0.6180339887 * real'(point));
      scan_phase = SCAN_HALF * fraction_of(0.4142135624 * real'(point));
      scan_start = 2.0 * SCAN_HALF * fraction_of(0.7320508076 * real'(point));
      width = 200.0 + 11800.0 * fraction_of(0.6457513111 * real'(point));
      where = $sformatf("wait point %0d", point);

      capture_wait_change(fast_phase, offset, width, 1'b0, point % 2 == 0, scan_start, {where, ", leaving in the capture wait"});
      enter_test(1'b1, 5000.0 - fast_phase, scan_start, {where, ", entering"});
      shift(2, {where, ", shift"});
      functional_wait_change(point % 2 == 1, fast_phase, scan_phase, offset, width, 1'b0, scan_start,
                             {where, ", entering in the functional wait"});
      functional_wait_change((point / 2) % 2 == 1, 5000.0 - fast_phase, scan_phase, offset, width, 1'b1, scan_start,
                             {where, ", entering and leaving in the functional wait"});
      enter_test(1'b1, fast_phase, scan_start, {where, ", entering"});
      shift(2, {where, ", shift"});
      capture_wait_change(5000.0 - fast_phase, offset, width, 1'b1, point % 2 == 1, scan_start,
                          {where, ", leaving and entering in the capture wait"});
    end
    leave_test(1'b1, random_delay(5000.0), random_delay(SCAN_HALF), 0.0, "leaving after the waits");

    for (int d = 0; d < DOMAINS; d++) begin
      $display("%s: %0d handovers from fast to shift and %0d from shift to fast", name_of(d), fast_to_scan[d], scan_to_fast[d]);
    end
    if (errors == 0) begin
      $display("PASS occ_tb: %0d capture requests, %0d mode changes and %0d changes within a wait, every pulse full, seed %0d",
               captures_checked, transitions_checked, wait_changes_checked, seed);
      $finish;
    end else begin
      $display("FAIL occ_tb: %0d errors in %0d capture requests, %0d mode changes and %0d changes within a wait, seed %0d",
               errors, captures_checked, transitions_checked, wait_changes_checked, seed);
      $fatal(1, "clock controller check failed");
    end
  end

endmodule
