# Power grid: rails, straps, the block's supply pins and the macros

read_db $::env(INPUT_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# M1 and M2 rails on the rows, M5 and M6 straps of the platform's widths, and M7 straps that
# become the block's supply pins. Each net has an M7 strap every 16.2 um, so no macro's 6 mW
# travels far on the thin layers below. M8 and M9 stay free for the top's grid.
# The M5 and M6 straps stand 10.8 um apart, twice the platform's pitch. Every M5 strap meets
# each rail of its net through a stack of vias whose M3 and M4 pads take a third of the
# horizontal M4 tracks in that gcell column, and the south band's horizontal tracks are the ones
# that run short; the M6 pairs take 12% of M6 at the platform's pitch. At 10.8 um the rails are
# tapped often enough for a drop of well under a millivolt along them, and sign-off's drop
# analysis judges the grid as a whole.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 16.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 put their cuts 34 nm apart, under the 45 nm that the
# rules want. A pitch of 78 nm leaves 46 nm between the 32 nm cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros
# Their supply rails run across them on M4, under the core's M5 straps.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains Core -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(STAGE_DIR)/belukha_ec.odb
write_def $::env(STAGE_DIR)/belukha_ec.def
