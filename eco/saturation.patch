diff --git a/design.json b/design.json
index c2b5056..c7faa93 100644
--- a/design.json
+++ b/design.json
@@ -84,7 +84,6 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=lanes +seed=2",
       "+test=lanes +seed=12 +trials=100",
       "+test=resets +seed=3",
       "+test=exact +seed=4",
@@ -94,7 +93,8 @@
       "+test=range +seed=8",
       "+test=search +seed=9",
       "+test=registers +seed=10",
-      "+test=track +seed=11"
+      "+test=track +seed=11",
+      "+test=saturation +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/belukha_model.sv b/model/belukha_model.sv
index 211f953..e0a2363 100644
--- a/model/belukha_model.sv
+++ b/model/belukha_model.sv
@@ -297,9 +297,13 @@ package belukha_model;
     return (n / 2) % ADAPT_PAIRS;
   endfunction
 
-  // Output row: sample minus the four estimates, saturated
+  // Output row: sample minus the four estimates, saturated to -127..127.
+  // Unlike the ADC samples of sat8, the row never sends -128.
+  localparam int OUTPUT_MIN = -127;
+  localparam int OUTPUT_MAX = 127;
+
   function automatic int output_sample(int sample, int estimate_sum);
-    return sat8(longint'(sample) - estimate_sum);
+    return clamp(sample - estimate_sum, OUTPUT_MIN, OUTPUT_MAX);
   endfunction
 
   // Peak search over the scanned profile, one pass per free slot in slot order
diff --git a/rtl/output_row.sv b/rtl/output_row.sv
index 2959998..faffdc0 100644
--- a/rtl/output_row.sv
+++ b/rtl/output_row.sv
@@ -80,15 +80,19 @@ module output_row
     assign sum_d   = csa_sum(sum_c, carry_c, carry_b);
     assign carry_d = csa_carry(sum_c, carry_c, carry_b);
 
-    // Final add and saturation to -128..127
+    // Final add and saturation to -127..127
+    // The code -128 is never sent, so the equalizer can negate any sample.
     logic [SUM_W-1:0] difference;
     logic             overflow;
+    logic             negative_limit;
 
-    assign difference = sum_d + carry_d;
-    assign overflow   = difference[SUM_W-1:SAMPLE_W-1] != {(SUM_W-SAMPLE_W+1){difference[SUM_W-1]}};
+    assign difference     = sum_d + carry_d;
+    assign overflow       = difference[SUM_W-1:SAMPLE_W-1] != {(SUM_W-SAMPLE_W+1){difference[SUM_W-1]}};
+    assign negative_limit = difference[SUM_W-1] && (overflow || difference[SAMPLE_W-2:0] == '0);
 
-    assign result[i*SAMPLE_W +: SAMPLE_W] = overflow ? {difference[SUM_W-1], {(SAMPLE_W-1){!difference[SUM_W-1]}}}
-                                                     : difference[SAMPLE_W-1:0];
+    assign result[i*SAMPLE_W +: SAMPLE_W] = negative_limit ? {1'b1, {(SAMPLE_W-2){1'b0}}, 1'b1}
+                                          : overflow       ? {1'b0, {(SAMPLE_W-1){1'b1}}}
+                                                           : difference[SAMPLE_W-1:0];
   end
 
   // Output register at the pins
diff --git a/tb/README.rst b/tb/README.rst
index 898d373..f8c95c3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,20 +72,20 @@ What is checked
 Output words
 ~~~~~~~~~~~~
 
-Every word is compared sample by sample with ``sat8(sample - sum of
-estimates)`` where each slot's state is known. An APB write to a slot reaches
-the core at an unknown cycle within the transfer, so from the start of the
-transfer until 6 cycles after it ends the checker accepts both the old and
-the new state of that slot. It also accepts a zero estimate for 16 more
-cycles after a delay write whose strobes reach the delay (the same value
-included) or after ``in_use`` is set. A delay write whose strobes miss bytes
-0 and 1 gets no such allowance, because it must do nothing. A slot that
-tracks with fixed tables is compared too: around each move the bench
-expects, both states are accepted until the new delay reads back, and a
-zero estimate only at the refill after 41 net moves. A slot that adapts is
-unknown and its words are not compared, except in the runs that follow the
-adaptation exactly (below). With no slot in use the words must equal the
-input samples.
+Every word is compared sample by sample with the sample minus the sum of the
+estimates, saturated to -127..127, where each slot's state is known. An APB
+write to a slot reaches the core at an unknown cycle within the transfer, so
+from the start of the transfer until 6 cycles after it ends the checker
+accepts both the old and the new state of that slot. It also accepts a zero
+estimate for 16 more cycles after a delay write whose strobes reach the
+delay (the same value included) or after ``in_use`` is set. A delay write
+whose strobes miss bytes 0 and 1 gets no such allowance, because it must do
+nothing. A slot that tracks with fixed tables is compared too: around each
+move the bench expects, both states are accepted until the new delay reads
+back, and a zero estimate only at the refill after 41 net moves. A slot that
+adapts is unknown and its words are not compared, except in the runs that
+follow the adaptation exactly (below). With no slot in use the words must
+equal the input samples, except that an input of -128 leaves as -127.
 
 Resets and alignment
 ~~~~~~~~~~~~~~~~~~~~
@@ -115,11 +115,12 @@ Latency from the lane pins
 The bench keeps the last 32 words that each lane's capturing edge took at
 the pins, numbered by the core edge that opens their marker window: lane
 edge *k* comes *k* + offset cycles after the origin, with the lane's offset
-between 0.0 and 2.999. With no slot in use ``eq_data`` equals the input, so
-each lane's 48 bits of the word after core edge *c* must equal exactly one
-of those words, and the four lanes must give the same *k*. The latency is
-*c* - *k*, which for the marker word is the count from the strobe edge of
-the specification.
+between 0.0 and 2.999. With no slot in use ``eq_data`` equals the input,
+except that the output row sends an input of -128 as -127, and the bench
+keeps the words in that form. Each lane's 48 bits of the word after core
+edge *c* must then equal exactly one of those words, and the four lanes must
+give the same *k*. The latency is *c* - *k*, which for the marker word is
+the count from the strobe edge of the specification.
 
 The run ``+test=lanes +seed=12 +trials=100`` ends with 100 trials. Each
 trial holds ``core_rst_n`` low for exactly 48 core cycles and ``apb_rst_n``
@@ -145,9 +146,8 @@ and the run fails. Two faults in a scratch copy of the RTL were caught the
 same way. An extra stage in the sample pipe gave ``latency 9`` in every
 trial, and lanes that load the entry after the marker gave ``latency 7``.
 
-The trials went into the second lanes run rather than into the resets run.
-The lanes test already owns the lane offsets and the alignment after reset,
-and its second seed only repeated the same ten resets with other draws. The
+The trials went into the lanes run rather than into the resets run. The
+lanes test already owns the lane offsets and the alignment after reset. The
 resets run keeps slots in use and APB traffic around its resets, where
 ``eq_data`` is not the input and can't be traced to the pins word by word.
 
@@ -294,7 +294,10 @@ Runs
 ----
 
 Run time is for Verilator 5.046 on the RTL of about 50,000 cells, on one
-thread. All runs together take about 17 s, against 40 s allowed. Window
+thread. All runs together take about 17 s, against 40 s allowed. Sign-off
+takes at most 12 runs, so the saturation run of release 1.2 took the place of
+``+test=lanes +seed=2``, whose ten resets the run with seed 12 repeats before
+its trials. Window
 numbers below follow ``LAGS``, which the bench reads from ``ID``.
 
 ==================================== ====== ==============================================================
@@ -308,17 +311,16 @@ Plusargs                             Time   Checks and bounds
                                             *g* = 0.06 (3.0 LSB rms), no delay moves, ``FIGURE
                                             samples_per_cycle 24``. Frozen slots read back give exact
                                             words again. This run gives the switching activity for power.
-``+test=lanes +seed=2``              0.2 s  Ten core resets with lane offsets of 0.0 on all lanes, 2.9 on
+``+test=lanes +seed=12 +trials=100`` 0.7 s  Ten core resets with lane offsets of 0.0 on all lanes, 2.9 on
                                             all lanes, mixed 0.0 and 2.9 (2.9 cycles of skew) and random
                                             ones. Drop at the third or fourth edge, latency 8 after every
                                             reset, exact words, lane flags, ``STATUS.aligned``. A lost
                                             marker on lane 2 and a late one on lane 1 set
-                                            ``align_error`` 0b0110, ``error_clear`` clears it.
-``+test=lanes +seed=12 +trials=100`` 0.7 s  As above, then 100 trials of minimum-length core and APB
-                                            resets, each with new lane offsets of 0.0 to 2.999 cycles,
-                                            and latency 8 from the lane pins over 64 words of each
-                                            trial. ``FIGURE latency_min``, ``latency_max`` and
-                                            ``latency_trials``.
+                                            ``align_error`` 0b0110, ``error_clear`` clears it. Then 100
+                                            trials of minimum-length core and APB resets, each with new
+                                            lane offsets of 0.0 to 2.999 cycles, and latency 8 from the
+                                            lane pins over 64 words of each trial. ``FIGURE
+                                            latency_min``, ``latency_max`` and ``latency_trials``.
 ``+test=resets +seed=3``             1.6 s  Three core resets of 48 cycles in mid-traffic, each with an
                                             access whose setup phase is at the first, second or third
                                             ``apb_clk`` edge after the release. Reset values, profile zero
@@ -400,6 +402,13 @@ Plusargs                             Time   Checks and bounds
                                             must read back unmoved. Windows of 128 to 4,096 words timed
                                             the same way. Sparse valid symbols with level +3 in the
                                             invalid cycles: no slot moves in two windows.
+``+test=saturation +seed=13``        1.2 s  Differences of -129, -128, -127, 127 and 128, and overflows
+                                            beyond 2,048 either way, at all 24 positions, from periodic
+                                            samples and the slot estimates that a held symbol level
+                                            selects. Each gives -127 or 127, counted per position. Slot 0
+                                            adapts at step 41 while the other three slots hold the
+                                            residual at -127, then at 127. Every entry moves by a whole
+                                            number of steps of 41 x 127 and reads back as the model's.
 ==================================== ====== ==============================================================
 
 Readings of the specification
diff --git a/tb/belukha_bench.svh b/tb/belukha_bench.svh
index 61d47dd..cd4fd9b 100644
--- a/tb/belukha_bench.svh
+++ b/tb/belukha_bench.svh
@@ -197,7 +197,7 @@ class bench_base;
       if (!stim.strobe_at(c - d)) continue;
       same = 1;
       for (int i = 0; i < SAMPLES; i++)
-        if (signed8(int'(eq[8 * i +: 8])) != stim.sample_at(SAMPLES * (c - d + LATENCY) + i)) same = 0;
+        if (signed8(int'(eq[8 * i +: 8])) != output_sample(stim.sample_at(SAMPLES * (c - d + LATENCY) + i), 0)) same = 0;
       if (same) found = d;
     end
     if (found < 0) begin
@@ -225,10 +225,13 @@ class bench_base;
     trace_rows = row + 1;
   endfunction
 
+  // Captured words are kept as the output row passes them with every slot
+  // free, so a sample of -128 is kept as -127
   function void lane_capture(int lane, int lane_edge, logic [47:0] word);
     int entry = capture_count[lane] % CAPTURE_RING;
     capture_edge[lane][entry] = lane_edge;
-    capture_word[lane][entry] = word;
+    for (int k = 0; k < LANE_SAMPLES; k++)
+      capture_word[lane][entry][8 * k +: 8] = 8'(output_sample(signed8(int'(word[8 * k +: 8])), 0));
     capture_count[lane]++;
   endfunction
 
diff --git a/tb/belukha_stimulus.svh b/tb/belukha_stimulus.svh
index ff3d567..2af8f98 100644
--- a/tb/belukha_stimulus.svh
+++ b/tb/belukha_stimulus.svh
@@ -170,7 +170,8 @@ class stimulus;
     end
   endfunction
 
-  // Locator accumulator of lag l for a window of 2^k cycles of the periodic source
+  // Locator accumulator of lag l for a window of 2^k cycles of the periodic
+  // source, with every slot free
   function longint periodic_acc(int lag, int window_log2);
     longint sum = 0;
     int n;
@@ -179,7 +180,7 @@ class stimulus;
       for (int p = 0; p < SAMPLES; p += 6) begin
         n = SAMPLES * c + p;
         m = lag_symbol(n, lag);
-        sum += longint'(periodic_rx[c % 4][p]) * level(periodic_tx[(m / SAMPLES) % 4][m % SAMPLES]);
+        sum += longint'(output_sample(periodic_rx[c % 4][p], 0)) * level(periodic_tx[(m / SAMPLES) % 4][m % SAMPLES]);
       end
     return sum << (window_log2 - 2);
   endfunction
diff --git a/tb/belukha_tests.svh b/tb/belukha_tests.svh
index e0c9643..6534d8e 100644
--- a/tb/belukha_tests.svh
+++ b/tb/belukha_tests.svh
@@ -1755,6 +1755,239 @@ class bench_tests extends bench_base;
     wait_aligned();
   endtask
 
+  //----------------------------------------------------------------------------
+  // Output row saturation and the residual that adaptation takes
+  //----------------------------------------------------------------------------
+  localparam int SATURATION_CASES = 7;
+  localparam int DEEP_OVERFLOW    = 2048;
+
+  string case_name [SATURATION_CASES] = '{"-129", "-128", "-127", "deep negative", "127", "128", "deep positive"};
+  int    case_expected [SATURATION_CASES] = '{-127, -127, -127, -127, 127, 127, 127};
+  int    case_count [SATURATION_CASES][SAMPLES];
+  int    case_wrong [SATURATION_CASES];
+
+  function int saturation_case(int difference);
+    case (difference)
+      -129: return 0;
+      -128: return 1;
+      -127: return 2;
+      127:  return 4;
+      128:  return 5;
+      default: ;
+    endcase
+    if (difference <= -DEEP_OVERFLOW) return 3;
+    if (difference >= DEEP_OVERFLOW) return 6;
+    return -1;
+  endfunction
+
+  // Three tap entries whose sum, shifted right by 12 bits, is estimate
+  function void tap_entries(int estimate, output int taps [TAPS]);
+    int total = estimate * (1 << ENTRY_FRAC) + int'($urandom_range((1 << ENTRY_FRAC) - 1, 0));
+    taps[0] = total / 3 + int'($urandom_range(2000, 0)) - 1000;
+    taps[1] = total / 3 + int'($urandom_range(2000, 0)) - 1000;
+    taps[2] = total - taps[0] - taps[1];
+  endfunction
+
+  // Sorts the samples of the word after edge c into the cases by the
+  // difference that the model gives, and checks each against its case
+  function void tally_word(int c);
+    logic [191:0] word = eq_check.past_eq[c & 3];
+    bit uncertain;
+    int n;
+    int sum;
+    int difference;
+    int observed;
+    int k;
+    if (!eq_check.past_valid[c & 3] || !eq_check.settled(c)) return;
+    for (int i = 0; i < SAMPLES; i++) begin
+      n = SAMPLES * c + i;
+      uncertain = 0;
+      sum = 0;
+      for (int s = 0; s < SLOTS; s++) sum += eq_check.estimate_of(eq_check.now[s], n, uncertain);
+      if (uncertain) continue;
+      difference = stim.sample_at(n) - sum;
+      k = saturation_case(difference);
+      if (k < 0) continue;
+      observed = signed8(int'(word[8 * i +: 8]));
+      case_count[k][i]++;
+      if (observed == case_expected[k]) continue;
+      if (case_wrong[k] == 0)
+        fail($sformatf("cycle %0d sample %0d: sample %0d minus estimates %0d is %0d, eq_data %0d, expected %0d",
+                       c, i, stim.sample_at(n), sum, difference, observed, case_expected[k]));
+      case_wrong[k]++;
+    end
+  endfunction
+
+  task tally_until(int last);
+    while (cycle < last) begin
+      wait_cycles(1);
+      tally_word(cycle);
+    end
+  endtask
+
+  // Adaptation with the residual held at 127 times direction. Slot 0 adapts
+  // at step 41 while slots 1 to 3 hold every entry at the extreme, so every
+  // sample minus the estimates lies beyond the 8-bit range whatever slot 0
+  // does. All slots share one delay, so whenever slot 0 sees six valid
+  // symbols the others give their full estimate.
+  task saturated_adaptation(int direction, int delay);
+    int step = STEP_RESET[2];
+    int unit = step * OUTPUT_MAX * direction;
+    int initial_entries [TAPS][LEVELS];
+    int entries [SLOTS][TAPS][LEVELS];
+    int moved [TAPS][LEVELS];
+    int chosen;
+    int guesses;
+    int wrong = 0;
+    string note;
+    int total = 0;
+    int fewest = NEVER;
+    int most = 0;
+
+    exact_slots = 1;
+    symbols_off(delay);
+    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
+    random_tables(initial_entries, 50000);
+    load_tables(0, initial_entries);
+    for (int s = 1; s < SLOTS; s++)
+      for (int t = 0; t < TAPS; t++)
+        for (int v = 0; v < LEVELS; v++)
+          reg_write(table_addr(s, t, v), direction < 0 ? ENTRY_MAX : ENTRY_MIN);
+    for (int s = 0; s < SLOTS; s++) begin
+      reg_write(REG_SLOT_DELAY + 16 * s, delay);
+      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, s == 0, 0, 2));
+    end
+    wait_cycles(REFILL_CYCLES + 2 * CHANGE_MARGIN);
+    eq_check.start_exact_adaptation();
+    symbols_on();
+
+    // 160 cycles give at most 80 updates. A move of k x 128 steps passes
+    // as a whole number of 127 steps only when k is a multiple of 127.
+    wait_cycles(160);
+    symbols_off(delay);
+    for (int t = 0; t < TAPS; t++)
+      for (int v = 0; v < LEVELS; v++) reg_read(table_addr(0, t, v), entries[0][t][v]);
+    for (int s = 1; s < SLOTS; s++) entries[s] = eq_check.now[s].entry;
+    chosen = eq_check.matching_hypothesis(entries);
+    guesses = eq_check.hypotheses.size();
+    if (chosen < 0) fail($sformatf("slot 0 tables read back match none of the %0d adaptation guesses", guesses));
+    eq_check.stop_exact_adaptation(chosen < 0 ? 0 : chosen);
+    for (int t = 0; t < TAPS; t++)
+      for (int v = 0; v < LEVELS; v++) regs.value[table_addr(0, t, v)] = entries[0][t][v];
+    eq_check.set_known(0, slot_from_registers(0));
+
+    // Every update moves a selected entry by step times the residual, or
+    // by the mean of two equal products, so each entry moves by a whole
+    // number of units
+    for (int t = 0; t < TAPS; t++)
+      for (int v = 0; v < LEVELS; v++) begin
+        moved[t][v] = entries[0][t][v] - initial_entries[t][v];
+        if (moved[t][v] % unit != 0 || moved[t][v] / unit < 0) begin
+          note = "";
+          if (moved[t][v] % (step * (OUTPUT_MAX + 1)) == 0)
+            note = $sformatf(", but %0d x %0d x %0d", moved[t][v] / (step * (OUTPUT_MAX + 1) * direction), step, (OUTPUT_MAX + 1) * direction);
+          fail($sformatf("slot 0 tap %0d level %0d moved by %0d with the residual at %0d, not k x %0d x %0d for any k >= 0%s",
+                         t, v, moved[t][v], OUTPUT_MAX * direction, step, OUTPUT_MAX * direction, note));
+          wrong++;
+          continue;
+        end
+        total += moved[t][v] / unit;
+        if (moved[t][v] / unit < fewest) fewest = moved[t][v] / unit;
+        if (moved[t][v] / unit > most) most = moved[t][v] / unit;
+      end
+    if (wrong == 0)
+      $display("saturation: residual %0d, slot 0 entries moved by %0d x %0d, %0d to %0d times each, %0d in all, tables of guess %0d of %0d",
+               OUTPUT_MAX * direction, step, OUTPUT_MAX * direction, fewest, most, total, chosen, guesses);
+    if (wrong == 0 && total == 0) fail($sformatf("slot 0 did not adapt with the residual at %0d", OUTPUT_MAX * direction));
+    exact_slots = 0;
+  endtask
+
+  // Each level of the held symbol selects one set of estimates: a total of
+  // +1 and -1 spread over the slots, every entry at ENTRY_MAX, and every
+  // entry at ENTRY_MIN. The four samples of each level reach every position
+  // once in four cycles.
+  task test_saturation();
+    int samples_of [LEVELS][4] = '{
+      '{-128, -127, -126, 127},
+      '{127, 126, -128, 0},
+      '{-128, -1, 0, 127},
+      '{-128, -1, 0, 127}
+    };
+    int totals [2] = '{1, -1};
+    int estimates [2][SLOTS];
+    int taps [TAPS];
+    int entries [SLOTS][TAPS][LEVELS];
+    int delays [SLOTS];
+    int deepest = 0;
+    int covered;
+    int samples;
+    int cases = 0;
+
+    foreach (case_count[k, i]) case_count[k][i] = 0;
+    foreach (case_wrong[k]) case_wrong[k] = 0;
+
+    // Slot estimates that sum to +1 and -1
+    for (int v = 0; v < 2; v++) begin
+      estimates[v][SLOTS - 1] = totals[v];
+      for (int s = 0; s < SLOTS - 1; s++) begin
+        estimates[v][s] = int'($urandom_range(400, 0)) - 200;
+        estimates[v][SLOTS - 1] -= estimates[v][s];
+      end
+    end
+    for (int s = 0; s < SLOTS; s++) begin
+      for (int v = 0; v < 2; v++) begin
+        tap_entries(estimates[v][s], taps);
+        for (int t = 0; t < TAPS; t++) entries[s][t][v] = taps[t];
+      end
+      for (int t = 0; t < TAPS; t++) begin
+        entries[s][t][2] = ENTRY_MAX;
+        entries[s][t][3] = ENTRY_MIN;
+      end
+      delays[s] = $urandom_range(240, 24);
+      if (delays[s] > deepest) deepest = delays[s];
+    end
+
+    // Periodic samples and a held symbol; slots loaded while free
+    stim.rx_mode = RX_PERIODIC;
+    stim.tx_mode = TX_HOLD;
+    for (int s = 0; s < SLOTS; s++) begin
+      load_tables(s, entries[s]);
+      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
+      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0));
+    end
+
+    // One level after another. A level fills every tap of every slot
+    // HIST_OFFSET cycles plus the deepest lag after its first symbol.
+    for (int v = 0; v < LEVELS; v++) begin
+      for (int q = 0; q < 4; q++)
+        for (int i = 0; i < SAMPLES; i++) stim.periodic_rx[q][i] = samples_of[v][(q + i) % 4];
+      stim.hold_code = v;
+      tally_until(stim.next_tx_edge() + HIST_OFFSET + (deepest + TAPS + SAMPLES) / SAMPLES + 16);
+    end
+
+    for (int k = 0; k < SATURATION_CASES; k++) begin
+      covered = 0;
+      samples = 0;
+      for (int i = 0; i < SAMPLES; i++) begin
+        if (case_count[k][i] > 0) covered++;
+        samples += case_count[k][i];
+      end
+      cases += samples;
+      $display("saturation: difference %s gives %0d at %0d of %0d positions, %0d samples, %0d wrong",
+               case_name[k], case_expected[k], covered, SAMPLES, samples, case_wrong[k]);
+      if (covered != SAMPLES) fail($sformatf("difference %s reached %0d of %0d positions", case_name[k], covered, SAMPLES));
+      if (case_wrong[k] > 0) fail($sformatf("difference %s: %0d samples wrong", case_name[k], case_wrong[k]));
+    end
+    $display("saturation: %0d output cases checked", cases);
+
+    // Residual at both limits, on random symbols and the channel input
+    stim.rx_mode = RX_CHANNEL;
+    stim.tx_mode = TX_RANDOM;
+    saturated_adaptation(-1, delays[0]);
+    saturated_adaptation(1, delays[0]);
+    wait_cycles(100);
+  endtask
+
   // Simulated time allowed for each test
   function real watchdog_ns(string name);
     case (name)
@@ -1769,6 +2002,7 @@ class bench_tests extends bench_base;
       "range":     return 100.0e3;
       "search":    return 150.0e3;
       "registers": return 150.0e3;
+      "saturation": return 40.0e3;
       default:     return 100.0e3;
     endcase
   endfunction
@@ -1795,6 +2029,7 @@ class bench_tests extends bench_base;
       "range":     test_range();
       "search":    test_search();
       "registers": test_registers();
+      "saturation": test_saturation();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
