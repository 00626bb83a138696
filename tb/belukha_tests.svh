// Test programs of the belukha_ec testbench, one per run
class bench_tests extends bench_base;

  function new();
    super.new();
  endfunction

  // Register addresses
  function int table_addr(int s, int t, int v);
    return REG_TABLE + 64 * s + 16 * t + 4 * v;
  endfunction

  function int slot_cfg(bit in_use, bit adapt, bit track, int step_sel,
                        int track_log2 = 0, int track_thr = 0);
    return (track_thr << 16) | (track_log2 << 8) | (step_sel << 4) | (track << 2) | (adapt << 1) | in_use;
  endfunction

  // Slot setup over APB
  task load_tables(int s, int entries [TAPS][LEVELS]);
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++)
        reg_write(table_addr(s, t, v), entries[t][v]);
  endtask

  function void random_tables(output int entries [TAPS][LEVELS], input int magnitude);
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++)
        entries[t][v] = $urandom_range(2 * magnitude, 0) - magnitude;
  endfunction

  task check_tables(int s, slot_model expected);
    int data;
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++) begin
        reg_read(table_addr(s, t, v), data);
        if (data != expected.entry[t][v])
          fail($sformatf("slot %0d tap %0d level %0d reads %0d, expected %0d", s, t, v, data, expected.entry[t][v]));
      end
  endtask

  // Freezes an adapting slot and reads its tables, so the checker knows it again
  task freeze_slot(int s);
    int data;
    slot_model state;
    reg_write(REG_SLOT_CFG + 16 * s, regs.value[REG_SLOT_CFG + 16 * s] & ~6);
    wait_cycles(8);
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++) begin
        reg_read(table_addr(s, t, v), data);
        regs.value[table_addr(s, t, v)] = data;
      end
    state = slot_from_registers(s);
    eq_check.set_known(s, state);
  endtask

  // Symbols off: the slots see no valid symbol once the newest one sent
  // before the change has passed their oldest lag
  task symbols_off(int deepest = DELAY_MAX);
    int first = stim.next_tx_edge();
    stim.tx_enable = 0;
    wait_cycle(first + HIST_OFFSET + (deepest + TAPS + 1) / SAMPLES + 8);
  endtask

  task symbols_on();
    stim.tx_enable = 1;
  endtask

  // Channels
  function void channel_background(real far_end, real noise);
    stim.channel.far_amplitude = far_end;
    stim.channel.noise_sigma = noise;
  endfunction

  function real random_gain(real low, real high);
    real gain = low + (high - low) * real'($urandom_range(1000, 0)) / 1000.0;
    return ($urandom_range(1, 0) == 1) ? gain : -gain;
  endfunction

  function real random_ratio(real low, real high);
    return low + (high - low) * real'($urandom_range(1000, 0)) / 1000.0;
  endfunction

  // Four echoes with centres at least 24 lags apart in [low + 1, high + 1]
  function void four_echoes(int low, int high, output int delays [SLOTS]);
    bit spread;
    stim.channel.clear_echoes();
    do begin
      spread = 1;
      for (int e = 0; e < SLOTS; e++) delays[e] = $urandom_range(high, low);
      for (int e = 0; e < SLOTS; e++)
        for (int f = 0; f < e; f++)
          if (delays[e] - delays[f] < 24 && delays[f] - delays[e] < 24) spread = 0;
    end while (!spread);
    for (int e = 0; e < SLOTS; e++)
      stim.channel.add_echo(delays[e], random_gain(6.0, 9.0), random_ratio(0.2, 0.45), random_ratio(0.25, 0.5));
  endfunction

  // Residual statistics against the echo-free input
  task measure(int count, output real rms, output int peak);
    eq_check.start_statistics();
    wait_cycles(count);
    eq_check.stop_statistics();
    rms = eq_check.error_rms();
    peak = eq_check.error_peak;
  endtask

  // rms of the far-end signal and noise over a stretch of generated samples
  function real background_rms();
    real power = 0.0;
    int n0 = SAMPLES * (cycle + 1);
    for (int n = n0; n < n0 + 20 * SAMPLES; n++) power += real'(stim.clean_at(n)) ** 2;
    return $sqrt(power / (20.0 * SAMPLES));
  endfunction

  // Loop gain g of the adaptation with random symbols, and the largest that
  // any symbols can give
  function real loop_gain_random(int step, int slots);
    return slots * 2.0 * 3.0 * (real'(step) / 4096.0) / 4.0;
  endfunction

  function real loop_gain_worst(int step, int slots);
    return slots * 3.0 * (real'(step) / 4096.0);
  endfunction

  // Residual echo bound at loop gain g: LMS excess power g/(1-g) of the
  // background, raised by (1+g)(2-g)/((1-g)(2+g)) for the one-update loop
  // delay, plus the truncation of four estimates (1/3), the rounding of the
  // input (1/6) and 1 LSB
  function real residual_bound(real background, real gain);
    real misadjustment = gain / (1.0 - gain);
    real delay_factor = (1.0 + gain) * (2.0 - gain) / ((1.0 - gain) * (2.0 + gain));
    return $sqrt(delay_factor * misadjustment * background * background + 4.0 / 12.0 + 1.0 / 6.0) + 1.0;
  endfunction

  // Profile access
  task read_bins(int first_lag, int last_lag, ref int profile []);
    int data;
    for (int q = first_lag / 4; q <= last_lag / 4; q++) begin
      reg_read(REG_PROFILE + 4 * q, data);
      for (int b = 0; b < 4; b++) profile[4 * q + b] = (data >> (8 * b)) & 'hFF;
    end
  endtask

  task expect_zero_bins(int first_lag, int last_lag);
    int profile [] = new[LAG_COUNT];
    read_bins(first_lag, last_lag, profile);
    for (int b = first_lag; b <= last_lag; b++)
      if (profile[b] != 0) fail($sformatf("profile bin %0d reads %0d, expected 0", b, profile[b]));
  endtask

  // A SEARCH_CFG write and a scan start while the search runs are ignored.
  // A probe counts only when STATUS still shows the search after both.
  int search_probes = 0;

  task probe_search();
    int  status;
    int  rdata;
    bit  slverr;
    bit  aborted;
    int  access_cycles;
    int  start = cycle;
    do reg_read(REG_STATUS, status); while (!status[1] && status[0] && cycle < start + 20000);
    if (!status[1]) return;
    apb_transfer(1, REG_SEARCH_CFG, regs.value[REG_SEARCH_CFG] ^ 'h00070003, 15, rdata, slverr, access_cycles, aborted);
    if (slverr) fail("SEARCH_CFG write during a search ended with slverr");
    apb_transfer(1, REG_CTRL, (1 << CTRL_SEARCH_EN) | (1 << CTRL_SCAN_START), 15, rdata, slverr, access_cycles, aborted);
    if (slverr) fail("scan start during a search ended with slverr");
    reg_read(REG_STATUS, status);
    if (!status[1]) return;
    if (status[0]) fail("a scan start during the search started a scan");
    search_probes++;
    reg_check(REG_SEARCH_CFG);
  endtask

  // Scan of windows first..last over 2^k cycles; with search on, the loads
  // are compared with the model's choice on the profile read back
  task scan(int first, int last, int k, bit search, int threshold, int separation,
            output bit loaded [SLOTS], input bit probe = 0);
    bit in_use [SLOTS];
    int delay [SLOTS];
    int load_delay [SLOTS];
    bit expected [SLOTS];
    int first_lag;
    int last_lag;
    int status;
    int data;
    int limit;
    int profile [] = new[LAG_COUNT];

    for (int s = 0; s < SLOTS; s++) begin
      in_use[s] = regs.value[REG_SLOT_CFG + 16 * s][CFG_IN_USE];
      delay[s] = regs.value[REG_SLOT_DELAY + 16 * s];
      loaded[s] = 0;
      if (search && !in_use[s] && (regs.value[REG_SLOT_CFG + 16 * s] & 6) != 0) eq_check.set_unknown(s);
    end
    reg_write(REG_SCAN_CFG, k);
    reg_write(REG_SCAN_RANGE, (last << 16) | first);
    reg_write(REG_SEARCH_CFG, (threshold << 16) | separation);
    reg_write(REG_CTRL, (search << CTRL_SEARCH_EN) | (1 << CTRL_SCAN_START));
    if (probe) probe_search();
    scan_lags(lags, first, last, first_lag, last_lag);
    limit = ((last_lag - first_lag + 1) / lags) * ((1 << k) + 64) + 2000;
    wait_idle(limit);
    wait_cycles(200);
    wait_idle(limit);
    if (!search) return;

    read_bins(first_lag, last_lag, profile);
    peak_search(profile, first_lag, last_lag, k, threshold, separation, in_use, delay, expected, load_delay);
    reg_read(REG_STATUS, status);
    for (int s = 0; s < SLOTS; s++) begin
      reg_read(REG_SLOT_DELAY + 16 * s, data);
      if (expected[s]) begin
        loaded[s] = 1;
        if (!status[12 + s]) fail($sformatf("search left slot %0d free, expected a load at delay %0d", s, load_delay[s]));
        if (data != load_delay[s]) fail($sformatf("search loaded slot %0d with delay %0d, expected %0d", s, data, load_delay[s]));
        regs.value[REG_SLOT_CFG + 16 * s] |= 1;
        regs.value[REG_SLOT_DELAY + 16 * s] = load_delay[s];
        clear_table_registers(s);
        if ((regs.value[REG_SLOT_CFG + 16 * s] & 6) == 0) eq_check.set_known(s, slot_from_registers(s));
      end else begin
        if (status[12 + s] != in_use[s]) fail($sformatf("slot %0d in_use %0d after the search, expected %0d", s, status[12 + s], in_use[s]));
        if (data != delay[s]) fail($sformatf("slot %0d delay %0d after the search, expected %0d", s, data, delay[s]));
      end
    end
  endtask

  function longint traced_sum(int row, int lag);
    if (row < 0) return 0;
    return trace_sum[row * trace_lags + lag - trace_first_lag];
  endfunction

  // Scan of windows first to last over 2^k cycles with the input traced,
  // and the start cycle of every window from its bins
  task traced_scan(int first, int last, int k);
    bit loaded [SLOTS];
    bit match;
    int first_lag;
    int last_lag;
    int starts;
    int spacing = -1;
    int start [$];
    int profile [] = new[LAG_COUNT];

    scan_lags(lags, first, last, first_lag, last_lag);
    trace_first_lag = first_lag;
    trace_lags = last_lag - first_lag + 1;
    trace_sum = new[TRACE_CYCLES * trace_lags];
    trace_first_cycle = cycle + 1;
    trace_rows = 0;
    trace_on = 1;
    scan(first, last, k, 0, 0, 8, loaded);
    trace_on = 0;
    read_bins(first_lag, last_lag, profile);

    for (int w = first_lag / lags; w <= last_lag / lags; w++) begin
      starts = 0;
      start.push_back(-1);
      for (int row = 0; row + (1 << k) <= trace_rows; row++) begin
        match = 1;
        for (int l = w * lags; l < (w + 1) * lags && match; l++)
          if (log_magnitude(traced_sum(row + (1 << k) - 1, l) - traced_sum(row - 1, l)) != profile[l]) match = 0;
        if (!match) continue;
        starts++;
        start[start.size() - 1] = trace_first_cycle + row;
      end
      if (starts != 1) begin
        fail($sformatf("bins of window %0d fit %0d runs of %0d cycles of the input", w, starts, 1 << k));
        start[start.size() - 1] = -1;
      end
    end
    for (int i = 1; i < start.size(); i++) begin
      if (start[i] < 0 || start[i - 1] < 0) continue;
      if (spacing < 0) spacing = start[i] - start[i - 1];
      else if (start[i] - start[i - 1] != spacing)
        fail($sformatf("window %0d starts %0d cycles after window %0d, the windows before %0d apart",
                       first_lag / lags + i, start[i] - start[i - 1], first_lag / lags + i - 1, spacing));
    end
    $display("search: windows %0d to %0d start %0d cycles apart", first_lag / lags, last_lag / lags, spacing);
    trace_sum.delete();
  endtask

  // Threshold that puts threshold + 8k between noise and echo bins
  function int search_threshold(int k, int level);
    return level - 8 * k;
  endfunction

  //----------------------------------------------------------------------------
  // Sustained workload
  //----------------------------------------------------------------------------
  task test_workload();
    int  delays [SLOTS];
    bit  loaded [SLOTS];
    int  found;
    int  data;
    real rms;
    real bound;
    int  peak;
    int  k = 8;
    int  first = 256 / lags;
    int  last = 767 / lags;

    channel_background(3.0, 1.5);
    four_echoes(first * lags + 8, last * lags - 8, delays);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(0, 1, 1, 2, 3, 48));
    wait_cycles(600);

    // Locator finds the four echoes and loads every slot
    scan(first, last, k, 1, search_threshold(k, 120), 8, loaded);
    found = 0;
    for (int s = 0; s < SLOTS; s++)
      for (int e = 0; e < SLOTS; e++)
        if (loaded[s] && regs.value[REG_SLOT_DELAY + 16 * s] == delays[e]) found++;
    if (found != SLOTS) fail($sformatf("search placed %0d of the four echoes", found));

    // Sustained stretch: adaptation, tracking, a full scan and APB traffic.
    // The scan holds SEARCH_CFG, so its writes change nothing.
    wait_cycles(1500);
    bound = residual_bound(background_rms(), loop_gain_random(STEP_RESET[2], 4));
    reg_write(REG_SCAN_CFG, 6);
    reg_write(REG_SCAN_RANGE, (windows - 1) << 16);
    reg_write(REG_CTRL, (1 << CTRL_SEARCH_EN) | (1 << CTRL_SCAN_START));
    counting = 1;
    counted_cycles = 0;
    counted_samples = 0;
    eq_check.start_statistics();
    repeat (60) begin
      reg_read(REG_STATUS, data);
      reg_read(REG_PROFILE + 4 * $urandom_range(LAG_COUNT / 4 - 1, 0), data);
      reg_read(table_addr($urandom_range(3, 0), $urandom_range(2, 0), $urandom_range(3, 0)), data);
      reg_read(REG_SLOT_STAT + 16 * $urandom_range(3, 0), data);
      reg_write(REG_SEARCH_CFG, ($urandom_range(255, 200) << 16) | 8);
      wait_cycles(120);
    end
    eq_check.stop_statistics();
    counting = 0;
    reg_read(REG_STATUS, data);
    if (!data[STATUS_SCAN_BUSY]) fail("full scan ended before the SEARCH_CFG writes were checked");
    reg_check(REG_SEARCH_CFG);
    rms = eq_check.error_rms();
    peak = eq_check.error_peak;
    $display("workload: residual echo %0.2f rms (bound %0.2f), peak %0d over %0d cycles", rms, bound, peak, counted_cycles);
    if (rms > bound) fail($sformatf("residual echo %0.2f rms above the bound %0.2f", rms, bound));
    if (counted_cycles > 0)
      $display("FIGURE samples_per_cycle %0d", int'(counted_samples / counted_cycles));
    if (counted_samples != SAMPLES * counted_cycles)
      fail($sformatf("%0d samples in %0d cycles", counted_samples, counted_cycles));
    for (int s = 0; s < SLOTS; s++) begin
      reg_read(REG_SLOT_DELAY + 16 * s, data);
      if (data != regs.value[REG_SLOT_DELAY + 16 * s])
        fail($sformatf("slot %0d moved to delay %0d on a steady channel", s, data));
    end

    // Frozen tables read back give the exact output again
    for (int s = 0; s < SLOTS; s++) freeze_slot(s);
    wait_cycles(400);
    if (!eq_check.settled(cycle)) fail("slots not known after freezing");
  endtask

  //----------------------------------------------------------------------------
  // Lane phases, skews and latency over several core resets
  //----------------------------------------------------------------------------
  task lane_status_check();
    int status;
    reg_read(REG_STATUS, status);
    if (((status >> 4) & 'hF) != 'hF) fail($sformatf("STATUS lane flags 0x%0x", (status >> 4) & 'hF));
    if (((status >> 8) & 'hF) != 0) fail($sformatf("STATUS align_error 0x%0x", (status >> 8) & 'hF));
    if (!status[STATUS_ALIGNED]) fail("STATUS.aligned low while eq_valid is high");
  endtask

  task test_lanes();
    real offsets [10][LANES] = '{
      '{0.0, 0.0, 0.0, 0.0},
      '{2.9, 2.9, 2.9, 2.9},
      '{0.0, 2.9, 0.0, 2.9},
      '{2.9, 0.0, 1.45, 2.0},
      '{0.5, 2.5, 1.0, 0.0},
      '{-1.0, -1.0, -1.0, -1.0},
      '{-1.0, -1.0, -1.0, -1.0},
      '{-1.0, -1.0, -1.0, -1.0},
      '{-1.0, -1.0, -1.0, -1.0},
      '{-1.0, -1.0, -1.0, -1.0}
    };
    int status;
    int strobe;
    int trials;

    stim.frame_max = 24;
    channel_background(20.0, 6.0);
    lane_status_check();

    for (int r = 0; r < 10; r++) begin
      wait_cycles($urandom_range(60, 20));
      #(period * real'($urandom_range(999, 0)) / 1000.0);
      core_reset_assert(CORE_RESET_MIN + 8);
      wait_cycles(4);
      for (int n = 0; n < LANES; n++)
        lane_offset[n] = (offsets[r][n] < 0.0) ? random_lane_offset() : offsets[r][n];
      $display("lanes: reset %0d, markers at %0.2f %0.2f %0.2f %0.2f cycles", r,
               lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3]);
      #((CORE_RESET_MIN + 4) * period);
      core_reset_release();
      wait_aligned();
      wait_cycles(400);
      lane_status_check();
    end

    // A lost marker on lane 2 and a late one on lane 1 set their errors
    strobe = stim.next_strobe;
    while (strobe < cycle + 8) begin
      wait_cycles(4);
      strobe = stim.next_strobe;
    end
    stim.fault_lane = '{2, 1, 1};
    stim.fault_edge = '{strobe, strobe, strobe + 1};
    stim.fault_value = '{0, 0, 1};
    wait_cycle(strobe + 12);
    reg_read(REG_STATUS, status);
    if (((status >> 8) & 'hF) != 'b0110) fail($sformatf("align_error 0x%0x after faults on lanes 1 and 2", (status >> 8) & 'hF));
    stim.fault_lane.delete();
    stim.fault_edge.delete();
    stim.fault_value.delete();
    reg_write(REG_CTRL, 1 << CTRL_ERROR_CLEAR);
    wait_cycles(40);
    lane_status_check();
    reg_expect(REG_CTRL, 0);
    outer_lane_faults();
    late_marker_reset();
    if (latency_count < 11) fail($sformatf("latency measured %0d times", latency_count));
    if ($value$plusargs("trials=%d", trials)) lane_trials(trials);
  endtask

  // A lost marker on lane 3 and a late one on lane 0 set their errors alone
  task outer_lane_faults();
    int status;
    int strobe = stim.next_strobe;
    while (strobe < cycle + 8) begin
      wait_cycles(4);
      strobe = stim.next_strobe;
    end
    stim.fault_lane = '{3, 0, 0};
    stim.fault_edge = '{strobe, strobe, strobe + 1};
    stim.fault_value = '{0, 0, 1};
    wait_cycle(strobe + 12);
    reg_read(REG_STATUS, status);
    if (((status >> 8) & 'hF) != 'b1001) fail($sformatf("align_error 0x%0x after faults on lanes 0 and 3", (status >> 8) & 'hF));
    stim.fault_lane.delete();
    stim.fault_edge.delete();
    stim.fault_value.delete();
    reg_write(REG_CTRL, 1 << CTRL_ERROR_CLEAR);
    wait_cycles(40);
    lane_status_check();
  endtask

  // A marker lost on lane 2 at the first strobe after a core reset. The lane
  // flags are cleared by the reset, so the block aligns one frame later.
  task late_marker_reset();
    int strobe;

    wait_cycles(40);
    core_reset_assert(CORE_RESET_MIN + 8);
    #((CORE_RESET_MIN + 8) * period);
    core_reset_release();
    strobe = release_edge;
    while (strobe <= stim.tx_cycle && !stim.strobe_at(strobe)) strobe++;
    if (strobe > stim.tx_cycle) strobe = stim.next_strobe;
    stim.fault_lane = '{2};
    stim.fault_edge = '{strobe};
    stim.fault_value = '{0};
    rise_strobe = 3;
    wait_aligned(600);
    stim.fault_lane.delete();
    stim.fault_edge.delete();
    stim.fault_value.delete();
    wait_cycles(100);
    lane_status_check();
  endtask

  // Lane offset of a trial. One lane in four sits at an end of the marker
  // window, where a capture is closest to the strobe edge or to the next
  // frame's read.
  function real trial_lane_offset();
    case ($urandom_range(7, 0))
      0:       return 0.0;
      1:       return 2.999;
      default: return random_lane_offset();
    endcase
  endfunction

  // Latency from the lane pins after core and APB resets of minimum length,
  // each with new lane phases and skews, over 64 words of every trial
  task lane_trials(int trials);
    int  expected = LATENCY;
    int  latency;
    int  lowest = NEVER;
    int  highest = -1;
    int  measured = 0;
    real offset_min = 3.0;
    real offset_max = 0.0;
    real skew_max = 0.0;
    real earliest;
    real latest;
    real apb_start;

    if ($value$plusargs("latency_expect=%d", expected))
      $display("lanes: latency expected to be %0d cycles", expected);
    for (int trial = 1; trial <= trials; trial++) begin
      wait_cycles($urandom_range(40, 10));
      #(period * real'($urandom_range(999, 0)) / 1000.0);
      apb_start = real'($urandom_range(160, 0)) / 10.0;
      fork
        core_reset_pulse(CORE_RESET_MIN);
        begin
          wait_cycles($urandom_range(6, 1));
          for (int n = 0; n < LANES; n++) lane_offset[n] = trial_lane_offset();
        end
        begin
          #(apb_start);
          apb_reset_for(APB_RESET_MIN * apb_period);
        end
      join

      trial_measured = 0;
      trial_latency_min = NEVER;
      trial_latency_max = -1;
      trial_words = 64;
      wait_aligned();
      wait_cycles(66);
      trial_words = 0;
      lane_status_check();

      earliest = lane_offset[0];
      latest = lane_offset[0];
      for (int n = 1; n < LANES; n++) begin
        if (lane_offset[n] < earliest) earliest = lane_offset[n];
        if (lane_offset[n] > latest) latest = lane_offset[n];
      end
      if (earliest < offset_min) offset_min = earliest;
      if (latest > offset_max) offset_max = latest;
      if (latest - earliest > skew_max) skew_max = latest - earliest;
      if (trial_measured == 0) begin
        $display("LATENCY trial %0d phases %0.3f %0.3f %0.3f %0.3f no word", trial,
                 lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3]);
        fail($sformatf("trial %0d found no word to measure", trial));
        continue;
      end
      latency = trial_latency_max;
      $display("LATENCY trial %0d phases %0.3f %0.3f %0.3f %0.3f latency %0d", trial,
               lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3], latency);
      if (trial_latency_min != trial_latency_max)
        fail($sformatf("trial %0d: latency from %0d to %0d cycles over %0d words", trial,
                       trial_latency_min, trial_latency_max, trial_measured));
      if (latency != expected) fail($sformatf("trial %0d: latency %0d cycles, expected %0d", trial, latency, expected));
      if (latency > LATENCY_BOUND) fail($sformatf("trial %0d: latency %0d cycles, above %0d", trial, latency, LATENCY_BOUND));
      if (trial_latency_min < lowest) lowest = trial_latency_min;
      if (latency > highest) highest = latency;
      measured++;
    end

    $display("lanes: %0d trials, lane offsets %0.3f to %0.3f cycles, lane-to-lane skew up to %0.3f cycles",
             trials, offset_min, offset_max, skew_max);
    if (measured == 0) return;
    if (lowest != highest) fail($sformatf("latency differs between trials: %0d to %0d cycles", lowest, highest));
    $display("FIGURE latency_min %0d", lowest);
    $display("FIGURE latency_max %0d", highest);
    $display("FIGURE latency_trials %0d", measured);
    $display("FIGURE latency_cycles %0d", highest);
  endtask

  //----------------------------------------------------------------------------
  // Resets in mid-traffic, around APB transfers and together
  //----------------------------------------------------------------------------
  task traffic_setup(output int delays [SLOTS]);
    int entries [TAPS][LEVELS];
    channel_background(3.0, 1.5);
    four_echoes(20, 3000, delays);
    for (int s = 0; s < 2; s++) begin
      random_tables(entries, 40000);
      load_tables(s, entries);
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0));
    end
    for (int s = 2; s < SLOTS; s++) begin
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 1, 0, 3));
    end
    reg_write(REG_SCAN_CFG, 6);
    reg_write(REG_SCAN_RANGE, 15 << 16);
    reg_write(REG_CTRL, 1 << CTRL_SCAN_START);
  endtask

  task check_reset_values();
    int status;
    foreach (regs.value[addr]) begin
      if (regs.is_table(addr) && (addr & 'h3C) > 'h8) continue;
      reg_check(addr);
    end
    reg_read(REG_STATUS, status);
    if ((status & 'hF003) != 0) fail($sformatf("STATUS 0x%08x after a core reset", status));
  endtask

  // Reads until the bridge answers without slverr
  task wait_bridge(int tries = 40);
    int data;
    bit slverr;
    bit aborted;
    int access_cycles;
    repeat (tries) begin
      apb_transfer(0, REG_ID, 0, 0, data, slverr, access_cycles, aborted);
      if (!slverr && !aborted) return;
    end
    fail("bridge answers slverr long after the core reset");
  endtask

  function real next_apb_negedge();
    return apb_negedge_after($realtime);
  endfunction

  // Core reset of minimum length that ends just ahead of an APB falling edge
  task core_reset_before_apb_edge();
    real release_at = apb_negedge_after($realtime + (CORE_RESET_MIN + 1) * period) - 0.05;
    wait_until(release_at - CORE_RESET_MIN * period);
    core_reset_pulse(CORE_RESET_MIN);
  endtask

  task test_resets();
    int  delays [SLOTS];
    int  data;
    int  rdata;
    int  status;
    bit  slverr;
    bit  aborted;
    int  access_cycles;
    real start;
    real length_ns;
    int  old_value;
    int  new_value;
    bit  write;
    int  addr;
    apb_outcome_t outcome;
    int  outcome_count [3];
    string place;

    // Core reset alone in mid-traffic. An access whose setup phase is
    // sampled at the first or second apb_clk edge after the release still
    // ends at once with slverr; one at the third edge reaches the core.
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      traffic_setup(delays);
      wait_cycles(400 + $urandom_range(20, 0));
      core_reset_before_apb_edge();
      repeat (edge_index - 1) wait_apb_fall();
      apb_transfer(edge_index == 1, REG_SLOT_DELAY, 77, 15, rdata, slverr, access_cycles, aborted);
      if (edge_index < 3 && (!slverr || access_cycles != 1))
        fail($sformatf("access with its setup phase at apb_clk edge %0d after a core reset: slverr %0d after %0d access cycles",
                       edge_index, slverr, access_cycles));
      if (edge_index == 3 && (slverr || rdata != DELAY_MIN))
        fail($sformatf("read with its setup phase at apb_clk edge 3 after a core reset: slverr %0d, SLOT_DELAY0 %0d",
                       slverr, rdata));
      wait_bridge();
      check_reset_values();
      wait_aligned();
    end
    do reg_read(REG_STATUS, status); while (status[STATUS_PROF_CLEAR]);
    expect_zero_bins(0, 2 * lags - 1);

    // APB reset alone, with the master driving through it as a requester
    // outside that reset would. A setup phase at the first or second
    // apb_clk edge after the release ends at once with slverr and does
    // nothing, and one at the third is served. STEP1 is used by no slot here.
    traffic_setup(delays);
    wait_cycles(200);
    apb_through_reset = 1;
    for (int edge_index = 1; edge_index <= 3; edge_index++)
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 0;
        addr = write ? REG_STEP + 4 : REG_ID;
        new_value = 'h0300 + 16 * edge_index;
        wait_cycles(100);
        wait_until(next_apb_negedge());
        apb_reset_pulse(APB_RESET_MIN);
        repeat (edge_index - 1) wait_apb_fall();
        apb_transfer(write, addr, new_value, 15, rdata, slverr, access_cycles, aborted);
        if (apb_setup_edge != apb_reset_rise_edge + edge_index - 1)
          fail($sformatf("bench: setup phase at %s, meant for edge %0d after the release",
                         apb_reset_position(apb_setup_edge), edge_index));
        outcome = check_apb_outcome(write, addr, regs.expected(addr), rdata, slverr, access_cycles, aborted);
        if (write && outcome == APB_SERVED) regs.value[addr] = new_value;
        reg_check(REG_STEP + 4);
        reg_check(REG_ID);
      end

    // Write and read with their setup phases while apb_rst_n is low, from
    // the third edge after it fell
    wait_cycles(100);
    wait_until(next_apb_negedge());
    fork
      apb_reset_pulse(3 * APB_RESET_MIN);
      begin
        wait_apb_fall();
        for (int kind = 0; kind < 2; kind++) begin
          write = kind == 0;
          addr = write ? REG_STEP + 4 : REG_SEARCH_CFG;
          apb_transfer(write, addr, 'h0444, 15, rdata, slverr, access_cycles, aborted);
          if (apb_setup_edge != apb_reset_fall_edge + 2 + 3 * kind)
            fail($sformatf("bench: setup phase at %s, meant for edge %0d after the fall",
                           apb_reset_position(apb_setup_edge), 3 + 3 * kind));
          void'(check_apb_outcome(write, addr, regs.expected(addr), rdata, slverr, access_cycles, aborted));
        end
      end
    join
    repeat (2) wait_apb_fall();
    reg_check(REG_STEP + 4);
    reg_check(REG_SEARCH_CFG);
    apb_through_reset = 0;
    for (int s = 0; s < 2; s++) begin
      reg_check(REG_SLOT_CFG + 16 * s);
      reg_check(REG_SLOT_DELAY + 16 * s);
      reg_check(table_addr(s, 1, 2));
    end
    wait_cycles(200);

    // Both resets together, released apart and together
    for (int together = 0; together < 2; together++) begin
      wait_until(next_apb_negedge());
      fork
        core_reset_pulse(CORE_RESET_MIN);
        if (together != 0) apb_reset_for(CORE_RESET_MIN * period);
        else apb_reset_pulse(APB_RESET_MIN);
      join
      wait_bridge();
      check_reset_values();
      wait_aligned();
      traffic_setup(delays);
      wait_cycles(200);
    end

    // Core reset started in each core cycle of one APB write. A write whose
    // setup phase comes after the pin falls must end with slverr.
    wait_cycles(100);
    start = next_apb_negedge();
    apb_transfer(1, REG_STEP + 4, 'h0555, 15, rdata, slverr, access_cycles, aborted);
    length_ns = $realtime - start + 2.0 * apb_period;
    for (real offset = 0.0; offset < length_ns; offset += period) begin
      wait_cycles(20);
      start = next_apb_negedge();
      fork
        begin
          apb_transfer(1, REG_STEP + 4, 'h0666, 15, rdata, slverr, access_cycles, aborted);
          if (aborted) fail("write around a core reset was not answered");
        end
        begin
          wait_until(start + offset);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (offset < 0.5 * apb_period - 0.01 && !slverr)
        fail($sformatf("write whose setup phase came %0.3f ns after core_rst_n fell ended without slverr",
                       0.5 * apb_period - offset));
      wait_bridge();
      reg_expect(REG_STEP + 4, STEP_RESET[1]);
    end
    wait_aligned();

    // APB reset of 4 cycles against one write and one read, their setup
    // phases moved one apb_clk cycle at a time from the eighth edge before
    // the pin falls to the fifth after it rises. The master drives through
    // the reset, and for setup phases before the fall a second write comes
    // from a master that drops it at the reset, whose value may land or not.
    outcome_count = '{0, 0, 0};
    for (int position = -8; position <= 8; position++)
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 2 && position > 0) continue;
        if (kind == 0) traffic_setup(delays);
        write = kind != 1;
        addr = write ? REG_STEP + 4 : REG_SEARCH_CFG;
        old_value = regs.value[REG_STEP + 4];
        new_value = 'h0100 * (position + 9) + kind;
        apb_through_reset = kind < 2;
        wait_until(next_apb_negedge());
        start = $realtime + apb_period;
        fork
          begin
            wait_until(start + (8 + position) * apb_period - 0.1);
            apb_transfer(write, addr, new_value, 15, rdata, slverr, access_cycles, aborted);
          end
          begin
            wait_until(start + 8.25 * apb_period);
            apb_reset_pulse(APB_RESET_MIN);
          end
        join
        wait_until(next_apb_negedge() + 0.5 * apb_period);

        place = apb_reset_position(apb_setup_edge);
        if (kind < 2) begin
          if (apb_setup_edge != apb_reset_fall_edge + position)
            fail($sformatf("bench: setup phase at %s, meant for position %0d", place, position));
          outcome = check_apb_outcome(write, addr, regs.expected(addr), rdata, slverr, access_cycles, aborted);
          outcome_count[outcome]++;
        end
        reg_read(REG_STEP + 4, data);
        if (kind == 2 || (kind == 0 && outcome == APB_LOST)) begin
          if (!(data inside {old_value, new_value}))
            fail($sformatf("STEP1 0x%04x after a write at %s, expected 0x%04x or 0x%04x",
                           data, place, old_value, new_value));
        end else if (data != ((kind == 0 && outcome == APB_SERVED) ? new_value : old_value)) begin
          fail($sformatf("STEP1 0x%04x after an access at %s, outcome %s", data, place, outcome.name()));
        end
        regs.value[REG_STEP + 4] = data;
        if (kind == 1) reg_check(REG_SEARCH_CFG);
        reg_check(REG_SLOT_DELAY);
        reg_check(REG_SCAN_CFG);
      end
    apb_through_reset = 0;
    for (int i = 0; i < 3; i++) begin
      outcome = apb_outcome_t'(i);
      if (outcome_count[i] == 0) fail($sformatf("bench: no transfer of the APB reset sweep had outcome %s", outcome.name()));
    end

    // Accesses while the core is in reset end at once with slverr
    wait_cycles(100);
    start = $realtime;
    core_reset_assert(400);
    repeat (8) wait_apb_fall();
    for (int a = 0; a < 4; a++) begin
      case (a)
        0: apb_transfer(0, REG_ID, 0, 0, rdata, slverr, access_cycles, aborted);
        1: apb_transfer(1, REG_SLOT_CFG, 1, 15, rdata, slverr, access_cycles, aborted);
        2: apb_transfer(0, REG_PROFILE + 64, 0, 0, rdata, slverr, access_cycles, aborted);
        default: apb_transfer(1, table_addr(1, 0, 0), 5, 15, rdata, slverr, access_cycles, aborted);
      endcase
      if (!slverr || access_cycles != 1)
        fail($sformatf("access %0d during a core reset: slverr %0d after %0d cycles", a, slverr, access_cycles));
    end
    wait_until(start + 400 * period);
    core_reset_release();
    wait_bridge();
    reg_expect(REG_SLOT_CFG, 0);
    reg_expect(table_addr(1, 0, 0), 0);
    wait_aligned();
    wait_cycles(100);
  endtask

  //----------------------------------------------------------------------------
  // Exact output with fixed tables
  //----------------------------------------------------------------------------
  task test_exact();
    int entries [TAPS][LEVELS];
    int delays [SLOTS];
    int status;
    slot_model state;

    // Coverage of the deepest delay right after reset
    reg_write(REG_SLOT_DELAY + 48, DELAY_MAX);
    reg_expect(REG_SLOT_STAT + 48, 0, 1);
    reg_expect(REG_SLOT_STAT, 1, 'hFF01);

    // Short delays while the history is still filling
    // The readers then take their newest words from the macro before it has
    // been written all round, so the written-word test is seen at both ends.
    reg_write(table_addr(1, 1, 1), 300000);
    reg_write(table_addr(1, 1, 2), -300000);
    reg_write(REG_SLOT_DELAY + 16, 100);
    reg_write(REG_SLOT_CFG + 16, slot_cfg(1, 0, 0, 0));
    reg_write(table_addr(2, 1, 1), 300000);
    reg_write(table_addr(2, 1, 2), -300000);
    reg_write(REG_SLOT_DELAY + 32, 150);
    reg_write(REG_SLOT_CFG + 32, slot_cfg(1, 0, 0, 0));
    wait_cycles(200);
    reg_write(REG_SLOT_CFG + 16, 0);
    reg_write(REG_SLOT_CFG + 32, 0);

    channel_background(4.0, 2.0);
    four_echoes(30, 8000, delays);
    delays[0] = DELAY_MIN;
    delays[3] = DELAY_MAX;
    stim.invalid_percent = 15;

    // Preload free slots, then put them in use
    for (int s = 0; s < SLOTS; s++) begin
      random_tables(entries, 60000);
      load_tables(s, entries);
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
    end
    check_tables(2, slot_from_registers(2));
    wait_cycles(600);
    reg_expect(REG_SLOT_STAT + 48, 1, 'hFF01);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, s));
    wait_cycles(800);

    // Entry and delay changes of slots in use
    reg_write(table_addr(1, 2, 3), -123456);
    reg_write(table_addr(1, 0, 0), 98765);
    reg_write(REG_SLOT_DELAY + 32, delays[2] + 5);
    wait_cycles(400);
    reg_write(REG_SLOT_DELAY, DELAY_MIN + 3);
    reg_write(REG_SLOT_DELAY + 16, delays[1] + 9);
    reg_write(REG_SLOT_DELAY + 48, DELAY_MAX - 2);
    wait_cycles(400);
    reg_write(REG_SLOT_DELAY, DELAY_MIN);
    reg_write(REG_SLOT_DELAY + 48, DELAY_MAX);
    wait_cycles(100);

    // Steps of 4,000 lags each way on every slot in use. The history reader
    // must find its new window within the refill, whether it has to reach
    // deeper or drop back to younger words.
    for (int s = 0; s < SLOTS; s++) begin
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s] + ((delays[s] > LAG_COUNT / 2) ? -4000 : 4000));
      wait_cycles(150);
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      wait_cycles(150);
    end

    // Every delay modulo 24 on every slot. The reader cuts its symbols and
    // their valid bits out of the window at an offset that follows the delay
    // modulo 24, so each of the 24 offsets is used with tables in force.
    for (int r = 1; r <= SAMPLES; r++) begin
      for (int s = 0; s < SLOTS; s++)
        reg_write(REG_SLOT_DELAY + 16 * s, delays[s] + ((delays[s] > LAG_COUNT / 2) ? -r : r));
      wait_cycles(REFILL_CYCLES + 8);
    end
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
    wait_cycles(100);

    // Strobes that miss the delay or the entry change nothing, partial
    // strobes merge, and a delay write of the same value refills
    reg_write(REG_SLOT_DELAY + 16, 'h12340000 | delays[3], 'b1100);
    reg_write(table_addr(1, 1, 1), 'h7F000000, 'b1000);
    reg_write(table_addr(1, 1, 2), 'h00005A00, 'b0010);
    reg_write(table_addr(1, 2, 0), 'h00130000, 'b0100);
    reg_write(REG_SLOT_DELAY + 32, 'h00001E00, 'b0010);
    wait_cycles(200);
    reg_write(REG_SLOT_DELAY + 16, regs.value[REG_SLOT_DELAY + 16]);
    wait_cycles(200);
    check_tables(1, slot_from_registers(1));
    reg_check(REG_SLOT_DELAY + 16);
    reg_check(REG_SLOT_DELAY + 32);

    // Saturation both ways
    for (int v = 0; v < LEVELS; v++) begin
      reg_write(table_addr(0, 0, v), (v < 2) ? ENTRY_MAX : ENTRY_MIN);
      reg_write(table_addr(0, 1, v), (v < 2) ? ENTRY_MAX : ENTRY_MIN);
    end
    wait_cycles(400);

    // Free slot: tables cleared, no estimate, then preloaded and used again
    reg_write(REG_SLOT_CFG + 48, slot_cfg(0, 0, 0, 0));
    wait_cycles(20);
    state = new();
    state.delay = DELAY_MAX;
    check_tables(3, state);
    random_tables(entries, 30000);
    load_tables(3, entries);
    reg_write(REG_SLOT_DELAY + 48, delays[1] + 40);
    check_tables(3, slot_from_registers(3));
    reg_check(REG_SLOT_DELAY + 48);
    reg_write(REG_SLOT_CFG + 48, slot_cfg(1, 0, 0, 1));
    wait_cycles(400);

    // All slots free: eq_data equals the input
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (((status >> 12) & 'hF) != 0) fail($sformatf("STATUS in_use 0x%0x after freeing every slot", (status >> 12) & 'hF));
    if (!eq_check.settled(cycle)) fail("checker still has open changes at the end");
  endtask

  //----------------------------------------------------------------------------
  // Four slots adapting at 2mu = 0.05
  //----------------------------------------------------------------------------
  task adapt_setup(output int delays [SLOTS]);
    channel_background(3.0, 1.5);
    four_echoes(20, 6000, delays);
    exact_slots = 1;
    symbols_off(6000);
    for (int s = 0; s < SLOTS; s++) begin
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 1, 0, 3));
    end
    wait_cycles(REFILL_CYCLES + 2 * CHANGE_MARGIN);
    eq_check.start_exact_adaptation();
    symbols_on();
  endtask

  // Symbols off, then all 48 entries read back must be those of one
  // surviving guess
  task adapt_finish();
    int entries [SLOTS][TAPS][LEVELS];
    int chosen;
    symbols_off(6000);
    for (int s = 0; s < SLOTS; s++)
      for (int t = 0; t < TAPS; t++)
        for (int v = 0; v < LEVELS; v++) reg_read(table_addr(s, t, v), entries[s][t][v]);
    chosen = eq_check.matching_hypothesis(entries);
    if (chosen < 0 && eq_check.hypotheses.size() > 0) begin
      for (int s = 0; s < SLOTS; s++)
        for (int t = 0; t < TAPS; t++)
          for (int v = 0; v < LEVELS; v++)
            if (entries[s][t][v] != eq_check.hypotheses[0].newer[s].entry[t][v])
              fail($sformatf("slot %0d tap %0d level %0d reads %0d, expected %0d (%0d guesses left)", s, t, v,
                             entries[s][t][v], eq_check.hypotheses[0].newer[s].entry[t][v], eq_check.hypotheses.size()));
    end
    $display("adaptation: %0d guesses left at the end, tables read back match guess %0d", eq_check.hypotheses.size(), chosen);
    if (chosen < 0) chosen = 0;
    eq_check.stop_exact_adaptation(chosen);
    for (int s = 0; s < SLOTS; s++)
      for (int t = 0; t < TAPS; t++)
        for (int v = 0; v < LEVELS; v++) regs.value[table_addr(s, t, v)] = entries[s][t][v];
  endtask

  task test_adapt();
    int  delays [SLOTS];
    real rms;
    real bound;
    int  peak;

    adapt_setup(delays);
    wait_cycles(2000);
    bound = residual_bound(background_rms(), loop_gain_random(STEP_RESET[3], 4));
    measure(3000, rms, peak);
    $display("adapt: residual echo %0.2f rms (bound %0.2f), peak %0d, background %0.2f rms",
             rms, bound, peak, background_rms());
    if (rms > bound) fail($sformatf("residual echo %0.2f rms above the bound %0.2f", rms, bound));
    if (eq_check.phases_left() != 1)
      fail($sformatf("%0d adaptation phases left", eq_check.phases_left()));

    // Step and table writes while the slots adapt; each lands in some cycle
    // of its transfer, which the checker finds from the output
    reg_write(REG_STEP + 12, STEP_RESET[2]);
    wait_cycles(300);
    reg_write(REG_SLOT_CFG + 16, slot_cfg(1, 1, 0, 1));
    wait_cycles(300);
    reg_write(table_addr(2, 1, 2), 150000);
    wait_cycles(300);
    reg_write(table_addr(0, 1, 1), 'h00001200, 'b0010);
    wait_cycles(300);
    reg_write(REG_STEP + 12, STEP_RESET[3]);
    wait_cycles(300);

    // A delay write refills the slot and drops the next four updates
    reg_write(REG_SLOT_DELAY + 32, delays[2] + 1);
    wait_cycles(300);
    reg_write(REG_SLOT_DELAY + 32, delays[2]);
    wait_cycles(300);

    // Delay writes to every slot until one lands at the edge of a word that
    // would change the tables. That word's symbols belong to the old delay,
    // so its update must be dropped with the rest of the refill.
    for (int s = 0; s < SLOTS; s++) begin
      int writes = 0;
      bit seen = 0;
      while (!seen && writes < 16) begin
        reg_write(REG_SLOT_DELAY + 16 * s, delays[s] + 1);
        wait_cycles(200);
        seen = eq_check.refill_dropped_update();
        reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
        wait_cycles(200);
        seen |= eq_check.refill_dropped_update();
        writes += 2;
      end
      if (!seen) fail($sformatf("no delay write of slot %0d landed on a word that would update", s));
      else $display("adapt: slot %0d, a delay write landed on a word that would update, after %0d writes", s, writes);
    end
    adapt_finish();
  endtask

  //----------------------------------------------------------------------------
  // Held level and repeating patterns of period 2 to 8
  //----------------------------------------------------------------------------
  task test_patterns();
    int  delays [SLOTS];
    real rms;
    real bound;
    real pattern_bound;
    int  peak;
    int  code;

    adapt_setup(delays);
    wait_cycles(1500);
    bound = residual_bound(background_rms(), loop_gain_random(STEP_RESET[3], 4));
    pattern_bound = residual_bound(background_rms(), loop_gain_worst(STEP_RESET[3], 4));

    stim.hold_code = $urandom_range(3, 0);
    stim.tx_mode = TX_HOLD;
    measure(600, rms, peak);
    $display("patterns: level %0d held, residual %0.2f rms (bound %0.2f), echo %0.2f rms, peak %0d",
             stim.hold_code, rms, pattern_bound, eq_check.echo_rms(), peak);
    if (rms > pattern_bound || rms > eq_check.echo_rms() + bound)
      fail($sformatf("residual %0.2f rms with level %0d held, above the bound %0.2f or the echo alone %0.2f rms plus %0.2f",
                     rms, stim.hold_code, pattern_bound, eq_check.echo_rms(), bound));

    for (int p = 2; p <= 8; p++) begin
      stim.tx_mode = TX_RANDOM;
      wait_cycles(800);
      stim.pattern.delete();
      for (int i = 0; i < p; i++) stim.pattern.push_back($urandom_range(3, 0));
      if (stim.pattern[0] == stim.pattern[1]) stim.pattern[1] = (stim.pattern[0] + 1) % 4;
      stim.tx_mode = TX_PATTERN;
      wait_cycles(300);
      measure(500, rms, peak);
      $display("patterns: period %0d (codes %p), residual %0.2f rms (bound %0.2f), echo %0.2f rms, peak %0d",
               p, stim.pattern, rms, pattern_bound, eq_check.echo_rms(), peak);
      if (rms > pattern_bound || rms > eq_check.echo_rms() + bound)
        fail($sformatf("residual %0.2f rms on the pattern %p of period %0d, above the bound %0.2f or the echo alone %0.2f rms plus %0.2f",
                       rms, stim.pattern, p, pattern_bound, eq_check.echo_rms(), bound));
    end

    stim.tx_mode = TX_RANDOM;
    wait_cycles(1500);
    measure(1000, rms, peak);
    $display("patterns: random again, residual %0.2f rms (bound %0.2f), peak %0d", rms, bound, peak);
    if (rms > bound) fail($sformatf("residual echo %0.2f rms above the bound %0.2f after the patterns", rms, bound));
    adapt_finish();
    for (int s = 0; s < SLOTS; s++)
      for (int t = 0; t < TAPS; t++)
        for (int v = 0; v < LEVELS; v++)
          if (eq_check.now[s].entry[t][v] >= ENTRY_MAX / 2 || eq_check.now[s].entry[t][v] <= ENTRY_MIN / 2)
            fail($sformatf("slot %0d entry %0d.%0d ran away to %0d", s, t, v, eq_check.now[s].entry[t][v]));
  endtask

  //----------------------------------------------------------------------------
  // Delay tracking
  //----------------------------------------------------------------------------
  task wait_delay(int s, int expected, int limit, output bit reached, input int latest = NEVER);
    int data;
    int start = cycle;
    int read_start;
    bit late_reported = 0;
    reached = 0;
    while (cycle < start + limit) begin
      read_start = cycle;
      reg_read(REG_SLOT_DELAY + 16 * s, data);
      if (data == expected) begin
        reached = 1;
        return;
      end
      if (data != regs.value[REG_SLOT_DELAY + 16 * s]) begin
        fail($sformatf("slot %0d moved to %0d, expected %0d", s, data, expected));
        return;
      end
      if (read_start > latest && !late_reported) begin
        fail($sformatf("slot %0d still at delay %0d at cycle %0d; its first tracking window ends by cycle %0d",
                       s, data, read_start, latest));
        late_reported = 1;
      end
    end
    fail($sformatf("slot %0d did not move to delay %0d within %0d cycles", s, expected, limit));
  endtask

  // Moves of the slots in mask with adaptation off. The checker takes either
  // table set of a slot until its new delay reads back, and a zero estimate
  // only where gap is set. A move is announced before the write that can
  // start it, and again after any write to that slot.
  slot_model move_target [SLOTS];

  function void announce_moves(int mask, int direction, bit gap = 0);
    for (int s = 0; s < SLOTS; s++) begin
      if (!mask[s]) continue;
      move_target[s] = eq_check.now[s].copy();
      void'(move_target[s].move(direction));
      eq_check.begin_change(s, move_target[s], gap);
    end
  endfunction

  // No announced move may read back before earliest, and a read that starts
  // after latest must show it
  task tracked_moves(int mask, int earliest [SLOTS], int latest [SLOTS], bit gap = 0, int limit = 8000);
    slot_model moved [SLOTS];
    bit waiting [SLOTS];
    bit late_reported [SLOTS];
    int left = 0;
    int start = cycle;
    int read_start;
    int data;

    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = mask[s];
      late_reported[s] = 0;
      moved[s] = move_target[s];
      if (waiting[s]) left++;
    end

    while (left > 0 && cycle < start + limit) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!waiting[s]) continue;
        read_start = cycle;
        reg_read(REG_SLOT_DELAY + 16 * s, data);
        if (data == regs.value[REG_SLOT_DELAY + 16 * s]) begin
          if (read_start > latest[s] && !late_reported[s]) begin
            fail($sformatf("slot %0d still at delay %0d at cycle %0d; its tracking window ends by cycle %0d",
                           s, data, read_start, latest[s]));
            late_reported[s] = 1;
          end
          continue;
        end
        waiting[s] = 0;
        left--;
        eq_check.end_change(s, cycle, gap);
        if (data != moved[s].delay) begin
          fail($sformatf("slot %0d moved to %0d, expected %0d", s, data, moved[s].delay));
          continue;
        end
        if (cycle < earliest[s])
          fail($sformatf("slot %0d moved to delay %0d by cycle %0d, before its tracking window can end at cycle %0d",
                         s, moved[s].delay, cycle, earliest[s]));
        regs.value[REG_SLOT_DELAY + 16 * s] = moved[s].delay;
        for (int t = 0; t < TAPS; t++)
          for (int v = 0; v < LEVELS; v++)
            regs.value[table_addr(s, t, v)] = moved[s].entry[t][v];
      end
    end
    for (int s = 0; s < SLOTS; s++)
      if (waiting[s]) fail($sformatf("slot %0d did not move to delay %0d", s, moved[s].delay));
  endtask

  // Longest span of a window of count words at every second edge with
  // random symbols: a word is skipped with probability 10/64, and 15 % and
  // 64 cycles cover the spread and the move itself
  function int window_span(int count);
    return int'(2.0 * count / (1.0 - 10.0 / 64.0) * 1.15) + 64;
  endfunction

  // Echoes of gain 10 on one lag next to each slot, relative to its delay
  task echoes_at(int delays [SLOTS], int offset);
    stim.channel.clear_echoes();
    for (int s = 0; s < SLOTS; s++) stim.channel.add_echo(delays[s] + offset - 1, 10.0, 0.0, 0.0);
  endtask

  // Four slots with fixed random tables at delays 2,500 apart, each one
  // congruent to residue modulo 48 where residue is given
  task tracking_slots(output int delays [SLOTS], input int cfg, input int residue = -1);
    int entries [TAPS][LEVELS];
    int base = $urandom_range(2000, 200);
    for (int s = 0; s < SLOTS; s++) delays[s] = base + 2500 * s + $urandom_range(100, 0);
    if (residue >= 0)
      for (int s = 0; s < SLOTS; s++) delays[s] -= ((delays[s] - residue) % 48 + 48) % 48;
    for (int s = 0; s < SLOTS; s++) begin
      random_tables(entries, 12000);
      load_tables(s, entries);
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, cfg);
    end
  endtask

  task test_track();
    int delays [SLOTS];
    int earliest [SLOTS];
    int latest [SLOTS];
    int data;
    int window = 1 << (6 + 3);
    int other_log2 [5] = '{1, 2, 4, 5, 6};

    channel_background(2.0, 1.0);
    exact_slots = 1;

    // Every slot with fixed tables follows energy at its late lag. A window
    // counts 512 words of every second edge, so it spans at least 1,024
    // cycles, and the first one must move. With four echoes of gain 10 the
    // sums carry about 45,000 of energy against 2,900 rms of noise, and the
    // threshold of 88 x 256 sits halfway.
    tracking_slots(delays, slot_cfg(1, 0, 0, 0, 3, 88));
    echoes_at(delays, 3);
    wait_cycles(100);
    for (int s = 0; s < SLOTS; s++) begin
      earliest[s] = cycle + 2 * window;
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 3, 88));
      latest[s] = cycle + window_span(window);
    end
    announce_moves('hF, 1);
    tracked_moves('hF, earliest, latest);
    for (int s = 0; s < SLOTS; s++) begin
      check_tables(s, slot_from_registers(s));
      reg_expect(REG_SLOT_STAT + 16 * s, 1 << 8, 'hFF00);
    end

    // Energy at the early lag moves every slot back
    echoes_at(delays, 0);
    for (int s = 0; s < SLOTS; s++) begin
      earliest[s] += 2 * window;
      latest[s] = NEVER;
    end
    announce_moves('hF, -1);
    tracked_moves('hF, earliest, latest);
    for (int s = 0; s < SLOTS; s++) begin
      check_tables(s, slot_from_registers(s));
      reg_expect(REG_SLOT_STAT + 16 * s, 2 << 8, 'hFF00);
    end

    // A delay write restarts the sums: a second delay write 600 cycles after
    // the first, with the energy on the late lag of each new delay
    for (int step = 1; step <= 2; step++) begin
      for (int s = 0; s < SLOTS; s++) delays[s] += 7;
      echoes_at(delays, 3);
      for (int s = 0; s < SLOTS; s++) begin
        earliest[s] = cycle + 2 * window;
        reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
        latest[s] = cycle + window_span(window);
      end
      if (step == 1) wait_cycles(600 - 4 * 45);
    end
    announce_moves('hF, 1);
    tracked_moves('hF, earliest, latest);

    // Lowering track_log2 below the count reached ends the window at once.
    // Same-value delay writes restart every window, and the threshold drops
    // to 24 x 256 for the shorter sums.
    for (int s = 0; s < SLOTS; s++) delays[s] += 1;
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 3, 24));
    echoes_at(delays, 3);
    wait_cycles(450);
    for (int s = 0; s < SLOTS; s++) begin
      earliest[s] = 0;
      announce_moves(1 << s, 1);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 0, 24));
      announce_moves(1 << s, 1);
      latest[s] = cycle + 64;
    end
    tracked_moves('hF, earliest, latest);
    for (int s = 0; s < SLOTS; s++) reg_expect(REG_SLOT_STAT + 16 * s, 4 << 8, 'hFF00);

    // The threshold brackets the sums: with 232 x 256 (1.3 times the energy
    // of a window) no slot moves over two windows either way, and with
    // 120 x 256 (0.7 times) every slot moves at the next window's end
    for (int s = 0; s < SLOTS; s++) delays[s] += 1;
    for (int direction = -1; direction <= 1; direction += 2) begin
      for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 3, 232));
      echoes_at(delays, direction < 0 ? -1 : 3);
      wait_cycles(2 * window_span(window));
      for (int s = 0; s < SLOTS; s++) reg_check(REG_SLOT_DELAY + 16 * s);
      for (int s = 0; s < SLOTS; s++) begin
        earliest[s] = 0;
        announce_moves(1 << s, direction);
        reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 3, 120));
        announce_moves(1 << s, direction);
        latest[s] = cycle + window_span(window);
      end
      tracked_moves('hF, earliest, latest);
      for (int s = 0; s < SLOTS; s++) delays[s] += direction;
    end
    for (int s = 0; s < SLOTS; s++) reg_expect(REG_SLOT_STAT + 16 * s, 6 << 8, 'hFF00);

    // A delay write that meets a move takes the written delay and drops the
    // move. One slot at a time gets energy at its late lag and windows of 64
    // words (about 152 cycles), and is written back to its delay at swept
    // times around the end of each window. It must read back unmoved, because
    // no window ends within 128 cycles of a write.
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
    for (int s = 0; s < SLOTS; s++) begin
      delays[s] += 3;
      stim.channel.clear_echoes();
      stim.channel.add_echo(delays[s] + 2, 10.0, 0.0, 0.0);
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0, 0, 12));
      eq_check.set_unknown(s);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 0, 12));
      for (int attempt = 0; attempt < 24; attempt++) begin
        earliest[s] = cycle;
        reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
        reg_read(REG_SLOT_DELAY + 16 * s, data);
        if (data != delays[s])
          fail($sformatf("slot %0d reads delay %0d %0d cycles after %0d was written", s, data, cycle - earliest[s], delays[s]));
        wait_cycles(45 + $urandom_range(40, 0));
      end
      reg_write(REG_SLOT_CFG + 16 * s, 0);
    end

    // Windows at track_log2 1, 2, 4, 5 and 6 too, on every slot. Energy at
    // the late lag moves each slot at the end of its first window, no
    // earlier than twice its count in cycles and within its longest span.
    // Windows of 2^13 words and more would take 20,000 cycles and more.
    echoes_at(delays, 3);
    foreach (other_log2[k]) begin
      window = 1 << (6 + other_log2[k]);
      for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0, other_log2[k], 24));
      for (int s = 0; s < SLOTS; s++) begin
        earliest[s] = cycle + 2 * window;
        reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, other_log2[k], 24));
        latest[s] = cycle + window_span(window);
      end
      announce_moves('hF, 1);
      tracked_moves('hF, earliest, latest, 0, window_span(window) + 1000);
      for (int s = 0; s < SLOTS; s++) delays[s] += 1;
      echoes_at(delays, 3);
    end
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);

    // Early and late products count only with valid symbols. Valid cycles
    // stand alone and carry a pattern whose second half negates the first,
    // and the input is 100 everywhere. At delays that are multiples of 24
    // the early and late products of every word cancel, except sample b's
    // early one at j = 11 and sample a's late one at j = 2, whose symbols lie
    // in the invalid cycles around. Those carry level +3. Without them the
    // sums are random walks of about 700 rms over a window of 512 words,
    // far below the threshold of 30 x 256. A slot that counted them would
    // add about 15,000 to E or L and move.
    stim.set_sparse();
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < SAMPLES; i++) stim.periodic_rx[q][i] = 100;
    stim.rx_mode = RX_PERIODIC;
    stim.tx_mode = TX_SPARSE;
    for (int s = 0; s < SLOTS; s++) begin
      delays[s] = SAMPLES * (40 + 100 * s + $urandom_range(60, 0));
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0, 3, 30));
    end
    wait_cycles(delays[SLOTS - 1] / SAMPLES + HIST_OFFSET + LOOKAHEAD + 20);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 3, 30));
    wait_cycles(8000);
    for (int s = 0; s < SLOTS; s++) reg_check(REG_SLOT_DELAY + 16 * s);
    wait_cycles(100);
  endtask

  // The refill at the 41st net move must show as a gap in the estimates of
  // the moving slot. A word counts when it fits a zero estimate of slot s,
  // with the others as the checker holds them, and not the estimate of its
  // new state.
  int  refill_slot = -1;
  int  refill_words;

  function bit zero_estimate_word(int s, int c);
    logic [191:0] word = eq_check.past_eq[c & 3];
    bit uncertain = 0;
    bit differs = 0;
    int others;
    int own;
    int n;
    int seen;
    if (!eq_check.past_valid[c & 3]) return 0;
    for (int i = 0; i < SAMPLES; i++) begin
      n = SAMPLES * c + i;
      others = 0;
      for (int o = 0; o < SLOTS; o++) if (o != s) others += eq_check.estimate_of(eq_check.now[o], n, uncertain);
      own = eq_check.estimate_of(eq_check.now[s], n, uncertain);
      seen = signed8(int'(word[8 * i +: 8]));
      if (seen != output_sample(stim.sample_at(n), others)) return 0;
      if (seen != output_sample(stim.sample_at(n), others + own)) differs = 1;
    end
    return differs && !uncertain;
  endfunction

  task watch_refill();
    while (refill_slot >= 0) begin
      wait_cycles(1);
      if (refill_slot >= 0 && zero_estimate_word(refill_slot, cycle)) refill_words++;
    end
  endtask

  task start_refill_watch(int s);
    refill_slot = s;
    refill_words = 0;
    fork
      watch_refill();
    join_none
  endtask

  task stop_refill_watch();
    int s = refill_slot;
    refill_slot = -1;
    wait_cycles(2);
    $display("drift: slot %0d shows %0d words of zero estimate at the 41st move", s, refill_words);
    if (refill_words == 0) fail($sformatf("slot %0d did not refill at the 41st net move to shorter delays", s));
  endtask

  task test_drift();
    int  entries [TAPS][LEVELS];
    int  delays [SLOTS];
    int  earliest [SLOTS];
    int  latest [SLOTS];
    int  delay;
    int  data;
    real rms;
    real bound;
    int  peak;
    bit  reached;

    channel_background(2.0, 1.0);
    exact_slots = 1;

    // A long drift to shorter delays: every slot follows it move by move
    // without a gap, and refills by itself at the 41st net move. Windows of
    // 128 words carry about 11,000 of energy against 1,400 rms of noise.
    // Delays of 44 modulo 48 leave the history reader the least young
    // margin, so that the refill comes exactly at the 41st move. Every move
    // shifts a zero into the tables, so they are written again before the
    // 41st, which the slots then make one at a time, to make the first
    // estimates after each refill show. From the 40th move on, windows of
    // 512 words and a threshold of 88 x 256 let the slots wait while their
    // echoes sit between the early and late lags.
    tracking_slots(delays, slot_cfg(1, 0, 0, 0, 1, 24), 44);
    wait_cycles(100);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 1, 24));
    for (int s = 0; s < SLOTS; s++) earliest[s] = 0;
    for (int s = 0; s < SLOTS; s++) latest[s] = NEVER;
    for (int move = 1; move <= 45; move++) begin
      if (move == 41) begin
        echoes_at(delays, 1);
        for (int s = 0; s < SLOTS; s++) begin
          random_tables(entries, 60000);
          load_tables(s, entries);
        end
        for (int s = 0; s < SLOTS; s++) begin
          echoes_at(delays, 1);
          stim.channel.echo_delay[s] = delays[s] - 2;
          announce_moves(1 << s, -1, 1);
          start_refill_watch(s);
          tracked_moves(1 << s, earliest, latest, 1);
          wait_cycles(20);
          stop_refill_watch();
        end
      end else begin
        echoes_at(delays, -1);
        announce_moves('hF, -1);
        if (move == 40) begin
          for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 1, 0, 3, 88));
          announce_moves('hF, -1);
        end
        tracked_moves('hF, earliest, latest);
      end
      for (int s = 0; s < SLOTS; s++) delays[s]--;
      if (move % 15 == 0) $display("drift: delays %p after %0d moves", delays, move);
    end
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0, 1, 24));
    wait_cycles(200);
    for (int s = 0; s < SLOTS; s++) begin
      check_tables(s, slot_from_registers(s));
      reg_check(REG_SLOT_DELAY + 16 * s);
      reg_expect(REG_SLOT_STAT + 16 * s, 45 << 8, 'hFF00);
      reg_write(REG_SLOT_CFG + 16 * s, 0);
    end
    wait_cycles(100);

    // No move past either end of the delay range
    stim.channel.clear_echoes();
    stim.channel.add_echo(-1, 14.0, 0.0, 0.0);
    stim.channel.add_echo(DELAY_MAX + 2, 14.0, 0.0, 0.0);
    random_tables(entries, 12000);
    load_tables(1, entries);
    random_tables(entries, 12000);
    load_tables(2, entries);
    reg_write(REG_SLOT_DELAY + 16, DELAY_MIN);
    reg_write(REG_SLOT_DELAY + 32, DELAY_MAX);
    reg_write(REG_SLOT_CFG + 16, slot_cfg(1, 0, 1, 0, 2, 24));
    reg_write(REG_SLOT_CFG + 32, slot_cfg(1, 0, 1, 0, 2, 24));
    wait_cycles(2000);
    reg_check(REG_SLOT_DELAY + 16);
    reg_check(REG_SLOT_DELAY + 32);
    check_tables(1, slot_from_registers(1));
    check_tables(2, slot_from_registers(2));
    reg_write(REG_SLOT_CFG + 16, 0);
    reg_write(REG_SLOT_CFG + 32, 0);

    // Slot 3 adapts and follows a one-symbol drift each way, followed
    // exactly: the checker lets the slot move in any cycle and keeps the
    // guesses that explain the output
    delay = $urandom_range(11000, 200);
    stim.channel.clear_echoes();
    stim.channel.add_echo(delay, 12.0, 0.5, 0.5);
    symbols_off(delay + 40);
    reg_write(REG_SLOT_DELAY + 48, delay);
    reg_write(REG_SLOT_CFG + 48, slot_cfg(1, 1, 1, 3, 2, 24));
    wait_cycles(REFILL_CYCLES + 2 * CHANGE_MARGIN);
    eq_check.start_exact_adaptation();
    symbols_on();
    wait_cycles(1500);
    reg_check(REG_SLOT_DELAY + 48);
    bound = residual_bound(background_rms(), loop_gain_random(STEP_RESET[3], 1));
    for (int step = 0; step < 2; step++) begin
      stim.channel.echo_delay[0] = delay + 1 - step;
      eq_check.watch_moves(3, step == 0 ? 1 : -1);
      wait_delay(3, delay + 1 - step, 6000, reached);
      eq_check.confirm_moves(3, step + 1);
      regs.value[REG_SLOT_DELAY + 48] = delay + 1 - step;
      wait_cycles(1500);
      measure(1000, rms, peak);
      $display("drift: slot 3 at delay %0d, residual %0.2f rms (bound %0.2f)", delay + 1 - step, rms, bound);
      if (rms > bound) fail($sformatf("residual %0.2f rms above the bound %0.2f after a drift", rms, bound));
    end
    reg_expect(REG_SLOT_STAT + 48, (45 + 2) << 8, 'hFF00);
    adapt_finish();
  endtask

  //----------------------------------------------------------------------------
  // Echoes at both ends of the delay range, and a scan right after reset
  //----------------------------------------------------------------------------
  task check_periodic_bins(int first_lag, int last_lag, int k, ref int profile []);
    int expected;
    for (int b = first_lag; b <= last_lag; b++) begin
      expected = log_magnitude(stim.periodic_acc(b, k));
      if (profile[b] != expected) fail($sformatf("profile bin %0d reads %0d, expected %0d", b, profile[b], expected));
    end
  endtask

  // APB reads of the third profile macro while the peak search reads it.
  // The search reads a word every 16 cycles, so the reads are started at
  // APB edges that put their grants on all 16 cycles of that period. The
  // input is random, so that neighbouring words differ, and each word must
  // read the same again after the search. The threshold is out of reach, so
  // the pass loads nothing.
  task reads_during_search(int first, int last);
    bit covered [16];
    int left = 16;
    int first_lag;
    int last_lag;
    int status;
    int addr [$];
    int data [$];
    int word;
    int phase;
    real fall;

    stim.tx_mode = TX_RANDOM;
    stim.rx_mode = RX_CHANNEL;
    channel_background(3.0, 1.5);
    stim.channel.clear_echoes();
    scan_lags(lags, first, last, first_lag, last_lag);
    reg_write(REG_SCAN_CFG, 6);
    reg_write(REG_SCAN_RANGE, (last << 16) | first);
    reg_write(REG_SEARCH_CFG, 255 << 16 | 8);
    reg_write(REG_CTRL, (1 << CTRL_SEARCH_EN) | (1 << CTRL_SCAN_START));
    do reg_read(REG_STATUS, status); while (!status[1] && status[0]);
    if (!status[1]) fail("search not seen after the scan");

    while (left > 0) begin
      fall = apb_negedge_after($realtime + 0.001);
      phase = int'($floor((fall + 0.5 * apb_period - origin) / period)) % 16;
      if (covered[phase]) begin
        wait_apb_fall();
        continue;
      end
      covered[phase] = 1;
      left--;
      addr.push_back(first_lag + 4 * $urandom_range((last_lag - first_lag) / 4, 0));
      reg_read(REG_PROFILE + addr[$], word);
      data.push_back(word);
    end
    reg_read(REG_STATUS, status);
    if (!status[1]) fail("search ended before the reads covered its read period");
    wait_idle(20000);
    reg_write(REG_CTRL, 0);
    foreach (addr[i]) begin
      reg_read(REG_PROFILE + addr[i], word);
      if (word != data[i])
        fail($sformatf("profile word of bin %0d read 0x%08x during the search, 0x%08x after it", addr[i], data[i], word));
    end
  endtask

  task test_range();
    int  entries [TAPS][LEVELS];
    int  profile [] = new[LAG_COUNT];
    bit  loaded [SLOTS];
    int  first_lag;
    int  last_lag;
    real rms;
    real bound;
    int  peak;
    int  k = 8;

    // Last windows right after reset wait for the history to cover them
    scan(windows - 4, windows - 1, 6, 0, 0, 8, loaded);
    scan_lags(lags, windows - 4, windows - 1, first_lag, last_lag);
    read_bins(first_lag - 16, last_lag, profile);
    check_periodic_bins(first_lag, last_lag, 6, profile);
    for (int b = first_lag - 16; b < first_lag; b++)
      if (profile[b] != 0) fail($sformatf("unscanned bin %0d reads %0d", b, profile[b]));
    reads_during_search(400, 471);

    // Echoes centred on lags 2 and 12,285
    stim.tx_mode = TX_RANDOM;
    stim.rx_mode = RX_CHANNEL;
    channel_background(3.0, 1.5);
    stim.channel.clear_echoes();
    stim.channel.add_echo(DELAY_MIN, 10.0, 0.3, 0.4);
    stim.channel.add_echo(DELAY_MAX, -10.0, 0.3, 0.4);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(0, 1, 0, 3));
    wait_cycles(LAG_COUNT / SAMPLES + 40);

    scan(0, 0, k, 1, search_threshold(k, 120), 8, loaded);
    if (!loaded[0] || regs.value[REG_SLOT_DELAY] != DELAY_MIN) fail("echo at the lowest delay not loaded into slot 0");
    scan(windows - 1, windows - 1, k, 1, search_threshold(k, 120), 8, loaded);
    if (!loaded[1] || regs.value[REG_SLOT_DELAY + 16] != DELAY_MAX) fail("echo at the highest delay not loaded into slot 1");
    wait_cycles(2000);
    bound = residual_bound(background_rms(), loop_gain_random(STEP_RESET[3], 2));
    measure(1500, rms, peak);
    $display("range: residual echo %0.2f rms (bound %0.2f), peak %0d", rms, bound, peak);
    if (rms > bound) fail($sformatf("residual %0.2f rms above the bound %0.2f", rms, bound));

    // Cancelled echoes are not found again
    scan(0, 0, k, 1, search_threshold(k, 120), 8, loaded);
    scan(windows - 1, windows - 1, k, 1, search_threshold(k, 120), 8, loaded);
    for (int s = 0; s < SLOTS; s++) if (loaded[s]) fail($sformatf("slot %0d loaded on a cancelled echo", s));

    // Peaks on lags 1 and 12,287 load the clamped delays 1 and 12,284
    reg_write(REG_SLOT_CFG, slot_cfg(0, 0, 0, 0));
    reg_write(REG_SLOT_CFG + 16, slot_cfg(0, 0, 0, 0));
    stim.channel.clear_echoes();
    stim.channel.add_echo(0, 10.0, 0.3, 0.4);
    stim.channel.add_echo(LAG_COUNT - 2, -10.0, 0.3, 0.4);
    wait_cycles(100);
    scan(0, 0, k, 1, search_threshold(k, 120), 8, loaded);
    if (!loaded[0] || regs.value[REG_SLOT_DELAY] != DELAY_MIN) fail("peak on lag 1 not loaded into slot 0 at delay 1");
    scan(windows - 1, windows - 1, k, 1, search_threshold(k, 120), 8, loaded);
    if (!loaded[1] || regs.value[REG_SLOT_DELAY + 16] != DELAY_MAX) fail("peak on lag 12,287 not loaded into slot 1 at the highest delay");

    // Tables written into the loaded slots give exact words at their delays
    for (int s = 0; s < 2; s++) begin
      random_tables(entries, 40000);
      load_tables(s, entries);
    end
    wait_cycles(300);
  endtask

  //----------------------------------------------------------------------------
  // Peak search cases
  //----------------------------------------------------------------------------
  task test_search();
    int  entries [TAPS][LEVELS];
    int  profile [] = new[LAG_COUNT];
    int  earlier [] = new[LAG_COUNT];
    bit  loaded [SLOTS];
    int  centre [4];
    int  first = 2;
    int  last = 5;
    int  low;
    int  high;
    int  first_lag;
    int  last_lag;
    int  status;
    int  data;
    real rms;
    real bound;
    int  peak;
    int  k = 8;
    int  level = 120;
    int  freed;
    slot_model state;

    channel_background(3.0, 1.5);
    scan_lags(lags, first, last, low, high);
    centre[0] = low + 10;
    centre[1] = low + (high - low) / 3;
    centre[2] = low + 2 * (high - low) / 3;
    centre[3] = high - 10;
    stim.channel.clear_echoes();
    stim.channel.add_echo(centre[0] - 1, 11.0, 0.3, 0.4);
    stim.channel.add_echo(centre[1] - 1, -9.0, 0.4, 0.3);
    stim.channel.add_echo(centre[2] - 1, 8.0, 0.35, 0.35);

    // Slot 1 in use elsewhere, slot 3 preloaded with adaptation off
    reg_write(REG_SLOT_DELAY + 16, 6000);
    reg_write(REG_SLOT_CFG + 16, slot_cfg(1, 0, 0, 0));
    random_tables(entries, 50000);
    load_tables(3, entries);
    reg_write(REG_SLOT_CFG, slot_cfg(0, 1, 0, 3));
    reg_write(REG_SLOT_CFG + 32, slot_cfg(0, 1, 0, 3));
    wait_cycles(LAG_COUNT / SAMPLES + 40);

    scan(first, last, k, 1, search_threshold(k, level), 8, loaded, 1);
    if (!loaded[0] || !loaded[2] || !loaded[3] || loaded[1]) fail("search did not load slots 0, 2 and 3 alone");
    if (search_probes == 0) fail("no SEARCH_CFG write landed while the search ran");
    if (regs.value[REG_SLOT_DELAY] != centre[0] - 1) fail("strongest echo not in slot 0");
    state = slot_from_registers(3);
    check_tables(3, state);
    random_tables(entries, 20000);
    load_tables(3, entries);
    wait_cycles(200);
    reg_write(REG_SLOT_CFG + 48, slot_cfg(1, 1, 0, 3));
    wait_cycles(2000);

    // A second scan keeps the cancelled echoes and gives a new weak one to slot 1
    reg_write(REG_SLOT_CFG + 16, slot_cfg(0, 1, 0, 3));
    stim.channel.add_echo(centre[3] - 1, 6.0, 0.3, 0.3);
    wait_cycles(LAG_COUNT / SAMPLES + 40);
    scan(first, last, k, 1, search_threshold(k, level), 8, loaded);
    if (!loaded[1] || loaded[0] || loaded[2] || loaded[3]) fail("second search did not load slot 1 alone");
    if (regs.value[REG_SLOT_DELAY + 16] != centre[3] - 1) fail("weak echo not in slot 1");
    wait_cycles(2000);
    bound = residual_bound(background_rms(), loop_gain_random(STEP_RESET[3], 4));
    measure(1000, rms, peak);
    $display("search: four echoes, residual %0.2f rms (bound %0.2f)", rms, bound);
    if (rms > bound) fail($sformatf("residual %0.2f rms above the bound %0.2f", rms, bound));

    // A slot marked free stops cancelling and is found and loaded again
    freed = regs.value[REG_SLOT_DELAY + 32];
    reg_write(REG_SLOT_CFG + 32, slot_cfg(0, 1, 0, 3));
    wait_cycles(200);
    measure(500, rms, peak);
    $display("search: slot 2 free, residual %0.2f rms", rms);
    if (rms < 2.0 * bound) fail($sformatf("residual %0.2f rms with slot 2 free, its echo did not return", rms));
    scan(first, last, k, 1, search_threshold(k, level), 8, loaded);
    if (!loaded[2] || regs.value[REG_SLOT_DELAY + 32] != freed)
      fail($sformatf("freed echo at delay %0d not loaded again into slot 2 (loaded %0d, delay %0d)",
                     freed, loaded[2], regs.value[REG_SLOT_DELAY + 32]));
    wait_cycles(2000);
    measure(1000, rms, peak);
    if (rms > bound) fail($sformatf("residual %0.2f rms above the bound %0.2f after the reload", rms, bound));

    // Noise only: the threshold keeps every slot free
    stim.channel.clear_echoes();
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(0, 0, 0, 0));
    wait_cycles(LAG_COUNT / SAMPLES + 40);
    scan(first, last, k, 1, search_threshold(k, level - 16), 8, loaded);
    reg_read(REG_STATUS, status);
    if (((status >> 12) & 'hF) != 0) fail("search loaded a slot on a noise-only channel");
    ordered_search(first, last, k, level);

    // Window timing. With every slot free and a random input, the bins of
    // each window of a scan must come from exactly one run of 64 cycles of
    // the traced input, and each window must start the same number of
    // cycles after the one before. Windows 200 to 215 lie where the history
    // reader's anchor depth takes its division by three.
    traced_scan(200, 215, 6);
    quiet_traced_scan();

    // Partial scan with an odd first window writes its windows alone. The
    // input is periodic here, so every scanned bin is known exactly.
    stim.set_periodic();
    stim.tx_mode = TX_PERIODIC;
    stim.rx_mode = RX_PERIODIC;
    wait_cycles(100);
    scan_lags(lags, 7, 8, first_lag, last_lag);
    read_bins(first_lag - 16, last_lag + 16, earlier);
    scan(7, 8, 6, 0, 0, 8, loaded);
    read_bins(first_lag - 16, last_lag + 16, profile);
    for (int b = first_lag - 16; b <= last_lag + 16; b++)
      if ((b < first_lag || b > last_lag) && profile[b] != earlier[b])
        fail($sformatf("unscanned bin %0d changed from %0d to %0d", b, earlier[b], profile[b]));
    check_periodic_bins(first_lag, last_lag, 6, profile);

    // Random input again for an echo held by a slot
    stim.tx_mode = TX_RANDOM;
    stim.rx_mode = RX_CHANNEL;
    channel_background(3.0, 1.5);
    held_echo_search(192 / lags, 192 / lags + 3, k, level);
    clamped_echo_search(k, level);
  endtask

  // An echo at delay 0 peaks in bin 1, which loads slot 0 with the clamped
  // delay 1 and so a zone centred on bin 2. With separation 0 only the zone
  // of that take keeps bin 1 from the later passes. Two weaker echoes fill
  // slots 1 and 2, so the last pass sees that zone as the oldest take and
  // must find nothing.
  task clamped_echo_search(int k, int level);
    bit loaded [SLOTS];

    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
    stim.channel.clear_echoes();
    stim.channel.add_echo(0, 11.0, 0.0, 0.0);
    stim.channel.add_echo(20, 10.0, 0.0, 0.0);
    stim.channel.add_echo(35, 9.0, 0.0, 0.0);
    wait_cycles(LAG_COUNT / SAMPLES + 40);
    scan(0, 1, k, 1, search_threshold(k, level), 0, loaded);
    if (!loaded[0] || !loaded[1] || !loaded[2] || loaded[3] || regs.value[REG_SLOT_DELAY] != DELAY_MIN)
      fail("search of echoes at delays 0, 20 and 35 did not load slots 0 to 2 alone");
  endtask

  // One echo, held by slot 0 with zero tables and adaptation off, so its
  // peak stays in the profile and only the slot's zone keeps it from the
  // free slots. The delay has bits 6 and 7 set, to see the zone centre
  // taken from every bit of the slot delay.
  task held_echo_search(int first, int last, int k, int level);
    int  zero [TAPS][LEVELS] = '{default: '{default: 0}};
    bit  loaded [SLOTS];
    int  low;
    int  high;
    int  delay;

    scan_lags(lags, first, last, low, high);
    delay = (low + 10) | 'hC0;
    if (delay > high - 10) fail($sformatf("no delay with bits 6 and 7 set in lags %0d to %0d", low, high));
    stim.channel.clear_echoes();
    stim.channel.add_echo(delay, 11.0, 0.3, 0.4);
    load_tables(0, zero);
    reg_write(REG_SLOT_DELAY, delay);
    reg_write(REG_SLOT_CFG, slot_cfg(1, 0, 0, 0));
    wait_cycles(LAG_COUNT / SAMPLES + 40);
    scan(first, last, k, 1, search_threshold(k, level), 8, loaded);
    if (loaded[1] || loaded[2] || loaded[3]) fail($sformatf("search took the echo at delay %0d held by slot 0", delay));
  endtask

  // Four echoes, searched first with slot 3 alone free and then with every
  // slot free. The second search takes them strongest first into slots 0 to
  // 3, and the weakest lies between the first two takes, so it is found only
  // if the zones of earlier takes and searches are kept exactly.
  task ordered_search(int first, int last, int k, int level);
    real gain [SLOTS] = '{14.0, -11.0, 8.5, 6.5};
    int  centre [SLOTS];
    bit  loaded [SLOTS];
    int  low;
    int  high;

    scan_lags(lags, first, last, low, high);
    centre = '{high - 10, low + 10, low + (high - low) / 3, low + 2 * (high - low) / 3};
    stim.channel.clear_echoes();
    for (int e = 0; e < SLOTS; e++) stim.channel.add_echo(centre[e] - 1, gain[e], 0.3, 0.3);
    for (int s = 0; s < SLOTS - 1; s++) begin
      reg_write(REG_SLOT_DELAY + 16 * s, 6000 + 500 * s);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0));
    end
    wait_cycles(LAG_COUNT / SAMPLES + 40);
    scan(first, last, k, 1, search_threshold(k, level), 8, loaded);
    if (!loaded[3] || regs.value[REG_SLOT_DELAY + 48] != centre[0] - 1) fail("search with slot 3 free did not load the strongest echo");

    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
    wait_cycles(200);
    scan(first, last, k, 1, search_threshold(k, level), 8, loaded);
    for (int s = 0; s < SLOTS; s++)
      if (!loaded[s] || regs.value[REG_SLOT_DELAY + 16 * s] != centre[s] - 1)
        fail($sformatf("ordered search: slot %0d not loaded with the echo at delay %0d", s, centre[s] - 1));
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
    stim.channel.clear_echoes();
    wait_cycles(200);
  endtask

  // Traced scan of a quiet input, where many accumulators end below 16
  task quiet_traced_scan();
    real far_end = stim.channel.far_amplitude;
    real noise = stim.channel.noise_sigma;
    channel_background(0.0, 0.5);
    wait_cycles(100);
    traced_scan(216, 219, 6);
    channel_background(far_end, noise);
  endtask

  //----------------------------------------------------------------------------
  // Register map and profile reads under contention
  //----------------------------------------------------------------------------
  // Reads with no idle cycle between them. The bridge starts a handshake
  // only once the answer before it has gone, so each read after the first
  // waits in its access phase with req low until then.
  task chained_reads(int addresses []);
    int waits;
    while (apb_busy) wait_apb_fall();
    apb_busy = 1;
    wait_apb_fall();
    foreach (addresses[i]) begin
      apb_sel = 1;
      apb_enable = 0;
      apb_write = 0;
      apb_addr = 16'(addresses[i]);
      apb_wdata = $urandom;
      apb_strb = 0;
      wait_apb_fall();
      apb_enable = 1;
      waits = 0;
      forever begin
        wait_until($realtime + 0.015);
        if (apb_ready === 1'b1 || waits == 40) break;
        waits++;
        wait_apb_fall();
      end
      if (apb_ready !== 1'b1) begin
        fail($sformatf("chained read of 0x%04x not answered after %0d cycles", addresses[i], waits));
        break;
      end
      if (apb_slverr !== 1'b0 || apb_rdata !== regs.expected(addresses[i]))
        fail($sformatf("chained read of 0x%04x gives 0x%08x slverr %b, expected 0x%08x",
                       addresses[i], apb_rdata, apb_slverr, regs.expected(addresses[i])));
      wait_apb_fall();
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_busy = 0;
  endtask

  task test_registers();
    int unmapped [] = '{'h0018, 'h001C, 'h0030, 'h003C, 'h004C, 'h007C, 'h0080, 'h00FC, 'h0130,
                        'h017C, 'h0200, 'h1000, 'h7FFC, REG_PROFILE + LAG_COUNT, 'hFFFC,
                        'h0001, 'h0006, 'h000F, 'h0022, 'h0045, 'h0107, 'h8002};
    int read_only [] = '{REG_ID, REG_STATUS, REG_SLOT_STAT, REG_SLOT_STAT + 48, REG_PROFILE, REG_PROFILE + 4 * 3071};
    int fixed [] = '{REG_ID, REG_CTRL, REG_STATUS, REG_SCAN_CFG, REG_SCAN_RANGE, REG_SEARCH_CFG};
    int alias_bits [] = '{7, 9, 10, 11, 12, 13, 14};
    int writable [$];
    int profile [] = new[LAG_COUNT];
    int first_lag;
    int last_lag;
    int low_lag;
    int high_lag;
    int addr;
    int data;
    int status;
    int strb;
    int expected;
    int old_bin;
    int new_bin;
    bit loaded [SLOTS];
    bit slverr;
    bit aborted;
    int access_cycles;
    int rdata;

    // Reset values
    check_reset_values();
    reg_read(REG_STATUS, status);
    if ((status & 'hFFFF) != 'h00F8) fail($sformatf("STATUS 0x%08x after reset", status));
    for (int s = 0; s < SLOTS; s++) reg_expect(REG_SLOT_STAT + 16 * s, 1);
    for (int s = 0; s < SLOTS; s++)
      for (int e = 0; e < ENTRIES; e++) reg_check(REG_TABLE + 64 * s + 4 * e);
    expect_zero_bins(0, 15);
    expect_zero_bins(4096, 4111);
    expect_zero_bins(LAG_COUNT - 16, LAG_COUNT - 1);
    chained_reads('{REG_ID, REG_STEP, REG_SEARCH_CFG, REG_STEP + 4, REG_SCAN_CFG, REG_STEP + 8,
                    REG_SLOT_DELAY, REG_STEP + 12, REG_ID});

    // Refused accesses change nothing
    foreach (unmapped[i]) begin
      reg_refused(0, unmapped[i]);
      reg_refused(1, unmapped[i], 'h12345678);
    end
    foreach (read_only[i]) reg_refused(1, read_only[i], 'h5A5A5A5A);

    // Fixed registers with one more address bit set
    // Every such address is unmapped, so each bit of the full-width decode is seen.
    foreach (fixed[i])
      foreach (alias_bits[b]) begin
        reg_refused(0, fixed[i] | (1 << alias_bits[b]));
        reg_refused(1, fixed[i] | (1 << alias_bits[b]), 'h12345678);
      end
    reg_check(REG_ID);
    reg_expect(REG_SLOT_STAT + 48, 1);

    // Random writes with random strobes, read back through the model
    foreach (regs.value[a]) if (regs.writable(a) && a != REG_CTRL) writable.push_back(a);
    repeat (120) begin
      addr = writable[$urandom_range(writable.size() - 1, 0)];
      data = $urandom;
      strb = $urandom_range(15, 0);
      if ((addr & 'hFFC0) == REG_SLOT_CFG && (addr & 'hF) == 0) data &= ~32'h6;
      reg_write(addr, data, strb);
      reg_check(addr);
    end
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);

    // Clamps, sign extension and empty strobes
    reg_write(REG_SCAN_CFG, 0);
    reg_check(REG_SCAN_CFG);
    reg_write(REG_SCAN_CFG, 31);
    reg_check(REG_SCAN_CFG);
    reg_write(REG_SCAN_CFG, 'h26);
    reg_check(REG_SCAN_CFG);
    reg_write(REG_SCAN_RANGE, 'h03FF03FF);
    reg_expect(REG_SCAN_RANGE, ((windows - 1) << 16) | (windows - 1));
    reg_write(REG_SLOT_DELAY + 16, 0);
    reg_expect(REG_SLOT_DELAY + 16, DELAY_MIN);
    reg_write(REG_SLOT_DELAY + 16, 'h3FFF);
    reg_expect(REG_SLOT_DELAY + 16, DELAY_MAX);
    reg_write(REG_SLOT_DELAY + 16, DELAY_MAX + 1);
    reg_expect(REG_SLOT_DELAY + 16, DELAY_MAX);
    reg_write(table_addr(2, 1, 3), 'h00100000);
    reg_expect(table_addr(2, 1, 3), 'hFFF00000);
    reg_write(table_addr(2, 1, 3), 'h7FFFFFFF);
    reg_expect(table_addr(2, 1, 3), -1);
    reg_write(table_addr(2, 1, 3), 'h000FFFFF);
    reg_expect(table_addr(2, 1, 3), ENTRY_MAX);
    reg_write(REG_SLOT_CFG + 32, slot_cfg(0, 0, 0, 2, 15, 'hFFFF));
    reg_check(REG_SLOT_CFG + 32);
    reg_write(REG_STEP + 8, 'h7FFF);
    reg_expect(REG_STEP + 8, 'h3FFF);
    reg_write(REG_STEP + 8, 0, 0);
    reg_expect(REG_STEP + 8, 'h3FFF);
    reg_write(REG_CTRL, 1 << CTRL_SEARCH_EN, 0);
    reg_expect(REG_CTRL, 0);
    reg_write(REG_CTRL, (1 << CTRL_SEARCH_EN) | (1 << CTRL_ERROR_CLEAR));
    reg_expect(REG_CTRL, 1 << CTRL_SEARCH_EN);
    reg_write(REG_CTRL, 0);
    reg_write(REG_SLOT_CFG + 32, 0);
    for (int m = 0; m < LEVELS; m++) reg_write(REG_STEP + 4 * m, STEP_RESET[m]);

    // Profile of the periodic input, read while the scan writes it
    reg_write(REG_SCAN_CFG, 6);
    reg_write(REG_SCAN_RANGE, (13 << 16) | 10);
    scan_lags(lags, 10, 13, first_lag, last_lag);
    reg_write(REG_CTRL, 1 << CTRL_SCAN_START);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        reg_write(REG_SCAN_CFG, 7);
        reg_write(REG_CTRL, 1 << CTRL_SCAN_START);
        apb_transfer(1, REG_SCAN_CFG, 9, 15, rdata, slverr, access_cycles, aborted);
        if (slverr) fail("SCAN_CFG write during a scan ended with slverr");
        apb_transfer(1, REG_SCAN_RANGE, 'h00200020, 15, rdata, slverr, access_cycles, aborted);
        if (slverr) fail("SCAN_RANGE write during a scan ended with slverr");
        apb_transfer(1, REG_SEARCH_CFG, 'h00440022, 15, rdata, slverr, access_cycles, aborted);
        if (slverr) fail("SEARCH_CFG write during a scan ended with slverr");
        reg_read(REG_STATUS, status);
        if (!status[STATUS_SCAN_BUSY]) fail("scan ended before the writes during it were checked");
        reg_check(REG_SCAN_CFG);
        reg_check(REG_SCAN_RANGE);
        reg_check(REG_SEARCH_CFG);
        reg_write(REG_CTRL, 1 << CTRL_SCAN_START);
      end
      do begin
        addr = first_lag + 4 * $urandom_range((last_lag - first_lag) / 4, 0);
        reg_read(REG_PROFILE + addr, data);
        reg_read(REG_STATUS, status);
        for (int b = 0; b < 4; b++) begin
          old_bin = pass == 0 ? 0 : log_magnitude(stim.periodic_acc(addr + b, 6));
          new_bin = log_magnitude(stim.periodic_acc(addr + b, 6 + pass));
          if (!(((data >> (8 * b)) & 'hFF) inside {old_bin, new_bin}))
            fail($sformatf("bin %0d reads %0d during a scan, expected %0d or %0d", addr + b, (data >> (8 * b)) & 'hFF, old_bin, new_bin));
        end
      end while (status[STATUS_SCAN_BUSY]);
      read_bins(first_lag - 16, last_lag + 16, profile);
      check_periodic_bins(first_lag, last_lag, 6 + pass, profile);
      for (int b = first_lag - 16; b < first_lag; b++) if (profile[b] != 0) fail($sformatf("unscanned bin %0d reads %0d", b, profile[b]));
      for (int b = last_lag + 1; b <= last_lag + 16; b++) if (profile[b] != 0) fail($sformatf("unscanned bin %0d reads %0d", b, profile[b]));
    end

    // A last window below the first counts as the first: windows 12 and 13
    // take the new bins, windows 10 and 11 keep theirs
    reg_write(REG_SCAN_CFG, 8);
    reg_write(REG_SCAN_RANGE, (2 << 16) | 13);
    scan_lags(lags, 13, 2, low_lag, high_lag);
    reg_write(REG_CTRL, 1 << CTRL_SCAN_START);
    wait_idle(8 * ((1 << 8) + 64) + 2000);
    read_bins(first_lag - 16, last_lag + 16, profile);
    check_periodic_bins(low_lag, high_lag, 8, profile);
    check_periodic_bins(first_lag, low_lag - 1, 7, profile);
    for (int b = high_lag + 1; b <= last_lag + 16; b++) if (profile[b] != 0) fail($sformatf("unscanned bin %0d reads %0d", b, profile[b]));

    // Core reset: profile clear, then reset values again. A scan of windows
    // 0 and 1 with the reset settings runs during the clear and must still
    // leave its exact bins.
    wait_cycles(50);
    core_reset_pulse(CORE_RESET_MIN);
    wait_bridge();
    reg_write(REG_CTRL, 1 << CTRL_SCAN_START);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_PROF_CLEAR]) fail("STATUS.prof_clear low right after a core reset");
    reg_read(REG_PROFILE + first_lag, data);
    if (data != 0) fail($sformatf("profile reads 0x%08x after the clear", data));
    reg_read(REG_STATUS, status);
    if (status[STATUS_PROF_CLEAR]) fail("STATUS.prof_clear still high after a profile read waited for the clear");
    wait_idle(2 * ((1 << 6) + 64) + 2000);
    read_bins(0, 2 * lags + 15, profile);
    check_periodic_bins(0, 2 * lags - 1, 6, profile);
    for (int b = 2 * lags; b < 2 * lags + 16; b++) if (profile[b] != 0) fail($sformatf("unscanned bin %0d reads %0d", b, profile[b]));
    check_reset_values();
    wait_aligned();
  endtask

  //----------------------------------------------------------------------------
  // Output row saturation and the residual that adaptation takes
  //----------------------------------------------------------------------------
  localparam int SATURATION_CASES = 7;
  localparam int DEEP_OVERFLOW    = 2048;

  string case_name [SATURATION_CASES] = '{"-129", "-128", "-127", "deep negative", "127", "128", "deep positive"};
  int    case_expected [SATURATION_CASES] = '{-127, -127, -127, -127, 127, 127, 127};
  int    case_count [SATURATION_CASES][SAMPLES];
  int    case_wrong [SATURATION_CASES];

  function int saturation_case(int difference);
    case (difference)
      -129: return 0;
      -128: return 1;
      -127: return 2;
      127:  return 4;
      128:  return 5;
      default: ;
    endcase
    if (difference <= -DEEP_OVERFLOW) return 3;
    if (difference >= DEEP_OVERFLOW) return 6;
    return -1;
  endfunction

  // Three tap entries whose sum, shifted right by 12 bits, is estimate
  function void tap_entries(int estimate, output int taps [TAPS]);
    int total = estimate * (1 << ENTRY_FRAC) + int'($urandom_range((1 << ENTRY_FRAC) - 1, 0));
    taps[0] = total / 3 + int'($urandom_range(2000, 0)) - 1000;
    taps[1] = total / 3 + int'($urandom_range(2000, 0)) - 1000;
    taps[2] = total - taps[0] - taps[1];
  endfunction

  // Sorts the samples of the word after edge c into the cases by the
  // difference that the model gives, and checks each against its case
  function void tally_word(int c);
    logic [191:0] word = eq_check.past_eq[c & 3];
    bit uncertain;
    int n;
    int sum;
    int difference;
    int observed;
    int k;
    if (!eq_check.past_valid[c & 3] || !eq_check.settled(c)) return;
    for (int i = 0; i < SAMPLES; i++) begin
      n = SAMPLES * c + i;
      uncertain = 0;
      sum = 0;
      for (int s = 0; s < SLOTS; s++) sum += eq_check.estimate_of(eq_check.now[s], n, uncertain);
      if (uncertain) continue;
      difference = stim.sample_at(n) - sum;
      k = saturation_case(difference);
      if (k < 0) continue;
      observed = signed8(int'(word[8 * i +: 8]));
      case_count[k][i]++;
      if (observed == case_expected[k]) continue;
      if (case_wrong[k] == 0)
        fail($sformatf("cycle %0d sample %0d: sample %0d minus estimates %0d is %0d, eq_data %0d, expected %0d",
                       c, i, stim.sample_at(n), sum, difference, observed, case_expected[k]));
      case_wrong[k]++;
    end
  endfunction

  task tally_until(int last);
    while (cycle < last) begin
      wait_cycles(1);
      tally_word(cycle);
    end
  endtask

  // Adaptation with the residual held at 127 times direction. Slot 0 adapts
  // at step 41 while slots 1 to 3 hold every entry at the extreme, so every
  // sample minus the estimates lies beyond the 8-bit range whatever slot 0
  // does. All slots share one delay, so whenever slot 0 sees six valid
  // symbols the others give their full estimate.
  task saturated_adaptation(int direction, int delay);
    int step = STEP_RESET[2];
    int unit = step * OUTPUT_MAX * direction;
    int initial_entries [TAPS][LEVELS];
    int entries [SLOTS][TAPS][LEVELS];
    int moved [TAPS][LEVELS];
    int chosen;
    int guesses;
    int wrong = 0;
    string note;
    int total = 0;
    int fewest = NEVER;
    int most = 0;

    exact_slots = 1;
    symbols_off(delay);
    for (int s = 0; s < SLOTS; s++) reg_write(REG_SLOT_CFG + 16 * s, 0);
    random_tables(initial_entries, 50000);
    load_tables(0, initial_entries);
    for (int s = 1; s < SLOTS; s++)
      for (int t = 0; t < TAPS; t++)
        for (int v = 0; v < LEVELS; v++)
          reg_write(table_addr(s, t, v), direction < 0 ? ENTRY_MAX : ENTRY_MIN);
    for (int s = 0; s < SLOTS; s++) begin
      reg_write(REG_SLOT_DELAY + 16 * s, delay);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, s == 0, 0, 2));
    end
    wait_cycles(REFILL_CYCLES + 2 * CHANGE_MARGIN);
    eq_check.start_exact_adaptation();
    symbols_on();

    // 160 cycles give at most 80 updates. A move of k x 128 steps passes
    // as a whole number of 127 steps only when k is a multiple of 127.
    wait_cycles(160);
    symbols_off(delay);
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++) reg_read(table_addr(0, t, v), entries[0][t][v]);
    for (int s = 1; s < SLOTS; s++) entries[s] = eq_check.now[s].entry;
    chosen = eq_check.matching_hypothesis(entries);
    guesses = eq_check.hypotheses.size();
    if (chosen < 0) fail($sformatf("slot 0 tables read back match none of the %0d adaptation guesses", guesses));
    eq_check.stop_exact_adaptation(chosen < 0 ? 0 : chosen);
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++) regs.value[table_addr(0, t, v)] = entries[0][t][v];
    eq_check.set_known(0, slot_from_registers(0));

    // Every update moves a selected entry by step times the residual, or
    // by the mean of two equal products, so each entry moves by a whole
    // number of units
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++) begin
        moved[t][v] = entries[0][t][v] - initial_entries[t][v];
        if (moved[t][v] % unit != 0 || moved[t][v] / unit < 0) begin
          note = "";
          if (moved[t][v] % (step * (OUTPUT_MAX + 1)) == 0)
            note = $sformatf(", but %0d x %0d x %0d", moved[t][v] / (step * (OUTPUT_MAX + 1) * direction), step, (OUTPUT_MAX + 1) * direction);
          fail($sformatf("slot 0 tap %0d level %0d moved by %0d with the residual at %0d, not k x %0d x %0d for any k >= 0%s",
                         t, v, moved[t][v], OUTPUT_MAX * direction, step, OUTPUT_MAX * direction, note));
          wrong++;
          continue;
        end
        total += moved[t][v] / unit;
        if (moved[t][v] / unit < fewest) fewest = moved[t][v] / unit;
        if (moved[t][v] / unit > most) most = moved[t][v] / unit;
      end
    if (wrong == 0)
      $display("saturation: residual %0d, slot 0 entries moved by %0d x %0d, %0d to %0d times each, %0d in all, tables of guess %0d of %0d",
               OUTPUT_MAX * direction, step, OUTPUT_MAX * direction, fewest, most, total, chosen, guesses);
    if (wrong == 0 && total == 0) fail($sformatf("slot 0 did not adapt with the residual at %0d", OUTPUT_MAX * direction));
    exact_slots = 0;
  endtask

  // Each level of the held symbol selects one set of estimates: a total of
  // +1 and -1 spread over the slots, every entry at ENTRY_MAX, and every
  // entry at ENTRY_MIN. The four samples of each level reach every position
  // once in four cycles.
  task test_saturation();
    int samples_of [LEVELS][4] = '{
      '{-128, -127, -126, 127},
      '{127, 126, -128, 0},
      '{-128, -1, 0, 127},
      '{-128, -1, 0, 127}
    };
    int totals [2] = '{1, -1};
    int estimates [2][SLOTS];
    int taps [TAPS];
    int entries [SLOTS][TAPS][LEVELS];
    int delays [SLOTS];
    int deepest = 0;
    int covered;
    int samples;
    int cases = 0;

    foreach (case_count[k, i]) case_count[k][i] = 0;
    foreach (case_wrong[k]) case_wrong[k] = 0;

    // Slot estimates that sum to +1 and -1
    for (int v = 0; v < 2; v++) begin
      estimates[v][SLOTS - 1] = totals[v];
      for (int s = 0; s < SLOTS - 1; s++) begin
        estimates[v][s] = int'($urandom_range(400, 0)) - 200;
        estimates[v][SLOTS - 1] -= estimates[v][s];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int v = 0; v < 2; v++) begin
        tap_entries(estimates[v][s], taps);
        for (int t = 0; t < TAPS; t++) entries[s][t][v] = taps[t];
      end
      for (int t = 0; t < TAPS; t++) begin
        entries[s][t][2] = ENTRY_MAX;
        entries[s][t][3] = ENTRY_MIN;
      end
      delays[s] = $urandom_range(240, 24);
      if (delays[s] > deepest) deepest = delays[s];
    end

    // Periodic samples and a held symbol; slots loaded while free
    stim.rx_mode = RX_PERIODIC;
    stim.tx_mode = TX_HOLD;
    for (int s = 0; s < SLOTS; s++) begin
      load_tables(s, entries[s]);
      reg_write(REG_SLOT_DELAY + 16 * s, delays[s]);
      reg_write(REG_SLOT_CFG + 16 * s, slot_cfg(1, 0, 0, 0));
    end

    // One level after another. A level fills every tap of every slot
    // HIST_OFFSET cycles plus the deepest lag after its first symbol.
    for (int v = 0; v < LEVELS; v++) begin
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < SAMPLES; i++) stim.periodic_rx[q][i] = samples_of[v][(q + i) % 4];
      stim.hold_code = v;
      tally_until(stim.next_tx_edge() + HIST_OFFSET + (deepest + TAPS + SAMPLES) / SAMPLES + 16);
    end

    for (int k = 0; k < SATURATION_CASES; k++) begin
      covered = 0;
      samples = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        if (case_count[k][i] > 0) covered++;
        samples += case_count[k][i];
      end
      cases += samples;
      $display("saturation: difference %s gives %0d at %0d of %0d positions, %0d samples, %0d wrong",
               case_name[k], case_expected[k], covered, SAMPLES, samples, case_wrong[k]);
      if (covered != SAMPLES) fail($sformatf("difference %s reached %0d of %0d positions", case_name[k], covered, SAMPLES));
      if (case_wrong[k] > 0) fail($sformatf("difference %s: %0d samples wrong", case_name[k], case_wrong[k]));
    end
    $display("saturation: %0d output cases checked", cases);

    // Residual at both limits, on random symbols and the channel input
    stim.rx_mode = RX_CHANNEL;
    stim.tx_mode = TX_RANDOM;
    saturated_adaptation(-1, delays[0]);
    saturated_adaptation(1, delays[0]);
    wait_cycles(100);
  endtask

  // Simulated time allowed for each test
  function real watchdog_ns(string name);
    case (name)
      "workload":  return 150.0e3;
      "lanes":     return 60.0e3;
      "resets":    return 200.0e3;
      "exact":     return 120.0e3;
      "adapt":     return 60.0e3;
      "patterns":  return 120.0e3;
      "drift":     return 150.0e3;
      "track":     return 150.0e3;
      "range":     return 100.0e3;
      "search":    return 150.0e3;
      "registers": return 150.0e3;
      "saturation": return 40.0e3;
      default:     return 100.0e3;
    endcase
  endfunction

  // Periodic input for the exact profile checks, from before the first reset
  function void prepare_source();
    if (test_name == "registers" || test_name == "range") begin
      stim.set_periodic();
      stim.tx_mode = TX_PERIODIC;
      stim.rx_mode = RX_PERIODIC;
    end
  endfunction

  task run();
    case (test_name)
      "workload":  test_workload();
      "lanes":     test_lanes();
      "resets":    test_resets();
      "exact":     test_exact();
      "adapt":     test_adapt();
      "patterns":  test_patterns();
      "drift":     test_drift();
      "track":     test_track();
      "range":     test_range();
      "search":    test_search();
      "registers": test_registers();
      "saturation": test_saturation();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endclass
