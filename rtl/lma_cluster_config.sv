// Configuration packet decoder with the barrier, table access, seeds and read-back.
module lma_cluster_config
  import lma_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // HEAD BEAT
  input  logic                        head_valid,
  input  logic [63:0]                 head_data,
  input  logic                        head_mark,
  input  logic                        head_last,
  output logic                        head_take,
  output logic                        busy,

  // BARRIER
  output logic                        drain_request,
  input  logic [LANES-1:0]            drained,
  input  logic                        pipeline_empty,
  output logic                        drain_clear,

  // LANE TABLE PORTS
  output logic [LANES-1:0]            cfg_valid,
  output logic [LANES-1:0]            cfg_write,
  output logic [LANES-1:0][2:0]       cfg_bank,
  output logic [LANES-1:0][7:0]       cfg_word,
  output logic [LANES-1:0][63:0]      cfg_wdata,
  input  logic [LANES-1:0]            cfg_rvalid,
  input  logic [LANES-1:0][63:0]      cfg_rdata,

  // LITERAL TABLE
  output logic                        table_read,
  output logic                        table_write_bytes,
  output logic                        table_write_meta,
  output logic                        table_half,
  output logic [1:0]                  table_way,
  output logic [7:0]                  table_set,
  output logic [127:0]                table_data,
  input  logic [1:0][3:0][127:0]      bytes_read,
  input  logic [1:0][63:0]            meta_read,
  output logic [1:0][7:0]             seed,

  // READ-BACK
  output logic                        readback_claim,
  output logic                        readback_write,
  output logic [63:0]                 readback_data,
  output logic                        readback_last,
  input  logic [2:0]                  readback_reserved  // report FIFO entries held
);

  localparam int REPORT_DEPTH = 4;   // entries of the report FIFO

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    COLLECT,
    READ_HEADER,
    READ_ISSUE,
    READ_BLOOM,
    READ_WAIT,
    READ_LOW,
    READ_HIGH,
    RELEASE
  } state_t;

  state_t           state;
  logic [3:0]       opcode;
  logic [3:0]       lane_mask;
  logic [1:0]       read_lane;
  logic [10:0]      address;
  logic [10:0]      remaining;
  logic             header_last;
  logic             high_beat;       // second beat of a bytes word
  logic             read_op;
  logic             final_word;
  logic             take_header;
  logic             take_beat;
  logic             bloom_write;
  logic             bloom_read;
  logic [1:0]       wait_count;
  logic [LANES-1:0] rvalid;
  logic [63:0]      bloom_word;      // read data of the lane being read
  logic [127:0]     table_word;      // literal table word being read back
  logic             table_word_load;
  logic             table_word_clk;
  logic             low_clk;
  logic             high_clk;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] request;
  logic             low_load;
  logic [63:0]      table_low;
  logic [63:0]      table_high;
  logic             readback_space;
  logic [2:0]       reserved_seen;
  logic [1:0]       claim_history;   // claims of two and three cycles ago
  logic             claim;
  logic             write;
  logic [63:0]      data;
  logic             last;
  logic             readback_clk;

  assign read_op = (opcode == OP_BLOOM_RD) | (opcode == OP_BYTES_RD) | (opcode == OP_META_RD) | (opcode == OP_SEED_RD);
  assign final_word = remaining == 11'd0;

  // HEAD
  assign take_header = (state == IDLE) & head_valid & head_mark;
  assign take_beat = (state == COLLECT) & head_valid & head_mark;
  assign head_take = take_header | take_beat;
  assign busy = state != IDLE;

  assign drain_request = state == DRAIN;
  assign drain_clear = state == RELEASE;

  // STATE
  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (take_header)
            state <= DRAIN;
        DRAIN:
          if ((&drained) & pipeline_empty)
            state <= header_last ? (read_op ? READ_HEADER : RELEASE) : COLLECT;
        COLLECT:
          if (take_beat & head_last)
            state <= read_op ? READ_HEADER : RELEASE;
        READ_HEADER:
          if (readback_space)
            state <= READ_ISSUE;
        READ_ISSUE:
          if (opcode == OP_SEED_RD) begin
            if (readback_space)
              state <= RELEASE;
          end else if (opcode == OP_BLOOM_RD) begin
            if (readback_space)
              state <= READ_BLOOM;
          end else
            state <= READ_WAIT;
        READ_BLOOM:
          if (rvalid[read_lane])
            state <= final_word ? RELEASE : READ_ISSUE;
        READ_WAIT:
          if (table_word_load)
            state <= READ_LOW;
        READ_LOW:
          if (readback_space)
            state <= (opcode == OP_BYTES_RD) ? READ_HIGH : (final_word ? RELEASE : READ_ISSUE);
        READ_HIGH:
          if (readback_space)
            state <= final_word ? RELEASE : READ_ISSUE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // HEADER FIELDS AND ADDRESS
  // The address moves on after each word is issued, and an 11-bit step also
  // wraps the 9-bit metadata address, whose upper bits are not used.
  assign bloom_write = take_beat & (opcode == OP_BLOOM_WR);
  assign bloom_read = (state == READ_ISSUE) & (opcode == OP_BLOOM_RD) & readback_space;

  always_ff @(posedge clk) begin
    if (reset) begin
      opcode <= '0;
      lane_mask <= '0;
      read_lane <= '0;
      header_last <= 1'b0;
      address <= '0;
      remaining <= '0;
      high_beat <= 1'b0;
      wait_count <= '0;
      table_read <= 1'b0;
      table_write_bytes <= 1'b0;
      table_write_meta <= 1'b0;
    end else begin
      if (take_header) begin
        opcode <= head_data[63:60];
        lane_mask <= head_data[59:56];
        read_lane <= head_data[56] ? 2'd0 : head_data[57] ? 2'd1 : head_data[58] ? 2'd2 : head_data[59] ? 2'd3 : 2'd0;
        remaining <= head_data[42:32];
        address <= head_data[10:0];
        header_last <= head_last;
        high_beat <= 1'b0;
      end else if (table_write_bytes | table_write_meta | bloom_write | bloom_read)
        address <= address + 11'd1;
      else if ((((state == READ_LOW) & (opcode == OP_META_RD)) | (state == READ_HIGH)) & readback_space)
        address <= address + 11'd1;

      if ((state == READ_BLOOM) & rvalid[read_lane])
        remaining <= remaining - 11'd1;
      else if ((((state == READ_LOW) & (opcode == OP_META_RD)) | (state == READ_HIGH)) & readback_space)
        remaining <= remaining - 11'd1;

      if (take_beat & (opcode == OP_BYTES_WR))
        high_beat <= ~high_beat;

      wait_count <= (state == READ_WAIT) ? wait_count + 2'd1 : 2'd0;
      table_read <= (state == READ_ISSUE) & ((opcode == OP_BYTES_RD) | (opcode == OP_META_RD));
      table_write_bytes <= take_beat & (opcode == OP_BYTES_WR) & high_beat;
      table_write_meta <= take_beat & (opcode == OP_META_WR);
    end
  end

  assign table_half = (opcode == OP_BYTES_WR) | (opcode == OP_BYTES_RD) ? address[10] : address[8];
  assign table_way = address[9:8];
  assign table_set = address[7:0];

  // TABLE DATA
  // The low half also keeps the header of a read packet for its read-back.
  assign low_load = take_header | (take_beat & ~high_beat & ((opcode == OP_BYTES_WR) | (opcode == OP_META_WR)));

  lma_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load | reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  lma_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((take_beat & high_beat & (opcode == OP_BYTES_WR)) | reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk)
    table_low <= head_data;

  always_ff @(posedge high_clk)
    table_high <= head_data;

  assign table_data = {table_high, table_low};

  // SEEDS
  // The seeds have no reset and keep their value through one, so they take a
  // load enable rather than a clock gate, which the reset would open.
  always_ff @(posedge clk) begin
    if (take_beat & (opcode == OP_SEED_WR)) begin
      seed[0] <= head_data[7:0];
      seed[1] <= head_data[15:8];
    end
  end

  // LANE TABLE PORT REGISTERS
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    assign request[k] = (bloom_write & lane_mask[k]) | (bloom_read & (read_lane == 2'(k)));

    lma_clock_gate u_gate (
      .clk         (clk),
      .enable      (request[k] | reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );

    logic [75:0] port_request;

    always_ff @(posedge lane_clk[k])
      port_request <= {bloom_write, address, head_data};

    assign cfg_write[k] = port_request[75];
    assign cfg_bank[k] = port_request[74:72];
    assign cfg_word[k] = port_request[71:64];
    assign cfg_wdata[k] = port_request[63:0];
  end

  always_ff @(posedge clk)
    bloom_word <= cfg_rdata[read_lane];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
      rvalid <= '0;
    end else begin
      cfg_valid <= request;
      rvalid <= cfg_rvalid;
    end
  end

  // TABLE READ-BACK WORD
  // The word is picked out of the table's read registers one cycle before it
  // is sent, so that the read-back multiplexer below has few inputs. The read
  // registers hold it from the third cycle after the issue.
  assign table_word_load = (state == READ_WAIT) & (wait_count == 2'd2);

  lma_clock_gate u_table_word_gate (
    .clk         (clk),
    .enable      (table_word_load | reset),
    .test_enable (scan_en),
    .gated_clk   (table_word_clk)
  );

  always_ff @(posedge table_word_clk)
    table_word <= (opcode == OP_META_RD) ? {64'd0, meta_read[address[8]]} : bytes_read[address[10]][address[9:8]];

  // READ-BACK
  always_comb begin
    claim = 1'b0;
    write = 1'b0;
    last = 1'b0;
    data = table_data[63:0];
    case (state)
      READ_HEADER: begin
        claim = readback_space;
        write = readback_space;
      end
      READ_ISSUE: begin
        claim = readback_space & ((opcode == OP_SEED_RD) | (opcode == OP_BLOOM_RD));
        write = readback_space & (opcode == OP_SEED_RD);
        last = 1'b1;
        data = {48'd0, seed[1], seed[0]};
      end
      READ_BLOOM: begin
        write = rvalid[read_lane];
        last = final_word;
        data = bloom_word;
      end
      READ_LOW: begin
        claim = readback_space;
        write = readback_space;
        last = final_word & (opcode == OP_META_RD);
        data = table_word[63:0];
      end
      READ_HIGH: begin
        claim = readback_space;
        write = readback_space;
        last = final_word;
        data = table_word[127:64];
      end
      default: begin
      end
    endcase
  end

  // READ-BACK SPACE
  // The read-back beats reach the report FIFO's reservation two register stages
  // later, and its count comes back through one more, because the decoder and
  // the report block stand at opposite ends of the spine. A claim is therefore
  // counted here for three cycles before the returned count shows it. Freed
  // entries are seen late as well, which only slows read-back a little.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_seen <= '0;
      claim_history <= '0;
    end else begin
      reserved_seen <= readback_reserved;
      claim_history <= {claim_history[0], readback_claim};
    end
  end

  assign readback_space = reserved_seen + 3'(readback_claim) + 3'(claim_history[0]) + 3'(claim_history[1])
                          < 3'(REPORT_DEPTH);

  // READ-BACK REGISTERS
  lma_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_data <= data;
    readback_last <= last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_claim <= 1'b0;
      readback_write <= 1'b0;
    end else begin
      readback_claim <= claim;
      readback_write <= write;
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

  // A configuration packet is contiguous on the stream, so while its data beats
  // are collected no data beat can stand at the head.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0) (state == COLLECT) & head_valid |-> head_mark);

endmodule
