// Shared sizes and the register map of belukha_ec
package belukha_pkg;

  // Datapath sizes
  localparam int SAMPLES       = 24;
  localparam int LANES         = 4;
  localparam int LANE_SAMPLES  = 6;
  localparam int SLOTS         = 4;
  localparam int TAPS          = 3;
  localparam int LEVELS        = 4;
  localparam int SAMPLE_W      = 8;
  localparam int ENTRY_W       = 21;
  localparam int ENTRY_FRAC    = 12;
  localparam int STEP_W        = 14;
  localparam int EST_W         = 11;
  localparam int ACC_W         = 28;
  localparam int TRACK_ACC_W   = 26;

  // History and timeline
  localparam int HIST_WORDS    = 256;
  localparam int HIST_WORD_W   = 98;
  localparam int LAG_COUNT     = 12288;
  localparam int LAG_W         = 14;
  localparam int HIST_OFFSET   = 8;
  localparam int DELAY_MIN     = 1;
  localparam int DELAY_MAX     = 12284;

  // Profile
  localparam int PROFILE_WORDS = 768;
  localparam int PROFILE_ADDR_W = 10;

  // Scan ports
  localparam int SCAN_CHAINS   = 20;

  // Register map (byte addresses)
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_SCAN_CFG    = 16'h000C;
  localparam logic [15:0] ADDR_SCAN_RANGE  = 16'h0010;
  localparam logic [15:0] ADDR_SEARCH_CFG  = 16'h0014;
  localparam logic [15:0] ADDR_STEP0       = 16'h0020;
  localparam logic [15:0] ADDR_SLOT0       = 16'h0040;
  localparam logic [15:0] ADDR_TABLE0      = 16'h0100;
  localparam logic [15:0] ADDR_PROFILE     = 16'h8000;

  // Step table after reset: 2mu = 0.0005, 0.001, 0.01, 0.05 with 12 fraction bits
  localparam logic [LEVELS*STEP_W-1:0] STEP_RESET = {14'd205, 14'd41, 14'd4, 14'd2};

endpackage
