package sdm_pkg;

  localparam int CARRIERS = 8;
  localparam int COLUMNS = 4;

  // pipeline constants
  localparam int FEED_LATENCY = 5;
  localparam int TILE_LATENCY = 9;
  localparam int SUM_LATENCY = 3;

  // registers that carry the modulator start from the frame timer to the east end
  localparam int START_STAGES = 2;

  // datapath widths
  localparam int TILE_WIDTH = 14;
  localparam int COLUMN_WIDTH = 15;
  localparam int PAIR_WIDTH = 16;
  localparam int SUM_WIDTH = 17;

  // delay buffer bookkeeping
  localparam int NUMBER_WIDTH = 11;
  localparam int DELAY_WIDTH = 9;
  localparam int MAX_DELAY = 256;
  localparam int COUNT_WIDTH = 16;

endpackage
