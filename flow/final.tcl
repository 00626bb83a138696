# Final layout: database, DEF, netlist and parasitics

read_db $::env(INPUT_DB)
set stage_dir $::env(STAGE_DIR)

write_db $stage_dir/belukha_ec.odb
write_def $stage_dir/belukha_ec.def
set physical {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $physical $stage_dir/belukha_ec.v

# Parasitics
# The kit has one set of extraction rules, so SS and FF share one extraction. Each corner still
# gets a file of its own, as the hand-off lists them by corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/belukha_ec_ss.spef
file copy -force $stage_dir/belukha_ec_ss.spef $stage_dir/belukha_ec_ff.spef
