# Release 1.2: symmetric saturation of eq_data. The RTL, model and bench change is a patch applied
# to a copy of the sources, and the layout change is an ECO on release 1.1's final database,
# which the stages above build unchanged.

ECO12_DIR := $(BUILD)/eco12
ECO12_PATCH := eco/saturation.patch
ECO12_SOURCES := $(RTL) $(sort $(wildcard model/*.sv tb/*.sv tb/*.svh tb/*.rst tb/models/*.sv)) design.json

ECO12_SRC_DIR := $(ECO12_DIR)/src
ECO12_SYNTH_DIR := $(ECO12_DIR)/1_synth
ECO12_LAYOUT_DIR := $(ECO12_DIR)/2_eco
ECO12_FINAL_DIR := $(ECO12_DIR)/final
ECO12_VIEWS_DIR := $(ECO12_DIR)/views
ECO12_CHECK_DIR := $(ECO12_DIR)/checks
ECO12_RTL := $(addprefix $(ECO12_SRC_DIR)/,$(RTL))

ECO12_SRC_KEY := $(call key,$(ECO12_PATCH) $(ECO12_SOURCES),eco12)
ECO12_SYNTH_KEY := $(call key,tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(ECO12_SRC_KEY) $(LIB_FILES) $(LEF_FILES))
ECO12_LAYOUT_KEY := $(call key,eco/saturation.tcl flow/timing.tcl $(FUNC_SDC),$(FINAL_KEY))
ECO12_FINAL_KEY := $(call key,flow/final.tcl flow/stream.py,$(ECO12_LAYOUT_KEY))
ECO12_VIEWS_KEY := $(call key,flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC),$(ECO12_FINAL_KEY))

ECO12_SRC_DONE := $(ECO12_SRC_DIR)/done.$(ECO12_SRC_KEY)
ECO12_SYNTH_DONE := $(ECO12_SYNTH_DIR)/done.$(ECO12_SYNTH_KEY)
ECO12_LAYOUT_DONE := $(ECO12_LAYOUT_DIR)/done.$(ECO12_LAYOUT_KEY)
ECO12_FINAL_DONE := $(ECO12_FINAL_DIR)/done.$(ECO12_FINAL_KEY)
ECO12_VIEWS_DONE := $(ECO12_VIEWS_DIR)/done.$(ECO12_VIEWS_KEY)

.PHONY: eco12 eco12-sources eco12-views eco12-signoff eco12-equivalence eco12-scan-shift eco12-reset-x \
	eco12-figures eco12-abstract eco12-abstract-bad

# ECO database from a clean checkout: release 1.1's stages, then the ECO, and the synthesis of the
# patched RTL that sign-off compares the ECO's netlist with
eco12: $(ECO12_FINAL_DONE) $(ECO12_SYNTH_DONE)
eco12-sources: $(ECO12_SRC_DONE)
eco12-views: $(ECO12_VIEWS_DONE)

# Patched sources. The copy's design.json names the copy's files.
$(ECO12_SRC_DONE):
	$(call stage_begin,$(ECO12_SRC_DIR))
	cp --parents $(ECO12_SOURCES) $(ECO12_SRC_DIR)/
	patch -s -d $(ECO12_SRC_DIR) -p1 < $(ECO12_PATCH)
	sed -i -e 's#"\(rtl\|model\|tb\)/#"$(ECO12_SRC_DIR)/\1/#g' -e 's#"\(rtl\|tb\)"#"$(ECO12_SRC_DIR)/\1"#g' \
		$(ECO12_SRC_DIR)/design.json
	touch $@

$(ECO12_SYNTH_DONE): | $(ECO12_SRC_DONE)
	$(call stage_begin,$(ECO12_SYNTH_DIR))
	$(call synthesize,$(ECO12_SYNTH_DIR),$(ECO12_RTL)) > $(ECO12_SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(ECO12_SYNTH_DIR)/log.txt; exit 1; }
	! grep -E '$(synthesis_unmatched)' $(ECO12_SYNTH_DIR)/log.txt
	touch $@

# The ECO on 1.1's final database and its parasitics
$(ECO12_LAYOUT_DONE): | $(FINAL_DONE)
	$(call stage_begin,$(ECO12_LAYOUT_DIR))
	INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb SPEF_FILE=$(FINAL_DIR)/$(DESIGN)_ss.spef SDC_FILE=$(FUNC_SDC) \
		STAGE_DIR=$(ECO12_LAYOUT_DIR) FLOW_DIR=flow \
		$(call layout,eco/saturation.tcl) > $(ECO12_LAYOUT_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(ECO12_LAYOUT_DIR)/log.txt; exit 1; }
	$(call stage_end,$(ECO12_LAYOUT_DIR),$@)

# Final layout of 1.2: database, DEF, netlist, parasitics and GDS
$(ECO12_FINAL_DONE): | $(ECO12_LAYOUT_DONE)
	$(call stage_begin,$(ECO12_FINAL_DIR))
	INPUT_DB=$(ECO12_LAYOUT_DIR)/$(DESIGN).odb STAGE_DIR=$(ECO12_FINAL_DIR) \
		$(call layout,flow/final.tcl) > $(ECO12_FINAL_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(ECO12_FINAL_DIR)/log.txt; exit 1; }
	$(stream) -rd def_file=$(ECO12_FINAL_DIR)/$(DESIGN).def -rd gds_file=$(ECO12_FINAL_DIR)/$(DESIGN).gds \
		-r flow/stream.py > $(ECO12_FINAL_DIR)/stream.log 2>&1 || { tail -n 20 $(ECO12_FINAL_DIR)/stream.log; exit 1; }
	$(call stage_end,$(ECO12_FINAL_DIR),$@)

$(ECO12_VIEWS_DONE): | $(ECO12_FINAL_DONE)
	$(call stage_begin,$(ECO12_VIEWS_DIR))
	$(call write_views,$(ECO12_FINAL_DIR),$(ECO12_VIEWS_DIR))
	$(call stage_end,$(ECO12_VIEWS_DIR),$@)

# Own checks on the ECO's layout, as scripts/eco12_checks.sh runs them. Like the checks of 1.1
# they read what is built and build nothing.
# The proof takes the hints of the patched RTL's synthesis. With those of 1.1's, which pair the old
# bit-0 nets with the old saturation, it was still searching after ten minutes.
eco12-equivalence:
	$(call prove_equal,$(ECO12_CHECK_DIR)/equivalence,$(ECO12_FINAL_DIR)/$(DESIGN).v,$(ECO12_RTL),$(ECO12_SYNTH_DIR)/stages)

eco12-scan-shift:
	$(call scan_shift,$(ECO12_FINAL_DIR)/$(DESIGN).v,$(ECO12_CHECK_DIR)/scan_shift)

eco12-reset-x:
	rm -rf $(ECO12_CHECK_DIR)/reset_x && mkdir -p $(ECO12_CHECK_DIR)/reset_x
	printf '%s\n' $(ECO12_RTL) $(SIM_MODELS) tests/reset_x/reset_x_tb.sv > $(ECO12_CHECK_DIR)/reset_x/run.f
	$(call simulate,reset_x_tb,$(ECO12_CHECK_DIR)/reset_x/run.f) > $(ECO12_CHECK_DIR)/reset_x/log.txt 2>&1 \
		|| { tail -n 20 $(ECO12_CHECK_DIR)/reset_x/log.txt; exit 1; }
	grep '^X-CHECK PASS' $(ECO12_CHECK_DIR)/reset_x/log.txt

# Clock, lane and port figures of the ECO's layout
eco12-figures:
	$(call layout_figures,$(ECO12_FINAL_DIR),$(ECO12_CHECK_DIR)/figures,$(ECO12_SYNTH_DIR)/$(DESIGN).v)

# The ECO leaves the abstract as it was: 1.2's LEF must equal 1.1's line for line. The check must
# fail on 1.1's abstract with one pin moved.
# The views of 1.1 are named here in full, so that a VIEWS_DIR given to the checks of the ECO's
# views can't make the comparison read one file twice.
ECO12_BASE_VIEWS_DIR := $(BUILD)/views

eco12-abstract:
	test "$(abspath $(ECO12_BASE_VIEWS_DIR))" != "$(abspath $(ECO12_VIEWS_DIR))"
	cmp $(ECO12_BASE_VIEWS_DIR)/$(DESIGN).lef $(ECO12_VIEWS_DIR)/$(DESIGN).lef
	@echo "the abstract of 1.2 equals that of 1.1"

eco12-abstract-bad:
	rm -rf $(ECO12_CHECK_DIR)/abstract_bad && mkdir -p $(ECO12_CHECK_DIR)/abstract_bad
	python3 tests/cases/views_faults.py $(ECO12_BASE_VIEWS_DIR)/$(DESIGN).lef \
		$(ECO12_BASE_VIEWS_DIR)/$(DESIGN)_ss.lib \
		$(ECO12_CHECK_DIR)/abstract_bad/$(DESIGN).lef $(ECO12_CHECK_DIR)/abstract_bad/$(DESIGN)_ss.lib
	if $(MAKE) --no-print-directory eco12-abstract ECO12_VIEWS_DIR=$(ECO12_CHECK_DIR)/abstract_bad; then \
		echo "the abstract comparison passed a LEF with a moved pin"; exit 1; fi
	@echo "the abstract comparison found the moved pin"

# 1.1's views are built too, for the comparison of the abstracts.
eco12-signoff: eco12 eco12-views views
	scripts/eco12_checks.sh
