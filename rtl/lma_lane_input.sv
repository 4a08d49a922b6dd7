// Lane input port registers and transfer buffer.
module lma_lane_input
  import lma_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [1:0]  in_count,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_flow,
  input  logic        in_drain,
  output logic        in_credit,

  output logic        head_valid,
  output logic [15:0] head_data,
  output logic [1:0]  head_count,
  output logic        head_first,
  output logic        head_last,
  output logic [15:0] head_flow,
  output logic        head_drain,
  input  logic        head_pop
);

  localparam int DEPTH = LANE_IN_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int WIDTH = 37;

  // PORT REGISTERS
  logic             port_valid_q;
  logic [WIDTH-1:0] port_transfer_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_transfer_q <= {in_drain, in_first, in_last, in_count, in_flow, in_data};
  end

  // BUFFER
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   level_q;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic [DEPTH-1:0]        entry_clock;
  logic                    push;
  logic                    pop;

  assign push = port_valid_q;
  assign pop = head_pop;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_enable;
    logic [WIDTH-1:0] entry_q;

    assign entry_enable = (push && (write_pointer_q == POINTER_BITS'(e))) || !reset_n;

    lma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      entry_q <= port_transfer_q;
    end

    assign entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      level_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      level_q <= level_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // HEAD
  logic [WIDTH-1:0] head;

  assign head = entry[read_pointer_q];
  assign head_valid = (level_q != '0);
  assign head_data = head[15:0];
  assign head_flow = head[31:16];
  assign head_count = head[33:32];
  assign head_last = head[34];
  assign head_first = head[35];
  assign head_drain = head[36];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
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

  buffer_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!push || (level_q != (POINTER_BITS + 1)'(DEPTH))));
  buffer_underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0 || shifted_q !== 1'b0) (!pop || head_valid));

endmodule
