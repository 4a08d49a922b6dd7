// One Bloom bank: its memory, read pipeline and bit test.
module lma_lane_bank
  import lma_pkg::*;
#(
  parameter int SLOT_BITS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 head_valid,
  input  logic [7:0]           head_word,
  input  logic [5:0]           head_mask,
  input  logic [11:0]          head_index,
  input  logic [SLOT_BITS-1:0] head_slot,
  output logic                 pop,

  input  logic                 cfg_select,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_word,
  input  logic [63:0]          cfg_wdata,

  output logic                 result_valid,
  output logic [SLOT_BITS-1:0] result_slot,
  output logic [5:0]           result_mask,
  output logic [1:0]           result_hits,

  output logic                 read_valid,
  output logic [63:0]          read_data
);

  // ISSUE
  // A table access takes the read slot, and arrives only while the lane is
  // drained.
  logic        issue;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;

  assign issue = head_valid && !cfg_select;
  assign pop = issue;
  assign memory_enable = issue || cfg_select;
  assign memory_write = cfg_select && cfg_write;
  assign memory_address = cfg_select ? cfg_word : head_word;

  lma_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (cfg_wdata),
    .read_data  (memory_data)
  );

  // READ STAGE
  logic                 probe_valid_q;
  logic [SLOT_BITS-1:0] probe_slot_q;
  logic [5:0]           probe_mask_q;
  logic [11:0]          probe_index_q;
  logic                 cfg_read_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_valid_q <= 1'b0;
      cfg_read_q <= 1'b0;
    end else begin
      probe_valid_q <= issue;
      cfg_read_q <= cfg_select && !cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    probe_slot_q <= head_slot;
    probe_mask_q <= head_mask;
    probe_index_q <= head_index;
  end

  // TEST STAGE
  // The read data is registered before any logic.
  logic [63:0]          data_q;
  logic [11:0]          test_index_q;
  logic [SLOT_BITS-1:0] test_slot_q;
  logic [5:0]           test_mask_q;
  logic                 test_valid_q;
  logic                 read_valid_q;
  logic                 data_clock;
  logic                 data_enable;

  assign data_enable = probe_valid_q || cfg_read_q || !reset_n;

  lma_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= memory_data;
    test_index_q <= probe_index_q;
    test_slot_q <= probe_slot_q;
    test_mask_q <= probe_mask_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      test_valid_q <= probe_valid_q;
      read_valid_q <= cfg_read_q;
    end
  end

  // BIT TEST
  // Choice 1 uses both indices with bit 5 inverted, so one pair of bits
  // k and k+32 serves both choices of an index.
  logic [31:0][1:0] pair;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      pair[k] = {data_q[k+32], data_q[k]};
    end
  end

  logic [5:0] first_index;
  logic [5:0] second_index;
  logic [1:0] first_pair;
  logic [1:0] second_pair;
  logic [1:0] first_bits;
  logic [1:0] second_bits;

  assign first_index = test_index_q[5:0];
  assign second_index = test_index_q[11:6];
  assign first_pair = pair[first_index[4:0]];
  assign second_pair = pair[second_index[4:0]];
  assign first_bits = first_index[5] ? {first_pair[0], first_pair[1]} : first_pair;
  assign second_bits = second_index[5] ? {second_pair[0], second_pair[1]} : second_pair;
  assign result_hits = first_bits & second_bits;

  assign result_valid = test_valid_q;
  assign result_slot = test_slot_q;
  assign result_mask = test_mask_q;
  assign read_valid = read_valid_q;
  assign read_data = data_q;

endmodule
