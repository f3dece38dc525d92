// Shared sizes and encodings of the L1 data cache.
package l1d_pkg;

  // SIZES
  localparam int SPEC_CONTEXTS = 4;     // contexts tracked per line
  localparam int NUM_BANKS = 8;
  localparam int NUM_WAYS = 8;
  localparam int NUM_SETS = 32;
  localparam int ADDR_W = 44;
  localparam int TAG_W = 30;
  localparam int SET_W = 5;
  localparam int LINE_W = TAG_W + SET_W; // {tag, set} inside one bank
  localparam int DATA_W = 256;
  localparam int BE_W = 32;
  localparam int TAG_WORD_W = 46;
  localparam int SIG_BITS = 128;

  // REQUEST OPERATIONS AT THE BANK
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_PROBE = 2'd3;

  // REQUEST SOURCES
  localparam logic [1:0] SRC_LD0 = 2'd0;
  localparam logic [1:0] SRC_LD1 = 2'd1;
  localparam logic [1:0] SRC_ST = 2'd2;
  localparam logic [1:0] SRC_L2 = 2'd3;

  // STORE PORT OPERATIONS
  localparam logic [1:0] ST_OP_STORE = 2'd0;
  localparam logic [1:0] ST_OP_COMMIT = 2'd1;
  localparam logic [1:0] ST_OP_RESTORE = 2'd2;
  localparam logic [1:0] ST_OP_CLEAR = 2'd3;

  // GANG OPERATIONS AT THE BANK
  localparam logic [1:0] GANG_CONFIG = 2'd0;
  localparam logic [1:0] GANG_COMMIT = 2'd1;
  localparam logic [1:0] GANG_RESTORE = 2'd2;
  localparam logic [1:0] GANG_CLEAR = 2'd3;

  // RESPONSE STATUS (loads use the first, second, third and last)
  localparam logic [2:0] RSP_DONE = 3'd0;
  localparam logic [2:0] RSP_MISS = 3'd1;
  localparam logic [2:0] RSP_RETRY = 3'd2;
  localparam logic [2:0] RSP_CONFLICT = 3'd3;
  localparam logic [2:0] RSP_FAILED = 3'd4;
  localparam logic [2:0] RSP_ERROR = 3'd5;

  // LOAD PORT STATUS
  localparam logic [1:0] LD_HIT = 2'd0;
  localparam logic [1:0] LD_MISS = 2'd1;
  localparam logic [1:0] LD_RETRY = 2'd2;
  localparam logic [1:0] LD_ERROR = 2'd3;

  // VERSION STATES (Table IV of the reference)
  localparam logic [1:0] VS_N = 2'b00;
  localparam logic [1:0] VS_S = 2'b01;
  localparam logic [1:0] VS_C = 2'b10;
  localparam logic [1:0] VS_I = 2'b11;

  // MESI STATES
  localparam logic [1:0] MESI_I = 2'd0;
  localparam logic [1:0] MESI_S = 2'd1;
  localparam logic [1:0] MESI_E = 2'd2;
  localparam logic [1:0] MESI_M = 2'd3;

  // PROBE OPERATIONS
  localparam logic PROBE_INVALIDATE = 1'b0;
  localparam logic PROBE_SHARE = 1'b1;

  // L2 CHANNELS
  localparam logic CHAN_EVICT = 1'b0;
  localparam logic CHAN_PROBE = 1'b1;

  // REGISTER RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h4C31_4430;
  localparam logic [15:0] SWAR_RESET = 16'hA50F;
  localparam logic [15:0] CWAR_RESET = 16'hFA50;

endpackage
