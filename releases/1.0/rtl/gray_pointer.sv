module gray_pointer (
  input  logic       clk,
  input  logic       clear,
  input  logic       advance,
  output logic [5:0] count,
  output logic [5:0] count_next,
  output logic [5:0] gray
);

  always_comb begin
    if (clear) begin
      count_next = '0;
    end else begin
      count_next = count + 6'(advance);
    end
  end

  // the gray register alone crosses, so it must come straight from a flop
  always_ff @(posedge clk) begin
    count <= count_next;
    gray <= count_next ^ (count_next >> 1);
  end

endmodule
