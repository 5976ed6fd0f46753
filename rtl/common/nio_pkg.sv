package nio_pkg;

  // words and addresses
  localparam int WORD_BITS = 64;
  localparam int PAGE_WORDS = 2048;
  localparam int PHYS_WORDS = 2064;
  localparam int PHYS_COLUMNS = 16512;
  localparam int HALF_WORDS = 512;
  localparam int MAP_COPIES = 4;
  localparam int MAP_SLOTS = 96;
  localparam int REPAIR_ENTRIES = 96;

  // command codes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;
  localparam logic [1:0] OP_REPAIR = 2'd3;

  // fixed latencies in core cycles
  localparam int SLICE_RD_LATENCY = 3;
  localparam int IO_WR_POP_LATENCY = 3;

  // scan chains per level, set from the flop counts of trial synthesis
  localparam int SLICE_SCAN_CHAINS = 11;
  localparam int IO_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int DIE_SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + IO_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
