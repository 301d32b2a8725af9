package gse_pkg;

  // build size
  localparam int NUM_SLICES = 6;
  localparam int SCAN_CHAINS_SLICE = 2;
  localparam int SCAN_CHAINS_TOP = 2 * NUM_SLICES + 2;

  // ingress and egress
  localparam int IN_DATA_W = 512;
  localparam int IN_USER_W = 8;
  localparam int DEST_W = 3;
  localparam int OUT_DATA_W = 256;
  localparam int OUT_USER_W = 8;

  // tile shape
  localparam int SAMPLE_BEATS = 160;
  localparam int SAMPLE_WINDOW_BEATS = 128;
  localparam int SPLAT_BEATS = 192;
  // the reference model and the testbench size their tiles by it
  /* verilator lint_off UNUSEDPARAM */
  localparam int TILE_PIXELS = 256;
  /* verilator lint_on UNUSEDPARAM */
  localparam int DRAIN_BEATS = 128;

  // slice ports
  localparam int IN_CREDITS = 4;
  localparam int CHANNEL_SUM_W = 21;
  localparam int WEIGHT_SUM_W = 23;
  localparam int DRAIN_PIXEL_W = 3 * CHANNEL_SUM_W + WEIGHT_SUM_W;
  localparam int DRAIN_DATA_W = 2 * DRAIN_PIXEL_W;
  localparam int DRAIN_USER_W = 8;
  localparam int MACROS_PER_SLICE = 12;

  // configuration
  localparam int MIN_WEIGHT_W = 13;
  localparam int DEPTH_BIAS_W = 8;
  localparam logic [MIN_WEIGHT_W-1:0] MIN_WEIGHT_DEFAULT = 13'd64;
  localparam logic [DEPTH_BIAS_W-1:0] DEPTH_BIAS_DEFAULT = 8'd0;

  // register ring
  localparam logic [7:0] RING_NODE_ADDR = 8'h20;
  localparam logic [7:0] RING_ID_VALUE = 8'h47;

  // memory test operations
  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ = 2'd2;

endpackage
