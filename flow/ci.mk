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
ci-bad: floorplan-check-bad lane-check-bad
