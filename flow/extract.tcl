# Parasitics of a routed layout, extracted as sign-off extracts them. Run by the open OpenROAD,
# which reads the layout as DEF. The technology LEF gives the cuts no resistance, so each via
# layer takes that of the platform's RC settings (given there in kilohm), and the kit's rules
# do the rest. Environment: LEF_FILES, PLATFORM_DIR, DEF_FILE, SPEF_FILE.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
        [$tech findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        incr vias
    }
}
close $settings
if {$vias < 7} {
    error "extract: $vias via resistances in the platform's RC settings, V1 to V7 needed"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
