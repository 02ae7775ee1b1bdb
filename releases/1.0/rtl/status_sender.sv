module status_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] status,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] data
);

  logic acknowledge_seen;
  logic idle;

  synchronizer u_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign idle = request == acknowledge_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (idle) begin
      request <= !request;
    end
  end

  // the receiver samples at least two of its cycles after the toggle, so snapshot and toggle leave together
  always_ff @(posedge clk) begin
    if (idle) begin
      data <= status;
    end
  end

endmodule
