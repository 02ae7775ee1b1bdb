module dword_packer (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [1023:0] beat_data,
  input  logic          beat_end,
  input  logic          second_half,
  input  logic          blank,
  input  logic          take_first,
  input  logic          take_second,
  output logic          area_ready,
  output logic [1023:0] half_data
);

  logic [1:0]    slot_valid;
  logic [1:0]    slot_end;
  logic [1023:0] slot_data [2];
  logic [1:0]    slot_clk;
  logic          head;
  logic [4:0]    offset;
  logic          padded;

  logic          head_valid;
  logic          head_end;
  logic          next_valid;
  logic          next_end;
  logic [5:0]    second_reach;
  logic          free_head;
  logic          head_after;
  logic [1:0]    valid_after;
  logic          write;
  logic          write_slot;
  logic [4095:0] ring_twice;
  logic [1023:0] window;
  logic [31:0]   beyond;
  logic [31:0]   keep;

  assign head_valid = slot_valid[head];
  assign head_end = slot_end[head];
  assign next_valid = slot_valid[!head];
  assign next_end = slot_end[!head];

  // a flit starts only when both halves can follow back to back, and its
  // area spans at most the two slots and the beat waiting in the skid buffer
  assign area_ready = head_valid && (head_end || (next_valid && (offset <= 5'd5 || next_end || beat_valid)));

  // read window, 32 dwords from the read position
  assign ring_twice = {slot_data[1], slot_data[0], slot_data[1], slot_data[0]};
  assign window = ring_twice[32*{head, offset} +: 1024];

  // dwords past the end of an ended beat, and past dword 26 of half 1, are zero
  assign beyond[0] = 1'b0;

  for (genvar i = 1; i < 32; i++) begin : g_beyond
    assign beyond[i] = offset >= 5'(32 - i);
  end

  for (genvar i = 0; i < 32; i++) begin : g_keep
    assign keep[i] = !blank && !padded && !(head_end && beyond[i]) && !(second_half && i >= 27);
  end

  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign half_data[32*i +: 32] = keep[i] ? window[32*i +: 32] : 32'd0;
  end

  // consumption
  assign second_reach = {1'b0, offset} + 6'd27;
  assign free_head = take_first || (take_second && !padded && second_reach[5]);
  assign head_after = head ^ free_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
      offset <= '0;
      padded <= 1'b0;
    end else begin
      head <= head_after;
      if (take_first) begin
        offset <= head_end ? 5'd0 : offset;
        padded <= head_end;
      end else if (take_second) begin
        if (!padded) begin
          offset <= (head_end && second_reach[5]) ? 5'd0 : second_reach[4:0];
        end
        padded <= 1'b0;
      end
    end
  end

  // refill from the skid buffer into whichever slot is free after this cycle
  always_comb begin
    valid_after = slot_valid;
    if (free_head) begin
      valid_after[head] = 1'b0;
    end
  end

  assign beat_ready = !(valid_after[0] && valid_after[1]);
  assign write = beat_valid && beat_ready;
  assign write_slot = valid_after[head_after] ? !head_after : head_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_after;
      if (write) begin
        slot_valid[write_slot] <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [1023:0] data;
    logic          last;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write && write_slot == 1'(s)),
      .test_enable (scan_en),
      .gclk        (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      data <= beat_data;
      last <= beat_end;
    end

    assign slot_data[s] = data;
    assign slot_end[s] = last;
  end

endmodule
