# Lane change: patched copies of the RTL and testbenches, and the result-to-command bound on them

ECO_DIR ?= $(BUILD)/eco
ECO_RTL_DIR ?= $(ECO_DIR)/rtl
ECO_PATCHES := eco/lane_ceiling.patch eco/bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_COPIES := $(addprefix $(ECO_DIR)/,$(ECO_SOURCES)) $(ECO_DIR)/rtl/mpdtc_lane_ceiling.sv

.PHONY: eco-rtl eco-result-bound
eco-rtl: $(ECO_COPIES)

$(ECO_DIR)/sources.hash: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

# The patches go onto a scratch copy, which replaces the old copies only when every hunk applied
# exactly. An offset is refused as well as fuzz, since the patches are made against the frozen files.
$(ECO_COPIES) &: $(ECO_DIR)/sources.hash
	@rm -rf $(ECO_DIR)/patched
	@mkdir -p $(ECO_DIR)/patched
	cp -r rtl tb $(ECO_DIR)/patched/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 --fuzz=0 < $$patch"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_DIR)/patched < $$patch > $(ECO_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(ECO_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -e offset -e fuzz -e FAILED $(ECO_DIR)/patch.log; then \
	    echo "FAIL $$patch does not apply exactly to rtl/ and tb/"; exit 1; fi; \
	done
	@if [ -n "$$(find $(ECO_DIR)/patched -name '*.rej' -o -name '*.orig')" ]; then echo "FAIL reject files in $(ECO_DIR)/patched"; exit 1; fi
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/patched/tb $(ECO_DIR)/
	@rmdir $(ECO_DIR)/patched

# Last lane result to command port on the changed top, with the lane change's cases
eco-result-bound: $(ECO_COPIES)
	RESULT_BOUND_DESIGN=designs/mpdtc_eco.json RESULT_BOUND_CASES=tests/cases/eco \
	  RESULT_BOUND_DIR=$(ECO_DIR)/checks/bound scripts/result_bound.sh
