// Tangram-XBAR sizes
package xbar_pkg;

  // ports and cells
  localparam int NUM_PORTS = 8;
  localparam int PORT_BITS = 3;
  localparam int NUM_BEATS = 8;
  localparam int BEAT_INDEX_BITS = 3;
  localparam int BEAT_BITS = 64;
  localparam int FANOUT_BITS = 8;

  // buffer slices
  localparam int NUM_SLICES = 4;
  localparam int LANE_BITS = 16;
  localparam int ROW_BITS = LANE_BITS * NUM_BEATS;

  // data banks; 3 banks would hold only 768 cells
  localparam int NUM_BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int ROW_ADDR_BITS = 8;
  localparam int BANK_BITS = (NUM_BANKS > 4) ? 3 : 2;
  localparam int CELL_BITS = BANK_BITS + ROW_ADDR_BITS;
  localparam int NUM_CELLS = NUM_BANKS * BANK_ROWS;
  localparam int FREE_COUNT_BITS = 11;

  // pointer queues: queue 2*o holds unicast and 2*o+1 multicast cells of output o
  localparam int NUM_QUEUES = 2 * NUM_PORTS;
  localparam int QUEUE_INDEX_BITS = 4;
  localparam int POINTER_BANKS = 4;
  localparam int QUEUE_ROWS = 64;
  localparam int POINTERS_PER_ROW = (CELL_BITS == 10) ? 6 : 5;
  localparam int QUEUE_CAPACITY = QUEUE_ROWS * POINTERS_PER_ROW;
  localparam int DEPTH_BITS = 10;

  // reference counts
  localparam int COUNT_MACROS = 2;
  localparam int COPY_BITS = 4;

  // credits between the top and the queueing partition
  localparam int DESC_LANES = 2;
  localparam int DESC_CREDITS = 6;
  localparam int ALLOC_DEPTH = 4;

  // configuration bus
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;

  // egress skid store at the pins, in beats
  localparam int EGRESS_FIFO_DEPTH = 6;

  // scan chains, sized for the drop revision
  localparam int SLICE_CHAINS = 8;
  localparam int QUEUE_CHAINS = 12;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_CHAINS + QUEUE_CHAINS + TOP_CHAINS;

endpackage
