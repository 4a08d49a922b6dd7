// Report FIFO with its space reservation, and the register slice of the report stream.
module lma_cluster_report (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        port_enable,

  // LOOKUPS
  input  logic        lookup_issue,
  input  logic        report_valid,
  input  logic        report_match,
  input  logic [63:0] report_data,
  input  logic [87:0] report_rules,
  output logic        space,

  // READ-BACK
  input  logic        readback_claim,    // takes one entry of space
  input  logic        readback_write,
  input  logic [63:0] readback_data,
  input  logic        readback_last,
  output logic [2:0]  reserved,          // entries held by lookups and read-back

  // STREAM PINS
  output logic [63:0] m_axis_tdata,
  output logic [88:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int BEAT_BITS = 154;

  logic [DEPTH-1:0][BEAT_BITS-1:0] entry;
  logic [DEPTH-1:0]                entry_clk;
  logic [BEAT_BITS-1:0]            write_beat;
  logic                            write;
  logic [BEAT_BITS-1:0]            stage_beat;
  logic                            stage_valid;
  logic                            stage_push;    // the staged beat goes out
  logic                            stage_drop;    // the staged lookup found no match
  logic                            stage_clk;
  logic                            bypass;
  logic                            push;
  logic                            pop;
  logic                            leave;
  logic [1:0]                      write_pointer;
  logic [1:0]                      read_pointer;
  logic [1:0]                      read_next;
  logic [2:0]                      count;
  logic [2:0]                      count_next;
  logic [DEPTH:0]                  output_select; // one-hot: entry i, or the stage at DEPTH
  logic                            readback_claimed;
  logic                            readback_valid;
  logic [63:0]                     readback_beat;
  logic                            readback_final;
  logic                            readback_clk;
  logic [BEAT_BITS-1:0]            output_beat;
  logic                            output_load;

  // READ-BACK STAGE
  // Read-back comes from the decoder at the far end of the spine, so it is
  // registered here once more before it meets the compare results.
  lma_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_write | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_beat <= readback_data;
    readback_final <= readback_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_claimed <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      readback_claimed <= readback_claim;
      readback_valid <= readback_write;
    end
  end

  // WRITE STAGE
  // Compare results and read-back beats are registered before they reach the
  // reservation counter and the FIFO entries, because the compare sits across
  // the table from both. The stage is empty again after one cycle. Read-back
  // and compare results never meet here, since read-back only runs while the
  // lookups are stopped, so the local read-back flag makes the choice.
  assign write = report_valid | readback_valid;

  always_comb begin
    if (readback_valid)
      write_beat = {readback_final, 88'd0, 1'b1, readback_beat};
    else
      write_beat = {1'b1, report_rules, 1'b0, report_data};
  end

  lma_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage_beat <= write_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_push <= 1'b0;
      stage_drop <= 1'b0;
    end else begin
      stage_valid <= write;
      stage_push <= (report_valid & report_match) | readback_valid;
      stage_drop <= report_valid & ~report_match;
    end
  end

  // RESERVATION
  // Every lookup and read-back beat holds an entry from its issue or claim
  // until it leaves for the output register, or until the stage shows that
  // the compare found no match.
  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + 3'(lookup_issue) + 3'(readback_claimed) - 3'(leave) - 3'(stage_drop);
  end

  assign space = reserved != 3'(DEPTH);

  // STORAGE
  // The staged beat is written at the write pointer whenever it is valid, and
  // the pointer moves only when the beat did not fall through to the output.
  // This keeps m_axis_tready out of the entries' clock-gate enables.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    lma_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_push & (write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i])
      stored <= stage_beat;

    assign entry[i] = stored;
  end

  assign bypass = stage_push & (count == 3'd0) & output_load;
  assign push = stage_push & ~bypass;

  assign read_next = read_pointer + 2'(pop);
  assign count_next = count + 3'(push) - 3'(pop);

  // The output multiplexer's select is registered one-hot, since it fans out
  // to every bit of the beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      output_select <= (DEPTH + 1)'(1) << DEPTH;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      read_pointer <= read_next;
      count <= count_next;
      output_select <= (count_next != 3'd0) ? (DEPTH + 1)'(1) << read_next : (DEPTH + 1)'(1) << DEPTH;
    end
  end

  // OUTPUT SLICE
  // m_axis_tready goes straight into the load enable of the output registers:
  // a registered copy would come a cycle late, and the slice could not hold a
  // beat that did not move while offering a new one to a sink that was ready.
  // An empty FIFO lets the staged beat fall through, which keeps the write
  // stage out of the report latency.
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign pop = output_load & (count != 3'd0);
  assign leave = pop | bypass;

  always_comb begin
    output_beat = stage_beat & {BEAT_BITS{output_select[DEPTH]}};
    for (int i = 0; i < DEPTH; i++)
      output_beat = output_beat | (entry[i] & {BEAT_BITS{output_select[i]}});
  end

  // A load enable, not a clock gate: m_axis_tready arrives late from across the
  // spine, and a gate's enable would have to meet the earlier clock at the gate.
  always_ff @(posedge clk)
    if (leave | reset)
      {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= output_beat;

  always_ff @(posedge clk)
    m_axis_tvalid <= port_enable & (~output_load | (count != 3'd0) | stage_push);

  assign empty = (count == 3'd0) & ~stage_valid & ~m_axis_tvalid & ~readback_valid & ~readback_claimed;

  // CHECKS
  // A scan shift loads every register, frozen ones too, so the state keeps no invariant
  // from the first shift cycle until the reset that must follow it, and the checks rest
  // in that time. The flag has no load but the checks.
  logic shifted;

  always_ff @(posedge clk) begin
    if (reset)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  // The select is all zero only before the first reset.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) (output_select != '0)
    |-> output_select == ((count != 3'd0) ? (DEPTH + 1)'(1) << read_pointer : (DEPTH + 1)'(1) << DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) ~(push & (count == 3'(DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) ~(report_valid & readback_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) reserved <= 3'(DEPTH));

endmodule
