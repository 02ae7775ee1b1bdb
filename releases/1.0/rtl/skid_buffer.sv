module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  // ready drops at once when a reset asserts, not at the next edge
  assign in_ready = !spare_valid && !rst;
  assign accept = in_valid && !spare_valid;

  assign head_load = (out_ready || !out_valid) && (spare_valid || accept);
  assign spare_load = accept && out_valid && !out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid && !out_ready) || spare_valid || accept;
      spare_valid <= spare_valid ? (out_valid && !out_ready) : spare_load;
    end
  end

  // data registers
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
