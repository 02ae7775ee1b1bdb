module lane_read_control #(
  parameter int MAX_LANES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  lane_width,
  input  logic        lane_width_valid,
  input  logic [11:0] skp_interval,
  input  logic        flit_ready,
  output logic [2:0]  phase,
  output logic [4:0]  width_onehot,
  output logic        issue_valid,
  output logic        issue_read,
  output logic        issue_read_next,
  output logic        issue_skp,
  output logic        issue_half,
  output logic [3:0]  issue_round,
  output logic        issue_take,
  output logic        issue_last
);

  logic        running;
  logic [3:0]  last_round;
  logic        item_fifo;
  logic        item_skp;
  logic        beat_half;
  logic [3:0]  beat_round;
  logic [12:0] skp_count;
  logic [11:0] skp_limit;
  logic        skp_due;

  logic [4:0]  width_decoded;
  logic [3:0]  last_round_decoded;
  logic        slot;
  logic        start;
  logic        boundary;
  logic        decide;
  logic        advance;
  logic        choose_skp;
  logic        choose_fifo;
  logic        next_fifo;
  logic        next_skp;
  logic        next_half;
  logic [3:0]  next_round;
  logic [3:0]  next_last_round;
  logic [4:0]  flit_units;

  // width decode
  always_comb begin
    width_decoded = '0;
    last_round_decoded = '0;
    for (int k = 0; k < 5; k++) begin
      if ((1 << k) <= MAX_LANES && lane_width == 5'(1 << k)) begin
        width_decoded[k] = 1'b1;
        last_round_decoded = 4'((16 >> k) - 1);
      end
    end
  end

  // slot: the next cycle issues a beat, so that its crossbar register loads in gearbox phase 0, 1, 3, 4 or 6
  assign slot = phase == 3'd1 || phase == 3'd3 || phase == 3'd4 || phase == 3'd6 || phase == 3'd7;
  assign start = !running && phase == 3'd3 && lane_width_valid && |width_decoded;
  assign boundary = beat_half && beat_round == (item_skp ? 4'd0 : last_round);
  assign decide = slot && (running ? boundary : start);
  assign advance = slot && running && !boundary;

  // boundary priority
  assign choose_skp = running && skp_due;
  assign choose_fifo = !choose_skp && flit_ready;

  // next beat
  always_comb begin
    if (decide) begin
      next_fifo = choose_fifo;
      next_skp = choose_skp;
      next_half = 1'b0;
      next_round = '0;
    end else begin
      next_fifo = item_fifo;
      next_skp = item_skp;
      if (beat_round == (item_skp ? 4'd0 : last_round)) begin
        next_half = 1'b1;
        next_round = '0;
      end else begin
        next_half = beat_half;
        next_round = beat_round + 4'd1;
      end
    end
  end

  // next read, which also opens the staging ram read clocks
  assign issue_read_next = !rst && (decide || advance) && next_fifo;

  assign next_last_round = running ? last_round : last_round_decoded;
  assign flit_units = 5'(next_last_round) + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      running <= 1'b0;
      width_onehot <= '0;
      last_round <= '0;
      item_fifo <= 1'b0;
      item_skp <= 1'b1;
      beat_half <= 1'b1;
      beat_round <= '0;
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      issue_skp <= 1'b0;
      issue_half <= 1'b0;
      issue_round <= '0;
      issue_take <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      phase <= phase + 3'd1;

      if (start) begin
        running <= 1'b1;
        width_onehot <= width_decoded;
        last_round <= last_round_decoded;
      end

      if (decide || advance) begin
        item_fifo <= next_fifo;
        item_skp <= next_skp;
        beat_half <= next_half;
        beat_round <= next_round;
      end

      issue_valid <= decide || advance;
      issue_read <= issue_read_next;
      issue_skp <= next_skp;
      issue_half <= next_half;
      issue_round <= next_round;
      issue_take <= decide && choose_fifo;
      issue_last <= advance && next_fifo && next_half && next_round == next_last_round;
    end
  end

  // skp unit counter, one for all lanes since they carry the same symbol count
  always_ff @(posedge clk) begin
    if (rst) begin
      skp_count <= '0;
      skp_limit <= '0;
      skp_due <= 1'b0;
    end else begin
      if (start) begin
        skp_limit <= skp_interval;
      end

      if (decide) begin
        if (choose_skp) begin
          skp_count <= '0;
          skp_limit <= skp_interval;
        end else begin
          skp_count <= skp_count + 13'(flit_units);
        end
      end

      skp_due <= running && skp_count >= 13'(skp_limit);
    end
  end

endmodule
