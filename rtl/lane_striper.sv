module lane_striper #(
  parameter int MAX_LANES = 16
) (
  input  logic                     lane_gclk,
  input  logic                     lane_rst,
  input  logic                     scan_en,
  input  logic [4:0]               lane_width,
  input  logic                     lane_width_valid,
  input  logic [11:0]              skp_interval,
  output logic [4:0]               active_width,
  input  logic                     flit_ready,
  output logic                     read_enable_next,
  output logic                     read_enable,
  output logic                     read_half,
  output logic                     read_take,
  output logic                     read_last,
  input  logic [1023:0]            read_data,
  output logic [40*MAX_LANES-1:0]  lane_tx_data,
  output logic [MAX_LANES-1:0]     lane_tx_idle
);

  // flit bytes 242 to 255 of the idle flit, byte 242 lowest
  localparam logic [111:0] IDLE_TAIL = 112'h7A085B2F22BD4F7B4A0D72AC1723;

  localparam logic [22:0] SEEDS [8] = '{
    23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
    23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807
  };

  // half 1 of the idle flit in lane order, whose bytes 114 to 127 are byte 7 of slices 2 to 15
  function automatic logic [1023:0] idle_half_one();
    logic [1023:0] word;
    word = '0;
    for (int n = 114; n < 128; n++) begin
      word[64 * (n % 16) + 8 * (n / 16) +: 8] = IDLE_TAIL[8 * (n - 114) +: 8];
    end
    return word;
  endfunction

  localparam logic [1023:0] IDLE_HALF_ONE = idle_half_one();

  logic [2:0]                    phase;
  logic [4:0]                    width_onehot;
  logic                          issue_valid;
  logic                          issue_read;
  logic                          issue_skp;
  logic                          issue_half;
  logic [3:0]                    issue_round;
  logic                          issue_take;
  logic                          issue_last;

  logic                          macro_valid;
  logic                          macro_read;
  logic                          macro_skp;
  logic                          macro_half;
  logic [3:0]                    macro_round;

  logic                          fetch_valid;
  logic                          fetch_read;
  logic                          fetch_idle_tail;
  logic                          fetch_skp;
  logic                          fetch_skp_end;
  logic [3:0]                    fetch_round;

  logic [127:0]                  skp_end_byte;
  logic [1023:0]                 transit_next;
  logic [15:0]                   transit_gclk;
  logic [1023:0]                 transit;
  logic                          transit_valid;
  logic [MAX_LANES-1:0]          transit_scramble;

  logic [MAX_LANES-1:0][63:0]    beat;
  logic [MAX_LANES-1:0][63:0]    key;
  logic [MAX_LANES-1:0][39:0]    word;
  logic                          beat_running;
  logic [MAX_LANES-1:0]          lane_in_width;
  logic [MAX_LANES-1:0]          lane_enable;

  lane_read_control #(
    .MAX_LANES (MAX_LANES)
  ) u_read_control (
    .clk              (lane_gclk),
    .rst              (lane_rst),
    .lane_width       (lane_width),
    .lane_width_valid (lane_width_valid),
    .skp_interval     (skp_interval),
    .flit_ready       (flit_ready),
    .phase            (phase),
    .width_onehot     (width_onehot),
    .issue_valid      (issue_valid),
    .issue_read       (issue_read),
    .issue_read_next  (read_enable_next),
    .issue_skp        (issue_skp),
    .issue_half       (issue_half),
    .issue_round      (issue_round),
    .issue_take       (issue_take),
    .issue_last       (issue_last)
  );

  assign read_enable = issue_read;
  assign read_half = issue_half;
  assign read_take = issue_take;
  assign read_last = issue_last;

  // beat tags, one stage per register of the data path
  always_ff @(posedge lane_gclk) begin
    if (lane_rst) begin
      macro_valid <= 1'b0;
      macro_read <= 1'b0;
      macro_skp <= 1'b0;
      macro_half <= 1'b0;
      macro_round <= '0;
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      fetch_idle_tail <= 1'b0;
      fetch_skp <= 1'b0;
      fetch_skp_end <= 1'b0;
      fetch_round <= '0;
      transit_valid <= 1'b0;
      transit_scramble <= '0;
    end else begin
      macro_valid <= issue_valid;
      macro_read <= issue_read;
      macro_skp <= issue_skp;
      macro_half <= issue_half;
      macro_round <= issue_round;
      fetch_valid <= macro_valid;
      fetch_read <= macro_read;
      fetch_idle_tail <= macro_valid && !macro_read && !macro_skp && macro_half;
      fetch_skp <= macro_skp;
      fetch_skp_end <= macro_skp && macro_half;
      fetch_round <= macro_round;
      transit_valid <= fetch_valid;
      transit_scramble <= {MAX_LANES{!fetch_skp}} & lane_in_width;
    end
  end

  // skp beat 2 goes through the crossbar as round 0, so 0xE1 sits where byte 7 of each lane comes from
  always_comb begin
    skp_end_byte = '0;
    for (int k = 0; k < 5; k++) begin
      for (int n = 7 << k; n < 8 << k; n++) begin
        skp_end_byte[n] = width_onehot[k];
      end
    end
  end

  // transit register, fed with ram data or the idle and skp constants
  for (genvar n = 0; n < 128; n++) begin : g_fill
    localparam int FIRST_BIT = 64 * (n % 16) + 8 * (n / 16);

    always_comb begin
      if (fetch_read) begin
        transit_next[FIRST_BIT +: 8] = read_data[FIRST_BIT +: 8];
      end else if (fetch_skp) begin
        transit_next[FIRST_BIT +: 8] = fetch_skp_end && skp_end_byte[n] ? 8'hE1 : 8'h99;
      end else begin
        transit_next[FIRST_BIT +: 8] = IDLE_HALF_ONE[FIRST_BIT +: 8] & {8{fetch_idle_tail}};
      end
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_transit
    clock_gate u_transit_gate (
      .clk         (lane_gclk),
      .enable      (fetch_valid),
      .test_enable (scan_en),
      .gclk        (transit_gclk[m])
    );

    logic [63:0] slice;

    always_ff @(posedge transit_gclk[m]) begin
      slice <= transit_next[64*m +: 64];
    end

    assign transit[64*m +: 64] = slice;
  end

  lane_crossbar #(
    .MAX_LANES (MAX_LANES)
  ) u_crossbar (
    .clk          (lane_gclk),
    .rst          (lane_rst),
    .width_onehot (width_onehot),
    .round        (fetch_round),
    .transit      (transit),
    .beat         (beat)
  );

  // lanes start together with the first beat of the first flit
  always_ff @(posedge lane_gclk) begin
    if (lane_rst) begin
      beat_running <= 1'b0;
    end else if (transit_valid) begin
      beat_running <= 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      lane_in_width[lane] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        if ((1 << k) > lane) begin
          lane_in_width[lane] = lane_in_width[lane] | width_onehot[k];
        end
      end
    end
  end

  always_ff @(posedge lane_gclk) begin
    if (lane_rst) begin
      lane_enable <= '0;
      active_width <= '0;
    end else begin
      lane_enable <= {MAX_LANES{beat_running}} & lane_in_width;
      active_width <= lane_enable[0] ? width_onehot : 5'd0;
    end
  end

  for (genvar lane = 0; lane < MAX_LANES; lane++) begin : g_lane
    lane_scrambler #(
      .SEED (SEEDS[lane % 8])
    ) u_scrambler (
      .clk     (lane_gclk),
      .rst     (lane_rst),
      .advance (transit_valid && transit_scramble[lane]),
      .key     (key[lane])
    );

    lane_gearbox u_gearbox (
      .clk      (lane_gclk),
      .rst      (lane_rst),
      .scan_en  (scan_en),
      .phase    (phase),
      .load     (transit_valid),
      .beat_in  (beat[lane]),
      .key      (key[lane]),
      .scramble (transit_scramble[lane]),
      .word     (word[lane])
    );

    // output register
    logic [39:0] data;
    logic        idle;

    always_ff @(posedge lane_gclk) begin
      if (lane_rst || !lane_enable[lane]) begin
        data <= '0;
        idle <= 1'b1;
      end else begin
        data <= word[lane];
        idle <= 1'b0;
      end
    end

    assign lane_tx_data[40*lane +: 40] = data;
    assign lane_tx_idle[lane] = idle;
  end

endmodule
