# Checks in simulation: scan shift of a netlist, unknown outputs after reset, and their faults

include tools/sim.mk

NETLIST ?= build/final/belukha_ec.v
BUILD ?= build
SCAN_CHAINS ?= $(BUILD)/5_place/scan_chains.txt

SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_FAULT_DIR := $(BUILD)/scan_shift_bad
RESET_X_DIR := $(BUILD)/reset_x
RESET_FAULT_DIR := $(BUILD)/reset_x_bad

CELL_LIB_FILES = $(filter-out %/fakeram_256x128.lib,$(LIB_FILES))
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# Scan shift: $(call scan_shift,NETLIST,OUT_DIR)
scan_shift = CELL_MODELS="$(call cell_models,$(2)/cells.v,$(CELL_LIB_FILES))" \
	SIMULATE="$(call simulate,scan_shift_tb,$(2)/run.f)" \
	scripts/scan_shift.sh $(1) $(SCAN_CHAINS) $(2)

scan-shift:
	$(call scan_shift,$(NETLIST),$(SCAN_SHIFT_DIR))

# The check must fail on a copy of the netlist with chain 12 open before its last flop, and on
# that chain alone.
scan-shift-bad:
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	tclsh tests/cases/scan_open_chain.tcl $(SCAN_CHAINS) $(NETLIST) $(SCAN_FAULT_DIR)/belukha_ec.v
	if $(call scan_shift,$(SCAN_FAULT_DIR)/belukha_ec.v,$(SCAN_FAULT_DIR)/shift) \
		> $(SCAN_FAULT_DIR)/check.log 2>&1; then \
		echo "the scan shift check passed a netlist with an open chain"; exit 1; fi
	grep '^SCAN FAIL chain ' $(SCAN_FAULT_DIR)/shift/log.txt
	grep -q '^SCAN FAIL chain 12: ' $(SCAN_FAULT_DIR)/shift/log.txt
	test $$(grep -c '^SCAN PASS chain ' $(SCAN_FAULT_DIR)/shift/log.txt) -eq 19
	@echo "the scan shift check found the open chain 12"

# Reset check on the RTL, in four states
reset-x:
	rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/run.f
	$(call simulate,reset_x_tb,$(RESET_X_DIR)/run.f) > $(RESET_X_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(RESET_X_DIR)/log.txt; exit 1; }
	grep '^X-CHECK PASS' $(RESET_X_DIR)/log.txt

# The check must fail on a copy of the RTL whose eq_valid has no reset, and name eq_valid.
reset-x-bad:
	rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	cp -r rtl $(RESET_FAULT_DIR)/rtl
	patch -s -d $(RESET_FAULT_DIR) -p1 < tests/cases/eq_valid_no_reset.patch
	printf '%s\n' $(addprefix $(RESET_FAULT_DIR)/,$(RTL)) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv \
		> $(RESET_FAULT_DIR)/run.f
	if $(call simulate,reset_x_tb,$(RESET_FAULT_DIR)/run.f) > $(RESET_FAULT_DIR)/log.txt 2>&1; then \
		echo "the reset check passed an RTL without the reset of eq_valid"; exit 1; fi
	grep '^X-CHECK FAIL' $(RESET_FAULT_DIR)/log.txt
	grep -q '^X-CHECK FAIL in reset: eq_valid is x' $(RESET_FAULT_DIR)/log.txt
	@echo "the reset check found eq_valid without its reset"
