package srch_pkg;

  localparam int SLOTS = 32;
  localparam int SLOT_SAMPLES = 5120;
  localparam int SLOT_WORDS = 1280;
  localparam int FRAME_CHIPS = 38400;
  localparam int SYMBOLS = 9;
  localparam int SYMBOL_CYCLES = 128;
  localparam int CELL_READS = 1161;
  localparam int CELL_PERIOD = 1168;
  localparam int MEASURE_START = 48;

  localparam int SUM_BITS = 18;
  localparam int ENERGY_BITS = 24;
  localparam int IO_BITS = 28;
  localparam int ECIO_BITS = 10;

  // packet types in the header word's top four bits
  localparam logic [3:0] PKT_NULL = 4'h0;
  localparam logic [3:0] PKT_CELLS = 4'h1;
  localparam logic [3:0] PKT_TIMING = 4'h2;
  localparam logic [3:0] PKT_FILTER = 4'h3;
  localparam logic [3:0] PKT_SLOT = 4'h4;

  localparam logic [3:0] K_RESET = 4'd4;

  // travels with every coherent sum from dump to rank insertion
  typedef struct packed {
    logic [4:0] slot;
    logic [3:0] symbol;
    logic       last;
    logic [3:0] k;
    logic       fresh;
    logic [8:0] code;
    logic       final_cell;
  } dump_tag_t;

endpackage
