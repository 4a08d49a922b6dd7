// Lane partition: scans one byte stream against its eight Bloom banks.
module lma_lane
  import lma_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  input  logic                       in_valid,
  input  logic [15:0]                in_data,
  input  logic [1:0]                 in_count,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [15:0]                in_flow,
  input  logic                       in_drain,
  output logic                       in_credit,

  output logic                       cand_valid,
  output logic [15:0]                cand_flow,
  output logic [15:0]                cand_offset,
  output logic [1:0]                 cand_class,
  output logic [1:0]                 cand_hits,
  output logic [127:0]               cand_context,
  output logic [4:0]                 cand_length,
  output logic                       cand_drain,
  input  logic                       cand_credit,

  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [2:0]                 cfg_bank,
  input  logic [7:0]                 cfg_word,
  input  logic [63:0]                cfg_wdata,
  output logic                       cfg_rvalid,
  output logic [63:0]                cfg_rdata
);

  localparam int SLOTS = SCOREBOARD_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SPAN_BITS = (CONTEXT_BYTES + 1) * 8;

  // SCAN
  // The chains are stitched after placement, so the ends are tied off here.
  assign scan_out = 4'b0000;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT
  logic        head_valid;
  logic [15:0] head_data;
  logic [1:0]  head_count;
  logic        head_first;
  logic        head_last;
  logic [15:0] head_flow;
  logic        head_drain;
  logic        head_pop;

  lma_lane_input u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_count   (in_count),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_flow    (in_flow),
    .in_drain   (in_drain),
    .in_credit  (in_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_count (head_count),
    .head_first (head_first),
    .head_last  (head_last),
    .head_flow  (head_flow),
    .head_drain (head_drain),
    .head_pop   (head_pop)
  );

  // WINDOW
  logic                     stall;
  logic                     drain_returned;
  logic [SPAN_BITS-1:0]     window_data;
  logic [CONTEXT_BYTES:0]   window_real;
  logic [CONTEXT_BYTES:0]   window_first;
  logic [CONTEXT_BYTES:0]   window_last;
  logic [15:0]              window_older_flow;
  logic [15:0]              window_newer_flow;
  logic                     window_older_new;
  logic                     window_newer_new;
  logic                     window_drain;
  logic [WINDOW_BYTES*8-1:0] window_store;
  logic [TAP_BITS-1:0]      window_tap;
  logic [1:0]               window_tap_step;

  lma_lane_window u_window (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_count     (head_count),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_flow      (head_flow),
    .head_drain     (head_drain),
    .head_pop       (head_pop),
    .drain_returned (drain_returned),
    .window_data    (window_data),
    .window_real    (window_real),
    .window_first   (window_first),
    .window_last    (window_last),
    .store_data     (window_store),
    .tap_count      (window_tap),
    .tap_step       (window_tap_step),
    .older_flow     (window_older_flow),
    .newer_flow     (window_newer_flow),
    .older_new      (window_older_new),
    .newer_new      (window_newer_new),
    .drain_group    (window_drain)
  );

  // HASH
  logic [5:0]           hash_valid;
  logic [5:0][22:0]     hash_value;
  logic                 hash_advance;
  logic [TAP_BITS-1:0]  hash_tap;
  logic [4:0]           hash_older_length;
  logic [4:0]           hash_newer_length;
  logic [15:0]          hash_older_flow;
  logic [15:0]          hash_newer_flow;
  logic [15:0]          hash_older_offset;
  logic [15:0]          hash_newer_offset;
  logic                 hash_drain;

  lma_lane_hash u_hash (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .stall             (stall),
    .window_data       (window_data),
    .window_real       (window_real),
    .window_first      (window_first),
    .window_last       (window_last),
    .window_older_flow (window_older_flow),
    .window_newer_flow (window_newer_flow),
    .window_older_new  (window_older_new),
    .window_newer_new  (window_newer_new),
    .window_drain      (window_drain),
    .window_tap        (window_tap),
    .unit_valid        (hash_valid),
    .unit_hash         (hash_value),
    .group_advance     (hash_advance),
    .group_tap         (hash_tap),
    .older_length      (hash_older_length),
    .newer_length      (hash_newer_length),
    .older_flow        (hash_older_flow),
    .newer_flow        (hash_newer_flow),
    .older_offset      (hash_older_offset),
    .newer_offset      (hash_newer_offset),
    .group_drain       (hash_drain)
  );

  // STEER
  logic [BANKS-1:0][FREE_BITS-1:0] queue_free;
  logic                            slots_full;
  logic                            accept;
  logic [BANKS-1:0][5:0]           steer_target;
  logic [BANKS-1:0][2:0]           steer_count;
  logic [5:0][2:0]                 steer_rank;
  logic [5:0][7:0]                 steer_word;
  logic [5:0][5:0]                 steer_mask;
  logic [5:0][11:0]                steer_index;
  logic [5:0]                      steer_pending;
  logic [TAP_BITS-1:0]             steer_tap;
  logic [4:0]                      steer_older_length;
  logic [4:0]                      steer_newer_length;
  logic [15:0]                     steer_older_flow;
  logic [15:0]                     steer_newer_flow;
  logic [15:0]                     steer_older_offset;
  logic [15:0]                     steer_newer_offset;
  logic                            steer_drain;

  lma_lane_steer u_steer (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .hash_valid        (hash_valid),
    .hash_value        (hash_value),
    .hash_advance      (hash_advance),
    .hash_tap          (hash_tap),
    .hash_older_length (hash_older_length),
    .hash_newer_length (hash_newer_length),
    .hash_older_flow   (hash_older_flow),
    .hash_newer_flow   (hash_newer_flow),
    .hash_older_offset (hash_older_offset),
    .hash_newer_offset (hash_newer_offset),
    .hash_drain        (hash_drain),
    .queue_free        (queue_free),
    .slots_full        (slots_full),
    .stall             (stall),
    .accept            (accept),
    .target            (steer_target),
    .bank_count        (steer_count),
    .rank              (steer_rank),
    .word              (steer_word),
    .mask              (steer_mask),
    .index             (steer_index),
    .pending           (steer_pending),
    .group_tap         (steer_tap),
    .older_length      (steer_older_length),
    .newer_length      (steer_newer_length),
    .older_flow        (steer_older_flow),
    .newer_flow        (steer_newer_flow),
    .older_offset      (steer_older_offset),
    .newer_offset      (steer_newer_offset),
    .group_drain       (steer_drain)
  );

  // CONFIGURATION PORT
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [2:0]  cfg_bank_q;
  logic [7:0]  cfg_word_q;
  logic [63:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_bank_q <= cfg_bank;
    cfg_word_q <= cfg_word;
    cfg_wdata_q <= cfg_wdata;
  end

  // BANKS
  logic [SLOT_BITS-1:0]                allocate_slot;
  logic [BANKS-1:0]                    result_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]     result_slot;
  logic [BANKS-1:0][5:0]               result_mask;
  logic [BANKS-1:0][1:0]               result_hits;
  logic [BANKS-1:0]                    read_valid;
  logic [BANKS-1:0][63:0]              read_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic                 head_valid_b;
    logic [7:0]           head_word_b;
    logic [5:0]           head_mask_b;
    logic [11:0]          head_index_b;
    logic [SLOT_BITS-1:0] head_slot_b;
    logic                 pop_b;

    lma_lane_queue #(
      .SLOT_BITS (SLOT_BITS)
    ) u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .accept     (accept),
      .target     (steer_target[b]),
      .count      (steer_count[b]),
      .rank       (steer_rank),
      .word       (steer_word),
      .mask       (steer_mask),
      .index      (steer_index),
      .slot       (allocate_slot),
      .free       (queue_free[b]),
      .head_valid (head_valid_b),
      .head_word  (head_word_b),
      .head_mask  (head_mask_b),
      .head_index (head_index_b),
      .head_slot  (head_slot_b),
      .pop        (pop_b)
    );

    lma_lane_bank #(
      .SLOT_BITS (SLOT_BITS)
    ) u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .head_valid   (head_valid_b),
      .head_word    (head_word_b),
      .head_mask    (head_mask_b),
      .head_index   (head_index_b),
      .head_slot    (head_slot_b),
      .pop          (pop_b),
      .cfg_select   (cfg_valid_q && (cfg_bank_q == 3'(b))),
      .cfg_write    (cfg_write_q),
      .cfg_word     (cfg_word_q),
      .cfg_wdata    (cfg_wdata_q),
      .result_valid (result_valid[b]),
      .result_slot  (result_slot[b]),
      .result_mask  (result_mask[b]),
      .result_hits  (result_hits[b]),
      .read_valid   (read_valid[b]),
      .read_data    (read_data[b])
    );
  end

  // READ-BACK
  logic [63:0] read_merged;

  always_comb begin
    read_merged = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_valid[b]) begin
        read_merged = read_merged | read_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= (read_valid != '0);
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_merged;
  end

  // SCOREBOARD
  logic                           offer_valid;
  logic                           offer_drain;
  logic [15:0]                    offer_flow;
  logic [15:0]                    offer_offset;
  logic [1:0]                     offer_class;
  logic [1:0]                     offer_hits;
  logic [CONTEXT_BYTES*8-1:0]     offer_context;
  logic [4:0]                     offer_length;
  logic                           take;

  lma_lane_scoreboard #(
    .SLOTS (SLOTS)
  ) u_scoreboard (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .accept             (accept),
    .group_pending      (steer_pending),
    .group_drain        (steer_drain),
    .group_tap          (steer_tap),
    .group_older_length (steer_older_length),
    .group_newer_length (steer_newer_length),
    .group_older_flow   (steer_older_flow),
    .group_newer_flow   (steer_newer_flow),
    .group_older_offset (steer_older_offset),
    .group_newer_offset (steer_newer_offset),
    .allocate_slot      (allocate_slot),
    .full               (slots_full),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_mask        (result_mask),
    .result_hits        (result_hits),
    .store_data         (window_store),
    .tap_count          (window_tap),
    .tap_step           (window_tap_step),
    .offer_valid        (offer_valid),
    .offer_drain        (offer_drain),
    .offer_flow         (offer_flow),
    .offer_offset       (offer_offset),
    .offer_class        (offer_class),
    .offer_hits         (offer_hits),
    .offer_context      (offer_context),
    .offer_length       (offer_length),
    .take               (take)
  );

  // OUTPUT
  lma_lane_output u_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .offer_valid    (offer_valid),
    .offer_drain    (offer_drain),
    .offer_flow     (offer_flow),
    .offer_offset   (offer_offset),
    .offer_class    (offer_class),
    .offer_hits     (offer_hits),
    .offer_context  (offer_context),
    .offer_length   (offer_length),
    .take           (take),
    .drain_returned (drain_returned),
    .cand_valid     (cand_valid),
    .cand_flow      (cand_flow),
    .cand_offset    (cand_offset),
    .cand_class     (cand_class),
    .cand_hits      (cand_hits),
    .cand_context   (cand_context),
    .cand_length    (cand_length),
    .cand_drain     (cand_drain),
    .cand_credit    (cand_credit)
  );

endmodule
