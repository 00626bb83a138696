// Canceller slot: one echo at delay D, cancelled by three tap tables that are
// indexed by the symbol level and adapted by LMS.
//
// A history reader delivers the 28 symbols at lags D-1 to D+3 two edges ahead
// of each eq_data word, and the estimate register sums the three selected
// entries one edge ahead. Every second word comes back as the residual to
// adapt on. Two of its samples are multiplied by the step in the next cycle,
// and the product register updates the entries one cycle later, which closes
// the four-cycle loop. Early/late sums on the same two samples move D by one
// symbol.
module canceller_slot
  import belukha_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       hist_phase,
  input  logic [7:0]                 hist_wr_addr,
  input  logic [8:0]                 hist_words_written,
  input  logic [HIST_WORD_W-1:0]     hist_bypass_pack,
  input  logic [HIST_WORD_W-1:0]     hist_bypass_last,
  output logic                       hist_rd_en,
  output logic [7:0]                 hist_rd_addr,
  input  logic [HIST_WORD_W-1:0]     hist_rd_data,
  input  logic [SAMPLES*SAMPLE_W-1:0] residual,
  input  logic                       residual_valid,
  input  logic                       in_use,
  input  logic                       adapt_en,
  input  logic                       track_en,
  input  logic [STEP_W-1:0]          step,
  input  logic [3:0]                 track_log2,
  input  logic [15:0]                track_thr,
  input  logic                       delay_wr,
  input  logic [LAG_W-1:0]           delay_wr_value,
  input  logic                       load,
  input  logic [LAG_W-1:0]           load_delay,
  output logic [LAG_W-1:0]           delay,
  output logic                       covered,
  output logic [7:0]                 moves,
  input  logic                       table_wr,
  input  logic [3:0]                 table_index,
  input  logic [ENTRY_W-1:0]         table_wr_value,
  output logic [ENTRY_W-1:0]         table_rd_value,
  output logic [SAMPLES*EST_W-1:0]   est
);

  localparam int WIDTH     = 28;
  localparam int HALF      = SAMPLES / 2;
  localparam int DELTA_W   = ENTRY_W + 1;
  localparam int PRODUCT_W = ENTRY_W + 2;
  localparam int SUM_W     = ENTRY_W + 2;
  localparam int TERM_W    = SAMPLE_W + 3;
  localparam int DIFF_W    = TRACK_ACC_W + 1;
  localparam int LAG_MAX   = DELAY_MAX - 1;

  // Delay, held as the reader's lag D - 1
  // Load beats an APB write, and both beat a tracking move.
  logic [LAG_W-1:0] lag;
  logic [LAG_W-1:0] written_delay;
  logic [LAG_W-1:0] written_lag;
  logic             move_down;
  logic             move_up;
  logic             lag_change;
  logic             reader_restart;
  logic             shift_down;
  logic             shift_up;

  assign written_delay = load ? load_delay : delay_wr_value;
  assign written_lag   = (written_delay < LAG_W'(DELAY_MIN)) ? '0
                       : (written_delay > LAG_W'(DELAY_MAX)) ? LAG_W'(LAG_MAX)
                       : written_delay - 1'b1;
  assign lag_change    = load || delay_wr || move_down || move_up;
  assign delay         = lag + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag            <= '0;
      reader_restart <= 1'b0;
      shift_down     <= 1'b0;
      shift_up       <= 1'b0;
      moves          <= '0;
    end else begin
      reader_restart <= load || delay_wr;
      shift_down     <= 1'b0;
      shift_up       <= 1'b0;
      if (load || delay_wr) begin
        lag <= written_lag;
      end else if (move_down) begin
        lag        <= lag - 1'b1;
        shift_down <= 1'b1;
        moves      <= moves + 8'd1;
      end else if (move_up) begin
        lag      <= lag + 1'b1;
        shift_up <= 1'b1;
        moves    <= moves + 8'd1;
      end
    end
  end

  // History reader
  logic [2*WIDTH-1:0] sym;
  logic [WIDTH-1:0]   sym_valid;
  logic               reader_ready;

  hist_reader #(
    .WIDTH (WIDTH)
  ) u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .lag                (lag),
    .restart            (reader_restart),
    .hist_phase         (hist_phase),
    .hist_wr_addr       (hist_wr_addr),
    .hist_words_written (hist_words_written),
    .hist_bypass_pack   (hist_bypass_pack),
    .hist_bypass_last   (hist_bypass_last),
    .rd_en              (hist_rd_en),
    .rd_addr            (hist_rd_addr),
    .rd_data            (hist_rd_data),
    .sym                (sym),
    .sym_valid          (sym_valid),
    .ready              (reader_ready)
  );

  // The symbols already mark a refilling reader invalid
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_ready = reader_ready;

  // Activity
  // A delay write or load silences the slot for 16 estimates while the reader
  // refills. Symbols of an inactive slot count as invalid, so the estimate is
  // zero and nothing adapts or tracks on them. Active is in_use_q with the
  // refill count at zero, kept in a register of its own for timing.
  logic       in_use_q;
  logic [4:0] refill;
  logic       active;
  logic       table_clear;

  assign table_clear = load || (in_use_q && !in_use);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= 1'b0;
      active   <= 1'b0;
      refill   <= '0;
    end else begin
      in_use_q <= in_use;
      active   <= in_use && !load && !delay_wr && refill <= 5'd1;
      if (load || delay_wr) begin
        refill <= 5'd16;
      end else if (refill != 5'd0) begin
        refill <= refill - 5'd1;
      end
    end
  end

  // Tap tables, entry[t][v] for tap t and level code v
  logic [ENTRY_W-1:0] entry [TAPS][LEVELS];

  // Symbol decode: one-hot level of every valid symbol of an active slot
  logic [LEVELS-1:0] pick [WIDTH];

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      for (int v = 0; v < LEVELS; v++) begin
        pick[k][v] = active && sym_valid[k] && sym[2*k +: 2] == 2'(v);
      end
    end
  end

  // Estimate
  // Sample i uses tap t through symbol k = 24 - i + t of the reader.
  logic [SAMPLES*EST_W-1:0] est_next;
  logic                     est_live;
  logic                     est_clk;

  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      logic signed [SUM_W-1:0] sum;
      sum = '0;
      for (int t = 0; t < TAPS; t++) begin
        logic [ENTRY_W-1:0] term;
        term = '0;
        for (int v = 0; v < LEVELS; v++) begin
          term = term | (entry[t][v] & {ENTRY_W{pick[SAMPLES - i + t][v]}});
        end
        sum = sum + SUM_W'($signed(term));
      end
      est_next[i*EST_W +: EST_W] = sum[SUM_W-1 -: EST_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_live <= 1'b0;
    end else begin
      est_live <= active;
    end
  end

  clock_gate u_est_gate (
    .clk     (clk),
    .en      (active || est_live || !rst_n),
    .test_en (scan_en),
    .gclk    (est_clk)
  );

  always_ff @(posedge est_clk) begin
    if (!rst_n) begin
      est <= '0;
    end else begin
      est <= est_next;
    end
  end

  // Update pipeline
  // Only the words registered at even edges after reset adapt and track. The
  // symbols of their samples a = j and b = j + 12 are captured at the odd edge
  // before the word and held up to the product edge after it. The cycles that
  // end in odd edges are those with hist_phase high. The ring leads the word at
  // the product stage by one j. A delay change at any of the four edges up to
  // the product edge drops the word, because its symbols belong to the old
  // delay.
  localparam int SPAN = 5;  // early, taps 0 to 2, late

  typedef struct packed {
    logic [SPAN-1:0][1:0] code_a;
    logic [SPAN-1:0][1:0] code_b;
  } pair_symbols_t;

  typedef struct packed {
    logic early_a;
    logic late_a;
    logic early_b;
    logic late_b;
    logic ok;
  } pair_flags_t;

  logic [HALF-1:0] j_ring;
  logic            lag_change_q;
  pair_symbols_t   capture;
  pair_symbols_t   pair;
  pair_flags_t     capture_flags;
  pair_flags_t     pair_flags;
  logic            pair_clk;

  // The pair sits at symbols 23 - j (a) and 11 - j (b) onward
  always_comb begin
    logic [SPAN-1:0] valid_a;
    logic [SPAN-1:0] valid_b;
    logic [1:0]      same;
    capture.code_a = '0;
    capture.code_b = '0;
    valid_a        = '0;
    valid_b        = '0;
    for (int i = 0; i < HALF; i++) begin
      capture.code_a = capture.code_a | (sym[2*(23 - i) +: 2*SPAN] & {(2*SPAN){j_ring[i]}});
      capture.code_b = capture.code_b | (sym[2*(11 - i) +: 2*SPAN] & {(2*SPAN){j_ring[i]}});
      valid_a        = valid_a | (sym_valid[23 - i +: SPAN] & {SPAN{j_ring[i]}});
      valid_b        = valid_b | (sym_valid[11 - i +: SPAN] & {SPAN{j_ring[i]}});
    end
    valid_a = valid_a & {SPAN{active}};
    valid_b = valid_b & {SPAN{active}};
    same = 2'(capture.code_a[1] == capture.code_b[1]) + 2'(capture.code_a[2] == capture.code_b[2])
         + 2'(capture.code_a[3] == capture.code_b[3]);
    capture_flags.early_a = valid_a[0];
    capture_flags.late_a  = valid_a[4];
    capture_flags.early_b = valid_b[0];
    capture_flags.late_b  = valid_b[4];
    capture_flags.ok      = (&valid_a[3:1]) && (&valid_b[3:1]) && same < 2'd2 && !lag_change_q && !lag_change;
  end

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (hist_phase || !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= capture;
  end

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      j_ring     <= HALF'(1 << 1);
      pair_flags <= '0;
    end else begin
      j_ring     <= {j_ring[HALF-2:0], j_ring[HALF-1]};
      pair_flags <= capture_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_change_q <= 1'b0;
    end else begin
      lag_change_q <= lag_change;
    end
  end

  // Product register, one cycle after eq_data
  // Besides the two products we keep half their sum, the delta of an entry
  // that both samples select, so that the loop holds only a two-input add.
  logic signed [SAMPLE_W-1:0] residual_a;
  logic signed [SAMPLE_W-1:0] residual_b;
  logic signed [DELTA_W-1:0]  product_a;
  logic signed [DELTA_W-1:0]  product_b;
  logic signed [DELTA_W-1:0]  product_mean;
  logic signed [TERM_W-1:0]   early_term;
  logic signed [TERM_W-1:0]   late_term;
  logic [LEVELS-1:0]          hit_a [TAPS];
  logic [LEVELS-1:0]          hit_b [TAPS];
  logic                       adapting;
  logic                       counting;
  logic                       pair_ok;

  always_comb begin
    residual_a = '0;
    residual_b = '0;
    for (int i = 0; i < HALF; i++) begin
      residual_a = residual_a | (residual[SAMPLE_W*i +: SAMPLE_W] & {SAMPLE_W{j_ring[(i + 1) % HALF]}});
      residual_b = residual_b | (residual[SAMPLE_W*(i + HALF) +: SAMPLE_W] & {SAMPLE_W{j_ring[(i + 1) % HALF]}});
    end
  end

  // The pair register already holds the next word's symbols in the cycle
  // after an odd edge, so hist_phase must qualify it
  assign pair_ok = pair_flags.ok && hist_phase && !lag_change && !lag_change_q && residual_valid;

  // Residual times the level of a symbol: -3, -1, +1 or +3, zero if invalid
  function automatic logic signed [TERM_W-1:0] level_term(logic [1:0] code, logic valid,
                                                          logic signed [SAMPLE_W-1:0] value);
    logic signed [TERM_W-1:0] single;
    logic signed [TERM_W-1:0] triple;
    single = TERM_W'(value);
    triple = single + (single <<< 1);
    case ({valid, code})
      3'b100:  return -triple;
      3'b101:  return -single;
      3'b110:  return single;
      3'b111:  return triple;
      default: return '0;
    endcase
  endfunction

  // Step times a signed value of up to 10 bits, as a radix-4 Booth sum: five
  // digits of -2 to +2 select 0, step or 2 step, and a negative digit adds
  // its one in the carry vector, so the adder tree stays shallow.
  function automatic logic signed [PRODUCT_W-1:0] step_product(logic [STEP_W-1:0] factor,
                                                                logic signed [9:0] value);
    logic [10:0]                 padded;
    logic signed [PRODUCT_W-1:0] partial;
    logic [PRODUCT_W-1:0]        carries;
    logic signed [PRODUCT_W-1:0] total;
    padded  = {value, 1'b0};
    total   = '0;
    carries = '0;
    for (int i = 0; i < 5; i++) begin
      logic [2:0]  digit;
      logic [15:0] magnitude;
      digit = padded[2*i +: 3];
      case (digit)
        3'b001, 3'b010: magnitude = {2'b00, factor};
        3'b011:         magnitude = {1'b0, factor, 1'b0};
        3'b100:         magnitude = {1'b0, factor, 1'b0};
        3'b101, 3'b110: magnitude = {2'b00, factor};
        default:        magnitude = '0;
      endcase
      partial = PRODUCT_W'($signed({1'b0, magnitude}));
      if (digit[2] && digit != 3'b111) begin
        partial = ~partial;
        carries[2*i] = 1'b1;
      end
      total = total + (partial <<< (2 * i));
    end
    return total + $signed(carries);
  endfunction

  // Local copy of the step. The register file sits at the centre of the die,
  // so its value arrives a cycle late rather than through the product's cone.
  logic [STEP_W-1:0] step_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_held <= '0;
    end else begin
      step_held <= step;
    end
  end

  // A single product fits DELTA_W bits, and so does half the sum
  logic signed [PRODUCT_W-1:0] product_sum;

  assign product_sum = step_product(step_held, 10'(residual_a) + 10'(residual_b));

  always_ff @(posedge pair_clk) begin
    product_a    <= DELTA_W'(step_product(step_held, 10'(residual_a)));
    product_b    <= DELTA_W'(step_product(step_held, 10'(residual_b)));
    product_mean <= DELTA_W'(product_sum >>> 1);
    early_term   <= level_term(pair.code_a[0], pair_flags.early_a, residual_a)
                  + level_term(pair.code_b[0], pair_flags.early_b, residual_b);
    late_term    <= level_term(pair.code_a[4], pair_flags.late_a, residual_a)
                  + level_term(pair.code_b[4], pair_flags.late_b, residual_b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapting <= 1'b0;
      counting <= 1'b0;
      for (int t = 0; t < TAPS; t++) begin
        hit_a[t] <= '0;
        hit_b[t] <= '0;
      end
    end else begin
      adapting <= pair_ok && adapt_en && in_use;
      counting <= pair_ok;
      for (int t = 0; t < TAPS; t++) begin
        for (int v = 0; v < LEVELS; v++) begin
          hit_a[t][v] <= pair_ok && adapt_en && in_use && pair.code_a[t+1] == 2'(v);
          hit_b[t][v] <= pair_ok && adapt_en && in_use && pair.code_b[t+1] == 2'(v);
        end
      end
    end
  end

  // Table update
  // entry + delta with 21-bit saturation in one cycle. The APB write replaces
  // that cycle's update of its entry, a clear beats both, and the shift after
  // a tracking move comes from the table as it stood.
  logic table_clk;

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (adapting || table_wr || table_clear || shift_down || shift_up || !rst_n),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  function automatic logic [ENTRY_W-1:0] saturate(logic signed [DELTA_W:0] value);
    if (value[DELTA_W:ENTRY_W-1] == '0 || value[DELTA_W:ENTRY_W-1] == '1) begin
      return value[ENTRY_W-1:0];
    end
    return {value[DELTA_W], {(ENTRY_W - 1){!value[DELTA_W]}}};
  endfunction

  always_ff @(posedge table_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int v = 0; v < LEVELS; v++) begin
        logic signed [DELTA_W-1:0] delta;
        delta = (hit_a[t][v] && hit_b[t][v]) ? product_mean
              : hit_a[t][v] ? product_a
              : hit_b[t][v] ? product_b
              : '0;
        if (!rst_n || table_clear) begin
          entry[t][v] <= '0;
        end else if (table_wr && table_index == 4'(LEVELS * t + v)) begin
          entry[t][v] <= table_wr_value;
        end else if (shift_down) begin
          entry[t][v] <= (t == 0) ? '0 : entry[(t + TAPS - 1) % TAPS][v];
        end else if (shift_up) begin
          entry[t][v] <= (t == TAPS - 1) ? '0 : entry[(t + 1) % TAPS][v];
        end else begin
          entry[t][v] <= saturate((DELTA_W+1)'($signed(entry[t][v])) + (DELTA_W+1)'(delta));
        end
      end
    end
  end

  // APB read of an entry, zero past the last one
  always_comb begin
    table_rd_value = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int v = 0; v < LEVELS; v++) begin
        if (table_index == 4'(LEVELS * t + v)) begin
          table_rd_value = entry[t][v];
        end
      end
    end
  end

  // Early/late tracking
  // Sums run over 2^(6 + track_log2) counted words. At the end of a window
  // the sums stand for one cycle while we form |E| - |L| as +-(E -+ L). The
  // comparison with the threshold follows, and the move one edge after it.
  // When track_log2 drops below the count, the next counted word is the window's last.
  logic                            tracking;
  logic                            tracking_q;
  logic                            track_count_now;
  logic                            window_end;
  logic                            window_closed;
  logic                            deciding;
  logic [14:0]                     track_count;
  logic [14:0]                     track_last;
  logic signed [TRACK_ACC_W-1:0]   early_sum;
  logic signed [TRACK_ACC_W-1:0]   late_sum;
  logic signed [DIFF_W-1:0]        track_diff;
  logic                            early_negative;
  logic signed [DIFF_W-1:0]        threshold;
  logic                            track_clk;
  logic                            decide_clk;

  assign tracking        = in_use && track_en;
  assign track_count_now = tracking && counting;
  assign window_end      = track_count_now && track_count >= track_last;
  assign threshold       = DIFF_W'({track_thr, 8'd0});

  // The last count of a window, 2^(6 + min(track_log2, 9)) - 1
  always_comb begin
    track_last = 15'h003F;
    for (int i = 0; i < 9; i++) begin
      track_last[6 + i] = track_log2 > 4'(i);
    end
  end

  clock_gate u_track_gate (
    .clk     (clk),
    .en      (tracking || tracking_q || !rst_n),
    .test_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking_q    <= 1'b0;
      window_closed <= 1'b0;
      deciding      <= 1'b0;
    end else begin
      tracking_q    <= tracking;
      window_closed <= tracking && !lag_change && window_end;
      deciding      <= tracking && !lag_change && window_closed;
    end
  end

  always_ff @(posedge track_clk) begin
    if (!rst_n || !tracking || lag_change) begin
      early_sum   <= '0;
      late_sum    <= '0;
      track_count <= '0;
    end else if (window_closed || window_end) begin
      // The closed sums stay for one cycle, and the new window starts after them
      early_sum   <= window_closed ? (track_count_now ? TRACK_ACC_W'(early_term) : '0) : early_sum + TRACK_ACC_W'(early_term);
      late_sum    <= window_closed ? (track_count_now ? TRACK_ACC_W'(late_term) : '0) : late_sum + TRACK_ACC_W'(late_term);
      track_count <= window_closed ? 15'(track_count_now) : track_count;
    end else if (track_count_now) begin
      early_sum   <= early_sum + TRACK_ACC_W'(early_term);
      late_sum    <= late_sum + TRACK_ACC_W'(late_term);
      track_count <= track_count + 15'd1;
    end
  end

  clock_gate u_decide_gate (
    .clk     (clk),
    .en      (window_closed || !rst_n),
    .test_en (scan_en),
    .gclk    (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (!rst_n) begin
      track_diff     <= '0;
      early_negative <= 1'b0;
    end else begin
      track_diff     <= (early_sum[TRACK_ACC_W-1] == late_sum[TRACK_ACC_W-1])
                      ? DIFF_W'(early_sum) - DIFF_W'(late_sum)
                      : DIFF_W'(early_sum) + DIFF_W'(late_sum);
      early_negative <= early_sum[TRACK_ACC_W-1];
    end
  end

  // |E| - |L| is track_diff, negated when E is negative
  logic shorter;
  logic longer;
  logic move_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shorter    <= 1'b0;
      longer     <= 1'b0;
      move_ready <= 1'b0;
    end else begin
      shorter    <= early_negative ? (track_diff < -threshold) : (track_diff > threshold);
      longer     <= early_negative ? (track_diff > threshold) : (track_diff < -threshold);
      move_ready <= tracking && !lag_change && deciding;
    end
  end

  assign move_down = move_ready && tracking && shorter && lag != '0;
  assign move_up   = move_ready && tracking && longer && lag != LAG_W'(LAG_MAX);

  // History coverage of lag D + 3
  logic [13:0] history_span;

  assign history_span = {hist_words_written[7:0], 5'd0} + {1'b0, hist_words_written[7:0], 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      covered <= 1'b0;
    end else begin
      covered <= hist_words_written[8] || history_span >= lag + 14'd172;
    end
  end

endmodule
