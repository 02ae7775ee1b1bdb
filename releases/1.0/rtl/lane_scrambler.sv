module lane_scrambler #(
  parameter logic [22:0] SEED = 23'h1DBFBC
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  output logic [63:0] key
);

  localparam logic [22:0] TAPS = 23'h210125;

  // every key bit and every bit of the state a beat later is the parity of a fixed set of state bits. the
  // masks are worked out at elaboration because unrolled lfsr steps come out of synthesis as deep chains
  function automatic logic [86:0][22:0] lfsr_masks();
    logic [22:0][22:0] state;
    logic [22:0][22:0] next;
    for (int b = 0; b < 23; b++) begin
      state[b] = 23'(1) << b;
    end
    for (int t = 0; t < 64; t++) begin
      lfsr_masks[t] = state[22];
      for (int b = 0; b < 23; b++) begin
        next[b] = (b > 0 ? state[b-1] : 23'h0) ^ (TAPS[b] ? state[22] : 23'h0);
      end
      state = next;
    end
    for (int b = 0; b < 23; b++) begin
      lfsr_masks[64 + b] = state[b];
    end
  endfunction

  localparam logic [86:0][22:0] MASKS = lfsr_masks();

  logic [22:0] lfsr;
  logic [22:0] lfsr_next;

  // keystream of one beat, bit 0 first in time
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      key[t] = ^(lfsr & MASKS[t]);
    end
    for (int b = 0; b < 23; b++) begin
      lfsr_next[b] = ^(lfsr & MASKS[64 + b]);
    end
  end

  // skp beats and idle lanes hold the state
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= SEED;
    end else if (advance) begin
      lfsr <= lfsr_next;
    end
  end

endmodule
