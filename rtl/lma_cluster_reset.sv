// Reset stages of the cluster and the gate on its ready and valid outputs.
module lma_cluster_reset (
  input  logic clk,
  input  logic rst_n,
  output logic lane_reset_n,   // stage 2, stage 3 is inside each lane
  output logic reset,          // stage 3, active high
  output logic port_enable     // next value of the ready and valid outputs may be high
);

  logic pin_reset_n;

  // STAGES
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
    lane_reset_n <= pin_reset_n;
    reset <= ~lane_reset_n;
  end

  // The pin itself takes the outputs low at the first edge that samples it low,
  // and stage 2 holds them low until the edge at which stage 3 releases the logic.
  assign port_enable = rst_n & lane_reset_n;

endmodule
