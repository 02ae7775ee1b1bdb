module sram_sp_256x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce_next,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         test_enable
);

  logic clock_enable;
  logic gclk;

  // clock enable, a cycle ahead of ce
  always_ff @(posedge clk) begin
    clock_enable <= ce_next;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // every macro clock edge carries an access
  // the enable starts from an unknown state, so the check waits for the reset. it also stays off while the
  // test enable or the reset is unknown at power-up, when an unknown gated clock counts as an edge.
  assert property (@(posedge gclk) disable iff (test_enable !== 1'b0 || rst !== 1'b0) ce)
    else $error("replay ram clock edge without an access");

endmodule
