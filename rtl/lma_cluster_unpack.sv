// Beat FIFO of one lane, cut into transfers of up to two bytes for the lane's in_ port.
module lma_cluster_unpack
  import lma_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // BEATS
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic [2:0]  write_bytes,     // byte count minus one
  input  logic        write_last,
  input  logic [15:0] write_flow,
  output logic [3:0]  fifo_count,

  // DRAIN MARKER
  input  logic        drain_request,

  // LANE PORT
  output logic        in_valid,
  output logic [15:0] in_data,
  output logic [1:0]  in_count,
  output logic        in_first,
  output logic        in_last,
  output logic [15:0] in_flow,
  output logic        in_drain,
  input  logic        in_credit
);

  localparam int DEPTH = BEAT_FIFO_DEPTH;

  logic [DEPTH-1:0][63:0]      entry_data;
  logic [DEPTH-1:0][2:0]       entry_bytes;
  logic [DEPTH-1:0]            entry_last;
  logic [DEPTH-1:0][15:0]      entry_flow;
  logic [DEPTH-1:0]            entry_clk;
  logic [2:0]                  write_pointer;
  logic [DEPTH-1:0]            read_select;   // one-hot head entry
  logic [63:0]                 head_data;
  logic [15:0]                 head_flow;
  logic [1:0]                  pair;
  logic                        segment_start;
  logic [3:0]                  credits;
  logic                        credit_return;
  logic [2:0]                  head_bytes;
  logic                        head_last;
  logic                        last_pair;
  logic                        send_data;
  logic                        send_marker;
  logic                        send;
  logic                        pop;           // the head beat leaves
  logic                        drain_sent;
  logic                        single_byte;   // the transfer carries one byte
  logic                        port_clk;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    lma_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == 3'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [83:0] stored;

    always_ff @(posedge entry_clk[i])
      stored <= {write_flow, write_last, write_bytes, write_data};

    assign entry_data[i] = stored[63:0];
    assign entry_bytes[i] = stored[66:64];
    assign entry_last[i] = stored[67];
    assign entry_flow[i] = stored[83:68];
  end

  // HEAD BEAT
  always_comb begin
    head_data = '0;
    head_bytes = '0;
    head_last = 1'b0;
    head_flow = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {64{read_select[i]}});
      head_bytes = head_bytes | (entry_bytes[i] & {3{read_select[i]}});
      head_last = head_last | (entry_last[i] & read_select[i]);
      head_flow = head_flow | (entry_flow[i] & {16{read_select[i]}});
    end
  end

  assign last_pair = pair == head_bytes[2:1];
  assign single_byte = last_pair & ~head_bytes[0];

  assign send_data = (fifo_count != 4'd0) & (credits != 4'd0);
  assign send_marker = drain_request & ~drain_sent & (fifo_count == 4'd0) & (credits != 4'd0);
  assign send = send_data | send_marker;
  assign pop = send_data & last_pair;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      fifo_count <= '0;
      pair <= '0;
      segment_start <= 1'b1;
    end else begin
      if (write)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (write != pop)
        fifo_count <= write ? fifo_count + 4'd1 : fifo_count - 4'd1;
      if (send_data)
        pair <= last_pair ? 2'd0 : pair + 2'd1;
      if (send_data)
        segment_start <= head_last & last_pair;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'(LANE_IN_DEPTH);
      credit_return <= 1'b0;
      drain_sent <= 1'b0;
    end else begin
      if (send != credit_return)
        credits <= send ? credits - 4'd1 : credits + 4'd1;
      credit_return <= in_credit;
      drain_sent <= drain_request & (drain_sent | send_marker);
    end
  end

  // LANE PORT REGISTERS
  lma_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (send | reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= head_data[16 * pair +: 16];
    in_count <= send_marker ? 2'd0 : (single_byte ? 2'd1 : 2'd2);
    in_first <= segment_start & ~send_marker;
    in_last <= head_last & last_pair & ~send_marker;
    in_flow <= head_flow;
    in_drain <= send_marker;
  end

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= send;
  end

endmodule
