# Checks of the hand-off views and of the reset paths in mode shift, on the final layout

HANDOFF_DIR := $(BUILD)/views_check

# The block routes M1 to M7 and leaves M8, M9 and the cuts to them to the top's grid.
ROUTED_LAYERS := M1 M2 M3 M4 M5 M6 M7
TOP_LAYERS := V7 M8 V8 M9

# The model's checks are read at its zero-slew table points and should equal the block's to the
# printed 0.01 ps. Its clock-to-output arcs are read, as a timer reads them, at the load of the
# constraints plus the output pin's own capacitance, between table points in load, which leaves
# up to a picosecond.
CHECK_TOLERANCE := 0.5
OUTPUT_TOLERANCE := 2.0

corner_libs = $(if $(filter ss,$(1)),$(LIB_FILES),$(FAST_LIB_FILES))

# The checks read build/final and build/views as they are and never build a stage, because a
# key that moved with an edit elsewhere in the tree would rebuild the flow from synthesis. They
# refuse views that are missing or older than the final layout.
VIEWS_MADE := $(firstword $(wildcard $(VIEWS_DIR)/done.*))
define views_ready
	@test -n "$(VIEWS_MADE)" || { echo "no finished views in $(VIEWS_DIR): make views first"; exit 1; }
	@test ! $(FINAL_DIR)/$(DESIGN).odb -nt $(VIEWS_MADE) \
		|| { echo "the views in $(VIEWS_DIR) are older than the final layout: make views first"; exit 1; }
endef

.PHONY: check-views check-views-bad check-lanes-bad check-resets check-resets-bad

# Block timing in the model's terms, from the constraints that the model was written from
$(HANDOFF_DIR)/block_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib scripts/model_paths.tcl $(FUNC_SDC)
	$(views_ready)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF_DIR)/model_$*.sdc
	INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb SPEF_FILE=$(FINAL_DIR)/$(DESIGN)_$*.spef \
		SDC_FILE=$(HANDOFF_DIR)/model_$*.sdc CORNER_LIB_FILES="$(call corner_libs,$*)" OUTPUT_FILE=$@.part \
		$(call layout,scripts/model_paths.tcl) > $(HANDOFF_DIR)/block_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/block_$*.log; exit 1; }
	mv $@.part $@

# Abstract against the DEF, and each corner's model against the block. Every report is printed
# before the target fails on a miss.
check-views: $(HANDOFF_DIR)/block_ss.txt $(HANDOFF_DIR)/block_ff.txt
	$(views_ready)
	rm -f $(HANDOFF_DIR)/misses
	python3 scripts/check_abstract.py $(VIEWS_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).def \
		--routed $(ROUTED_LAYERS) --free $(TOP_LAYERS) --report $(HANDOFF_DIR)/abstract.txt \
		|| echo abstract >> $(HANDOFF_DIR)/misses
	for corner in ss ff; do \
		python3 scripts/check_model.py $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/block_$$corner.txt \
			--corner $$corner --input-tolerance $(CHECK_TOLERANCE) --output-tolerance $(OUTPUT_TOLERANCE) \
			--report $(HANDOFF_DIR)/model_$$corner.txt || echo model_$$corner >> $(HANDOFF_DIR)/misses; \
	done
	test ! -e $(HANDOFF_DIR)/misses

# The checks must fail on an abstract with rxl_data2[7] one track off and on an SS model whose
# tx_valid setup is 20 ps tighter, and name each.
check-views-bad: $(HANDOFF_DIR)/block_ss.txt
	rm -rf $(HANDOFF_DIR)/bad && mkdir -p $(HANDOFF_DIR)/bad
	python3 tests/cases/views_faults.py $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib \
		$(HANDOFF_DIR)/bad/$(DESIGN).lef $(HANDOFF_DIR)/bad/$(DESIGN)_ss.lib
	if python3 scripts/check_abstract.py $(HANDOFF_DIR)/bad/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN).def \
		--routed $(ROUTED_LAYERS) --free $(TOP_LAYERS) --report $(HANDOFF_DIR)/bad/abstract.txt > /dev/null; then \
		echo "the abstract check passed a LEF with a moved pin"; exit 1; fi
	grep '^MISS' $(HANDOFF_DIR)/bad/abstract.txt
	test $$(grep -c '^MISS' $(HANDOFF_DIR)/bad/abstract.txt) -eq 1
	grep -q '^MISS pins: rxl_data2\[7\] shapes differ' $(HANDOFF_DIR)/bad/abstract.txt
	if python3 scripts/check_model.py $(HANDOFF_DIR)/bad/$(DESIGN)_ss.lib $(HANDOFF_DIR)/block_ss.txt \
		--corner ss --input-tolerance $(CHECK_TOLERANCE) --output-tolerance $(OUTPUT_TOLERANCE) \
		--report $(HANDOFF_DIR)/bad/model_ss.txt > /dev/null; then \
		echo "the model check passed a model with a changed arc"; exit 1; fi
	grep '^MISS' $(HANDOFF_DIR)/bad/model_ss.txt
	test $$(grep -c '^MISS' $(HANDOFF_DIR)/bad/model_ss.txt) -eq 1
	grep -q '^MISS north: tx_valid setup rise: model' $(HANDOFF_DIR)/bad/model_ss.txt
	@echo "the view checks found the moved pin and the changed arc"

# The lane figures must stop when an input of lane 1 is captured outside its capture register,
# and name the flop.
check-lanes-bad: $(FINAL_DIR)/$(DESIGN).odb
	rm -rf $(HANDOFF_DIR)/lanes_bad && mkdir -p $(HANDOFF_DIR)/lanes_bad
	if INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb SDC_FILE=$(FUNC_SDC) CORNER=ss CORNER_LIB_FILES="$(LIB_FILES)" \
		SPEF_FILE=$(FINAL_DIR)/$(DESIGN)_ss.spef OUTPUT_DIR=$(HANDOFF_DIR)/lanes_bad \
		CHECK_EDIT=tests/cases/lane_capture_fault.tcl \
		$(call layout,scripts/clock_figures.tcl) > $(HANDOFF_DIR)/lanes_bad/log.txt 2>&1; then \
		echo "the lane figures passed an input captured outside its register"; exit 1; fi
	grep 'lane 1: the inputs reach' $(HANDOFF_DIR)/lanes_bad/log.txt
	grep -q 'outside it: g_lane\[1\].u_lane.capture_valid' $(HANDOFF_DIR)/lanes_bad/log.txt
	@echo "the lane figures found the input of lane 1 captured outside its register"

# Reset paths in mode shift at SS and FF
define reset_paths
	INPUT_DB=$(FINAL_DIR)/$(DESIGN).odb SPEF_FILE=$(FINAL_DIR)/$(DESIGN)_$(1).spef SDC_FILE=$(2) \
		CORNER_LIB_FILES="$(call corner_libs,$(1))" REPORT=$(3).txt \
		$(call layout,scripts/reset_paths.tcl) > $(3).log 2>&1
endef

check-resets: check-resets-ss check-resets-ff

check-resets-%: $(FINAL_DIR)/$(DESIGN).odb
	mkdir -p $(HANDOFF_DIR)
	$(call reset_paths,$*,$(SHIFT_SDC),$(HANDOFF_DIR)/resets_shift_$*) || failed=1; \
		cat $(HANDOFF_DIR)/resets_shift_$*.txt || tail -n 20 $(HANDOFF_DIR)/resets_shift_$*.log; \
		test -z "$$failed"

# The check must fail in mode shift when the second stage of lane 2's reset synchronizer is
# false-pathed for setup, and name that synchronizer alone.
check-resets-bad: $(FINAL_DIR)/$(DESIGN).odb
	rm -rf $(HANDOFF_DIR)/resets_bad && mkdir -p $(HANDOFF_DIR)/resets_bad
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/resets_bad/shift.sdc
	echo 'set_false_path -setup -from [get_cells {g_lane[2].u_lane.u_lane_rst.stage2*}]' \
		>> $(HANDOFF_DIR)/resets_bad/shift.sdc
	if $(call reset_paths,ss,$(HANDOFF_DIR)/resets_bad/shift.sdc,$(HANDOFF_DIR)/resets_bad/resets); then \
		echo "the reset check passed a false path from a synchronizer"; exit 1; fi
	grep '^MISS' $(HANDOFF_DIR)/resets_bad/resets.txt | head -n 3
	grep -q '^MISS g_lane\[2\].u_lane.u_lane_rst to .*: no setup path' $(HANDOFF_DIR)/resets_bad/resets.txt
	! grep '^MISS' $(HANDOFF_DIR)/resets_bad/resets.txt | grep -v 'g_lane\[2\].u_lane.u_lane_rst to '
	@echo "the reset check found the false path of lane 2"
