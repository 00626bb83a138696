// Register map of belukha_ec on core_clk
//
// We decode a request from the APB bridge in the cycle after its synchronized
// req rises and carry it out in the next one. A table write takes one more
// cycle to merge its byte strobes into the entry that it read, and a profile
// read waits for the profile store. The answer stays with ack until req falls.
// Every output is registered, because the units that take them are spread
// over the core.
module regfile
  import belukha_pkg::*;
#(
  parameter int LAGS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Bridge handshake
  input  logic                      req,
  input  logic                      req_write,
  input  logic [15:0]               req_addr,
  input  logic [31:0]               req_wdata,
  input  logic [3:0]                req_strb,
  output logic                      ack,
  output logic [31:0]               ack_rdata,
  output logic                      ack_err,

  // Lanes
  input  logic                      lanes_loaded,
  input  logic [LANES-1:0]          lane_aligned,
  input  logic [LANES-1:0]          align_error,
  output logic                      align_error_clear,

  // Slots
  output logic [SLOTS-1:0]          slot_in_use,
  output logic [SLOTS-1:0]          slot_adapt_en,
  output logic [SLOTS-1:0]          slot_track_en,
  output logic [STEP_W-1:0]         slot_step [SLOTS],
  output logic [3:0]                slot_track_log2 [SLOTS],
  output logic [15:0]               slot_track_thr [SLOTS],
  output logic [SLOTS-1:0]          slot_delay_wr,
  output logic [LAG_W-1:0]          slot_delay_wr_value,
  input  logic [LAG_W-1:0]          slot_delay [SLOTS],
  input  logic [SLOTS-1:0]          slot_covered,
  input  logic [7:0]                slot_moves [SLOTS],
  output logic [SLOTS-1:0]          slot_table_wr,
  output logic [3:0]                slot_table_index,
  output logic [ENTRY_W-1:0]        slot_table_wr_value,
  input  logic [ENTRY_W-1:0]        slot_table_rd_value [SLOTS],
  input  logic [SLOTS-1:0]          slot_load,

  // Locator and peak search
  output logic                      scan_start,
  output logic [4:0]                window_log2,
  output logic [9:0]                first_window,
  output logic [9:0]                last_window,
  input  logic                      scan_busy,
  output logic                      search_en,
  output logic [LAG_W-1:0]          search_separation,
  output logic [7:0]                search_threshold,
  input  logic                      search_busy,

  // Profile reads
  input  logic                      prof_clear_busy,
  output logic                      prof_rd,
  output logic [PROFILE_ADDR_W-1:0] prof_addr,
  input  logic                      prof_gnt,
  input  logic                      prof_valid,
  input  logic [127:0]              prof_rd_data
);

  localparam logic [9:0]  WINDOW_LAST  = 10'(LAG_COUNT / LAGS - 1);
  localparam logic [4:0]  WINDOW_MIN   = 5'd6;
  localparam logic [4:0]  WINDOW_MAX   = 5'd16;
  localparam logic [31:0] ID_VALUE     = {24'hBEC000, 8'(LAGS)};

  // Byte strobes over the read value of the addressed register
  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [3:0] strobes);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobes[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
  endfunction

  // Request
  logic req_seen;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Address decode
  logic word_aligned;
  logic page_slot;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_scan_cfg;
  logic hit_scan_range;
  logic hit_search_cfg;
  logic hit_step;
  logic hit_slot_cfg;
  logic hit_slot_delay;
  logic hit_slot_stat;
  logic hit_table;
  logic hit_profile;
  logic read_only;
  logic mapped;
  logic decode_err;
  logic [1:0] decode_index;

  assign word_aligned   = (req_addr[1:0] == 2'b00);
  assign page_slot      = word_aligned && (req_addr[15:6] == ADDR_SLOT0[15:6]);
  assign hit_id         = (req_addr == ADDR_ID);
  assign hit_ctrl       = (req_addr == ADDR_CTRL);
  assign hit_status     = (req_addr == ADDR_STATUS);
  assign hit_scan_cfg   = (req_addr == ADDR_SCAN_CFG);
  assign hit_scan_range = (req_addr == ADDR_SCAN_RANGE);
  assign hit_search_cfg = (req_addr == ADDR_SEARCH_CFG);
  assign hit_step       = word_aligned && (req_addr[15:4] == ADDR_STEP0[15:4]);
  assign hit_slot_cfg   = page_slot && (req_addr[3:2] == 2'd0);
  assign hit_slot_delay = page_slot && (req_addr[3:2] == 2'd1);
  assign hit_slot_stat  = page_slot && (req_addr[3:2] == 2'd2);
  // Tap 3 of a table and the top 0x1000 bytes of the profile window hold nothing
  assign hit_table      = word_aligned && (req_addr[15:8] == ADDR_TABLE0[15:8]) && (req_addr[5:4] != 2'd3);
  assign hit_profile    = word_aligned && (req_addr[15:14] == ADDR_PROFILE[15:14]) && (req_addr[13:12] != 2'd3);

  assign read_only    = hit_id | hit_status | hit_slot_stat | hit_profile;
  assign mapped       = read_only | hit_ctrl | hit_scan_cfg | hit_scan_range | hit_search_cfg
                      | hit_step | hit_slot_cfg | hit_slot_delay | hit_table;
  assign decode_err   = ~mapped | (req_write & read_only);
  assign decode_index = hit_table ? req_addr[7:6] : (hit_step ? req_addr[3:2] : req_addr[5:4]);

  // Access sequence
  logic busy;
  logic start;
  logic profile_read;
  logic execute;
  logic merge_table;
  logic profile_wait;
  logic profile_done;
  logic done;

  assign busy         = execute | merge_table | prof_rd | profile_wait;
  assign start        = req_seen & ~ack & ~busy;
  assign profile_read = hit_profile & ~req_write;
  assign profile_done = profile_wait & prof_valid;

  // Decoded request
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_scan_cfg;
  logic       sel_scan_range;
  logic       sel_search_cfg;
  logic       sel_step;
  logic       sel_slot_cfg;
  logic       sel_slot_delay;
  logic       sel_slot_stat;
  logic       sel_table;
  logic       access_err;
  logic [1:0] index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_id           <= 1'b0;
      sel_ctrl         <= 1'b0;
      sel_status       <= 1'b0;
      sel_scan_cfg     <= 1'b0;
      sel_scan_range   <= 1'b0;
      sel_search_cfg   <= 1'b0;
      sel_step         <= 1'b0;
      sel_slot_cfg     <= 1'b0;
      sel_slot_delay   <= 1'b0;
      sel_slot_stat    <= 1'b0;
      sel_table        <= 1'b0;
      access_err       <= 1'b0;
      index            <= '0;
      slot_table_index <= '0;
      prof_addr        <= '0;
    end else if (start) begin
      sel_id           <= hit_id;
      sel_ctrl         <= hit_ctrl;
      sel_status       <= hit_status;
      sel_scan_cfg     <= hit_scan_cfg;
      sel_scan_range   <= hit_scan_range;
      sel_search_cfg   <= hit_search_cfg;
      sel_step         <= hit_step;
      sel_slot_cfg     <= hit_slot_cfg;
      sel_slot_delay   <= hit_slot_delay;
      sel_slot_stat    <= hit_slot_stat;
      sel_table        <= hit_table;
      access_err       <= decode_err;
      index            <= decode_index;
      slot_table_index <= req_addr[5:2];
      prof_addr        <= req_addr[13:4];
    end
  end

  // A profile read that has not been granted is dropped when req falls, which
  // only an APB reset does. Otherwise the answer could rise after the bridge
  // has started its next handshake and be taken for that one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute      <= 1'b0;
      merge_table  <= 1'b0;
      prof_rd      <= 1'b0;
      profile_wait <= 1'b0;
      ack          <= 1'b0;
    end else begin
      execute      <= start & ~profile_read;
      merge_table  <= execute & sel_table & req_write;
      prof_rd      <= (start & profile_read) | (prof_rd & ~prof_gnt & req_seen);
      profile_wait <= (prof_rd & prof_gnt) | (profile_wait & ~prof_valid);
      ack          <= req_seen & (ack | done);
    end
  end

  assign done = (execute & ~(sel_table & req_write)) | merge_table | profile_done;

  // Configuration
  logic              write_now;
  logic              scan_locked;
  logic [STEP_W-1:0] step_table [LEVELS];
  logic [1:0]        step_sel [SLOTS];

  assign write_now   = execute & req_write & ~access_err;
  assign scan_locked = scan_busy | search_busy;

  // Read words
  logic [31:0] ctrl_word;
  logic [31:0] status_word;
  logic [31:0] scan_cfg_word;
  logic [31:0] scan_range_word;
  logic [31:0] search_cfg_word;
  logic [31:0] step_word;
  logic [31:0] slot_cfg_word;
  logic [31:0] slot_delay_word;
  logic [31:0] slot_stat_word;
  logic [31:0] table_word;
  logic [31:0] profile_word;
  logic [31:0] register_word;
  logic [31:0] read_word;

  assign ctrl_word       = {30'd0, search_en, 1'b0};
  assign status_word     = {16'd0, slot_in_use, align_error, lane_aligned, lanes_loaded,
                            prof_clear_busy, search_busy, scan_busy};
  assign scan_cfg_word   = {27'd0, window_log2};
  assign scan_range_word = {6'd0, last_window, 6'd0, first_window};
  assign search_cfg_word = {8'd0, search_threshold, 2'd0, search_separation};
  assign step_word       = {18'd0, step_table[index]};
  assign slot_cfg_word   = {slot_track_thr[index], 4'd0, slot_track_log2[index], 2'd0, step_sel[index],
                            1'b0, slot_track_en[index], slot_adapt_en[index], slot_in_use[index]};
  assign slot_delay_word = {18'd0, slot_delay[index]};
  assign slot_stat_word  = {16'd0, slot_moves[index], 7'd0, slot_covered[index]};
  assign table_word      = {{(32 - ENTRY_W){slot_table_rd_value[index][ENTRY_W-1]}}, slot_table_rd_value[index]};
  assign profile_word    = prof_rd_data[{req_addr[3:2], 5'd0} +: 32];

  assign register_word = ({32{sel_id}}         & ID_VALUE)
                       | ({32{sel_ctrl}}       & ctrl_word)
                       | ({32{sel_status}}     & status_word)
                       | ({32{sel_scan_cfg}}   & scan_cfg_word)
                       | ({32{sel_scan_range}} & scan_range_word)
                       | ({32{sel_search_cfg}} & search_cfg_word)
                       | ({32{sel_step}}       & step_word)
                       | ({32{sel_slot_cfg}}   & slot_cfg_word)
                       | ({32{sel_slot_delay}} & slot_delay_word)
                       | ({32{sel_slot_stat}}  & slot_stat_word);

  assign read_word = profile_wait ? profile_word : (sel_table ? table_word : register_word);

  // Answer
  // ack_rdata and ack_err have no reset and change only as an access ends.
  // A core reset can arrive while the bridge is already taking them, so they
  // must hold through it. ack alone tells whether they are valid.
  always_ff @(posedge clk) begin
    if (execute | profile_done) begin
      ack_rdata <= read_word;
      ack_err   <= access_err;
    end
  end

  // Written words
  // The reserved bits of each merged word are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ctrl_new;
  logic [31:0] scan_cfg_new;
  logic [31:0] scan_range_new;
  logic [31:0] search_cfg_new;
  logic [31:0] step_new;
  logic [31:0] slot_cfg_new;
  logic [31:0] slot_delay_new;
  logic [31:0] table_new;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  window_log2_new;

  assign ctrl_new       = merge_bytes(ctrl_word, req_wdata, req_strb);
  assign scan_cfg_new   = merge_bytes(scan_cfg_word, req_wdata, req_strb);
  assign scan_range_new = merge_bytes(scan_range_word, req_wdata, req_strb);
  assign search_cfg_new = merge_bytes(search_cfg_word, req_wdata, req_strb);
  assign step_new       = merge_bytes(step_word, req_wdata, req_strb);
  assign slot_cfg_new   = merge_bytes(slot_cfg_word, req_wdata, req_strb);
  assign slot_delay_new = merge_bytes(slot_delay_word, req_wdata, req_strb);
  assign table_new      = merge_bytes({11'd0, ack_rdata[ENTRY_W-1:0]}, req_wdata, req_strb);

  always_comb begin
    window_log2_new = scan_cfg_new[4:0];
    if (window_log2_new < WINDOW_MIN) begin
      window_log2_new = WINDOW_MIN;
    end
    if (window_log2_new > WINDOW_MAX) begin
      window_log2_new = WINDOW_MAX;
    end
  end

  // Control and scan settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_en         <= 1'b0;
      window_log2       <= WINDOW_MIN;
      first_window      <= '0;
      last_window       <= '0;
      search_separation <= LAG_W'(8);
      search_threshold  <= '0;
    end else begin
      if (write_now && sel_ctrl) begin
        search_en <= ctrl_new[1];
      end
      // Held while a scan or search runs, so the search uses its own scan's settings
      if (write_now && sel_scan_cfg && !scan_locked) begin
        window_log2 <= window_log2_new;
      end
      if (write_now && sel_scan_range && !scan_locked) begin
        first_window <= (scan_range_new[9:0] > WINDOW_LAST) ? WINDOW_LAST : scan_range_new[9:0];
        last_window  <= (scan_range_new[25:16] > WINDOW_LAST) ? WINDOW_LAST : scan_range_new[25:16];
      end
      if (write_now && sel_search_cfg && !scan_locked) begin
        search_separation <= search_cfg_new[13:0];
        search_threshold  <= search_cfg_new[23:16];
      end
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_start        <= 1'b0;
      align_error_clear <= 1'b0;
    end else begin
      scan_start        <= write_now & sel_ctrl & ctrl_new[0] & ~scan_locked;
      align_error_clear <= write_now & sel_ctrl & ctrl_new[2];
    end
  end

  // Step table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < LEVELS; m++) begin
        step_table[m] <= STEP_RESET[m*STEP_W +: STEP_W];
      end
    end else if (write_now && sel_step) begin
      step_table[index] <= step_new[STEP_W-1:0];
    end
  end

  // Slot settings
  // A load from the peak search wins over an APB write of in_use in the same cycle.
  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    logic slot_write;

    assign slot_write = write_now & sel_slot_cfg & (index == 2'(n));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_in_use[n]     <= 1'b0;
        slot_adapt_en[n]   <= 1'b0;
        slot_track_en[n]   <= 1'b0;
        step_sel[n]        <= '0;
        slot_track_log2[n] <= '0;
        slot_track_thr[n]  <= '0;
        slot_step[n]       <= STEP_RESET[STEP_W-1:0];
      end else begin
        if (slot_load[n]) begin
          slot_in_use[n] <= 1'b1;
        end else if (slot_write) begin
          slot_in_use[n] <= slot_cfg_new[0];
        end
        if (slot_write) begin
          slot_adapt_en[n]   <= slot_cfg_new[1];
          slot_track_en[n]   <= slot_cfg_new[2];
          step_sel[n]        <= slot_cfg_new[5:4];
          slot_track_log2[n] <= slot_cfg_new[11:8];
          slot_track_thr[n]  <= slot_cfg_new[31:16];
        end
        slot_step[n] <= step_table[step_sel[n]];
      end
    end
  end

  // Delay and table writes
  // A write whose strobes miss the field is no write, since a delay write
  // restarts tracking and a table write replaces that cycle's update.
  logic delay_strobed;
  logic table_strobed;

  assign delay_strobed = |req_strb[1:0];
  assign table_strobed = |req_strb[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_delay_wr <= '0;
      slot_table_wr <= '0;
    end else begin
      for (int n = 0; n < SLOTS; n++) begin
        slot_delay_wr[n] <= write_now & sel_slot_delay & delay_strobed & (index == 2'(n));
        slot_table_wr[n] <= merge_table & table_strobed & (index == 2'(n));
      end
    end
  end

  // The written values go without reset, since only the pulses above use them.
  always_ff @(posedge clk) begin
    if (write_now && sel_slot_delay) begin
      slot_delay_wr_value <= slot_delay_new[LAG_W-1:0];
    end
    if (merge_table) begin
      slot_table_wr_value <= table_new[ENTRY_W-1:0];
    end
  end

endmodule
