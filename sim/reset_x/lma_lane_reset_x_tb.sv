// Four-state reset check of the lane's control outputs from power-up.
module lma_lane_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 0.909ns;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  // Edges are counted from the first one, which samples rst_n low. The lane has one
  // reset stage of its own, so its registers are in reset from the second edge, and
  // leave it at the first edge that samples rst_n high.
  localparam int ENTER_EDGE = 2;
  localparam int LEAVE_EDGE = RESET_CYCLES + 1;
  localparam int LAST_EDGE = LEAVE_EDGE + IDLE_CYCLES;

  // DUT PORTS
  // Data inputs stay X while their valid is low.
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [3:0]    scan_in = '0;
  logic [3:0]    scan_out;
  logic          in_valid = 1'b0;
  logic [15:0]   in_data = 'x;
  logic [1:0]    in_count = 'x;
  logic          in_first = 1'bx;
  logic          in_last = 1'bx;
  logic [15:0]   in_flow = 'x;
  logic          in_drain = 1'bx;
  logic          in_credit;
  logic          cand_valid;
  logic [15:0]   cand_flow;
  logic [15:0]   cand_offset;
  logic [1:0]    cand_class;
  logic [1:0]    cand_hits;
  logic [127:0]  cand_context;
  logic [4:0]    cand_length;
  logic          cand_drain;
  logic          cand_credit = 1'b0;
  logic          cfg_valid = 1'b0;
  logic          cfg_write = 1'bx;
  logic [2:0]    cfg_bank = 'x;
  logic [7:0]    cfg_word = 'x;
  logic [63:0]   cfg_wdata = 'x;
  logic          cfg_rvalid;
  logic [63:0]   cfg_rdata;

  lma_lane dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // CHECKS
  int edges = 0;
  int samples = 0;
  int faults = 0;

  always @(posedge clk) edges <= edges + 1;

  task automatic report(input string name, input logic value, input string rule);
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("xcheck: edge %0d (%s): %s = %b, %s", edges,
               edges <= LEAVE_EDGE ? "in reset" : "out of reset", name, value, rule);
  endtask

  task automatic check(input string name, input logic value);
    if (edges <= LEAVE_EDGE && value !== 1'b0)
      report(name, value, "must be low in reset");
    else if ($isunknown(value))
      report(name, value, "must be known");
  endtask

  always @(negedge clk) begin
    if (edges >= ENTER_EDGE && edges <= LAST_EDGE) begin
      samples++;
      check("in_credit", in_credit);
      check("cand_valid", cand_valid);
      check("cand_drain", cand_drain);
      check("cfg_rvalid", cfg_rvalid);
    end
  end

  // STIMULUS
  initial begin
    wait (edges == RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    wait (edges == LAST_EDGE);
    @(negedge clk);
    #(PERIOD / 4);
    if (faults == 0) begin
      $display("xcheck lma_lane: PASS (%0d cycles, reset held %0d cycles)", samples, RESET_CYCLES);
    end else begin
      if (faults > REPORT_LIMIT)
        $display("xcheck: %0d more faults not shown", faults - REPORT_LIMIT);
      $display("xcheck lma_lane: FAIL (%0d faults in %0d cycles)", faults, samples);
      $error("xcheck lma_lane failed");
    end
    $finish;
  end

endmodule
