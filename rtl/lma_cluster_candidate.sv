// Candidate buffer of one lane behind the spine registers of its cand_ port.
module lma_cluster_candidate
  import lma_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // LANE PORT
  input  logic         cand_valid,
  input  logic [15:0]  cand_flow,
  input  logic [15:0]  cand_offset,
  input  logic [1:0]   cand_class,
  input  logic [1:0]   cand_hits,
  input  logic [127:0] cand_context,
  input  logic [4:0]   cand_length,
  input  logic         cand_drain,
  output logic         cand_credit,

  // HEAD
  output logic         head_valid,
  output logic [15:0]  head_flow,
  output logic [15:0]  head_offset,
  output logic [1:0]   head_class,
  output logic [1:0]   head_hits,
  output logic [127:0] head_context,
  output logic [4:0]   head_length,
  input  logic         pop,

  // BARRIER
  output logic         arriving,     // the spine register holds a candidate
  output logic         drained,      // the drain marker came back
  input  logic         drain_clear
);

  localparam int DEPTH = CAND_DEPTH;
  localparam int ENTRY_BITS = 169;

  logic                              spine_valid;
  logic                              spine_drain;
  logic [ENTRY_BITS-1:0]             spine_entry;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entry;
  logic [DEPTH-1:0]                  entry_clk;
  logic [ENTRY_BITS-1:0]             head_entry;
  logic [2:0]                        write_pointer;
  logic [DEPTH-1:0]                  read_select;   // one-hot head entry
  logic [DEPTH-1:0]                  key_select;    // copy of read_select for the hashed fields
  logic [3:0]                        count;
  logic                              filled;
  logic                              write;
  logic                              marker;
  logic                              drain_owed;

  // SPINE REGISTERS
  always_ff @(posedge clk)
    spine_entry <= {cand_length, cand_context, cand_hits, cand_class, cand_offset, cand_flow};

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid <= 1'b0;
      spine_drain <= 1'b0;
    end else begin
      spine_valid <= cand_valid;
      spine_drain <= cand_drain;
    end
  end

  assign write = spine_valid & ~spine_drain;
  assign marker = spine_valid & spine_drain;
  assign arriving = write;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    lma_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == 3'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i])
      stored <= spine_entry;

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      key_select <= DEPTH'(1);
      count <= '0;
      filled <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 3'd1;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        key_select <= {key_select[DEPTH-2:0], key_select[DEPTH-1]};
      end
      if (write != pop)
        count <= write ? count + 4'd1 : count - 4'd1;
      filled <= write | (count > 4'd1) | ((count == 4'd1) & ~pop);
    end
  end

  // HEAD
  // The head feeds the arbiter's set hashes in the same cycle, so the valid
  // flag is a register of its own, and the class and first 8 context bytes
  // are selected by a copy of the head pointer with a smaller fan-out.
  localparam logic [ENTRY_BITS-1:0] KEY_FIELDS = {69'd0, {64{1'b1}}, 2'b00, 2'b11, 32'd0};

  assign head_valid = filled;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      head_entry = head_entry | (entry[i] & ((KEY_FIELDS & {ENTRY_BITS{key_select[i]}})
                                             | (~KEY_FIELDS & {ENTRY_BITS{read_select[i]}})));
  end

  assign head_flow = head_entry[15:0];
  assign head_offset = head_entry[31:16];
  assign head_class = head_entry[33:32];
  assign head_hits = head_entry[35:34];
  assign head_context = head_entry[163:36];
  assign head_length = head_entry[168:164];

  // CREDITS AND DRAIN
  // The drain marker takes no entry, so its credit goes back at once, or one
  // cycle later when a pop claims the credit pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_credit <= 1'b0;
      drain_owed <= 1'b0;
      drained <= 1'b0;
    end else begin
      cand_credit <= pop | drain_owed;
      drain_owed <= marker | (drain_owed & pop);
      drained <= ~drain_clear & (drained | marker);
    end
  end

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) filled == (count != 4'd0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) key_select == read_select);

endmodule
