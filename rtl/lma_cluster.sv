// Top of the matcher cluster: four lanes around the distributor, arbiter and verify spine.
module lma_cluster
  import lma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic [18:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [3:0]  s_axis_lane_ready,

  // REPORT STREAM
  output logic [63:0] m_axis_tdata,
  output logic [88:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // SCAN
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESET
  logic lane_reset_n;
  logic reset;
  logic port_enable;

  // HEAD BEAT
  logic                  head_valid;
  logic [63:0]           head_data;
  logic [2:0]            head_bytes;
  logic [15:0]           head_flow;
  logic [1:0]            head_lane;
  logic                  head_mark;
  logic                  head_last;
  logic                  data_take;
  logic                  config_take;
  logic [LANES-1:0][3:0] fifo_count;

  // LANE PORTS
  logic [LANES-1:0]         in_valid;
  logic [LANES-1:0][15:0]   in_data;
  logic [LANES-1:0][1:0]    in_count;
  logic [LANES-1:0]         in_first;
  logic [LANES-1:0]         in_last;
  logic [LANES-1:0][15:0]   in_flow;
  logic [LANES-1:0]         in_drain;
  logic [LANES-1:0]         in_credit;
  logic [LANES-1:0]         cand_valid;
  logic [LANES-1:0][15:0]   cand_flow;
  logic [LANES-1:0][15:0]   cand_offset;
  logic [LANES-1:0][1:0]    cand_class;
  logic [LANES-1:0][1:0]    cand_hits;
  logic [LANES-1:0][127:0]  cand_context;
  logic [LANES-1:0][4:0]    cand_length;
  logic [LANES-1:0]         cand_drain;
  logic [LANES-1:0]         cand_credit;
  logic [LANES-1:0]         cfg_valid;
  logic [LANES-1:0]         cfg_write;
  logic [LANES-1:0][2:0]    cfg_bank;
  logic [LANES-1:0][7:0]    cfg_word;
  logic [LANES-1:0][63:0]   cfg_wdata;
  logic [LANES-1:0]         cfg_rvalid;
  logic [LANES-1:0][63:0]   cfg_rdata;
  logic [LANES-1:0][3:0]    lane_scan_out;
  logic [3:0]               cluster_scan_in_unused;

  // CANDIDATES
  logic [LANES-1:0]         buffer_valid;
  logic [LANES-1:0][15:0]   buffer_flow;
  logic [LANES-1:0][15:0]   buffer_offset;
  logic [LANES-1:0][1:0]    buffer_class;
  logic [LANES-1:0][1:0]    buffer_hits;
  logic [LANES-1:0][127:0]  buffer_context;
  logic [LANES-1:0][4:0]    buffer_length;
  logic [LANES-1:0]         buffer_pop;
  logic [LANES-1:0]         arriving;
  logic [LANES-1:0]         drained;

  // BARRIER
  logic config_busy;
  logic drain_request;
  logic drain_clear;
  logic pipeline_empty;

  // LOOKUP
  logic         report_space;
  logic         arbiter_busy;
  logic         lookup_valid;
  logic         lookup_second;
  logic         lookup_choice;
  logic [1:0]   lookup_lane;
  logic [15:0]  lookup_flow;
  logic [15:0]  lookup_offset;
  logic [1:0]   lookup_class;
  logic [127:0] lookup_context;
  logic [4:0]   lookup_length;
  logic [1:0][1:0][3:0][7:0] lookup_part;
  logic [1:0][7:0] seed;
  logic         verify_busy;

  // TABLE ACCESS
  logic                   table_read;
  logic                   table_write_bytes;
  logic                   table_write_meta;
  logic                   table_half;
  logic [1:0]             table_way;
  logic [7:0]             table_set;
  logic [127:0]           table_data;
  logic [1:0][3:0][127:0] bytes_read;
  logic [1:0][63:0]       meta_read;

  // REPORTS
  logic        report_valid;
  logic        report_match;
  logic [63:0] report_data;
  logic [87:0] report_rules;
  logic        readback_claim;
  logic        readback_write;
  logic [63:0] readback_data;
  logic        readback_last;
  logic [2:0]  report_reserved;
  logic        report_empty;

  // RESET STAGES
  lma_cluster_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_reset_n (lane_reset_n),
    .reset        (reset),
    .port_enable  (port_enable)
  );

  // INPUT SLICE
  lma_cluster_input u_input (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .port_enable       (port_enable),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_lane_ready (s_axis_lane_ready),
    .fifo_count        (fifo_count),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_bytes        (head_bytes),
    .head_flow         (head_flow),
    .head_lane         (head_lane),
    .head_mark         (head_mark),
    .head_last         (head_last),
    .head_take         (data_take | config_take)
  );

  // DISTRIBUTOR
  lma_cluster_distributor u_distributor (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_bytes    (head_bytes),
    .head_flow     (head_flow),
    .head_lane     (head_lane),
    .head_mark     (head_mark),
    .head_last     (head_last),
    .stop          (config_busy),
    .head_take     (data_take),
    .fifo_count    (fifo_count),
    .drain_request (drain_request),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_flow       (in_flow),
    .in_drain      (in_drain),
    .in_credit     (in_credit)
  );

  // CONFIGURATION
  assign pipeline_empty = ~(|buffer_valid) & ~arbiter_busy & ~verify_busy;

  lma_cluster_config u_config (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_mark         (head_mark),
    .head_last         (head_last),
    .head_take         (config_take),
    .busy              (config_busy),
    .drain_request     (drain_request),
    .drained           (drained),
    .pipeline_empty    (pipeline_empty),
    .drain_clear       (drain_clear),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_bank          (cfg_bank),
    .cfg_word          (cfg_word),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .table_read        (table_read),
    .table_write_bytes (table_write_bytes),
    .table_write_meta  (table_write_meta),
    .table_half        (table_half),
    .table_way         (table_way),
    .table_set         (table_set),
    .table_data        (table_data),
    .bytes_read        (bytes_read),
    .meta_read         (meta_read),
    .seed              (seed),
    .readback_claim    (readback_claim),
    .readback_write    (readback_write),
    .readback_data     (readback_data),
    .readback_last     (readback_last),
    .readback_reserved (report_reserved)
  );

  // LANES AND CANDIDATE BUFFERS
  assign cluster_scan_in_unused = scan_in[19:16];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    lma_cluster_candidate u_candidate (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .cand_valid   (cand_valid[k]),
      .cand_flow    (cand_flow[k]),
      .cand_offset  (cand_offset[k]),
      .cand_class   (cand_class[k]),
      .cand_hits    (cand_hits[k]),
      .cand_context (cand_context[k]),
      .cand_length  (cand_length[k]),
      .cand_drain   (cand_drain[k]),
      .cand_credit  (cand_credit[k]),
      .head_valid   (buffer_valid[k]),
      .head_flow    (buffer_flow[k]),
      .head_offset  (buffer_offset[k]),
      .head_class   (buffer_class[k]),
      .head_hits    (buffer_hits[k]),
      .head_context (buffer_context[k]),
      .head_length  (buffer_length[k]),
      .pop          (buffer_pop[k]),
      .arriving     (arriving[k]),
      .drained      (drained[k]),
      .drain_clear  (drain_clear)
    );
  end

  lma_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (lane_scan_out[0]),
    .in_valid     (in_valid[0]),
    .in_data      (in_data[0]),
    .in_count     (in_count[0]),
    .in_first     (in_first[0]),
    .in_last      (in_last[0]),
    .in_flow      (in_flow[0]),
    .in_drain     (in_drain[0]),
    .in_credit    (in_credit[0]),
    .cand_valid   (cand_valid[0]),
    .cand_flow    (cand_flow[0]),
    .cand_offset  (cand_offset[0]),
    .cand_class   (cand_class[0]),
    .cand_hits    (cand_hits[0]),
    .cand_context (cand_context[0]),
    .cand_length  (cand_length[0]),
    .cand_drain   (cand_drain[0]),
    .cand_credit  (cand_credit[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_bank     (cfg_bank[0]),
    .cfg_word     (cfg_word[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[0])
  );

  lma_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (lane_scan_out[1]),
    .in_valid     (in_valid[1]),
    .in_data      (in_data[1]),
    .in_count     (in_count[1]),
    .in_first     (in_first[1]),
    .in_last      (in_last[1]),
    .in_flow      (in_flow[1]),
    .in_drain     (in_drain[1]),
    .in_credit    (in_credit[1]),
    .cand_valid   (cand_valid[1]),
    .cand_flow    (cand_flow[1]),
    .cand_offset  (cand_offset[1]),
    .cand_class   (cand_class[1]),
    .cand_hits    (cand_hits[1]),
    .cand_context (cand_context[1]),
    .cand_length  (cand_length[1]),
    .cand_drain   (cand_drain[1]),
    .cand_credit  (cand_credit[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_bank     (cfg_bank[1]),
    .cfg_word     (cfg_word[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[1])
  );

  lma_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (lane_scan_out[2]),
    .in_valid     (in_valid[2]),
    .in_data      (in_data[2]),
    .in_count     (in_count[2]),
    .in_first     (in_first[2]),
    .in_last      (in_last[2]),
    .in_flow      (in_flow[2]),
    .in_drain     (in_drain[2]),
    .in_credit    (in_credit[2]),
    .cand_valid   (cand_valid[2]),
    .cand_flow    (cand_flow[2]),
    .cand_offset  (cand_offset[2]),
    .cand_class   (cand_class[2]),
    .cand_hits    (cand_hits[2]),
    .cand_context (cand_context[2]),
    .cand_length  (cand_length[2]),
    .cand_drain   (cand_drain[2]),
    .cand_credit  (cand_credit[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_bank     (cfg_bank[2]),
    .cfg_word     (cfg_word[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[2])
  );

  lma_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (lane_scan_out[3]),
    .in_valid     (in_valid[3]),
    .in_data      (in_data[3]),
    .in_count     (in_count[3]),
    .in_first     (in_first[3]),
    .in_last      (in_last[3]),
    .in_flow      (in_flow[3]),
    .in_drain     (in_drain[3]),
    .in_credit    (in_credit[3]),
    .cand_valid   (cand_valid[3]),
    .cand_flow    (cand_flow[3]),
    .cand_offset  (cand_offset[3]),
    .cand_class   (cand_class[3]),
    .cand_hits    (cand_hits[3]),
    .cand_context (cand_context[3]),
    .cand_length  (cand_length[3]),
    .cand_drain   (cand_drain[3]),
    .cand_credit  (cand_credit[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_bank     (cfg_bank[3]),
    .cfg_word     (cfg_word[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[3])
  );

  // ARBITER
  lma_cluster_arbiter u_arbiter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .head_valid      (buffer_valid),
    .head_flow       (buffer_flow),
    .head_offset     (buffer_offset),
    .head_class      (buffer_class),
    .head_hits       (buffer_hits),
    .head_context    (buffer_context),
    .head_length     (buffer_length),
    .pop             (buffer_pop),
    .space           (report_space),
    .seed            (seed),
    .lookup_valid    (lookup_valid),
    .busy            (arbiter_busy),
    .lookup_second   (lookup_second),
    .lookup_choice   (lookup_choice),
    .lookup_lane     (lookup_lane),
    .lookup_flow     (lookup_flow),
    .lookup_offset   (lookup_offset),
    .lookup_class    (lookup_class),
    .lookup_context  (lookup_context),
    .lookup_length   (lookup_length),
    .lookup_part     (lookup_part)
  );

  // VERIFY
  lma_cluster_verify u_verify (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_second     (lookup_second),
    .lookup_choice     (lookup_choice),
    .lookup_lane       (lookup_lane),
    .lookup_flow       (lookup_flow),
    .lookup_offset     (lookup_offset),
    .lookup_class      (lookup_class),
    .lookup_context    (lookup_context),
    .lookup_length     (lookup_length),
    .lookup_part       (lookup_part),
    .table_read        (table_read),
    .table_write_bytes (table_write_bytes),
    .table_write_meta  (table_write_meta),
    .table_half        (table_half),
    .table_way         (table_way),
    .table_set         (table_set),
    .table_data        (table_data),
    .bytes_read        (bytes_read),
    .meta_read         (meta_read),
    .report_valid      (report_valid),
    .report_match      (report_match),
    .report_data       (report_data),
    .report_rules      (report_rules),
    .busy              (verify_busy)
  );

  // REPORT OUTPUT
  lma_cluster_report u_report (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .lookup_issue    (lookup_valid),
    .report_valid    (report_valid),
    .report_match    (report_match),
    .report_data     (report_data),
    .report_rules    (report_rules),
    .space           (report_space),
    .readback_claim  (readback_claim),
    .readback_write  (readback_write),
    .readback_data   (readback_data),
    .readback_last   (readback_last),
    .reserved        (report_reserved),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .empty           (report_empty)
  );

  // SCAN
  // The lane chains pass straight through. The cluster's own four chains are
  // stitched in the layout database, so their outputs stay low here.
  assign scan_out[15:0]  = lane_scan_out;
  assign scan_out[19:16] = '0;

  // CHECKS
  // A candidate that arrives alone, meets an empty spine with no configuration
  // packet in progress, and then meets a ready sink has left every report beat on
  // m_axis within 8 cycles of its cycle at the lane port, so its path is empty
  // again in the ninth. A packet taken after the candidate does not hold it up:
  // the decoder waits for the path to empty. Counting from cycle 0 at the port:
  //   1  spine register
  //   2  candidate buffer head, arbiter, set hashes
  //   3  first lookup reads the tables
  //   4  read data registered, second lookup reads the tables
  //   5  first compare into the report write stage
  //   6  first beat falls through to the output register
  //   7  first beat leaves
  //   8  second beat leaves
  logic [LANES-1:0] port_candidate;
  logic             path_empty;
  logic             calm;

  assign port_candidate = cand_valid & ~cand_drain;
  assign path_empty = ~(|arriving) & pipeline_empty & report_empty;
  assign calm = (port_candidate == '0) & m_axis_tready;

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0)
    $past($onehot(port_candidate) & path_empty & ~config_busy, 9)
    & $past(calm, 8) & $past(calm, 7) & $past(calm, 6) & $past(calm, 5)
    & $past(calm, 4) & $past(calm, 3) & $past(calm, 2) & $past(calm, 1)
    |-> path_empty);

endmodule
