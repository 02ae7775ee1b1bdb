module replay_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic [9:0]  ack_seq,
  input  logic [15:0] replay_timeout,
  input  logic        new_valid,
  input  logic        new_half,
  input  logic        new_sequenced,
  input  logic        new_valid_next,
  input  logic        new_sequenced_next,
  input  logic [5:0]  fifo_free_flits,
  input  logic [5:0]  fifo_free_flits_next,
  output logic        new_ready,
  output logic        new_take,
  output logic        ram_ce,
  output logic        ram_ce_next,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic        forward_valid,
  output logic        forward_replay,
  output logic        fifo_wr_en,
  output logic        fifo_wr_half,
  output logic        fifo_wr_en_next,
  output logic        fifo_wr_half_next,
  output logic [9:0]  acked_seq,
  output logic        replay_active,
  output logic        acknak_error,
  input  logic        acknak_error_clear
);

  logic        ack_pending;
  logic        ack_is_nak;
  logic [9:0]  ack_number;
  logic [9:0]  newest;
  logic [15:0] timer;
  logic        new_owed;
  logic        replay_second;
  logic [9:0]  replay_next;
  logic [6:0]  replay_row;
  logic [2:0]  in_flight;
  logic        forward_half;

  logic        in_window;
  logic        ack_taken;
  logic        progress;
  logic        nak_taken;
  logic        nak_replay;
  logic [9:0]  acked_next;
  logic        outstanding;
  logic        expired;
  logic        timer_replay;
  logic        replay_start;
  logic        replay_done;
  logic        replay_active_next;
  logic        room;
  logic        read_first;
  logic        read_second;
  logic        first_issue;
  logic [6:0]  write_row;
  logic        new_ready_next;
  logic        new_owed_next;
  logic        replay_second_next;
  logic [2:0]  in_flight_next;
  logic        read_first_next;

  // ack and nak input register
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_is_nak <= ack_nak;
    ack_number <= ack_seq;
  end

  // judged against acked and newest as they stand at the start of the cycle
  assign in_window = 10'(ack_number - acked_seq) <= 10'(newest - acked_seq);
  assign ack_taken = ack_pending && in_window;
  assign progress = ack_taken && ack_number != acked_seq;
  assign nak_taken = ack_taken && ack_is_nak;
  assign nak_replay = nak_taken && ack_number != newest;
  assign acked_next = ack_taken ? ack_number : acked_seq;

  // timer, which loses to a nak and to an ack that makes progress
  assign outstanding = newest != acked_seq;
  assign expired = outstanding && !replay_active && timer >= replay_timeout;
  assign timer_replay = expired && !nak_taken && !progress;
  assign replay_start = nak_replay || timer_replay;

  // one ram access per cycle: a new half, else a replay read
  assign room = fifo_free_flits > 6'(in_flight);
  assign read_first = replay_active && !replay_second && !new_owed && room;
  assign read_second = replay_second;
  assign replay_done = read_second && replay_next == 10'(newest + 10'd1);
  assign replay_active_next = replay_start || (replay_active && !replay_done);

  assign new_take = new_ready && new_valid;
  assign first_issue = (new_take && !new_half) || read_first;
  assign write_row = 7'(newest[6:0] + 7'd1);

  assign ram_we = new_take && new_sequenced;
  assign ram_ce = ram_we || read_first || read_second;

  // ram_ce of the next cycle, from the next values of the registers behind it, for the ram clock gates
  assign new_ready_next = !rst && ((new_take && !new_half) ||
                                   (!replay_active_next && fifo_free_flits > 6'(in_flight + 3'(first_issue))));
  assign new_owed_next = !rst && new_take && !new_half;
  assign replay_second_next = !rst && read_first;
  assign in_flight_next = rst ? '0 : in_flight + 3'(first_issue) - 3'(fifo_wr_en && fifo_wr_half);
  assign read_first_next = !rst && replay_active_next && !replay_second_next && !new_owed_next &&
                           fifo_free_flits_next > 6'(in_flight_next);
  assign ram_ce_next = (new_ready_next && new_valid_next && new_sequenced_next) || read_first_next || replay_second_next;

  always_comb begin
    if (ram_we) begin
      ram_addr = {write_row, new_half};
    end else if (read_second) begin
      ram_addr = {replay_row, 1'b1};
    end else begin
      ram_addr = {replay_next[6:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acked_seq <= 10'd1023;
      newest <= 10'd1023;
      acknak_error <= 1'b0;
      timer <= '0;
      replay_active <= 1'b0;
    end else begin
      acked_seq <= acked_next;
      if (ram_we && new_half) begin
        newest <= newest + 10'd1;
      end
      if (ack_pending && !in_window) begin
        acknak_error <= 1'b1;
      end else if (acknak_error_clear) begin
        acknak_error <= 1'b0;
      end

      if (progress || replay_start || !outstanding) begin
        timer <= '0;
      end else if (!replay_active) begin
        timer <= timer + 16'd1;
      end

      replay_active <= replay_active_next;
    end
  end

  // the fifo counts a flit once its half 1 write has landed, so room is
  // taken from the first half issued until that write
  always_ff @(posedge clk) begin
    replay_second <= replay_second_next;
    in_flight <= in_flight_next;
    new_owed <= new_owed_next;
    new_ready <= new_ready_next;
  end

  // a restart that meets a half 0 read takes effect after its half 1
  always_ff @(posedge clk) begin
    if (replay_start) begin
      replay_next <= acked_next + 10'd1;
    end else if (read_first) begin
      replay_next <= replay_next + 10'd1;
    end
    if (read_first) begin
      replay_row <= replay_next[6:0];
    end
  end

  // every fifo write passes one register after the ram
  assign fifo_wr_en_next = !rst && forward_valid;
  assign fifo_wr_half_next = forward_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= new_take || read_first || read_second;
    end
  end

  always_ff @(posedge clk) begin
    forward_half <= new_take ? new_half : read_second;
    forward_replay <= !new_take;
    fifo_wr_en <= fifo_wr_en_next;
    fifo_wr_half <= fifo_wr_half_next;
  end

endmodule
