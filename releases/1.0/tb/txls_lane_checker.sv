module txls_lane_checker (
  input logic lane_clk,
  input logic lane_rst_n,
  input logic [639:0] lane_tx_data,
  input logic [15:0] lane_tx_idle
);

  timeunit 1ns;
  timeprecision 1ps;

  import txls_tb_pkg::*;

  logic [22:0] lfsr [16];
  logic [127:0] columns [$];
  realtime column_time [$];
  bit active = 0;
  int width = 0;
  int reset_edges = 0;
  int units = 0;
  int interval [$];
  bit first_block = 0;
  int symbols_since_skp = -1;
  int skp_width = 0;
  int progress = 0;

  function automatic bit skp_on_lane(int lane);
    for (int s = 0; s < 16; s++) begin
      logic [7:0] symbol = columns[s][8*lane +: 8];
      if (symbol != (s == 15 ? 8'hE1 : 8'h99)) return 0;
    end
    return 1;
  endfunction

  // every SKP ordered set holds at least two words of SKP symbols alone on every lane
  function automatic bit skp_word();
    for (int lane = 0; lane < width; lane++)
      if (lane_tx_data[40*lane +: 40] != {5{8'h99}}) return 0;
    return 1;
  endfunction

  function automatic void take_flit();
    int need = 256 / width;
    realtime start = column_time[0];
    for (int c = 0; c < need; c++) begin
      logic [127:0] column = columns.pop_front();
      void'(column_time.pop_front());
      for (int lane = 0; lane < width; lane++) begin
        logic [22:0] s = lfsr[lane];
        logic [7:0] key = lfsr_key[0][s[7:0]] ^ lfsr_key[1][s[15:8]] ^ lfsr_key[2][{1'b0, s[22:16]}];
        lfsr[lane] = lfsr_next[0][s[7:0]] ^ lfsr_next[1][s[15:8]] ^ lfsr_next[2][{1'b0, s[22:16]}];
        board.fb[lane + width * c] = column[8*lane +: 8] ^ key;
      end
    end
    units += 16 / width;
    if (symbols_since_skp >= 0) symbols_since_skp += need;
    first_block = 0;
    board.flit_received(start, width);
  endfunction

  function automatic void parse();
    forever begin
      bit skp;
      bit due_any = 0;
      bit due_all = 1;
      if (columns.size() < 16) break;

      skp = skp_on_lane(0);
      for (int lane = 1; lane < width; lane++)
        if (skp_on_lane(lane) != skp)
          board.fail($sformatf("lane %0d and lane 0 disagree on a SKP ordered set at %t", lane, column_time[0]));
      foreach (interval[i]) begin
        if (units >= interval[i]) due_any = 1;
        else due_all = 0;
      end

      if (skp) begin
        if (first_block) board.fail("a SKP ordered set came first after the lanes became active");
        if (!due_any)
          board.fail($sformatf("SKP ordered set at %t after %0d units, interval %p at x%0d",
                               column_time[0], units, interval, width));
        if (symbols_since_skp >= 0 && width == skp_width)
          board.skp_seen(column_time[0], width, symbols_since_skp);
        else
          board.skp_seen(column_time[0], width, 0);
        board.skp_candidates(column_time[0], interval);
        units = 0;
        symbols_since_skp = 16;
        skp_width = width;
        for (int s = 0; s < 16; s++) begin
          void'(columns.pop_front());
          void'(column_time.pop_front());
        end
        continue;
      end

      if (due_all && !first_block)
        board.fail($sformatf("SKP ordered set missing at %t after %0d units, interval %p at x%0d",
                             column_time[0], units, interval, width));
      if (columns.size() < 256 / width) break;
      take_flit();
    end
  endfunction

  function automatic void activate();
    int candidates [$];
    int count = 0;
    while (count < 16 && !lane_tx_idle[count]) count++;
    if (!(count inside {1, 2, 4, 8, 16}) || lane_tx_idle != ~16'((32'h1 << count) - 1))
      board.fail($sformatf("lanes leave idle as %b", lane_tx_idle));
    board.width_candidates($realtime, candidates);
    if (!board.contains(candidates, count))
      board.fail($sformatf("lanes came up at x%0d, LINK_WIDTH was %p", count, candidates));
    width = count;
    for (int lane = 0; lane < 16; lane++) lfsr[lane] = lane_seed(lane);
    board.skp_candidates($realtime, interval);
    units = 0;
    first_block = 1;
    symbols_since_skp = -1;
    active = 1;
    board.lanes_went_active(width);
  endfunction

  logic [655:0] last_word = '0;

  // in a test session the lane domain is clocked by scan_clk or by capture pulses, so each new word is one cycle
  always @(negedge lane_clk) begin
    if (board != null) begin
      if (board.lane_feed == FeedLane) sample();
      else if (board.lane_feed == FeedOff) drop();
      else if ({lane_tx_idle, lane_tx_data} !== last_word || (!lane_rst_n && reset_edges == 0)) sample();
    end
  end

  // shift mode loses the lane state, which a lane reset restores
  function automatic void drop();
    last_word = {lane_tx_idle, lane_tx_data};
    reset_edges = 0;
    if (!active) return;
    active = 0;
    columns.delete();
    column_time.delete();
    board.lanes_went_idle();
  endfunction

  task automatic sample();
    last_word = {lane_tx_idle, lane_tx_data};
    if (!lane_rst_n) begin
      if (reset_edges == 0 && active) begin
        active = 0;
        columns.delete();
        column_time.delete();
        board.lanes_went_idle();
      end
      reset_edges++;
      // the clock controllers open their gates only some cycles after power-on
      if (reset_edges >= (board.power_on ? 64 : 2) && (lane_tx_idle !== 16'hFFFF || lane_tx_data !== '0))
        board.fail("lanes not idle and zero during a lane reset");
      return;
    end
    reset_edges = 0;
    if (!board.lanes_armed) return;
    if ($isunknown(lane_tx_idle) || $isunknown(lane_tx_data)) begin
      board.fail("lane outputs unknown after reset");
      return;
    end

    if (!active) begin
      if (lane_tx_idle == 16'hFFFF) begin
        if (lane_tx_data != '0) board.fail("idle lanes carry data");
        return;
      end
      activate();
    end else if (lane_tx_idle != ~16'((32'h1 << width) - 1)) begin
      board.fail($sformatf("lane idle pattern changed to %b at x%0d without a lane reset", lane_tx_idle, width));
      return;
    end

    for (int lane = width; lane < 16; lane++)
      if (lane_tx_data[40*lane +: 40] != '0) board.fail($sformatf("inactive lane %0d carries data", lane));

    // sampled on changes, the second of two equal SKP words would be lost
    if (board.lane_feed == FeedChange && skp_word())
      board.fail("SKP ordered set while the lanes are sampled on changes, its repeated words cannot be counted");

    for (int j = 0; j < 5; j++) begin
      logic [127:0] column = '0;
      for (int lane = 0; lane < width; lane++) column[8*lane +: 8] = lane_tx_data[40*lane + 8*j +: 8];
      columns.push_back(column);
      column_time.push_back($realtime);
    end
    parse();
    progress = columns.size();
  endtask

endmodule
