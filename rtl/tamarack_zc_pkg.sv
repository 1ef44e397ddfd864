// Tamarack-ZC package

package tamarack_zc_pkg;

  // matcher lanes, 8 or 4
  localparam int LANES = 8;

  // window of the recent-plane rule, in packets
  localparam int RECENT_WINDOW = 6;

  // sizes
  localparam int SLOTS = 32;
  localparam int BLOCKS = 8;
  localparam int SAMPLES = 8;
  localparam int DEPTH_BITS = 24;
  localparam int Z_BITS = 32;
  localparam int GRADIENT_BITS = 28;
  localparam int PLANE_BITS = 88;
  localparam int EVAL_BITS = 36;
  localparam int ATOM_BITS = 256;
  localparam int TILE_ADDRESS_BITS = 32;

  // operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // selector codes
  localparam logic [1:0] SELECT_SLOT0 = 2'd0;
  localparam logic [1:0] SELECT_SLOT1 = 2'd1;
  localparam logic [1:0] SELECT_RAW = 2'd2;
  localparam logic [1:0] SELECT_CLEAR = 2'd3;

  // status codes
  localparam logic [2:0] STATUS_EMPTY = 3'd0;
  localparam logic [2:0] STATUS_ONE_SOURCE = 3'd1;
  localparam logic [2:0] STATUS_TWO_SOURCES = 3'd2;
  localparam logic [2:0] STATUS_OPEN = 3'd3;
  localparam logic [2:0] STATUS_PLANE = 3'd4;
  localparam logic [2:0] STATUS_DIFFERENTIAL = 3'd5;
  localparam logic [2:0] STATUS_RAW = 3'd6;
  localparam logic [2:0] STATUS_EVICT_EMPTY = 3'd7;

  // configuration commands
  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_ENABLES = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR_DEPTH = 2'd2;
  localparam logic [1:0] COMMAND_CLEAR_COUNTERS = 2'd3;

  // configuration registers
  localparam logic [3:0] REGISTER_ENABLES = 4'd0;
  localparam logic [3:0] REGISTER_CLEAR_DEPTH = 4'd1;
  localparam logic [3:0] REGISTER_WRITES = 4'd2;
  localparam logic [3:0] REGISTER_PLANE_SAMPLES = 4'd3;
  localparam logic [3:0] REGISTER_EVICT_PLANE = 4'd4;
  localparam logic [3:0] REGISTER_EVICT_DIFFERENTIAL = 4'd5;
  localparam logic [3:0] REGISTER_EVICT_RAW = 4'd6;
  localparam logic [3:0] REGISTER_ATOMS = 4'd7;
  localparam logic [3:0] REGISTER_STALLS = 4'd8;
  localparam logic [3:0] REGISTER_ERRORS = 4'd9;

  // reset values
  localparam logic [2:0] ENABLES_RESET = 3'b111;
  localparam logic [23:0] CLEAR_DEPTH_RESET = 24'hFFFFFF;

  // matcher latency from S1 to S5
  localparam int MATCH_LATENCY = (LANES == 8) ? 4 : 5;

endpackage
