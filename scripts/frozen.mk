# Proof that the RTL equals in function the RTL frozen with the outline, with the three changes
# made since: release 1.2's symmetric saturation of eq_data, and release 1.3's clock gates in front
# of the profile macros and answer of the APB bridge in its own reset

FROZEN_COMMIT := 6521c28
FROZEN_FILES = $(shell git ls-tree --name-only $(FROZEN_COMMIT) rtl/)
FROZEN_RTL = $(filter %/belukha_pkg.sv,$(FROZEN_FILES)) $(filter-out %/belukha_pkg.sv,$(FROZEN_FILES))

# The saturation change is the RTL part of release 1.2's patch, as it stands in the commit that
# built 1.2. It is cut out of that patch and applied to the frozen files, and patch fails if it
# does not apply exactly.
SATURATION_COMMIT := 0a12d86
SATURATION_PATCH := eco/saturation.patch

# The macros' clock gates are the RTL change of their own commit. The proof cannot take them as
# enables: the macros are compared at their pins, and a gated clock pin is another signal. That a
# gate closed by ce changes nothing rests on the macro's model (no write and no read on an edge
# with ce low), which the bench runs on the RTL and sign-off's gate simulation on the netlists.
MACRO_GATE_COMMIT := 87f51ea

# The bridge's answer in its own reset is the RTL change from the commit before BRIDGE_FIRST to
# BRIDGE_LAST, the fix and its comment.
BRIDGE_FIRST := 3aaec95
BRIDGE_LAST := d97f300
define frozen_saturation
	git show $(SATURATION_COMMIT):$(SATURATION_PATCH) \
		| awk '/^diff --git/ { keep = ($$3 ~ /^a\/rtl\//) } keep' > $(1)/saturation_rtl.patch
	test "$$(grep -c '^diff --git' $(1)/saturation_rtl.patch)" -eq 1
	patch -s --fuzz=0 -d $(1)/frozen_rtl -p2 < $(1)/saturation_rtl.patch
	git diff $(MACRO_GATE_COMMIT)^ $(MACRO_GATE_COMMIT) -- rtl/ > $(1)/macro_gate_rtl.patch
	test "$$(grep -c '^diff --git' $(1)/macro_gate_rtl.patch)" -eq 1
	patch -s --fuzz=0 -d $(1)/frozen_rtl -p2 < $(1)/macro_gate_rtl.patch
	git diff $(BRIDGE_FIRST)^ $(BRIDGE_LAST) -- rtl/ > $(1)/bridge_rtl.patch
	test "$$(grep -c '^diff --git' $(1)/bridge_rtl.patch)" -eq 1
	patch -s --fuzz=0 -d $(1)/frozen_rtl -p2 < $(1)/bridge_rtl.patch
endef
FROZEN_DIR ?= $(BUILD)/equivalence_frozen
FROZEN_FAULT_DIR ?= $(BUILD)/equivalence_frozen_bad

.PHONY: equivalence-frozen equivalence-frozen-bad

# The equivalence checker compares a netlist with a reference, not two references, so the RTL
# under test is synthesized first, and the frozen RTL is taken out of git beside it:
# $(call frozen_netlist,OUT_DIR,RTL_FILES). The scan outputs come off the netlist, as off the
# references, and the registers that store the complement lose their "$not" again, so that the
# checker pairs them by the names of the synthesis stages (as in prove_equal).
define frozen_netlist
	mkdir -p $(1)/synth $(1)/frozen_rtl
	for file in $(FROZEN_RTL); do git show $(FROZEN_COMMIT):$$file > $(1)/frozen_$$file || exit 1; done
	$(call frozen_saturation,$(1))
	@echo "== synthesis ($$(date +%T))"
	$(call synthesize,$(1)/synth,$(2)) > $(1)/synth/log.txt 2>&1 \
		|| { tail -n 20 $(1)/synth/log.txt; exit 1; }
	sed -e '1,/);/s/, scan_out);/);/' -e 's/^ *output \[19:0\] scan_out;/  wire [19:0] scan_out;/' \
		-e 's/\$$not\(\$$_\| \)/\1/' $(1)/synth/$(DESIGN).v > $(1)/synth/net.v
	! grep -q 'scan_out)\|output .*scan_out' $(1)/synth/net.v
endef

# Inputs of one proof in OUT_DIR/NAME, the netlist against the reference of the RTL files:
# $(call frozen_inputs,OUT_DIR,NAME,RTL_FILES)
define frozen_inputs
	mkdir -p $(1)/$(2)/in
	$(call reference,$(1)/$(2)/in/ref.v,$(3)) > $(1)/$(2)/reference.log 2>&1 \
		|| { tail -n 20 $(1)/$(2)/reference.log; exit 1; }
	cp $(1)/synth/net.v $(1)/$(2)/in/net.v
	cp -r $(1)/synth/stages $(1)/$(2)/in/stages
	sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" $(equivalence_job) \
		> $(1)/$(2)/job.yaml
	@echo "== proof against the $(2) RTL ($$(date +%T))"
endef

# The checker refuses paths through links, so it runs in the real folder.
frozen_proof = cd $$(realpath $(1)/$(2)) && $(call equivalence,job.yaml) > log.txt 2>&1

# The netlist of the RTL is proved equal to the frozen RTL with those changes and to the
# RTL itself, which ties the two together.
equivalence-frozen:
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	$(call frozen_netlist,$(FROZEN_DIR),$(RTL))
	$(call frozen_inputs,$(FROZEN_DIR),frozen,$(addprefix $(FROZEN_DIR)/frozen_,$(FROZEN_RTL)))
	$(call frozen_proof,$(FROZEN_DIR),frozen) || { tail -n 20 $(FROZEN_DIR)/frozen/log.txt; exit 1; }
	tail -n 3 $(FROZEN_DIR)/frozen/log.txt
	$(call frozen_inputs,$(FROZEN_DIR),current,$(RTL))
	$(call frozen_proof,$(FROZEN_DIR),current) || { tail -n 20 $(FROZEN_DIR)/current/log.txt; exit 1; }
	tail -n 3 $(FROZEN_DIR)/current/log.txt

# The proof must fail on a copy of the RTL whose history readers take the wrong valid bit after
# a lag step of -1. The job names no reset, so the checker finds no run from power-up that shows
# the fault, and it ends without a proof after about 15 minutes. Any answer but a pass fails.
equivalence-frozen-bad:
	rm -rf $(FROZEN_FAULT_DIR) && mkdir -p $(FROZEN_FAULT_DIR)/rtl
	cp $(RTL) $(FROZEN_FAULT_DIR)/rtl/
	sed -i 's/fine_valid\[WIDTH + 1 - k\]/fine_valid[WIDTH - k]/' $(FROZEN_FAULT_DIR)/rtl/hist_reader.sv
	! cmp -s rtl/hist_reader.sv $(FROZEN_FAULT_DIR)/rtl/hist_reader.sv
	$(call frozen_netlist,$(FROZEN_FAULT_DIR),$(addprefix $(FROZEN_FAULT_DIR)/,$(RTL)))
	$(call frozen_inputs,$(FROZEN_FAULT_DIR),frozen,$(addprefix $(FROZEN_FAULT_DIR)/frozen_,$(FROZEN_RTL)))
	if $(call frozen_proof,$(FROZEN_FAULT_DIR),frozen); then \
		echo "the proof passed an RTL with a wrong valid bit"; exit 1; fi
	tail -n 1 $(FROZEN_FAULT_DIR)/frozen/log.txt
	grep -q '$(equivalence_not_verified)' $(FROZEN_FAULT_DIR)/frozen/log.txt
	@echo "the proof failed on the wrong valid bit"
