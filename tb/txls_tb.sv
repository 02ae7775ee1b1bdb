module txls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txls_tb_pkg::*;

  localparam logic [7:0] LinkWidth = 8'h00;
  localparam logic [7:0] SkpInterval = 8'h04;
  localparam logic [7:0] ReplayTimeout = 8'h08;
  localparam logic [7:0] Status = 8'h0C;
  localparam logic [31:0] SeqError = 32'h200;
  localparam logic [31:0] AcknakError = 32'h400;
  localparam logic [31:0] ErrorBits = SeqError | AcknakError;
  localparam logic [31:0] ReplayActive = 32'h100;
  localparam logic [31:0] UnusedBits = 32'hFFFF_F8E0;
  localparam int Widths [5] = '{1, 2, 4, 8, 16};
  localparam int ReadOnlyBits [6] = '{0, 1, 2, 3, 4, 8};

  real lane_period = 0.625;
  real flit_period = 1.0;
  real apb_period = 10.0;
  real lane_phase = 0.0;
  real flit_phase = 0.0;
  real apb_phase = 0.0;
  bit clocks_on = 0;
  bit apb_hold = 0;
  string test = "workload";
  int seed = 1;
  realtime limit = 60us;

  logic lane_clk = 0;
  logic flit_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic lane_rst_n = 1;
  logic flit_rst_n = 1;
  logic apb_rst_n = 1;

  logic [1023:0] flit_tlp_data;
  logic flit_tlp_valid;
  logic flit_tlp_end;
  logic flit_tlp_ready;
  logic [47:0] flit_dlp_data;
  logic flit_dlp_valid;
  logic flit_dlp_ready;
  logic flit_dlp_full;
  logic ack_valid;
  logic ack_nak;
  logic [9:0] ack_seq;
  logic [639:0] lane_tx_data;
  logic [15:0] lane_tx_idle;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  txls dut (
    .flit_tlp_data(flit_tlp_data),
    .flit_tlp_valid(flit_tlp_valid),
    .flit_tlp_end(flit_tlp_end),
    .flit_tlp_ready(flit_tlp_ready),
    .flit_dlp_data(flit_dlp_data),
    .flit_dlp_valid(flit_dlp_valid),
    .flit_dlp_ready(flit_dlp_ready),
    .flit_dlp_full(flit_dlp_full),
    .flit_clk(flit_clk),
    .flit_rst_n(flit_rst_n),
    .ack_valid(ack_valid),
    .ack_nak(ack_nak),
    .ack_seq(ack_seq),
    .lane_rst_n(lane_rst_n),
    .lane_clk(lane_clk),
    .lane_tx_data(lane_tx_data),
    .lane_tx_idle(lane_tx_idle),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  txls_link_agent u_link (
    .flit_clk(flit_clk),
    .flit_rst_n(flit_rst_n),
    .flit_tlp_data(flit_tlp_data),
    .flit_tlp_valid(flit_tlp_valid),
    .flit_tlp_end(flit_tlp_end),
    .flit_tlp_ready(flit_tlp_ready),
    .flit_dlp_data(flit_dlp_data),
    .flit_dlp_valid(flit_dlp_valid),
    .flit_dlp_ready(flit_dlp_ready),
    .flit_dlp_full(flit_dlp_full),
    .ack_valid(ack_valid),
    .ack_nak(ack_nak),
    .ack_seq(ack_seq)
  );

  txls_lane_checker u_lanes (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_tx_data(lane_tx_data),
    .lane_tx_idle(lane_tx_idle)
  );

  // clocks

  initial begin
    realtime edge_time;
    wait (clocks_on);
    #(lane_phase);
    edge_time = $realtime;
    forever begin
      lane_clk = 1;
      edge_time += lane_period / 2;
      #(edge_time - $realtime);
      lane_clk = 0;
      edge_time += lane_period / 2;
      #(edge_time - $realtime);
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_on);
    #(flit_phase);
    edge_time = $realtime;
    forever begin
      flit_clk = 1;
      edge_time += flit_period / 2;
      #(edge_time - $realtime);
      flit_clk = 0;
      edge_time += flit_period / 2;
      #(edge_time - $realtime);
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_on);
    #(apb_phase);
    edge_time = $realtime;
    forever begin
      // a held cycle keeps apb_clk low
      if (apb_hold) begin
        edge_time += apb_period;
        #(edge_time - $realtime);
        continue;
      end
      apb_clk = 1;
      edge_time += apb_period / 2;
      #(edge_time - $realtime);
      apb_clk = 0;
      edge_time += apb_period / 2;
      #(edge_time - $realtime);
    end
  end

  // watchdog
  initial begin
    wait (clocks_on);
    #(limit);
    board.fail($sformatf("watchdog: %s still running at %t", test, $realtime));
  end

  // scan_clk runs only in a test session, and stops low
  bit scan_running = 0;
  real scan_period = 10.0;

  initial begin
    forever begin
      wait (scan_running);
      scan_pulses(1);
    end
  end

  // the clocks at the domains' ports, scan_clk in both test modes for APB and in shift mode for the flit side
  wire apb_bus_clk = test_mode ? scan_clk : apb_clk;
  wire flit_bus_clk = test_mode ? scan_clk : flit_clk;

  int lane_word_changes = 0;
  logic [655:0] lane_word_seen = '0;
  always @(negedge lane_clk) begin
    if ({lane_tx_idle, lane_tx_data} !== lane_word_seen) lane_word_changes++;
    lane_word_seen = {lane_tx_idle, lane_tx_data};
  end

  // in shift mode every port changes only at a scan_clk edge
  bit shift_watch = 0;
  bit chains_moved = 0;
  int off_edge_changes = 0;
  realtime scan_rise = 0;
  logic [691:0] outputs_seen = '0;
  logic [31:0] scan_out_seen = '0;

  realtime reset_change = 0;

  always @(posedge scan_clk) scan_rise = $realtime;

  // the ready outputs follow a reset input at once
  always @(posedge lane_rst_n or negedge lane_rst_n or posedge flit_rst_n or negedge flit_rst_n or posedge apb_rst_n or negedge apb_rst_n)
    reset_change = $realtime;

  always @(negedge scan_clk) begin
    if (test_mode && scan_en) scan_in = board.random32();
  end

  always @(negedge lane_clk) begin
    logic [691:0] outputs;
    outputs = {lane_tx_idle, lane_tx_data, flit_tlp_ready, flit_dlp_ready, flit_dlp_full, apb_pready, apb_pslverr, apb_prdata};
    if (shift_watch && outputs !== outputs_seen && $realtime - scan_rise > lane_period && $realtime - reset_change > lane_period)
      off_edge_changes++;
    if (shift_watch && scan_out !== scan_out_seen) chains_moved = 1;
    outputs_seen = outputs;
    scan_out_seen = scan_out;
  end

  // chain outputs are gated with scan_en
  always @(negedge lane_clk) begin
    if (board != null && !board.power_on && scan_en === 0 && scan_out !== '0) board.fail("scan_out is not 0 while scan_en is 0");
  end

  int apb_reset_edges = 0;
  always @(negedge apb_bus_clk) begin
    if (!apb_rst_n && !(test_mode && scan_en)) begin
      apb_reset_edges++;
      if (apb_reset_edges >= (board.power_on ? 5 : 2) && apb_pready !== 0) board.fail("apb_pready is 1 during an APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // APB master

  realtime apb_reset_end = 0;
  realtime apb_done = 0;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit at_once = 0);
    int waits = 0;
    if (!at_once) @(negedge apb_bus_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_bus_clk);
    @(negedge apb_bus_clk);
    apb_penable = 1;
    forever begin
      #(apb_period * 0.4);
      if (apb_pready === 1) break;
      if (apb_rst_n && $realtime > apb_reset_end + 4 * apb_period)
        board.fail($sformatf("apb_pready is %b in the access phase to %h outside an APB reset", apb_pready, address));
      waits++;
      if (waits > 20) board.fail("APB access never completed");
      @(negedge apb_bus_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      board.fail($sformatf("APB response to %h is unknown", address));
    @(posedge apb_bus_clk);
    apb_done = $realtime;
    @(negedge apb_bus_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  function automatic bit legal_value(logic [7:0] address, int value);
    case (address)
      LinkWidth: return value inside {1, 2, 4, 8, 16};
      SkpInterval: return value >= 16 && value <= 4095;
      ReplayTimeout: return value >= 16 && value <= 65535;
      Status: return (value & UnusedBits) == 0;
      default: return 0;
    endcase
  endfunction

  task automatic apb_write(logic [7:0] address, int value, bit at_once = 0);
    logic [31:0] read_data;
    logic error;
    bit legal = legal_value(address, value);
    apb_access(1, address, value, read_data, error, at_once);
    if (error !== !legal)
      board.fail($sformatf("write of %0d to %h: apb_pslverr %b", value, address, error));
    if (legal) board.register_written(int'(address), value, apb_done);
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] value, input bit at_once = 0);
    logic error;
    apb_access(0, address, '0, value, error, at_once);
    if (error !== (address > Status || address[1:0] != 0))
      board.fail($sformatf("read of %h: apb_pslverr %b", address, error));
  endtask

  task automatic check_register(logic [7:0] address, int expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) board.fail($sformatf("register %h reads %0d, expected %0d", address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] value, input bit at_once = 0);
    apb_read(Status, value, at_once);
    if (value[31:11] != 0 || value[7:5] != 0) board.fail($sformatf("STATUS unused bits set: %h", value));
  endtask

  // STATUS may be 8 apb_clk cycles late
  task automatic check_status(int width, bit replay_active);
    logic [31:0] value;
    repeat (10) @(negedge apb_bus_clk);
    read_status(value);
    if (int'(value[4:0]) != width) board.fail($sformatf("STATUS.ACTIVE_WIDTH is %0d, lanes run x%0d", value[4:0], width));
    if (value[8] != replay_active) board.fail($sformatf("STATUS.REPLAY_ACTIVE is %b, expected %b", value[8], replay_active));
    if (value[9] != board.expect_seq_error)
      board.fail($sformatf("STATUS.SEQ_ERROR is %b, expected %b", value[9], board.expect_seq_error));
    if (value[10] != board.expect_acknak_error)
      board.fail($sformatf("STATUS.ACKNAK_ERROR is %b, expected %b", value[10], board.expect_acknak_error));
  endtask

  // resets

  task automatic lane_reset(realtime length);
    board.lane_reset_assert();
    lane_rst_n = 0;
    #(length);
    lane_rst_n = 1;
    board.lane_reset_release();
  endtask

  task automatic flit_reset(realtime length);
    board.flit_reset_assert();
    flit_rst_n = 0;
    #(length);
    flit_rst_n = 1;
    board.flit_reset_release();
  endtask

  task automatic apb_reset(realtime length);
    apb_rst_n = 0;
    board.apb_reset_assert();
    #(length);
    apb_rst_n = 1;
    apb_reset_end = $realtime;
    board.apb_reset_release();
  endtask

  task automatic random_delay(real span);
    #(span * (board.random32() % 1000) / 1000.0);
  endtask

  task automatic flit_cycles(int count);
    repeat (count) @(negedge flit_clk);
  endtask

  task automatic wait_active(int limit_cycles = 3000);
    for (int i = 0; i < limit_cycles; i++) begin
      if (board.lanes_active) return;
      @(negedge flit_clk);
    end
    board.fail("lanes never became active");
  endtask

  task automatic run_flits(int count, int limit_cycles = 20000);
    int target = board.payload_flits + count;
    for (int i = 0; i < limit_cycles; i++) begin
      if (board.payload_flits >= target) return;
      @(negedge flit_clk);
    end
    board.fail($sformatf("only %0d of %0d payload FLITs arrived", count - (target - board.payload_flits), count));
  endtask

  task automatic run_made(int count, int limit_cycles = 20000);
    for (int i = 0; i < limit_cycles; i++) begin
      if (board.made >= count) return;
      @(negedge flit_clk);
    end
    board.fail($sformatf("only %0d of %0d FLITs made", board.made, count));
  endtask

  task automatic wait_received(int k, int limit_cycles = 5000);
    for (int i = 0; i < limit_cycles; i++) begin
      if (board.rx_expected > k) return;
      @(negedge flit_clk);
    end
    board.fail($sformatf("FLIT %0d never arrived in order", board.seq_of(k)));
  endtask

  task automatic settle(int limit_cycles = 20000);
    int quiet = 0;
    board.traffic_on = 0;
    board.drain = 1;
    board.ack_mode = AckAuto;
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge flit_clk);
      // a beat can stay offered while a FLIT limit holds back the DLP transfers that would take it
      if (board.settled() && (!flit_tlp_valid || board.limit_reached()) && !flit_dlp_valid && board.lanes_active) quiet++;
      else quiet = 0;
      if (quiet > 40) begin
        board.drain = 0;
        return;
      end
    end
    board.fail($sformatf("traffic did not settle: made %0d, taken %0d, received %0d, acked %0d, %0d unsequenced due",
                         board.made, board.sequenced_taken, board.rx_expected, board.acked + 1,
                         board.unsequenced.size()));
  endtask

  function automatic void traffic(int gap, int burst_end, int unsequenced, int ahead = 0);
    board.tlp_gap_pct = gap;
    board.dlp_gap_pct = gap;
    board.tlp_end_pct = burst_end;
    board.unsequenced_pct = unsequenced;
    board.dlp_ahead = ahead;
    board.traffic_on = 1;
  endfunction

  function automatic void manual(bit nak, int k, longint at_cycle = 0);
    ack_request_t request;
    request.nak = nak;
    request.raw = 0;
    request.k = k;
    request.seq = 0;
    request.at_cycle = at_cycle;
    board.manual.push_back(request);
  endfunction

  function automatic void manual_raw(bit nak, logic [9:0] seq);
    ack_request_t request;
    request.nak = nak;
    request.raw = 1;
    request.k = 0;
    request.seq = seq;
    request.at_cycle = 0;
    board.manual.push_back(request);
  endfunction

  task automatic wait_manual_sent();
    while (board.manual.size() > 0) @(negedge flit_clk);
    @(negedge flit_clk);
  endtask

  task automatic set_width(int width, realtime length = 32ns);
    apb_write(LinkWidth, width);
    random_delay(20);
    lane_reset(length);
    wait_active();
    if (board.lane_width != width) board.fail($sformatf("lanes run x%0d after LINK_WIDTH %0d", board.lane_width, width));
  endtask

  // a timeout replay comes REPLAY_TIMEOUT cycles after the last ACK that made progress
  task automatic measure_timeout(int expected);
    int first;
    int baseline;
    realtime sent;
    real cycles;
    settle();
    board.ack_mode = AckManual;
    first = board.made;
    board.sequenced_limit = first + 3;
    traffic(0, 0, 0);
    wait_received(first);
    manual(0, first);
    wait_manual_sent();
    sent = $realtime;
    baseline = board.duplicates;
    wait_received(first + 2);
    board.traffic_on = 0;
    board.sequenced_limit = -1;
    while (board.duplicates == baseline && $realtime < sent + (expected + 2000) * flit_period)
      @(negedge flit_clk);
    cycles = ($realtime - sent) / flit_period;
    if (board.duplicates == baseline) board.fail($sformatf("no timeout replay within %0d cycles", expected + 2000));
    if (cycles < expected || cycles > expected + 40)
      board.fail($sformatf("timeout replay arrived %0.1f cycles after the ACK, REPLAY_TIMEOUT applied is %0d",
                           cycles, expected));
    $display("%t timeout replay arrived %0.1f flit_clk cycles after the ACK (REPLAY_TIMEOUT %0d)",
             $realtime, cycles, expected);
    manual(0, first + 2);
    wait_manual_sent();
    settle();
  endtask

  // tests

  task automatic test_workload();
    int taken;
    real rate;
    int first;
    int last;
    int count = 0;
    int holdoff;
    real cycles;
    real figure;

    // the lanes start with a SKP every 16 FLITs, slower than the input, so the FIFO fills
    apb_write(SkpInterval, 16);
    lane_rst_n = 1;
    board.lane_reset_release();
    wait_active();
    board.ack_every = 4;
    board.ack_delay = 24;
    traffic(0, 0, 0, 2);
    flit_cycles(1200);
    taken = board.dlp_taken;
    flit_cycles(500);
    rate = (board.dlp_taken - taken) * 2.0;
    $display("%t input rate %0.1f FLITs per 1000 flit_clk cycles with a SKP every 16 FLITs", $realtime, rate);
    if (rate > 480.0) board.fail("the input was not held back to the lane rate, so the FIFO never filled");

    apb_write(SkpInterval, 256);
    holdoff = board.holdoff_cycles;
    board.record_times = 1;
    while (board.skp_start.size() < 11) flit_cycles(16);
    board.record_times = 0;

    // the window runs over eight whole SKP intervals at the reset value
    first = -1;
    for (int i = 0; i + 1 < board.skp_start.size(); i++) begin
      if (board.skp_start[i + 1] - board.skp_start[i] > 400ns) begin
        first = i;
        break;
      end
    end
    if (first < 0 || first + 8 >= board.skp_start.size()) board.fail("SKP interval 256 never took effect");
    last = first + 8;
    foreach (board.payload_start[i])
      if (board.payload_start[i] >= board.skp_start[first] && board.payload_start[i] < board.skp_start[last]) count++;
    cycles = (board.skp_start[last] - board.skp_start[first]) / flit_period;
    figure = count * 1000.0 / cycles;
    $display("%t %0d payload FLITs in %0.1f flit_clk cycles from %t", $realtime, count, cycles, board.skp_start[first]);
    $display("FIGURE flits_per_kcycle %0d", int'($floor(figure)));
    if (figure < 495.0) board.fail($sformatf("%0.2f payload FLITs per 1000 flit_clk cycles at x16", figure));

    if (board.holdoff_cycles == holdoff) board.fail("the input was not held off while the throughput was measured");
    run_made(1100);
    settle();
    check_status(16, 0);
  endtask

  task automatic test_widths();
    int order [4] = '{1, 2, 4, 8};
    logic [31:0] value;
    for (int i = 3; i > 0; i--) begin
      int j = board.range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    apb_write(ReplayTimeout, 400);
    board.error_permille = 8;
    board.drop_permille = 8;

    for (int i = 0; i < 5; i++) begin
      int width = i < 4 ? order[i] : 16;
      int flits = width == 1 ? 8 : width == 2 ? 16 : width == 4 ? 30 : width == 8 ? 60 : 100;
      traffic(20, 10, 10, 2);
      apb_write(SkpInterval, board.range(16, 40));
      apb_write(LinkWidth, width);
      run_flits(6);

      random_delay(20);
      lane_reset(32ns + board.range(0, 8) * 1ns);
      apb_read(Status, value, 1);
      wait_active();
      if (board.lane_width != width) board.fail($sformatf("lanes run x%0d after LINK_WIDTH %0d", board.lane_width, width));
      run_flits(flits);
      apb_write(SkpInterval, board.range(16, 64));
      apb_write(LinkWidth, width == 16 ? 2 : 16);
      run_flits(flits);
      if (board.skp_at_width[width] < 3) board.fail($sformatf("fewer than three SKP ordered sets at x%0d", width));

      if (width == 4) begin
        bit seen = 0;
        int last;
        settle();
        board.ack_mode = AckManual;
        last = board.made + 59;
        board.sequenced_limit = last + 1;
        traffic(0, 0, 0);
        wait_received(last);
        board.traffic_on = 0;
        board.sequenced_limit = -1;
        manual(1, board.acked);
        wait_manual_sent();
        for (int poll = 0; poll < 20 && !seen; poll++) begin
          read_status(value);
          seen = value[8];
        end
        if (!seen) board.fail("STATUS.REPLAY_ACTIVE never read 1 during a 60-FLIT replay at x4");
        manual(0, last);
        wait_manual_sent();
      end
      settle();
      check_status(width, 0);
    end
  endtask

  task automatic test_replay();
    int first;
    int baseline;
    logic [31:0] value;

    // R1 with nothing outstanding, across the wrap (acked is 1023)
    board.ack_mode = AckManual;
    manual(0, -1);
    manual(1, -1);
    wait_manual_sent();
    flit_cycles(200);
    if (board.sequenced_rx != 0) board.fail("a NAK with nothing outstanding replayed a FLIT");
    board.sequenced_limit = 4;
    traffic(0, 0, 0);
    wait_received(3);
    baseline = board.duplicates;
    manual(1, -1);
    wait_manual_sent();
    for (int i = 0; i < 400 && board.duplicates < baseline + 4; i++) flit_cycles(1);
    if (board.duplicates != baseline + 4) board.fail("NAK 1023 did not replay FLITs 0 to 3");
    manual(0, -1);
    manual(0, 3);
    wait_manual_sent();
    board.sequenced_limit = -1;
    check_status(16, 0);

    // go-back-N with a receiver that loses and rejects FLITs
    board.ack_mode = AckAuto;
    board.error_permille = 10;
    board.drop_permille = 10;
    board.own_nak_permille = 3;
    board.ack_every = 6;
    board.ack_delay = 40;
    board.nak_delay = 6;
    board.sequenced_limit = 1024;
    traffic(10, 5, 5, 2);
    run_made(1024);
    settle();
    board.sequenced_limit = -1;
    board.error_permille = 0;
    board.drop_permille = 0;
    board.own_nak_permille = 0;

    // R1 across the wrap with FLIT 1023 acknowledged
    board.ack_mode = AckManual;
    manual(0, 1023);
    manual(1, 1023);
    wait_manual_sent();
    board.sequenced_limit = 1028;
    traffic(0, 0, 0);
    wait_received(1027);
    baseline = board.duplicates;
    manual(1, 1023);
    wait_manual_sent();
    for (int i = 0; i < 400 && board.duplicates < baseline + 4; i++) flit_cycles(1);
    if (board.duplicates != baseline + 4) board.fail("NAK 1023 after the wrap did not replay FLITs 0 to 3");
    manual(0, 1023);
    manual(0, 1027);
    wait_manual_sent();
    board.sequenced_limit = -1;

    // an ACK and then a NAK during one long replay
    settle();
    board.ack_mode = AckManual;
    first = board.made;
    board.sequenced_limit = first + 100;
    traffic(0, 0, 0);
    wait_received(first + 99);
    board.traffic_on = 0;
    board.sequenced_limit = -1;
    baseline = board.duplicates;
    manual(1, first - 1);
    wait_manual_sent();
    for (int i = 0; i < 2000 && board.duplicates < baseline + 20; i++) flit_cycles(1);
    manual(0, first + 40);
    wait_manual_sent();
    for (int i = 0; i < 2000 && board.duplicates < baseline + 50; i++) flit_cycles(1);
    manual(1, first + 60);
    wait_manual_sent();
    flit_cycles(400);
    manual(0, first + 99);
    wait_manual_sent();
    check_status(16, 0);

    // timeouts while the receiver holds back its ACKs
    apb_write(ReplayTimeout, 200);
    flit_cycles(100);
    baseline = board.replay_starts;
    traffic(5, 5, 5, 2);
    for (int i = 0; i < 4; i++) begin
      board.ack_mode = AckSilent;
      flit_cycles(board.range(300, 500));
      board.ack_mode = AckAuto;
      flit_cycles(board.range(100, 200));
    end
    if (board.replay_starts < baseline + 2) board.fail("no timeout replays while ACKs were held back");

    // R8: a sequence gap, then NAK and timeout replays
    settle();
    board.sequence_offset = 5;
    traffic(0, 0, 0);
    run_made(board.made + 20);
    board.sequence_offset = 128;
    run_made(board.made + 20);
    board.sequence_offset = 5 + board.range(0, 100);
    board.drop_permille = 30;
    run_made(board.made + 60);
    board.drop_permille = 0;
    board.ack_mode = AckSilent;
    flit_cycles(600);
    board.ack_mode = AckAuto;
    settle();
    if (!board.expect_seq_error) board.fail("bench sent no sequence gap");
    check_status(16, 0);

    // ACK and NAK outside the window
    board.ack_mode = AckManual;
    manual_raw(0, 10'(board.seq_of(board.acked - 1)));
    manual_raw(1, 10'(board.seq_of(board.acked + 300)));
    wait_manual_sent();
    first = board.made;
    board.sequenced_limit = first + 4;
    traffic(0, 0, 0);
    wait_received(first + 3);
    manual_raw(0, 10'(board.seq_of(first + 200)));
    baseline = board.duplicates;
    manual(1, first - 1);
    wait_manual_sent();
    for (int i = 0; i < 400 && board.duplicates < baseline + 4; i++) flit_cycles(1);
    if (board.duplicates != baseline + 4) board.fail("a NAK at the oldest minus 1 after ignored ACKs did not replay 4 FLITs");
    board.sequenced_limit = -1;
    settle();
    check_status(16, 0);
  endtask

  task automatic test_collide();
    localparam int Timeout = 100;
    bit outcome [2][6];
    int switch_point [2];
    apb_write(ReplayTimeout, Timeout);
    flit_cycles(200);
    settle();
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < 6; d++) begin
        int first;
        longint start;
        longint offset = longint'(Timeout) + longint'(d) - 2;
        settle();
        board.ack_mode = AckManual;
        first = board.made;
        board.sequenced_limit = first + 4;
        traffic(0, 0, 0);
        wait_received(first + 3);
        board.traffic_on = 0;
        start = board.flit_cycle + 2;
        manual(0, first, start);
        manual(kind != 0, first + 1, start + offset);
        board.seen_log.delete();
        board.log_on = 1;
        while (board.flit_cycle < start + offset + 122) flit_cycles(1);
        board.log_on = 0;
        outcome[kind][d] = 0;
        foreach (board.seen_log[i]) if (board.seen_log[i] == first + 1) outcome[kind][d] = 1;
        $display("%t %s at timer offset %0d: FLIT %0d %s", $realtime, kind != 0 ? "NAK" : "ACK", d - 2,
                 board.seq_of(first + 1), outcome[kind][d] ? "replayed" : "not replayed");
        manual(0, first + 3);
        wait_manual_sent();
        board.sequenced_limit = -1;
        flit_cycles(Timeout + 60);
      end
    end

    // both must win over an expiry in the same cycle, so the ACK switches no earlier than the NAK
    for (int kind = 0; kind < 2; kind++) begin
      switch_point[kind] = -1;
      for (int d = 0; d < 6; d++) begin
        if (outcome[kind][d] && switch_point[kind] < 0) switch_point[kind] = d;
        if (!outcome[kind][d] && switch_point[kind] >= 0 && kind == 0)
          board.fail("an ACK later than the expiry stopped the replay");
      end
    end
    if (switch_point[0] <= 0) board.fail("the ACK sweep did not bracket the timer expiry");
    for (int d = 0; d < switch_point[0]; d++)
      if (outcome[1][d]) board.fail($sformatf("a NAK at timer offset %0d lost against the expiry, an ACK there won", d - 2));
    for (int d = switch_point[0] + 3; d < 6; d++)
      if (!outcome[1][d]) board.fail($sformatf("a NAK at timer offset %0d stopped a replay already sent", d - 2));
    settle();
    check_status(16, 0);
  endtask

  // The link agent offers a sequenced transfer whenever it saw flit_dlp_full at 0, with no guard of its
  // own and no ACK, so the block alone must stop it at 128. check_full watches every edge meanwhile.
  task automatic window_by_full(int width);
    int first;
    int baseline;
    int outstanding;
    realtime start;

    board.ack_mode = AckManual;
    board.window_guard = 0;
    board.sequenced_limit = -1;
    first = board.sequenced_taken;
    traffic(0, 0, 0);
    for (int i = 0; i < 3000 && !flit_dlp_full; i++) @(negedge flit_clk);
    if (!flit_dlp_full) board.fail($sformatf("flit_dlp_full never rose at x%0d without an ACK", width));
    flit_cycles(40);
    outstanding = board.sequenced_taken - 1 - board.acked;
    if (outstanding != 128)
      board.fail($sformatf("%0d sequenced transfers taken without an ACK at x%0d, flit_dlp_full must stop them at 128",
                           outstanding, width));

    // unsequenced transfers in the full window
    baseline = board.unsequenced_rx;
    start = $realtime;
    board.unsequenced_only = 4;
    while (board.unsequenced_rx < baseline + 4 && $realtime < start + 3us) @(negedge flit_clk);
    if (board.unsequenced_rx < baseline + 4)
      board.fail($sformatf("%0d of 4 unsequenced transfers reached the lanes within 3 us while flit_dlp_full was 1 at x%0d",
                           board.unsequenced_rx - baseline, width));
    if (!flit_dlp_full) board.fail("flit_dlp_full dropped without an ACK");
    $display("%t x%0d: flit_dlp_full stopped the link agent after %0d sequenced transfers, 4 unsequenced FLITs passed",
             $realtime, width, board.sequenced_taken - first);

    // the receiver acknowledges again and the window drains
    settle();
  endtask

  task automatic test_fifo();
    int first;
    int baseline;
    int idle;
    logic [31:0] value;

    // x1: the input is held off while the FIFO is full
    set_width(1);
    apb_write(ReplayTimeout, 4000);
    baseline = board.holdoff_cycles;
    traffic(0, 0, 0);
    run_made(board.made + 60);
    if (board.holdoff_cycles == baseline) board.fail("the input was never held off at x1");
    settle();

    // x16: bursts and gaps, so the FIFO runs empty and IDLE FLITs fill in
    set_width(16);
    idle = board.idle_flits;
    for (int i = 0; i < 6; i++) begin
      traffic(0, 20, 10);
      flit_cycles(board.range(40, 150));
      board.traffic_on = 0;
      flit_cycles(board.range(20, 100));
    end
    settle();
    if (board.idle_flits < idle + 20) board.fail("no IDLE FLITs while the FIFO was empty");

    // a lone request with flit_tlp_end, then silence
    baseline = board.made;
    board.lone_beat = 1;
    board.drain = 1;
    board.ack_mode = AckAuto;
    wait_received(baseline, 400);
    settle();

    // the window filled by flit_dlp_full alone, at x16 and x8
    apb_write(ReplayTimeout, 60000);
    window_by_full(16);
    set_width(8);
    window_by_full(8);
    set_width(16);

    // flit_dlp_full at exactly 127 and 128 outstanding, then unsequenced transfers in a full window
    apb_write(ReplayTimeout, 65535);
    board.ack_mode = AckManual;
    board.window_guard = 1;
    first = board.acked + 1;
    board.sequenced_limit = first + 127;
    traffic(0, 0, 0);
    wait_received(first + 126, 2000);
    flit_cycles(20);
    if (flit_dlp_full) board.fail("flit_dlp_full is 1 with 127 FLITs outstanding");
    board.sequenced_limit = first + 128;
    wait_received(first + 127, 2000);
    board.traffic_on = 0;
    flit_cycles(20);
    if (!flit_dlp_full) board.fail("flit_dlp_full is 0 with 128 FLITs outstanding");
    baseline = board.unsequenced_rx;
    board.unsequenced_only = 24;
    for (int i = 0; i < 600 && board.unsequenced_rx < baseline + 24; i++) flit_cycles(1);
    if (board.unsequenced_rx != baseline + 24) board.fail("unsequenced transfers did not pass while the window was full");
    if (!flit_dlp_full) board.fail("flit_dlp_full dropped without an ACK");
    manual(0, first);
    wait_manual_sent();
    flit_cycles(10);
    if (flit_dlp_full) board.fail("flit_dlp_full stayed 1 after an ACK left 127 FLITs outstanding");
    board.window_guard = 0;
    board.sequenced_limit = -1;
    board.ack_mode = AckAuto;
    flit_cycles(100);
    if (flit_dlp_full) board.fail("flit_dlp_full stayed 1 after the ACKs");
    traffic(0, 0, 20);
    run_flits(200);
    settle();
    apb_write(ReplayTimeout, 4096);
    check_status(16, 0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    apb_write(ReplayTimeout, 300);
    board.garbage_in_reset = 1;
    traffic(10, 5, 5, 1);
    board.error_permille = 5;
    run_flits(100);

    // lane reset alone
    random_delay(10);
    fork
      lane_reset(32ns);
      begin
        #(32ns);
        wait (lane_rst_n);
        apb_write(SkpInterval, board.range(16, 100), 1);
      end
    join
    run_flits(150);

    // flit reset alone, then R1 across the wrap with nothing outstanding
    random_delay(10);
    fork
      flit_reset(64ns);
      begin
        #(64ns);
        wait (flit_rst_n);
        board.traffic_on = 0;
        apb_write(ReplayTimeout, 250, 1);
      end
    join
    board.ack_mode = AckManual;
    flit_cycles(10);
    manual(0, -1);
    manual(1, -1);
    wait_manual_sent();
    board.ack_mode = AckAuto;
    check_status(16, 0);
    apb_write(LinkWidth, 8);
    traffic(10, 5, 5, 1);
    run_flits(150);

    // APB reset alone, first with an access waiting in it, then with one in its first cycle after
    random_delay(10);
    fork
      apb_reset(40ns);
      begin
        #(5ns);
        apb_read(LinkWidth, value);
        if (value != 16) board.fail($sformatf("LINK_WIDTH reads %0d after an APB reset", value));
      end
    join
    check_register(ReplayTimeout, 4096);
    run_flits(100);
    apb_write(SkpInterval, 60);
    random_delay(10);
    apb_reset(40ns);
    apb_read(SkpInterval, value, 1);
    if (value != 256) board.fail($sformatf("SKP_INTERVAL reads %0d after an APB reset", value));
    run_flits(150);

    // all three together at their minimum lengths
    random_delay(10);
    apb_write(LinkWidth, 8);
    fork
      lane_reset(32ns);
      flit_reset(64ns);
      apb_reset(40ns);
      begin
        #(32ns);
        wait (lane_rst_n);
        apb_read(Status, value, 1);
        wait (flit_rst_n);
        apb_read(LinkWidth, value, 1);
        if (value != 16) board.fail($sformatf("LINK_WIDTH reads %0d after the resets", value));
      end
    join
    wait_active();
    if (board.lane_width != 16) board.fail($sformatf("lanes run x%0d after an APB reset with LINK_WIDTH 8 written", board.lane_width));
    run_flits(150);

    // staggered, each longer than its minimum
    random_delay(10);
    fork
      begin
        random_delay(30);
        lane_reset(40ns + board.range(0, 40) * 1ns);
      end
      begin
        random_delay(30);
        flit_reset(70ns + board.range(0, 40) * 1ns);
      end
      begin
        random_delay(30);
        apb_reset(45ns + board.range(0, 40) * 1ns);
      end
    join
    apb_write(ReplayTimeout, 300, 1);
    run_flits(150);
    board.error_permille = 0;
    board.garbage_in_reset = 0;
    settle();
    check_status(16, 0);
  endtask

  task automatic test_lane_reset();
    apb_write(ReplayTimeout, 200);
    board.error_permille = 0;
    for (int i = 0; i < 10; i++) begin
      int taken;
      if (i == 6) set_width(4);
      traffic(i < 6 ? 0 : 15, 5, 5);
      run_flits(60);

      // step the reset through consecutive flit_clk cycles of the FLIT writes
      taken = board.dlp_taken;
      while (board.dlp_taken == taken) @(negedge flit_clk);
      flit_cycles(i % 4);
      #(flit_period * (i / 4 * 0.3 + 0.1));
      lane_reset(32ns);
      wait_active();
      run_flits(60);
    end
    settle();
    check_status(4, 0);
  endtask

  task automatic test_flit_reset();
    logic [31:0] value;
    set_width(1);
    apb_write(ReplayTimeout, 800);
    for (int i = 0; i < 4; i++) begin
      int target;
      traffic(0, 10, 10);
      run_flits(8);

      // assert the reset part way through a FLIT on the lanes
      target = (256 / board.lane_width) * (i + 1) / 5;
      while (u_lanes.progress < target || u_lanes.progress >= target + 5) @(negedge lane_clk);
      flit_reset(64ns + i * 3ns);
      board.traffic_on = 0;
      flit_cycles(6);
      if (i == 1) set_width(4);
      board.ack_mode = AckManual;
      manual(0, -1);
      manual(1, -1);
      wait_manual_sent();
      board.ack_mode = AckAuto;
      apb_write(ReplayTimeout, 800);
      check_status(i >= 1 ? 4 : 1, 0);
    end
    traffic(0, 10, 10);
    run_flits(20);
    settle();
  endtask

  task automatic test_config();
    logic [31:0] value;
    int timeouts [3] = '{160, 100, 135};
    int intervals [3] = '{22, 34, 26};

    // R2: APB reset alone after one write to each domain keeps the applied copies
    check_register(LinkWidth, 16);
    check_register(SkpInterval, 256);
    check_register(ReplayTimeout, 4096);
    apb_write(SkpInterval, 20);
    apb_write(ReplayTimeout, 150);
    traffic(10, 5, 5);
    run_flits(200);
    random_delay(10);
    apb_reset(40ns);
    check_register(SkpInterval, 256);
    check_register(ReplayTimeout, 4096);
    run_flits(200);
    if (board.spacing_at_width[16] != 20 * 16 + 16)
      board.fail($sformatf("SKP spacing %0d after an APB reset, SKP_INTERVAL 20 was applied", board.spacing_at_width[16]));
    measure_timeout(150);

    // and after two
    apb_write(SkpInterval, 24);
    apb_write(SkpInterval, 28);
    apb_write(ReplayTimeout, 170);
    apb_write(ReplayTimeout, 120);
    traffic(10, 5, 5);
    run_flits(200);
    random_delay(10);
    apb_reset(40ns);
    run_flits(200);
    if (board.spacing_at_width[16] != 28 * 16 + 16)
      board.fail($sformatf("SKP spacing %0d after an APB reset, SKP_INTERVAL 28 was applied", board.spacing_at_width[16]));
    measure_timeout(120);

    // lane reset after one write, then after four
    apb_write(LinkWidth, 4);
    traffic(10, 5, 5);
    run_flits(30);
    lane_reset(32ns);
    apb_write(SkpInterval, 40, 1);
    check_register(SkpInterval, 40);
    wait_active();
    if (board.lane_width != 4) board.fail($sformatf("lanes run x%0d, LINK_WIDTH is 4", board.lane_width));
    run_flits(60);
    apb_write(LinkWidth, 8);
    apb_write(LinkWidth, 2);
    run_flits(30);
    lane_reset(32ns);
    wait_active();
    if (board.lane_width != 2) board.fail($sformatf("lanes run x%0d, LINK_WIDTH is 2", board.lane_width));
    run_flits(40);
    settle();

    // flit reset after one write, then after four
    set_width(16);
    apb_write(ReplayTimeout, 90);
    flit_reset(64ns);
    flit_cycles(10);
    measure_timeout(90);
    apb_write(ReplayTimeout, 130);
    apb_write(ReplayTimeout, 140);
    apb_write(ReplayTimeout, 110);
    flit_reset(64ns);
    flit_cycles(10);
    measure_timeout(110);

    // later writes with no reset between, each applied in turn
    foreach (timeouts[i]) begin
      apb_write(ReplayTimeout, timeouts[i]);
      measure_timeout(timeouts[i]);
    end
    foreach (intervals[i]) begin
      int sets;
      apb_write(SkpInterval, intervals[i]);
      sets = board.skp_sets;
      while (board.skp_sets < sets + 3) flit_cycles(10);
      if (board.spacing_at_width[16] != intervals[i] * 16 + 16)
        board.fail($sformatf("SKP spacing %0d after SKP_INTERVAL %0d was written", board.spacing_at_width[16], intervals[i]));
    end

    // a flit reset while apb_clk stands still leaves REPLAY_TIMEOUT at its reset value, because the resend needs apb_clk
    settle();
    @(negedge apb_clk);
    apb_hold = 1;
    flit_reset(64ns);
    flit_cycles(10);
    measure_timeout(4096);
    apb_hold = 0;
    measure_timeout(timeouts[2]);

    // STATUS reads that must change: the width through a lane reset, SEQ_ERROR set and cleared
    check_status(16, 0);
    fork
      lane_reset(300ns);
    join_none
    #(150ns);
    read_status(value);
    if (value[4:0] != 0) board.fail($sformatf("STATUS.ACTIVE_WIDTH reads %0d 150 ns into a lane reset", value[4:0]));
    wait (lane_rst_n);
    wait_active();
    check_status(16, 0);
    board.sequence_offset = 3;
    traffic(0, 0, 0);
    run_made(board.made + 10);
    settle();
    if (!board.expect_seq_error) board.fail("bench sent no sequence gap");
    check_status(16, 0);
    flit_reset(64ns);
    flit_cycles(10);
    check_status(16, 0);
    apb_write(SkpInterval, 256);

    // an APB reset while the lane domain still waits for its resend
    apb_write(LinkWidth, 4);
    apb_write(SkpInterval, 30);
    traffic(10, 5, 5);
    run_flits(40);
    fork
      lane_reset(60ns);
      begin
        #(20ns);
        apb_reset(60ns);
      end
    join
    wait_active();
    if (board.lane_width != 16) board.fail($sformatf("lanes run x%0d after the resend with reset values", board.lane_width));
    run_flits(300);
    settle();

    // APB reset in each apb_clk cycle of a transfer to the lane domain
    for (int k = 0; k < 6; k++) begin
      traffic(10, 5, 5);
      apb_write(SkpInterval, 18 + 3 * k);
      repeat (k) @(posedge apb_clk);
      random_delay(10);
      apb_reset(40ns);
      run_flits(120);
    end
    settle();

    // register access rules
    apb_write(LinkWidth, 0);
    apb_write(LinkWidth, 3);
    apb_write(LinkWidth, 32);
    apb_write(SkpInterval, 15);
    apb_write(SkpInterval, 4096);
    apb_write(ReplayTimeout, 15);
    apb_write(ReplayTimeout, 65536);
    apb_write(Status, 1);
    apb_write(Status, ErrorBits | 32'h100);
    apb_write(Status, ErrorBits);
    apb_write(8'h10, 5);
    apb_write(8'h01, 5);
    check_register(LinkWidth, 16);
    check_register(SkpInterval, 256);
    check_register(ReplayTimeout, 4096);
    apb_read(8'h10, value);
    if (value != 0) board.fail("a read of an unused offset returned data");
    apb_read(8'hFC, value);
    if (value != 0) board.fail("a read of an unused offset returned data");
    apb_write(SkpInterval, 4095);
    check_register(SkpInterval, 4095);
    apb_write(ReplayTimeout, 65535);
    check_register(ReplayTimeout, 65535);
    apb_write(LinkWidth, 1);
    check_register(LinkWidth, 1);
    check_status(16, 0);
  endtask

  task automatic test_wraps();
    board.error_permille = 0;
    traffic(15, 10, 10, 2);
    run_made(400);
    settle();
    set_width(2);
    traffic(5, 10, 10, 2);
    run_made(board.made + 200);
    settle();
    set_width(8);
    traffic(30, 10, 10, 2);
    run_made(board.made + 300);
    settle();
    if (board.naks_sent != 0 || board.duplicates != 0 || board.replay_starts != 0)
      board.fail($sformatf("%0d NAKs, %0d duplicates and %0d replays without any error",
                           board.naks_sent, board.duplicates, board.replay_starts));
    check_status(8, 0);
  endtask

  // STATUS clear

  // error events in every flit_clk cycle (an ACK outside the window) or on every sequenced transfer (a wrong number)
  bit acknak_flood = 0;
  bit sequence_flood = 0;

  always @(negedge flit_clk) begin
    if (board != null && acknak_flood)
      while (board.manual.size() < 2) manual_raw(0, 10'(board.seq_of(board.acked + 300)));
    if (board != null && sequence_flood && board.sequence_offset == 0) board.sequence_offset = 3;
  end

  // a STATUS write completes with apb_pslverr exactly when it sets an unused bit (7:5 or 31:11)
  task automatic clear_write(logic [31:0] bits, bit at_once = 0);
    logic [31:0] read_data;
    logic error;
    apb_access(1, Status, bits, read_data, error, at_once);
    if (error !== ((bits & UnusedBits) != 0))
      board.fail($sformatf("STATUS write of %h completed with apb_pslverr %b", bits, error));
  endtask

  // Called at the falling apb_clk edge where a write returned, so that the read's setup phase ends
  // the given number of apb_clk cycles after the write's access phase.
  task automatic read_status_after(int cycles, output logic [31:0] value);
    repeat (cycles - 1) @(negedge apb_clk);
    read_status(value, 1);
  endtask

  task automatic check_errors(logic [31:0] value, bit seq_error, bit acknak_error, string when);
    if (value[9] !== seq_error) board.fail($sformatf("STATUS.SEQ_ERROR reads %b %s", value[9], when));
    if (value[10] !== acknak_error) board.fail($sformatf("STATUS.ACKNAK_ERROR reads %b %s", value[10], when));
  endtask

  function automatic string when_reset(int k);
    return k < 0 ? "in the access phase of a clear" : $sformatf("%0d apb_clk cycles after the access phase of a clear", k);
  endfunction

  task automatic acknak_error_event();
    board.ack_mode = AckManual;
    manual_raw(0, 10'(board.seq_of(board.acked + 300)));
    wait_manual_sent();
    board.ack_mode = AckAuto;
  endtask

  // both sticky errors set and seen in STATUS
  task automatic make_errors();
    board.sequence_offset = 3;
    traffic(0, 0, 0);
    run_made(board.made + 3);
    settle();
    acknak_error_event();
    check_status(board.lane_width, 0);
  endtask

  task automatic wait_status_after_apb_reset();
    while (apb_pready !== 1) @(negedge apb_clk);
    repeat (8) @(negedge apb_clk);
  endtask

  task automatic test_clear();
    logic [31:0] value;
    int last;
    int baseline;
    bit seen;

    traffic(10, 5, 5);
    run_flits(60);
    settle();

    // nothing set
    clear_write(0);
    clear_write(ErrorBits);
    check_status(16, 0);

    // each bit alone and both, read at the bound of 11 apb_clk cycles, after a write of 0 that clears nothing
    for (int i = 0; i < 6; i++) begin
      logic [31:0] bits = i % 3 == 0 ? SeqError : i % 3 == 1 ? AcknakError : ErrorBits;
      make_errors();
      clear_write(0);
      read_status_after(11, value);
      check_errors(value, 1, 1, "11 apb_clk cycles after a STATUS write of 0");
      clear_write(bits);
      read_status_after(11, value);
      check_errors(value, !bits[9], !bits[10], $sformatf("11 apb_clk cycles after a clear of %h", bits));
      board.errors_cleared(bits);
      read_status(value);
      check_errors(value, !bits[9], !bits[10], $sformatf("on the second read after a clear of %h", bits));
    end

    // any unused bit gives apb_pslverr and clears nothing
    make_errors();
    for (int index = 0; index < 32; index++)
      if (UnusedBits[index]) clear_write((32'h1 << index) | ErrorBits, 1);
    clear_write('1, 1);
    read_status_after(11, value);
    check_errors(value, 1, 1, "11 apb_clk cycles after STATUS writes with a bit set outside 10:9");
    if (value[4:0] != 16 || value[8] != 0) board.fail($sformatf("STATUS reads %h after writes with apb_pslverr", value));

    // a clear written while another is in transfer, read at the bound of 14 apb_clk cycles
    for (int gap = 0; gap < 8; gap++) begin
      logic [31:0] first = gap % 2 == 0 ? SeqError : AcknakError;
      make_errors();
      clear_write(first);
      repeat (gap) @(negedge apb_clk);
      clear_write(first ^ ErrorBits, 1);
      read_status_after(14, value);
      check_errors(value, 0, 0, $sformatf("14 apb_clk cycles after a clear of %h written %0d cycles after a clear of %h",
                                          first ^ ErrorBits, gap, first));
      board.errors_cleared(ErrorBits);
    end

    // three in a row, so that two wait together
    make_errors();
    clear_write(SeqError);
    clear_write(AcknakError, 1);
    clear_write(SeqError, 1);
    read_status_after(14, value);
    check_errors(value, 0, 0, "14 apb_clk cycles after the last of three clears in a row");
    board.errors_cleared(ErrorBits);

    // an ACK outside the window in every flit_clk cycle, so that the bit never clears in the flit domain
    board.ack_mode = AckManual;
    acknak_flood = 1;
    repeat (10) @(negedge apb_clk);
    read_status(value);
    check_errors(value, 0, 1, "while ACK errors arrive in every flit_clk cycle");
    for (int trial = 0; trial < 40; trial++) begin
      repeat (board.range(0, 3)) @(negedge apb_clk);
      clear_write(trial % 2 == 0 ? ErrorBits : AcknakError);
      for (int poll = 0; poll < 6; poll++) begin
        read_status(value, 1);
        if (value[10] !== 1) board.fail("STATUS.ACKNAK_ERROR reads 0 after a clear while ACK errors arrive in every flit_clk cycle");
      end
    end
    acknak_flood = 0;
    wait_manual_sent();
    board.ack_mode = AckAuto;
    clear_write(ErrorBits);
    read_status_after(11, value);
    check_errors(value, 0, 0, "11 apb_clk cycles after a clear once the ACK errors stopped");
    board.errors_cleared(ErrorBits);

    // a wrong number on every sequenced transfer, so that the bit is set again after each clear
    sequence_flood = 1;
    traffic(0, 0, 0);
    run_flits(20);
    for (int trial = 0; trial < 6; trial++) begin
      clear_write(SeqError);
      read_status_after(13, value);
      if (value[9] !== 1)
        board.fail("STATUS.SEQ_ERROR reads 0 13 apb_clk cycles after a clear while sequence errors kept arriving");
    end
    sequence_flood = 0;
    board.sequence_offset = 0;
    settle();
    clear_write(SeqError);
    read_status_after(11, value);
    check_errors(value, 0, 0, "11 apb_clk cycles after a clear once the sequence errors stopped");
    board.errors_cleared(SeqError);

    // a flit reset from the access phase of a clear to 3 cycles after it: the clear is dropped and the reset clears both bits
    for (int k = -1; k < 4; k++) begin
      make_errors();
      fork
        clear_write(ErrorBits);
        begin
          @(negedge apb_clk);
          repeat (k + 2) @(posedge apb_clk);
          random_delay(9);
          flit_reset(64ns);
        end
      join
      board.ack_mode = AckManual;
      manual_raw(0, 10'(board.seq_of(board.acked + 300)));
      wait_manual_sent();
      board.ack_mode = AckAuto;
      repeat (20) @(negedge apb_clk);
      read_status(value);
      check_errors(value, 0, 1, $sformatf("after a flit reset %s, with an ACK error after the reset", when_reset(k)));
      clear_write(AcknakError, 1);
      read_status_after(11, value);
      check_errors(value, 0, 0, "11 apb_clk cycles after the first clear that follows a flit reset");
      board.errors_cleared(AcknakError);
    end

    // a lane reset from the access phase of a clear to 2 cycles after it: the clear is applied as without it
    for (int k = -1; k < 3; k++) begin
      make_errors();
      fork
        begin
          clear_write(ErrorBits);
          read_status_after(11, value);
        end
        begin
          @(negedge apb_clk);
          repeat (k + 2) @(posedge apb_clk);
          random_delay(9);
          lane_reset(32ns);
        end
      join
      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a clear with a lane reset %s", when_reset(k)));
      board.errors_cleared(ErrorBits);
      wait_active();
    end

    // no clear comes from an APB reset itself
    make_errors();
    apb_reset(40ns);
    wait_status_after_apb_reset();
    read_status(value);
    check_errors(value, 1, 1, "after an APB reset with no clear written");

    // An APB reset in each of six cycles after a clear. At 0.2 ns after the access phase no request can have
    // crossed its synchronizer, so the clear is dropped, and from 3 cycles on the flit domain has seen it.
    for (int k = 0; k < 6; k++) begin
      make_errors();
      fork
        clear_write(ErrorBits);
        begin
          @(negedge apb_clk);
          repeat (k + 2) @(posedge apb_clk);
          if (k == 0 || k == 3) begin
            #(0.2ns);
          end else begin
            #(1ns);
            random_delay(8);
          end
          apb_reset(40ns);
        end
      join
      wait_status_after_apb_reset();
      read_status(value);
      if (value[9] !== value[10] || (k == 0 && value[9] !== 1) || (k >= 3 && value[9] !== 0))
        board.fail($sformatf("STATUS.ACKNAK_ERROR and SEQ_ERROR read %b%b after an APB reset %s of both",
                             value[10], value[9], when_reset(k)));
      if (value[9] === 0) board.errors_cleared(ErrorBits);
      acknak_error_event();
      clear_write(ErrorBits);
      read_status_after(11, value);
      check_errors(value, 0, 0, "11 apb_clk cycles after the first clear that follows an APB reset");
      board.errors_cleared(ErrorBits);
    end

    // a clear written behind another, with an APB reset just after its access phase, before its request can cross
    make_errors();
    clear_write(SeqError);
    fork
      clear_write(AcknakError, 1);
      begin
        repeat (2) @(posedge apb_clk);
        #(0.2ns);
        apb_reset(40ns);
      end
    join
    wait_status_after_apb_reset();
    read_status(value);
    if (value[10] !== 1)
      board.fail("STATUS.ACKNAK_ERROR reads 0 after an APB reset that came before the clear of it could cross");
    if (value[9] === 0) board.errors_cleared(SeqError);

    // a clear in the first access after a flit reset, while the configuration resend is under way
    apb_write(ReplayTimeout, 300);
    flit_reset(64ns);
    board.ack_mode = AckManual;
    manual_raw(0, 10'(board.seq_of(board.acked + 300)));
    clear_write(AcknakError);
    read_status_after(11, value);
    check_errors(value, 0, 0, "11 apb_clk cycles after a clear written in the first access after a flit reset");
    board.errors_cleared(AcknakError);
    board.ack_mode = AckAuto;
    measure_timeout(300);

    // a clear during a 100-FLIT replay at x4: the replay runs on and REPLAY_ACTIVE is not writable
    set_width(4);
    make_errors();
    board.ack_mode = AckManual;
    last = board.made + 99;
    board.sequenced_limit = last + 1;
    traffic(0, 0, 0);
    wait_received(last);
    board.traffic_on = 0;
    board.sequenced_limit = -1;
    baseline = board.duplicates;
    manual(1, board.acked);
    wait_manual_sent();
    seen = 0;
    for (int poll = 0; poll < 20 && !seen; poll++) begin
      read_status(value);
      seen = value[8];
    end
    if (!seen) board.fail("STATUS.REPLAY_ACTIVE never read 1 during a 100-FLIT replay at x4");
    clear_write(ErrorBits | 32'h100, 1);
    clear_write(ErrorBits, 1);
    read_status_after(11, value);
    check_errors(value, 0, 0, "11 apb_clk cycles after a clear during a replay");
    board.errors_cleared(ErrorBits);
    for (int i = 0; i < 3000 && board.duplicates < baseline + 100; i++) flit_cycles(1);
    if (value[8] !== 1 || board.duplicates < baseline + 100)
      board.fail($sformatf("a clear stopped a 100-FLIT replay: REPLAY_ACTIVE %b 11 apb_clk cycles after it, %0d FLITs replayed",
                           value[8], board.duplicates - baseline));
    manual(0, last);
    wait_manual_sent();
    settle();
    check_status(4, 0);
  endtask

  // STATUS write-back

  // one FLIT with a wrong sequence number, from a TLP area that already waits in the block
  task automatic sequence_error_event();
    int made_then = board.made;
    board.sequence_offset = 3;
    board.drain = 1;
    for (int i = 0; i < 20 && board.made == made_then; i++) @(negedge flit_clk);
    board.drain = 0;
    if (board.made == made_then) board.fail("the FLIT with a wrong sequence number was not taken within 20 flit_clk cycles");
  endtask

  task automatic stage_area();
    board.lone_beat = 1;
    for (int i = 0; i < 100 && board.areas_done <= board.sequenced_taken; i++) @(negedge flit_clk);
    if (board.areas_done <= board.sequenced_taken) board.fail("the lone TLP beat was not taken");
  endtask

  function automatic string loop_event(bit acknak, bit after_read);
    string kind = "a sequence error";
    string place = "between the two clears";
    if (acknak) kind = "an ACK error";
    if (after_read) place = "between the read and the write";
    return {kind, " ", place};
  endfunction

  // Firmware reads STATUS, writes the value back, reads again after the given spacing and writes that back. An
  // error event (a wrong sequence number, or an ACK outside the window) is made after the first clear has
  // landed and before the second write, or, with after_read set, between the second read and its write-back.
  task automatic write_back_loop(int spacing, bit acknak, bit after_read, output logic [31:0] second);
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] event_bit = acknak ? AcknakError : SeqError;
    string when;

    make_errors();
    if (!acknak) stage_area();
    read_status(first);
    if (first !== (32'(board.lane_width) | ErrorBits))
      board.fail($sformatf("STATUS reads %h with both errors set at x%0d", first, board.lane_width));
    clear_write(first, 1);
    fork
      begin
        read_status_after(spacing, second);
        if (after_read) begin
          if (acknak) begin
            board.ack_mode = AckManual;
            manual_raw(0, 10'(board.seq_of(board.acked + 300)));
          end else begin
            sequence_error_event();
          end
        end
        clear_write(second, 1);
      end
      if (!after_read) begin
        repeat (3) @(posedge apb_clk);
        #(1ns);
        if (acknak) begin
          board.ack_mode = AckManual;
          manual_raw(0, 10'(board.seq_of(board.acked + 300)));
        end else begin
          sequence_error_event();
        end
      end
    join
    if (acknak) wait_manual_sent();
    when = $sformatf("14 apb_clk cycles after a write-back of %h read %0d cycles after a write-back of %h, with %s",
                     second, spacing, first, loop_event(acknak, after_read));
    read_status_after(14, value);
    check_errors(value, event_bit[9] && !second[9], event_bit[10] && !second[10], when);
    if (value[4:0] != board.lane_width || value[8] !== 0) board.fail($sformatf("STATUS reads %h %s", value, when));
    board.errors_cleared(ErrorBits & ~(event_bit & ~second));
    board.ack_mode = AckAuto;
    settle();
    check_status(board.lane_width, 0);
  endtask

  task automatic test_writeback();
    logic [31:0] value;
    logic [31:0] second;
    int last;
    int baseline;
    int stale;
    bit seen;

    // the value read at each width written back, then with bit 10 masked and bit 9 kept
    foreach (Widths[i]) begin
      set_width(Widths[i]);
      make_errors();
      read_status(value);
      if (value !== (32'(Widths[i]) | ErrorBits))
        board.fail($sformatf("STATUS reads %h with both errors set at x%0d", value, Widths[i]));
      clear_write(value, 1);
      read_status_after(11, value);
      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a write-back at x%0d", Widths[i]));
      if (value[4:0] != Widths[i]) board.fail($sformatf("STATUS.ACTIVE_WIDTH reads %0d after a write-back at x%0d", value[4:0], Widths[i]));
      board.errors_cleared(ErrorBits);
      make_errors();
      read_status(value);
      clear_write(value & ~AcknakError, 1);
      read_status_after(11, value);
      check_errors(value, 0, 1, $sformatf("11 apb_clk cycles after a write-back of SEQ_ERROR alone at x%0d", Widths[i]));
      clear_write(value, 1);
      read_status_after(11, value);
      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a write-back of ACKNAK_ERROR alone at x%0d", Widths[i]));
      board.errors_cleared(ErrorBits);
    end

    // each unused bit on a value read back gives apb_pslverr and clears nothing
    make_errors();
    read_status(value);
    for (int index = 0; index < 32; index++)
      if (UnusedBits[index]) clear_write(value | (32'h1 << index), 1);
    clear_write(value | 32'hE0, 1);
    clear_write(value | 32'hFFFF_F800, 1);
    clear_write('1, 1);
    read_status_after(11, value);
    check_errors(value, 1, 1, "11 apb_clk cycles after write-backs with an unused bit set");
    if (value[4:0] != board.lane_width || value[8] !== 0)
      board.fail($sformatf("STATUS reads %h after write-backs with an unused bit set", value));

    // each read-only bit with bit 9, then with bit 10
    foreach (ReadOnlyBits[i]) begin
      logic [31:0] bits = 32'h1 << ReadOnlyBits[i];
      if (i > 0) make_errors();
      clear_write(bits | SeqError);
      read_status_after(11, value);
      check_errors(value, 0, 1, $sformatf("11 apb_clk cycles after a clear of %h", bits | SeqError));
      clear_write(bits | AcknakError, 1);
      read_status_after(11, value);
      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a clear of %h", bits | AcknakError));
      board.errors_cleared(ErrorBits);
    end
    make_errors();
    clear_write(32'h11F | ErrorBits);
    read_status_after(11, value);
    check_errors(value, 0, 0, "11 apb_clk cycles after a clear of 0000071f");
    board.errors_cleared(ErrorBits);

    // The write-back loop of the design review at 4 and 14 apb_clk cycles. At 4 the second read may still show
    // the cleared bits, and its write-back then erases the new error, so the outcome follows that read's bits.
    stale = 0;
    for (int trial = 0; trial < 6; trial++) begin
      write_back_loop(4, trial % 3 == 2, 0, second);
      if (second & ErrorBits) stale++;
    end
    $display("%t %0d of 6 reads 4 apb_clk cycles after a write-back still showed an error bit", $realtime, stale);

    // at 14 the read shows the new error and nothing else, and an error after that read survives its write-back
    for (int trial = 0; trial < 6; trial++) begin
      write_back_loop(14, trial % 3 == 2, trial % 2, second);
      if (second[10:9] !== (trial % 2 ? 2'b00 : trial % 3 == 2 ? 2'b10 : 2'b01))
        board.fail($sformatf("STATUS reads %h 14 apb_clk cycles after a write-back, with %s", second,
                             loop_event(trial % 3 == 2, trial % 2)));
    end

    // a write-back during a 100-FLIT replay at x4 carries REPLAY_ACTIVE and the width, and the replay runs on
    set_width(4);
    make_errors();
    board.ack_mode = AckManual;
    last = board.made + 99;
    board.sequenced_limit = last + 1;
    traffic(0, 0, 0);
    wait_received(last);
    board.traffic_on = 0;
    board.sequenced_limit = -1;
    baseline = board.duplicates;
    manual(1, board.acked);
    wait_manual_sent();
    seen = 0;
    for (int poll = 0; poll < 20 && !seen; poll++) begin
      read_status(value);
      seen = value[8];
    end
    if (value !== (4 | ReplayActive | ErrorBits)) board.fail($sformatf("STATUS reads %h during a 100-FLIT replay at x4", value));
    clear_write(value | 32'h8000_0000, 1);
    clear_write(value, 1);
    read_status_after(11, value);
    check_errors(value, 0, 0, "11 apb_clk cycles after a write-back during a replay");
    board.errors_cleared(ErrorBits);
    for (int i = 0; i < 3000 && board.duplicates < baseline + 100; i++) flit_cycles(1);
    if (value[8] !== 1 || board.duplicates < baseline + 100)
      board.fail($sformatf("a write-back stopped a 100-FLIT replay: REPLAY_ACTIVE %b 11 apb_clk cycles after it, %0d FLITs replayed",
                           value[8], board.duplicates - baseline));
    manual(0, last);
    wait_manual_sent();
    settle();
    set_width(16);
    check_status(16, 0);
  endtask

  // test session helpers

  task automatic stop_scan();
    if (!scan_running) return;
    @(negedge scan_clk);
    scan_running = 0;
    #(scan_period / 2);
  endtask

  task automatic start_scan();
    scan_running = 1;
    @(negedge scan_clk);
  endtask

  task automatic scan_pulses(int count);
    repeat (count) begin
      scan_clk = 1;
      #(scan_period / 2);
      scan_clk = 0;
      #(scan_period / 2);
    end
  endtask

  // test_mode changes while scan_clk and apb_clk are both low, so that neither clock mux can glitch
  task automatic set_test_mode(bit value);
    if (scan_running || scan_clk) board.fail("test_mode changed while scan_clk was running");
    if (!apb_hold) @(negedge apb_clk);
    #(1ns);
    test_mode = value;
  endtask

  // test_mode rises right after a SKP ordered set, so that no SKP ordered set falls in the session
  task automatic enter_session();
    int seen = board.skp_sets;
    while (board.skp_sets == seen) @(negedge lane_clk);
    board.lane_feed = FeedChange;
    set_test_mode(1);
    #(100ns);
    seen = lane_word_changes;
    #(50ns);
    if (lane_word_changes != seen) board.fail("the lane outputs still change with test_mode 1 and scan_clk held low");
  endtask

  task automatic leave_session();
    set_test_mode(0);
    #(100ns);
    @(negedge lane_clk);
    #(0.05ns);
    board.lane_feed = FeedLane;
  endtask

  // scan_en is high only while scan_clk is held low, so that no shift pulse disturbs the functional state
  task automatic capture(bit read_during, output int pulses);
    int seen;
    logic [31:0] value;
    stop_scan();
    scan_en = 1;
    #(10ns);
    seen = lane_word_changes;
    scan_en = 0;
    fork
      #(60ns);
      if (read_during) begin
        start_scan();
        apb_read(LinkWidth, value);
        if (value != 16) board.fail($sformatf("LINK_WIDTH reads %0d in capture mode", value));
      end
    join
    stop_scan();
    pulses = lane_word_changes - seen;
  endtask

  // the transfer taken before an APB reset is dropped, so no lane may leave idle until the resend after it
  task automatic capture_waiting(int request);
    int pulses;
    capture(0, pulses);
    if (lane_tx_idle !== '1)
      board.fail($sformatf("lanes left idle at capture request %0d after the lane reset, before the resend that follows the APB reset",
                           request));
  endtask

  task automatic check_pulses(int request, int pulses);
    if (pulses != 2)
      board.fail($sformatf("capture request %0d gave %0d lane_clk pulses at the lane outputs", request, pulses));
  endtask

  // transfers on the flit side's clock at the ports, called while that clock is low
  task automatic bus_tlp(logic [1023:0] data, bit burst_end);
    u_link.drive_tlp(1, data, burst_end);
    for (int i = 0; i < 100; i++) begin
      bit ready = flit_tlp_ready;
      @(negedge flit_bus_clk);
      if (ready) begin
        u_link.drive_tlp(0, data, 0);
        board.tlp_beat(data, burst_end);
        return;
      end
    end
    board.fail("a TLP beat was not taken within 100 cycles");
  endtask

  task automatic bus_dlp(logic [47:0] data);
    u_link.drive_dlp(1, data);
    for (int i = 0; i < 100; i++) begin
      bit ready = flit_dlp_ready;
      @(negedge flit_bus_clk);
      if (ready) begin
        u_link.drive_dlp(0, data);
        board.dlp_transfer(data);
        return;
      end
    end
    board.fail("a DLP transfer was not taken within 100 cycles");
  endtask

  // beats offered until the input has refused eight in a row, not yet passed to the bench's model
  task automatic bus_fill(ref logic [1023:0] taken [$]);
    int refused = 0;
    logic [1023:0] data = u_link.random_beat();
    taken.delete();
    u_link.drive_tlp(1, data, 0);
    while (refused < 8 && taken.size() <= 16) begin
      bit ready = flit_tlp_ready;
      @(negedge flit_bus_clk);
      if (ready) begin
        taken.push_back(data);
        refused = 0;
        data = u_link.random_beat();
        u_link.drive_tlp(1, data, 0);
      end else begin
        refused++;
      end
    end
    u_link.drive_tlp(0, data, 0);
    if (taken.size() > 16) board.fail("the TLP input took more than 16 beats without a DLP transfer");
  endtask

  // every area gets its DLP transfer, the last one closed by flit_tlp_end, and all is received and acknowledged
  task automatic bus_drain();
    while (board.areas_done > board.sequenced_taken) bus_dlp(u_link.dlp_word(0, board.sequenced_taken));
    if (board.area_fill > 0) bus_tlp(u_link.random_beat(), 1);
    while (board.areas_done > board.sequenced_taken) bus_dlp(u_link.dlp_word(0, board.sequenced_taken));
    for (int i = 0; i < 1000 && !(board.rx_expected == board.made && board.unsequenced.size() == 0); i++)
      @(negedge flit_bus_clk);
    if (board.rx_expected != board.made || board.unsequenced.size() != 0)
      board.fail($sformatf("%0d of %0d FLITs and %0d unsequenced FLITs still due on the lanes",
                           board.made - board.rx_expected, board.made, board.unsequenced.size()));
    if (board.made - 1 > board.acked) begin
      u_link.drive_ack_port(1, 0, 10'(board.seq_of(board.made - 1)));
      board.ack_sent(0, board.made - 1);
      @(negedge flit_bus_clk);
      u_link.drive_ack_port(0, 0, '0);
    end
  endtask

  // flit_clk pulses of a capture request, seen as the beats it took from an empty TLP input
  task automatic count_capture_beats(logic [1023:0] beat, int capacity, int request);
    logic [1023:0] fill [$];
    int taken;
    bus_fill(fill);
    taken = capacity - fill.size();
    if (taken != 2)
      board.fail($sformatf("capture request %0d gave %0d flit_clk pulses, seen as TLP beats taken", request, taken));
    repeat (taken) board.tlp_beat(beat, 0);
    foreach (fill[i]) board.tlp_beat(fill[i], 0);
    bus_drain();
  endtask

  task automatic test_test_mode();
    logic [31:0] value;
    logic [1023:0] fill [$];
    logic [1023:0] beat;
    int capacity;
    int pulses;
    int changes;
    int first;

    // functional traffic, all of it received and acknowledged before the link agent stops
    traffic(10, 10, 20, 1);
    run_flits(100);
    settle();
    board.agent_paused = 1;
    board.ack_mode = AckManual;
    @(negedge flit_clk);
    u_link.drive_ack_port(0, 0, '0);

    // with no DLP transfer the TLP input holds its two skid entries and two ring slots
    bus_fill(fill);
    capacity = fill.size();
    foreach (fill[i]) board.tlp_beat(fill[i], 0);
    if (capacity != 4) board.fail($sformatf("the TLP input took %0d beats without a DLP transfer", capacity));
    bus_drain();

    // three capture requests, the first with a TLP beat offered, the second with scan_clk running for an APB read
    beat = u_link.random_beat();
    enter_session();
    u_link.drive_tlp(1, beat, 0);
    capture(0, pulses);
    check_pulses(0, pulses);
    u_link.drive_tlp(0, beat, 0);
    capture(1, pulses);
    check_pulses(1, pulses);
    capture(0, pulses);
    check_pulses(2, pulses);
    leave_session();
    @(negedge flit_clk);
    count_capture_beats(beat, capacity, 0);

    // flit_clk pulses while scan_clk runs in capture mode
    beat = u_link.random_beat();
    enter_session();
    u_link.drive_tlp(1, beat, 0);
    capture(1, pulses);
    check_pulses(3, pulses);
    u_link.drive_tlp(0, beat, 0);
    leave_session();
    @(negedge flit_clk);
    count_capture_beats(beat, capacity, 3);

    // an APB reset with both fast domains stopped, so that no status snapshot can cross and STATUS keeps its reset value
    // the reset changes 1 ns after a falling scan_clk edge, clear of the bench's own sampling on that edge
    enter_session();
    start_scan();
    #(1ns);
    board.apb_reset_assert();
    apb_rst_n = 0;
    repeat (3) @(negedge scan_clk);
    #(1ns);
    apb_rst_n = 1;
    apb_reset_end = $realtime;
    board.apb_reset_release();
    repeat (4) @(negedge scan_clk);
    read_status(value);
    if (value !== 0) board.fail($sformatf("STATUS reads %h after an APB reset in test mode with no capture request since", value));
    stop_scan();

    // capture requests let the lane domain send its snapshot
    for (int request = 4; request < 8 && value[4:0] != 16; request++) begin
      capture(0, pulses);
      check_pulses(request, pulses);
      start_scan();
      repeat (4) @(negedge scan_clk);
      read_status(value);
      stop_scan();
    end
    if (value[4:0] != 16) board.fail($sformatf("STATUS.ACTIVE_WIDTH reads %0d after four capture requests at x16", value[4:0]));
    leave_session();

    // lanes waiting for their resend of LINK_WIDTH 4 while apb_clk stands still
    apb_write(LinkWidth, 4);
    flit_cycles(300);
    @(negedge apb_clk);
    apb_hold = 1;
    lane_reset(32ns);
    flit_cycles(40);
    if (board.lanes_active) board.fail("lanes left idle after a lane reset with apb_clk stopped");
    set_test_mode(1);
    apb_hold = 0;
    board.lane_feed = FeedChange;

    // the APB side starts the resend on scan_clk edges and one capture request brings its toggle into the lane domain
    scan_pulses(8);
    capture_waiting(1);

    // an APB reset in test mode acts at the first scan_clk edge
    board.apb_reset_assert();
    apb_rst_n = 0;
    #(30ns);
    if (apb_pready !== 1) board.fail("apb_pready fell in an APB reset in test mode without a scan_clk edge");
    scan_pulses(1);
    if (apb_pready !== 0) board.fail("apb_pready is not 0 after the first scan_clk edge of an APB reset in test mode");
    scan_pulses(3);

    // the lane domain sees that reset too, so it drops the transfer and waits for the resend of the reset values
    capture_waiting(2);
    capture_waiting(3);
    apb_rst_n = 1;
    apb_reset_end = $realtime;
    board.apb_reset_release();
    scan_pulses(1);
    if (apb_pready !== 1) board.fail("apb_pready is not 1 at the first scan_clk edge after an APB reset in test mode");
    for (int request = 4; request <= 15; request++) capture_waiting(request);
    leave_session();
    wait_active();
    if (board.lane_width != 16)
      board.fail($sformatf("lanes run x%0d after an APB reset in test mode during their resend, which must carry the reset values",
                           board.lane_width));

    // a full window, so that flit_dlp_full is 1 when shift mode starts
    first = board.acked + 1;
    board.window_guard = 1;
    board.sequenced_limit = first + 128;
    board.agent_paused = 0;
    traffic(0, 0, 0);
    wait_received(first + 127, 2000);
    board.traffic_on = 0;
    flit_cycles(10);
    if (flit_dlp_full !== 1) board.fail("flit_dlp_full is 0 with 128 FLITs outstanding");
    board.agent_paused = 1;
    u_link.drive_tlp(0, '0, 0);
    u_link.drive_dlp(0, '0);
    board.window_guard = 0;
    board.sequenced_limit = -1;

    // shift mode: every port moves only with scan_clk, and the functional state is lost
    board.lane_feed = FeedOff;
    set_test_mode(1);
    scan_en = 1;
    #(10ns);
    changes = lane_word_changes;
    chains_moved = 0;
    off_edge_changes = 0;
    shift_watch = 1;
    start_scan();
    repeat (20) @(negedge scan_clk);
    stop_scan();
    if (lane_word_changes == changes) board.fail("the lane outputs did not move in 20 scan_clk cycles of shift mode");

    board.lane_reset_assert();
    board.flit_reset_assert();
    board.apb_reset_assert();
    lane_rst_n = 0;
    flit_rst_n = 0;
    apb_rst_n = 0;
    #(30ns);
    scan_pulses(1);
    if (!chains_moved && apb_pready !== 0) board.fail("apb_pready is not 0 after the first scan_clk edge of an APB reset in shift mode");
    scan_pulses(3);
    shift_watch = 0;
    if (off_edge_changes != 0) board.fail($sformatf("%0d output changes between scan_clk edges in shift mode", off_edge_changes));

    // registers take their D inputs in the RTL, where a synchronous reset acts, and the chains shift in a netlist
    if (chains_moved) begin
      $display("%t shift mode seen at the scan chain outputs", $realtime);
    end else begin
      if (lane_tx_idle !== '1 || lane_tx_data !== '0) board.fail("lanes not idle and zero after scan_clk edges of a lane reset in shift mode");
    end

    // the scan_clk edges reset the flit registers, so the window and the input are empty when the flit reset ends between edges
    flit_rst_n = 1;
    board.flit_reset_release();
    #(20ns);
    if (!chains_moved && flit_dlp_full !== 0)
      board.fail("flit_dlp_full is 1 after a flit reset with scan_clk edges in shift mode");
    if (!chains_moved && flit_tlp_ready !== 1)
      board.fail("flit_tlp_ready is 0 after a flit reset with scan_clk edges in shift mode");
    if (!chains_moved && flit_dlp_ready !== 1)
      board.fail("flit_dlp_ready is 0 after a flit reset with scan_clk edges in shift mode");

    // the ready outputs fall with the port reset, without a clock edge
    board.flit_reset_assert();
    flit_rst_n = 0;
    #(10ns);
    if (flit_tlp_ready !== 0) board.fail("flit_tlp_ready is not 0 in a flit reset in shift mode before any scan_clk edge");
    if (flit_dlp_ready !== 0) board.fail("flit_dlp_ready is not 0 in a flit reset in shift mode before any scan_clk edge");

    // a last capture request, then functional mode with the resets still asserted
    scan_en = 0;
    #(60ns);
    set_test_mode(0);
    #(60ns);
    board.lane_feed = FeedLane;
    #(40ns);
    fork
      begin
        lane_rst_n = 1;
        board.lane_reset_release();
      end
      begin
        flit_rst_n = 1;
        board.flit_reset_release();
      end
      begin
        apb_rst_n = 1;
        apb_reset_end = $realtime;
        board.apb_reset_release();
      end
    join
    wait_active();
    board.ack_mode = AckAuto;
    board.agent_paused = 0;
    traffic(10, 10, 20, 1);
    run_flits(150);
    settle();
    check_status(16, 0);
  endtask

  // run

  initial begin
    logic [31:0] value;
    real drift;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", lane_period));
    board = new(64'(seed), test);
    board.trace = $test$plusargs("trace");
    if (!self_check()) board.fail("the bench's CRC or ECC disagrees with the values in the specification");

    lane_phase = lane_period * (board.random32() % 1000) / 1000.0;
    flit_phase = flit_period * (board.random32() % 1000) / 1000.0;
    apb_phase = apb_period * (board.random32() % 1000) / 1000.0;
    if (test != "workload") begin
      drift = board.range(-300, 300) * 1.0e-6;
      // the clear run sweeps the phase between flit_clk and apb_clk as fast as the tolerance allows
      if (test == "clear" || test == "clear,writeback") drift = drift < 0 ? -300.0e-6 : 300.0e-6;
      flit_period = flit_period * (1.0 + drift);
      apb_period = apb_period * (1.0 - drift);
    end
    case (test)
      "workload": limit = 12us;
      "widths": limit = 30us;
      "fifo": limit = 30us;
      "clear": limit = 60us;
      "clear,writeback": limit = 150us;
      default: limit = 25us;
    endcase
    $display("%t %s: seed %0d, lane_clk %0.4f ns, flit_clk %0.6f ns, apb_clk %0.5f ns",
             $realtime, test, seed, lane_period, flit_period, apb_period);

    // power-on reset, with a falling edge so that the reset synchronizers assert before any clock edge
    #1ps;
    board.lane_reset_assert();
    board.flit_reset_assert();
    board.apb_reset_assert();
    lane_rst_n = 0;
    flit_rst_n = 0;
    apb_rst_n = 0;
    clocks_on = 1;
    #(100ns + board.range(0, 20) * 1ns);
    fork
      begin
        random_delay(5);
        flit_rst_n = 1;
        board.flit_reset_release();
      end
      begin
        random_delay(5);
        if (test != "workload") begin
          lane_rst_n = 1;
          board.lane_reset_release();
        end
      end
      begin
        random_delay(5);
        apb_rst_n = 1;
        apb_reset_end = $realtime;
        board.apb_reset_release();
      end
    join
    board.power_on = 0;
    apb_read(Status, value, 1);
    if (lane_rst_n) wait_active();

    case (test)
      "workload": test_workload();
      "widths": test_widths();
      "replay": test_replay();
      "collide": test_collide();
      "fifo": test_fifo();
      "resets": test_resets();
      "lane_reset": test_lane_reset();
      "flit_reset": test_flit_reset();
      "config": test_config();
      "wraps": test_wraps();
      "test_mode": test_test_mode();
      "clear": test_clear();
      "clear,writeback": begin
        test_clear();
        test_writeback();
      end
      default: board.fail($sformatf("unknown test %s", test));
    endcase

    board.report();
    $display("FIGURE cycles %0d", board.flit_cycle);
    if (board.errors == 0) $display("BENCH PASS");
    $finish(0);
  end

endmodule
