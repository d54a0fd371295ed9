# ECO placement check: at least 95% of the frozen lane's instances at the same place and orientation

FROZEN_ODB ?= $(LANE_DIR)/6_final.odb
ECO_ODB ?= $(BUILD)/mpdtc_lane_eco/6_final.odb
ECO_CHECK_DIR ?= $(CHECKS_DIR)/eco
ECO_CHECK_OPENROAD = taskset -c $(CHECK_CPUS) openroad -no_init -exit

# The databases are read as they stand, never rebuilt from here.
.PHONY: eco-kept eco-kept-bad
eco-kept:
	@mkdir -p $(ECO_CHECK_DIR)
	@FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_ODB) $(ECO_CHECK_OPENROAD) scripts/instances_kept.tcl > $(ECO_CHECK_DIR)/kept.log 2>&1; \
	  status=$$?; grep -v -e "^\[INFO ORD" -e "^OpenROAD" -e "^Features" -e "^This program" -e "^Components" $(ECO_CHECK_DIR)/kept.log; exit $$status

# A copy of the frozen lane with every tenth instance moved one site must fail, and so must a missing ECO database.
eco-kept-bad:
	@mkdir -p $(ECO_CHECK_DIR)
	@DAMAGE_IN=$(FROZEN_ODB) DAMAGE_OUT=$(ECO_CHECK_DIR)/moved.odb $(ECO_CHECK_OPENROAD) scripts/damage_placement.tcl \
	  > $(ECO_CHECK_DIR)/damage.log 2>&1 || { tail -5 $(ECO_CHECK_DIR)/damage.log; exit 1; }
	@grep "^Moved" $(ECO_CHECK_DIR)/damage.log
	@FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_CHECK_DIR)/moved.odb $(ECO_CHECK_OPENROAD) scripts/instances_kept.tcl \
	  > $(ECO_CHECK_DIR)/moved.log 2>&1; status=$$?; grep -E "^(FIGURE|PASS|FAIL)" $(ECO_CHECK_DIR)/moved.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL instances_kept" $(ECO_CHECK_DIR)/moved.log && ! grep -q "^PASS" $(ECO_CHECK_DIR)/moved.log; then \
	    echo "eco-kept failed on the moved copy, as it must"; else echo "eco-kept did not fail on the moved copy"; exit 1; fi
	@rm -f $(ECO_CHECK_DIR)/missing.odb
	@FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_CHECK_DIR)/missing.odb $(ECO_CHECK_OPENROAD) scripts/instances_kept.tcl \
	  > $(ECO_CHECK_DIR)/missing.log 2>&1; status=$$?; grep -E "^(FIGURE|PASS|FAIL)" $(ECO_CHECK_DIR)/missing.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL instances_kept: no database" $(ECO_CHECK_DIR)/missing.log; then \
	    echo "eco-kept failed on the missing database, as it must"; else echo "eco-kept did not fail on the missing database"; exit 1; fi
