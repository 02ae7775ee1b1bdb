// bad input for tests/occ_tb.sv: this controller gives the capture pulses even when test_mode falls during the capture wait, so the bench must fail
module clock_controller #(
  parameter int WAIT_CYCLES = 16
) (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic arst_n,
  output logic gclk
);

  localparam int COUNT_WIDTH = $clog2(WAIT_CYCLES);

  typedef enum logic [2:0] {
    OFF,
    FUNCTIONAL_WAIT,
    FUNCTIONAL,
    LEAVING,
    CAPTURE_WAIT,
    CAPTURE
  } state_t;

  state_t                 state;
  logic [COUNT_WIDTH-1:0] count;
  logic                   fast_rst;
  logic                   test_mode_seen;
  logic                   scan_en_seen;
  logic                   shift_on_seen;
  logic                   scan_en_before;
  logic                   functional_ready;
  logic                   capture_request;
  logic                   gate_enable;
  logic                   fast_off;
  logic                   shift_on;
  logic                   shift_gate_enable;
  logic                   fast_gclk;
  logic                   shift_gclk;

  // The controller's own reset is not bypassed in test mode, and it acts only in functional mode. In
  // test mode a capture request is taken, and its two pulses given, whatever the domain reset holds.
  reset_synchronizer u_reset_sync (
    .clk       (fast_clk),
    .arst_n    (arst_n),
    .test_mode (1'b0),
    .rst       (fast_rst)
  );

  synchronizer #(
    .WIDTH (3)
  ) u_fast_sync (
    .clk (fast_clk),
    .d   ({test_mode, scan_en, shift_on}),
    .q   ({test_mode_seen, scan_en_seen, shift_on_seen})
  );

  assign functional_ready = !test_mode_seen && !shift_on_seen;
  assign capture_request = test_mode_seen && scan_en_before && !scan_en_seen;

  // fast side
  // A reset in functional mode leaves a running functional clock alone, so that the domain behind it
  // sees its own reset. Outside functional mode the reset does not act: a capture request is taken and
  // given its two pulses whatever the reset holds, and without a request every state leads to OFF.
  always_ff @(posedge fast_clk) begin
    scan_en_before <= scan_en_seen;
    if (fast_rst && functional_ready) begin
      count <= '0;
      state <= FUNCTIONAL;
      gate_enable <= 1'b1;
      fast_off <= 1'b0;
    end else begin
      case (state)
        FUNCTIONAL_WAIT: begin
          count <= count + 1'b1;
          if (!functional_ready) begin
            state <= OFF;
          end else if (count == COUNT_WIDTH'(WAIT_CYCLES - 1)) begin
            state <= FUNCTIONAL;
            gate_enable <= 1'b1;
            fast_off <= 1'b0;
          end
        end
        FUNCTIONAL: begin
          if (!functional_ready) begin
            state <= LEAVING;
            gate_enable <= 1'b0;
          end
        end
        LEAVING: begin
          state <= OFF;
          fast_off <= 1'b1;
        end
        CAPTURE_WAIT: begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(WAIT_CYCLES - 1)) begin
            state <= CAPTURE;
            gate_enable <= 1'b1;
            count <= '0;
          end
        end
        CAPTURE: begin
          count <= count + 1'b1;
          if (count == COUNT_WIDTH'(1)) begin
            state <= OFF;
            gate_enable <= 1'b0;
          end
        end
        // off, and the unused codes
        default: begin
          gate_enable <= 1'b0;
          fast_off <= 1'b1;
          count <= COUNT_WIDTH'(1);
          if (functional_ready) begin
            state <= FUNCTIONAL_WAIT;
          end else if (capture_request) begin
            state <= CAPTURE_WAIT;
          end else begin
            state <= OFF;
          end
        end
      endcase
    end
  end

  clock_controller_shift u_shift (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .fast_off  (fast_off),
    .shift_on  (shift_on)
  );

  assign shift_gate_enable = shift_on && scan_en;

  // gates and merge
  // neither gate takes scan_en as its test enable, because the fast gate must stay shut in shift mode
  clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (fast_gclk)
  );

  clock_gate u_shift_gate (
    .clk         (scan_clk),
    .enable      (shift_gate_enable),
    .test_enable (1'b0),
    .gclk        (shift_gclk)
  );

  clock_or u_clock_or (
    .clk_a (fast_gclk),
    .clk_b (shift_gclk),
    .clk   (gclk)
  );

endmodule
