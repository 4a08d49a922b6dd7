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
  logic                            push;
  logic [1:0]                      write_pointer;
  logic [1:0]                      read_pointer;
  logic [2:0]                      count;
  logic [2:0]                      reserved;
  logic                            output_load;
  logic                            pop;
  logic                            output_clk;
  logic                            no_match;

  // RESERVATION
  // Every lookup and read-back beat holds an entry from its issue or claim
  // until it leaves the FIFO, or until the compare finds no match.
  assign no_match = report_valid & ~report_match;

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + 3'(lookup_issue) + 3'(readback_claim) - 3'(pop) - 3'(no_match);
  end

  assign space = reserved != 3'(DEPTH);

  // STORAGE
  // An entry is written for every lookup and the pointer moves only on a match,
  // which keeps the compare result out of the clock-gate enables.
  assign write = report_valid | readback_write;
  assign push = (report_valid & report_match) | readback_write;

  always_comb begin
    if (report_valid)
      write_beat = {1'b1, report_rules, 1'b0, report_data};
    else
      write_beat = {readback_last, 88'd0, 1'b1, readback_data};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    lma_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i])
      stored <= write_beat;

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push != pop)
        count <= push ? count + 3'd1 : count - 3'd1;
    end
  end

  // OUTPUT SLICE
  // m_axis_tready goes straight into the load enable of the output registers:
  // a registered copy would come a cycle late, and the slice could not hold a
  // beat that did not move while offering a new one to a sink that was ready.
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign pop = output_load & (count != 3'd0);

  lma_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    {m_axis_tlast, m_axis_tuser, m_axis_tdata} <= entry[read_pointer];

  always_ff @(posedge clk)
    m_axis_tvalid <= port_enable & (~output_load | (count != 3'd0));

  assign empty = (count == 3'd0) & ~m_axis_tvalid;

endmodule
