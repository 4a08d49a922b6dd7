// Bloom hashes, context length and position of the two newest tap positions.
module lma_lane_hash
  import lma_pkg::*;
  import lma_h3_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           stall,

  input  logic [(CONTEXT_BYTES+1)*8-1:0] window_data,
  input  logic [CONTEXT_BYTES:0]         window_real,
  input  logic [CONTEXT_BYTES:0]         window_first,
  input  logic [CONTEXT_BYTES:0]         window_last,
  input  logic [15:0]                    window_older_flow,
  input  logic [15:0]                    window_newer_flow,
  input  logic                           window_older_new,
  input  logic                           window_newer_new,
  input  logic                           window_drain,
  input  logic [TAP_BITS-1:0]            window_tap,

  output logic [5:0]                     unit_valid,
  output logic [5:0][22:0]               unit_hash,
  output logic                           group_advance,
  output logic [TAP_BITS-1:0]            group_tap,
  output logic [4:0]                     older_length,
  output logic [4:0]                     newer_length,
  output logic [15:0]                    older_flow,
  output logic [15:0]                    newer_flow,
  output logic [15:0]                    older_offset,
  output logic [15:0]                    newer_offset,
  output logic                           group_drain
);

  localparam int SPAN = CONTEXT_BYTES + 1;

  // CONTEXT LENGTH
  // A link joins a byte to the next newer one of the same segment.
  logic [SPAN-2:0] link;
  logic [4:0]      older_length_next;
  logic [4:0]      newer_length_next;

  always_comb begin
    logic older_run;
    logic newer_run;

    for (int j = 0; j < SPAN - 1; j++) begin
      link[j] = window_real[j+1] && !window_first[j+1] && !window_last[j];
    end

    older_length_next = 5'd1;
    newer_length_next = 5'd1;
    older_run = 1'b1;
    newer_run = 1'b1;
    for (int k = 0; k < CONTEXT_BYTES - 1; k++) begin
      older_run = older_run && link[k];
      newer_run = newer_run && link[k+1];
      older_length_next = older_length_next + 5'(older_run);
      newer_length_next = newer_length_next + 5'(newer_run);
    end
  end

  // UNITS
  // Units 0 to 2 are classes 4, 6 and 8 of the older position, units 3 to
  // 5 those of the newer one, which is also the candidate order.
  logic            hash_older;
  logic            hash_newer;
  logic [5:0]      unit_valid_next;
  logic [5:0][22:0] unit_hash_next;

  assign hash_older = window_older_new && window_real[0];
  assign hash_newer = window_newer_new && window_real[1];

  assign unit_valid_next[0] = hash_older && (older_length_next >= 5'd4);
  assign unit_valid_next[1] = hash_older && (older_length_next >= 5'd6);
  assign unit_valid_next[2] = hash_older && (older_length_next >= 5'd8);
  assign unit_valid_next[3] = hash_newer && (newer_length_next >= 5'd4);
  assign unit_valid_next[4] = hash_newer && (newer_length_next >= 5'd6);
  assign unit_valid_next[5] = hash_newer && (newer_length_next >= 5'd8);

  assign unit_hash_next[0] = bloom_hash4(window_data[31:0]);
  assign unit_hash_next[1] = bloom_hash6(window_data[47:0]);
  assign unit_hash_next[2] = bloom_hash8(window_data[63:0]);
  assign unit_hash_next[3] = bloom_hash4(window_data[39:8]);
  assign unit_hash_next[4] = bloom_hash6(window_data[55:8]);
  assign unit_hash_next[5] = bloom_hash8(window_data[71:8]);

  // OFFSETS
  logic [15:0] next_offset_q;
  logic [15:0] offset_plus_one;
  logic [15:0] offset_plus_two;
  logic [15:0] older_offset_next;
  logic [15:0] older_offset_after;
  logic [15:0] newer_offset_next;
  logic [15:0] newer_offset_after;

  assign offset_plus_one = next_offset_q + 16'd1;
  assign offset_plus_two = next_offset_q + 16'd2;

  always_comb begin
    older_offset_next = window_first[0] ? 16'd0 : next_offset_q;
    older_offset_after = window_first[0] ? 16'd1 : offset_plus_one;
    if (window_first[1]) begin
      newer_offset_next = 16'd0;
      newer_offset_after = 16'd1;
    end else if (hash_older) begin
      newer_offset_next = older_offset_after;
      newer_offset_after = window_first[0] ? 16'd2 : offset_plus_two;
    end else begin
      newer_offset_next = next_offset_q;
      newer_offset_after = offset_plus_one;
    end
  end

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
      unit_valid <= '0;
      group_advance <= 1'b0;
      group_drain <= 1'b0;
      next_offset_q <= '0;
    end else begin
      unit_valid <= unit_valid_next;
      group_advance <= window_older_new || window_newer_new;
      group_drain <= window_drain;
      if (hash_newer) begin
        next_offset_q <= newer_offset_after;
      end else if (hash_older) begin
        next_offset_q <= older_offset_after;
      end
    end
  end

  always_ff @(posedge stage_clock) begin
    unit_hash <= unit_hash_next;
    group_tap <= window_tap;
    older_length <= older_length_next;
    newer_length <= newer_length_next;
    older_flow <= window_older_flow;
    newer_flow <= window_newer_flow;
    older_offset <= older_offset_next;
    newer_offset <= newer_offset_next;
  end

endmodule
