# belukha_ec, mode shift (ps, fF)

# Clocks
# Every clock shifts at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rxl_clk$lane -period 10000 [get_ports rxl_clk$lane]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds scan_mode high in shift. Nothing reads it, so the reset pins reach their
# domains through the synchronizers, as in func.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {apb_* scan_*}]

source /opt/signoff/sdc.tcl

# core_clk: north inputs
set core_ports [at_mean_arrival core_clk]
set north_inputs [get_ports {tx_data[*] tx_valid frame_strobe}]
set_input_delay {*}$core_ports -max 400 $north_inputs
set_input_delay {*}$core_ports -min 0 $north_inputs

# core_clk: east outputs
set east_outputs [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$core_ports -max 360 $east_outputs
set_output_delay {*}$core_ports -min 0 $east_outputs

# rxl_clk0..3: lanes
# Each bit is launched on the falling edge and is valid from 320 ps before to 320 ps after the
# rising edge at the pins, so the delays count from the lane clock's own port.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rxl_data${lane}[*] rxl_marker${lane}"]
    set_input_delay -clock rxl_clk$lane -max 583.5 $lane_inputs
    set_input_delay -clock rxl_clk$lane -min 320 $lane_inputs
}

# apb_clk: APB
set apb_ports [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_ports -max 4000 $apb_inputs
set_input_delay {*}$apb_ports -min 0 $apb_inputs
set_output_delay {*}$apb_ports -max 4000 $apb_outputs
set_output_delay {*}$apb_ports -min 0 $apb_outputs

# Scan ports
# Chains 0 to 3 shift on their lane clocks, chain 4 on apb_clk and chains 5 to 19 on core_clk.
for {set chain 0} {$chain < 20} {incr chain} {
    set chain_clock [lindex {rxl_clk0 rxl_clk1 rxl_clk2 rxl_clk3 apb_clk} $chain]
    if {$chain_clock eq ""} {
        set chain_clock core_clk
    }
    set chain_ports [at_mean_arrival $chain_clock]
    set_input_delay {*}$chain_ports -max 2500 [get_ports "scan_in[$chain]"]
    set_input_delay {*}$chain_ports -min 0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$chain_ports -max 2500 [get_ports "scan_out[$chain]"]
    set_output_delay {*}$chain_ports -min 0 [get_ports "scan_out[$chain]"]
}

# Resets
# Both pins are asynchronous. core_rst_n takes core_clk and apb_rst_n takes apb_clk, so that
# their paths are timed. core_rst_n also reaches the synchronizers of apb_clk and the lane
# clocks, and the bound under crossings replaces every check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# Crossings
# Each path between clocks keeps a bound on its data delay, without clock latency, and no hold
# check. No bound exceeds the specification's 900 ps.

# Elastic buffer entries to the core read registers (data, marker and, on a load, the pointer)
set buffer_entries [get_cells {g_lane[*].u_lane.g_entry[*].data* g_lane[*].u_lane.g_entry[*].marker*}]
set read_registers [get_pins {g_lane[*].u_lane.rd_data*/D g_lane[*].u_lane.rd_marker*/D g_lane[*].u_lane.read_ptr*/D}]
# An entry is written at least a cycle before the core reads it, and half a period covers any phase.
set_max_delay 450 -ignore_clock_latency -from $buffer_entries -to $read_registers
# An entry holds for seven lane cycles after the core reads it, so hold cannot fail.
set_false_path -hold -from $buffer_entries -to $read_registers

# Synchronizer first stages
# Paths from a stage's own clock, such as its synchronous reset, keep their checks.
set lane_flags [get_pins {g_lane[*].u_lane.u_aligned_sync.stage1*/D}]
# A lane's aligned flag must settle within one core_clk period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks {rxl_clk*}] -to $lane_flags
# The first stage may take the aligned flag's old or new value.
set_false_path -hold -from [get_clocks {rxl_clk*}] -to $lane_flags
set request_flag [get_pins {u_regfile.u_req_sync.stage1*/D}]
# The APB request must settle within one core_clk period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks apb_clk] -to $request_flag
# The first stage may take the request's old or new value.
set_false_path -hold -from [get_clocks apb_clk] -to $request_flag
set answer_flag [get_pins {u_apb_bridge.u_ack_sync.stage1*/D}]
# The register file's answer gets the longest bound that the specification allows a crossing.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $answer_flag
# The first stage may take the answer's old or new value.
set_false_path -hold -from [get_clocks core_clk] -to $answer_flag

# APB request fields into core_clk
set request_fields [get_cells {u_apb_bridge.req_*}]
# Held from the request to the answer, and read two core_clk edges after the first stage takes req.
set_max_delay 900 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
# The fields do not change while the core can read them.
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# Register file answer into apb_clk
set answer_fields [get_cells {u_regfile.ack_rdata* u_regfile.ack_err*}]
# Held with ack, and read one 8 ns apb_clk period after the bridge's synchronizer passes ack.
set_max_delay 900 -ignore_clock_latency -from $answer_fields -to [get_clocks apb_clk]
# The answer does not change while the bridge can read it.
set_false_path -hold -from $answer_fields -to [get_clocks apb_clk]

# Asynchronous resets
set reset_pins [get_ports {core_rst_n apb_rst_n}]
# A reset edge must reach its synchronizers within the 900 ps of func, although every clock
# shifts at 10 ns here.
set_max_delay 900 -ignore_clock_latency -from $reset_pins
# Both edges pass two synchronizer stages, so there is no hold check.
set_false_path -hold -from $reset_pins
