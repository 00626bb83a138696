# Final layout: database, DEF, netlist and parasitics

read_db $::env(INPUT_DB)
set stage_dir $::env(STAGE_DIR)

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def
set physical {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $physical $stage_dir/belukha_ec.v

# Parasitics, extracted from the DEF as sign-off extracts them (extract_spef)
# The kit has one set of extraction rules, so SS and FF share one extraction. Each corner still
# gets a file of its own, as the hand-off lists them by corner.
source $::env(FLOW_DIR)/timing.tcl
extract_spef $stage_dir/belukha_ec.def $stage_dir/belukha_ec_ss.spef $stage_dir/extract.log
file copy -force $stage_dir/belukha_ec_ss.spef $stage_dir/belukha_ec_ff.spef
