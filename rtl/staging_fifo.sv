module staging_fifo (
  input  logic          flit_gclk,
  input  logic          flit_rst,
  input  logic          lane_rst_in_flit,
  input  logic          fifo_wr_en,
  input  logic          fifo_wr_half,
  input  logic          fifo_wr_en_next,
  input  logic          fifo_wr_half_next,
  input  logic [1023:0] fifo_wr_data,
  output logic [5:0]    fifo_free_flits,
  output logic [5:0]    fifo_free_flits_next,

  input  logic          lane_gclk,
  input  logic          lane_rst,
  input  logic          flit_rst_in_lane,
  input  logic          scan_en,
  input  logic          read_enable_next,
  input  logic          read_enable,
  input  logic          read_half,
  input  logic          read_take,
  input  logic          read_last,
  output logic          flit_ready,
  output logic [1023:0] read_data
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    for (int b = 0; b < 6; b++) begin
      gray_to_binary[b] = ^(gray >> b);
    end
  endfunction

  logic              write_clear;
  logic              write_drop;
  logic              write_drop_next;
  logic              write_accept;
  logic              write_accept_next;
  logic [5:0]        write_count;
  logic [5:0]        write_count_next;
  logic [5:0]        write_gray;
  logic [5:0]        read_gray_flit;
  logic [5:0]        read_count_flit;

  logic              lane_clear;
  logic [5:0]        write_gray_lane;
  logic [5:0]        write_count_lane;
  logic              read_busy;
  logic              read_busy_next;
  logic              read_pointer_clear;
  logic [5:0]        read_count;
  logic [5:0]        read_count_next;
  logic [5:0]        read_gray;
  logic              read_load;
  logic [15:0]       read_gclk;
  logic [15:0][63:0] ram_data;

  // write side
  assign write_clear = flit_rst || lane_rst_in_flit;

  // after a clear, writes are dropped up to the next half 0 so that the fifo restarts on a flit
  always_comb begin
    if (write_clear) begin
      write_drop_next = 1'b1;
    end else if (fifo_wr_en && !fifo_wr_half) begin
      write_drop_next = 1'b0;
    end else begin
      write_drop_next = write_drop;
    end
  end

  // registered so that the macro write clocks can be gated a cycle ahead. the clear is left out because
  // its assertion cannot be foreseen, so a write can still land while it lasts, always in a slot that the
  // lane side reads only after it has been written again.
  assign write_accept_next = fifo_wr_en_next && (!write_drop_next || !fifo_wr_half_next);

  always_ff @(posedge flit_gclk) begin
    write_drop <= write_drop_next;
    write_accept <= write_accept_next;
  end

  gray_pointer u_write_pointer (
    .clk        (flit_gclk),
    .clear      (write_clear),
    .advance    (write_accept && fifo_wr_half),
    .count      (write_count),
    .count_next (write_count_next),
    .gray       (write_gray)
  );

  synchronizer #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk (flit_gclk),
    .d   (read_gray),
    .q   (read_gray_flit)
  );

  assign read_count_flit = gray_to_binary(read_gray_flit);

  // free space already counts the half 1 written at the same edge
  assign fifo_free_flits_next = write_clear ? '0 : 6'd32 - (write_count_next - read_count_flit);

  always_ff @(posedge flit_gclk) begin
    fifo_free_flits <= fifo_free_flits_next;
  end

  // read side
  assign lane_clear = lane_rst || flit_rst_in_lane;

  synchronizer #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk (lane_gclk),
    .d   (write_gray),
    .q   (write_gray_lane)
  );

  always_ff @(posedge lane_gclk) begin
    if (lane_rst) begin
      write_count_lane <= '0;
    end else begin
      write_count_lane <= gray_to_binary(write_gray_lane);
    end
  end

  // a flit is busy from its first read to its last
  assign read_busy_next = !lane_rst && (read_busy || read_take) && !read_last;

  always_ff @(posedge lane_gclk) begin
    read_busy <= read_busy_next;
  end

  // a flit clear alone lets the busy flit finish, then parks the pointer at 0. while ready is still 1
  // the striper may be taking a flit in this very cycle, so the pointer waits until ready has dropped
  assign read_pointer_clear = lane_rst || (flit_rst_in_lane && !flit_ready && (read_last || !(read_busy || read_take)));

  gray_pointer u_read_pointer (
    .clk        (lane_gclk),
    .clear      (read_pointer_clear),
    .advance    (read_last),
    .count      (read_count),
    .count_next (read_count_next),
    .gray       (read_gray)
  );

  // ready means a whole flit waits beyond the busy one
  always_ff @(posedge lane_gclk) begin
    if (lane_clear) begin
      flit_ready <= 1'b0;
    end else begin
      flit_ready <= write_count_lane != read_count_next + 6'(read_busy_next);
    end
  end

  always_ff @(posedge lane_gclk) begin
    if (lane_rst) begin
      read_load <= 1'b0;
    end else begin
      read_load <= read_enable;
    end
  end

  // staging rams and read register
  for (genvar m = 0; m < 16; m++) begin : g_ram
    sram_2c_64x64 u_ram (
      .wclk        (flit_gclk),
      .write_rst   (flit_rst),
      .we_next     (write_accept_next),
      .we          (write_accept),
      .waddr       ({write_count[4:0], fifo_wr_half}),
      .wdata       (fifo_wr_data[64*m +: 64]),
      .rclk        (lane_gclk),
      .read_rst    (lane_rst),
      .re_next     (read_enable_next),
      .re          (read_enable),
      .raddr       ({read_count[4:0], read_half}),
      .rdata       (ram_data[m]),
      .test_enable (scan_en)
    );

    clock_gate u_read_gate (
      .clk         (lane_gclk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gclk        (read_gclk[m])
    );

    logic [63:0] slice;

    always_ff @(posedge read_gclk[m]) begin
      slice <= ram_data[m];
    end

    assign read_data[64*m +: 64] = slice;
  end

  // pointer crossings
  assert property (@(posedge flit_gclk) disable iff (write_clear)
    $countones(read_gray_flit ^ $past(read_gray_flit)) <= 1);

  assert property (@(posedge lane_gclk) disable iff (lane_clear)
    $countones(write_gray_lane ^ $past(write_gray_lane)) <= 1);

endmodule
