# Tool commands for the Makefile

# Synthesis: $(call synthesize,OUT_DIR,FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2)

# Layout stages and checks: $(call layout,SCRIPT)
layout = laypnr -threads 8 -no_splash -exit $(1)

# Clock tree options beyond OpenROAD's. Without a bound the tree builder spends skew on timing and
# moves the registers at the ports away from the clock's mean arrival.
tree_options = -max_skew 30

# Hold repair options beyond OpenROAD's. Without this one the repair also pads ends that meet the
# margin, to keep slack in hand there.
hold_options = -hold_missed_only

# Routing layers of single nets, which OpenROAD sets only for all clock nets at once
layer_hook = tools/layers.tcl

# Synthesis message that a constraint names nothing or failed
synthesis_unmatched = SDC-002

# Timer messages that a constraint matched nothing or was dropped for it
unmatched_constraint = WARNING STA-[0-9]+\] .* not found|WARNING STA-0471

# Reference for the equivalence check: $(call reference,OUT_FILE,FILES)
reference = gatesyn ref --top belukha_ec $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	--findings $(1).findings -o $(1) $(2)

# Equivalence: $(call equivalence,JOB_FILE), run in the job's own folder
equivalence = eqcheck --config $(1)
equivalence_job = tools/equivalence.yaml

# Equivalence message of a run that ended without a pass
equivalence_not_verified = Found difference: NOT VERIFIED

# Versions, for the record of a run
tool_versions = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
