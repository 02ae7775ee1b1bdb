module clock_controller_shift (
  input  logic scan_clk,
  input  logic test_mode,
  input  logic fast_off,
  output logic shift_on
);

  logic [1:0] test_mode_stages;
  logic [1:0] fast_off_stages;
  logic       shift_enable;

  // test_mode low clears the whole side at once, so the shift gate closes before scan_clk stops
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      test_mode_stages <= '0;
      fast_off_stages <= '0;
      shift_enable <= 1'b0;
    end else begin
      test_mode_stages <= {test_mode_stages[0], test_mode};
      fast_off_stages <= {fast_off_stages[0], fast_off};
      shift_enable <= test_mode_stages[1] && fast_off_stages[1];
    end
  end

  // test_mode also gates the status, which is then known in functional mode before scan_clk has ever run
  assign shift_on = shift_enable && test_mode;

endmodule
