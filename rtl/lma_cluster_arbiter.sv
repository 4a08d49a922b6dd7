// Round-robin candidate arbiter over the lanes and the register that holds a candidate through its lookups.
module lma_cluster_arbiter
  import lma_pkg::*;
  import lma_h3_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // CANDIDATE BUFFER HEADS
  input  logic [LANES-1:0]         head_valid,
  input  logic [LANES-1:0][15:0]   head_flow,
  input  logic [LANES-1:0][15:0]   head_offset,
  input  logic [LANES-1:0][1:0]    head_class,
  input  logic [LANES-1:0][1:0]    head_hits,
  input  logic [LANES-1:0][127:0]  head_context,
  input  logic [LANES-1:0][4:0]    head_length,
  output logic [LANES-1:0]         pop,

  // REPORT SPACE AND SEEDS
  input  logic                     space,          // room in the report FIFO for one more lookup
  input  logic [1:0][7:0]          seed,

  // LOOKUP
  output logic                     lookup_valid,   // a lookup is issued
  output logic                     busy,
  output logic                     lookup_second,  // choice 1 after choice 0 of one candidate
  output logic                     lookup_choice,
  output logic [1:0]               lookup_lane,
  output logic [15:0]              lookup_flow,
  output logic [15:0]              lookup_offset,
  output logic [1:0]               lookup_class,
  output logic [127:0]             lookup_context,
  output logic [4:0]               lookup_length,
  output logic [1:0][1:0][3:0][7:0] lookup_part    // set address parts by [half][choice][key bytes]
);

  logic [LANES-1:0] last_chosen;   // one-hot
  logic [1:0]       grant_lane;
  logic [LANES-1:0] request;
  logic [LANES-1:0] chosen;      // one-hot
  logic             requested;
  logic             grant;
  logic [1:0]       chosen_hits;
  logic [1:0]       lookup_hits;
  logic             held;          // the register holds a candidate
  logic             final_lookup;
  logic             done;
  logic             select_clk;
  logic [15:0]      chosen_flow;
  logic [15:0]      chosen_offset;
  logic [1:0]       chosen_class;
  logic [127:0]     chosen_context;
  logic [4:0]       chosen_length;
  logic [3:0][65:0] key_part;
  logic [3:1]       part_used;     // the class window holds the part's bytes
  logic [1:0][1:0][3:0][7:0] chosen_part;

  // ROUND ROBIN
  assign request = head_valid;

  // Lane k wins when it requests and no lane between the last winner and k
  // does, which keeps the choice two gates deep.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      chosen[k] = 1'b0;
      for (int distance = 1; distance <= LANES; distance++) begin
        logic between;
        between = 1'b0;
        for (int step = 1; step < distance; step++)
          between = between | request[(k - distance + step + LANES) % LANES];
        chosen[k] = chosen[k] | (last_chosen[(k - distance + LANES) % LANES] & ~between);
      end
      chosen[k] = chosen[k] & request[k];
    end
  end

  assign requested = |request;

  always_comb begin
    grant_lane = '0;
    for (int k = 0; k < LANES; k++)
      if (chosen[k])
        grant_lane = 2'(k);
  end

  always_comb begin
    chosen_flow = '0;
    chosen_offset = '0;
    chosen_class = '0;
    chosen_hits = '0;
    chosen_context = '0;
    chosen_length = '0;
    for (int k = 0; k < LANES; k++) begin
      chosen_flow = chosen_flow | (head_flow[k] & {16{chosen[k]}});
      chosen_offset = chosen_offset | (head_offset[k] & {16{chosen[k]}});
      chosen_class = chosen_class | (head_class[k] & {2{chosen[k]}});
      chosen_hits = chosen_hits | (head_hits[k] & {2{chosen[k]}});
      chosen_context = chosen_context | (head_context[k] & {128{chosen[k]}});
      chosen_length = chosen_length | (head_length[k] & {5{chosen[k]}});
    end
  end

  // SET ADDRESS PARTS
  // The set hashes are linear, so each is taken apart by key bytes 0-1 with the
  // class code, 2-3, 4-5 and 6-7, and the parts are registered with the
  // candidate. The multiplexer ahead of them then feeds XOR trees of a quarter
  // of the key, and the table's address pins see only the sum of four parts and
  // the choice. Bytes 4-7 are masked at the output of their trees, which keeps
  // the class decode off the head of them. The seeds change only behind a
  // barrier, when no candidate is held, so they are added here.
  function automatic logic [7:0] set_hash(input logic half, input logic choice, input logic [65:0] key);
    case ({half, choice})
      2'b00:   return set_hash_h0c0(key);
      2'b01:   return set_hash_h0c1(key);
      2'b10:   return set_hash_h1c0(key);
      default: return set_hash_h1c1(key);
    endcase
  endfunction

  assign key_part[0] = {chosen_class, 48'd0, chosen_context[15:0]};
  assign key_part[1] = {34'd0, chosen_context[31:16], 16'd0};
  assign key_part[2] = {18'd0, chosen_context[47:32], 32'd0};
  assign key_part[3] = {2'd0, chosen_context[63:48], 48'd0};
  assign part_used[1] = 1'b1;
  assign part_used[2] = chosen_class != CLASS_4;
  assign part_used[3] = chosen_class == CLASS_8;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    for (genvar c = 0; c < 2; c++) begin : gen_choice
      assign chosen_part[h][c][0] = set_hash(1'(h), 1'(c), key_part[0]) ^ (c == 1 ? seed[h] : 8'd0);

      for (genvar p = 1; p < 4; p++) begin : gen_part
        assign chosen_part[h][c][p] = {8{part_used[p]}} & (set_hash(1'(h), 1'(c), key_part[p]) ^ set_hash(1'(h), 1'(c), '0));
      end
    end
  end

  // LOOKUP ISSUE
  // Each lookup waits in the register until the report FIFO has room for its
  // report, and a candidate that hit both choices stays for a second lookup.
  assign lookup_valid = held & space;
  assign final_lookup = (lookup_hits != 2'b11) | lookup_second;
  assign done = lookup_valid & final_lookup;
  assign grant = requested & (~held | done);
  assign pop = chosen & {LANES{grant}};

  // SELECTED CANDIDATE
  lma_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (grant | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    lookup_lane <= grant_lane;
    lookup_flow <= chosen_flow;
    lookup_offset <= chosen_offset;
    lookup_class <= chosen_class;
    lookup_hits <= chosen_hits;
    lookup_context <= chosen_context;
    lookup_length <= chosen_length;
    lookup_part <= chosen_part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_chosen <= LANES'(1) << (LANES - 1);
      held <= 1'b0;
      lookup_second <= 1'b0;
    end else begin
      if (grant)
        last_chosen <= chosen;
      held <= grant | (held & ~done);
      if (grant)
        lookup_second <= 1'b0;
      else if (lookup_valid)
        lookup_second <= 1'b1;
    end
  end

  assign busy = held;
  assign lookup_choice = lookup_second | ~lookup_hits[0];

endmodule
