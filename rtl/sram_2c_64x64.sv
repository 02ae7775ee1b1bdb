module sram_2c_64x64 (
  input  logic        wclk,
  input  logic        write_rst,
  input  logic        we_next,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read_rst,
  input  logic        re_next,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  logic write_clock_enable;
  logic read_clock_enable;
  logic write_gclk;
  logic read_gclk;

  // clock enables, a cycle ahead of we and re
  always_ff @(posedge wclk) begin
    write_clock_enable <= we_next;
  end

  always_ff @(posedge rclk) begin
    read_clock_enable <= re_next;
  end

  clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gclk        (write_gclk)
  );

  clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gclk        (read_gclk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_gclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // every macro clock edge carries an access
  // the enables start from an unknown state, so the checks wait for each side's reset. they also stay off
  // while the test enable or the reset is unknown at power-up, when an unknown gated clock counts as an edge.
  assert property (@(posedge write_gclk) disable iff (test_enable !== 1'b0 || write_rst !== 1'b0) we)
    else $error("staging ram write clock edge without a write");

  assert property (@(posedge read_gclk) disable iff (test_enable !== 1'b0 || read_rst !== 1'b0) re)
    else $error("staging ram read clock edge without a read");

endmodule
