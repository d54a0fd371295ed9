# Continuous integration: the function checks of both levels, the lane flow through placement with its
# checks, the early constraint checks of both levels, and the floorplan and scan targets.

CI_DIR ?= $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-lane ci-early ci-bad
ci: ci-function ci-lane ci-early ci-bad
	@echo "ci: every step passed"

# Testbench and mutants, each level in its own output folder
ci-function:
	signoff run signoff/mpdtc_lane.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/function_lane
	signoff run signoff/mpdtc.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/function_top

# Lane synthesis, floorplan, global placement, the flow's own checks and the floorplan check
ci-lane: lane-ci

# Constraints and taps of the placed lane, and constraints of the synthesized top
ci-early: $(LANE_DIR)/3_1_gplace.odb $(TOP_DIR)/1_synth.v
	signoff run signoff/mpdtc_lane.toml --early $(LANE_DIR)/3_1_gplace.odb -j $(CI_JOBS) --out $(CI_DIR)/early_lane
	signoff run signoff/mpdtc.toml --early $(TOP_DIR)/1_synth.v -j $(CI_JOBS) --out $(CI_DIR)/early_top

# The checks must fail on damaged inputs
ci-bad: floorplan-check-bad lane-check-bad implant-notches-bad

# The implant notch finder must find the o21ai_0 and and2_0 pair of runs top-route-6 and top-route-7
# abutted, in either row orientation, and nothing with a site between them.
.PHONY: implant-notches-bad
IMPLANT_CELL_GDS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
implant-notches-bad:
	@mkdir -p $(CI_DIR)/implant
	@for case in abutted:1 abutted_flipped:1 spaced:0; do \
	  name=$${case%:*}; want=$${case#*:}; \
	  $(PYTHON_EXE) flow/lib/implant_notches.py tests/implant/$$name.txt $(IMPLANT_CELL_GDS) $(CI_DIR)/implant/$$name.txt || exit 1; \
	  got=$$(wc -l < $(CI_DIR)/implant/$$name.txt); \
	  if [ $$got -ne $$want ]; then echo "implant-notches-bad: $$name gave $$got markers, $$want expected"; exit 1; fi; \
	done; echo "implant-notches-bad: the pair is found abutted and not found spaced"
