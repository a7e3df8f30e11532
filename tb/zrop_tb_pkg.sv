// Stencil unit testbench definitions

package zrop_tb_pkg;

  // Case files, as tests/gen_cases.py writes them
  localparam int COMMAND_W = 304;
  localparam int LANE_BITS = 73;
  localparam int EXPECT_W = 68;
  localparam int MEMORY_W = 60;
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_ROWS = 16384;
  localparam int MAX_REFS = 256;
  localparam int MAX_MEMORY = 16384;

  // Command codes
  localparam int OP_END = 0;
  localparam int OP_ROW = 1;
  localparam int OP_REG = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_SYNC = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_CO_STALL = 6;
  localparam int OP_L2 = 7;
  localparam int OP_MARK = 8;
  localparam int OP_CORE_RESET = 9;
  localparam int OP_REG_RESET = 10;
  localparam int OP_MEMORY_CHECK = 11;
  localparam int OP_SPURIOUS = 12;
  localparam int OP_EXPECT_READ = 13;
  localparam int OP_WRITES = 14;

  // Register command flags
  localparam int REG_WRITE = 1;
  localparam int REG_WAIT = 2;
  localparam int REG_AFTER_CORE_RESET = 4;

  // co_stall modes
  localparam int STALL_OFF = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_BURST = 2;
  localparam int STALL_AFTER_ROW = 3;
  localparam int STALL_SHOWN = 4;

  // L2 settings
  localparam int L2_LATENCY_MIN = 0;
  localparam int L2_LATENCY_MAX = 1;
  localparam int L2_REORDER = 2;
  localparam int L2_WITHHOLD = 3;
  localparam int L2_GRANT_CHANCE = 4;
  localparam int L2_RESPONSE_CHANCE = 5;
  localparam int L2_DEPTH = 6;
  localparam int L2_EARLY_FAULTS = 7;

  // Link sizes
  localparam int FILL_CREDITS = 64;

  // Shortest low time of l2_link_up after the core logic leaves reset
  localparam int LINK_LOW_CYCLES = 8;

  // Outputs show a core reset from the fourth cycle after rst_n falls, and keep showing it
  // until the fourth cycle after rst_n rises.
  localparam int RESET_SHOWN_CYCLES = 4;
  localparam int RESET_HELD_CYCLES = 4;

  // Cycles of port levels kept for a trace around a core reset
  localparam int TRACE_CYCLES = 24;

  // Byte k of the beat at address a is ((a * 2654435761 mod 2**32) >> 16) + 53 * k,
  // modulo 256. model/stencil_model.py computes the same function.
  function automatic logic [255:0] l2_initial_beat(logic [26:0] address);
    logic [31:0] hashed;
    logic [7:0] base;
    logic [255:0] value;
    hashed = 32'(address) * 32'd2654435761;
    base = hashed[23:16];
    for (int k = 0; k < 32; k++)
      value[8*k +: 8] = base + 8'(53 * k);
    return value;
  endfunction

  // 32-bit FNV-1a over the eight 32-bit words of a beat, word 0 first, as
  // model/stencil_model.py computes it for the expected memory.
  function automatic logic [31:0] beat_fingerprint(logic [255:0] value);
    logic [31:0] fingerprint;
    fingerprint = 32'h811c9dc5;
    for (int j = 0; j < 8; j++)
      fingerprint = (fingerprint ^ value[32*j +: 32]) * 32'h01000193;
    return fingerprint;
  endfunction

  // Step a xorshift generator
  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

endpackage
