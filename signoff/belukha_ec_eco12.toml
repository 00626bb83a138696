# belukha_ec release 1.2: the symmetric-saturation ECO on release 1.1's final database. The
# limits are the specification's, as for 1.1; the ECO's own bounds are the goals below.
include = ["signoff/belukha_ec.limits.toml", "signoff/belukha_ec.common.toml"]
name = "belukha_ec-eco12"
design = "build/eco12/src/design.json"
patience = 4

# The netlist that synthesis makes of the patched RTL, and the ECO's layout
[files]
synth = "build/eco12/1_synth/belukha_ec.v"
def = "build/eco12/final/belukha_ec.def"
gds = "build/eco12/final/belukha_ec.gds"

[frozen]
start = "build/final/belukha_ec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on release 1.1's routed database: cells are only added, beside the east row"

# ECO bounds. The patch needs 72 cells (two NOR3 and one AO31 for each of the 24 samples). The
# ECO routes 264 nets again (the 192 D-pin nets of the east row and the 72 new ones), and the
# router rips up a few neighbours on top.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350
