module txls_link_agent (
  input logic flit_clk,
  input logic flit_rst_n,
  output logic [1023:0] flit_tlp_data,
  output logic flit_tlp_valid,
  output logic flit_tlp_end,
  input logic flit_tlp_ready,
  output logic [47:0] flit_dlp_data,
  output logic flit_dlp_valid,
  input logic flit_dlp_ready,
  input logic flit_dlp_full,
  output logic ack_valid,
  output logic ack_nak,
  output logic [9:0] ack_seq
);

  timeunit 1ns;
  timeprecision 1ps;

  import txls_tb_pkg::*;

  bit tlp_ready_seen = 0;
  bit dlp_ready_seen = 0;
  int resets_seen = 0;
  int reset_edges = 0;
  int since_release = 0;
  int nak_wait = 0;
  int ack_age = 0;
  int offered_sequenced = 0;

  initial begin
    flit_tlp_data = '0;
    flit_tlp_valid = 0;
    flit_tlp_end = 0;
    flit_dlp_data = '0;
    flit_dlp_valid = 0;
    ack_valid = 0;
    ack_nak = 0;
    ack_seq = '0;
  end

  function automatic logic [1023:0] random_beat();
    logic [1023:0] beat;
    for (int i = 0; i < 32; i++) beat[32*i +: 32] = board.random32();
    return beat;
  endfunction

  function automatic logic [47:0] dlp_word(bit unsequenced, int k);
    logic [47:0] word;
    word[47:16] = board.random32();
    if (word[47:16] == 0) word[16] = 1;
    word[15] = unsequenced;
    word[14:10] = 5'(board.random32());
    word[9:0] = unsequenced ? 10'(board.random32()) : 10'(board.seq_of(k));
    return word;
  endfunction

  always @(negedge flit_clk) begin
    if (board != null) step();
  end

  // the test session drives the inputs itself while the agent is paused
  function automatic void drive_tlp(bit valid, logic [1023:0] data, bit burst_end);
    flit_tlp_valid = valid;
    flit_tlp_data = data;
    flit_tlp_end = burst_end;
  endfunction

  function automatic void drive_dlp(bit valid, logic [47:0] data);
    flit_dlp_valid = valid;
    flit_dlp_data = data;
  endfunction

  function automatic void drive_ack_port(bit valid, bit nak, logic [9:0] seq);
    ack_valid = valid;
    ack_nak = nak;
    ack_seq = seq;
  endfunction

  task automatic step();
    bit reset_between = board.flit_resets != resets_seen;
    resets_seen = board.flit_resets;
    if (board.agent_paused) begin
      tlp_ready_seen = 0;
      dlp_ready_seen = 0;
      reset_edges = 0;
      return;
    end

    // transfers taken at the last rising edge
    if (flit_tlp_valid) begin
      if (reset_between) flit_tlp_valid = 0;
      else if (tlp_ready_seen) begin
        board.tlp_beat(flit_tlp_data, flit_tlp_end);
        flit_tlp_valid = 0;
      end else begin
        board.holdoff_cycles++;
      end
    end
    if (flit_dlp_valid) begin
      if (reset_between) flit_dlp_valid = 0;
      else if (dlp_ready_seen) begin
        board.dlp_transfer(flit_dlp_data);
        flit_dlp_valid = 0;
      end
    end

    if (!flit_rst_n) begin
      reset_edges++;
      since_release = 0;
      if (reset_edges >= (board.power_on ? 40 : 2) && (flit_tlp_ready !== 0 || flit_dlp_ready !== 0))
        board.fail("flit_tlp_ready or flit_dlp_ready is 1 during a flit reset");
      flit_tlp_valid = 0;
      flit_dlp_valid = 0;
      drive_ack();
      tlp_ready_seen = 0;
      dlp_ready_seen = 0;
      return;
    end
    reset_edges = 0;
    since_release++;

    if (board.lanes_armed && ($isunknown(flit_tlp_ready) || $isunknown(flit_dlp_ready) || $isunknown(flit_dlp_full)))
      board.fail("flit side outputs unknown after reset");
    board.flit_tick();
    check_full();

    if (!flit_tlp_valid) offer_tlp();
    if (!flit_dlp_valid) offer_dlp();
    drive_ack();

    tlp_ready_seen = flit_tlp_ready;
    dlp_ready_seen = flit_dlp_ready;
  endtask

  // flit_dlp_full against the sequenced transfers taken at the ports
  // The rise is checked against the newest ACK sent, which the block can only have seen later, and the
  // fall against the ACK of three cycles ago, because flit_dlp_full may fall that late.
  task automatic check_full();
    if (flit_dlp_full && board.sequenced_taken - 1 - board.acked_history[3] < 128)
      board.fail($sformatf("flit_dlp_full is 1 with %0d sequenced FLITs taken and %0d acknowledged",
                           board.sequenced_taken, board.acked_history[3] + 1));
    if (!flit_dlp_full && board.sequenced_taken - 1 - board.acked >= 128)
      board.fail($sformatf("flit_dlp_full is 0 after the edge that took sequenced transfer %0d, with %0d acknowledged",
                           board.sequenced_taken - 1, board.acked + 1));
  endtask

  task automatic offer_tlp();
    bit closing = board.drain && board.area_fill > 0;
    if (board.lone_beat) begin
      board.lone_beat = 0;
      flit_tlp_data = random_beat();
      flit_tlp_end = 1;
      flit_tlp_valid = 1;
      return;
    end
    if (!(board.traffic_on || closing || (board.drain && board.areas_done < board.sequenced_taken))) return;
    if (board.drain && board.limit_reached() && board.areas_done >= board.sequenced_taken) return;
    if (board.traffic_on && board.chance(board.tlp_gap_pct)) return;
    if (board.traffic_on && board.areas_done > board.sequenced_taken + 64) return;
    flit_tlp_data = random_beat();
    flit_tlp_end = board.drain || board.chance(board.tlp_end_pct);
    flit_tlp_valid = 1;
  endtask

  task automatic offer_dlp();
    bit can_sequence;
    bit unsequenced;
    int k = board.sequenced_taken;
    if (!(board.traffic_on || board.drain || board.unsequenced_only > 0)) return;
    if (board.chance(board.dlp_gap_pct) && !board.drain) return;

    can_sequence = board.areas_done + board.dlp_ahead > k && !flit_dlp_full &&
                   (!board.window_guard || k - 1 - board.acked < 128) &&
                   (board.sequenced_limit < 0 || k < board.sequenced_limit) &&
                   board.unsequenced_only == 0;
    unsequenced = board.unsequenced_only > 0 ||
                  (board.traffic_on && !board.drain && board.chance(board.unsequenced_pct));
    if (unsequenced) begin
      flit_dlp_data = dlp_word(1, k);
      if (board.unsequenced_only > 0) board.unsequenced_only--;
    end else if (can_sequence && (board.traffic_on || board.areas_done > k)) begin
      flit_dlp_data = dlp_word(0, k);
      if (board.sequence_offset != 0) begin
        flit_dlp_data[9:0] = 10'(board.seq_of(k + board.sequence_offset));
        board.sequence_offset = 0;
      end
    end else begin
      return;
    end
    flit_dlp_valid = 1;
  endtask

  // a manual ACK may have run ahead of the receiver
  function automatic int receiver_last();
    return board.rx_expected - 1 > board.acked ? board.rx_expected - 1 : board.acked;
  endfunction

  task automatic send(bit nak, int k);
    ack_valid = 1;
    ack_nak = nak;
    ack_seq = 10'(board.seq_of(k));
    board.ack_sent(nak, k);
    ack_age = 0;
  endtask

  task automatic drive_ack();
    ack_valid = 0;
    ack_nak = 1'(board.random32());
    ack_seq = 10'(board.random32());

    if (!flit_rst_n) begin
      if (board.garbage_in_reset && board.chance(50)) ack_valid = 1;
      return;
    end
    if (since_release < 4) return;

    if (board.ack_mode == AckManual) begin
      if (board.manual.size() > 0 && board.flit_cycle >= board.manual[0].at_cycle) begin
        ack_request_t request = board.manual.pop_front();
        if (request.raw) begin
          ack_valid = 1;
          ack_nak = request.nak;
          ack_seq = request.seq;
          board.expect_acknak_error = 1;
        end else begin
          send(request.nak, request.k);
        end
      end
      return;
    end
    if (board.ack_mode == AckSilent) return;

    if (board.rx_expected - 1 > board.last_ack_value) ack_age++;
    if (board.nak_request) begin
      if (nak_wait == 0) nak_wait = 1 + board.range(0, board.nak_delay);
      nak_wait--;
      if (nak_wait == 0) begin
        board.nak_request = 0;
        send(1, receiver_last());
        return;
      end
    end
    if (board.rx_expected - 1 > board.last_ack_value &&
        (board.rx_expected - 1 - board.last_ack_value >= board.ack_every || ack_age >= board.ack_delay)) begin
      send(0, board.rx_expected - 1);
      board.duplicate_ack = 0;
    end else if (board.duplicate_ack && board.chance(20)) begin
      send(0, receiver_last());
      board.duplicate_ack = 0;
    end else if (board.chance_permille(board.own_nak_permille) && board.rx_expected > 0) begin
      send(1, receiver_last());
    end
  endtask

endmodule
