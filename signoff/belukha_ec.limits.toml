# Belukha-EC: the specification's limits for the flat block belukha_ec.
# Times in ns. Corners are the kit's SS (0.63 V, 100 C), TT and FF.

kind = "block"
kit = "asap7"
cells = 50000                  # planned size; sign-off allows 1.5 times it after synthesis

[limits]
ir_drop_pct = 3                # static drop per rail, 6 mW assumed per SRAM
derate_percent = 5             # on-chip variation, early and late

[timing]
max_delay_ns = 0.9             # longest bound on a clock-domain crossing or an asynchronous input

# Clocks. core_clk and the four lane clocks are 26.5625 GBd / 24.
[[timing.clock]]
name = ["core_clk", "rxl_clk0", "rxl_clk1", "rxl_clk2", "rxl_clk3"]
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# West: ADC lanes, source-synchronous on their own forwarded clocks.
# Each bit is valid from 320 ps before to 320 ps after its lane clock's rising edge at the pins.
[[timing.port]]
name = ["rxl_data*", "rxl_marker*"]
modes = ["func", "shift"]
input_ns = [0.320, 0.5835]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# North: transmit symbol tap and frame strobe on core_clk.
[[timing.port]]
name = ["tx_*", "frame_strobe"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East: cleaned samples to the abutting equalizer on core_clk.
[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# South: APB4 on apb_clk.
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan ports in shift mode, at 100 MHz.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Drivers and loads of every other port, clocks and resets included.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"               # M8 and M9 carry the top's grid
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

# Throughput: 24 samples every core cycle.
[[goal]]
figure = "bench_samples_per_cycle"
min = 24

# Latency from the lane pins to the east output register.
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# The same latency after every reset and at every lane phase.
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: the frozen netlist at 54% starting utilization, 1.6:1, with a 2.16 um
# margin, gives a die of 43,802 um2. The outline is fixed from here on.
[[goal]]
figure = "die_area_um2"
min = 43700
max = 43900
