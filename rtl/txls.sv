module txls #(
  parameter int MAX_LANES = 16
) (
  input  logic [1023:0]            flit_tlp_data,
  input  logic                     flit_tlp_valid,
  input  logic                     flit_tlp_end,
  output logic                     flit_tlp_ready,
  input  logic [47:0]              flit_dlp_data,
  input  logic                     flit_dlp_valid,
  output logic                     flit_dlp_ready,
  output logic                     flit_dlp_full,
  input  logic                     flit_clk,
  input  logic                     flit_rst_n,
  input  logic                     ack_valid,
  input  logic                     ack_nak,
  input  logic [9:0]               ack_seq,
  input  logic                     lane_rst_n,
  input  logic                     lane_clk,
  output logic [40*MAX_LANES-1:0]  lane_tx_data,
  output logic [MAX_LANES-1:0]     lane_tx_idle,

  input  logic                     apb_clk,
  input  logic                     apb_rst_n,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [7:0]               apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     scan_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [31:0]              scan_in,
  output logic [31:0]              scan_out
);

  logic          lane_gclk;
  logic          flit_gclk;
  logic          apb_gclk;
  logic          lane_rst;
  logic          flit_rst;
  logic          apb_rst;
  logic          lane_rst_in_flit;
  logic          flit_rst_in_lane;
  logic          apb_rst_in_lane;
  logic          apb_rst_in_flit;

  logic [4:0]    lane_width;
  logic          lane_width_valid;
  logic [11:0]   skp_interval;
  logic [4:0]    active_width;
  logic [15:0]   replay_timeout;
  logic          replay_active;
  logic          seq_error;
  logic          acknak_error;
  logic          seq_error_clear;
  logic          acknak_error_clear;

  logic [9:0]    acked_seq;
  logic          pipe_enable;
  logic          assembled_valid;
  logic          assembled_half;
  logic          assembled_sequenced;
  logic [1023:0] assembled_data;
  logic          crc_valid;
  logic          crc_half;
  logic          crc_sequenced;
  logic [1023:0] crc_data;
  logic          encoded_valid;
  logic          encoded_half;
  logic          encoded_sequenced;
  logic          encoded_valid_next;
  logic          encoded_sequenced_next;
  logic [1023:0] encoded_data;

  logic          fifo_wr_en;
  logic          fifo_wr_half;
  logic          fifo_wr_en_next;
  logic          fifo_wr_half_next;
  logic [1023:0] fifo_wr_data;
  logic [5:0]    fifo_free_flits;
  logic [5:0]    fifo_free_flits_next;
  logic          flit_ready;
  logic          read_enable_next;
  logic          read_enable;
  logic          read_half;
  logic          read_take;
  logic          read_last;
  logic [1023:0] read_data;

  // clock roots
  clock_controller #(
    .WAIT_CYCLES (16)
  ) u_lane_occ (
    .fast_clk  (lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .arst_n    (lane_rst_n),
    .gclk      (lane_gclk)
  );

  clock_controller #(
    .WAIT_CYCLES (10)
  ) u_flit_occ (
    .fast_clk  (flit_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .arst_n    (flit_rst_n),
    .gclk      (flit_gclk)
  );

  clock_mux u_apb_clk_mux (
    .clk_func    (apb_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk         (apb_gclk)
  );

  // reset synchronizers, one per domain that uses each reset
  reset_synchronizer u_lane_rst_sync (
    .clk       (lane_gclk),
    .arst_n    (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  reset_synchronizer u_flit_rst_sync (
    .clk       (flit_gclk),
    .arst_n    (flit_rst_n),
    .test_mode (test_mode),
    .rst       (flit_rst)
  );

  reset_synchronizer u_apb_rst_sync (
    .clk       (apb_gclk),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  reset_synchronizer u_lane_rst_in_flit_sync (
    .clk       (flit_gclk),
    .arst_n    (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_rst_in_flit)
  );

  reset_synchronizer u_flit_rst_in_lane_sync (
    .clk       (lane_gclk),
    .arst_n    (flit_rst_n),
    .test_mode (test_mode),
    .rst       (flit_rst_in_lane)
  );

  reset_synchronizer u_apb_rst_in_lane_sync (
    .clk       (lane_gclk),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst_in_lane)
  );

  reset_synchronizer u_apb_rst_in_flit_sync (
    .clk       (flit_gclk),
    .arst_n    (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst_in_flit)
  );

  // registers
  apb_regs #(
    .MAX_LANES (MAX_LANES)
  ) u_apb_regs (
    .apb_gclk         (apb_gclk),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .lane_gclk        (lane_gclk),
    .lane_rst         (lane_rst),
    .apb_rst_in_lane  (apb_rst_in_lane),
    .lane_width       (lane_width),
    .lane_width_valid (lane_width_valid),
    .skp_interval     (skp_interval),
    .active_width     (active_width),
    .flit_gclk        (flit_gclk),
    .flit_rst         (flit_rst),
    .apb_rst_in_flit  (apb_rst_in_flit),
    .replay_timeout   (replay_timeout),
    .replay_active    (replay_active),
    .seq_error          (seq_error),
    .acknak_error       (acknak_error),
    .seq_error_clear    (seq_error_clear),
    .acknak_error_clear (acknak_error_clear)
  );

  // flit side
  flit_assembler u_assembler (
    .clk            (flit_gclk),
    .rst            (flit_rst),
    .scan_en        (scan_en),
    .flit_tlp_data  (flit_tlp_data),
    .flit_tlp_valid (flit_tlp_valid),
    .flit_tlp_end   (flit_tlp_end),
    .flit_tlp_ready (flit_tlp_ready),
    .flit_dlp_data  (flit_dlp_data),
    .flit_dlp_valid (flit_dlp_valid),
    .flit_dlp_ready (flit_dlp_ready),
    .flit_dlp_full  (flit_dlp_full),
    .acked_seq      (acked_seq),
    .pipe_enable    (pipe_enable),
    .out_valid      (assembled_valid),
    .out_half       (assembled_half),
    .out_sequenced  (assembled_sequenced),
    .out_data        (assembled_data),
    .seq_error       (seq_error),
    .seq_error_clear (seq_error_clear)
  );

  crc64_gen u_crc (
    .clk           (flit_gclk),
    .rst           (flit_rst),
    .scan_en       (scan_en),
    .pipe_enable   (pipe_enable),
    .in_valid      (assembled_valid),
    .in_half       (assembled_half),
    .in_sequenced  (assembled_sequenced),
    .in_data       (assembled_data),
    .out_valid     (crc_valid),
    .out_half      (crc_half),
    .out_sequenced (crc_sequenced),
    .out_data      (crc_data)
  );

  fec_encoder u_fec (
    .clk             (flit_gclk),
    .rst             (flit_rst),
    .scan_en         (scan_en),
    .pipe_enable     (pipe_enable),
    .assembled_valid (assembled_valid),
    .assembled_half  (assembled_half),
    .assembled_data  (assembled_data),
    .in_valid        (crc_valid),
    .in_half         (crc_half),
    .in_sequenced    (crc_sequenced),
    .in_data         (crc_data),
    .out_valid       (encoded_valid),
    .out_half        (encoded_half),
    .out_sequenced   (encoded_sequenced),
    .out_valid_next     (encoded_valid_next),
    .out_sequenced_next (encoded_sequenced_next),
    .out_data        (encoded_data)
  );

  replay_buffer u_replay (
    .clk             (flit_gclk),
    .rst             (flit_rst),
    .scan_en         (scan_en),
    .ack_valid       (ack_valid),
    .ack_nak         (ack_nak),
    .ack_seq         (ack_seq),
    .replay_timeout  (replay_timeout),
    .in_valid        (encoded_valid),
    .in_half         (encoded_half),
    .in_sequenced    (encoded_sequenced),
    .in_valid_next     (encoded_valid_next),
    .in_sequenced_next (encoded_sequenced_next),
    .in_data         (encoded_data),
    .pipe_enable     (pipe_enable),
    .acked_seq       (acked_seq),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_half    (fifo_wr_half),
    .fifo_wr_en_next   (fifo_wr_en_next),
    .fifo_wr_half_next (fifo_wr_half_next),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_free_flits (fifo_free_flits),
    .fifo_free_flits_next (fifo_free_flits_next),
    .replay_active      (replay_active),
    .acknak_error       (acknak_error),
    .acknak_error_clear (acknak_error_clear)
  );

  // crossing to the lanes
  staging_fifo u_fifo (
    .flit_gclk        (flit_gclk),
    .flit_rst         (flit_rst),
    .lane_rst_in_flit (lane_rst_in_flit),
    .fifo_wr_en       (fifo_wr_en),
    .fifo_wr_half     (fifo_wr_half),
    .fifo_wr_en_next  (fifo_wr_en_next),
    .fifo_wr_half_next (fifo_wr_half_next),
    .fifo_wr_data     (fifo_wr_data),
    .fifo_free_flits  (fifo_free_flits),
    .fifo_free_flits_next (fifo_free_flits_next),
    .lane_gclk        (lane_gclk),
    .lane_rst         (lane_rst),
    .flit_rst_in_lane (flit_rst_in_lane),
    .scan_en          (scan_en),
    .read_enable_next (read_enable_next),
    .read_enable      (read_enable),
    .read_half        (read_half),
    .read_take        (read_take),
    .read_last        (read_last),
    .flit_ready       (flit_ready),
    .read_data        (read_data)
  );

  // lane side
  lane_striper #(
    .MAX_LANES (MAX_LANES)
  ) u_striper (
    .lane_gclk        (lane_gclk),
    .lane_rst         (lane_rst),
    .scan_en          (scan_en),
    .lane_width       (lane_width),
    .lane_width_valid (lane_width_valid),
    .skp_interval     (skp_interval),
    .active_width     (active_width),
    .flit_ready       (flit_ready),
    .read_enable_next (read_enable_next),
    .read_enable      (read_enable),
    .read_half        (read_half),
    .read_take        (read_take),
    .read_last        (read_last),
    .read_data        (read_data),
    .lane_tx_data     (lane_tx_data),
    .lane_tx_idle     (lane_tx_idle)
  );

  // scan chains are stitched into the layout, which drives these ports through scan_en gates
  assign scan_out = '0;

endmodule
