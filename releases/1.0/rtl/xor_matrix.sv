module xor_matrix #(
  parameter int                            IN_WIDTH  = 4,
  parameter int                            OUT_WIDTH = 1,
  parameter logic [OUT_WIDTH*IN_WIDTH-1:0] MATRIX    = '0
) (
  input  logic [IN_WIDTH-1:0]  in,
  output logic [OUT_WIDTH-1:0] out
);

  localparam int GROUPS = IN_WIDTH / 4;

  // the sum that a row asks of each nibble
  function automatic logic [16*GROUPS-1:0] pick(input logic [IN_WIDTH-1:0] row);
    logic [16*GROUPS-1:0] mask;
    mask = '0;
    for (int g = 0; g < GROUPS; g++) begin
      mask[16*g + int'(row[4*g +: 4])] = 1'b1;
    end
    return mask;
  endfunction

  logic [16*GROUPS-1:0] sums;

  // all 16 sums of each nibble, built once and shared by every output
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign sums[16*g +: 16] = ({16{in[4*g]}} & 16'hAAAA) ^ ({16{in[4*g + 1]}} & 16'hCCCC)
                            ^ ({16{in[4*g + 2]}} & 16'hF0F0) ^ ({16{in[4*g + 3]}} & 16'hFF00);
  end

  for (genvar o = 0; o < OUT_WIDTH; o++) begin : g_out
    localparam logic [IN_WIDTH-1:0]   ROW = MATRIX[o*IN_WIDTH +: IN_WIDTH];
    localparam logic [16*GROUPS-1:0] PICK = pick(ROW);

    assign out[o] = ^(sums & PICK);
  end

endmodule
