// Reflection locator and echo canceller for one fiber
module belukha_ec
  import belukha_pkg::*;
#(
  parameter int LAGS = 24
) (
  // West: ADC lanes
  input  logic                   rxl_clk0,
  input  logic                   rxl_clk1,
  input  logic                   rxl_clk2,
  input  logic                   rxl_clk3,
  input  logic [47:0]            rxl_data0,
  input  logic [47:0]            rxl_data1,
  input  logic [47:0]            rxl_data2,
  input  logic [47:0]            rxl_data3,
  input  logic                   rxl_marker0,
  input  logic                   rxl_marker1,
  input  logic                   rxl_marker2,
  input  logic                   rxl_marker3,

  // North: transmit tap, frame strobe, core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [47:0]            tx_data,
  input  logic                   tx_valid,
  input  logic                   frame_strobe,

  // East: cleaned samples
  output logic [191:0]           eq_data,
  output logic                   eq_valid,

  // South: APB4
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic [15:0]            apb_addr,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [31:0]            apb_wdata,
  input  logic [3:0]             apb_strb,
  input  logic [2:0]             apb_prot,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // South: scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst_sync_n;

  reset_sync u_core_rst (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  // Lanes
  logic [LANES-1:0]       lane_clk;
  logic [47:0]            lane_pin_data [LANES];
  logic [LANES-1:0]       lane_pin_marker;
  logic [47:0]            lane_rd_data [LANES];
  logic [LANES-1:0]       lane_rd_marker;
  logic [LANES-1:0]       lane_aligned;
  logic                   lane_load;

  assign lane_clk         = {rxl_clk3, rxl_clk2, rxl_clk1, rxl_clk0};
  assign lane_pin_data[0] = rxl_data0;
  assign lane_pin_data[1] = rxl_data1;
  assign lane_pin_data[2] = rxl_data2;
  assign lane_pin_data[3] = rxl_data3;
  assign lane_pin_marker  = {rxl_marker3, rxl_marker2, rxl_marker1, rxl_marker0};

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    lane_rx u_lane (
      .rxl_clk       (lane_clk[n]),
      .rxl_data      (lane_pin_data[n]),
      .rxl_marker    (lane_pin_marker[n]),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .core_clk      (core_clk),
      .core_rst_sync_n (core_rst_sync_n),
      .load          (lane_load),
      .rd_data       (lane_rd_data[n]),
      .rd_marker     (lane_rd_marker[n]),
      .aligned_sync  (lane_aligned[n])
    );
  end

  // Sample path
  logic [191:0]           samples;
  logic                   samples_valid;
  logic [LANES-1:0]       align_error;
  logic                   align_error_clear;
  logic                   lanes_loaded;

  sample_pipe u_sample_pipe (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .frame_strobe  (frame_strobe),
    .lane_rd_data  (lane_rd_data),
    .lane_rd_marker(lane_rd_marker),
    .lane_aligned  (lane_aligned),
    .lane_load     (lane_load),
    .error_clear   (align_error_clear),
    .align_error   (align_error),
    .loaded        (lanes_loaded),
    .samples       (samples),
    .samples_valid (samples_valid)
  );

  // History writer and the five history copies
  localparam int HISTS = SLOTS + 1;

  logic                   hist_phase;
  logic                   hist_wr_en;
  logic [7:0]             hist_wr_addr;
  logic [HIST_WORD_W-1:0] hist_wr_data;
  logic [HIST_WORD_W-1:0] hist_bypass_pack;
  logic [HIST_WORD_W-1:0] hist_bypass_last;
  logic [8:0]             hist_words_written;
  logic [HISTS-1:0]       hist_rd_en;
  logic [7:0]             hist_rd_addr [HISTS];
  logic [HIST_WORD_W-1:0] hist_rd_data [HISTS];

  hist_writer u_hist_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .phase         (hist_phase),
    .wr_en         (hist_wr_en),
    .wr_addr       (hist_wr_addr),
    .wr_data       (hist_wr_data),
    .bypass_pack   (hist_bypass_pack),
    .bypass_last   (hist_bypass_last),
    .words_written (hist_words_written)
  );

  for (genvar h = 0; h < HISTS; h++) begin : g_hist
    hist_port u_hist (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .wr_en     (hist_wr_en),
      .wr_addr   (hist_wr_addr),
      .wr_data   (hist_wr_data),
      .rd_en     (hist_rd_en[h]),
      .rd_addr   (hist_rd_addr[h]),
      .rd_data   (hist_rd_data[h])
    );
  end

  // Register file and its APB bridge
  logic                   bus_req;
  logic                   bus_write;
  logic [15:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic [3:0]             bus_strb;
  logic                   bus_ack;
  logic [31:0]            bus_rdata;
  logic                   bus_err;

  apb_bridge u_apb_bridge (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .core_rst_n    (core_rst_n),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_strb      (apb_strb),
    .apb_prot      (apb_prot),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .req           (bus_req),
    .req_write     (bus_write),
    .req_addr      (bus_addr),
    .req_wdata     (bus_wdata),
    .req_strb      (bus_strb),
    .ack           (bus_ack),
    .ack_rdata     (bus_rdata),
    .ack_err       (bus_err)
  );

  // Slot controls
  logic [SLOTS-1:0]       slot_in_use;
  logic [SLOTS-1:0]       slot_adapt_en;
  logic [SLOTS-1:0]       slot_track_en;
  logic [STEP_W-1:0]      slot_step [SLOTS];
  logic [3:0]             slot_track_log2 [SLOTS];
  logic [15:0]            slot_track_thr [SLOTS];
  logic [SLOTS-1:0]       slot_delay_wr;
  logic [LAG_W-1:0]       slot_delay_wr_value;
  logic [LAG_W-1:0]       slot_delay [SLOTS];
  logic [SLOTS-1:0]       slot_covered;
  logic [7:0]             slot_moves [SLOTS];
  logic [SLOTS-1:0]       slot_table_wr;
  logic [3:0]             slot_table_index;
  logic [ENTRY_W-1:0]     slot_table_wr_value;
  logic [ENTRY_W-1:0]     slot_table_rd_value [SLOTS];
  logic [SLOTS-1:0]       slot_load;
  logic [LAG_W-1:0]       slot_load_delay;

  // Locator and peak search controls
  logic                   scan_start;
  logic [4:0]             window_log2;
  logic [9:0]             first_window;
  logic [9:0]             last_window;
  logic                   scan_busy;
  logic                   scan_done;
  logic                   search_en;
  logic [LAG_W-1:0]       search_separation;
  logic [7:0]             search_threshold;
  logic                   search_busy;

  // Profile ports
  logic                   prof_clear_busy;
  logic                   loc_prof_wr;
  logic [PROFILE_ADDR_W-1:0] loc_prof_addr;
  logic [127:0]           loc_prof_data;
  logic                   pk_prof_rd;
  logic [PROFILE_ADDR_W-1:0] pk_prof_addr;
  logic                   pk_prof_gnt;
  logic                   pk_prof_valid;
  logic                   bus_prof_rd;
  logic [PROFILE_ADDR_W-1:0] bus_prof_addr;
  logic                   bus_prof_gnt;
  logic                   bus_prof_valid;
  logic [127:0]           prof_rd_data;

  regfile #(.LAGS(LAGS)) u_regfile (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .req               (bus_req),
    .req_write         (bus_write),
    .req_addr          (bus_addr),
    .req_wdata         (bus_wdata),
    .req_strb          (bus_strb),
    .ack               (bus_ack),
    .ack_rdata         (bus_rdata),
    .ack_err           (bus_err),
    .lanes_loaded      (lanes_loaded),
    .lane_aligned      (lane_aligned),
    .align_error       (align_error),
    .align_error_clear (align_error_clear),
    .slot_in_use       (slot_in_use),
    .slot_adapt_en     (slot_adapt_en),
    .slot_track_en     (slot_track_en),
    .slot_step         (slot_step),
    .slot_track_log2   (slot_track_log2),
    .slot_track_thr    (slot_track_thr),
    .slot_delay_wr     (slot_delay_wr),
    .slot_delay_wr_value (slot_delay_wr_value),
    .slot_delay        (slot_delay),
    .slot_covered      (slot_covered),
    .slot_moves        (slot_moves),
    .slot_table_wr     (slot_table_wr),
    .slot_table_index  (slot_table_index),
    .slot_table_wr_value (slot_table_wr_value),
    .slot_table_rd_value (slot_table_rd_value),
    .slot_load         (slot_load),
    .scan_start        (scan_start),
    .window_log2       (window_log2),
    .first_window      (first_window),
    .last_window       (last_window),
    .scan_busy         (scan_busy),
    .search_en         (search_en),
    .search_separation (search_separation),
    .search_threshold  (search_threshold),
    .search_busy       (search_busy),
    .prof_clear_busy   (prof_clear_busy),
    .prof_rd           (bus_prof_rd),
    .prof_addr         (bus_prof_addr),
    .prof_gnt          (bus_prof_gnt),
    .prof_valid        (bus_prof_valid),
    .prof_rd_data      (prof_rd_data)
  );

  // Canceller slots, each on its own history copy
  logic [SLOTS*SAMPLES*EST_W-1:0] slot_est;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    canceller_slot u_slot (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .hist_phase      (hist_phase),
      .hist_wr_addr    (hist_wr_addr),
      .hist_words_written (hist_words_written),
      .hist_bypass_pack (hist_bypass_pack),
      .hist_bypass_last (hist_bypass_last),
      .hist_rd_en      (hist_rd_en[s]),
      .hist_rd_addr    (hist_rd_addr[s]),
      .hist_rd_data    (hist_rd_data[s]),
      .residual        (eq_data),
      .residual_valid  (eq_valid),
      .in_use          (slot_in_use[s]),
      .adapt_en        (slot_adapt_en[s]),
      .track_en        (slot_track_en[s]),
      .step            (slot_step[s]),
      .track_log2      (slot_track_log2[s]),
      .track_thr       (slot_track_thr[s]),
      .delay_wr        (slot_delay_wr[s]),
      .delay_wr_value  (slot_delay_wr_value),
      .load            (slot_load[s]),
      .load_delay      (slot_load_delay),
      .delay           (slot_delay[s]),
      .covered         (slot_covered[s]),
      .moves           (slot_moves[s]),
      .table_wr        (slot_table_wr[s]),
      .table_index     (slot_table_index),
      .table_wr_value  (slot_table_wr_value),
      .table_rd_value  (slot_table_rd_value[s]),
      .est             (slot_est[s*SAMPLES*EST_W +: SAMPLES*EST_W])
    );
  end

  // Subtraction and the east register row
  output_row u_output_row (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .samples       (samples),
    .samples_valid (samples_valid),
    .slot_est      (slot_est),
    .eq_data       (eq_data),
    .eq_valid      (eq_valid)
  );

  // Locator on the fifth history copy
  locator #(.LAGS(LAGS)) u_locator (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .hist_phase      (hist_phase),
    .hist_wr_addr    (hist_wr_addr),
    .hist_words_written (hist_words_written),
    .hist_bypass_pack (hist_bypass_pack),
    .hist_bypass_last (hist_bypass_last),
    .hist_rd_en      (hist_rd_en[SLOTS]),
    .hist_rd_addr    (hist_rd_addr[SLOTS]),
    .hist_rd_data    (hist_rd_data[SLOTS]),
    .residual        (eq_data),
    .residual_valid  (eq_valid),
    .start           (scan_start),
    .window_log2     (window_log2),
    .first_window    (first_window),
    .last_window     (last_window),
    .prof_ready      (~prof_clear_busy),
    .busy            (scan_busy),
    .done            (scan_done),
    .prof_wr         (loc_prof_wr),
    .prof_addr       (loc_prof_addr),
    .prof_data       (loc_prof_data)
  );

  // Peak search
  peak_search #(.LAGS(LAGS)) u_peak_search (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .start           (scan_done & search_en),
    .first_window    (first_window),
    .last_window     (last_window),
    .window_log2     (window_log2),
    .separation      (search_separation),
    .threshold       (search_threshold),
    .slot_in_use     (slot_in_use),
    .slot_delay      (slot_delay),
    .busy            (search_busy),
    .prof_rd         (pk_prof_rd),
    .prof_addr       (pk_prof_addr),
    .prof_gnt        (pk_prof_gnt),
    .prof_valid      (pk_prof_valid),
    .prof_rd_data    (prof_rd_data),
    .load            (slot_load),
    .load_delay      (slot_load_delay)
  );

  // Profile macros
  profile_store u_profile_store (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .clear_busy      (prof_clear_busy),
    .wr              (loc_prof_wr),
    .wr_addr         (loc_prof_addr),
    .wr_data         (loc_prof_data),
    .search_rd       (pk_prof_rd),
    .search_addr     (pk_prof_addr),
    .search_gnt      (pk_prof_gnt),
    .search_valid    (pk_prof_valid),
    .bus_rd          (bus_prof_rd),
    .bus_addr        (bus_prof_addr),
    .bus_gnt         (bus_prof_gnt),
    .bus_valid       (bus_prof_valid),
    .rd_data         (prof_rd_data)
  );

endmodule
