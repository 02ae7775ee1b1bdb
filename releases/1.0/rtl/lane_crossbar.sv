module lane_crossbar #(
  parameter int MAX_LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [4:0]                 width_onehot,
  input  logic [3:0]                 round,
  input  logic [1023:0]              transit,
  output logic [MAX_LANES-1:0][63:0] beat
);

  // lane L byte i of round r at width 2^k is half-flit byte n = L + 2^k (8r + i)
  function automatic bit source_exists(int lane, int k, int r);
    return (1 << k) > lane && (1 << k) <= MAX_LANES && r < (16 >> k);
  endfunction

  function automatic int source_bit(int lane, int k, int r, int i);
    int n;
    n = lane + (1 << k) * (8 * r + i);
    return 64 * (n % 16) + 8 * (n / 16);
  endfunction

  function automatic int source_count(int lane);
    int count;
    count = 0;
    for (int k = 0; k < 5; k++) begin
      for (int r = 0; r < 16; r++) begin
        if (source_exists(lane, k, r)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  for (genvar lane = 0; lane < MAX_LANES; lane++) begin : g_lane
    if (source_count(lane) == 0) begin : g_unused
      assign beat[lane] = '0;
    end else if (source_count(lane) == 1) begin : g_direct
      // only the widest link reaches this lane, so it needs no select
      for (genvar k = 0; k < 5; k++) begin : g_width
        if (source_exists(lane, k, 0)) begin : g_source
          for (genvar i = 0; i < 8; i++) begin : g_byte
            assign beat[lane][8*i +: 8] = transit[source_bit(lane, k, 0, i) +: 8];
          end
        end
      end
    end else begin : g_select
      logic [4:0][15:0] select;

      // one-hot select by width and round, one copy per lane
      always_ff @(posedge clk) begin
        for (int k = 0; k < 5; k++) begin
          for (int r = 0; r < 16; r++) begin
            if (rst || !source_exists(lane, k, r)) begin
              select[k][r] <= 1'b0;
            end else begin
              select[k][r] <= width_onehot[k] && round == 4'(r);
            end
          end
        end
      end

      always_comb begin
        beat[lane] = '0;
        for (int k = 0; k < 5; k++) begin
          for (int r = 0; r < 16; r++) begin
            if (source_exists(lane, k, r)) begin
              for (int i = 0; i < 8; i++) begin
                beat[lane][8*i +: 8] = beat[lane][8*i +: 8] | ({8{select[k][r]}} & transit[source_bit(lane, k, r, i) +: 8]);
              end
            end
          end
        end
      end
    end
  end

endmodule
