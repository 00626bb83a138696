# Hand-off views of the final layout: a timing model at one corner, the abstract, or the
# constraints of one mode

read_db $::env(INPUT_DB)
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/belukha_ec.lef
} else {
    set corner $::env(CORNER)
    foreach lib [expr {$corner eq "ss" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}] {
        read_liberty $lib
    }
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    if {$view eq "timing_model"} {
        write_timing_model -library_name belukha_ec_$corner -cell_name belukha_ec \
            $stage_dir/belukha_ec_$corner.lib
    } else {
        # The port delays are written against the register that the layout put nearest each
        # clock's mean arrival, so the file needs no helper procedures.
        write_sdc $stage_dir/belukha_ec_$view.sdc
    }
}
