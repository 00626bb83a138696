// History reader: a window of three history words that follows the timeline
// at a given lag, and two selection stages that cut WIDTH consecutive symbols
// out of it for the eq_data word two edges later.
//
// One word arrives every second cycle, from the macro or, for the youngest
// word, from the writer's last complete word. The window holds back a period
// when the lag grows and simply uses its young margin when the lag shrinks.
// Because one read per word is exactly the symbol rate, that margin cannot be
// won back, so once it is spent the window refills at the new lag with ready
// low, just as after restart.
//
// The register updated at edge e holds sym[k] = symbol 24(e-6) + 23 - lag - k
// of the timeline, with the lag sampled at edge e. Lag steps of one are
// followed seamlessly when two steps are at least two cycles apart. After a
// restart, ready is low for at most 12 cycles if the lag stays put.
module hist_reader #(
  parameter int WIDTH = 28
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        lag,
  input  logic               restart,
  input  logic               hist_phase,
  input  logic [7:0]         hist_wr_addr,
  input  logic [8:0]         hist_words_written,
  input  logic [97:0]        hist_bypass_pack,
  input  logic [97:0]        hist_bypass_last,
  output logic               rd_en,
  output logic [7:0]         rd_addr,
  input  logic [97:0]        rd_data,
  output logic [2*WIDTH-1:0] sym,
  output logic [WIDTH-1:0]   sym_valid,
  output logic               ready
);

  // Window geometry
  // Depths count symbols back from the youngest symbol of the writer's last
  // word at the edge that loads a word, and the newest window word ends at
  // depth 48*depth. A period needs depths lag to lag+WIDTH+23. We hold back
  // once lag passes HOLD_BASE + 48*depth, which keeps two symbols in hand for
  // lag steps until the next decision, and we anchor at the least depth that
  // passes that test.
  localparam int SELECT      = WIDTH + 9;
  localparam int HALVES      = (WIDTH + 24) / 24 + 1;
  localparam int HOLD_BASE   = 118 - WIDTH;
  localparam int ANCHOR_BASE = 71 - WIDTH;
  localparam int SPAN        = 16 * 15 + 2 * SELECT;
  localparam int SPAN_W      = $clog2(SPAN);

  // The young end of the writer's words is enough down to lag 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [97:0] unused_pack;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_pack = hist_bypass_pack;

  // Lag pipeline
  // The anchor depth max(0, (lag - ANCHOR_BASE) / 48) takes two edges, a
  // division by 16 and then by 3. The young test uses the lag of the same
  // edge, so that the two agree. We divide by 3 as a product with
  // 683 / 2^11, which is exact for every 10-bit value.
  logic [14:0] anchor_span;
  logic        anchor_below;
  logic [9:0]  anchor_blocks;
  logic [7:0]  anchor_depth;
  logic [18:0] anchor_scaled;

  assign anchor_span   = {1'b0, lag} - 15'(ANCHOR_BASE);
  assign anchor_scaled = {anchor_blocks, 9'd0} + {2'd0, anchor_blocks, 7'd0} + {4'd0, anchor_blocks, 5'd0}
                       + {6'd0, anchor_blocks, 3'd0} + {8'd0, anchor_blocks, 1'b0} + {9'd0, anchor_blocks};

  always_ff @(posedge clk) begin
    anchor_below  <= anchor_span[14];
    anchor_blocks <= 10'(anchor_span >> 4);
    anchor_depth  <= anchor_below ? 8'd0 : 8'(anchor_scaled >> 11);
  end

  // Window control
  // Address edges close phase-0 cycles: they decide on the word read at the
  // next edge and issue the following read. The other edges read the macro
  // and load the window.
  logic        address_edge;
  logic        anchor_wait;
  logic        anchor_pending;
  logic        issued;
  logic        pending;
  logic        shift_next;
  logic        from_bypass;
  logic        written_ok;
  logic [1:0]  fill;
  logic [7:0]  depth;
  logic [13:0] hold_limit;
  logic [13:0] lag_q;
  logic [14:0] young_bound;
  logic [2:0]  window_depth;
  logic        hold;
  logic        young_short;
  logic        anchor_now;
  logic [7:0]  keep_addr;

  assign address_edge = !hist_phase;
  assign hold         = pending && (lag > hold_limit);
  assign young_short  = pending && ({1'b0, hold_limit} > young_bound) && (depth > anchor_depth);
  assign anchor_now   = address_edge && (anchor_pending || young_short);
  assign keep_addr    = hist_wr_addr + 8'd1 - depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_wait    <= 1'b1;
      anchor_pending <= 1'b0;
      issued         <= 1'b0;
      pending        <= 1'b0;
      shift_next     <= 1'b0;
      from_bypass    <= 1'b0;
      written_ok     <= 1'b0;
      fill           <= '0;
      depth          <= '0;
      hold_limit     <= 14'(HOLD_BASE);
      lag_q          <= '0;
      young_bound    <= '0;
      window_depth   <= '0;
      rd_en          <= 1'b0;
      rd_addr        <= '0;
    end else begin
      lag_q       <= lag;
      young_bound <= {1'b0, lag_q} + 15'(HOLD_BASE - 3);

      if (restart) begin
        anchor_wait    <= 1'b1;
        anchor_pending <= 1'b0;
        issued         <= 1'b0;
        pending        <= 1'b0;
        shift_next     <= 1'b0;
        fill           <= '0;
        rd_en          <= 1'b0;
      end else begin
        anchor_wait <= 1'b0;
        if (address_edge) begin
          shift_next     <= pending && !hold && !anchor_now;
          from_bypass    <= depth == 8'd0;
          anchor_pending <= anchor_wait;
          issued         <= 1'b1;
          pending        <= 1'b0;
          if (anchor_now) begin
            depth      <= anchor_depth;
            hold_limit <= {1'b0, anchor_depth, 5'd0} + {2'd0, anchor_depth, 4'd0} + 14'(HOLD_BASE);
            fill       <= '0;
            rd_en      <= anchor_depth != 8'd0;
            rd_addr    <= hist_wr_addr + 8'd1 - anchor_depth;
          end else if (hold) begin
            depth      <= depth + 8'd1;
            hold_limit <= hold_limit + 14'd48;
            rd_en      <= 1'b1;
            rd_addr    <= keep_addr - 8'd1;
          end else begin
            rd_en   <= depth != 8'd0;
            rd_addr <= keep_addr;
          end
        end else begin
          anchor_pending <= anchor_pending || anchor_wait;
          pending        <= issued;
          issued         <= 1'b0;
          shift_next     <= 1'b0;
          rd_en          <= 1'b0;
          written_ok     <= (rd_addr < hist_words_written[7:0]) || hist_words_written[8];
          window_depth   <= depth[2:0];
          if (shift_next && fill != 2'd3) begin
            fill <= fill + 2'd1;
          end
        end
      end
    end
  end

  // Window, oldest word first
  // Fill tells which words are good, so the words carry no reset.
  logic [97:0] window [3];
  logic [97:0] next_word;

  assign next_word = from_bypass ? hist_bypass_last
                                 : {rd_data[97:96] & {2{written_ok}}, rd_data[95:0]};

  always_ff @(posedge clk) begin
    if (shift_next) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= next_word;
    end
  end

  // Selection offset, one edge ahead of the first stage
  // Position p of the window is symbol p counted from the oldest. The first
  // stage after a load serves the older of the period's two eq_data words,
  // 24 symbols back. The stage uses the lag of the edge before it, and the
  // second stage adds the step to its own lag.
  logic [2:0] depth_ahead;
  logic [6:0] offset_base;
  logic [6:0] select_low;

  assign depth_ahead = hist_phase ? depth[2:0] : window_depth;
  assign offset_base = 7'(143 - WIDTH) - (hist_phase ? 7'd24 : 7'd0)
                     + {depth_ahead + {depth_ahead[1:0], 1'b0}, 4'd0};

  always_ff @(posedge clk) begin
    select_low <= offset_base - lag[6:0];
  end

  // First selection stage: multiples of eight symbols
  logic [SPAN-1:0]      window_symbols;
  logic [5:0]           window_halves;
  logic [3:0]           coarse;
  logic [2:0]           coarse_halves;
  logic [1:0]           coarse_mod;

  assign window_symbols = {{(SPAN - 288){1'b0}}, window[2][95:0], window[1][95:0], window[0][95:0]};
  assign window_halves  = {window[2][97:96], window[1][97:96], window[0][97:96]};
  assign coarse         = select_low[6:3];

  // Quotient and remainder by 3, from a table
  always_comb begin
    coarse_halves = '0;
    coarse_mod    = '0;
    for (int c = 0; c < 16; c++) begin
      if (coarse == 4'(c)) begin
        coarse_halves = 3'(c / 3);
        coarse_mod    = 2'(c % 3);
      end
    end
  end

  logic [2*SELECT-1:0] stage_symbols;
  logic [HALVES-1:0]   stage_halves;
  logic [2:0]          stage_fine;
  logic [1:0]          stage_mod;
  logic [1:0]          stage_lag;
  logic                stage_ok;

  always_ff @(posedge clk) begin
    stage_symbols <= window_symbols[SPAN_W'({coarse, 4'd0}) +: 2*SELECT];
    stage_halves  <= HALVES'(window_halves >> coarse_halves);
    stage_fine    <= select_low[2:0];
    stage_mod     <= coarse_mod;
    stage_lag     <= lag_q[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ok <= 1'b0;
    end else begin
      stage_ok <= fill == 2'd3 && !restart;
    end
  end

  // Second selection stage: the fine offset and the lag step since the first
  // The step arrives late, so it picks last among three candidates, for the
  // symbols and for their valid bits alike. The valid bits are spread out to
  // one per stage position first: position p belongs to half p / 24, and
  // a position past the last half is invalid. The largest position read is
  // 8 * 3 + 7 + WIDTH + 1.
  localparam int LINE   = WIDTH + 33;
  localparam int LINE_W = $clog2(LINE);
  localparam int FINE_W = $clog2(2 * SELECT);

  logic [1:0]             lag_step;
  logic [2*(WIDTH+2)-1:0] fine_symbols;
  logic [LINE-1:0]        stage_valid;
  logic [WIDTH+1:0]       fine_valid;

  assign lag_step     = lag[1:0] - stage_lag;
  assign fine_symbols = stage_symbols[FINE_W'({stage_fine, 1'b0}) +: 2*(WIDTH+2)];

  always_comb begin
    stage_valid = '0;
    for (int p = 0; p < LINE; p++) begin
      if (p / 24 < HALVES) begin
        stage_valid[p] = stage_halves[p / 24];
      end
    end
  end

  assign fine_valid = stage_valid[LINE_W'({stage_mod, stage_fine}) +: WIDTH + 2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < WIDTH; k++) begin
      sym[2*k +: 2] <= (lag_step == 2'd1) ? fine_symbols[2*(WIDTH - 1 - k) +: 2]
                     : (lag_step == 2'd3) ? fine_symbols[2*(WIDTH + 1 - k) +: 2]
                     : fine_symbols[2*(WIDTH - k) +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= '0;
      ready     <= 1'b0;
    end else begin
      for (int k = 0; k < WIDTH; k++) begin
        sym_valid[k] <= stage_ok && !restart
                     && ((lag_step == 2'd1) ? fine_valid[WIDTH - 1 - k]
                       : (lag_step == 2'd3) ? fine_valid[WIDTH + 1 - k]
                       : fine_valid[WIDTH - k]);
      end
      ready <= stage_ok && !restart;
    end
  end

endmodule
