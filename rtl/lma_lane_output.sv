// Candidate port registers and the candidate credit counter.
module lma_lane_output
  import lma_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        offer_valid,
  input  logic                        offer_drain,
  input  logic [15:0]                 offer_flow,
  input  logic [15:0]                 offer_offset,
  input  logic [1:0]                  offer_class,
  input  logic [1:0]                  offer_hits,
  input  logic [CONTEXT_BYTES*8-1:0]  offer_context,
  input  logic [4:0]                  offer_length,
  output logic                        take,
  output logic                        drain_returned,

  output logic                        cand_valid,
  output logic [15:0]                 cand_flow,
  output logic [15:0]                 cand_offset,
  output logic [1:0]                  cand_class,
  output logic [1:0]                  cand_hits,
  output logic [CONTEXT_BYTES*8-1:0]  cand_context,
  output logic [4:0]                  cand_length,
  output logic                        cand_drain,
  input  logic                        cand_credit
);

  localparam int CREDIT_BITS = $clog2(CAND_DEPTH + 1);

  // CREDITS
  logic                   credit_return_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   emit;

  assign take = (credit_q != '0);
  assign emit = offer_valid && take;
  assign drain_returned = emit && offer_drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= 1'b0;
      credit_q <= CREDIT_BITS'(CAND_DEPTH);
    end else begin
      credit_return_q <= cand_credit;
      credit_q <= credit_q + CREDIT_BITS'(credit_return_q) - CREDIT_BITS'(emit);
    end
  end

  // CONTEXT CUT
  logic [CONTEXT_BYTES*8-1:0] context_cut;

  always_comb begin
    for (int j = 0; j < CONTEXT_BYTES; j++) begin
      context_cut[8*j +: 8] = (5'(j) < offer_length) ? offer_context[8*j +: 8] : 8'h00;
    end
  end

  // PORT REGISTERS
  // A returned drain marker carries zeros in every other field.
  logic field_clock;
  logic field_enable;

  assign field_enable = emit || !reset_n;

  lma_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_drain <= 1'b0;
    end else begin
      cand_valid <= emit;
      cand_drain <= drain_returned;
    end
  end

  always_ff @(posedge field_clock) begin
    cand_flow <= offer_drain ? '0 : offer_flow;
    cand_offset <= offer_drain ? '0 : offer_offset;
    cand_class <= offer_drain ? '0 : offer_class;
    cand_hits <= offer_drain ? '0 : offer_hits;
    cand_context <= offer_drain ? '0 : context_cut;
    cand_length <= offer_drain ? '0 : offer_length;
  end

  // CHECKS
  // A scan shift loads every register, frozen ones too, so the state keeps no invariant
  // from the first shift cycle until the reset that must follow it, and the checks rest
  // in that time. The flag has no load but the checks.
  logic shifted_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      shifted_q <= 1'b0;
    else if (scan_en)
      shifted_q <= 1'b1;
  end

  credit_range : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) credit_q <= CREDIT_BITS'(CAND_DEPTH));

endmodule
