module clear_receiver (
  input  logic clk,
  input  logic rst,
  input  logic apb_rst,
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

  // the acknowledge always follows the request, and a clear seen during either reset is dropped
  assign load = (request_seen != acknowledge) && !rst && !apb_rst;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

endmodule
