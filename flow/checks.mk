# The project's own checks beside the sign-off command: scan shift, the result-to-command bound,
# floorplan and clock figures, and flat timing across both levels. Each has a target that must fail on a bad input.

CHECKS_DIR ?= $(BUILD)/checks
CHECK_CPUS ?= 12-14
LANE_DIR ?= $(BUILD)/mpdtc_lane
TOP_DIR ?= $(BUILD)/mpdtc
TOP_LANE_LIB_SLOW ?= $(LANE_DIR)/mpdtc_lane_slow.lib
TOP_LANE_LIB_FAST ?= $(LANE_DIR)/mpdtc_lane_fast.lib
export CHECK_CPUS

# Routed data once it exists, placed data before
final_or_placed = $(firstword $(wildcard $(1)/6_final.$(2)) $(1)/$(3))

.PHONY: checks checks-bad scan-sim scan-sim-bad reset-sim reset-sim-bad result-bound result-bound-bad
.PHONY: floorplan-figures floorplan-figures-bad flat-timing flat-timing-estimate flat-timing-bad lane-edge lane-edge-bad
checks: scan-sim reset-sim result-bound floorplan-figures flat-timing lane-edge
checks-bad: scan-sim-bad reset-sim-bad result-bound-bad floorplan-figures-bad flat-timing-bad power-sources-bad lane-edge-bad

# Scan shift through every chain of both netlists
# The placed top level has no netlist of its own, so the script writes one from its database.
SCAN_LANE_NETLIST ?= $(call final_or_placed,$(LANE_DIR),v,3_place.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/6_final.v $(TOP_DIR)/3_place.v) $(TOP_DIR)/3_place.odb)
SCAN_ENV = LANE_NETLIST=$(SCAN_LANE_NETLIST) LANE_CHAINS=$(LANE_DIR)/scan_chains.txt \
  TOP_NETLIST=$(SCAN_TOP_NETLIST) TOP_CHAINS=$(TOP_DIR)/reports/scan_chains.txt SCAN_SIM_DIR=$(CHECKS_DIR)/scan
scan-sim:
	$(SCAN_ENV) scripts/scan_sim.sh
scan-sim-bad:
	@mkdir -p $(CHECKS_DIR)/scan
	@$(SCAN_ENV) scripts/scan_sim.sh --bad > $(CHECKS_DIR)/scan/bad.log 2>&1; cat $(CHECKS_DIR)/scan/bad.log
	@if grep -q "^FAIL chain 1: the pattern came out after" $(CHECKS_DIR)/scan/bad.log && grep -q "^SCAN FAIL" $(CHECKS_DIR)/scan/bad.log; then \
	  echo "scan-sim failed on the broken chain, as it must"; else echo "scan-sim did not fail on the broken chain"; exit 1; fi

# No control output unknown after reset, four-state in Icarus
reset-sim:
	scripts/reset_sim.sh
reset-sim-bad:
	@mkdir -p $(CHECKS_DIR)/reset
	@scripts/reset_sim.sh --bad > $(CHECKS_DIR)/reset/bad.log 2>&1; echo "exit status $$?" >> $(CHECKS_DIR)/reset/bad.log
	@tail -3 $(CHECKS_DIR)/reset/bad.log
	@if grep -q "^exit status [1-9]" $(CHECKS_DIR)/reset/bad.log; then \
	  echo "reset-sim failed on the damaged reset, as it must"; else echo "reset-sim did not fail on the damaged reset"; exit 1; fi

# Last lane result to command port, at most 5 cycles
result-bound:
	RESULT_BOUND_DIR=$(CHECKS_DIR)/bound scripts/result_bound.sh
result-bound-bad:
	@mkdir -p $(CHECKS_DIR)/bound
	@RESULT_BOUND_DIR=$(CHECKS_DIR)/bound scripts/result_bound.sh --bad > $(CHECKS_DIR)/bound/bad.log 2>&1; cat $(CHECKS_DIR)/bound/bad.log
	@if grep -q "^FAIL result_to_command_cycles [6-9]" $(CHECKS_DIR)/bound/bad.log && ! grep -q "^PASS" $(CHECKS_DIR)/bound/bad.log; then \
	  echo "result-bound failed on the late reduction, as it must"; else echo "result-bound did not fail on the late reduction"; exit 1; fi

# Floorplan and clock figures of both levels
# Clock figures are required once the routed database exists, and are left open on placed data.
FIGURES_LANE_ODB ?= $(call final_or_placed,$(LANE_DIR),odb,3_place.odb)
FIGURES_TOP_ODB ?= $(call final_or_placed,$(TOP_DIR),odb,3_place.odb)
FIGURES_OPENROAD = taskset -c $(CHECK_CPUS) openroad -no_init -exit -threads 3 scripts/floorplan_figures.tcl
figures_spef = $(if $(wildcard $(1)/6_final.odb),FIGURES_SPEF_SLOW=$(1)/6_final_slow.spef FIGURES_SPEF_FAST=$(1)/6_final_fast.spef)
figures_clock = FIGURES_CLOCK=$(if $(filter %6_final.odb,$(1)),required,optional)
floorplan-figures: $(SRAM_LIB)
	@mkdir -p $(CHECKS_DIR)/floorplan
	FIGURES_ODB=$(FIGURES_LANE_ODB) FIGURES_SDC=constraints/mpdtc_lane.func.sdc $(call figures_clock,$(FIGURES_LANE_ODB)) \
	  $(call figures_spef,$(LANE_DIR)) $(FIGURES_OPENROAD) 2>&1 | tee $(CHECKS_DIR)/floorplan/mpdtc_lane.log
	FIGURES_ODB=$(FIGURES_TOP_ODB) FIGURES_SDC=constraints/mpdtc.func.sdc $(call figures_clock,$(FIGURES_TOP_ODB)) \
	  LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) \
	  $(call figures_spef,$(TOP_DIR)) $(FIGURES_OPENROAD) 2>&1 | tee $(CHECKS_DIR)/floorplan/mpdtc.log
	@grep -q "^FLOORPLAN FIGURES PASSED" $(CHECKS_DIR)/floorplan/mpdtc_lane.log && grep -q "^FLOORPLAN FIGURES PASSED" $(CHECKS_DIR)/floorplan/mpdtc.log
	@if [ -f $(TOP_DIR)/6_final.odb ]; then \
	  LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(CHECKS_DIR)/floorplan/flat FLAT_MODES=func FLAT_CLOCK_ONLY=1 \
	    scripts/flat_timing.sh 2>&1 | tee $(CHECKS_DIR)/floorplan/lane_clock.log; \
	  grep -q "^flat-timing: every mode and corner met" $(CHECKS_DIR)/floorplan/lane_clock.log; \
	else echo "Lane clocks: not measured on placed data"; fi

# A damaged copy of the top: lane 1 moved 20 um west, off the middle column, and cmd_valid moved to the north edge
floorplan-figures-bad:
	@mkdir -p $(CHECKS_DIR)/floorplan
	DAMAGE_IN=$(FIGURES_TOP_ODB) DAMAGE_OUT=$(CHECKS_DIR)/floorplan/bad_mpdtc.odb DAMAGE="lane_moved pin_moved" \
	  taskset -c $(CHECK_CPUS) openroad -no_init -exit scripts/damage_top.tcl > $(CHECKS_DIR)/floorplan/damage.log 2>&1
	@FIGURES_ODB=$(CHECKS_DIR)/floorplan/bad_mpdtc.odb FIGURES_SDC=constraints/mpdtc.func.sdc FIGURES_CLOCK=optional \
	  LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) $(FIGURES_OPENROAD) > $(CHECKS_DIR)/floorplan/bad.log 2>&1; grep -E "^(FAIL|FLOORPLAN)" $(CHECKS_DIR)/floorplan/bad.log
	@if grep -q "^FAIL lane1_abuts_column" $(CHECKS_DIR)/floorplan/bad.log && grep -q "^FAIL pin_sides" $(CHECKS_DIR)/floorplan/bad.log \
	    && grep -q "^FLOORPLAN FIGURES FAILED" $(CHECKS_DIR)/floorplan/bad.log; then \
	  echo "floorplan-figures failed on the damaged top, as it must"; else echo "floorplan-figures did not fail on the damaged top"; exit 1; fi
	sed 's/sky130_fd_sc_hd__clkbuf_16 clkbuf_0_clk /sky130_fd_sc_hd__clkdlybuf4s50_1 clkbuf_0_clk /' $(LANE_DIR)/6_final.v \
	  > $(CHECKS_DIR)/floorplan/bad_lane_clock.v
	@grep -q "clkdlybuf4s50_1 clkbuf_0_clk " $(CHECKS_DIR)/floorplan/bad_lane_clock.v || { echo "no lane clock root to damage"; exit 1; }
	@LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(CHECKS_DIR)/floorplan/bad_flat FLAT_MODES=func FLAT_CORNERS="slow fast" \
	  FLAT_CLOCK_ONLY=1 FLAT_LANE_NETLIST=$(CHECKS_DIR)/floorplan/bad_lane_clock.v scripts/flat_timing.sh \
	  > $(CHECKS_DIR)/floorplan/bad_lane_clock.log 2>&1; grep -E "^(FAIL|flat)" $(CHECKS_DIR)/floorplan/bad_lane_clock.log
	@if grep -q "^FAIL u_lane0 registers +[0-9.]* ns from the top's register mean at slow" $(CHECKS_DIR)/floorplan/bad_lane_clock.log && \
	  grep -q "^FAIL u_lane3 registers +[0-9.]* ns from the top's register mean at fast" $(CHECKS_DIR)/floorplan/bad_lane_clock.log; then \
	  echo "the lane clock measure failed on the lanes' delayed clock root, as it must"; \
	  else echo "the lane clock measure did not fail on the lanes' delayed clock root"; exit 1; fi

# Flat timing across both levels: routed data with extracted parasitics, or estimates from the placed data
flat-timing: $(SRAM_LIB)
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(CHECKS_DIR)/flat scripts/flat_timing.sh
flat-timing-estimate: $(SRAM_LIB)
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(CHECKS_DIR)/flat scripts/flat_timing.sh --estimate
# The top with the changed lanes (mpdtc_eco): the same script on the lane change's netlist and parasitics
.PHONY: flat-timing-eco
flat-timing-eco: $(SRAM_LIB)
	LANE_DIR=$(LANE_ECO_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(CHECKS_DIR)/flat_eco scripts/flat_timing.sh

# A missing lane SPEF and a lane SPEF with one loaded net taken out must each fail one session on placed
# data, the latter on that net alone in each of the four lanes, and lane pins and lane clock sinks named wrongly must fail one on routed data.
FLAT_BAD_DIR = $(CHECKS_DIR)/flat/bad
flat-timing-bad: $(SRAM_LIB)
	@mkdir -p $(FLAT_BAD_DIR)
	@LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(FLAT_BAD_DIR)/missing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_LANE_SPEF=$(FLAT_BAD_DIR)/missing.spef scripts/flat_timing.sh --estimate > $(FLAT_BAD_DIR)/missing.log 2>&1; \
	  grep -E "^(FAIL|flat)" $(FLAT_BAD_DIR)/missing.log
	@if grep -q "^FAIL missing or empty: $(FLAT_BAD_DIR)/missing.spef" $(FLAT_BAD_DIR)/missing.log; then \
	  echo "flat-timing failed on the missing SPEF, as it must"; else echo "flat-timing did not fail on the missing SPEF"; exit 1; fi
	awk '/^\*D_NET / && ++seen == 100 { skip = 1; print "dropped net " $$2 > "/dev/stderr" } \
	  skip && /^\*END/ { skip = 0; next } !skip' $(FLAT_BAD_DIR)/missing/estimate/mpdtc_lane_estimate.spef > $(FLAT_BAD_DIR)/unannotated.spef
	@LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(FLAT_BAD_DIR)/unannotated FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_LANE_SPEF=$(FLAT_BAD_DIR)/unannotated.spef scripts/flat_timing.sh --estimate > $(FLAT_BAD_DIR)/unannotated.log 2>&1; \
	  grep -E "^(FAIL|flat)" $(FLAT_BAD_DIR)/unannotated.log
	@if grep -q "^FAIL 4 drivers without parasitics" $(FLAT_BAD_DIR)/unannotated.log; then \
	  echo "flat-timing failed on the one unannotated net in each lane, as it must"; else echo "flat-timing did not fail on the unannotated net"; exit 1; fi
	@LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(FLAT_BAD_DIR)/group FLAT_MODES=func FLAT_CORNERS=slow FLAT_BAD_GROUP=1 \
	  scripts/flat_timing.sh > $(FLAT_BAD_DIR)/group.log 2>&1; \
	  grep -E "^(FAIL|flat)" $(FLAT_BAD_DIR)/group.log
	@if grep -q "^FAIL no pins of group broadcast on u_lane0" $(FLAT_BAD_DIR)/group.log && \
	  grep -q "^FAIL no timed setup path through the broadcast pins" $(FLAT_BAD_DIR)/group.log && \
	  grep -q "^FAIL no clock sinks among the u_lane0 registers" $(FLAT_BAD_DIR)/group.log; then \
	  echo "flat-timing failed on the misnamed lane pins and clock sinks, as it must"; \
	  else echo "flat-timing did not fail on the misnamed lane pins and clock sinks"; exit 1; fi

# Transition at the lanes' clock pins of the routed top against the lane's budget, at each corner
EDGE_DIR = $(CHECKS_DIR)/edge
EDGE_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=flow/top/flow.sdc THREADS=1 DONT_USE_CELLS="$(TOP_DONT_USE)" \
  LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) LANE_LIB_TYPICAL=$(TOP_LANE_LIB_TYPICAL)
lane-edge: $(SRAM_LIB)
	@mkdir -p $(EDGE_DIR)
	@test -f $(TOP_DIR)/6_final.odb || { echo "lane-edge: no routed top at $(TOP_DIR)/6_final.odb"; exit 1; }
	@for corner in slow typical fast; do \
	  $(EDGE_ENV) EDGE_ODB=$(TOP_DIR)/6_final.odb EDGE_CORNER=$$corner EDGE_REPORT=$(EDGE_DIR)/$$corner.txt \
	    taskset -c $(CHECK_CPUS) openroad -no_init -exit flow/top/lane_edge.tcl > $(EDGE_DIR)/$$corner.log 2>&1; \
	  status=$$?; cat $(EDGE_DIR)/$$corner.txt 2>/dev/null; grep -E "^LANE CLOCK EDGE" $(EDGE_DIR)/$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(EDGE_DIR)/$$corner.log; exit 1; fi; done

# A damaged copy of the routed top, with lane 0's clock buffer a clkbuf_1, timed with the top's own parasitics
lane-edge-bad: $(SRAM_LIB)
	@mkdir -p $(EDGE_DIR)/bad
	DAMAGE_IN=$(TOP_DIR)/6_final.odb DAMAGE_OUT=$(EDGE_DIR)/bad/mpdtc.odb DAMAGE=lane_clock_weak \
	  taskset -c $(CHECK_CPUS) openroad -no_init -exit scripts/damage_top.tcl > $(EDGE_DIR)/bad/damage.log 2>&1
	@$(EDGE_ENV) EDGE_ODB=$(EDGE_DIR)/bad/mpdtc.odb EDGE_SPEF=$(TOP_DIR)/6_final_slow.spef EDGE_CORNER=slow \
	  EDGE_REPORT=$(EDGE_DIR)/bad/slow.txt taskset -c $(CHECK_CPUS) openroad -no_init -exit flow/top/lane_edge.tcl \
	  > $(EDGE_DIR)/bad/slow.log 2>&1; cat $(EDGE_DIR)/bad/slow.txt; grep -E "^LANE CLOCK EDGE" $(EDGE_DIR)/bad/slow.log
	@if grep -q "^u_lane0 .* over" $(EDGE_DIR)/bad/slow.txt && ! grep -q "^u_lane[123] .* over" $(EDGE_DIR)/bad/slow.txt \
	    && grep -q "^LANE CLOCK EDGE OVER BUDGET at 1 lane pins" $(EDGE_DIR)/bad/slow.log; then \
	  echo "lane-edge failed on lane 0's weak clock buffer alone, as it must"; \
	  else echo "lane-edge did not fail on lane 0's weak clock buffer alone"; exit 1; fi

# Supply feed points of sign-off's IR check, written into signoff/ from the routed lane and top
.PHONY: power-sources power-sources-bad
SOURCES_LANE_ODB ?= $(LANE_DIR)/6_final.odb
SOURCES_TOP_ODB ?= $(TOP_DIR)/6_final.odb
SOURCES_OPENROAD = taskset -c $(CHECK_CPUS) openroad -no_init -exit scripts/power_sources.tcl
power-sources:
	SOURCES_LANE_ODB=$(SOURCES_LANE_ODB) SOURCES_TOP_ODB=$(SOURCES_TOP_ODB) SOURCES_DIR=signoff $(SOURCES_OPENROAD)

# The lane's database in place of the top's has no met5 strap from edge to edge and none at the pairs' rows.
SOURCES_BAD_DIR = $(CHECKS_DIR)/sources
power-sources-bad:
	@rm -rf $(SOURCES_BAD_DIR); mkdir -p $(SOURCES_BAD_DIR)
	@SOURCES_LANE_ODB=$(SOURCES_LANE_ODB) SOURCES_TOP_ODB=$(SOURCES_LANE_ODB) SOURCES_DIR=$(SOURCES_BAD_DIR) \
	  $(SOURCES_OPENROAD) > $(SOURCES_BAD_DIR)/bad.log 2>&1; echo "exit status $$?" >> $(SOURCES_BAD_DIR)/bad.log
	@grep -E "^(FAIL|POWER SOURCES|exit status)" $(SOURCES_BAD_DIR)/bad.log
	@if grep -q "^FAIL no met5 strap of VPWR runs from the west to the east core edge" $(SOURCES_BAD_DIR)/bad.log \
	    && grep -q "^FAIL no met4 strap of VPWR in mpdtc_lane crosses" $(SOURCES_BAD_DIR)/bad.log \
	    && grep -q "^exit status [1-9]" $(SOURCES_BAD_DIR)/bad.log && ! ls $(SOURCES_BAD_DIR)/*.toml > /dev/null 2>&1; then \
	  echo "power-sources failed on the lane's database as the top's, as it must"; \
	  else echo "power-sources did not fail on the lane's database as the top's"; exit 1; fi

# The gated RTL against release 1.1's, cycle by cycle at the ports of both levels (about 4 minutes), and
# the same with the lane's result gate never opening, which must differ. Release 1.1's RTL comes from the
# repository's history.
.PHONY: rtl-compare rtl-compare-bad
rtl-compare:
	RTL_COMPARE_DIR=$(CHECKS_DIR)/rtl_compare scripts/rtl_compare.sh
rtl-compare-bad:
	@mkdir -p $(CHECKS_DIR)/rtl_compare
	@RTL_COMPARE_DIR=$(CHECKS_DIR)/rtl_compare scripts/rtl_compare.sh --bad > $(CHECKS_DIR)/rtl_compare/bad.log 2>&1; \
	  echo "exit status $$?" >> $(CHECKS_DIR)/rtl_compare/bad.log
	@tail -3 $(CHECKS_DIR)/rtl_compare/bad.log
	@if grep -q "^DIFFER top_workload" $(CHECKS_DIR)/rtl_compare/bad.log && grep -q "^RTL COMPARE FAIL" $(CHECKS_DIR)/rtl_compare/bad.log \
	    && grep -q "^exit status 1" $(CHECKS_DIR)/rtl_compare/bad.log; then \
	  echo "rtl-compare failed on the closed result gate, as it must"; else echo "rtl-compare did not fail on the closed result gate"; exit 1; fi
