// Distributor that steers data beats into the lane FIFOs and feeds each lane's in_ port.
module lma_cluster_distributor
  import lma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // HEAD BEAT
  input  logic                  head_valid,
  input  logic [63:0]           head_data,
  input  logic [2:0]            head_bytes,
  input  logic [15:0]           head_flow,
  input  logic [1:0]            head_lane,
  input  logic                  head_mark,
  input  logic                  head_last,
  input  logic                  stop,          // a configuration packet is in progress
  output logic                  head_take,
  output logic [LANES-1:0][3:0] fifo_count,

  // DRAIN MARKERS
  input  logic                  drain_request,

  // LANE PORTS
  output logic [LANES-1:0]        in_valid,
  output logic [LANES-1:0][15:0]  in_data,
  output logic [LANES-1:0][1:0]   in_count,
  output logic [LANES-1:0]        in_first,
  output logic [LANES-1:0]        in_last,
  output logic [LANES-1:0][15:0]  in_flow,
  output logic [LANES-1:0]        in_drain,
  input  logic [LANES-1:0]        in_credit
);

  logic [LANES-1:0] write;
  logic [LANES-1:0] full;

  // STEERING
  always_comb begin
    for (int k = 0; k < LANES; k++)
      full[k] = fifo_count[k] == 4'(BEAT_FIFO_DEPTH);
  end

  assign head_take = head_valid & ~head_mark & ~stop & ~full[head_lane];

  always_comb begin
    for (int k = 0; k < LANES; k++)
      write[k] = head_take & (head_lane == 2'(k));
  end

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    lma_cluster_unpack u_unpack (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write         (write[k]),
      .write_data    (head_data),
      .write_bytes   (head_bytes),
      .write_last    (head_last),
      .write_flow    (head_flow),
      .fifo_count    (fifo_count[k]),
      .drain_request (drain_request),
      .in_valid      (in_valid[k]),
      .in_data       (in_data[k]),
      .in_count      (in_count[k]),
      .in_first      (in_first[k]),
      .in_last       (in_last[k]),
      .in_flow       (in_flow[k]),
      .in_drain      (in_drain[k]),
      .in_credit     (in_credit[k])
    );
  end

endmodule
