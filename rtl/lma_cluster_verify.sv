// Literal table lookup and compare of the candidates, one lookup per cycle.
module lma_cluster_verify
  import lma_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // LOOKUP
  input  logic                         lookup_valid,
  input  logic                         lookup_second,
  input  logic                         lookup_choice,
  input  logic [1:0]                   lookup_lane,
  input  logic [15:0]                  lookup_flow,
  input  logic [15:0]                  lookup_offset,
  input  logic [1:0]                   lookup_class,
  input  logic [127:0]                 lookup_context,
  input  logic [4:0]                   lookup_length,
  input  logic [1:0][1:0][3:0][7:0]    lookup_part,    // set address parts by [half][choice][key bytes]

  // TABLE ACCESS
  input  logic                         table_read,
  input  logic                         table_write_bytes,
  input  logic                         table_write_meta,
  input  logic                         table_half,
  input  logic [1:0]                   table_way,
  input  logic [7:0]                   table_set,
  input  logic [127:0]                 table_data,
  output logic [1:0][3:0][127:0]       bytes_read,
  output logic [1:0][63:0]             meta_read,

  // REPORT
  output logic                         report_valid,   // a lookup reached the compare
  output logic                         report_match,
  output logic [63:0]                  report_data,
  output logic [87:0]                  report_rules,
  output logic                         busy
);

  logic [1:0][1:0][7:0] lookup_set;     // [half][choice]
  logic [1:0][7:0]      issue_set;
  logic [1:0]           lookup_compare;
  logic [1:0][7:0]      sram_address;
  logic                 table_access;

  logic                 read_valid;
  logic                 first_valid;
  logic [1:0]           first_lane;
  logic                 first_choice;
  logic [15:0]          first_flow;
  logic [15:0]          first_offset;
  logic [1:0]           first_class;
  logic [127:0]         first_context;
  logic [4:0]           first_length;
  logic [1:0]           first_compare;
  logic                 first_clk;

  logic [1:0]           compare_lane;
  logic                 compare_choice;
  logic [15:0]          compare_flow;
  logic [15:0]          compare_offset;
  logic [1:0]           compare_class;
  logic [1:0]           compare_half;
  logic [1:0][1:0]      half_class;
  logic [1:0][127:0]    half_context;
  logic [1:0][4:0]      half_length;
  logic                 compare_clk;

  logic [1:0][3:0][127:0] bytes_sram;
  logic [1:0][63:0]       meta_sram;
  logic [7:0]             match;
  logic [7:0][RULE_BITS-1:0] rule;

  // SET ADDRESSES
  for (genvar h = 0; h < 2; h++) begin : gen_set
    for (genvar c = 0; c < 2; c++) begin : gen_choice
      assign lookup_set[h][c] = lookup_part[h][c][0] ^ lookup_part[h][c][1] ^ lookup_part[h][c][2] ^ lookup_part[h][c][3];
    end
  end

  // A half that the first lookup already read at the same set is left out of
  // the second, so that one literal is not reported twice for one position.
  for (genvar h = 0; h < 2; h++) begin : gen_address
    assign issue_set[h] = lookup_choice ? lookup_set[h][1] : lookup_set[h][0];
    assign lookup_compare[h] = ~(lookup_second & (lookup_set[h][0] == lookup_set[h][1]));
  end

  // TABLES
  assign table_access = table_read | table_write_bytes | table_write_meta;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    assign sram_address[h] = table_access ? table_set : issue_set[h];

    for (genvar w = 0; w < 4; w++) begin : gen_way
      logic target;
      logic read_clk;

      assign target = table_write_bytes & (table_half == 1'(h)) & (table_way == 2'(w));

      lma_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (lookup_valid | table_read | target),
        .write      (target),
        .address    (sram_address[h]),
        .write_data (table_data),
        .read_data  (bytes_sram[h][w])
      );

      lma_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      logic [127:0] bytes_held;

      always_ff @(posedge read_clk)
        bytes_held <= bytes_sram[h][w];

      assign bytes_read[h][w] = bytes_held;
    end

    logic meta_target;
    logic meta_clk;

    assign meta_target = table_write_meta & (table_half == 1'(h));

    lma_sram_256x64 u_meta (
      .clk        (clk),
      .enable     (lookup_valid | table_read | meta_target),
      .write      (meta_target),
      .address    (sram_address[h]),
      .write_data (table_data[63:0]),
      .read_data  (meta_sram[h])
    );

    lma_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (read_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    logic [63:0] meta_held;

    always_ff @(posedge meta_clk)
      meta_held <= meta_sram[h];

    assign meta_read[h] = meta_held;
  end

  // READ STAGE
  lma_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (lookup_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_lane <= lookup_lane;
    first_choice <= lookup_choice;
    first_flow <= lookup_flow;
    first_offset <= lookup_offset;
    first_class <= lookup_class;
    first_context <= lookup_context;
    first_length <= lookup_length;
    first_compare <= lookup_compare;
  end

  // COMPARE STAGE
  // Each half takes its own copy of the class, context and length, so that
  // neither copy has to fan out across the whole table.
  lma_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (first_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_lane <= first_lane;
    compare_choice <= first_choice;
    compare_flow <= first_flow;
    compare_offset <= first_offset;
    compare_class <= first_class;
    compare_half <= first_compare;
  end

  for (genvar h = 0; h < 2; h++) begin : gen_context
    always_ff @(posedge compare_clk) begin
      half_class[h] <= first_class;
      half_context[h] <= first_context;
      half_length[h] <= first_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      first_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid | table_read;
      first_valid <= lookup_valid;
      report_valid <= first_valid;
    end
  end

  assign busy = first_valid | report_valid;

  // WAY COMPARE
  for (genvar i = 0; i < 8; i++) begin : gen_compare
    logic [15:0] entry;
    logic [3:0]  length;       // L - 1
    logic [1:0]  length_class;
    logic [15:0] byte_used;
    logic [15:0] byte_equal;

    assign entry = meta_read[i / 4][16 * (i % 4) +: 16];
    assign length = entry[14:11];
    assign rule[i] = entry[RULE_BITS-1:0];

    always_comb begin
      if (length >= 4'd7)
        length_class = CLASS_8;
      else if (length >= 4'd5)
        length_class = CLASS_6;
      else
        length_class = CLASS_4;
    end

    assign byte_used = ~(16'hfffe << length);

    for (genvar j = 0; j < 16; j++) begin : gen_byte
      assign byte_equal[j] = (bytes_read[i / 4][i % 4][8 * j +: 8] == half_context[i / 4][8 * j +: 8]) | ~byte_used[j];
    end

    assign match[i] = entry[15]
                    & compare_half[i / 4]
                    & (length_class == half_class[i / 4])
                    & ({1'b0, length} < half_length[i / 4])
                    & (&byte_equal);
  end

  // REPORT
  assign report_match = |match;
  assign report_data = {19'd0, compare_lane, compare_choice, compare_class, match, compare_offset, compare_flow};

  always_comb begin
    for (int i = 0; i < 8; i++)
      report_rules[RULE_BITS * i +: RULE_BITS] = match[i] ? rule[i] : '0;
  end

endmodule
