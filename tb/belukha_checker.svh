// Output checker of the testbench and its adaptation guesses

typedef enum int {EVENT_STEP, EVENT_TABLE, EVENT_DELAY} event_kind_t;

// APB write that reaches adapting slots in a cycle that is not known: a new
// step for some slots, one table entry, or a slot's delay
class adapt_event;
  event_kind_t kind;
  bit changes [SLOTS];
  int new_step [SLOTS];
  int slot;
  int tap;
  int level;
  int wdata;
  int strb;
  int new_delay;
  int from_cycle;
  int until_cycle;
endclass

// One guess of the update phase, of the cycle in which a pending write
// landed and of the cycles of tracking moves. earlier holds the tables of
// three edges back for partial-strobe table writes.
class adapt_hypothesis;
  int        phase;
  bit        landed;
  bit        land_now;
  int        base_age;
  int        step [SLOTS];
  int        earlier [SLOTS][TAPS][LEVELS];
  int        zero_from [SLOTS];
  int        zero_until [SLOTS];
  int        drop_until [SLOTS];
  int        moves [SLOTS];
  int        net_shorter [SLOTS];
  int        move_now [SLOTS];
  int        last_move [SLOTS];
  bit        refill_drop;
  bit        drop_at_move;
  int        move_drop;
  slot_model older [SLOTS];
  slot_model newer [SLOTS];

  function new(int guess, slot_model state [SLOTS], int steps [SLOTS]);
    phase = guess;
    landed = 1;
    land_now = 0;
    base_age = 2;
    refill_drop = 0;
    step = steps;
    drop_at_move = 0;
    move_drop = 4;
    for (int s = 0; s < SLOTS; s++) begin
      older[s] = state[s].copy();
      newer[s] = state[s].copy();
      earlier[s] = state[s].entry;
      zero_from[s] = 0;
      zero_until[s] = -1;
      drop_until[s] = -1;
      moves[s] = 0;
      net_shorter[s] = 0;
      move_now[s] = 0;
      last_move[s] = -NEVER;
    end
  endfunction

  function adapt_hypothesis copy();
    adapt_hypothesis other = new(phase, newer, step);
    other.landed = landed;
    other.land_now = land_now;
    other.base_age = base_age;
    other.earlier = earlier;
    other.zero_from = zero_from;
    other.zero_until = zero_until;
    other.drop_until = drop_until;
    other.moves = moves;
    other.net_shorter = net_shorter;
    other.move_now = move_now;
    other.last_move = last_move;
    other.refill_drop = refill_drop;
    other.drop_at_move = drop_at_move;
    other.move_drop = move_drop;
    for (int s = 0; s < SLOTS; s++) other.older[s] = older[s].copy();
    return other;
  endfunction

  function bit same_as(adapt_hypothesis other);
    if (phase != other.phase || landed != other.landed || step != other.step || earlier != other.earlier) return 0;
    if (zero_from != other.zero_from || zero_until != other.zero_until || drop_until != other.drop_until) return 0;
    if (moves != other.moves || net_shorter != other.net_shorter) return 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (older[s].entry != other.older[s].entry || newer[s].entry != other.newer[s].entry) return 0;
      if (older[s].delay != other.older[s].delay || newer[s].delay != other.newer[s].delay) return 0;
    end
    return 1;
  endfunction

  // Estimate of slot s for the eq_data word of check cycle c
  function int estimate(int s, int c, symbol_history history, int n, ref bit uncertain);
    if (c >= zero_from[s] && c <= zero_until[s]) return 0;
    return older[s].estimate(history, n, uncertain);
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
  adapt_event      pending;
  string           last_event;
  int              watch_direction [SLOTS];
  logic [191:0]    past_eq [4];
  bit              past_valid [4];

  // Edge n = 1 of the specification's numbering after the last release
  int release_edge;
  bit release_near_edge;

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
    pending = null;
    last_event = "";
    foreach (watch_direction[n]) watch_direction[n] = 0;
    known_phase = -1;
    release_edge = NEVER;
    release_near_edge = 0;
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

  // Exact adaptation from a cycle at which no slot has updated yet. The
  // phase is the bench edge of n = 0, modulo 24.
  function void start_exact_adaptation();
    hypotheses.delete();
    pending = null;
    foreach (watch_direction[n]) watch_direction[n] = 0;
    if (known_phase >= 0) begin
      adapt_hypothesis h = new(known_phase, now, step);
      hypotheses.push_back(h);
    end else begin
      for (int p = 0; p < 2 * ADAPT_PAIRS; p++) begin
        adapt_hypothesis h = new(p, now, step);
        hypotheses.push_back(h);
      end
    end
    exact_adapt = 1;
  endfunction

  // Index of a surviving guess whose tables are the ones read back, or -1
  function int matching_hypothesis(int entries [SLOTS][TAPS][LEVELS]);
    bit same;
    foreach (hypotheses[h]) begin
      same = 1;
      for (int s = 0; s < SLOTS; s++) if (hypotheses[h].newer[s].entry != entries[s]) same = 0;
      if (same) return h;
    end
    return -1;
  endfunction

  function void stop_exact_adaptation(int chosen = 0);
    if (exact_adapt && hypotheses.size() > chosen)
      for (int s = 0; s < SLOTS; s++) now[s] = hypotheses[chosen].newer[s].copy();
    exact_adapt = 0;
    hypotheses.delete();
    pending = null;
  endfunction

  function int phases_left();
    int phases [$];
    foreach (hypotheses[h]) if (!(hypotheses[h].phase inside {phases})) phases.push_back(hypotheses[h].phase);
    return phases.size();
  endfunction

  // A write that reaches the adapting slots somewhere from now until
  // close_event; every guess splits over the cycles in between
  function void open_event(adapt_event write_event, int cycle);
    case (write_event.kind)
      EVENT_STEP:  last_event = $sformatf("step write from cycle %0d", cycle);
      EVENT_TABLE: last_event = $sformatf("slot %0d table write from cycle %0d", write_event.slot, cycle);
      default:     last_event = $sformatf("slot %0d delay write of %0d from cycle %0d", write_event.slot, write_event.new_delay, cycle);
    endcase
    write_event.from_cycle = cycle;
    write_event.until_cycle = NEVER;
    pending = write_event;
    foreach (hypotheses[h]) begin
      hypotheses[h].landed = 0;
      hypotheses[h].refill_drop = 0;
    end
  endfunction

  // A step reaches the products two cycles after its write and the update
  // one edge later; table and delay writes land at their own edge
  function void close_event(int cycle);
    if (pending == null) return;
    pending.until_cycle = cycle + CHANGE_MARGIN + (pending.kind == EVENT_STEP ? STEP_DELAY + 1 : 0);
  endfunction

  // A tracking move of slot s may come in any cycle from now on
  function void watch_moves(int s, int direction);
    last_event = $sformatf("slot %0d tracking move by %0d", s, direction);
    watch_direction[s] = direction;
  endfunction

  function bit watching();
    foreach (watch_direction[n]) if (watch_direction[n] != 0) return 1;
    return 0;
  endfunction

  // The moves of slot s that APB has read back; guesses with others end
  function void confirm_moves(int s, int count);
    adapt_hypothesis kept [$];
    watch_direction[s] = 0;
    foreach (hypotheses[h]) if (hypotheses[h].moves[s] == count) kept.push_back(hypotheses[h]);
    if (kept.size() == 0) fail($sformatf("no adaptation guess has slot %0d moved %0d times", s, count));
    else hypotheses = kept;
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

  // The first time one phase is left, it must follow the specification's
  // numbering of the edges after the core reset's release. Edge n = 1 is
  // taken as the first edge after core_rst_n rises, or as the first edge
  // after the two-stage synchronizer releases (two edges later), each with
  // one more edge for a late resolution.
  function void note_phase();
    int first_edge;
    int offset;
    if (known_phase >= 0 || exact_adapt_cycles <= 64 || phases_left() != 1) return;
    known_phase = hypotheses[0].phase;
    if (release_edge == NEVER) return;
    first_edge = known_phase + 1;
    offset = ((first_edge - release_edge) % (2 * ADAPT_PAIRS) + 2 * ADAPT_PAIRS + 12) % (2 * ADAPT_PAIRS) - 12;
    $display("adaptation: edge n = 1 is edge %0d after core_rst_n rose", offset + 1);
    if (!(offset inside {[0:3]}) && !(release_near_edge && offset == -1))
      fail($sformatf("adaptation numbers its edges from edge %0d + 24m, %0d edges from the first edge after the core reset's release (%0d)",
                     first_edge, offset, release_edge));
  endfunction

  // T(c) from T(c-1) and the word of edge c-2, then a write or a move that
  // lands now. A move drops the updates of the next four edges, a delay
  // write those of the next 19, and a refill zeroes the estimates registered in the next 16
  // edges (7 for the refill after 41 net moves to shorter delays), which
  // reach eq_data one edge later.
  function void advance(adapt_hypothesis h, int c, logic [191:0] residual, bit word_valid);
    int prior [SLOTS][TAPS][LEVELS];
    int word = c - ADAPT_DELAY;
    int a = update_position(((word - h.phase) % 24 + 24) % 24 + 24);
    int base;
    int merged;
    int direction;

    for (int s = 0; s < SLOTS; s++) prior[s] = h.older[s].entry;
    if (h.land_now && pending.kind == EVENT_STEP)
      for (int s = 0; s < SLOTS; s++) if (pending.changes[s]) h.step[s] = pending.new_step[s];

    for (int s = 0; s < SLOTS; s++) begin
      h.older[s].entry = h.newer[s].entry;
      h.older[s].delay = h.newer[s].delay;
      if (!now[s].in_use || !now[s].adapt_en || !word_valid || a < 0 || c <= h.drop_until[s]) continue;
      if (h.move_now[s] != 0 && h.drop_at_move) continue;
      h.newer[s].update(history, h.step[s],
                        SAMPLES * word + a, signed8(int'(residual[8 * a +: 8])),
                        SAMPLES * word + a + 12, signed8(int'(residual[8 * (a + 12) +: 8])));
    end

    if (h.land_now && pending.kind == EVENT_TABLE) begin
      base = (h.base_age == 3) ? h.earlier[pending.slot][pending.tap][pending.level]
                               : prior[pending.slot][pending.tap][pending.level];
      merged = 0;
      for (int b = 0; b < 4; b++)
        merged |= (((pending.strb >> b) & 1) != 0 ? pending.wdata : base) & ('hFF << (8 * b));
      h.newer[pending.slot].entry[pending.tap][pending.level] = signed21(merged);
    end
    if (h.land_now && pending.kind == EVENT_DELAY) begin
      h.refill_drop = dropped_by_refill(h, pending.slot, c);
      h.newer[pending.slot].delay = pending.new_delay;
      h.drop_until[pending.slot] = c + REFILL_CYCLES + 3;
      h.zero_from[pending.slot] = c + 2;
      h.zero_until[pending.slot] = c + REFILL_CYCLES + 1;
      h.net_shorter[pending.slot] = 0;
    end

    for (int s = 0; s < SLOTS; s++) begin
      direction = h.move_now[s];
      if (direction == 0) continue;
      h.move_now[s] = 0;
      if (!h.newer[s].move(direction)) continue;
      h.moves[s]++;
      h.last_move[s] = c;
      h.drop_until[s] = c + h.move_drop;
      h.net_shorter[s] += (direction < 0) ? 1 : -1;
      if (h.net_shorter[s] == 41) begin
        h.net_shorter[s] = 0;
        h.zero_from[s] = c + 2;
        h.zero_until[s] = c + 8;
      end
    end

    h.earlier = prior;
    if (h.land_now) h.landed = 1;
    h.land_now = 0;
  endfunction

  // True when the word of edge c, which a delay write landing at c drops,
  // would have changed the tables of slot s
  function bit dropped_by_refill(adapt_hypothesis h, int s, int c);
    int a = update_position(((c - h.phase) % 24 + 24) % 24 + 24);
    logic [191:0] word = past_eq[c & 3];
    if (a < 0 || !past_valid[c & 3] || !now[s].in_use || !now[s].adapt_en || c + ADAPT_DELAY <= h.drop_until[s]) return 0;
    if (word[8 * a +: 8] == 0 && word[8 * (a + 12) +: 8] == 0) return 0;
    return !h.newer[s].update_skipped(history, SAMPLES * c + a, SAMPLES * c + a + 12);
  endfunction

  // True when every guess has the last delay write land at the edge of a
  // word that would have changed the tables
  function bit refill_dropped_update();
    if (pending != null || hypotheses.size() == 0) return 0;
    foreach (hypotheses[h]) if (!hypotheses[h].refill_drop) return 0;
    return 1;
  endfunction

  // Guesses that move a watched slot now, with and without the update of
  // that edge, and dropping the updates of the next three or four edges.
  // A window of at least 64 words follows every move, so no guess moves a
  // slot twice within 128 cycles.
  function void split_on_moves(int c);
    adapt_hypothesis added [$];
    adapt_hypothesis other;
    for (int s = 0; s < SLOTS; s++) begin
      if (watch_direction[s] == 0) continue;
      foreach (hypotheses[h]) begin
        if (c < hypotheses[h].last_move[s] + 128) continue;
        for (int variant = 0; variant < 4; variant++) begin
          other = hypotheses[h].copy();
          other.move_now[s] = watch_direction[s];
          other.drop_at_move = variant[0];
          other.move_drop = variant[1] ? 3 : 4;
          added.push_back(other);
        end
      end
    end
    foreach (added[i]) hypotheses.push_back(added[i]);
  endfunction

  // Every guess that has not seen the pending write yet also lands it now
  function void split_on_event(int c);
    adapt_hypothesis added [$];
    adapt_hypothesis kept [$];
    adapt_hypothesis other;
    if (pending == null || c < pending.from_cycle) return;
    if (c > pending.until_cycle) begin
      foreach (hypotheses[h]) if (hypotheses[h].landed) kept.push_back(hypotheses[h]);
      if (kept.size() == 0)
        fail($sformatf("cycle %0d: the write of cycle %0d explains the output at no cycle up to %0d",
                       c, pending.from_cycle, pending.until_cycle));
      else hypotheses = kept;
      pending = null;
      return;
    end
    foreach (hypotheses[h]) begin
      if (hypotheses[h].landed) continue;
      other = hypotheses[h].copy();
      other.land_now = 1;
      added.push_back(other);
      if (pending.kind == EVENT_TABLE && (pending.strb & 7) != 7) begin
        other = hypotheses[h].copy();
        other.land_now = 1;
        other.base_age = 3;
        added.push_back(other);
      end
    end
    foreach (added[i]) hypotheses.push_back(added[i]);
  endfunction

  function void merge_duplicates();
    adapt_hypothesis kept [$];
    bit duplicate;
    foreach (hypotheses[h]) begin
      duplicate = 0;
      foreach (kept[k]) if (kept[k].same_as(hypotheses[h])) duplicate = 1;
      if (!duplicate) kept.push_back(hypotheses[h]);
    end
    hypotheses = kept;
  endfunction

  // Predicts with T(c-2), then forms T(c) from T(c-1) and the word of c-2
  function void check_adaptation(int c, int observed [SAMPLES], bit valid);
    adapt_hypothesis survivors [$];
    bit uncertain;
    bit good;
    int sum;
    int first_bad;
    int expected_bad;
    int word = c - ADAPT_DELAY;

    foreach (hypotheses[h]) begin
      good = 1;
      for (int i = 0; i < SAMPLES && good && valid; i++) begin
        uncertain = 0;
        sum = 0;
        for (int s = 0; s < SLOTS; s++) sum += hypotheses[h].estimate(s, c, history, SAMPLES * c + i, uncertain);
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
      fail($sformatf("cycle %0d: no adaptation guess explains the output (sample %0d seen %0d, expected %0d), last event %s",
                     c, first_bad, observed[first_bad], expected_bad, last_event == "" ? "none" : last_event));
      for (int s = 0; s < SLOTS; s++) if (now[s].in_use && now[s].adapt_en) unknown[s] = 1;
      exact_adapt = 0;
      hypotheses.delete();
      pending = null;
      return;
    end
    hypotheses = survivors;
    if (valid) begin
      exact_samples += SAMPLES;
      exact_adapt_cycles++;
    end
    note_phase();

    split_on_event(c);
    split_on_moves(c);
    foreach (hypotheses[h]) advance(hypotheses[h], c, past_eq[word & 3], past_valid[word & 3]);
    foreach (hypotheses[h]) hypotheses[h].drop_at_move = 0;
    if (pending != null || watching() || hypotheses.size() > 2 * ADAPT_PAIRS) merge_duplicates();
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
