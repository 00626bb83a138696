// Reference model of belukha_ec at its ports, and the echo channel for stimulus
package belukha_model;

  // Block sizes
  localparam int SAMPLES         = 24;
  localparam int LANES           = 4;
  localparam int LANE_SAMPLES    = 6;
  localparam int SLOTS           = 4;
  localparam int TAPS            = 3;
  localparam int LEVELS          = 4;
  localparam int ENTRIES         = TAPS * LEVELS;
  localparam int ENTRY_FRAC      = 12;
  localparam int ENTRY_MIN       = -(1 << 20);
  localparam int ENTRY_MAX       = (1 << 20) - 1;

  // Timeline and latency
  localparam int HIST_OFFSET     = 8;
  localparam int LAG_COUNT       = 12288;
  localparam int DELAY_MIN       = 1;
  localparam int DELAY_MAX       = 12284;
  localparam int LATENCY         = 8;
  localparam int REFILL_CYCLES   = 16;
  localparam int FRAME_MIN       = 16;

  // Adaptation: a word at an even edge n updates at n + 2 from samples
  // j and j + 12, j = (n / 2) mod 12
  localparam int ADAPT_DELAY     = 2;
  localparam int ADAPT_PAIRS     = 12;
  localparam int STEP_DELAY      = 2;

  // Minimum reset lengths
  localparam int CORE_RESET_MIN  = 48;
  localparam int APB_RESET_MIN   = 4;

  // Register map
  localparam int REG_ID          = 'h0000;
  localparam int REG_CTRL        = 'h0004;
  localparam int REG_STATUS      = 'h0008;
  localparam int REG_SCAN_CFG    = 'h000C;
  localparam int REG_SCAN_RANGE  = 'h0010;
  localparam int REG_SEARCH_CFG  = 'h0014;
  localparam int REG_STEP        = 'h0020;
  localparam int REG_SLOT_CFG    = 'h0040;
  localparam int REG_SLOT_DELAY  = 'h0044;
  localparam int REG_SLOT_STAT   = 'h0048;
  localparam int REG_TABLE       = 'h0100;
  localparam int REG_PROFILE     = 'h8000;
  localparam int ID_VALUE        = 'hBEC000;

  localparam int STEP_RESET [LEVELS] = '{2, 4, 41, 205};

  // Field positions
  localparam int CTRL_SCAN_START   = 0;
  localparam int CTRL_SEARCH_EN    = 1;
  localparam int CTRL_ERROR_CLEAR  = 2;
  localparam int STATUS_SCAN_BUSY  = 0;
  localparam int STATUS_PROF_CLEAR = 2;
  localparam int STATUS_ALIGNED    = 3;
  localparam int CFG_IN_USE        = 0;
  localparam int CFG_ADAPT_EN      = 1;
  localparam int CFG_TRACK_EN      = 2;

  // Arithmetic
  function automatic int level(int code);
    return 2 * code - 3;
  endfunction

  function automatic int sat8(longint value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return int'(value);
  endfunction

  function automatic int sat21(longint value);
    if (value > ENTRY_MAX) return ENTRY_MAX;
    if (value < ENTRY_MIN) return ENTRY_MIN;
    return int'(value);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int clamp_delay(int delay);
    return clamp(delay, DELAY_MIN, DELAY_MAX);
  endfunction

  function automatic int signed8(int value);
    return ((value & 'h80) != 0) ? (value & 'hFF) - 256 : value & 'hFF;
  endfunction

  function automatic int signed21(int value);
    return ((value & 'h100000) != 0) ? (value & 'h1FFFFF) - (1 << 21) : value & 'h1FFFFF;
  endfunction

  // Symbol index of the tap of sample n at lag l
  function automatic int lag_symbol(int n, int lag);
    return n - SAMPLES * HIST_OFFSET - lag;
  endfunction

  function automatic int log_magnitude(longint acc);
    longint magnitude;
    int e;
    int m;
    magnitude = (acc < 0) ? -acc : acc;
    if (magnitude == 0) return 0;
    e = 62;
    while (((magnitude >> e) & 1) == 0) e--;
    m = int'(((magnitude << 3) >> e) & 7);
    return ((e + 1) << 3) | m;
  endfunction

  function automatic int windows_of(int lags);
    return LAG_COUNT / lags;
  endfunction

  // Scanned lag range of a scan, with the pairing of half-word windows
  function automatic void scan_lags(input int lags, input int first_window, input int last_window,
                                    output int first_lag, output int last_lag);
    int first;
    int last;
    first = first_window;
    last = (last_window < first_window) ? first_window : last_window;
    if (lags % 16 != 0) begin
      first = first & ~1;
      last = last | 1;
    end
    first_lag = first * lags;
    last_lag = (last + 1) * lags - 1;
  endfunction

  // Symbol history on the lag timeline
  class symbol_history;
    localparam int SIZE = 1 << 15;

    byte unsigned code [SIZE];
    bit           valid [SIZE];
    bit           uncertain [SIZE];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < SIZE; i++) begin
        code[i] = 0;
        valid[i] = 0;
        uncertain[i] = 0;
      end
    endfunction

    function void put(int index, int symbol_code, bit symbol_valid, bit symbol_uncertain);
      code[index & (SIZE - 1)] = byte'(symbol_code);
      valid[index & (SIZE - 1)] = symbol_valid;
      uncertain[index & (SIZE - 1)] = symbol_uncertain;
    endfunction

    function int code_at(int index);
      return code[index & (SIZE - 1)];
    endfunction

    function bit valid_at(int index);
      return valid[index & (SIZE - 1)];
    endfunction

    function bit uncertain_at(int index);
      return uncertain[index & (SIZE - 1)];
    endfunction

    // Product of a residual with the level of a symbol, zero when invalid
    function int correlate(int residual, int index);
      if (!valid[index & (SIZE - 1)]) return 0;
      return residual * level(code[index & (SIZE - 1)]);
    endfunction
  endclass

  // One canceller slot: delay, tables and its arithmetic
  class slot_model;
    bit in_use;
    bit adapt_en;
    bit track_en;
    int step_sel;
    int track_log2;
    int track_thr;
    int delay;
    int entry [TAPS][LEVELS];

    function new();
      reset();
    endfunction

    function void reset();
      in_use = 0;
      adapt_en = 0;
      track_en = 0;
      step_sel = 0;
      track_log2 = 0;
      track_thr = 0;
      delay = DELAY_MIN;
      clear_tables();
    endfunction

    function void clear_tables();
      for (int t = 0; t < TAPS; t++)
        for (int v = 0; v < LEVELS; v++)
          entry[t][v] = 0;
    endfunction

    function slot_model copy();
      slot_model other = new();
      other.in_use = in_use;
      other.adapt_en = adapt_en;
      other.track_en = track_en;
      other.step_sel = step_sel;
      other.track_log2 = track_log2;
      other.track_thr = track_thr;
      other.delay = delay;
      other.entry = entry;
      return other;
    endfunction

    function bit same_as(slot_model other);
      return in_use == other.in_use && delay == other.delay && entry == other.entry;
    endfunction

    // Estimate of sample n; uncertain is set when a symbol's validity is not known
    function int estimate(symbol_history history, int n, ref bit uncertain);
      longint sum = 0;
      int index;
      if (!in_use) return 0;
      for (int t = 0; t < TAPS; t++) begin
        index = lag_symbol(n, delay + t);
        if (history.uncertain_at(index)) uncertain = 1;
        if (history.valid_at(index)) sum += entry[t][history.code_at(index)];
      end
      return int'(sum >>> ENTRY_FRAC);
    endfunction

    // True when the update from samples a and b is skipped whole
    function bit update_skipped(symbol_history history, int n_a, int n_b);
      int shared = 0;
      int index_a;
      int index_b;
      for (int t = 0; t < TAPS; t++) begin
        index_a = lag_symbol(n_a, delay + t);
        index_b = lag_symbol(n_b, delay + t);
        if (!history.valid_at(index_a) || !history.valid_at(index_b)) return 1;
        if (history.code_at(index_a) == history.code_at(index_b)) shared++;
      end
      return shared >= 2;
    endfunction

    // LMS update from residuals r_a and r_b of samples n_a and n_b. An entry
    // that both samples select takes the mean of the two products.
    function void update(symbol_history history, int step, int n_a, int r_a, int n_b, int r_b);
      int code_a;
      int code_b;
      longint delta;
      if (update_skipped(history, n_a, n_b)) return;
      for (int t = 0; t < TAPS; t++) begin
        code_a = history.code_at(lag_symbol(n_a, delay + t));
        code_b = history.code_at(lag_symbol(n_b, delay + t));
        for (int v = 0; v < LEVELS; v++) begin
          if (code_a == v && code_b == v) delta = (longint'(step) * (r_a + r_b)) >>> 1;
          else if (code_a == v) delta = longint'(step) * r_a;
          else if (code_b == v) delta = longint'(step) * r_b;
          else delta = 0;
          entry[t][v] = sat21(longint'(entry[t][v]) + delta);
        end
      end
    endfunction

    // Tracking move by one symbol; each table keeps its lag
    function bit move(int direction);
      int next = delay + direction;
      if (next < DELAY_MIN || next > DELAY_MAX) return 0;
      if (direction < 0) begin
        entry[2] = entry[1];
        entry[1] = entry[0];
        for (int v = 0; v < LEVELS; v++) entry[0][v] = 0;
      end else begin
        entry[0] = entry[1];
        entry[1] = entry[2];
        for (int v = 0; v < LEVELS; v++) entry[2][v] = 0;
      end
      delay = next;
      return 1;
    endfunction
  endclass

  // Position a of the update from the word at edge n after the core reset's
  // release; -1 for a word that no update uses
  function automatic int update_position(int n);
    if (n <= 0 || n % 2 != 0) return -1;
    return (n / 2) % ADAPT_PAIRS;
  endfunction

  // Output row: sample minus the four estimates, saturated to -127..127.
  // Unlike the ADC samples of sat8, the row never sends -128.
  localparam int OUTPUT_MIN = -127;
  localparam int OUTPUT_MAX = 127;

  function automatic int output_sample(int sample, int estimate_sum);
    return clamp(sample - estimate_sum, OUTPUT_MIN, OUTPUT_MAX);
  endfunction

  // Peak search over the scanned profile, one pass per free slot in slot order
  function automatic void peak_search(input int profile [], input int first_lag, input int last_lag,
                                      input int window_log2, input int threshold, input int separation,
                                      input bit in_use [SLOTS], input int delay [SLOTS],
                                      output bit loaded [SLOTS], output int load_delay [SLOTS]);
    int taken [$];
    int centre [$];
    int best;
    int best_bin;
    bit clear;
    int limit = threshold + 8 * window_log2;
    for (int s = 0; s < SLOTS; s++) begin
      loaded[s] = 0;
      load_delay[s] = delay[s];
      if (in_use[s]) centre.push_back(delay[s] + 1);
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (in_use[s]) continue;
      best = -1;
      best_bin = -1;
      for (int b = first_lag; b <= last_lag; b++) begin
        if (profile[b] < limit || profile[b] <= best) continue;
        clear = 1;
        foreach (taken[i]) if (b - taken[i] <= separation && taken[i] - b <= separation) clear = 0;
        foreach (centre[i]) if (b - centre[i] <= separation && centre[i] - b <= separation) clear = 0;
        if (!clear) continue;
        best = profile[b];
        best_bin = b;
      end
      if (best_bin < 0) break;
      loaded[s] = 1;
      load_delay[s] = clamp_delay(best_bin - 1);
      taken.push_back(best_bin);
      centre.push_back(load_delay[s] + 1);
    end
  endfunction

  // Register map: reset values, strobes, clamps and read masks
  class register_model;
    int lags;
    int value [int];
    bit locator_busy;

    function new(int lag_count);
      lags = lag_count;
      reset();
    endfunction

    function void reset();
      locator_busy = 0;
      value.delete();
      value[REG_ID] = (ID_VALUE << 8) | lags;
      value[REG_CTRL] = 0;
      value[REG_SCAN_CFG] = 6;
      value[REG_SCAN_RANGE] = 0;
      value[REG_SEARCH_CFG] = 8;
      for (int m = 0; m < LEVELS; m++) value[REG_STEP + 4 * m] = STEP_RESET[m];
      for (int n = 0; n < SLOTS; n++) begin
        value[REG_SLOT_CFG + 16 * n] = 0;
        value[REG_SLOT_DELAY + 16 * n] = DELAY_MIN;
        for (int e = 0; e < ENTRIES; e++) value[REG_TABLE + 64 * n + 4 * e] = 0;
      end
    endfunction

    function bit is_profile(int addr);
      return addr >= REG_PROFILE && addr < REG_PROFILE + LAG_COUNT;
    endfunction

    function bit is_slot_stat(int addr);
      return addr >= REG_SLOT_CFG && addr < REG_SLOT_CFG + 16 * SLOTS && (addr & 'hF) == 'h8;
    endfunction

    function bit is_table(int addr);
      return addr >= REG_TABLE && addr < REG_TABLE + 64 * SLOTS && (addr & 'h30) != 'h30;
    endfunction

    function bit is_slot_delay(int addr);
      return addr >= REG_SLOT_CFG && addr < REG_SLOT_CFG + 16 * SLOTS && (addr & 'hF) == 'h4;
    endfunction

    // Scan and search settings that a running scan or search holds
    function bit is_locator_setting(int addr);
      return addr == REG_SCAN_CFG || addr == REG_SCAN_RANGE || addr == REG_SEARCH_CFG;
    endfunction

    // A delay or table write whose strobes miss its field does nothing there
    function bit reaches_field(int addr, int strb);
      if (is_table(addr)) return (strb & 'h7) != 0;
      if (is_slot_delay(addr)) return (strb & 'h3) != 0;
      return strb != 0;
    endfunction

    function bit mapped(int addr);
      if ((addr & 3) != 0) return 0;
      return value.exists(addr) || addr == REG_STATUS || is_slot_stat(addr) || is_profile(addr);
    endfunction

    function bit writable(int addr);
      return mapped(addr) && addr != REG_ID && addr != REG_STATUS && !is_slot_stat(addr) && !is_profile(addr);
    endfunction

    // Bits that read back as written
    function int read_mask(int addr);
      if (addr == REG_CTRL) return 1 << CTRL_SEARCH_EN;
      if (addr == REG_SCAN_CFG) return 'h1F;
      if (addr == REG_SCAN_RANGE) return 'h03FF03FF;
      if (addr == REG_SEARCH_CFG) return 'h00FF3FFF;
      if (addr >= REG_STEP && addr < REG_STEP + 16) return 'h3FFF;
      if (addr >= REG_SLOT_CFG && addr < REG_SLOT_CFG + 64 && (addr & 'hF) == 0) return 'hFFFF0F37;
      if (addr >= REG_SLOT_CFG && addr < REG_SLOT_CFG + 64 && (addr & 'hF) == 4) return 'h3FFF;
      return -1;
    endfunction

    // Merge a write into a stored value: strobes first, then clamps
    function int merged(int addr, int wdata, int strb);
      int stored = value[addr];
      int result = 0;
      int first;
      int last;
      for (int b = 0; b < 4; b++)
        result |= (((strb >> b) & 1) != 0 ? wdata : stored) & ('hFF << (8 * b));
      if (is_table(addr)) return signed21(result);
      result &= read_mask(addr);
      if (addr == REG_SCAN_CFG) result = clamp(result, 6, 16);
      if (addr == REG_SCAN_RANGE) begin
        first = clamp(result & 'h3FF, 0, windows_of(lags) - 1);
        last = clamp((result >> 16) & 'h3FF, 0, windows_of(lags) - 1);
        result = (last << 16) | first;
      end
      if (addr >= REG_SLOT_CFG && addr < REG_SLOT_CFG + 64 && (addr & 'hF) == 4)
        result = clamp_delay(result);
      return result;
    endfunction

    // Returns 1 when the write ends with slverr
    function bit write(int addr, int wdata, int strb);
      if (!writable(addr)) return 1;
      if (locator_busy && is_locator_setting(addr)) return 0;
      value[addr] = merged(addr, wdata, strb);
      return 0;
    endfunction

    function int expected(int addr);
      return value[addr];
    endfunction
  endclass

  // Echo channel: far-end PAM4, echoes of our own symbols through a 3-tap
  // response with compressed levels, and noise
  class echo_channel;
    localparam int MAX_ECHOES = 8;

    int  echo_count;
    int  echo_delay [MAX_ECHOES];
    real echo_tap [MAX_ECHOES][TAPS];
    real compressed [LEVELS];
    real far_amplitude;
    real far_isi;
    real noise_sigma;
    real offset;
    int  far_previous;

    function new();
      echo_count = 0;
      compressed = '{-2.55, -0.93, 0.98, 2.7};
      far_amplitude = 0.0;
      far_isi = 0.25;
      noise_sigma = 0.0;
      offset = 0.0;
      far_previous = 0;
    endfunction

    function void clear_echoes();
      echo_count = 0;
    endfunction

    // Echo centred on lag delay + 1, with gain at the centre tap
    function void add_echo(int delay, real gain, real early, real late);
      echo_delay[echo_count] = delay;
      echo_tap[echo_count][0] = gain * early;
      echo_tap[echo_count][1] = gain;
      echo_tap[echo_count][2] = gain * late;
      echo_count++;
    endfunction

    function real uniform();
      return real'($urandom) / 4294967296.0 - 0.5;
    endfunction

    // Sum of four uniforms: unit variance, bounded at 3.5 sigma
    function real gaussian();
      return (uniform() + uniform() + uniform() + uniform()) * 1.7320508;
    endfunction

    function real echo_value(symbol_history transmit, int n);
      real sum = 0.0;
      int index;
      for (int e = 0; e < echo_count; e++)
        for (int t = 0; t < TAPS; t++) begin
          index = lag_symbol(n, echo_delay[e] + t);
          if (transmit.valid_at(index))
            sum += echo_tap[e][t] * compressed[transmit.code_at(index)];
        end
      return sum;
    endfunction

    // One ADC sample and its echo-free part
    function void sample(symbol_history transmit, int n, output int value, output int clean);
      int far_code = $urandom_range(3, 0);
      real far_end = far_amplitude * (level(far_code) + far_isi * level(far_previous));
      real background = far_end + noise_sigma * gaussian() + offset;
      far_previous = far_code;
      clean = sat8(longint'($floor(background + 0.5)));
      value = sat8(longint'($floor(background + echo_value(transmit, n) + 0.5)));
    endfunction
  endclass

endpackage
