module apb_regs #(
  parameter int MAX_LANES = 16
) (
  input  logic        apb_gclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        lane_gclk,
  input  logic        lane_rst,
  input  logic        apb_rst_in_lane,
  output logic [4:0]  lane_width,
  output logic        lane_width_valid,
  output logic [11:0] skp_interval,
  input  logic [4:0]  active_width,

  input  logic        flit_gclk,
  input  logic        flit_rst,
  input  logic        apb_rst_in_flit,
  output logic [15:0] replay_timeout,
  input  logic        replay_active,
  input  logic        seq_error,
  input  logic        acknak_error
);

  localparam logic [7:0] LINK_WIDTH_OFFSET = 8'h00;
  localparam logic [7:0] SKP_INTERVAL_OFFSET = 8'h04;
  localparam logic [7:0] REPLAY_TIMEOUT_OFFSET = 8'h08;
  localparam logic [7:0] STATUS_OFFSET = 8'h0C;

  localparam logic [4:0] LINK_WIDTH_RESET = 5'(MAX_LANES);
  localparam logic [11:0] SKP_INTERVAL_RESET = 12'd256;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd4096;

  logic [4:0]  link_width_reg;
  logic [11:0] skp_interval_reg;
  logic [15:0] replay_timeout_reg;
  logic [4:0]  status_active_width;
  logic [2:0]  status_flit;

  logic        access;
  logic        width_in_range;
  logic        skp_in_range;
  logic        timeout_in_range;
  logic        write_allowed;
  logic        offset_known;
  logic        slave_error;
  logic [31:0] read_value;
  logic        write_accepted;
  logic        lane_update;
  logic        flit_update;

  logic        lane_request;
  logic        lane_acknowledge;
  logic        lane_load;
  logic        lane_resend;
  logic [16:0] lane_data;
  logic        flit_request;
  logic        flit_acknowledge;
  logic        flit_load;
  logic        flit_resend;
  logic [15:0] flit_data;

  logic        lane_status_request;
  logic        lane_status_acknowledge;
  logic        lane_status_load;
  logic [4:0]  lane_status_data;
  logic        flit_status_request;
  logic        flit_status_acknowledge;
  logic        flit_status_load;
  logic [2:0]  flit_status_data;

  // access decode
  // a transfer held through reset is decoded at the edge that raises pready
  assign access = apb_psel && (!apb_penable || !apb_pready);

  assign width_in_range = (apb_pwdata == 32'd1 || apb_pwdata == 32'd2 || apb_pwdata == 32'd4 ||
                           apb_pwdata == 32'd8 || apb_pwdata == 32'd16) && apb_pwdata <= 32'(MAX_LANES);
  assign skp_in_range = apb_pwdata >= 32'd16 && apb_pwdata <= 32'd4095;
  assign timeout_in_range = apb_pwdata >= 32'd16 && apb_pwdata <= 32'd65535;

  always_comb begin
    offset_known = 1'b1;
    write_allowed = 1'b0;
    read_value = '0;
    case (apb_paddr)
      LINK_WIDTH_OFFSET: begin
        write_allowed = width_in_range;
        read_value[4:0] = link_width_reg;
      end
      SKP_INTERVAL_OFFSET: begin
        write_allowed = skp_in_range;
        read_value[11:0] = skp_interval_reg;
      end
      REPLAY_TIMEOUT_OFFSET: begin
        write_allowed = timeout_in_range;
        read_value[15:0] = replay_timeout_reg;
      end
      STATUS_OFFSET: begin
        read_value[4:0] = status_active_width;
        read_value[10:8] = status_flit;
      end
      default: begin
        offset_known = 1'b0;
      end
    endcase
  end

  assign slave_error = !offset_known || (apb_pwrite && !write_allowed);
  assign write_accepted = access && apb_pwrite && !slave_error;
  assign lane_update = write_accepted && (apb_paddr == LINK_WIDTH_OFFSET || apb_paddr == SKP_INTERVAL_OFFSET);
  assign flit_update = write_accepted && apb_paddr == REPLAY_TIMEOUT_OFFSET;

  // response and registers
  always_ff @(posedge apb_gclk) begin
    if (apb_rst) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      link_width_reg <= LINK_WIDTH_RESET;
      skp_interval_reg <= SKP_INTERVAL_RESET;
      replay_timeout_reg <= REPLAY_TIMEOUT_RESET;
    end else begin
      apb_pready <= 1'b1;
      apb_prdata <= (access && !apb_pwrite && offset_known) ? read_value : '0;
      apb_pslverr <= access && slave_error;
      if (write_accepted && apb_paddr == LINK_WIDTH_OFFSET) begin
        link_width_reg <= apb_pwdata[4:0];
      end
      if (write_accepted && apb_paddr == SKP_INTERVAL_OFFSET) begin
        skp_interval_reg <= apb_pwdata[11:0];
      end
      if (write_accepted && apb_paddr == REPLAY_TIMEOUT_OFFSET) begin
        replay_timeout_reg <= apb_pwdata[15:0];
      end
    end
  end

  // configuration to the lane domain
  config_sender #(
    .WIDTH (17)
  ) u_lane_sender (
    .clk            (apb_gclk),
    .rst            (apb_rst),
    .update         (lane_update),
    .configuration  ({skp_interval_reg, link_width_reg}),
    .resend_request (lane_resend),
    .acknowledge    (lane_acknowledge),
    .request        (lane_request),
    .data           (lane_data)
  );

  config_receiver u_lane_receiver (
    .clk            (lane_gclk),
    .rst            (lane_rst),
    .apb_rst        (apb_rst_in_lane),
    .request        (lane_request),
    .acknowledge    (lane_acknowledge),
    .load           (lane_load),
    .resend_request (lane_resend)
  );

  // width is applied once per lane reset, the interval at every transfer
  always_ff @(posedge lane_gclk) begin
    if (lane_rst) begin
      lane_width <= LINK_WIDTH_RESET;
      skp_interval <= SKP_INTERVAL_RESET;
    end else if (lane_load) begin
      skp_interval <= lane_data[16:5];
      if (!lane_width_valid) begin
        lane_width <= lane_data[4:0];
      end
    end
  end

  assign lane_width_valid = !lane_resend;

  // configuration to the flit domain
  config_sender #(
    .WIDTH (16)
  ) u_flit_sender (
    .clk            (apb_gclk),
    .rst            (apb_rst),
    .update         (flit_update),
    .configuration  (replay_timeout_reg),
    .resend_request (flit_resend),
    .acknowledge    (flit_acknowledge),
    .request        (flit_request),
    .data           (flit_data)
  );

  config_receiver u_flit_receiver (
    .clk            (flit_gclk),
    .rst            (flit_rst),
    .apb_rst        (apb_rst_in_flit),
    .request        (flit_request),
    .acknowledge    (flit_acknowledge),
    .load           (flit_load),
    .resend_request (flit_resend)
  );

  always_ff @(posedge flit_gclk) begin
    if (flit_rst) begin
      replay_timeout <= REPLAY_TIMEOUT_RESET;
    end else if (flit_load) begin
      replay_timeout <= flit_data;
    end
  end

  // status from the lane and flit domains
  status_sender #(
    .WIDTH (5)
  ) u_lane_status_sender (
    .clk         (lane_gclk),
    .rst         (apb_rst_in_lane),
    .status      (active_width),
    .acknowledge (lane_status_acknowledge),
    .request     (lane_status_request),
    .data        (lane_status_data)
  );

  status_receiver u_lane_status_receiver (
    .clk         (apb_gclk),
    .rst         (apb_rst),
    .request     (lane_status_request),
    .acknowledge (lane_status_acknowledge),
    .load        (lane_status_load)
  );

  status_sender #(
    .WIDTH (3)
  ) u_flit_status_sender (
    .clk         (flit_gclk),
    .rst         (apb_rst_in_flit),
    .status      ({acknak_error, seq_error, replay_active}),
    .acknowledge (flit_status_acknowledge),
    .request     (flit_status_request),
    .data        (flit_status_data)
  );

  status_receiver u_flit_status_receiver (
    .clk         (apb_gclk),
    .rst         (apb_rst),
    .request     (flit_status_request),
    .acknowledge (flit_status_acknowledge),
    .load        (flit_status_load)
  );

  always_ff @(posedge apb_gclk) begin
    if (apb_rst) begin
      status_active_width <= '0;
      status_flit <= '0;
    end else begin
      if (lane_status_load) begin
        status_active_width <= lane_status_data;
      end
      if (flit_status_load) begin
        status_flit <= flit_status_data;
      end
    end
  end

endmodule
