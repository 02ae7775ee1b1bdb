module replay_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          ack_valid,
  input  logic          ack_nak,
  input  logic [9:0]    ack_seq,
  input  logic [15:0]   replay_timeout,
  input  logic          in_valid,
  input  logic          in_half,
  input  logic          in_sequenced,
  input  logic          in_valid_next,
  input  logic          in_sequenced_next,
  input  logic [1023:0] in_data,
  output logic          pipe_enable,
  output logic [9:0]    acked_seq,
  output logic          fifo_wr_en,
  output logic          fifo_wr_half,
  output logic          fifo_wr_en_next,
  output logic          fifo_wr_half_next,
  output logic [1023:0] fifo_wr_data,
  input  logic [5:0]    fifo_free_flits,
  input  logic [5:0]    fifo_free_flits_next,
  output logic          replay_active,
  output logic          acknak_error,
  input  logic          acknak_error_clear
);

  logic          new_ready;
  logic          new_take;
  logic          ram_ce;
  logic          ram_ce_next;
  logic          ram_we;
  logic [7:0]    ram_addr;
  logic [1023:0] ram_rdata;
  logic          forward_valid;
  logic          forward_replay;
  logic [1023:0] delay_data;
  logic          delay_clk;
  logic          fifo_clk;

  replay_control u_control (
    .clk             (clk),
    .rst             (rst),
    .ack_valid       (ack_valid),
    .ack_nak         (ack_nak),
    .ack_seq         (ack_seq),
    .replay_timeout  (replay_timeout),
    .new_valid       (in_valid),
    .new_half        (in_half),
    .new_sequenced   (in_sequenced),
    .new_valid_next     (in_valid_next),
    .new_sequenced_next (in_sequenced_next),
    .fifo_free_flits (fifo_free_flits),
    .fifo_free_flits_next (fifo_free_flits_next),
    .new_ready       (new_ready),
    .new_take        (new_take),
    .ram_ce          (ram_ce),
    .ram_ce_next     (ram_ce_next),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .forward_valid   (forward_valid),
    .forward_replay  (forward_replay),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_half    (fifo_wr_half),
    .fifo_wr_en_next   (fifo_wr_en_next),
    .fifo_wr_half_next (fifo_wr_half_next),
    .acked_seq       (acked_seq),
    .replay_active   (replay_active),
    .acknak_error       (acknak_error),
    .acknak_error_clear (acknak_error_clear)
  );

  // the pipeline moves when its last half is taken or there is none
  assign pipe_enable = new_ready || !in_valid;

  // replay macro j holds slices 4j to 4j + 3 of the lane-order word
  for (genvar j = 0; j < 4; j++) begin : g_ram
    sram_sp_256x256 u_ram (
      .clk         (clk),
      .rst         (rst),
      .ce_next     (ram_ce_next),
      .ce          (ram_ce),
      .we          (ram_we),
      .addr        (ram_addr),
      .wdata       (in_data[256*j +: 256]),
      .rdata       (ram_rdata[256*j +: 256]),
      .test_enable (scan_en)
    );
  end

  // new halves wait one cycle to line up with replay read data
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (new_take),
    .test_enable (scan_en),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= in_data;
  end

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (forward_valid),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_wr_data <= forward_replay ? ram_rdata : delay_data;
  end

endmodule
