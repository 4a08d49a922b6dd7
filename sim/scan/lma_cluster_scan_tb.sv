// Scan shift check of the cluster netlist: every chain, through the lanes too, must return its input.
module lma_cluster_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam string DESIGN = "lma_cluster";
  localparam int COMPARE_BITS = 256;

  `include "scan_shift.svh"

  // DUT
  // No beat is offered and the report stream is never taken.
  lma_cluster dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_tdata      (64'h0),
    .s_axis_tkeep      (8'h0),
    .s_axis_tuser      (19'h0),
    .s_axis_tlast      (1'b0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tready     (),
    .s_axis_lane_ready (),
    .m_axis_tdata      (),
    .m_axis_tuser      (),
    .m_axis_tlast      (),
    .m_axis_tvalid     (),
    .m_axis_tready     (1'b0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
