# Simulator commands for scripts/checks.mk

# Cell models without delays, from Liberty: $(call cell_models,OUT_FILE,LIB_FILES)
# Clock gates and macros get no model here and take theirs from tb/models.
cell_models = gatesyn models --threads 1 $(addprefix --lib ,$(2)) -o $(1)

# Four-state simulation, compiled and run at once: $(call simulate,TOP,ARGUMENT_FILE)
# The argument file lists sources and plusargs, one a line. Neither the cell models nor the
# RTL set a time unit, so the testbench's applies everywhere.
simulate = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top $(1) -f $(2)
