// Window of the last 64 bytes: two hash positions a cycle at the tap, and the context store below it.
module lma_lane_window
  import lma_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           stall,

  input  logic                           head_valid,
  input  logic [15:0]                    head_data,
  input  logic [1:0]                     head_count,
  input  logic                           head_first,
  input  logic                           head_last,
  input  logic [15:0]                    head_flow,
  input  logic                           head_drain,
  output logic                           head_pop,
  input  logic                           drain_returned,

  output logic [(CONTEXT_BYTES+1)*8-1:0] window_data,
  output logic [CONTEXT_BYTES:0]         window_real,
  output logic [CONTEXT_BYTES:0]         window_first,
  output logic [CONTEXT_BYTES:0]         window_last,
  output logic [WINDOW_BYTES*8-1:0]      store_data,
  output logic [TAP_BITS-1:0]            tap_count,
  output logic [1:0]                     tap_step,
  output logic [15:0]                    older_flow,
  output logic [15:0]                    newer_flow,
  output logic                           older_new,
  output logic                           newer_new,
  output logic                           drain_group
);

  // Byte 0 is the older hash position and byte 1 the newer one. Bytes 2 and
  // up are not hashed yet, so byte 1 always has 15 newer bytes behind it.
  localparam int SPAN = CONTEXT_BYTES + 1;

  logic [7:0]      byte_data [SPAN];
  logic [15:0]     byte_flow [SPAN];
  logic [SPAN-1:0] byte_real;
  logic [SPAN-1:0] byte_first;
  logic [SPAN-1:0] byte_last;
  logic            drain_wait_q;

  // ADVANCE
  // An unhashed byte that ends its segment lets the lane move that segment's
  // tail to the tap on its own. Only the bytes up to it shift, and empty bytes
  // enter behind it, so an open segment above it stays in one piece.
  logic [SPAN-1:0] ended;
  logic [SPAN+1:0] prefix;
  logic            tail_pending;
  logic            take_bytes;
  logic            take_drain;
  logic            flush;
  logic            advance;
  logic            advance_two;
  logic            two_bytes;

  assign ended = byte_real & byte_last & {{(SPAN-2){1'b1}}, 2'b00};

  always_comb begin
    prefix[SPAN+1] = 1'b0;
    prefix[SPAN] = 1'b0;
    for (int j = SPAN - 1; j >= 0; j--) begin
      prefix[j] = prefix[j+1] || ended[j];
    end
  end

  assign two_bytes = (head_count == 2'd2);
  assign tail_pending = prefix[0];
  assign take_bytes = !drain_wait_q && head_valid && !head_drain;
  assign flush = !drain_wait_q && !take_bytes && tail_pending;
  assign take_drain = !drain_wait_q && head_valid && head_drain && !tail_pending;
  assign advance = take_bytes || flush;
  assign advance_two = take_bytes ? two_bytes : flush;
  assign head_pop = !stall && (take_bytes || take_drain);

  // INCOMING BYTES
  logic [7:0]      incoming_data [1:SPAN+1];
  logic [15:0]     incoming_flow [1:SPAN+1];
  logic [SPAN+1:1] incoming_real;
  logic [SPAN+1:1] incoming_first;
  logic [SPAN+1:1] incoming_last;

  always_comb begin
    for (int j = 1; j < SPAN; j++) begin
      incoming_data[j] = byte_data[j];
      incoming_flow[j] = byte_flow[j];
    end
    incoming_data[SPAN] = head_data[7:0];
    incoming_data[SPAN+1] = head_data[15:8];
    incoming_flow[SPAN] = head_flow;
    incoming_flow[SPAN+1] = head_flow;
    incoming_real = {take_bytes, take_bytes, byte_real[SPAN-1:1]};
    incoming_first = {1'b0, take_bytes && head_first, byte_first[SPAN-1:1]};
    incoming_last = {take_bytes && head_last, take_bytes && head_last && !two_bytes, byte_last[SPAN-1:1]};
  end

  // WINDOW BYTES
  for (genvar j = 0; j < SPAN; j++) begin : gen_byte
    logic        byte_clock;
    logic        byte_enable;
    logic        kept;
    logic [7:0]  data_q;
    logic [15:0] flow_q;
    logic        real_q;
    logic        first_q;
    logic        last_q;

    // While flushing, a byte beyond the ended one is held, and a byte whose
    // source lies beyond it becomes empty.
    assign byte_enable = (!stall && (take_bytes || (flush && prefix[j]))) || !reset_n;
    assign kept = take_bytes || prefix[j+2];

    lma_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      data_q <= advance_two ? incoming_data[j+2] : incoming_data[j+1];
      flow_q <= advance_two ? incoming_flow[j+2] : incoming_flow[j+1];
    end

    always_ff @(posedge byte_clock) begin
      if (!reset_n) begin
        real_q <= 1'b0;
        first_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        real_q <= kept && (advance_two ? incoming_real[j+2] : incoming_real[j+1]);
        first_q <= kept && (advance_two ? incoming_first[j+2] : incoming_first[j+1]);
        last_q <= kept && (advance_two ? incoming_last[j+2] : incoming_last[j+1]);
      end
    end

    assign byte_data[j] = data_q;
    assign byte_flow[j] = flow_q;
    assign byte_real[j] = real_q;
    assign byte_first[j] = first_q;
    assign byte_last[j] = last_q;
  end

  // CONTEXT STORE
  // The hashed bytes below the tap move with the tap, also during a tail flush,
  // so a position's depth below the tap is the count of tap advances since it
  // was hashed.
  logic [7:0] history [TAP];
  logic       history_clock;
  logic       history_enable;

  assign history_enable = !stall && advance;
  assign tap_step = (reset_n && history_enable) ? (advance_two ? 2'd2 : 2'd1) : 2'd0;

  lma_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    for (int j = 0; j < TAP - 2; j++) begin
      history[j] <= advance_two ? history[j+2] : history[j+1];
    end
    history[TAP-2] <= advance_two ? byte_data[0] : history[TAP-1];
    history[TAP-1] <= advance_two ? byte_data[1] : byte_data[0];
  end

  // NEW POSITIONS
  logic control_clock;
  logic control_enable;

  assign control_enable = !stall || !reset_n;

  lma_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      older_new <= 1'b0;
      newer_new <= 1'b0;
      drain_group <= 1'b0;
      tap_count <= '0;
    end else begin
      older_new <= advance_two;
      newer_new <= advance;
      drain_group <= take_drain;
      tap_count <= tap_count + TAP_BITS'(tap_step);
    end
  end

  // DRAIN MARKER
  // Once the marker has entered the pipeline no transfer is taken until it
  // has left on the candidate port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_wait_q <= 1'b0;
    end else if (drain_returned) begin
      drain_wait_q <= 1'b0;
    end else if (take_drain && !stall) begin
      drain_wait_q <= 1'b1;
    end
  end

  // OUTPUTS
  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      window_data[8*j +: 8] = byte_data[j];
      store_data[8*(TAP+j) +: 8] = byte_data[j];
    end
    for (int j = 0; j < TAP; j++) begin
      store_data[8*j +: 8] = history[j];
    end
  end

  assign window_real = byte_real;
  assign window_first = byte_first;
  assign window_last = byte_last;
  assign older_flow = byte_flow[0];
  assign newer_flow = byte_flow[1];

endmodule
