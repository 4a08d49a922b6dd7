// Scan shift check of the lane netlist: every chain must return its input.
module lma_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam realtime PERIOD = 2ns;
  localparam int COMPARE_BITS = 512;
  localparam int REPORT_LIMIT = 5;

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > length)
        length = LENGTH[chain];
    return length;
  endfunction

  localparam int EDGES = longest() + COMPARE_BITS;

  // DUT PORTS
  // Functional inputs are held low and the reset asserted, so that nothing but
  // the shift moves the flops.
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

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

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // Each chain gets its own 16-bit LFSR. Bit k of history is the value that
  // edge k + 1 shifted in.
  logic [15:0] lfsr [CHAINS];
  bit history [CHAINS][EDGES];
  int edges = 0;

  initial
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h3b5d);

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges < EDGES)
        history[chain][edges] = lfsr[chain][0];
      scan_in[chain] <= lfsr[chain][0];
      lfsr[chain] <= {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0);
    end
  end

  // CHECKS
  // After edge e the last flop of a chain of length L holds the bit of edge
  // e - L + 1, complemented when the chain inverts.
  int wrong [CHAINS];
  int compared [CHAINS];

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LENGTH[chain] && compared[chain] < COMPARE_BITS) begin
        logic expected;
        expected = history[chain][edges - LENGTH[chain]] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORT_LIMIT)
            $display("scan: chain %0d edge %0d: scan_out[%0d] = %b, expected %b",
                     chain, edges, chain, scan_out[chain], expected);
        end
      end
    end
  end

  initial begin
    automatic int failed = 0;
    wait (edges == EDGES + 1);
    @(posedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == COMPARE_BITS) begin
        $display("scan chain %0d: PASS (%0d flops, %s, %0d bits compared)", chain,
                 LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        failed++;
        $display("scan chain %0d: FAIL (%0d flops, %s, %0d of %0d bits wrong)", chain,
                 LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting",
                 wrong[chain], compared[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan lma_lane: PASS (%0d chains)", CHAINS);
    end else begin
      $display("scan lma_lane: FAIL (%0d of %0d chains)", failed, CHAINS);
      $error("scan lma_lane failed");
    end
    $finish;
  end

endmodule
