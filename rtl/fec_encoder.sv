module fec_encoder (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          pipe_enable,
  input  logic          assembled_valid,
  input  logic          assembled_half,
  input  logic [1023:0] assembled_data,
  input  logic          in_valid,
  input  logic          in_half,
  input  logic          in_sequenced,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic          out_half,
  output logic          out_sequenced,
  output logic          out_valid_next,
  output logic          out_sequenced_next,
  output logic [1023:0] out_data
);

  // powers 0 to 49, padded to whole nibbles
  localparam int LAST_POWER = 49;
  localparam int POWERS = 52;

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int e = 0; e < exponent % 255; e++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  function automatic int alpha_log(input logic [7:0] value);
    for (int e = 0; e < 255; e++) begin
      if (alpha_power(e) == value) begin
        return e;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] times_alpha_matrix(input int exponent);
    logic [63:0] matrix;
    logic [7:0]  column;
    for (int b = 0; b < 8; b++) begin
      column = alpha_power(exponent + b);
      for (int o = 0; o < 8; o++) begin
        matrix[o*8 + b] = column[o];
      end
    end
    return matrix;
  endfunction

  // power of alpha that flit byte n carries in its group's m(x) x^2
  function automatic int byte_power(input int n);
    int group_size;
    group_size = (n % 3 == 0) ? 84 : 83;
    return group_size + 1 - n / 3;
  endfunction

  // the engine weights position p by alpha^((127 - p) / 3), and class k of
  // half h still needs this power
  function automatic int class_power(input int half, input int k);
    return (byte_power(128 * half + k) - (127 - k) / 3 + 255) % 255;
  endfunction

  // outputs: byte sums of the three classes, then the bit sums of equal power
  function automatic logic [1023:0] engine_row(input int o);
    logic [1023:0] row;
    row = '0;
    for (int p = 0; p < 128; p++) begin
      for (int b = 0; b < 8; b++) begin
        if (o == 8 * (p % 3) + b || o == 24 + POWERS * (p % 3) + (127 - p) / 3 + b) begin
          row[8*p + b] = 1'b1;
        end
      end
    end
    return row;
  endfunction

  function automatic logic [8*POWERS-1:0] weight_matrix();
    logic [8*POWERS-1:0] matrix;
    logic [7:0]          column;
    matrix = '0;
    for (int e = 0; e <= LAST_POWER; e++) begin
      column = alpha_power(e);
      for (int o = 0; o < 8; o++) begin
        matrix[o*POWERS + e] = column[o];
      end
    end
    return matrix;
  endfunction

  // crc bytes 242 to 249: plain sums, then weighted sums, of each group
  function automatic logic [48*64-1:0] crc_matrix();
    logic [48*64-1:0] matrix;
    logic [7:0]       column;
    int n;
    int g;
    matrix = '0;
    for (int k = 0; k < 8; k++) begin
      n = 242 + k;
      g = n % 3;
      for (int b = 0; b < 8; b++) begin
        matrix[(8*g + b)*64 + 8*k + b] = 1'b1;
        column = alpha_power(byte_power(n) + b);
        for (int o = 0; o < 8; o++) begin
          matrix[(24 + 8*g + o)*64 + 8*k + b] = column[o];
        end
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0] DIVIDE_BY_THREE = times_alpha_matrix(255 - alpha_log(8'h03));

  logic [24+3*POWERS-1:0] engine_out;
  logic [23:0]            class_sum;
  logic [7:0]             class_weighted [3];
  logic [7:0]             first_weighted [3];
  logic [7:0]             second_weighted [3];
  logic [7:0]             plain_next [3];
  logic [7:0]             weighted_next [3];
  logic [7:0]             plain_q [3];
  logic [7:0]             weighted_q [3];
  logic [47:0]            crc_sum;
  logic [7:0]             plain [3];
  logic [7:0]             weighted [3];
  logic [7:0]             parity_low [3];
  logic [7:0]             parity_high [3];
  logic [1023:0]          half_bytes;
  logic                   parity_clk;
  logic                   stage_clk;

  // contribution of the tlp and dlp bytes
  for (genvar o = 0; o < 24 + 3*POWERS; o++) begin : g_engine
    localparam logic [1023:0] ROW = engine_row(o);

    assign engine_out[o] = ^(assembled_data & ROW);
  end

  assign class_sum = engine_out[23:0];

  for (genvar k = 0; k < 3; k++) begin : g_class
    xor_matrix #(
      .IN_WIDTH  (POWERS),
      .OUT_WIDTH (8),
      .MATRIX    (weight_matrix())
    ) u_weight (
      .in  (engine_out[24 + POWERS*k +: POWERS]),
      .out (class_weighted[k])
    );

    xor_matrix #(
      .IN_WIDTH  (8),
      .OUT_WIDTH (8),
      .MATRIX    (times_alpha_matrix(class_power(0, k)))
    ) u_first (
      .in  (class_weighted[k]),
      .out (first_weighted[k])
    );

    xor_matrix #(
      .IN_WIDTH  (8),
      .OUT_WIDTH (8),
      .MATRIX    (times_alpha_matrix(class_power(1, k)))
    ) u_second (
      .in  (class_weighted[k]),
      .out (second_weighted[k])
    );
  end

  // position p of half 0 is in group p mod 3, of half 1 in group (p + 2) mod 3
  for (genvar g = 0; g < 3; g++) begin : g_group
    localparam int SECOND_CLASS = (g + 1) % 3;

    assign plain_next[g] = assembled_half ? plain_q[g] ^ class_sum[8*SECOND_CLASS +: 8] : class_sum[8*g +: 8];
    assign weighted_next[g] = assembled_half ? weighted_q[g] ^ second_weighted[SECOND_CLASS] : first_weighted[g];
  end

  clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (pipe_enable && assembled_valid),
    .test_enable (scan_en),
    .gclk        (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    plain_q <= plain_next;
    weighted_q <= weighted_next;
  end

  // contribution of the crc, then the parity bytes
  xor_matrix #(
    .IN_WIDTH  (64),
    .OUT_WIDTH (48),
    .MATRIX    (crc_matrix())
  ) u_crc_terms (
    .in  (in_data[975:912]),
    .out (crc_sum)
  );

  for (genvar g = 0; g < 3; g++) begin : g_parity
    assign plain[g] = plain_q[g] ^ crc_sum[8*g +: 8];
    assign weighted[g] = weighted_q[g] ^ crc_sum[24 + 8*g +: 8];

    xor_matrix #(
      .IN_WIDTH  (8),
      .OUT_WIDTH (8),
      .MATRIX    (DIVIDE_BY_THREE)
    ) u_divide (
      .in  (plain[g] ^ weighted[g]),
      .out (parity_low[g])
    );

    assign parity_high[g] = plain[g] ^ parity_low[g];
  end

  // ecc bytes 250 to 255
  assign half_bytes = in_half ? {parity_high[0], parity_high[2], parity_high[1],
                                 parity_low[0], parity_low[2], parity_low[1], in_data[975:0]} : in_data;

  // the next tags also decide the replay ram clock enables
  assign out_valid_next = !rst && (pipe_enable ? in_valid : out_valid);
  assign out_sequenced_next = !rst && (pipe_enable ? in_sequenced : out_sequenced);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_half <= 1'b0;
    end else if (pipe_enable) begin
      out_half <= in_half;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
    out_sequenced <= out_sequenced_next;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pipe_enable && in_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // lane order: half byte m + 16i to bits [64m + 8i +: 8]
  always_ff @(posedge stage_clk) begin
    for (int m = 0; m < 16; m++) begin
      for (int i = 0; i < 8; i++) begin
        out_data[64*m + 8*i +: 8] <= half_bytes[8*(m + 16*i) +: 8];
      end
    end
  end

endmodule
