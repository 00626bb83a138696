# Release 1.3's own checks and reports: hold buffer count, the footprint against release 1.2's,
# cells by class and power by group and unit. Sign-off bounds the cells (placed_cells); the count
# check prints them too.

RELEASE_DIR := $(BUILD)/release
MAX_HOLD_BUFFERS := 900
FOOTPRINT_REFERENCE := tests/reference/footprint_1.2.txt
SIGNOFF_POWER ?= $(BUILD)/signoff/belukha_ec/power/instances.tsv
MACRO_MW := 6

.PHONY: check-counts check-counts-bad check-footprint check-footprint-bad cell-classes power-breakdown

# Hold buffers of the final layout, and its cells (macros included, taps and fill left out)
check-counts: $(FINAL_DONE)
	python3 scripts/check_counts.py $(FINAL_DIR)/$(DESIGN).def --max-hold $(MAX_HOLD_BUFFERS)

# The check must fail on a copy of the final DEF with 2,000 more hold buffers.
check-counts-bad: $(FINAL_DONE)
	rm -rf $(RELEASE_DIR)/counts_bad && mkdir -p $(RELEASE_DIR)/counts_bad
	python3 tests/cases/more_hold_buffers.py $(FINAL_DIR)/$(DESIGN).def 2000 \
		> $(RELEASE_DIR)/counts_bad/$(DESIGN).def
	if python3 scripts/check_counts.py $(RELEASE_DIR)/counts_bad/$(DESIGN).def \
		--max-hold $(MAX_HOLD_BUFFERS) > $(RELEASE_DIR)/counts_bad/report.txt; then \
		echo "the count check passed a layout with 2,000 more hold buffers"; exit 1; fi
	grep -q '^MISS hold buffers' $(RELEASE_DIR)/counts_bad/report.txt
	@echo "the count check found the added hold buffers"

# Outline, pins, pin order and supply straps against release 1.2's final layout
check-footprint: $(FINAL_DONE)
	python3 scripts/footprint.py compare $(FOOTPRINT_REFERENCE) $(FINAL_DIR)/$(DESIGN).def

# The check must fail on a copy of the final DEF whose pin eq_valid lies one track (0.096 um) north.
check-footprint-bad: $(FINAL_DONE)
	rm -rf $(RELEASE_DIR)/footprint_bad && mkdir -p $(RELEASE_DIR)/footprint_bad
	python3 tests/cases/move_pin.py $(FINAL_DIR)/$(DESIGN).def eq_valid 0 96 \
		> $(RELEASE_DIR)/footprint_bad/$(DESIGN).def
	if python3 scripts/footprint.py compare $(FOOTPRINT_REFERENCE) $(RELEASE_DIR)/footprint_bad/$(DESIGN).def \
		> $(RELEASE_DIR)/footprint_bad/report.txt; then \
		echo "the footprint check passed a layout with a moved pin"; exit 1; fi
	grep -q '^MISS pin: layout has pin eq_valid ' $(RELEASE_DIR)/footprint_bad/report.txt
	@echo "the footprint check found the moved pin"

# Cells of the final layout by class, and where the setup repair buffers stand
cell-classes: $(FINAL_DONE)
	python3 scripts/cell_classes.py --synth $(SYNTH_DIR)/$(DESIGN).v --final $(FINAL_DIR)/$(DESIGN).v \
		--def $(FINAL_DIR)/$(DESIGN).def --lef $(filter-out %/asap7_tech_1x_201209.lef,$(LEF_FILES)) \
		--stage placement=$(PLACE_DIR)/$(DESIGN).def "clock tree stage=$(CTS_DIR)/$(DESIGN).def" \
		"routing stage=$(ROUTE_DIR)/$(DESIGN).def" eco=$(ECO_DIR)/$(DESIGN).def \
		--out $(RELEASE_DIR)/classes

# Power by group and unit, from the power table of the last whole sign-off run
power-breakdown: $(FINAL_DONE)
	mkdir -p $(RELEASE_DIR)
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_POWER) --final $(FINAL_DIR)/$(DESIGN).v \
		--macro-mw $(MACRO_MW) --out $(RELEASE_DIR)/power.txt
