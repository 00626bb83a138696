// Output checker of the testbench and its adaptation guesses
class adapt_hypothesis;
  int        phase;
  slot_model older [SLOTS];
  slot_model newer [SLOTS];

  function new(int guess, slot_model state [SLOTS]);
    phase = guess;
    for (int s = 0; s < SLOTS; s++) begin
      older[s] = state[s].copy();
      newer[s] = state[s].copy();
    end
  endfunction
endclass

// Checks every eq_data word against the model
class eq_checker;
  stimulus       stim;
  symbol_history history;

  slot_model now [SLOTS];
  slot_model alternative [SLOTS][$];
  int        alternative_until [SLOTS];
  int        zero_until [SLOTS];
  bit        unknown [SLOTS];
  int        step [SLOTS];

  bit              exact_adapt;
  int              known_phase;
  adapt_hypothesis hypotheses [$];
  logic [191:0]    past_eq [4];
  bit              past_valid [4];

  bit     statistics_on;
  real    echo_power;
  real    error_power;
  longint error_count;
  int     error_peak;

  int     errors;
  int     printed;
  longint exact_samples;
  longint exact_adapt_cycles;

  function new(stimulus source);
    stim = source;
    history = new();
    errors = 0;
    printed = 0;
    exact_samples = 0;
    exact_adapt_cycles = 0;
    known_phase = -1;
    statistics_on = 0;
    echo_power = 0.0;
    error_power = 0.0;
    error_count = 0;
    error_peak = 0;
    reset();
  endfunction

  function void reset();
    for (int s = 0; s < SLOTS; s++) begin
      now[s] = new();
      alternative[s].delete();
      alternative_until[s] = 0;
      zero_until[s] = 0;
      unknown[s] = 0;
      step[s] = STEP_RESET[0];
    end
    exact_adapt = 0;
    hypotheses.delete();
    known_phase = -1;
    for (int i = 0; i < 4; i++) begin
      past_eq[i] = '0;
      past_valid[i] = 0;
    end
  endfunction

  function void fail(string text);
    errors++;
    if (printed < PRINT_LIMIT) $display("ERROR eq_data: %s", text);
    printed++;
  endfunction

  // Slot changes whose cycle of effect is not known
  function void begin_change(int s, slot_model next, bit refill);
    alternative[s].push_back(now[s]);
    alternative_until[s] = NEVER;
    if (refill) zero_until[s] = NEVER;
    now[s] = next;
  endfunction

  function void end_change(int s, int cycle, bit refill);
    if (alternative_until[s] == NEVER) alternative_until[s] = cycle + CHANGE_MARGIN;
    if (zero_until[s] == NEVER) zero_until[s] = cycle + CHANGE_MARGIN + (refill ? REFILL_CYCLES : 0);
  endfunction

  function void set_unknown(int s);
    unknown[s] = 1;
  endfunction

  function void set_known(int s, slot_model state);
    unknown[s] = 0;
    now[s] = state;
    alternative[s].delete();
    alternative_until[s] = 0;
  endfunction

  function bit settled(int cycle);
    for (int s = 0; s < SLOTS; s++)
      if (unknown[s] || alternative_until[s] >= cycle || zero_until[s] >= cycle) return 0;
    return 1;
  endfunction

  // Exact adaptation from a cycle at which no slot has updated yet
  function void start_exact_adaptation();
    hypotheses.delete();
    if (known_phase >= 0) begin
      adapt_hypothesis h = new(known_phase, now);
      hypotheses.push_back(h);
    end else begin
      for (int p = 0; p < 12; p++) begin
        adapt_hypothesis h = new(p, now);
        hypotheses.push_back(h);
      end
    end
    exact_adapt = 1;
  endfunction

  function void stop_exact_adaptation();
    if (exact_adapt && hypotheses.size() > 0)
      for (int s = 0; s < SLOTS; s++) now[s] = hypotheses[0].newer[s].copy();
    exact_adapt = 0;
    hypotheses.delete();
  endfunction

  function void start_statistics();
    statistics_on = 1;
    echo_power = 0.0;
    error_power = 0.0;
    error_count = 0;
    error_peak = 0;
  endfunction

  function void stop_statistics();
    statistics_on = 0;
  endfunction

  function real error_rms();
    if (error_count == 0) return 0.0;
    return $sqrt(error_power / error_count);
  endfunction

  function real echo_rms();
    if (error_count == 0) return 0.0;
    return $sqrt(echo_power / error_count);
  endfunction

  function int estimate_of(slot_model state, int n, ref bit uncertain);
    return state.estimate(history, n, uncertain);
  endfunction

  // All estimate sums that the slot options allow for sample n
  function void estimate_sums(int c, int n, ref int sums [$], ref bit uncertain);
    int options [$];
    int next [$];
    int value;
    sums.delete();
    sums.push_back(0);
    for (int s = 0; s < SLOTS; s++) begin
      options.delete();
      options.push_back(estimate_of(now[s], n, uncertain));
      if (c <= alternative_until[s])
        foreach (alternative[s][a]) begin
          value = estimate_of(alternative[s][a], n, uncertain);
          if (!(value inside {options})) options.push_back(value);
        end
      if (c <= zero_until[s] && !(0 inside {options})) options.push_back(0);
      if (options.size() == 1) begin
        foreach (sums[k]) sums[k] += options[0];
      end else begin
        next.delete();
        foreach (sums[k])
          foreach (options[o])
            if (!((sums[k] + options[o]) inside {next})) next.push_back(sums[k] + options[o]);
        sums = next;
      end
    end
  endfunction

  function void check_options(int c, int observed [SAMPLES]);
    int sums [$];
    bit uncertain;
    bit matched;
    for (int i = 0; i < SAMPLES; i++) begin
      uncertain = 0;
      estimate_sums(c, SAMPLES * c + i, sums, uncertain);
      if (uncertain) continue;
      matched = 0;
      foreach (sums[k]) if (output_sample(stim.sample_at(SAMPLES * c + i), sums[k]) == observed[i]) matched = 1;
      exact_samples++;
      if (!matched)
        fail($sformatf("cycle %0d sample %0d: input %0d, seen %0d, expected %0d (estimate sum %0d, %0d options)",
                       c, i, stim.sample_at(SAMPLES * c + i), observed[i],
                       output_sample(stim.sample_at(SAMPLES * c + i), sums[0]), sums[0], sums.size()));
    end
  endfunction

  // Predicts with T(c-2), then forms T(c) from T(c-1) and the residual of c-2
  function void check_adaptation(int c, int observed [SAMPLES], bit valid);
    adapt_hypothesis survivors [$];
    bit uncertain;
    bit good;
    int sum;
    int first_bad;
    int expected_bad;
    int a;
    int b;
    int older_cycle = c - ADAPT_DELAY;
    logic [191:0] residual = past_eq[older_cycle & 3];

    foreach (hypotheses[h]) begin
      good = 1;
      for (int i = 0; i < SAMPLES && good && valid; i++) begin
        uncertain = 0;
        sum = 0;
        for (int s = 0; s < SLOTS; s++) sum += hypotheses[h].older[s].estimate(history, SAMPLES * c + i, uncertain);
        if (uncertain) continue;
        if (output_sample(stim.sample_at(SAMPLES * c + i), sum) != observed[i]) begin
          good = 0;
          first_bad = i;
          expected_bad = output_sample(stim.sample_at(SAMPLES * c + i), sum);
        end
      end
      if (good) survivors.push_back(hypotheses[h]);
    end
    if (survivors.size() == 0) begin
      fail($sformatf("cycle %0d: no adaptation phase explains the output (sample %0d seen %0d, expected %0d)",
                     c, first_bad, observed[first_bad], expected_bad));
      for (int s = 0; s < SLOTS; s++) if (now[s].in_use && now[s].adapt_en) unknown[s] = 1;
      exact_adapt = 0;
      hypotheses.delete();
      return;
    end
    hypotheses = survivors;
    if (valid) begin
      exact_samples += SAMPLES;
      exact_adapt_cycles++;
    end
    if (hypotheses.size() == 1 && known_phase < 0 && exact_adapt_cycles > 64) known_phase = hypotheses[0].phase;

    foreach (hypotheses[h])
      for (int s = 0; s < SLOTS; s++) begin
        hypotheses[h].older[s].entry = hypotheses[h].newer[s].entry;
        if (!now[s].in_use || !now[s].adapt_en || !past_valid[older_cycle & 3]) continue;
        a = (older_cycle + hypotheses[h].phase) % 12;
        b = a + 12;
        hypotheses[h].newer[s].update(history, step[s],
                                      SAMPLES * older_cycle + a, signed8(int'(residual[8 * a +: 8])),
                                      SAMPLES * older_cycle + b, signed8(int'(residual[8 * b +: 8])));
      end
  endfunction

  // One eq_data word; the caller has already checked eq_valid
  function void check(int c, logic [191:0] eq, bit valid);
    int observed [SAMPLES];
    int difference;
    int echo;
    bit any_unknown = 0;

    past_eq[c & 3] = eq;
    past_valid[c & 3] = valid;
    for (int i = 0; i < SAMPLES; i++) observed[i] = signed8(int'(eq[8 * i +: 8]));

    if (!valid) begin
      if (exact_adapt) check_adaptation(c, observed, 0);
      return;
    end

    if (statistics_on)
      for (int i = 0; i < SAMPLES; i++) begin
        echo = stim.sample_at(SAMPLES * c + i) - stim.clean_at(SAMPLES * c + i);
        difference = observed[i] - stim.clean_at(SAMPLES * c + i);
        echo_power += real'(echo * echo);
        error_power += real'(difference * difference);
        error_count++;
        if (difference > error_peak) error_peak = difference;
        if (-difference > error_peak) error_peak = -difference;
      end

    for (int s = 0; s < SLOTS; s++) begin
      if (unknown[s]) any_unknown = 1;
      if (c > alternative_until[s]) alternative[s].delete();
    end
    if (exact_adapt) check_adaptation(c, observed, 1);
    else if (!any_unknown) check_options(c, observed);
  endfunction
endclass
