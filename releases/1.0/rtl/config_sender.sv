module config_sender #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             update,
  input  logic [WIDTH-1:0] configuration,
  input  logic             resend_request,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] data
);

  logic resend_seen;
  logic acknowledge_seen;
  logic launch;
  logic pending;
  logic busy;
  logic busy_before;
  logic completed;
  logic completed_before;
  logic start;

  synchronizer #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({resend_request, acknowledge}),
    .q   ({resend_seen, acknowledge_seen})
  );

  assign busy = launch || (request != acknowledge_seen);
  assign completed = busy_before && !busy;

  // the resend level lags the acknowledge by up to a cycle, so it is not trusted for two cycles after a transfer
  assign start = !busy && (pending || (resend_seen && !completed && !completed_before));

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      launch <= 1'b0;
      pending <= 1'b0;
      busy_before <= 1'b0;
      completed_before <= 1'b0;
    end else begin
      launch <= start;
      if (launch) begin
        request <= !request;
      end
      pending <= update || (pending && !start);
      busy_before <= busy;
      completed_before <= completed;
    end
  end

  // bus settles a cycle before the request toggles
  always_ff @(posedge clk) begin
    if (start) begin
      data <= configuration;
    end
  end

endmodule
