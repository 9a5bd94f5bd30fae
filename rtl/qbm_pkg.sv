// Quillwort-BM shared constants
package qbm_pkg;

  // sizes
  localparam int NUM_PORTS       = 8;
  localparam int NUM_QUEUES      = 64;
  localparam int QUEUE_W         = 6;
  localparam int NUM_BANKS       = 12;
  localparam int NUM_CELLS       = 32 * NUM_BANKS;
  localparam int CELL_ID_W       = 9;
  localparam int BANK_ADDR_W     = 9;
  localparam int WORDS_PER_CELL  = 16;
  localparam int BYTES_PER_CELL  = 256;
  localparam int WORD_W          = 128;
  localparam int BEAT_W          = 256;
  localparam int EPOCH_W         = 4;
  localparam int META_W          = 10;
  localparam int FREE_COUNT_W    = 10;
  localparam int OCC_W           = 9;
  localparam int MAX_PACKET_CELLS = 36;

  // credit loop between a partition and the top
  localparam int PORT_FIFO_WORDS = 12;

  // admission states
  localparam logic [1:0] STATE_ONCHIP = 2'd0;
  localparam logic [1:0] STATE_SPILL  = 2'd1;
  localparam logic [1:0] STATE_DROP   = 2'd2;

  // scan chains
  localparam int PORT_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS  = 72;

endpackage
