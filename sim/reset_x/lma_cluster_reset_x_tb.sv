// Four-state reset check of the cluster's control outputs from power-up.
module lma_cluster_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 0.909ns;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  // Edges are counted from the first one, which samples rst_n low. The ports are
  // gated by the pin itself, so they are low from that edge until the logic leaves
  // reset, two edges after the first that samples rst_n high.
  localparam int RELEASE_EDGE = RESET_CYCLES + 1;
  localparam int LEAVE_EDGE = RELEASE_EDGE + 2;
  localparam int LAST_EDGE = LEAVE_EDGE + IDLE_CYCLES;

  // DUT PORTS
  // Data inputs stay X while their valid is low.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0]  s_axis_tkeep = 'x;
  logic [18:0] s_axis_tuser = 'x;
  logic        s_axis_tlast = 1'bx;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [3:0]  s_axis_lane_ready;
  logic [63:0] m_axis_tdata;
  logic [88:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  lma_cluster dut (.*);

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
               edges < LEAVE_EDGE ? "in reset" : "out of reset", name, value, rule);
  endtask

  task automatic known(input string name, input logic value);
    if ($isunknown(value))
      report(name, value, "must be known");
  endtask

  task automatic low(input string name, input logic value);
    if (value !== 1'b0)
      report(name, value, "must be low in reset");
  endtask

  task automatic high(input string name, input logic value);
    if (value !== 1'b1)
      report(name, value, "must be high in the first cycle out of reset");
  endtask

  always @(negedge clk) begin
    if (edges >= 1 && edges <= LAST_EDGE) begin
      samples++;
      known("s_axis_tready", s_axis_tready);
      for (int k = 0; k < 4; k++)
        known($sformatf("s_axis_lane_ready[%0d]", k), s_axis_lane_ready[k]);
      known("m_axis_tvalid", m_axis_tvalid);

      // The last flag is loaded once the reset reaches the report stage, so it is
      // only held to be known with the valid or out of reset.
      if (m_axis_tvalid !== 1'b0 || edges >= LEAVE_EDGE)
        known("m_axis_tlast", m_axis_tlast);

      if (edges < LEAVE_EDGE) begin
        low("s_axis_tready", s_axis_tready);
        for (int k = 0; k < 4; k++)
          low($sformatf("s_axis_lane_ready[%0d]", k), s_axis_lane_ready[k]);
        low("m_axis_tvalid", m_axis_tvalid);
      end

      if (edges == LEAVE_EDGE) begin
        high("s_axis_tready", s_axis_tready);
        for (int k = 0; k < 4; k++)
          high($sformatf("s_axis_lane_ready[%0d]", k), s_axis_lane_ready[k]);
      end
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
      $display("xcheck lma_cluster: PASS (%0d cycles, reset held %0d cycles)", samples, RESET_CYCLES);
    end else begin
      if (faults > REPORT_LIMIT)
        $display("xcheck: %0d more faults not shown", faults - REPORT_LIMIT);
      $display("xcheck lma_cluster: FAIL (%0d faults in %0d cycles)", faults, samples);
      $error("xcheck lma_cluster failed");
    end
    $finish;
  end

endmodule
