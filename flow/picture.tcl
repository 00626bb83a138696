# Picture of the final layout for the README

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The macros and the M5 routes alone, so that the columns between the macros and the south band
# stand out and the file stays small. Every layer drawn would take over a megabyte.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
foreach layer {M1 M2 M3 M4 M6 M7 M8 M9 V*} {
    gui::set_display_controls "Layers/$layer" visible false
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 800 $::env(PICTURE)
exit
