// Stencil unit shared definitions

package zrop_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int PIPES = 4;
  localparam int SAMPLES = 16;
  localparam int TILE_COORD_W = 12;
  localparam int TILE_W = 2 * TILE_COORD_W;
  localparam int PIPE_TILE_W = TILE_W - 2;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int TAG_W = 16;
  localparam int DRAW_SLOTS = 8;
  localparam int DRAW_SLOT_W = 3;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_W = 8;
  localparam int WORD_W = 128;
  localparam int TILE_WORDS = 16;
  localparam int BEAT_W = 256;
  localparam int TILE_BEATS = 8;
  localparam int L2_ADDR_W = TILE_W + 3;
  localparam int L2_TAG_W = 5;

  // Scan chains
  localparam int PIPE_CHAINS = 4;
  localparam int TOP_CHAINS = PIPES * PIPE_CHAINS + 5;

  // Quad payload on the lane and pipe buses
  localparam int Q_TILE_X_LSB = 0;
  localparam int Q_TILE_Y_LSB = 12;
  localparam int Q_QUAD_LSB = 24;
  localparam int Q_COV_LSB = 28;
  localparam int Q_ZPASS_LSB = 44;
  localparam int Q_BACK_BIT = 60;
  localparam int Q_SLOT_LSB = 61;
  localparam int Q_REF_SEL_BIT = 64;
  localparam int Q_REF_LSB = 65;
  localparam int QUAD_W = 193;

  // Kinds on the pipe bus
  localparam logic [1:0] KIND_QUAD = 2'd0;
  localparam logic [1:0] KIND_STATE = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // State token payload: slot, front face, back face
  localparam int T_SLOT_LSB = 0;
  localparam int T_FRONT_LSB = 3;
  localparam int T_BACK_LSB = 39;
  localparam int FACE_W = 36;

  // One face of draw state
  localparam int F_FUNC_LSB = 0;
  localparam int F_SFAIL_LSB = 3;
  localparam int F_ZFAIL_LSB = 6;
  localparam int F_ZPASS_LSB = 9;
  localparam int F_REF_LSB = 12;
  localparam int F_READ_MASK_LSB = 20;
  localparam int F_WRITE_MASK_LSB = 28;

  // Face state after reset: ALWAYS, KEEP, reference 0, masks 0xff
  localparam logic [FACE_W-1:0] FACE_RESET = {8'hff, 8'hff, 8'h00, 3'd0, 3'd0, 3'd0, 3'd7};

  // Compare functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // Stencil operations
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_ZERO = 3'd1;
  localparam logic [2:0] OP_REPLACE = 3'd2;
  localparam logic [2:0] OP_INCR_SAT = 3'd3;
  localparam logic [2:0] OP_DECR_SAT = 3'd4;
  localparam logic [2:0] OP_INVERT = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // Register map, byte addresses
  localparam logic [11:0] REG_COMMIT = 12'h080;
  localparam logic [11:0] REG_FLUSH = 12'h084;
  localparam logic [11:0] REG_STATUS = 12'h088;

endpackage
