// Pyrope-PREC shared types

package prec_pkg;

  // sizes
  localparam int ANTENNAS = 16;
  localparam int LAYERS = 4;
  localparam int RES_PER_PRB = 12;
  localparam int MAX_PRBS = 16;
  localparam int CARRIER_PRBS = 273;
  localparam int MAX_MATRICES = 32;
  localparam int WINDOW_SLOTS = 4;
  localparam int RING_WORDS = 512;

  // tag that travels with each issued slot
  typedef struct packed {
    logic [1:0] slot;
    logic [3:0] prb;
    logic [1:0] pass;
    logic [3:0] re;
    logic       last_window;
  } slot_tag_t;

  // tag of a compressed block
  typedef struct packed {
    logic [1:0] slot;
    logic [3:0] prb;
    logic [3:0] antenna;
  } block_tag_t;

  // event pulses for the counters
  localparam int EV_WINDOW_ADMITTED = 0;
  localparam int EV_WINDOW_DROPPED = 1;
  localparam int EV_DESC_FORMAT = 2;
  localparam int EV_DESC_COUNT_ZERO = 3;
  localparam int EV_DESC_RANGE = 4;
  localparam int EV_DESC_INDEX = 5;
  localparam int EV_GRID_LENGTH = 6;
  localparam int EV_WGT_LOADED = 7;
  localparam int EV_WGT_LENGTH = 8;
  localparam int EV_WGT_INVALID = 9;
  localparam int EV_SECTION_SENT = 10;
  localparam int EV_FRAMER_STALL = 11;
  localparam int EVENTS = 12;

endpackage
