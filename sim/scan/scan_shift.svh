// Shift and compare for a scan testbench. The including module sets DESIGN and
// COMPARE_BITS, includes the generated chains.svh first and places its DUT on the
// signals declared here.
localparam realtime PERIOD = 2ns;
localparam int REPORT_LIMIT = 5;

function automatic int longest();
  int length = 0;
  foreach (LENGTH[chain])
    if (LENGTH[chain] > length)
      length = LENGTH[chain];
  return length;
endfunction

localparam int EDGES = longest() + COMPARE_BITS;

function automatic string polarity(int chain);
  return INVERT[chain] ? "inverting" : "not inverting";
endfunction

// SCAN PORTS
// Functional inputs are held quiet and the reset asserted, so that nothing but
// the shift moves the flops.
logic              clk = 1'b0;
logic              rst_n = 1'b0;
logic              scan_en = 1'b1;
logic [CHAINS-1:0] scan_in = '0;
logic [CHAINS-1:0] scan_out;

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
               LENGTH[chain], polarity(chain), compared[chain]);
    end else begin
      failed++;
      $display("scan chain %0d: FAIL (%0d flops, %s, %0d of %0d bits wrong)", chain,
               LENGTH[chain], polarity(chain), wrong[chain], compared[chain]);
    end
  end
  if (failed == 0) begin
    $display("scan %s: PASS (%0d chains)", DESIGN, CHAINS);
  end else begin
    $display("scan %s: FAIL (%0d of %0d chains)", DESIGN, failed, CHAINS);
    $error("scan %s failed", DESIGN);
  end
  $finish;
end
