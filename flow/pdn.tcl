# Power grid: rails, straps, the block's supply pins and the macros

read_db $::env(INPUT_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# M1 and M2 rails on the rows, M3 straps that the rails meet, M5 and M6 straps of the platform's
# widths, and M7 straps that become the block's supply pins. Each net has an M7 strap every
# 16.2 um, so no macro's 6 mW travels far on the thin layers below. M8 and M9 stay free for the
# top's grid.
# The platform joins the rails to the M5 straps, through a stack of vias at every rail whose M3
# and M4 pads leave about two thirds of the horizontal M4 tracks in each strap's gcell column;
# the south band's horizontal tracks are the ones that run short, and global routing overflowed
# in those columns (runs/r10). Here the rails end on M3 straps (one 0.09 um strap for each net
# every 5.4 um), which meet the M6 straps where they cross, so M4 carries pads only at those
# 992 crossings. The M5 straps join M6 and the macros' rails. The M6 pairs stand 10.8 um apart,
# where the platform's 5.4 um took 12% of M6.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.126 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 16.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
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
