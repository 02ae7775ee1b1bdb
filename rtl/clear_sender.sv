module clear_sender #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] clear,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] data
);

  logic             acknowledge_seen;
  logic             launch;
  logic             busy;
  logic             start;
  logic [WIDTH-1:0] pending;

  synchronizer u_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign busy = launch || (request != acknowledge_seen);
  assign start = !busy && (pending != '0);

  // bits written while a transfer is out wait for the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      launch <= 1'b0;
      pending <= '0;
    end else begin
      launch <= start;
      if (launch) begin
        request <= !request;
      end
      pending <= (start ? '0 : pending) | clear;
    end
  end

  // bus settles a cycle before the request toggles
  always_ff @(posedge clk) begin
    if (start) begin
      data <= pending;
    end
  end

endmodule
