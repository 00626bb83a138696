# belukha_ec sign-off: the implementation's part. The limits come from the specification.
include = ["signoff/belukha_ec.limits.toml", "signoff/belukha_ec.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/1_synth/belukha_ec.v"
def = "build/final/belukha_ec.def"
gds = "build/final/belukha_ec.gds"
