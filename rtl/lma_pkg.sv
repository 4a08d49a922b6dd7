// Shared sizes of the matcher cluster.
package lma_pkg;

  // LANE
  localparam int QUEUE_DEPTH    = 6;   // bank probe queue entries (D)
  localparam int LANE_IN_DEPTH  = 8;   // lane input buffer, in transfers
  localparam int CAND_DEPTH     = 8;   // cluster candidate buffer per lane
  localparam int SCOREBOARD_SLOTS = 12; // position groups in flight
  localparam int BANKS          = 8;
  localparam int CONTEXT_BYTES  = 16;
  localparam int WINDOW_BYTES   = 64;
  localparam int TAP            = WINDOW_BYTES - CONTEXT_BYTES - 1; // hashed bytes below the older tap position
  localparam int TAP_BITS       = 6;   // tap advance count, modulo 64

  // CLUSTER
  localparam int LANES          = 4;
  localparam int BEAT_FIFO_DEPTH = 8;  // distributor FIFO per lane, in beats
  localparam int LANE_READY_SLACK = 4; // beats a source may still send after lane_ready falls
  localparam int RULE_BITS      = 11;

  // CLASS CODES
  localparam logic [1:0] CLASS_4 = 2'd0;
  localparam logic [1:0] CLASS_6 = 2'd1;
  localparam logic [1:0] CLASS_8 = 2'd2;

  // CONFIGURATION OPCODES
  localparam logic [3:0] OP_BLOOM_WR = 4'h1;
  localparam logic [3:0] OP_BLOOM_RD = 4'h2;
  localparam logic [3:0] OP_BYTES_WR = 4'h3;
  localparam logic [3:0] OP_BYTES_RD = 4'h4;
  localparam logic [3:0] OP_META_WR  = 4'h5;
  localparam logic [3:0] OP_META_RD  = 4'h6;
  localparam logic [3:0] OP_SEED_WR  = 4'h7;
  localparam logic [3:0] OP_SEED_RD  = 4'h8;

endpackage
