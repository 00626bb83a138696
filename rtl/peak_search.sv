// Peak search over the scanned profile
//
// After a scan we make one pass over the scanned profile words for each free
// slot, in slot order, and look at one bin a cycle. A pass keeps the largest
// bin that reaches threshold + 8k and lies outside the exclusion zones, and
// then loads it into its slot. The zones of the slots in use are taken at the
// start of each pass; the zone of a bin is added when the bin is loaded.
module peak_search
  import belukha_pkg::*;
#(
  parameter int LAGS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [9:0]                first_window,
  input  logic [9:0]                last_window,
  input  logic [4:0]                window_log2,
  input  logic [LAG_W-1:0]          separation,
  input  logic [7:0]                threshold,
  input  logic [SLOTS-1:0]          slot_in_use,
  input  logic [LAG_W-1:0]          slot_delay [SLOTS],
  output logic                      busy,
  output logic                      prof_rd,
  output logic [PROFILE_ADDR_W-1:0] prof_addr,
  input  logic                      prof_gnt,
  input  logic                      prof_valid,
  input  logic [127:0]              prof_rd_data,
  output logic [SLOTS-1:0]          load,
  output logic [LAG_W-1:0]          load_delay
);

  localparam bit PAIRED       = (LAGS % 16) != 0;
  localparam int UNIT_WINDOWS = PAIRED ? 2 : 1;
  localparam int UNIT_WORDS   = UNIT_WINDOWS * LAGS / 16;
  localparam int TAKEN        = SLOTS - 1;

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    ZONE,
    SCAN,
    DECIDE
  } state_t;

  // Scanned words and threshold
  logic [9:0]                first_unit;
  logic [9:0]                last_unit;
  logic [PROFILE_ADDR_W-1:0] first_word;
  logic [PROFILE_ADDR_W-1:0] last_word;
  logic [8:0]                bin_threshold;

  // unit * UNIT_WORDS as a sum of shifted copies
  function automatic logic [PROFILE_ADDR_W-1:0] first_word_of(input logic [9:0] unit);
    first_word_of = '0;
    for (int b = 0; b < PROFILE_ADDR_W; b++) begin
      if (UNIT_WORDS[b]) begin
        first_word_of = first_word_of + PROFILE_ADDR_W'(unit << b);
      end
    end
  endfunction

  assign first_unit = PAIRED ? {1'b0, first_window[9:1]} : first_window;
  assign last_unit  = (last_window < first_window) ? first_unit
                    : PAIRED ? {1'b0, last_window[9:1]} : last_window;

  // Search control
  state_t                    state;
  logic [1:0]                slot;
  logic [1:0]                zone_step;
  logic                      scan_done;
  logic                      found;
  logic [7:0]                best_value;
  logic [LAG_W-1:0]          best_bin;
  logic                      take;

  assign busy = (state != IDLE);
  assign take = (state == DECIDE) && found && !slot_in_use[slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      slot          <= '0;
      zone_step     <= '0;
      first_word    <= '0;
      last_word     <= '0;
      bin_threshold <= '0;
      load          <= '0;
      load_delay    <= LAG_W'(DELAY_MIN);
    end else begin
      load <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state         <= PICK;
            slot          <= '0;
            first_word    <= first_word_of(first_unit);
            last_word     <= first_word_of(last_unit + 10'd1) - PROFILE_ADDR_W'(1);
            bin_threshold <= 9'(threshold) + {1'b0, window_log2, 3'b000};
          end
        end
        PICK: begin
          if (!slot_in_use[slot]) begin
            state     <= ZONE;
            zone_step <= '0;
          end else if (slot == 2'(SLOTS - 1)) begin
            state <= IDLE;
          end else begin
            slot <= slot + 2'd1;
          end
        end
        ZONE: begin
          zone_step <= zone_step + 2'd1;
          if (zone_step == 2'(SLOTS - 1)) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_done) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          // A slot that was marked in use during its pass is left alone
          if (take) begin
            load[slot] <= 1'b1;
            if (best_bin <= LAG_W'(DELAY_MIN)) begin
              load_delay <= LAG_W'(DELAY_MIN);
            end else if (best_bin > LAG_W'(DELAY_MAX + 1)) begin
              load_delay <= LAG_W'(DELAY_MAX);
            end else begin
              load_delay <= best_bin - LAG_W'(1);
            end
          end
          if (!found || slot == 2'(SLOTS - 1)) begin
            state <= IDLE;
          end else begin
            state <= PICK;
            slot  <= slot + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Zone bounds: a slot's centre is D + 1, a taken bin is its own centre.
  // The bounds are clipped to 0..16383, which covers every bin.
  logic [LAG_W-1:0]          centre_base;
  logic                      centre_carry;
  logic [LAG_W+1:0]          low_sum;
  logic [LAG_W:0]            high_sum;
  logic [LAG_W-1:0]          bound_low;
  logic [LAG_W-1:0]          bound_high;

  assign centre_base  = (state == ZONE) ? slot_delay[zone_step] : best_bin;
  assign centre_carry = (state == ZONE);
  assign low_sum      = {2'b00, centre_base} - {2'b00, separation} + (LAG_W+2)'(centre_carry);
  assign high_sum     = {1'b0, centre_base} + {1'b0, separation} + (LAG_W+1)'(centre_carry);
  assign bound_low    = low_sum[LAG_W+1] ? '0 : low_sum[LAG_W-1:0];
  assign bound_high   = high_sum[LAG_W] ? '1 : high_sum[LAG_W-1:0];

  // Slot zones, refreshed at the start of each pass
  logic                      slot_zone_valid [SLOTS];
  logic [LAG_W-1:0]          slot_zone_low   [SLOTS];
  logic [LAG_W-1:0]          slot_zone_high  [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int z = 0; z < SLOTS; z++) begin
        slot_zone_valid[z] <= 1'b0;
      end
    end else if (state == ZONE) begin
      slot_zone_valid[0] <= slot_in_use[zone_step];
      for (int z = 1; z < SLOTS; z++) begin
        slot_zone_valid[z] <= slot_zone_valid[z-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ZONE) begin
      slot_zone_low[0]  <= bound_low;
      slot_zone_high[0] <= bound_high;
      for (int z = 1; z < SLOTS; z++) begin
        slot_zone_low[z]  <= slot_zone_low[z-1];
        slot_zone_high[z] <= slot_zone_high[z-1];
      end
    end
  end

  // Zones of the bins taken in this search; the last pass needs none
  logic                      taken_zone_valid [TAKEN];
  logic [LAG_W-1:0]          taken_zone_low   [TAKEN];
  logic [LAG_W-1:0]          taken_zone_high  [TAKEN];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int z = 0; z < TAKEN; z++) begin
        taken_zone_valid[z] <= 1'b0;
      end
    end else if (state == IDLE && start) begin
      for (int z = 0; z < TAKEN; z++) begin
        taken_zone_valid[z] <= 1'b0;
      end
    end else if (take) begin
      taken_zone_valid[0] <= 1'b1;
      for (int z = 1; z < TAKEN; z++) begin
        taken_zone_valid[z] <= taken_zone_valid[z-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_zone_low[0]  <= bound_low;
      taken_zone_high[0] <= bound_high;
      for (int z = 1; z < TAKEN; z++) begin
        taken_zone_low[z]  <= taken_zone_low[z-1];
        taken_zone_high[z] <= taken_zone_high[z-1];
      end
    end
  end

  // Word requests: one outstanding, issued when the held word has at most
  // three bins left, so that the next word arrives as the last bin is used
  logic [127:0]              word;
  logic                      have;
  logic [3:0]                index;
  logic                      inflight;
  logic                      requested_all;
  logic [PROFILE_ADDR_W-1:0] word_addr;

  assign prof_rd   = (state == SCAN) && !requested_all && !inflight && (!have || index >= 4'd13);
  assign scan_done = requested_all && !inflight && !have;

  always_ff @(posedge clk) begin
    if (prof_valid) begin
      word <= prof_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_addr     <= '0;
      word_addr     <= '0;
      have          <= 1'b0;
      index         <= '0;
      inflight      <= 1'b0;
      requested_all <= 1'b0;
    end else if (state == ZONE) begin
      prof_addr     <= first_word;
      word_addr     <= first_word;
      have          <= 1'b0;
      index         <= '0;
      inflight      <= 1'b0;
      requested_all <= 1'b0;
    end else begin
      if (prof_rd && prof_gnt) begin
        inflight      <= 1'b1;
        prof_addr     <= prof_addr + PROFILE_ADDR_W'(1);
        requested_all <= (prof_addr == last_word);
      end else if (prof_valid) begin
        inflight <= 1'b0;
      end

      if (have) begin
        index <= index + 4'd1;
        if (index == 4'd15) begin
          word_addr <= word_addr + PROFILE_ADDR_W'(1);
        end
      end

      if (prof_valid) begin
        have <= 1'b1;
      end else if (index == 4'd15) begin
        have <= 1'b0;
      end
    end
  end

  // One bin a cycle
  logic [7:0]                value;
  logic [LAG_W-1:0]          bin;
  logic                      excluded;
  logic                      better;

  assign value = word[{index, 3'b000} +: 8];
  assign bin   = {word_addr, index};

  always_comb begin
    excluded = 1'b0;
    for (int z = 0; z < SLOTS; z++) begin
      if (slot_zone_valid[z] && bin >= slot_zone_low[z] && bin <= slot_zone_high[z]) begin
        excluded = 1'b1;
      end
    end
    for (int z = 0; z < TAKEN; z++) begin
      if (taken_zone_valid[z] && bin >= taken_zone_low[z] && bin <= taken_zone_high[z]) begin
        excluded = 1'b1;
      end
    end
  end

  assign better = have && !excluded && ({1'b0, value} >= bin_threshold) && (!found || value > best_value);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found      <= 1'b0;
      best_value <= '0;
      best_bin   <= '0;
    end else if (state == ZONE) begin
      found <= 1'b0;
    end else if (better) begin
      found      <= 1'b1;
      best_value <= value;
      best_bin   <= bin;
    end
  end

endmodule
