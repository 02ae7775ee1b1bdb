module flit_assembler (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1023:0] flit_tlp_data,
  input  logic          flit_tlp_valid,
  input  logic          flit_tlp_end,
  output logic          flit_tlp_ready,
  input  logic [47:0]   flit_dlp_data,
  input  logic          flit_dlp_valid,
  output logic          flit_dlp_ready,
  output logic          flit_dlp_full,
  input  logic [9:0]    acked_seq,
  input  logic          pipe_enable,
  output logic          out_valid,
  output logic          out_half,
  output logic          out_sequenced,
  output logic [1023:0] out_data,
  output logic          seq_error,
  input  logic          seq_error_clear
);

  logic          beat_valid;
  logic          beat_ready;
  logic [1023:0] beat_data;
  logic          beat_end;
  logic          dlp_valid;
  logic          dlp_ready;
  logic [47:0]   dlp_data;

  logic          second_half;
  logic          unsequenced;
  logic          area_ready;
  logic          emit_first;
  logic          emit_second;
  logic [1023:0] tlp_half;
  logic [9:0]    next_seq;
  logic [9:0]    next_seq_after;
  logic [9:0]    window_count;
  logic          window_full;
  logic          take_sequenced;
  logic [9:0]    taken_seq;
  logic [9:0]    outstanding;
  logic [47:0]   dlp_sent;
  logic          half_clk;

  // inputs
  skid_buffer #(
    .WIDTH (1025)
  ) u_tlp_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (flit_tlp_valid),
    .in_ready  (flit_tlp_ready),
    .in_data   ({flit_tlp_end, flit_tlp_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_end, beat_data})
  );

  skid_buffer #(
    .WIDTH (48)
  ) u_dlp_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (flit_dlp_valid),
    .in_ready  (flit_dlp_ready),
    .in_data   (flit_dlp_data),
    .out_valid (dlp_valid),
    .out_ready (dlp_ready),
    .out_data  (dlp_data)
  );

  // flit sequencing
  assign unsequenced = dlp_data[15];
  assign emit_first = pipe_enable && !second_half && dlp_valid && (unsequenced || (area_ready && !window_full));
  assign emit_second = pipe_enable && second_half;
  assign dlp_ready = emit_second;

  dword_packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_end    (beat_end),
    .second_half (second_half),
    .blank       (unsequenced),
    .take_first  (emit_first && !unsequenced),
    .take_second (emit_second && !unsequenced),
    .area_ready  (area_ready),
    .half_data   (tlp_half)
  );

  // sequence check and window
  assign next_seq_after = next_seq + 10'(emit_second && !unsequenced);
  assign window_count = next_seq_after - 10'd1 - acked_seq;
  // An unsequenced FLIT carries the number that the next sequenced FLIT will
  // get, so that the far end can tell a replayed ACK field from a newer one.
  assign dlp_sent = {dlp_data[47:10], next_seq};
  // flit_dlp_full counts a sequenced transfer from the edge that takes it, so one that waits in the DLP
  // skid buffer counts as accepted, and it rises at the edge that takes the 128th. The gate of a
  // sequenced FLIT keeps the window of formed FLITs.
  assign take_sequenced = flit_dlp_valid && flit_dlp_ready && !flit_dlp_data[15];
  assign outstanding = taken_seq - 10'd1 - acked_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      next_seq <= '0;
      seq_error <= 1'b0;
      flit_dlp_full <= 1'b0;
    end else begin
      if (emit_first) begin
        second_half <= 1'b1;
      end else if (emit_second) begin
        second_half <= 1'b0;
      end
      next_seq <= next_seq_after;
      if (emit_second && !unsequenced && dlp_data[9:0] != next_seq) begin
        seq_error <= 1'b1;
      end else if (seq_error_clear) begin
        seq_error <= 1'b0;
      end
      flit_dlp_full <= take_sequenced ? outstanding >= 10'd127 : outstanding >= 10'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_seq <= '0;
      window_full <= 1'b0;
    end else begin
      taken_seq <= taken_seq + 10'(take_sequenced);
      window_full <= window_count == 10'd128;
    end
  end

  // half-flit register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_half <= 1'b0;
      out_sequenced <= 1'b0;
    end else if (pipe_enable) begin
      out_valid <= emit_first || emit_second;
      out_half <= second_half;
      out_sequenced <= !unsequenced;
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (emit_first || emit_second),
    .test_enable (scan_en),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk) begin
    out_data <= second_half ? {112'd0, dlp_sent, tlp_half[863:0]} : tlp_half;
  end

endmodule
