package txls_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [8*236-1:0] area_t;
  typedef logic [8*242-1:0] body_t;

  localparam logic [63:0] CrcPolynomial = 64'h42F0E1EBA9EA3693;
  localparam logic [22:0] ScramblerTaps = 23'h210125;

  // a configuration write or resend lands within this time
  localparam realtime ConfigLatency = 500ns;

  // a FLIT whose first symbol leaves this soon after a flit reset can still be an old one
  localparam realtime FlitResetMargin = 12ns;

  localparam int AckAuto = 0;
  localparam int AckManual = 1;
  localparam int AckSilent = 2;

  // lane checker sampling, at every lane_clk cycle or at each change of the lane words
  localparam int FeedLane = 0;
  localparam int FeedChange = 1;
  localparam int FeedOff = 2;

  logic [63:0] crc_table [256];
  logic [22:0] lfsr_next [3][256];
  logic [7:0] lfsr_key [3][256];

  function automatic logic [22:0] lane_seed(int lane);
    case (lane % 8)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  function automatic logic [7:0] gf_double(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 0;
    for (int i = 7; i >= 0; i--) begin
      product = gf_double(product);
      if (b[i]) product ^= a;
    end
    return product;
  endfunction

  function automatic void init_tables();
    for (int i = 0; i < 256; i++) begin
      logic [63:0] c = 64'(i) << 56;
      for (int b = 0; b < 8; b++) c = c[63] ? ((c << 1) ^ CrcPolynomial) : (c << 1);
      crc_table[i] = c;
    end

    // the scrambler is linear in its state, so three byte tables cover every state
    for (int part = 0; part < 3; part++) begin
      for (int v = 0; v < 256; v++) begin
        logic [22:0] s = 23'(v) << (8 * part);
        logic [7:0] key;
        for (int i = 0; i < 8; i++) begin
          key[i] = s[22];
          s = {s[21:0], 1'b0} ^ (s[22] ? ScramblerTaps : 23'h0);
        end
        lfsr_next[part][v] = s;
        lfsr_key[part][v] = key;
      end
    end
  endfunction

  function automatic logic [63:0] crc_update(logic [63:0] crc, logic [7:0] data);
    return (crc << 8) ^ crc_table[crc[63:56] ^ data];
  endfunction

  typedef struct {
    int a;
    int newest;
    realtime t;
    bit nak;
  } trigger_t;

  typedef struct {
    body_t body;
    int preceding;
    realtime t;
  } unsequenced_t;

  typedef struct {
    realtime t;
    int width;
    int skp;
    int timeout;
  } config_t;

  typedef struct {
    bit nak;
    bit raw;
    int k;
    logic [9:0] seq;
    longint at_cycle;
  } ack_request_t;

  class txls_board;

    logic [63:0] rng;
    int errors;
    string test;

    // traffic knobs
    bit traffic_on;
    bit drain;
    int tlp_gap_pct;
    int tlp_end_pct;
    int dlp_gap_pct;
    int unsequenced_pct;
    int dlp_ahead;
    bit window_guard;
    int sequenced_limit;
    int unsequenced_only;
    int sequence_offset;
    bit lone_beat;

    // receiver knobs
    int ack_mode;
    int ack_every;
    int ack_delay;
    int nak_delay;
    int error_permille;
    int drop_permille;
    int own_nak_permille;
    bit garbage_in_reset;
    ack_request_t manual [$];

    // flit domain epochs
    int flit_resets;
    bit flit_in_reset;
    realtime flit_reset_start;
    realtime flit_reset_end;
    int lane_resets;
    bit lane_in_reset;
    realtime lane_reset_end;

    // packer model
    area_t area_fill_data;
    int area_fill;
    area_t areas [int];
    int areas_done;
    logic [47:0] dlp_words [int];
    int sequenced_taken;
    int dlp_taken;
    body_t bodies [int];
    int made;
    unsequenced_t unsequenced [$];
    body_t old_bodies [int];
    unsequenced_t old_unsequenced [$];
    bit expect_seq_error;
    bit expect_acknak_error;

    // receiver and replay model
    int rx_expected;
    int acked;
    int acked_history [4];
    int max_wire;
    int last_wire;
    int run_floor;
    trigger_t triggers [$];
    bit nak_request;
    bit nak_blocked;
    bit duplicate_ack;
    int last_ack_value;
    int no_progress;
    bit loss_allowed;
    int timeout_floor;
    longint flit_cycle;

    // received FLIT, filled by the lane checker
    logic [7:0] fb [256];

    // statistics
    int payload_flits;
    int idle_flits;
    int sequenced_rx;
    int duplicates;
    int unsequenced_rx;
    int naks_sent;
    int acks_sent;
    int replay_starts;
    int injected;
    int holdoff_cycles;
    int old_flits;
    int skp_sets;
    int skp_at_width [17];
    int spacing_at_width [17];
    int flits_at_width [17];
    int activations;
    realtime payload_start [$];
    realtime skp_start [$];
    bit record_times;
    int seen_log [$];
    bit log_on;
    bit trace;

    // test session
    bit agent_paused;
    int lane_feed;

    // lane side
    bit lanes_armed;
    bit power_on;
    bit lanes_active;
    int lane_width;
    realtime lane_active_time;

    // register model and the values sent to each domain
    int reg_width;
    int reg_skp;
    int reg_timeout;
    config_t lane_config [$];
    realtime apb_resets [$];
    config_t flit_config [$];

    function new(longint unsigned seed, string name);
      init_tables();
      rng = 64'h9E3779B97F4A7C15 ^ 64'(seed * 64'd7919 + 1);
      test = name;
      errors = 0;
      traffic_on = 0;
      drain = 0;
      tlp_gap_pct = 0;
      tlp_end_pct = 0;
      dlp_gap_pct = 0;
      unsequenced_pct = 0;
      dlp_ahead = 0;
      window_guard = 0;
      sequenced_limit = -1;
      unsequenced_only = 0;
      sequence_offset = 0;
      lone_beat = 0;
      ack_mode = AckAuto;
      ack_every = 4;
      ack_delay = 32;
      nak_delay = 2;
      error_permille = 0;
      drop_permille = 0;
      own_nak_permille = 0;
      garbage_in_reset = 0;
      flit_resets = 0;
      flit_in_reset = 0;
      flit_reset_start = 0;
      flit_reset_end = 0;
      lane_resets = 0;
      lane_in_reset = 0;
      lane_reset_end = 0;
      payload_flits = 0;
      idle_flits = 0;
      sequenced_rx = 0;
      duplicates = 0;
      unsequenced_rx = 0;
      naks_sent = 0;
      acks_sent = 0;
      replay_starts = 0;
      injected = 0;
      holdoff_cycles = 0;
      old_flits = 0;
      skp_sets = 0;
      for (int w = 0; w <= 16; w++) begin
        skp_at_width[w] = 0;
        spacing_at_width[w] = 0;
        flits_at_width[w] = 0;
      end
      activations = 0;
      record_times = 0;
      log_on = 0;
      trace = 0;
      lanes_armed = 0;
      power_on = 1;
      lanes_active = 0;
      lane_width = 0;
      lane_active_time = 0;
      flit_cycle = 0;
      reg_width = 16;
      reg_skp = 256;
      reg_timeout = 4096;
      timeout_floor = 4096;
      agent_paused = 0;
      lane_feed = FeedLane;
      clear_epoch();
    endfunction

    function int unsigned random32();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (random32() % 100) < percent;
    endfunction

    function bit chance_permille(int permille);
      return (random32() % 1000) < permille;
    endfunction

    function void fail(string message);
      errors++;
      $display("%t ERROR %s", $realtime, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish(0);
    endfunction

    function int seq_of(int k);
      return ((k % 1024) + 1024) % 1024;
    endfunction

    function void clear_epoch();
      area_fill = 0;
      area_fill_data = '0;
      areas.delete();
      areas_done = 0;
      dlp_words.delete();
      sequenced_taken = 0;
      dlp_taken = 0;
      bodies.delete();
      made = 0;
      unsequenced.delete();
      rx_expected = 0;
      acked = -1;
      for (int i = 0; i < 4; i++) acked_history[i] = -1;
      max_wire = -1;
      last_wire = -1;
      run_floor = -1;
      triggers.delete();
      nak_request = 0;
      nak_blocked = 0;
      duplicate_ack = 0;
      last_ack_value = -1;
      no_progress = 0;
      expect_seq_error = 0;
      expect_acknak_error = 0;
    endfunction

    // resets, as the bench drives them

    function void flit_reset_assert();
      old_bodies = bodies;
      old_unsequenced = unsequenced;
      clear_epoch();
      flit_resets++;
      flit_in_reset = 1;
      flit_reset_start = $realtime;
    endfunction

    function void flit_reset_release();
      flit_in_reset = 0;
      flit_reset_end = $realtime;
      push_config(flit_config);
    endfunction

    function void lane_reset_assert();
      lane_resets++;
      lane_in_reset = 1;
      lanes_armed = 1;
    endfunction

    function void lane_reset_release();
      lane_in_reset = 0;
      lane_reset_end = $realtime;
      push_config(lane_config);
    endfunction

    function void apb_reset_assert();
      apb_resets.push_back($realtime);
      if (apb_resets.size() > 32) void'(apb_resets.pop_front());
      reg_width = 16;
      reg_skp = 256;
      reg_timeout = 4096;
    endfunction

    // a resend that a domain still waits for goes out with the reset values
    function void apb_reset_release();
      if (!lanes_active && !lane_in_reset) push_config(lane_config);
      if (flit_in_reset || $realtime < flit_reset_end + ConfigLatency) push_config(flit_config);
    endfunction

    function void push_config(ref config_t events [$], input realtime t = -1);
      config_t event_now;
      event_now.t = t < 0 ? $realtime : t;
      event_now.width = reg_width;
      event_now.skp = reg_skp;
      event_now.timeout = reg_timeout;
      events.push_back(event_now);
      if (events.size() > 64) void'(events.pop_front());
    endfunction

    function void register_written(int address, int value, realtime t);
      case (address)
        'h00: begin
          reg_width = value;
          push_config(lane_config, t);
        end
        'h04: begin
          reg_skp = value;
          push_config(lane_config, t);
        end
        'h08: begin
          reg_timeout = value;
          push_config(flit_config, t);
        end
        default: ;
      endcase
    endfunction

    // an APB reset soon after a write may stop its transfer, so the value before it stays possible
    function bit may_be_dropped(realtime sent);
      foreach (apb_resets[i]) if (apb_resets[i] >= sent && apb_resets[i] <= sent + ConfigLatency) return 1;
      return 0;
    endfunction

    // values a domain may hold at time t: the last one sent before the latency window and all sent in it
    function void candidates(ref config_t events [$], input realtime t, input int field, ref int values [$]);
      values.delete();
      for (int i = events.size() - 1; i >= 0; i--) begin
        int v = field == 0 ? events[i].width : field == 1 ? events[i].skp : events[i].timeout;
        if (events[i].t > t) continue;
        if (!contains(values, v)) values.push_back(v);
        if (events[i].t < t - ConfigLatency && !may_be_dropped(events[i].t)) break;
      end
    endfunction

    function bit contains(ref int values [$], input int v);
      foreach (values[i]) if (values[i] == v) return 1;
      return 0;
    endfunction

    function void width_candidates(realtime t, ref int values [$]);
      candidates(lane_config, t, 0, values);
    endfunction

    function void skp_candidates(realtime t, ref int values [$]);
      candidates(lane_config, t, 1, values);
    endfunction

    function void update_timeout_floor();
      int values [$];
      candidates(flit_config, $realtime, 2, values);
      timeout_floor = 65535;
      foreach (values[i]) if (values[i] < timeout_floor) timeout_floor = values[i];
    endfunction

    // packer model

    function void tlp_beat(logic [1023:0] data, bit burst_end);
      for (int i = 0; i < 128; i++) begin
        area_fill_data[8*area_fill +: 8] = data[8*i +: 8];
        area_fill++;
        if (area_fill == 236) close_area();
      end
      if (burst_end && area_fill > 0) close_area();
      make_flits();
    endfunction

    function void close_area();
      for (int i = area_fill; i < 236; i++) area_fill_data[8*i +: 8] = 8'h00;
      areas[areas_done] = area_fill_data;
      areas_done++;
      area_fill = 0;
      area_fill_data = '0;
    endfunction

    function void dlp_transfer(logic [47:0] data);
      dlp_taken++;
      if (data[15]) begin
        unsequenced_t entry;
        // the sequence field is replaced by X, the number of the next sequenced FLIT
        data[9:0] = 10'(seq_of(sequenced_taken));
        entry.body = {data, area_t'(0)};
        entry.preceding = sequenced_taken;
        entry.t = $realtime;
        unsequenced.push_back(entry);
      end else begin
        if (data[9:0] != 10'(seq_of(sequenced_taken))) expect_seq_error = 1;
        data[9:0] = 10'(seq_of(sequenced_taken));
        dlp_words[sequenced_taken] = data;
        sequenced_taken++;
      end
      make_flits();
    endfunction

    function void make_flits();
      while (made < areas_done && made < sequenced_taken) begin
        bodies[made] = {dlp_words[made], areas[made]};
        areas.delete(made);
        dlp_words.delete(made);
        if (bodies.exists(made - 300)) bodies.delete(made - 300);
        made++;
      end
    endfunction

    function int outstanding();
      return made - 1 - acked;
    endfunction

    // one call per flit_clk cycle from the link agent
    function void flit_tick();
      flit_cycle++;
      for (int i = 3; i > 0; i--) acked_history[i] = acked_history[i - 1];
      acked_history[0] = acked;
      update_timeout_floor();
      if (flit_in_reset || outstanding() <= 0) begin
        no_progress = 0;
        return;
      end
      no_progress++;
      if (no_progress >= timeout_floor - 4) begin
        push_trigger(0);
        no_progress = 0;
      end
    endfunction

    function void push_trigger(bit nak);
      trigger_t trigger;
      trigger.a = acked;
      trigger.newest = max_wire;
      trigger.t = $realtime;
      trigger.nak = nak;
      triggers.push_back(trigger);
      if (triggers.size() > 256) void'(triggers.pop_front());
    endfunction

    // ACK or NAK as the link agent drives it, taken at the next flit_clk edge
    function void ack_sent(bit nak, int k);
      if (k < acked || k > max_wire) begin
        fail($sformatf("bench sent %s %0d outside the window (acked %0d, newest seen %0d)",
                       nak ? "NAK" : "ACK", k, acked, max_wire));
        return;
      end
      if (k > acked) no_progress = 0;
      acked = k;
      last_ack_value = k;
      if (nak) begin
        naks_sent++;
        push_trigger(1);
      end else begin
        acks_sent++;
      end
      if (bodies.exists(k - 300)) bodies.delete(k - 300);
    endfunction

    // received FLIT

    function logic [63:0] received_crc();
      logic [63:0] crc = '1;
      for (int i = 0; i < 242; i++) crc = crc_update(crc, fb[i]);
      return crc;
    endfunction

    function bit received_fec_ok();
      for (int g = 0; g < 3; g++) begin
        logic [7:0] sum = 0;
        logic [7:0] value = 0;
        for (int n = g; n < 256; n += 3) begin
          sum ^= fb[n];
          value = gf_double(value) ^ fb[n];
        end
        if (sum != 0 || value != 0) return 0;
      end
      return 1;
    endfunction

    function void dump();
      string line = "";
      for (int i = 0; i < 256; i++) begin
        line = {line, $sformatf("%h", fb[i]), (i % 32 == 31) ? "\n" : " "};
      end
      $display("%t FLIT as descrambled:\n%s", $realtime, line);
    endfunction

    function void flit_received(realtime start, int width);
      logic [63:0] crc;
      logic [63:0] carried;
      bit zero = 1;
      body_t body;
      logic [9:0] seq;

      crc = received_crc();
      for (int i = 0; i < 8; i++) carried[63 - 8*i -: 8] = fb[242 + i];
      if (crc !== carried) begin
        dump();
        fail($sformatf("FLIT starting at %t: CRC %h, expected %h", start, carried, crc));
      end
      if (!received_fec_ok())
        fail($sformatf("FLIT starting at %t: an ECC group is not a codeword", start));
      for (int i = 0; i < 242; i++) begin
        body[8*i +: 8] = fb[i];
        if (fb[i] != 0) zero = 0;
      end
      flits_at_width[width]++;
      if (trace)
        $display("%t lanes: FLIT at %t, %s %0d", $realtime, start, zero ? "IDLE" : fb[237][7] ? "unsequenced" : "sequenced",
                 {fb[237][1:0], fb[236]});
      if (zero) begin
        idle_flits++;
        return;
      end

      payload_flits++;
      if (record_times) payload_start.push_back(start);
      seq = {fb[237][1:0], fb[236]};

      // the lanes finish the FLIT they were sending when the flit reset came
      if (flit_resets > 0 && start < flit_reset_start + FlitResetMargin) begin
        old_flits++;
        old_flit(body, seq, start);
        return;
      end
      if (flit_in_reset || start < flit_reset_end)
        fail($sformatf("payload FLIT %0d starts at %t, during a flit reset", seq, start));

      if (fb[237][7]) unsequenced_flit(body, start);
      else sequenced_flit(body, seq, start);
    endfunction

    function void old_flit(body_t body, logic [9:0] seq, realtime start);
      if (body[8*237 + 7]) begin
        foreach (old_unsequenced[i]) begin
          if (old_unsequenced[i].body == body) begin
            old_unsequenced.delete(i);
            return;
          end
        end
        fail($sformatf("unsequenced FLIT at %t before the flit reset matches nothing sent", start));
      end else begin
        foreach (old_bodies[k]) if (seq_of(k) == int'(seq) && old_bodies[k] == body) return;
        fail($sformatf("FLIT %0d at %t before the flit reset matches nothing sent", seq, start));
      end
    endfunction

    function void unsequenced_flit(body_t body, realtime start);
      int index = -1;
      unsequenced_rx++;
      foreach (unsequenced[i]) begin
        if (unsequenced[i].body == body) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        foreach (unsequenced[i]) begin
          body_t given = unsequenced[i].body;
          given[8*236 +: 10] = body[8*236 +: 10];
          if (given == body)
            fail($sformatf("unsequenced FLIT at %t carries %0d in bits 9:0, X is %0d", start,
                           body[8*236 +: 10], unsequenced[i].body[8*236 +: 10]));
        end
        fail($sformatf("unsequenced FLIT at %t matches no transfer still due", start));
        return;
      end
      for (int i = 0; i < index; i++) begin
        if (!may_be_lost(unsequenced[0].t))
          fail($sformatf("unsequenced FLIT at %t overtook an earlier one", start));
        void'(unsequenced.pop_front());
      end
      if (max_wire > unsequenced[0].preceding - 1)
        fail($sformatf("unsequenced FLIT at %t came after sequenced FLIT %0d that was made later",
                       start, seq_of(max_wire)));
      if (max_wire < unsequenced[0].preceding - 1 && !may_be_lost(unsequenced[0].t - 2us))
        fail($sformatf("unsequenced FLIT at %t came before sequenced FLIT %0d that was made earlier",
                       start, seq_of(unsequenced[0].preceding - 1)));
      void'(unsequenced.pop_front());
    endfunction

    // the FIFO clear of a lane reset drops what the flit side wrote before it ended
    function bit may_be_lost(realtime made_at);
      return lane_resets > 0 && (lane_in_reset || made_at < lane_reset_end + 20ns);
    endfunction

    function void sequenced_flit(body_t body, logic [9:0] seq, realtime start);
      int difference;
      int k;
      bit legal = 0;
      sequenced_rx++;
      difference = (int'(seq) - seq_of(rx_expected) + 1024) % 1024;
      if (difference >= 512) difference -= 1024;
      k = rx_expected + difference;
      if (log_on) seen_log.push_back(k);

      if (k < 0 || !bodies.exists(k)) begin
        fail($sformatf("FLIT %0d at %t was never made (next made is %0d, receiver expects %0d)",
                       seq, start, seq_of(made), seq_of(rx_expected)));
        return;
      end
      if (bodies[k] != body)
        fail($sformatf("FLIT %0d at %t: content differs from the FLIT made with that number", seq, start));
      if (k > acked + 128)
        fail($sformatf("FLIT %0d at %t is beyond the window (acked %0d)", seq, start, seq_of(acked)));

      // go-back-N order on the wire
      if (loss_allowed) begin
        legal = 1;
        loss_allowed = 0;
        run_floor = -1;
      end else if (k == max_wire + 1 && last_wire >= run_floor) begin
        legal = 1;
      end else if (k == last_wire + 1 && k <= max_wire) begin
        legal = 1;
      end else begin
        foreach (triggers[i]) begin
          if (triggers[i].a == k - 1) begin
            legal = 1;
            run_floor = triggers[i].newest;
            for (int j = 0; j <= i; j++) void'(triggers.pop_front());
            replay_starts++;
            break;
          end
        end
      end
      if (!legal)
        fail($sformatf("FLIT %0d at %t breaks go-back-N order: last on the wire %0d, newest %0d, replay must reach %0d",
                       seq, start, seq_of(last_wire), seq_of(max_wire), seq_of(run_floor)));
      if (k > max_wire) begin
        while (unsequenced.size() > 0 && unsequenced[0].preceding <= k) begin
          if (!may_be_lost(unsequenced[0].t))
            fail($sformatf("sequenced FLIT %0d at %t overtook an unsequenced FLIT made before it", seq, start));
          void'(unsequenced.pop_front());
        end
        max_wire = k;
      end
      last_wire = k;

      // receiver
      if (k == rx_expected) begin
        if (!nak_blocked && ack_mode == AckAuto && chance_permille(error_permille)) begin
          injected++;
          nak_request = 1;
          nak_blocked = 1;
        end else if (!nak_blocked && ack_mode == AckAuto && chance_permille(drop_permille)) begin
          injected++;
        end else begin
          rx_expected++;
          nak_blocked = 0;
        end
      end else if (k < rx_expected) begin
        duplicates++;
        duplicate_ack = 1;
      end else if (!nak_blocked) begin
        nak_request = 1;
        nak_blocked = 1;
      end
    endfunction

    // lane side notes from the lane checker

    function void lanes_went_active(int width);
      if (trace) $display("%t lanes: active at x%0d", $realtime, width);
      lanes_active = 1;
      lane_width = width;
      lane_active_time = $realtime;
      activations++;
      loss_allowed = 1;
    endfunction

    function void lanes_went_idle();
      lanes_active = 0;
      lane_width = 0;
    endfunction

    function void skp_seen(realtime start, int width, int spacing);
      if (trace) $display("%t lanes: SKP ordered set at %t, x%0d, %0d symbols since the last", $realtime, start, width, spacing);
      skp_sets++;
      skp_at_width[width]++;
      if (spacing > 0) spacing_at_width[width] = spacing;
      if (record_times) skp_start.push_back(start);
    endfunction

    function bit limit_reached();
      return sequenced_limit >= 0 && sequenced_taken >= sequenced_limit;
    endfunction

    function bit settled();
      return made == sequenced_taken && areas_done >= sequenced_taken && rx_expected == made &&
             unsequenced.size() == 0 && acked == made - 1;
    endfunction

    function void report();
      $display("%t %s: %0d payload and %0d IDLE FLITs, %0d duplicates, %0d unsequenced, %0d replay starts",
               $realtime, test, payload_flits, idle_flits, duplicates, unsequenced_rx, replay_starts);
      $display("%t %s: %0d ACK, %0d NAK sent, %0d errors injected, %0d SKP ordered sets, %0d lane activations",
               $realtime, test, acks_sent, naks_sent, injected, skp_sets, activations);
      $display("%t %s: %0d flit resets, %0d payload FLITs finished after one, %0d lane resets",
               $realtime, test, flit_resets, old_flits, lane_resets);
      for (int w = 1; w <= 16; w *= 2)
        if (flits_at_width[w] > 0)
          $display("%t %s: x%0d %0d FLITs, %0d SKP ordered sets, last spacing %0d symbols",
                   $realtime, test, w, flits_at_width[w], skp_at_width[w], spacing_at_width[w]);
    endfunction

  endclass

  txls_board board;

  // the CRC check value and the IDLE FLIT bytes that the specification gives
  function automatic bit self_check();
    logic [63:0] crc = '1;
    string digits = "123456789";
    logic [7:0] flit [256];
    logic [7:0] expected [14] = '{8'h23, 8'h17, 8'hAC, 8'h72, 8'h0D, 8'h4A, 8'h7B, 8'h4F,
                                  8'hBD, 8'h22, 8'h2F, 8'h5B, 8'h08, 8'h7A};
    for (int i = 0; i < 9; i++) crc = crc_update(crc, digits[i]);
    if (crc != 64'h9D13A61C0E5B0FF5) return 0;

    crc = '1;
    for (int i = 0; i < 256; i++) flit[i] = 0;
    for (int i = 0; i < 242; i++) crc = crc_update(crc, 8'h00);
    for (int i = 0; i < 8; i++) flit[242 + i] = crc[63 - 8*i -: 8];
    for (int g = 0; g < 3; g++) begin
      logic [7:0] high = 0;
      logic [7:0] low = 0;
      int parity = g == 0 ? 252 : 249 + g;
      for (int n = g; n < 250; n += 3) begin
        logic [7:0] feedback = flit[n] ^ high;
        high = low ^ gf_multiply(feedback, 8'h03);
        low = gf_multiply(feedback, 8'h02);
      end
      flit[parity] = high;
      flit[parity + 3] = low;
    end
    for (int i = 0; i < 14; i++) if (flit[242 + i] != expected[i]) return 0;
    return 1;
  endfunction

endpackage
