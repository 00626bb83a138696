// Testbench infrastructure: run state, core-side monitor, APB master, resets
class bench_base;

  // Pin requests and samples. The module applies the APB requests 5 ps after
  // each falling apb_clk edge and samples the outputs at 10 ps, because the
  // simulator does not wake the block on writes through a virtual interface.
  bit           core_rst_n;
  bit           apb_rst_n;
  bit           apb_sel;
  bit           apb_enable;
  bit           apb_write;
  logic [15:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [2:0]   apb_prot;
  logic [47:0]  tx_data;
  bit           tx_valid;
  bit           frame_strobe;

  logic         apb_ready;
  logic         apb_slverr;
  logic [31:0]  apb_rdata;

  // Run settings
  string test_name;
  int    seed;
  real   period;
  real   apb_period;
  real   origin;
  real   apb_origin;
  real   lane_offset [LANES];
  int    lags;
  int    windows;

  stimulus       stim;
  eq_checker     eq_check;
  register_model regs;

  int cycle;
  int failures;
  int printed_failures;

  // Output expectations around resets
  typedef enum int {ST_DROP, ST_WAIT, ST_ALIGNED} valid_state_t;

  valid_state_t valid_state;
  bit drop_pending;
  bit aligned_at_fall;
  int drop_first;
  int drop_by;
  int release_edge;
  int strobes_seen;
  int rise_strobe;
  int rise_expected;
  int latency_min;
  int latency_max;
  int latency_count;
  bit in_core_reset;
  real core_fall_time;
  bit late_rise_reported;

  // Lane words as the capture flops take them, each with the number of the
  // core edge that opens its marker window
  int          capture_edge [LANES][CAPTURE_RING];
  logic [47:0] capture_word [LANES][CAPTURE_RING];
  int          capture_count [LANES];

  // Words still to be traced back to the lane pins, and their latencies
  int trial_words;
  int trial_measured;
  int trial_latency_min;
  int trial_latency_max;

  // Running sums over the cycles of a scan of every scanned lag's products
  // of residual samples 0, 6, 12 and 18 with their symbols, from the first
  // traced cycle on
  bit trace_on;
  int trace_first_cycle;
  int trace_first_lag;
  int trace_lags;
  int trace_rows;
  int trace_sum [];

  // APB cycle count, for the idle check after an APB reset
  int apb_cycle;
  int apb_reset_cycle;
  int apb_drop_until;

  // Numbers of the apb_clk rising edges that sampled the last setup phase
  // and that first followed the last fall and rise of apb_rst_n
  int apb_setup_edge;
  int apb_reset_fall_edge;
  int apb_reset_rise_edge;

  // Throughput count
  bit     counting;
  longint counted_samples;
  longint counted_cycles;

  // Slots whose adaptation the test follows exactly
  bit exact_slots;

  function void fail(string text);
    failures++;
    if (printed_failures < 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    printed_failures++;
  endfunction

  task wait_until(real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  function void core_side(int c, logic [191:0] eq, logic valid);
    if (trace_on) trace_word(c, eq, valid === 1'b1);
    monitor(c, eq, valid);
    stim.prepare(c);
    drive_north(c + 1);
  endfunction

  // North inputs for edge t, and the symbols that the block keeps
  function void drive_north(int t);
    bit valid = stim.tx_valid_at(t);
    bit uncertain = 0;
    bit kept = valid;
    tx_data = stim.tx_word(t);
    tx_valid = valid;
    frame_strobe = stim.strobe_at(t);
    if (in_core_reset || t < release_edge) kept = 0;
    else if (t <= release_edge + 5) uncertain = valid;
    for (int j = 0; j < SAMPLES; j++)
      eq_check.history.put(SAMPLES * t + j, stim.transmit.code_at(SAMPLES * t + j), kept, uncertain);
  endfunction

  // eq_valid and eq_data against the reset and alignment rules, then the checker
  function void monitor(int c, logic [191:0] eq, logic valid);
    if (drop_pending) begin
      if (c < drop_first) begin
        if (aligned_at_fall && valid !== 1'b1)
          fail($sformatf("eq_valid %b at edge %0d, before the third edge after core_rst_n fell at %0.3f ns",
                         valid, c, core_fall_time));
        eq_check.check(c, eq, 0);
        return;
      end
      if (c < drop_by && aligned_at_fall && valid === 1'b1) begin
        eq_check.check(c, eq, 0);
        return;
      end
      drop_pending = 0;
      valid_state = ST_DROP;
    end

    if (valid_state == ST_DROP || valid_state == ST_WAIT) begin
      if (valid_state == ST_WAIT && !in_core_reset && stim.strobe_at(c) && c >= release_edge) begin
        strobes_seen++;
        if (strobes_seen == rise_strobe) rise_expected = c + LATENCY;
      end
      if ((valid !== 1'b0 || eq !== '0) && !(valid_state == ST_WAIT && valid === 1'b1)) begin
        if (c <= drop_by)
          fail($sformatf("eq_valid %b, eq_data nonzero %0d after edge %0d; core_rst_n fell at %0.3f ns, so edge %0d is the fourth after it",
                         valid, eq != '0, c, core_fall_time, drop_by));
        else
          fail($sformatf("eq_valid %b, eq_data nonzero %0d while the block is in reset or aligning", valid, eq != '0));
      end
      if (valid_state == ST_WAIT && valid === 1'b1) begin
        if (c != rise_expected)
          fail($sformatf("eq_valid rose at cycle %0d, expected %0d (%0d cycles after strobe %0d after reset)",
                         c, rise_expected, LATENCY, rise_strobe));
        measure_latency(c, eq);
        valid_state = ST_ALIGNED;
      end else if (valid_state == ST_WAIT && c > rise_expected && !late_rise_reported) begin
        fail($sformatf("eq_valid still low at cycle %0d, expected to rise at %0d", c, rise_expected));
        late_rise_reported = 1;
      end
      if (valid_state != ST_ALIGNED) begin
        eq_check.check(c, eq, 0);
        return;
      end
    end

    if (valid_state == ST_ALIGNED) begin
      if (valid !== 1'b1) fail("eq_valid fell without a core reset");
      if (counting) begin
        counted_cycles++;
        if (valid === 1'b1) counted_samples += SAMPLES;
      end
      if (trial_words > 0 && valid === 1'b1) measure_pin_latency(c, eq);
      eq_check.check(c, eq, valid === 1'b1);
    end
  endfunction

  // apb_ready high and apb_slverr low with no transfer on the bus, sampled
  // after each falling edge. A transfer that the master drops at an APB
  // reset may wait in the bridge until the bridge's own reset ends it, so
  // the first three cycles of that reset are left out.
  function void apb_side(int m, bit sel_applied);
    apb_cycle = m;
    hold_read_data();
    if (sel_applied || m < 4 || m < apb_drop_until) return;
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
      fail($sformatf("apb_ready %b, apb_slverr %b with no transfer on the bus", apb_ready, apb_slverr));
  endfunction

  // apb_rdata changes only as an answer or the bridge's reset raises
  // apb_ready, so it must hold through every wait state
  logic [31:0] rdata_before;

  function void hold_read_data();
    if (apb_ready === 1'b0 && apb_rdata !== rdata_before)
      fail($sformatf("apb_rdata changed from 0x%08x to 0x%08x in a wait state", rdata_before, apb_rdata));
    rdata_before = apb_rdata;
  endfunction

  // Latency from the strobe edge to the eq_data edge of its marker word
  function void measure_latency(int c, logic [191:0] eq);
    int found = -1;
    bit same;
    for (int d = 0; d <= 16 && found < 0; d++) begin
      if (!stim.strobe_at(c - d)) continue;
      same = 1;
      for (int i = 0; i < SAMPLES; i++)
        if (signed8(int'(eq[8 * i +: 8])) != output_sample(stim.sample_at(SAMPLES * (c - d + LATENCY) + i), 0)) same = 0;
      if (same) found = d;
    end
    if (found < 0) begin
      fail($sformatf("first valid eq_data word at cycle %0d is no marker word of the last 16 cycles", c));
      return;
    end
    $display("FIGURE latency_cycles %0d", found);
    if (found != LATENCY) fail($sformatf("latency %0d cycles, expected %0d", found, LATENCY));
    if (found < latency_min) latency_min = found;
    if (found > latency_max) latency_max = found;
    latency_count++;
  endfunction

  function void trace_word(int c, logic [191:0] eq, bit valid);
    int row = c - trace_first_cycle;
    int sum;
    if (row < 0 || row >= TRACE_CYCLES) return;
    for (int j = 0; j < trace_lags; j++) begin
      sum = (row == 0) ? 0 : trace_sum[(row - 1) * trace_lags + j];
      if (valid)
        for (int p = 0; p < SAMPLES; p += 6)
          sum += eq_check.history.correlate(signed8(int'(eq[8 * p +: 8])), lag_symbol(SAMPLES * c + p, trace_first_lag + j));
      trace_sum[row * trace_lags + j] = sum;
    end
    trace_rows = row + 1;
  endfunction

  // Captured words are kept as the output row passes them with every slot
  // free, so a sample of -128 is kept as -127
  function void lane_capture(int lane, int lane_edge, logic [47:0] word);
    int entry = capture_count[lane] % CAPTURE_RING;
    capture_edge[lane][entry] = lane_edge;
    for (int k = 0; k < LANE_SAMPLES; k++)
      capture_word[lane][entry][8 * k +: 8] = 8'(output_sample(signed8(int'(word[8 * k +: 8])), 0));
    capture_count[lane]++;
  endfunction

  // Latency of the word on eq_data after edge c from the lane edge that
  // captured it. Each lane's part must equal exactly one of the last words
  // captured on that lane, and all four parts must come from one lane edge.
  function void measure_pin_latency(int c, logic [191:0] eq);
    int lane_edge [LANES];
    int hits;
    int latency;
    trial_words--;
    for (int n = 0; n < LANES; n++) begin
      hits = 0;
      for (int e = 0; e < CAPTURE_RING && e < capture_count[n]; e++)
        if (capture_word[n][e] === eq[48 * n +: 48]) begin
          hits++;
          lane_edge[n] = capture_edge[n][e];
        end
      if (hits != 1) begin
        fail($sformatf("eq_data at edge %0d: lane %0d part equals %0d of the last %0d words captured at its pins",
                       c, n, hits, CAPTURE_RING));
        return;
      end
    end
    if (lane_edge[1] != lane_edge[0] || lane_edge[2] != lane_edge[0] || lane_edge[3] != lane_edge[0]) begin
      fail($sformatf("eq_data at edge %0d holds the words of lane edges %0d %0d %0d %0d",
                     c, lane_edge[0], lane_edge[1], lane_edge[2], lane_edge[3]));
      return;
    end
    latency = c - lane_edge[0];
    if (latency < trial_latency_min) trial_latency_min = latency;
    if (latency > trial_latency_max) trial_latency_max = latency;
    trial_measured++;
  endfunction

  // APB master: one transfer, driven at the falling edge and sampled just
  // after it. The master drops its transfer when apb_rst_n falls, as a
  // requester in the same reset would. With apb_through_reset set it
  // carries on like a requester outside that reset.
  bit apb_busy;
  bit apb_through_reset;

  function real apb_negedge_after(real time_ns);
    real m = $ceil((time_ns - apb_origin) / apb_period - 0.5 + 1.0e-6);
    return apb_origin + (m + 0.5) * apb_period;
  endfunction

  function int apb_edge_after(real time_ns);
    return int'($floor((time_ns - apb_origin) / apb_period)) + 1;
  endfunction

  task wait_apb_fall();
    wait_until(apb_negedge_after($realtime + 0.001));
  endtask

  task apb_transfer(input bit write, input int addr, input int wdata, input int strb,
                    output int rdata, output bit slverr, output int access_cycles,
                    output bit aborted, input int limit = 4000);
    real fall;
    while (apb_busy) wait_apb_fall();
    apb_busy = 1;
    aborted = 0;
    rdata = 0;
    slverr = 0;
    access_cycles = 0;
    wait_apb_fall();
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = 16'(addr);
    apb_wdata = wdata;
    apb_strb = write ? 4'(strb) : 4'd0;
    apb_prot = 3'($urandom_range(7, 0));
    apb_setup_edge = apb_edge_after($realtime);
    wait_apb_fall();
    if (!apb_rst_n && !apb_through_reset) aborted = 1;
    apb_enable = 1;
    while (!aborted) begin
      fall = $realtime;
      wait_until(fall + 0.015);
      access_cycles++;
      if (!apb_rst_n && !apb_through_reset) begin
        aborted = 1;
        break;
      end
      if (apb_ready === 1'b1) break;
      if (access_cycles >= limit) begin
        fail($sformatf("APB access to 0x%04x not answered after %0d cycles", addr, limit));
        aborted = 1;
        break;
      end
      wait_apb_fall();
    end
    if (!aborted) begin
      rdata = apb_rdata;
      slverr = apb_slverr;
      if ($isunknown(apb_slverr) || (!write && !apb_slverr && $isunknown(apb_rdata)))
        fail($sformatf("APB access to 0x%04x answered with unknown bits", addr));
      wait_apb_fall();
    end else if (!apb_rst_n && !apb_through_reset) begin
      apb_drop_until = apb_reset_cycle + 4;
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_busy = 0;
  endtask

  // Edge named from the last APB reset
  function string apb_reset_position(int edge_number);
    if (edge_number >= apb_reset_rise_edge)
      return $sformatf("edge %0d after apb_rst_n rose", edge_number - apb_reset_rise_edge + 1);
    if (edge_number >= apb_reset_fall_edge)
      return $sformatf("edge %0d after apb_rst_n fell", edge_number - apb_reset_fall_edge + 1);
    return $sformatf("edge %0d before apb_rst_n fell", apb_reset_fall_edge - edge_number);
  endfunction

  // Outcome of the last transfer against the bridge's reset, which holds
  // from the third apb_clk edge after apb_rst_n falls to the second after it
  // rises. A setup phase sampled there ends in its first access cycle with
  // slverr and changes nothing. A transfer still waiting for the core at
  // the first of those edges is lost and ends with slverr, though a write
  // may have been carried out. Every other transfer is served.
  typedef enum int {APB_SERVED, APB_LOST, APB_REFUSED} apb_outcome_t;

  function apb_outcome_t check_apb_outcome(bit write, int addr, int expected, int rdata, bit slverr,
                                           int access_cycles, bit aborted);
    int held_first = (apb_reset_fall_edge == NEVER) ? NEVER : apb_reset_fall_edge + 2;
    int held_last = (apb_reset_rise_edge == NEVER) ? NEVER : apb_reset_rise_edge + 1;
    int answer_edge = apb_setup_edge + access_cycles - 1;
    string access = "read";
    if (write) access = "write";
    access = $sformatf("%s of 0x%04x with its setup phase at %s", access, addr, apb_reset_position(apb_setup_edge));
    if (aborted) begin
      fail($sformatf("%s was not answered", access));
      return APB_LOST;
    end
    if (apb_setup_edge >= held_first && apb_setup_edge <= held_last) begin
      if (!slverr || access_cycles != 1)
        fail($sformatf("%s: slverr %0d after %0d access cycles, expected slverr after 1 while the bridge is in reset",
                       access, slverr, access_cycles));
      return APB_REFUSED;
    end
    if (apb_setup_edge < held_first && answer_edge >= held_first) begin
      if (!slverr)
        fail($sformatf("%s ended OKAY with 0x%08x after %0d access cycles, though the bridge's reset came while it waited",
                       access, rdata, access_cycles));
      return APB_LOST;
    end
    if (slverr || (!write && rdata != expected))
      fail($sformatf("%s: slverr %0d, 0x%08x, expected OKAY%s", access, slverr, rdata,
                     write ? "" : $sformatf(" with 0x%08x", expected)));
    return APB_SERVED;
  endfunction

  // Register access with the expected outcome of the map
  task reg_read(input int addr, output int data);
    bit slverr;
    bit aborted;
    int access_cycles;
    apb_transfer(0, addr, 0, 0, data, slverr, access_cycles, aborted);
    if (slverr) fail($sformatf("read of 0x%04x ended with slverr", addr));
    if (addr == REG_STATUS && (data & 3) == 0) regs.locator_busy = 0;
  endtask

  task reg_expect(input int addr, input int expected, input int mask = -1);
    int data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%04x reads 0x%08x, expected 0x%08x (mask 0x%08x)", addr, data, expected, mask));
  endtask

  task reg_check(input int addr);
    reg_expect(addr, regs.expected(addr));
  endtask

  function int slot_of(int addr);
    if (addr >= REG_SLOT_CFG && addr < REG_SLOT_CFG + 16 * SLOTS) return (addr - REG_SLOT_CFG) / 16;
    if (addr >= REG_TABLE && addr < REG_TABLE + 64 * SLOTS) return (addr - REG_TABLE) / 64;
    return -1;
  endfunction

  function slot_model slot_from_registers(int s);
    slot_model state = new();
    int config_word = regs.value[REG_SLOT_CFG + 16 * s];
    state.in_use = config_word[CFG_IN_USE];
    state.adapt_en = config_word[CFG_ADAPT_EN];
    state.track_en = config_word[CFG_TRACK_EN];
    state.step_sel = (config_word >> 4) & 3;
    state.track_log2 = (config_word >> 8) & 15;
    state.track_thr = (config_word >> 16) & 'hFFFF;
    state.delay = regs.value[REG_SLOT_DELAY + 16 * s];
    for (int t = 0; t < TAPS; t++)
      for (int v = 0; v < LEVELS; v++)
        state.entry[t][v] = regs.value[REG_TABLE + 64 * s + 16 * t + 4 * v];
    return state;
  endfunction

  function void clear_table_registers(int s);
    for (int e = 0; e < ENTRIES; e++) regs.value[REG_TABLE + 64 * s + 4 * e] = 0;
  endfunction

  function void update_steps();
    for (int s = 0; s < SLOTS; s++)
      eq_check.step[s] = regs.value[REG_STEP + 4 * ((regs.value[REG_SLOT_CFG + 16 * s] >> 4) & 3)];
  endfunction

  // During exact adaptation a step, table or delay write becomes a pending
  // event of the checker. Other slot changes are not followed there.
  function adapt_event exact_write_event(int addr, int data, int strb);
    adapt_event write_event = new();
    int s = slot_of(addr);
    bit any = 0;
    if (regs.is_slot_delay(addr)) begin
      if (!regs.reaches_field(addr, strb)) return null;
      write_event.kind = EVENT_DELAY;
      write_event.slot = s;
      write_event.new_delay = regs.value[addr];
      return write_event;
    end
    if (regs.is_table(addr)) begin
      if (!regs.reaches_field(addr, strb)) return null;
      write_event.kind = EVENT_TABLE;
      write_event.slot = s;
      write_event.tap = ((addr - REG_TABLE) % 64) / 16;
      write_event.level = ((addr - REG_TABLE) % 16) / 4;
      write_event.wdata = data;
      write_event.strb = strb;
      return write_event;
    end
    if (s >= 0 && !(addr == REG_SLOT_CFG + 16 * s)) begin
      fail($sformatf("bench writes 0x%04x during exact adaptation", addr));
      return null;
    end
    write_event.kind = EVENT_STEP;
    for (int n = 0; n < SLOTS; n++) begin
      write_event.new_step[n] = regs.value[REG_STEP + 4 * ((regs.value[REG_SLOT_CFG + 16 * n] >> 4) & 3)];
      write_event.changes[n] = write_event.new_step[n] != eq_check.step[n];
      if (write_event.changes[n]) any = 1;
    end
    return any ? write_event : null;
  endfunction

  // Write that must succeed; slot changes are announced to the checker
  task reg_write(input int addr, input int data, input int strb = 15);
    bit slverr;
    bit aborted;
    int access_cycles;
    int rdata;
    int s = slot_of(addr);
    bit was_in_use = 0;
    bit was_unknown = 0;
    bit visible = 0;
    bit refill = 0;
    slot_model old_state;
    slot_model new_state;
    adapt_event write_event;

    if (s >= 0) begin
      old_state = slot_from_registers(s);
      was_in_use = old_state.in_use;
      was_unknown = eq_check.unknown[s];
    end
    if (regs.write(addr, data, strb)) fail($sformatf("bench writes 0x%04x, which the map refuses", addr));
    if (eq_check.exact_adapt) begin
      write_event = exact_write_event(addr, data, strb);
      if (s >= 0 && addr == REG_SLOT_CFG + 16 * s && (regs.value[addr] & 7) != (old_state.in_use | old_state.adapt_en << 1 | old_state.track_en << 2))
        fail("bench changes a slot's mode during exact adaptation");
      if (write_event != null) eq_check.open_event(write_event, cycle);
    end else if (s >= 0) begin
      new_state = slot_from_registers(s);
      if (was_in_use && !new_state.in_use) begin
        clear_table_registers(s);
        new_state = slot_from_registers(s);
      end
      refill = (regs.is_slot_delay(addr) && regs.reaches_field(addr, strb)) || (!was_in_use && new_state.in_use);
      visible = was_in_use || new_state.in_use;
      if (visible) eq_check.begin_change(s, new_state, refill);
      else eq_check.now[s] = new_state;
      if (new_state.in_use && (new_state.adapt_en || new_state.track_en) && !exact_slots) eq_check.set_unknown(s);
    end

    apb_transfer(1, addr, data, strb, rdata, slverr, access_cycles, aborted);
    if (slverr) fail($sformatf("write of 0x%04x ended with slverr", addr));

    if (write_event != null) eq_check.close_event(cycle);
    if (addr == REG_CTRL && (strb & 1) != 0 && data[CTRL_SCAN_START]) regs.locator_busy = 1;
    if (s >= 0 && visible) eq_check.end_change(s, cycle, refill);
    update_steps();
    if (s >= 0 && !eq_check.exact_adapt) begin
      if (was_unknown && !new_state.in_use) begin
        wait_cycles(CHANGE_MARGIN + 2);
        eq_check.set_known(s, slot_from_registers(s));
      end
    end
  endtask

  // Access whose outcome must be slverr and no change
  task reg_refused(input bit write, input int addr, input int data = 0, input int strb = 15);
    bit slverr;
    bit aborted;
    int access_cycles;
    int rdata;
    apb_transfer(write, addr, data, strb, rdata, slverr, access_cycles, aborted);
    if (!slverr) fail($sformatf("%s of 0x%04x did not end with slverr", write ? "write" : "read", addr));
  endtask

  // Returns just after the falling edge of cycle target has been handled
  task wait_cycle(int target);
    wait_until(origin + (target + 0.5) * period + 0.002);
  endtask

  task wait_cycles(int count);
    wait_cycle(cycle + count);
  endtask

  task wait_aligned(int limit = 400);
    int start = cycle;
    while (valid_state != ST_ALIGNED && cycle < start + limit) wait_cycles(1);
    if (valid_state != ST_ALIGNED) fail("lanes did not align");
  endtask

  // Number of the last core_clk edge at or before now, and whether now is
  // within 2 ps of an edge
  function int last_edge(output bit close_to_edge);
    int edge_number = int'($floor(($realtime - origin) / period + 1.0e-9));
    real since = $realtime - (origin + edge_number * period);
    close_to_edge = since < 0.002 || period - since < 0.002;
    return edge_number;
  endfunction

  // Core reset: the bench keeps strobes away from the release so that
  // the second strobe after it is well defined
  function void core_reset_assert(int planned_cycles);
    bit close_to_edge;
    int edge_number = last_edge(close_to_edge);
    core_rst_n = 0;
    core_fall_time = $realtime;
    in_core_reset = 1;
    drop_pending = 1;
    aligned_at_fall = (valid_state == ST_ALIGNED);
    drop_first = edge_number + 3 - (close_to_edge ? 1 : 0);
    drop_by = edge_number + 4;
    counting = 0;
    exact_slots = 0;
    eq_check.reset();
    eq_check.history.clear();
    regs.reset();
    update_steps();
    stim.replan_strobes(cycle + 3, cycle + planned_cycles + 10 + $urandom_range(12, 0));
  endfunction

  function void core_reset_release();
    bit early = stim.next_strobe < cycle + 9;
    bit close_to_edge;
    int edge_number = last_edge(close_to_edge);
    core_rst_n = 1;
    in_core_reset = 0;
    release_edge = edge_number + 1;
    eq_check.release_edge = release_edge;
    eq_check.release_near_edge = close_to_edge;
    valid_state = ST_WAIT;
    strobes_seen = 0;
    rise_strobe = 2;
    rise_expected = NEVER;
    late_rise_reported = 0;
    for (int t = cycle + 3; t <= cycle + 8; t++) if (stim.strobe_at(t)) early = 1;
    if (early) stim.replan_strobes(cycle + 3, cycle + 9 + $urandom_range(12, 0));
  endfunction

  task core_reset_pulse(real length_cycles);
    core_reset_assert(int'($ceil(length_cycles)));
    #(length_cycles * period);
    core_reset_release();
  endtask

  // Released just ahead of an APB falling edge, so that a transfer started
  // at that edge is sampled on the first rising edge after the reset
  task apb_reset_pulse(int apb_cycles);
    apb_reset_for(apb_cycles * apb_period - 0.05);
  endtask

  task apb_reset_for(real length_ns);
    apb_rst_n = 0;
    apb_reset_cycle = apb_cycle;
    apb_reset_fall_edge = apb_edge_after($realtime);
    apb_reset_rise_edge = NEVER;
    #(length_ns);
    apb_rst_n = 1;
    apb_reset_rise_edge = apb_edge_after($realtime);
  endtask

  // Status polling
  task wait_idle(int limit_cycles);
    int status;
    int start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while ((status & 3) != 0 && cycle < start + limit_cycles);
    if ((status & 3) != 0) fail($sformatf("scan or search still busy after %0d cycles", limit_cycles));
    else regs.locator_busy = 0;
  endtask

  function real random_lane_offset();
    return real'($urandom_range(2, 0)) + real'($urandom_range(999, 0)) / 1000.0;
  endfunction

  // Settings from the plusargs, pins at rest, both resets asserted
  function void setup();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.9035;
    void'($urandom(seed));

    apb_period = 8.0;
    origin = 2.0;
    apb_origin = 1.0 + 8.0 * real'($urandom_range(999, 0)) / 1000.0;
    failures = 0;
    printed_failures = 0;
    latency_min = NEVER;
    latency_max = -1;
    latency_count = 0;
    trace_on = 0;
    trial_words = 0;
    foreach (capture_count[n]) capture_count[n] = 0;
    counting = 0;
    exact_slots = 0;
    apb_busy = 0;
    release_edge = NEVER;
    rise_expected = NEVER;
    lags = 32;
    windows = windows_of(lags);

    stim = new();
    stim.channel.far_amplitude = 20.0;
    stim.channel.noise_sigma = 5.0;
    eq_check = new(stim);
    regs = new(lags);
    update_steps();
    for (int n = 0; n < LANES; n++) lane_offset[n] = random_lane_offset();

    core_rst_n = 0;
    apb_rst_n = 0;
    in_core_reset = 1;
    valid_state = ST_DROP;
    drop_pending = 1;
    aligned_at_fall = 0;
    drop_first = 4;
    drop_by = 4;
    apb_cycle = 0;
    apb_reset_cycle = 0;
    apb_drop_until = 0;
    apb_through_reset = 0;
    apb_setup_edge = 0;
    apb_reset_fall_edge = NEVER;
    apb_reset_rise_edge = NEVER;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
    apb_prot = '0;
    tx_data = '0;
    tx_valid = 0;
    frame_strobe = 0;
  endfunction

  // Release of the first reset and the LAGS of the block
  task start();
    $display("belukha_tb: test %s, seed %0d, period %0.4f ns, lanes at %0.2f %0.2f %0.2f %0.2f cycles",
             test_name, seed, period, lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3]);
    stim.prepare(0);
    stim.replan_strobes(1, 60 + $urandom_range(10, 0));
    #(60 * period);
    apb_rst_n = 1;
    core_reset_release();
    wait_aligned();
    read_id();
  endtask

  task read_id();
    int id;
    reg_read(REG_ID, id);
    lags = id & 'hFF;
    if (((id >> 8) & 32'hFFFFFF) != ID_VALUE) fail($sformatf("ID reads 0x%08x", id));
    if (!(lags inside {24, 32, 48})) begin
      fail($sformatf("ID gives LAGS %0d", lags));
      lags = 32;
    end
    windows = windows_of(lags);
    regs.lags = lags;
    regs.reset();
  endtask

  task watchdog(real limit_ns);
    real plusarg_ns;
    if ($value$plusargs("limit_ns=%f", plusarg_ns)) limit_ns = plusarg_ns;
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    finish_run();
  endtask

  function void finish_run();
    int total = failures + eq_check.errors;
    $display("belukha_tb: %0d cycles, %0d samples checked exactly, %0d cycles of exact adaptation",
             cycle, eq_check.exact_samples, eq_check.exact_adapt_cycles);
    if (eq_check.errors > PRINT_LIMIT) $display("belukha_tb: %0d eq_data errors in all", eq_check.errors);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endfunction

  function new();
  endfunction

endclass
