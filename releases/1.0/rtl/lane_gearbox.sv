module lane_gearbox (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic        load,
  input  logic [63:0] beat_in,
  input  logic [63:0] key,
  input  logic        scramble,
  output logic [39:0] word
);

  // byte offset of each phase's word in {beat, bytes 4 to 7 of the beat before}
  function automatic int word_offset(int p);
    case (p)
      0: return 4;
      1: return 1;
      2: return 6;
      3: return 3;
      4: return 0;
      5: return 5;
      6: return 2;
      default: return 7;
    endcase
  endfunction

  logic        beat_gclk;
  logic [63:0] beat;
  logic [63:0] beat_key;
  logic [63:0] scrambled;
  logic [31:0] previous;
  logic [7:0]  phase_select;
  logic [95:0] stream;
  logic [39:0] window_word;

  // beat registers
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (beat_gclk)
  );

  // the key loads with its beat and is zero for skp beats, which go out unscrambled
  always_ff @(posedge beat_gclk) begin
    beat <= beat_in;
    beat_key <= key & {64{scramble}};
    previous <= scrambled[63:32];
  end

  assign scrambled = beat ^ beat_key;

  // local copy of the shared phase, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_select <= 8'b1;
    end else begin
      phase_select <= 8'b1 << (phase + 3'd1);
    end
  end

  // word select
  assign stream = {scrambled, previous};

  always_comb begin
    window_word = '0;
    for (int p = 0; p < 8; p++) begin
      if (phase_select[p]) begin
        window_word = window_word | stream[8*word_offset(p) +: 40];
      end
    end
  end

  always_ff @(posedge clk) begin
    word <= window_word;
  end

endmodule
