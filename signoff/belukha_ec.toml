# belukha_ec sign-off: the implementation's part. The limits come from the specification.
include = ["signoff/belukha_ec.limits.toml", "signoff/belukha_ec.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/1_synth/belukha_ec.v"
def = "build/final/belukha_ec.def"
gds = "build/final/belukha_ec.gds"

# Goals of release 1.3, the recovery of power and area on a new base layout. Release 1.2 drew
# 129.3 mW and had 13,712 um2 of cells.
[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "cell_area_um2"
max = 13300

# 86,000 cells in the final layout with the eight macros, which placed_cells leaves out (1.1:
# 90,457 and the macros)
[[goal]]
figure = "placed_cells"
max = 85992
