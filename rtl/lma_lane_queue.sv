// Probe queue of one bank, taking up to six entries a cycle.
module lma_lane_queue
  import lma_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  input  logic                               accept,
  input  logic [5:0]                         target,
  input  logic [2:0]                         count,
  input  logic [5:0][2:0]                    rank,
  input  logic [5:0][7:0]                    word,
  input  logic [5:0][5:0]                    mask,
  input  logic [5:0][11:0]                   index,
  input  logic [SLOT_BITS-1:0]               slot,

  output logic [$clog2(QUEUE_DEPTH+1)-1:0]   free,
  output logic                               head_valid,
  output logic [7:0]                         head_word,
  output logic [5:0]                         head_mask,
  output logic [11:0]                        head_index,
  output logic [SLOT_BITS-1:0]               head_slot,
  input  logic                               pop
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FREE_BITS = $clog2(DEPTH + 1);
  localparam int UNITS = 6;
  localparam int DATA_WIDTH = 26;
  localparam int WIDTH = DATA_WIDTH + SLOT_BITS;

  logic [POINTER_BITS-1:0] head_pointer_q;
  logic [POINTER_BITS-1:0] tail_pointer_q;
  logic [FREE_BITS-1:0]    free_q;
  logic [WIDTH-1:0]        entry [DEPTH];

  // WRITE POSITIONS
  // The leader of rank r goes r entries past the tail.
  logic [UNITS-1:0][POINTER_BITS-1:0] position;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [POINTER_BITS:0] sum;

      sum = {1'b0, tail_pointer_q} + (POINTER_BITS + 1)'(rank[u]);
      if (sum >= (POINTER_BITS + 1)'(DEPTH)) begin
        sum = sum - (POINTER_BITS + 1)'(DEPTH);
      end
      position[u] = sum[POINTER_BITS-1:0];
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [UNITS-1:0] select;
    logic             entry_clock;
    logic             entry_enable;
    logic [DATA_WIDTH-1:0] entry_data;
    logic [WIDTH-1:0] entry_q;

    always_comb begin
      entry_data = '0;
      for (int u = 0; u < UNITS; u++) begin
        select[u] = accept && target[u] && (position[u] == POINTER_BITS'(e));
        if (select[u]) begin
          entry_data = entry_data | {index[u], mask[u], word[u]};
        end
      end
    end

    assign entry_enable = (select != '0) || !reset_n;

    lma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {slot, entry_data};
    end

    assign entry[e] = entry_q;
  end

  // POINTERS
  logic [POINTER_BITS:0] tail_sum;
  logic [2:0]            added;

  assign added = accept ? count : 3'd0;
  assign tail_sum = {1'b0, tail_pointer_q} + (POINTER_BITS + 1)'(added);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_pointer_q <= '0;
      tail_pointer_q <= '0;
      free_q <= FREE_BITS'(DEPTH);
    end else begin
      if (pop) begin
        head_pointer_q <= (head_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : head_pointer_q + 1'b1;
      end
      if (tail_sum >= (POINTER_BITS + 1)'(DEPTH)) begin
        tail_pointer_q <= POINTER_BITS'(tail_sum - (POINTER_BITS + 1)'(DEPTH));
      end else begin
        tail_pointer_q <= tail_sum[POINTER_BITS-1:0];
      end
      free_q <= free_q + FREE_BITS'(pop) - FREE_BITS'(added);
    end
  end

  // HEAD
  logic [WIDTH-1:0] head;

  assign head = entry[head_pointer_q];
  assign head_valid = (free_q != FREE_BITS'(DEPTH));
  assign head_word = head[7:0];
  assign head_mask = head[13:8];
  assign head_index = head[25:14];
  assign head_slot = head[WIDTH-1:DATA_WIDTH];
  assign free = free_q;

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

  queue_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!accept || (FREE_BITS'(count) <= free_q)));
  queue_underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!pop || head_valid));
  queue_target_count : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!accept || ($countones(target) == 32'(count))));

endmodule
