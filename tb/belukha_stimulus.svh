// Transmit symbols, frame strobes and ADC samples of the testbench
class stimulus;
  symbol_history transmit;
  echo_channel   channel;

  tx_mode_t tx_mode;
  int       hold_code;
  int       pattern [$];
  int       periodic_tx [4][SAMPLES];
  int       sparse_pattern [SAMPLES];
  bit       tx_enable;
  int       invalid_percent;

  rx_mode_t rx_mode;
  int       periodic_rx [4][SAMPLES];

  int tx_cycle;
  int rx_cycle;
  int sample_ring [SAMPLE_RING];
  int clean_ring [SAMPLE_RING];
  bit valid_ring [CYCLE_RING];
  bit strobe_ring [CYCLE_RING];
  int next_strobe;
  int frame_min;
  int frame_max;

  // Marker faults: lane, edge and the marker value to send there
  int fault_lane [$];
  int fault_edge [$];
  bit fault_value [$];

  function new();
    transmit = new();
    channel = new();
    tx_mode = TX_RANDOM;
    hold_code = 0;
    tx_enable = 1;
    invalid_percent = 0;
    rx_mode = RX_CHANNEL;
    tx_cycle = 0;
    rx_cycle = 0;
    next_strobe = 20;
    frame_min = FRAME_MIN;
    frame_max = 40;
    foreach (valid_ring[i]) valid_ring[i] = 0;
    foreach (strobe_ring[i]) strobe_ring[i] = 0;
    foreach (sample_ring[i]) sample_ring[i] = 0;
    foreach (clean_ring[i]) clean_ring[i] = 0;
  endfunction

  function int frame_length();
    if ($urandom_range(3, 0) == 0) return frame_min;
    return $urandom_range(frame_max, frame_min);
  endfunction

  // Sparse symbols: a valid cycle never follows another, carries the sparse
  // pattern or its negation, and invalid cycles carry level +3
  function void generate_tx(int t);
    int code;
    bit valid = tx_enable && ($urandom_range(99, 0) >= invalid_percent);
    bit negate = 0;
    if (tx_mode == TX_SPARSE) begin
      valid = tx_enable && !valid_ring[(t - 1) % CYCLE_RING] && $urandom_range(4, 0) < 3;
      negate = $urandom_range(1, 0);
    end
    for (int j = 0; j < SAMPLES; j++) begin
      case (tx_mode)
        TX_HOLD:     code = hold_code;
        TX_PATTERN:  code = pattern[(SAMPLES * t + j) % pattern.size()];
        TX_PERIODIC: code = periodic_tx[t % 4][j];
        TX_SPARSE:   code = !valid ? 3 : negate ? 3 - sparse_pattern[j] : sparse_pattern[j];
        default:     code = $urandom_range(3, 0);
      endcase
      transmit.put(SAMPLES * t + j, code, valid, 0);
    end
    valid_ring[t % CYCLE_RING] = valid;
    strobe_ring[t % CYCLE_RING] = (t == next_strobe);
    if (t == next_strobe) next_strobe = t + frame_length();
  endfunction

  function void generate_rx(int c);
    int value;
    int clean;
    for (int i = 0; i < SAMPLES; i++) begin
      if (rx_mode == RX_PERIODIC) begin
        value = periodic_rx[c % 4][i];
        clean = value;
      end else begin
        channel.sample(transmit, SAMPLES * c + i, value, clean);
      end
      sample_ring[(SAMPLES * c + i) % SAMPLE_RING] = value;
      clean_ring[(SAMPLES * c + i) % SAMPLE_RING] = clean;
    end
  endfunction

  // Symbols run further ahead than samples, which need them
  function void prepare(int cycle);
    while (tx_cycle < cycle + LOOKAHEAD + 12) begin
      tx_cycle++;
      generate_tx(tx_cycle);
    end
    while (rx_cycle < cycle + LOOKAHEAD) begin
      rx_cycle++;
      generate_rx(rx_cycle);
    end
  endfunction

  // First edge that a change of the transmit source reaches
  function int next_tx_edge();
    return tx_cycle + 1;
  endfunction

  // Strobes from edge first on are planned anew, the first of them at edge strobe
  function void replan_strobes(int first, int strobe);
    next_strobe = strobe;
    for (int t = first; t <= tx_cycle; t++) begin
      strobe_ring[t % CYCLE_RING] = (t == next_strobe);
      if (t == next_strobe) next_strobe = t + frame_length();
    end
  endfunction

  function bit strobe_at(int t);
    return strobe_ring[t % CYCLE_RING];
  endfunction

  function bit tx_valid_at(int t);
    return valid_ring[t % CYCLE_RING];
  endfunction

  function logic [47:0] tx_word(int t);
    logic [47:0] word;
    for (int j = 0; j < SAMPLES; j++) word[2 * j +: 2] = 2'(transmit.code_at(SAMPLES * t + j));
    return word;
  endfunction

  function int sample_at(int n);
    return sample_ring[n % SAMPLE_RING];
  endfunction

  function int clean_at(int n);
    return clean_ring[n % SAMPLE_RING];
  endfunction

  function logic [47:0] lane_data(int lane, int lane_edge);
    logic [47:0] word;
    int n = SAMPLES * (lane_edge + LATENCY) + LANE_SAMPLES * lane;
    for (int k = 0; k < LANE_SAMPLES; k++) word[8 * k +: 8] = 8'(sample_at(n + k));
    return word;
  endfunction

  function bit lane_marker(int lane, int lane_edge);
    foreach (fault_lane[i])
      if (fault_lane[i] == lane && fault_edge[i] == lane_edge) return fault_value[i];
    return strobe_at(lane_edge);
  endfunction

  function void set_periodic();
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < SAMPLES; i++) begin
        periodic_tx[q][i] = $urandom_range(3, 0);
        periodic_rx[q][i] = $urandom_range(255, 0) - 128;
      end
  endfunction

  // Symbol 12 + p negates symbol p. Symbols 0 and 11 are at level +-1.
  function void set_sparse();
    for (int p = 0; p < SAMPLES / 2; p++) begin
      sparse_pattern[p] = (p == 0 || p == SAMPLES / 2 - 1) ? $urandom_range(2, 1) : $urandom_range(3, 0);
      sparse_pattern[p + SAMPLES / 2] = 3 - sparse_pattern[p];
    end
  endfunction

  // Locator accumulator of lag l for a window of 2^k cycles of the periodic
  // source, with every slot free
  function longint periodic_acc(int lag, int window_log2);
    longint sum = 0;
    int n;
    int m;
    for (int c = 2000; c < 2004; c++)
      for (int p = 0; p < SAMPLES; p += 6) begin
        n = SAMPLES * c + p;
        m = lag_symbol(n, lag);
        sum += longint'(output_sample(periodic_rx[c % 4][p], 0)) * level(periodic_tx[(m / SAMPLES) % 4][m % SAMPLES]);
      end
    return sum << (window_log2 - 2);
  endfunction
endclass
