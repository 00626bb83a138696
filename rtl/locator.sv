// Reflection locator on the fifth history copy
//
// We read the history at the first lag of a window and correlate residual
// samples 0, 6, 12 and 18 against LAGS lags at once. Each lag adds four
// products, picked from precomputed multiples of the residual, into a 28-bit
// accumulator over 2^k valid cycles. At the end of a window the accumulators
// shift out four at a time through log converters into a 16-byte profile word.
module locator
  import belukha_pkg::*;
#(
  parameter int LAGS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          hist_phase,
  input  logic [7:0]                    hist_wr_addr,
  input  logic [8:0]                    hist_words_written,
  input  logic [HIST_WORD_W-1:0]        hist_bypass_pack,
  input  logic [HIST_WORD_W-1:0]        hist_bypass_last,
  output logic                          hist_rd_en,
  output logic [7:0]                    hist_rd_addr,
  input  logic [HIST_WORD_W-1:0]        hist_rd_data,
  // Only samples 0, 6, 12 and 18 of the residual are correlated
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SAMPLES*SAMPLE_W-1:0]   residual,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          residual_valid,
  input  logic                          start,
  input  logic [4:0]                    window_log2,
  input  logic [9:0]                    first_window,
  input  logic [9:0]                    last_window,
  input  logic                          prof_ready,
  output logic                          busy,
  output logic                          done,
  output logic                          prof_wr,
  output logic [PROFILE_ADDR_W-1:0]     prof_addr,
  output logic [127:0]                  prof_data
);

  localparam int WIDTH        = LAGS + 23;
  localparam int USED_SAMPLES = 4;
  localparam int SAMPLE_STEP  = 6;
  localparam int SKIP         = 23 - (USED_SAMPLES - 1) * SAMPLE_STEP;
  localparam int KEEP         = WIDTH - SKIP;
  localparam int PRODUCT_W    = 10;
  localparam int SUM_W        = 12;
  localparam int CONVERTERS   = 4;
  localparam int STEPS        = LAGS / CONVERTERS;
  localparam int UNLOAD_W     = $clog2(STEPS);
  localparam int GROUPS       = 16 / CONVERTERS;
  localparam int GROUP_W      = $clog2(GROUPS);
  localparam bit PAIRED       = (LAGS % 16) != 0;

  // A window opens once 48 x words_written >= oldest lag + 144, or 7 cycles
  // after the count saturates. W words are counted 2W - 1 edges after the
  // first valid symbol, and the first residual word that we correlate comes
  // at least four edges later and pairs with symbols eight edges older, so
  // every symbol of the window was written since reset. An offset of 120
  // would be enough, and the other 24 keep one cycle in hand.
  localparam int COVER_OFFSET = LAGS - 1 + 144;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    OPEN,
    DRAIN,
    UNLOAD,
    FLUSH,
    DONE
  } state_t;

  // Scan control
  state_t                    state;
  logic [LAG_W-1:0]          lag;
  logic                      restart;
  logic [9:0]                window;
  logic [9:0]                window_last;
  logic [4:0]                integration_log2;
  logic                      final_window;
  logic [UNLOAD_W-1:0]       step;
  logic [2:0]                full_count;
  logic                      covered;

  logic [9:0]                first_start;
  logic [9:0]                last_start;
  logic [LAG_W-1:0]          lag_start;
  logic                      open_window;
  logic                      last_contribution;
  logic                      shift;

  // Pipeline flags, from the history reader to the profile word
  logic                      reader_ready;
  logic                      tag_1;
  logic                      tag_2;
  logic                      contribute;
  logic                      first;
  logic                      contribute_3;
  logic                      first_3;
  logic                      contribute_4;
  logic                      first_4;
  logic                      magnitude_valid;

  assign first_start = PAIRED ? {first_window[9:1], 1'b0} : first_window;
  assign last_start  = (last_window < first_window) ? first_window : last_window;
  assign lag_start   = LAG_W'(first_start) * LAG_W'(LAGS);
  assign open_window = (state == WAIT) && !restart && reader_ready && covered;
  assign shift       = (state == UNLOAD);
  assign busy        = (state != IDLE);
  assign done        = (state == DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      lag              <= '0;
      restart          <= 1'b1;
      window           <= '0;
      window_last      <= '0;
      integration_log2 <= '0;
      final_window     <= 1'b0;
      step             <= '0;
    end else begin
      restart <= 1'b0;
      case (state)
        // Restart stays high between scans, so the reader leaves its copy idle
        IDLE: begin
          restart <= 1'b1;
          if (start) begin
            state            <= WAIT;
            lag              <= lag_start;
            window           <= first_start;
            window_last      <= PAIRED ? {last_start[9:1], 1'b1} : last_start;
            integration_log2 <= window_log2;
          end
        end
        WAIT: begin
          if (open_window) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (last_contribution) begin
            state        <= DRAIN;
            final_window <= (window == window_last);
            if (window != window_last) begin
              window  <= window + 10'd1;
              lag     <= lag + LAG_W'(LAGS);
              restart <= 1'b1;
            end
          end
        end
        DRAIN: begin
          if (!contribute_3 && !contribute_4 && prof_ready) begin
            state <= UNLOAD;
            step  <= '0;
          end
        end
        UNLOAD: begin
          step <= step + UNLOAD_W'(1);
          if (step == UNLOAD_W'(STEPS - 1)) begin
            state <= final_window ? FLUSH : WAIT;
          end
        end
        FLUSH: begin
          if (!magnitude_valid && !prof_wr) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // History coverage
  logic [14:0] written_lags;
  logic [14:0] needed_lags;

  assign written_lags = 15'(hist_words_written) * 15'd48;
  assign needed_lags  = 15'(lag) + 15'(COVER_OFFSET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_count <= '0;
      covered    <= 1'b0;
    end else begin
      if (hist_words_written[8] && full_count != 3'd7) begin
        full_count <= full_count + 3'd1;
      end
      covered <= (full_count == 3'd7) || (written_lags >= needed_lags);
    end
  end

  // History reader
  logic [2*WIDTH-1:0]  reader_sym;
  logic [WIDTH-1:0]    reader_valid;

  hist_reader #(
    .WIDTH (WIDTH)
  ) u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .lag                (lag),
    .restart            (restart),
    .hist_phase         (hist_phase),
    .hist_wr_addr       (hist_wr_addr),
    .hist_words_written (hist_words_written),
    .hist_bypass_pack   (hist_bypass_pack),
    .hist_bypass_last   (hist_bypass_last),
    .rd_en              (hist_rd_en),
    .rd_addr            (hist_rd_addr),
    .rd_data            (hist_rd_data),
    .sym                (reader_sym),
    .sym_valid          (reader_valid),
    .ready              (reader_ready)
  );

  // The youngest SKIP symbols serve samples that we do not correlate
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SKIP-1:0]   unused_sym;
  logic [SKIP-1:0]     unused_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_sym   = reader_sym[2*SKIP-1:0];
  assign unused_valid = reader_valid[SKIP-1:0];

  // Symbol delay line: line 2 meets the residual word that it serves
  logic                line_en;
  logic                line_clk;
  logic [2*KEEP-1:0]   line1_sym;
  logic [KEEP-1:0]     line1_valid;
  logic [2*KEEP-1:0]   line2_sym;
  logic [KEEP-1:0]     line2_valid;

  assign line_en = busy || !rst_n;

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (line_en),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line1_sym   <= reader_sym[2*WIDTH-1:2*SKIP];
    line1_valid <= reader_valid[WIDTH-1:SKIP] & {KEEP{state == OPEN}};
    line2_sym   <= line1_sym;
    line2_valid <= line1_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_1 <= 1'b0;
      tag_2 <= 1'b0;
    end else begin
      tag_1 <= (state == OPEN);
      tag_2 <= tag_1;
    end
  end

  // Window count on the residual
  // The tag leads the count by two cycles, so two tagged words follow the
  // last one of a window. Complete keeps them out until the next window opens.
  logic [15:0]         remaining;
  logic                complete;
  logic                started;
  logic [15:0]         remaining_start;

  assign contribute        = tag_2 && residual_valid && !complete;
  assign first             = contribute && !started;
  assign last_contribution = contribute && (remaining == '0);

  // 2^integration_log2 - 1, all ones from 16 on
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      remaining_start[i] = integration_log2 > 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      complete  <= 1'b0;
      started   <= 1'b0;
    end else if (open_window) begin
      remaining <= remaining_start;
      complete  <= 1'b0;
      started   <= 1'b0;
    end else if (contribute) begin
      remaining <= remaining - 16'd1;
      complete  <= last_contribution;
      started   <= 1'b1;
    end
  end

  // Residual multiples and the third symbol stage
  logic                multiple_en;
  logic                multiple_clk;
  logic                line3_en;
  logic                line3_clk;
  logic signed [PRODUCT_W-1:0] plus_one    [USED_SAMPLES];
  logic signed [PRODUCT_W-1:0] plus_three  [USED_SAMPLES];
  logic signed [PRODUCT_W-1:0] minus_one   [USED_SAMPLES];
  logic signed [PRODUCT_W-1:0] minus_three [USED_SAMPLES];
  logic [2*KEEP-1:0]   line3_sym;
  logic [KEEP-1:0]     line3_valid;

  assign multiple_en = contribute || !rst_n;
  assign line3_en    = contribute || contribute_3 || !rst_n;

  clock_gate u_multiple_gate (
    .clk     (clk),
    .en      (multiple_en),
    .test_en (scan_en),
    .gclk    (multiple_clk)
  );

  clock_gate u_line3_gate (
    .clk     (clk),
    .en      (line3_en),
    .test_en (scan_en),
    .gclk    (line3_clk)
  );

  for (genvar p = 0; p < USED_SAMPLES; p++) begin : g_multiple
    logic signed [PRODUCT_W-1:0] single;
    logic signed [PRODUCT_W-1:0] triple;

    assign single = PRODUCT_W'($signed(residual[p*SAMPLE_STEP*SAMPLE_W +: SAMPLE_W]));
    assign triple = single + (single <<< 1);

    always_ff @(posedge multiple_clk) begin
      plus_one[p]    <= single;
      plus_three[p]  <= triple;
      minus_one[p]   <= -single;
      minus_three[p] <= -triple;
    end
  end

  always_ff @(posedge line3_clk) begin
    line3_sym   <= line2_sym;
    line3_valid <= line2_valid & {KEEP{contribute}};
  end

  // Sum of four products per lag
  logic                sum_en;
  logic                sum_clk;
  logic signed [SUM_W-1:0] sum [LAGS];

  assign sum_en = contribute_3 || contribute_4 || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contribute_3 <= 1'b0;
      first_3      <= 1'b0;
      contribute_4 <= 1'b0;
      first_4      <= 1'b0;
    end else begin
      contribute_3 <= contribute;
      first_3      <= first;
      contribute_4 <= contribute_3;
      first_4      <= first_3;
    end
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_en),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  // Level -3, -1, +1, +3 for codes 0 to 3, zero for an invalid symbol
  function automatic logic signed [SUM_W-1:0] product(
    input logic                        valid,
    input logic [1:0]                  code,
    input logic signed [PRODUCT_W-1:0] plus1,
    input logic signed [PRODUCT_W-1:0] plus3,
    input logic signed [PRODUCT_W-1:0] minus1,
    input logic signed [PRODUCT_W-1:0] minus3
  );
    logic signed [PRODUCT_W-1:0] value;

    case ({valid, code})
      3'b100:  value = minus3;
      3'b101:  value = minus1;
      3'b110:  value = plus1;
      3'b111:  value = plus3;
      default: value = '0;
    endcase
    return SUM_W'(value);
  endfunction

  for (genvar d = 0; d < LAGS; d++) begin : g_sum
    logic signed [SUM_W-1:0] term [USED_SAMPLES];
    logic signed [SUM_W-1:0] pair_low;
    logic signed [SUM_W-1:0] pair_high;

    // Sample 6p at lag l0 + d takes symbol 23 - 6p + d of the reader
    for (genvar p = 0; p < USED_SAMPLES; p++) begin : g_term
      localparam int K = (USED_SAMPLES - 1 - p) * SAMPLE_STEP + d;

      assign term[p] = product(line3_valid[K], line3_sym[2*K +: 2],
                               plus_one[p], plus_three[p], minus_one[p], minus_three[p]);
    end

    assign pair_low  = term[0] + term[1];
    assign pair_high = term[2] + term[3];

    always_ff @(posedge sum_clk) begin
      sum[d] <= pair_low + pair_high;
    end
  end

  // Accumulators, also the unload shift register
  // The first word of a window loads its sum instead of adding it, so the
  // accumulators need no clear between windows.
  logic                acc_en;
  logic                acc_clk;
  logic signed [ACC_W-1:0] acc [LAGS];

  assign acc_en = contribute_4 || shift || !rst_n;

  clock_gate u_acc_gate (
    .clk     (clk),
    .en      (acc_en),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  for (genvar d = 0; d < LAGS; d++) begin : g_acc
    logic signed [ACC_W-1:0] base;

    if (d + CONVERTERS < LAGS) begin : g_shift
      assign base = shift ? acc[d + CONVERTERS] : (first_4 ? '0 : acc[d]);
    end else begin : g_top
      assign base = (shift || first_4) ? '0 : acc[d];
    end

    always_ff @(posedge acc_clk) begin
      acc[d] <= base + ACC_W'(sum[d]);
    end
  end

  // Log converters: abs(acc) first, then ((e + 1) << 3) | m
  logic                magnitude_en;
  logic                magnitude_clk;
  logic [ACC_W-1:0]    magnitude [CONVERTERS];

  assign magnitude_en = shift || !rst_n;

  clock_gate u_magnitude_gate (
    .clk     (clk),
    .en      (magnitude_en),
    .test_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int j = 0; j < CONVERTERS; j++) begin
      magnitude[j] <= acc[j][ACC_W-1] ? ACC_W'(-acc[j]) : ACC_W'(acc[j]);
    end
  end

  // The mantissa is the three bits below the leading one
  function automatic logic [7:0] log_byte(input logic [ACC_W-1:0] value);
    logic [ACC_W+2:0]   padded;
    logic [4:0]         lead;
    logic [2:0]         mantissa;

    padded   = {value, 3'b000};
    lead     = '0;
    mantissa = '0;
    for (int i = 0; i < ACC_W; i++) begin
      if (value[i]) begin
        lead     = 5'(i);
        mantissa = padded[i +: 3];
      end
    end
    return (value == '0) ? 8'd0 : {lead + 5'd1, mantissa};
  endfunction

  // Profile word, filled from the top so that the lowest lag lands in byte 0
  logic                word_en;
  logic                word_clk;
  logic [127:0]        word;
  logic [8*CONVERTERS-1:0] bytes;
  logic [GROUP_W-1:0]  group;
  logic [PROFILE_ADDR_W-1:0] word_addr;

  for (genvar j = 0; j < CONVERTERS; j++) begin : g_byte
    assign bytes[8*j +: 8] = log_byte(magnitude[j]);
  end

  assign word_en = magnitude_valid || !rst_n;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_en),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {bytes, word[127:8*CONVERTERS]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      group           <= '0;
      prof_wr         <= 1'b0;
      word_addr       <= '0;
    end else begin
      magnitude_valid <= shift;
      prof_wr         <= magnitude_valid && (group == GROUP_W'(GROUPS - 1));
      // Every scan ends on a word boundary, so the group count is zero here
      if (magnitude_valid) begin
        group <= group + GROUP_W'(1);
      end
      if (state == IDLE && start) begin
        word_addr <= lag_start[LAG_W-1:4];
      end else if (prof_wr) begin
        word_addr <= word_addr + PROFILE_ADDR_W'(1);
      end
    end
  end

  assign prof_addr = word_addr;
  assign prof_data = word;

endmodule
