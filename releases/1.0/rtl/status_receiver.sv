module status_receiver (
  input  logic clk,
  input  logic rst,
  input  logic request,
  output logic acknowledge,
  output logic load
);

  logic request_seen;

  synchronizer u_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign load = (request_seen != acknowledge) && !rst;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

endmodule
