# belukha_ec: synthesis, layout stages and their checks

DESIGN := belukha_ec
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

RTL ?= rtl/belukha_pkg.sv $(filter-out rtl/belukha_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Libraries at SS. LVT comes first and gives the flops, the clock buffers and most logic. SLVT
# is there for the paths that need it.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT
LIB_FILES := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(LIB_DIR)/fakeram_256x128.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Libraries at FF, for hold from the clock tree on. The macro has its typical view at both corners.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(filter-out %/fakeram_256x128.lib,$(LIB_FILES))) \
	$(LIB_DIR)/fakeram_256x128.lib
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export PLATFORM_DIR LIB_FILES FAST_LIB_FILES LEF_FILES GDS_FILES

# Open tool for the GDS merge
stream = klayout -zz

comma := ,
space := $(subst x, ,x)

# Stage keys
# Each stage is keyed by a hash of its own inputs' content and of the key of the stage before, so
# it runs again when and only when something it reads has changed.
missing = $(filter-out $(wildcard $(1)),$(1))
key = $(if $(call missing,$(1)),$(error missing inputs: $(call missing,$(1))),$(strip \
	$(firstword $(shell { echo '$(2)'; cat $(1); } | sha256sum))))

SYNTH_KEY := $(call key,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(LIB_FILES) $(LEF_FILES))
FLOORPLAN_KEY := $(call key,flow/floorplan.tcl flow/pins.tcl $(FUNC_SDC),$(SYNTH_KEY))
PDN_KEY := $(call key,flow/pdn.tcl,$(FLOORPLAN_KEY))
SCAN_KEY := $(call key,flow/scan.tcl,$(PDN_KEY))
PLACE_KEY := $(call key,flow/place.tcl flow/cells.tcl flow/scan.tcl $(FUNC_SDC),$(SCAN_KEY))
CTS_KEY := $(call key,flow/cts.tcl flow/cells.tcl flow/scan.tcl flow/timing.tcl $(FUNC_SDC),$(PLACE_KEY) $(tree_options) $(hold_options))
ROUTE_KEY := $(call key,flow/route.tcl flow/cells.tcl flow/timing.tcl flow/extract.tcl $(layer_hook) $(FUNC_SDC),$(CTS_KEY) $(hold_options))
ECO_KEY := $(call key,flow/eco.tcl flow/cells.tcl flow/timing.tcl flow/extract.tcl $(FUNC_SDC),$(ROUTE_KEY) $(hold_options))
VT_KEY := $(call key,flow/vt.tcl flow/timing.tcl $(FUNC_SDC),$(ECO_KEY))

SYNTH_DIR := $(BUILD)/1_synth
FLOORPLAN_DIR := $(BUILD)/2_floorplan
PDN_DIR := $(BUILD)/3_pdn
SCAN_DIR := $(BUILD)/4_scan
PLACE_DIR := $(BUILD)/5_place
EQUIVALENCE_DIR := $(BUILD)/6_equivalence
CTS_DIR := $(BUILD)/7_cts
ROUTE_DIR := $(BUILD)/8_route
ECO_DIR := $(BUILD)/9_eco
VT_DIR := $(BUILD)/10_vt
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
FIGURES_DIR := $(BUILD)/figures

SYNTH_DONE := $(SYNTH_DIR)/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOORPLAN_DIR)/done.$(FLOORPLAN_KEY)
PDN_DONE := $(PDN_DIR)/done.$(PDN_KEY)
SCAN_DONE := $(SCAN_DIR)/done.$(SCAN_KEY)
PLACE_DONE := $(PLACE_DIR)/done.$(PLACE_KEY)
CTS_DONE := $(CTS_DIR)/done.$(CTS_KEY)
ROUTE_DONE := $(ROUTE_DIR)/done.$(ROUTE_KEY)
ECO_DONE := $(ECO_DIR)/done.$(ECO_KEY)
VT_DONE := $(VT_DIR)/done.$(VT_KEY)

# The final layout is the threshold stage's: repair on the routed database's extracted wires
# mends what detailed routing left, and the threshold stage then takes SLVT logic with slack to
# spare back to LVT.
FINAL_FROM := $(VT_DIR)
FINAL_KEY := $(call key,flow/final.tcl flow/timing.tcl flow/extract.tcl flow/stream.py \
	scripts/layout_picture.py,$(VT_KEY))
VIEWS_KEY := $(call key,flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC),$(FINAL_KEY))
FINAL_DONE := $(FINAL_DIR)/done.$(FINAL_KEY)
VIEWS_DONE := $(VIEWS_DIR)/done.$(VIEWS_KEY)

.PHONY: synth floorplan pdn scan place cts route eco vt final views figures hold-buffers ci-flow \
	check-floorplan check-floorplan-bad equivalence clean

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
pdn: $(PDN_DONE)
scan: $(SCAN_DONE)
place: $(PLACE_DONE)
cts: $(CTS_DONE)
route: $(ROUTE_DONE)
eco: $(ECO_DONE)
vt: $(VT_DONE)
final: $(FINAL_DONE)
views: $(VIEWS_DONE)

# A stage starts from an empty folder, logs there, and leaves its key only when it has passed,
# including the check that every constraint matched something.
define stage_begin
	rm -rf $(1) && mkdir -p $(1)
	@echo "== $(notdir $(1)) ($$(date +%T))"
endef

define stage_end
	! grep -E '$(unmatched_constraint)' $(1)/log.txt
	touch $(2)
	@echo "== $(notdir $(1)) done ($$(date +%T))"
endef

$(SYNTH_DONE):
	$(call stage_begin,$(SYNTH_DIR))
	$(call synthesize,$(SYNTH_DIR),$(RTL)) > $(SYNTH_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/log.txt; exit 1; }
	! grep -E '$(synthesis_unmatched)' $(SYNTH_DIR)/log.txt
	touch $@

$(FLOORPLAN_DONE): | $(SYNTH_DONE)
	$(call stage_begin,$(FLOORPLAN_DIR))
	NETLIST=$(SYNTH_DIR)/$(DESIGN).v SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(FLOORPLAN_DIR) \
		$(call layout,flow/floorplan.tcl) > $(FLOORPLAN_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(FLOORPLAN_DIR)/log.txt; exit 1; }
	$(call stage_end,$(FLOORPLAN_DIR),$@)

$(PDN_DONE): | $(FLOORPLAN_DONE)
	$(call stage_begin,$(PDN_DIR))
	INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN).odb STAGE_DIR=$(PDN_DIR) \
		$(call layout,flow/pdn.tcl) > $(PDN_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(PDN_DIR)/log.txt; exit 1; }
	$(call stage_end,$(PDN_DIR),$@)

$(SCAN_DONE): | $(PDN_DONE)
	$(call stage_begin,$(SCAN_DIR))
	INPUT_DB=$(PDN_DIR)/$(DESIGN).odb STAGE_DIR=$(SCAN_DIR) SCAN_STEP=swap \
		$(call layout,flow/scan.tcl) > $(SCAN_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(SCAN_DIR)/log.txt; exit 1; }
	$(call stage_end,$(SCAN_DIR),$@)

$(PLACE_DONE): | $(SCAN_DONE)
	$(call stage_begin,$(PLACE_DIR))
	INPUT_DB=$(SCAN_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(PLACE_DIR) FLOW_DIR=flow \
		$(call layout,flow/place.tcl) > $(PLACE_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(PLACE_DIR)/log.txt; exit 1; }
	$(call stage_end,$(PLACE_DIR),$@)

$(CTS_DONE): | $(PLACE_DONE)
	$(call stage_begin,$(CTS_DIR))
	INPUT_DB=$(PLACE_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(CTS_DIR) FLOW_DIR=flow \
		TREE_OPTIONS="$(tree_options)" HOLD_OPTIONS="$(hold_options)" \
		$(call layout,flow/cts.tcl) > $(CTS_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(CTS_DIR)/log.txt; exit 1; }
	$(call stage_end,$(CTS_DIR),$@)

$(ROUTE_DONE): | $(CTS_DONE)
	$(call stage_begin,$(ROUTE_DIR))
	INPUT_DB=$(CTS_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(ROUTE_DIR) FLOW_DIR=flow \
		HOLD_OPTIONS="$(hold_options)" LAYER_HOOK=$(layer_hook) \
		$(call layout,flow/route.tcl) > $(ROUTE_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(ROUTE_DIR)/log.txt; exit 1; }
	$(call stage_end,$(ROUTE_DIR),$@)

$(ECO_DONE): | $(ROUTE_DONE)
	$(call stage_begin,$(ECO_DIR))
	INPUT_DB=$(ROUTE_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) STAGE_DIR=$(ECO_DIR) FLOW_DIR=flow \
		HOLD_OPTIONS="$(hold_options)" \
		$(call layout,flow/eco.tcl) > $(ECO_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/log.txt; exit 1; }
	$(call stage_end,$(ECO_DIR),$@)

# Threshold voltages on the routed database, timed on the ECO's extraction
$(VT_DONE): | $(ECO_DONE)
	$(call stage_begin,$(VT_DIR))
	INPUT_DB=$(ECO_DIR)/$(DESIGN).odb SPEF_FILE=$(ECO_DIR)/$(DESIGN).spef SDC_FILE=$(FUNC_SDC) \
		STAGE_DIR=$(VT_DIR) FLOW_DIR=flow \
		$(call layout,flow/vt.tcl) > $(VT_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(VT_DIR)/log.txt; exit 1; }
	$(call stage_end,$(VT_DIR),$@)

# Final layout: database, DEF, netlist, parasitics at SS and FF, GDS and the picture
$(FINAL_DONE): | $(VT_DONE)
	$(call stage_begin,$(FINAL_DIR))
	INPUT_DB=$(FINAL_FROM)/$(DESIGN).odb STAGE_DIR=$(FINAL_DIR) FLOW_DIR=flow \
		$(call layout,flow/final.tcl) > $(FINAL_DIR)/log.txt 2>&1 \
		|| { tail -n 20 $(FINAL_DIR)/log.txt; exit 1; }
	$(stream) -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd gds_file=$(FINAL_DIR)/$(DESIGN).gds \
		-r flow/stream.py > $(FINAL_DIR)/stream.log 2>&1 || { tail -n 20 $(FINAL_DIR)/stream.log; exit 1; }
	python3 scripts/layout_picture.py $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/layout.png \
		> $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }
	test $$(stat -c %s $(FINAL_DIR)/layout.png) -lt 300000
	cp $(FINAL_DIR)/layout.png doc/layout.png
	$(call stage_end,$(FINAL_DIR),$@)

# Hand-off views of the final layout in one folder into another: $(call write_views,FINAL,VIEWS).
# Each corner's timing model is written in a session of its own, from constraints without the
# input drivers, which the model would otherwise count into every arc.
define write_views
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(2)/model.sdc
	for corner in ss ff; do \
		INPUT_DB=$(1)/$(DESIGN).odb SPEF_FILE=$(1)/$(DESIGN)_$$corner.spef \
		SDC_FILE=$(2)/model.sdc STAGE_DIR=$(2) VIEW=timing_model CORNER=$$corner \
		$(call layout,flow/views.tcl) > $(2)/log_$$corner.txt 2>&1 \
		|| { tail -n 20 $(2)/log_$$corner.txt; exit 1; }; \
	done
	for mode in func shift; do \
		INPUT_DB=$(1)/$(DESIGN).odb SPEF_FILE=$(1)/$(DESIGN)_ss.spef \
		SDC_FILE=constraints/$$mode.sdc STAGE_DIR=$(2) VIEW=$$mode CORNER=ss \
		$(call layout,flow/views.tcl) > $(2)/log_$$mode.txt 2>&1 \
		|| { tail -n 20 $(2)/log_$$mode.txt; exit 1; }; \
	done
	INPUT_DB=$(1)/$(DESIGN).odb STAGE_DIR=$(2) VIEW=abstract \
		$(call layout,flow/views.tcl) > $(2)/log.txt 2>&1 || { tail -n 20 $(2)/log.txt; exit 1; }
	cp $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(2)/
	cp $(1)/$(DESIGN)_ss.spef $(1)/$(DESIGN)_ff.spef $(2)/
	rm $(2)/model.sdc
endef

$(VIEWS_DONE): | $(FINAL_DONE)
	$(call stage_begin,$(VIEWS_DIR))
	$(call write_views,$(FINAL_DIR),$(VIEWS_DIR))
	$(call stage_end,$(VIEWS_DIR),$@)

# Figures of a final layout at SS and FF, with extracted parasitics:
# $(call layout_figures,FINAL,OUT_DIR,SYNTHESIZED_NETLIST). Every figure is printed before the
# check fails on a missed target.
define layout_figures
	rm -rf $(2) && mkdir -p $(2)
	INPUT_DB=$(1)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) CORNER=ss CORNER_LIB_FILES="$(LIB_FILES)" \
		SPEF_FILE=$(1)/$(DESIGN)_ss.spef OUTPUT_DIR=$(2) \
		$(call layout,scripts/clock_figures.tcl) > $(2)/log_ss.txt 2>&1 \
		|| { tail -n 20 $(2)/log_ss.txt; exit 1; }
	INPUT_DB=$(1)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) CORNER=ff CORNER_LIB_FILES="$(FAST_LIB_FILES)" \
		SPEF_FILE=$(1)/$(DESIGN)_ff.spef OUTPUT_DIR=$(2) \
		$(call layout,scripts/clock_figures.tcl) > $(2)/log_ff.txt 2>&1 \
		|| { tail -n 20 $(2)/log_ff.txt; exit 1; }
	tclsh scripts/figures.tcl $(2)
	python3 scripts/cell_breakdown.py $(3) $(1)/$(DESIGN).v > $(2)/cells.txt
	cat $(2)/cells.txt
endef

figures: $(FINAL_DONE)
	$(call layout_figures,$(FINAL_DIR),$(FIGURES_DIR),$(SYNTH_DIR)/$(DESIGN).v)

# Hold buffers of the final layout, classed by the ends that they pad, with the hold slack of
# those ends with and without them (runs/r13_hold_buffers.rst)
HOLD_DIR := $(BUILD)/hold

hold-buffers:
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	for mode in func func_free shift; do \
		HOLD_MODE=$$mode HOLD_LAYOUT=$(FINAL_DIR) HOLD_OUT=$(HOLD_DIR) \
		$(call layout,scripts/hold_buffer_classes.tcl) > $(HOLD_DIR)/log_$$mode.txt 2>&1 \
		|| { tail -n 20 $(HOLD_DIR)/log_$$mode.txt; exit 1; }; \
	done
	python3 scripts/hold_buffer_classes.py $(HOLD_DIR) \
		--stages $(CTS_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).def \
		| tee $(HOLD_DIR)/classes.txt

# Checks
check-floorplan: $(PLACE_DONE)
	INPUT_DB=$(PLACE_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) CHECK_REPORT=$(PLACE_DIR)/floorplan_check.txt \
		$(call layout,scripts/check_floorplan.tcl) > $(PLACE_DIR)/floorplan_check.log 2>&1 \
		|| { tail -n 30 $(PLACE_DIR)/floorplan_check.log; exit 1; }
	cat $(PLACE_DIR)/floorplan_check.txt

# The check must fail on a placed design with seeded faults and name each of them.
check-floorplan-bad: $(PLACE_DONE)
	if INPUT_DB=$(PLACE_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) CHECK_EDIT=tests/cases/floorplan_faults.tcl \
		CHECK_REPORT=$(PLACE_DIR)/floorplan_faults.txt \
		$(call layout,scripts/check_floorplan.tcl) > $(PLACE_DIR)/floorplan_faults.log 2>&1; then \
		echo "the floorplan check passed a design with faults"; exit 1; fi
	grep -q 'MISS macro: prof0 is R0' $(PLACE_DIR)/floorplan_faults.txt
	grep -q 'MISS pins: eq_valid is on the left edge' $(PLACE_DIR)/floorplan_faults.txt
	grep -q 'MISS chains: chain 5 ' $(PLACE_DIR)/floorplan_faults.txt
	grep -q 'MISS utilization: die 264.358 x 166.320 um' $(PLACE_DIR)/floorplan_faults.txt
	@echo "the floorplan check found the four seeded faults"

ci-flow: check-floorplan check-floorplan-bad

# Equivalence of a netlist with the RTL, in function: scan_en is held at 0 and scan_out comes off
# both designs. $(call prove_equal,OUT_DIR,NETLIST,RTL_FILES,SYNTHESIS_STAGES). The checker
# refuses paths through links, so it runs in the real folder. It pairs registers by the names of
# the synthesis stages, which lack the "$not" that synthesis then gives the registers that store
# the complement: the names lose it again here, and the circuit stays as it is.
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	$(call reference,$(1)/in/ref.v,$(3)) > $(1)/reference.log 2>&1
	sed -e '1,/;/{/^ *scan_out,$$/d}' -e 's/^ *output \[19:0\] scan_out;/ wire [19:0] scan_out;/' \
		-e 's/\$$not\(\$$_\| \)/\1/' $(2) > $(1)/in/net.v
	! grep -q 'output .*scan_out' $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" $(equivalence_job) \
		> $(1)/job.yaml
	cd $$(realpath $(1)) && $(call equivalence,job.yaml) > log.txt 2>&1 \
		|| { tail -n 20 log.txt; exit 1; }
	tail -n 5 $(1)/log.txt
endef

# The placed netlist, or EQUIVALENCE_NETLIST
EQUIVALENCE_NETLIST ?= $(PLACE_DIR)/$(DESIGN).v

equivalence: $(PLACE_DONE)
	$(call prove_equal,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST),$(RTL),$(SYNTH_DIR)/stages)

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(EQUIVALENCE_DIR) \
		$(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(VT_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(FIGURES_DIR)

# Our own checks: scan shift, four-state reset, hand-off views, shift resets, the proof against
# the frozen RTL, and their seeded faults
include scripts/checks.mk
include scripts/handoff.mk
include scripts/frozen.mk
include scripts/release.mk

.PHONY: test signoff

# The test command: what CI runs on every landing
test:
	scripts/ci_checks.sh

# Sign-off: every result from a clean checkout to GDS, the sign-off command, then our own checks.
# All of them run, and the target fails if any of them failed.
signoff: views figures
	scripts/signoff_checks.sh
