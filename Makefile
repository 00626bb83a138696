# belukha_ec: synthesis, layout stages and their checks

DESIGN := belukha_ec
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

RTL ?= rtl/belukha_pkg.sv $(filter-out rtl/belukha_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc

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
export PLATFORM_DIR LIB_FILES LEF_FILES

comma := ,
space := $(subst x, ,x)

# Stage keys
# Each stage is keyed by a hash of its own inputs' content and of the key of the stage before, so
# it runs again when and only when something it reads has changed.
missing = $(filter-out $(wildcard $(1)),$(1))
key = $(if $(call missing,$(1)),$(error missing inputs: $(call missing,$(1))),$(strip \
	$(firstword $(shell { echo '$(2)'; cat $(1); } | sha256sum))))

SYNTH_KEY := $(call key,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(LIB_FILES) $(LEF_FILES))
FLOORPLAN_KEY := $(call key,flow/floorplan.tcl $(FUNC_SDC),$(SYNTH_KEY))
PDN_KEY := $(call key,flow/pdn.tcl,$(FLOORPLAN_KEY))
SCAN_KEY := $(call key,flow/scan.tcl,$(PDN_KEY))
PLACE_KEY := $(call key,flow/place.tcl flow/scan.tcl $(FUNC_SDC),$(SCAN_KEY))

SYNTH_DIR := $(BUILD)/1_synth
FLOORPLAN_DIR := $(BUILD)/2_floorplan
PDN_DIR := $(BUILD)/3_pdn
SCAN_DIR := $(BUILD)/4_scan
PLACE_DIR := $(BUILD)/5_place
EQUIVALENCE_DIR := $(BUILD)/6_equivalence

SYNTH_DONE := $(SYNTH_DIR)/done.$(SYNTH_KEY)
FLOORPLAN_DONE := $(FLOORPLAN_DIR)/done.$(FLOORPLAN_KEY)
PDN_DONE := $(PDN_DIR)/done.$(PDN_KEY)
SCAN_DONE := $(SCAN_DIR)/done.$(SCAN_KEY)
PLACE_DONE := $(PLACE_DIR)/done.$(PLACE_KEY)

.PHONY: synth floorplan pdn scan place ci-flow check-floorplan check-floorplan-bad equivalence clean

synth: $(SYNTH_DONE)
floorplan: $(FLOORPLAN_DONE)
pdn: $(PDN_DONE)
scan: $(SCAN_DONE)
place: $(PLACE_DONE)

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
	@echo "the floorplan check found the three seeded faults"

ci-flow: check-floorplan check-floorplan-bad

# Equivalence of the placed netlist with the RTL, in function: scan_en is held at 0 and scan_out
# comes off both designs. The checker refuses paths through links, so it runs in the real folder.
equivalence: $(PLACE_DONE)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call reference,$(EQUIVALENCE_DIR)/in/ref.v,$(RTL)) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	sed -e '1,/;/{/^ *scan_out,$$/d}' -e 's/^ *output \[19:0\] scan_out;/ wire [19:0] scan_out;/' \
		$(PLACE_DIR)/$(DESIGN).v > $(EQUIVALENCE_DIR)/in/net.v
	! grep -q 'output .*scan_out' $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" $(equivalence_job) \
		> $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(call equivalence,job.yaml) > log.txt 2>&1 \
		|| { tail -n 20 log.txt; exit 1; }
	tail -n 5 $(EQUIVALENCE_DIR)/log.txt

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(SCAN_DIR) $(PLACE_DIR) $(EQUIVALENCE_DIR)
