// Scan shift check of the lane netlist: every chain must return its input.
module lma_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam string DESIGN = "lma_lane";
  localparam int COMPARE_BITS = 512;

  `include "scan_shift.svh"

  // DUT
  lma_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_data      (16'h0),
    .in_count     (2'd0),
    .in_first     (1'b0),
    .in_last      (1'b0),
    .in_flow      (16'h0),
    .in_drain     (1'b0),
    .in_credit    (),
    .cand_valid   (),
    .cand_flow    (),
    .cand_offset  (),
    .cand_class   (),
    .cand_hits    (),
    .cand_context (),
    .cand_length  (),
    .cand_drain   (),
    .cand_credit  (1'b0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_bank     (3'd0),
    .cfg_word     (8'd0),
    .cfg_wdata    (64'h0),
    .cfg_rvalid   (),
    .cfg_rdata    ()
  );

endmodule
