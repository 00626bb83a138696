// Classes of the belukha_ec testbench
package belukha_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import belukha_model::*;

  localparam int NEVER         = 32'h7FFF_FFFF;
  localparam int LOOKAHEAD     = 24;
  localparam int SAMPLE_RING   = 1 << 14;
  localparam int CYCLE_RING    = 1 << 10;
  localparam int CHANGE_MARGIN = 6;
  localparam int PRINT_LIMIT   = 12;
  localparam int CAPTURE_RING  = 32;
  localparam int LATENCY_BOUND = 10;
  localparam int TRACE_CYCLES  = 4096;

  typedef enum int {TX_RANDOM, TX_HOLD, TX_PATTERN, TX_PERIODIC, TX_SPARSE} tx_mode_t;
  typedef enum int {RX_CHANNEL, RX_PERIODIC} rx_mode_t;

  `include "belukha_stimulus.svh"
  `include "belukha_checker.svh"
  `include "belukha_bench.svh"
  `include "belukha_tests.svh"

endpackage
