module crc64_gen (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          pipe_enable,
  input  logic          in_valid,
  input  logic          in_half,
  input  logic          in_sequenced,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic          out_half,
  output logic          out_sequenced,
  output logic [1023:0] out_data
);

  localparam logic [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

  function automatic logic [63:0] times_x(input logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? POLYNOMIAL : 64'd0);
  endfunction

  function automatic logic [63:0] power_of_x(input int exponent);
    logic [63:0] value;
    value = 64'd1;
    for (int e = 0; e < exponent; e++) begin
      value = times_x(value);
    end
    return value;
  endfunction

  // row o of the engine: bit o of x^(64 + 1023 - k) mod P for the input bit
  // in stream place k, byte 0 first and each byte from bit 7
  function automatic logic [1023:0] engine_row(input int o);
    logic [63:0]   column;
    logic [1023:0] row;
    column = power_of_x(64);
    for (int k = 1023; k >= 0; k--) begin
      row[8 * (k / 8) + 7 - k % 8] = column[o];
      column = times_x(column);
    end
    return row;
  endfunction

  function automatic logic [64*1024-1:0] engine_matrix();
    logic [64*1024-1:0] matrix;
    for (int o = 0; o < 64; o++) begin
      matrix[o*1024 +: 1024] = engine_row(o);
    end
    return matrix;
  endfunction

  // register advanced over the 912 bits of half 1
  function automatic logic [64*64-1:0] advance_matrix();
    logic [63:0]       column;
    logic [64*64-1:0]  matrix;
    column = power_of_x(912);
    for (int j = 0; j < 64; j++) begin
      for (int o = 0; o < 64; o++) begin
        matrix[o*64 + j] = column[o];
      end
      column = times_x(column);
    end
    return matrix;
  endfunction

  // all-ones start value advanced over the 1024 bits of half 0
  function automatic logic [63:0] start_term();
    logic [63:0] column;
    logic [63:0] sum;
    sum = '0;
    column = power_of_x(1024);
    for (int j = 0; j < 64; j++) begin
      sum = sum ^ column;
      column = times_x(column);
    end
    return sum;
  endfunction

  localparam logic [63:0] START = start_term();

  logic [1023:0] engine_in;
  logic [1023:0] data_q;
  logic [63:0]   engine_out;
  logic [63:0]   advanced;
  logic [63:0]   crc;
  logic          stage_clk;

  // half 1 covers bytes 128 to 241, moved behind 14 zero bytes
  assign engine_in = in_half ? {in_data[911:0], 112'd0} : in_data;

  xor_matrix #(
    .IN_WIDTH  (1024),
    .OUT_WIDTH (64),
    .MATRIX    (engine_matrix())
  ) u_engine (
    .in  (engine_in),
    .out (engine_out)
  );

  xor_matrix #(
    .IN_WIDTH  (64),
    .OUT_WIDTH (64),
    .MATRIX    (advance_matrix())
  ) u_advance (
    .in  (crc),
    .out (advanced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_half <= 1'b0;
      out_sequenced <= 1'b0;
    end else if (pipe_enable) begin
      out_valid <= in_valid;
      out_half <= in_half;
      out_sequenced <= in_sequenced;
    end
  end

  // half 0 leaves its partial crc here for half 1, which always arrives next
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pipe_enable && in_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data_q <= in_data;
    crc <= engine_out ^ (in_half ? advanced : START);
  end

  assign out_data = out_half ? {data_q[1023:976], crc[7:0], crc[15:8], crc[23:16], crc[31:24],
                                crc[39:32], crc[47:40], crc[55:48], crc[63:56], data_q[911:0]} : data_q;

endmodule
