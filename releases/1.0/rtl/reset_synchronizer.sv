module reset_synchronizer (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;
  logic       port_reset;
  logic       functional_mode;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // test mode hands the port reset straight to the registers so that scan controls it
  // kit cells keep synthesis from merging the bypass into the synchronized path
  INVx1_ASAP7_75t_R u_port_inverter (
    .A (arst_n),
    .Y (port_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (port_reset),
    .A2 (test_mode),
    .B1 (stages[1]),
    .B2 (functional_mode),
    .Y  (rst)
  );

endmodule
