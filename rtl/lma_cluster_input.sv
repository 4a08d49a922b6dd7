// Input register slice of the beat stream with its ready outputs.
module lma_cluster_input
  import lma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  port_enable,

  // STREAM PINS
  input  logic [63:0]           s_axis_tdata,
  input  logic [7:0]            s_axis_tkeep,
  input  logic [18:0]           s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  output logic [LANES-1:0]      s_axis_lane_ready,

  // LANE FIFO STATE
  input  logic [LANES-1:0][3:0] fifo_count,

  // HEAD BEAT
  output logic                  head_valid,
  output logic [63:0]           head_data,
  output logic [2:0]            head_bytes,   // byte count minus one
  output logic [15:0]           head_flow,
  output logic [1:0]            head_lane,
  output logic                  head_mark,
  output logic                  head_last,
  input  logic                  head_take
);

  localparam int BEAT_BITS = 92;

  logic                  pin_valid;
  logic [BEAT_BITS-1:0]  pin_beat;
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_beat;
  logic [BEAT_BITS-1:0]  head_beat;
  logic                  pin_load;
  logic                  pin_to_skid;
  logic                  pin_clk;
  logic                  skid_clk;
  logic [1:0]            held;
  logic [2:0]            held_worst;
  logic [7:0]            head_keep;
  logic [LANES-1:0][3:0] lane_occupancy;
  logic [LANES-1:0]      pin_lane;
  logic [LANES-1:0]      skid_lane;

  // PIN REGISTERS
  // The pin registers hold their beat only while the skid register is full, and
  // s_axis_tready is low then, so no beat can arrive on top of it.
  assign pin_load = ~(pin_valid & skid_valid);

  lma_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk)
    pin_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};

  // A beat that moves at the edge that first samples rst_n low is discarded here,
  // before the registered reset reaches the logic: port_enable is already low.
  always_ff @(posedge clk) begin
    if (reset)
      pin_valid <= 1'b0;
    else if (pin_load)
      pin_valid <= s_axis_tvalid & s_axis_tready & port_enable;
  end

  // SKID REGISTER
  assign pin_to_skid = pin_valid & ~skid_valid & ~head_take;

  lma_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pin_to_skid | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_beat <= pin_beat;

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= pin_to_skid | (skid_valid & ~head_take);
  end

  // HEAD
  assign head_valid = pin_valid | skid_valid;
  assign head_beat = skid_valid ? skid_beat : pin_beat;
  assign head_data = head_beat[63:0];
  assign head_keep = head_beat[71:64];
  assign head_last = head_beat[72];
  assign head_flow = head_beat[88:73];
  assign head_lane = head_beat[90:89];
  assign head_mark = head_beat[91];

  // Keep is contiguous from bit 0, so its top set bit gives the count.
  always_comb begin
    head_bytes = 3'd0;
    for (int i = 1; i < 8; i++)
      if (head_keep[i])
        head_bytes = 3'(i);
  end

  // READY
  // A beat may arrive at every edge while s_axis_tready is high, so the count
  // assumes one did, and the ready stays high while the head keeps moving.
  assign held = 2'(pin_valid) + 2'(skid_valid);
  assign held_worst = 3'(held) + 3'(s_axis_tready) - 3'(head_take);

  always_ff @(posedge clk)
    s_axis_tready <= port_enable & (held_worst <= 3'd1);

  // LANE READY
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pin_lane[k] = pin_valid & ~pin_beat[91] & (pin_beat[90:89] == 2'(k));
      skid_lane[k] = skid_valid & ~skid_beat[91] & (skid_beat[90:89] == 2'(k));
      lane_occupancy[k] = fifo_count[k] + 4'(pin_lane[k]) + 4'(skid_lane[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++)
      s_axis_lane_ready[k] <= port_enable
                              & (lane_occupancy[k] + 4'(s_axis_tready) <= 4'(BEAT_FIFO_DEPTH - LANE_READY_SLACK));
  end

endmodule
