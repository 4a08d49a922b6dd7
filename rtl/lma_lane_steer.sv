// Probe merging, bank histogram and the stall of the window and hash stages.
module lma_lane_steer
  import lma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic [5:0]                           hash_valid,
  input  logic [5:0][22:0]                     hash_value,
  input  logic                                 hash_advance,
  input  logic [TAP_BITS-1:0]                   hash_tap,
  input  logic [4:0]                           hash_older_length,
  input  logic [4:0]                           hash_newer_length,
  input  logic [15:0]                          hash_older_flow,
  input  logic [15:0]                          hash_newer_flow,
  input  logic [15:0]                          hash_older_offset,
  input  logic [15:0]                          hash_newer_offset,
  input  logic                                 hash_drain,

  input  logic [BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] queue_free,
  input  logic                                 slots_full,
  output logic                                 stall,
  output logic                                 accept,

  output logic [BANKS-1:0][5:0]                target,
  output logic [BANKS-1:0][2:0]                bank_count,
  output logic [5:0][2:0]                      rank,
  output logic [5:0][7:0]                      word,
  output logic [5:0][5:0]                      mask,
  output logic [5:0][11:0]                     index,
  output logic [5:0]                           pending,
  output logic [TAP_BITS-1:0]                   group_tap,
  output logic [4:0]                           older_length,
  output logic [4:0]                           newer_length,
  output logic [15:0]                          older_flow,
  output logic [15:0]                          newer_flow,
  output logic [15:0]                          older_offset,
  output logic [15:0]                          newer_offset,
  output logic                                 group_drain
);

  localparam int UNITS = 6;

  // MERGE
  // Probes with the same bank, word and bit indices share one queue entry,
  // led by the lowest unit of the set. Probes that share only the bank and
  // word read the word once each, so that an entry needs one bit test.
  logic [UNITS-1:0][UNITS-1:0] same;
  logic [UNITS-1:0]            leader;
  logic [UNITS-1:0][2:0]       rank_next;
  logic [BANKS-1:0][UNITS-1:0] target_next;
  logic [BANKS-1:0][2:0]       bank_count_next;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      for (int v = 0; v < UNITS; v++) begin
        same[u][v] = hash_valid[u] && hash_valid[v] && (hash_value[u] == hash_value[v]);
      end
    end

    for (int u = 0; u < UNITS; u++) begin
      leader[u] = hash_valid[u];
      for (int v = 0; v < u; v++) begin
        if (same[v][u]) begin
          leader[u] = 1'b0;
        end
      end
    end

    for (int u = 0; u < UNITS; u++) begin
      rank_next[u] = 3'd0;
      for (int v = 0; v < u; v++) begin
        if (leader[v] && (hash_value[v][2:0] == hash_value[u][2:0])) begin
          rank_next[u] = rank_next[u] + 3'd1;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_count_next[b] = 3'd0;
      for (int u = 0; u < UNITS; u++) begin
        target_next[b][u] = leader[u] && (hash_value[u][2:0] == 3'(b));
        bank_count_next[b] = bank_count_next[b] + 3'(target_next[b][u]);
      end
    end
  end

  // STALL
  // Only registered state is used here, so the stall reaches the stage
  // clock gates within the cycle.
  logic need_slot_q;
  logic queue_short;

  always_comb begin
    queue_short = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if ($clog2(QUEUE_DEPTH+1)'(bank_count[b]) > queue_free[b]) begin
        queue_short = 1'b1;
      end
    end
  end

  // A group takes a slot whenever it advanced the tap, even without probes, so
  // that the scoreboard limits how far the tap runs ahead of the oldest hit.
  assign stall = queue_short || (need_slot_q && slots_full);
  assign accept = need_slot_q && !stall;

  // STAGE REGISTERS
  logic stage_clock;
  logic stage_enable;

  assign stage_enable = !stall || !reset_n;

  lma_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!reset_n) begin
      target <= '0;
      bank_count <= '0;
      pending <= '0;
      group_drain <= 1'b0;
      need_slot_q <= 1'b0;
    end else begin
      target <= target_next;
      bank_count <= bank_count_next;
      pending <= hash_valid;
      group_drain <= hash_drain;
      need_slot_q <= hash_advance || hash_drain;
    end
  end

  always_ff @(posedge stage_clock) begin
    for (int u = 0; u < UNITS; u++) begin
      rank[u] <= rank_next[u];
      word[u] <= hash_value[u][10:3];
      mask[u] <= same[u];
      index[u] <= hash_value[u][22:11];
    end
    group_tap <= hash_tap;
    older_length <= hash_older_length;
    newer_length <= hash_newer_length;
    older_flow <= hash_older_flow;
    newer_flow <= hash_newer_flow;
    older_offset <= hash_older_offset;
    newer_offset <= hash_newer_offset;
  end

endmodule
