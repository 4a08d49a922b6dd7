// Scoreboard that collects probe results and retires groups in position order.
module lma_lane_scoreboard
  import lma_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,

  input  logic                                     accept,
  input  logic [5:0]                               group_pending,
  input  logic                                     group_drain,
  input  logic [TAP_BITS-1:0]                      group_tap,
  input  logic [4:0]                               group_older_length,
  input  logic [4:0]                               group_newer_length,
  input  logic [15:0]                              group_older_flow,
  input  logic [15:0]                              group_newer_flow,
  input  logic [15:0]                              group_older_offset,
  input  logic [15:0]                              group_newer_offset,
  output logic [$clog2(SLOTS)-1:0]                 allocate_slot,
  output logic                                     full,

  input  logic [BANKS-1:0]                         result_valid,
  input  logic [BANKS-1:0][$clog2(SLOTS)-1:0]      result_slot,
  input  logic [BANKS-1:0][5:0]                    result_mask,
  input  logic [BANKS-1:0][1:0]                    result_hits,

  input  logic [WINDOW_BYTES*8-1:0]                store_data,
  input  logic [TAP_BITS-1:0]                      tap_count,
  input  logic [1:0]                               tap_step,

  output logic                                     offer_valid,
  output logic                                     offer_drain,
  output logic [15:0]                              offer_flow,
  output logic [15:0]                              offer_offset,
  output logic [1:0]                               offer_class,
  output logic [1:0]                               offer_hits,
  output logic [CONTEXT_BYTES*8-1:0]               offer_context,
  output logic [4:0]                               offer_length,
  input  logic                                     take
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int UNITS = 6;

  // A retiring group lies at most two bytes below the tap for each group that
  // can follow it: the other slots, the steer and hash registers and the
  // window's newest advance.
  localparam int LAG_MAX = 2 * (SLOTS + 2);

  if (LAG_MAX > TAP) begin : gen_lag_check
    $error("%0d slots let the tap run %0d bytes ahead, past the %0d-byte context store", SLOTS, LAG_MAX, TAP);
  end

  // SLOT STATE
  logic [SLOTS-1:0]                busy_q;
  logic [SLOTS-1:0]                drain_q;
  logic [SLOTS-1:0][UNITS-1:0]     pending_q;
  logic [SLOTS-1:0][UNITS-1:0][1:0] hits_q;
  logic [SLOT_BITS-1:0]            allocate_pointer_q;
  logic [SLOT_BITS-1:0]            retire_pointer_q;
  logic [SLOT_BITS:0]              count_q;
  logic [UNITS-1:0]                emitted_q;

  // SLOT DATA
  logic [TAP_BITS-1:0]              slot_tap [SLOTS];
  logic [4:0]                       slot_older_length [SLOTS];
  logic [4:0]                       slot_newer_length [SLOTS];
  logic [15:0]                      slot_older_flow [SLOTS];
  logic [15:0]                      slot_newer_flow [SLOTS];
  logic [15:0]                      slot_older_offset [SLOTS];
  logic [15:0]                      slot_newer_offset [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic                           slot_clock;
    logic                           slot_enable;
    logic [TAP_BITS-1:0]            tap_q;
    logic [4:0]                     older_length_q;
    logic [4:0]                     newer_length_q;
    logic [15:0]                    older_flow_q;
    logic [15:0]                    newer_flow_q;
    logic [15:0]                    older_offset_q;
    logic [15:0]                    newer_offset_q;

    assign slot_enable = (accept && (allocate_pointer_q == SLOT_BITS'(s))) || !reset_n;

    lma_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      tap_q <= group_tap;
      older_length_q <= group_older_length;
      newer_length_q <= group_newer_length;
      older_flow_q <= group_older_flow;
      newer_flow_q <= group_newer_flow;
      older_offset_q <= group_older_offset;
      newer_offset_q <= group_newer_offset;
    end

    assign slot_tap[s] = tap_q;
    assign slot_older_length[s] = older_length_q;
    assign slot_newer_length[s] = newer_length_q;
    assign slot_older_flow[s] = older_flow_q;
    assign slot_newer_flow[s] = newer_flow_q;
    assign slot_older_offset[s] = older_offset_q;
    assign slot_newer_offset[s] = newer_offset_q;
  end

  assign allocate_slot = allocate_pointer_q;
  assign full = (count_q == (SLOT_BITS + 1)'(SLOTS));

  // RESULTS
  logic [SLOTS-1:0][UNITS-1:0]      arrived;
  logic [SLOTS-1:0][UNITS-1:0][1:0] arrived_hits;

  always_comb begin
    arrived = '0;
    arrived_hits = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (result_valid[b] && (result_slot[b] == SLOT_BITS'(s))) begin
          for (int u = 0; u < UNITS; u++) begin
            if (result_mask[b][u]) begin
              arrived[s][u] = 1'b1;
              arrived_hits[s][u] = arrived_hits[s][u] | result_hits[b];
            end
          end
        end
      end
    end
  end

  // RETIRE
  // A group without hits retires in one cycle. Otherwise each hit leaves as
  // one candidate, in unit order, and the group retires with its last one.
  logic [UNITS-1:0][1:0] head_hits;
  logic [UNITS-1:0]      head_hit_units;
  logic [UNITS-1:0]      remaining;
  logic [UNITS-1:0]      chosen;
  logic                  head_ready;
  logic                  head_drain;
  logic                  emit;
  logic                  retire;

  logic [TAP_BITS-1:0]            head_tap;
  logic [4:0]                     head_older_length;
  logic [4:0]                     head_newer_length;
  logic [15:0]                    head_older_flow;
  logic [15:0]                    head_newer_flow;
  logic [15:0]                    head_older_offset;
  logic [15:0]                    head_newer_offset;
  logic                           head_busy;
  logic [UNITS-1:0]               head_pending;

  // HEAD SLOT
  always_comb begin
    head_hits = '0;
    head_drain = 1'b0;
    head_busy = 1'b0;
    head_pending = '0;
    head_tap = '0;
    head_older_length = '0;
    head_newer_length = '0;
    head_older_flow = '0;
    head_newer_flow = '0;
    head_older_offset = '0;
    head_newer_offset = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (retire_pointer_q == SLOT_BITS'(s)) begin
        head_hits = hits_q[s];
        head_drain = drain_q[s];
        head_busy = busy_q[s];
        head_pending = pending_q[s];
        head_tap = slot_tap[s];
        head_older_length = slot_older_length[s];
        head_newer_length = slot_newer_length[s];
        head_older_flow = slot_older_flow[s];
        head_newer_flow = slot_newer_flow[s];
        head_older_offset = slot_older_offset[s];
        head_newer_offset = slot_newer_offset[s];
      end
    end
  end

  assign head_ready = head_busy && (head_pending == '0);

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      head_hit_units[u] = (head_hits[u] != 2'b00);
    end
  end

  assign remaining = head_hit_units & ~emitted_q;
  assign chosen = remaining & ~(remaining - 1'b1);
  assign offer_valid = head_ready && (head_drain || (remaining != '0));
  assign emit = offer_valid && take;
  assign retire = head_ready && (head_drain ? take : ((remaining == '0) || (take && ((remaining & ~chosen) == '0))));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= '0;
      drain_q <= '0;
      pending_q <= '0;
      hits_q <= '0;
      allocate_pointer_q <= '0;
      retire_pointer_q <= '0;
      count_q <= '0;
      emitted_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && (allocate_pointer_q == SLOT_BITS'(s))) begin
          busy_q[s] <= 1'b1;
          drain_q[s] <= group_drain;
          pending_q[s] <= group_pending;
          hits_q[s] <= '0;
        end else begin
          if (retire && (retire_pointer_q == SLOT_BITS'(s))) begin
            busy_q[s] <= 1'b0;
          end
          pending_q[s] <= pending_q[s] & ~arrived[s];
          hits_q[s] <= hits_q[s] | arrived_hits[s];
        end
      end
      if (accept) begin
        allocate_pointer_q <= (allocate_pointer_q == SLOT_BITS'(SLOTS - 1)) ? '0 : allocate_pointer_q + 1'b1;
      end
      if (retire) begin
        retire_pointer_q <= (retire_pointer_q == SLOT_BITS'(SLOTS - 1)) ? '0 : retire_pointer_q + 1'b1;
        emitted_q <= '0;
      end else if (emit) begin
        emitted_q <= emitted_q | chosen;
      end
      count_q <= count_q + (SLOT_BITS + 1)'(accept) - (SLOT_BITS + 1)'(retire);
    end
  end

  // CANDIDATE FIELDS
  logic newer;

  assign newer = (chosen[5:3] != 3'b000);
  assign offer_drain = head_drain;

  always_comb begin
    offer_hits = 2'b00;
    for (int u = 0; u < UNITS; u++) begin
      if (chosen[u]) begin
        offer_hits = offer_hits | head_hits[u];
      end
    end
  end

  assign offer_class = (chosen[2] || chosen[5]) ? CLASS_8 : ((chosen[1] || chosen[4]) ? CLASS_6 : CLASS_4);
  assign offer_flow = newer ? head_newer_flow : head_older_flow;
  assign offer_offset = newer ? head_newer_offset : head_older_offset;
  assign offer_length = newer ? head_newer_length : head_older_length;

  // CONTEXT READ
  // The head's positions have sunk below the tap by the advances since they were
  // hashed. That lag is kept in a register, with the head's tap count, so the read
  // starts from registers and not from the slot multiplexer and a subtraction.
  logic [SLOT_BITS-1:0]      next_pointer;
  logic [TAP_BITS-1:0]       head_tap_next;
  logic [TAP_BITS-1:0]       head_tap_q;
  logic [TAP_BITS-1:0]       lag;
  logic [WINDOW_BYTES*8-1:0] context_shifted;
  logic [(CONTEXT_BYTES+1)*8-1:0] context_pair;

  assign next_pointer = retire ? ((retire_pointer_q == SLOT_BITS'(SLOTS - 1)) ? '0 : retire_pointer_q + 1'b1)
                               : retire_pointer_q;
  assign head_tap_next = (accept && (allocate_pointer_q == next_pointer)) ? group_tap : slot_tap[next_pointer];

  always_ff @(posedge clk) begin
    head_tap_q <= head_tap_next;
    lag <= tap_count + TAP_BITS'(tap_step) - head_tap_next;
  end

  assign context_shifted = store_data << {lag, 3'b000};
  assign context_pair = context_shifted[8*TAP +: (CONTEXT_BYTES+1)*8];
  assign offer_context = newer ? context_pair[(CONTEXT_BYTES+1)*8-1:8] : context_pair[CONTEXT_BYTES*8-1:0];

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

  slot_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!accept || !full));
  context_lag : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!retire || (lag <= TAP_BITS'(LAG_MAX))));
  head_tap_copy : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!head_busy || ((head_tap_q == head_tap) && (lag == tap_count - head_tap))));
  slot_reuse : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!accept || ((busy_q & (SLOTS'(1) << allocate_pointer_q)) == '0)));

endmodule
