# Lane partition (mpdtc_lane): synthesis, floorplan, placement, clock tree, routing, GDS, checks and abstract views

LANE_DIR ?= $(BUILD)/mpdtc_lane
MULTIPLIERS ?= 4
# Routing gives the same database only at the same thread count, so the count and the CPUs are pinned.
LANE_THREADS ?= 8
LANE_CPUS ?= 0-7
LANE_RTL ?= $(sort $(wildcard rtl/mpdtc_lane*.sv)) $(wildcard rtl/mpdtc_mult.sv rtl/mpdtc_divider.sv rtl/mpdtc_sram.sv rtl/mpdtc_clock_gate.sv)
LANE_SDC_FILES := flow/lane/lane.sdc constraints/mpdtc_lane.interface.sdc
LANE_LIB_TCL := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/checks.tcl

LANE_ENV = LANE_DIR=$(LANE_DIR) MULTIPLIERS=$(MULTIPLIERS) LANE_RTL="$(LANE_RTL)" THREADS=$(LANE_THREADS) TMPDIR=/tmp
LANE_OPENROAD = $(LANE_ENV) taskset -c $(LANE_CPUS) openroad -no_init -exit -threads $(LANE_THREADS)

# Runs a lane stage script with its log, and shows the log's end when it fails
define lane_run
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "lane: $(1)"
	@/usr/bin/time -f "lane: $(1) took %e s" env $(2) > $(LANE_DIR)/logs/$(1).log 2>&1 || { tail -30 $(LANE_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(LANE_DIR)/logs/$(1).log
endef

.PHONY: lane-synth lane-floorplan lane-gplace lane-place lane-cts lane-grt lane-route lane-final lane-gds lane-signoff
.PHONY: lane-abstract lane-check lane-ci lane-counts
.PHONY: floorplan-check floorplan-check-bad lane-check-bad
lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-gplace: $(LANE_DIR)/3_1_gplace.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-grt: $(LANE_DIR)/5_1_grt.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds
lane-ci: lane-check floorplan-check

# Synthesis
$(LANE_DIR)/1_synth.hash: $(LANE_RTL) flow/lane/synth.tcl $(SRAM_LIB) FORCE
	$(call stamp,$(MULTIPLIERS) $(DONT_USE_CELLS) $(LIB_SLOW))
$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.hash
	$(call lane_run,1_synth,$(LANE_ENV) yosys -c flow/lane/synth.tcl)
	@grep -E "cells$$|Chip area" $(LANE_DIR)/reports/synth_stat.txt

# Cell counts at the first synthesis for each multiplier count
lane-counts:
	for m in 4 5 6; do $(MAKE) --no-print-directory lane-synth MULTIPLIERS=$$m LANE_DIR=$(LANE_DIR)/count_m$$m || exit 1; done
	sh flow/lib/cell_counts.sh $(LANE_DIR)/count_m4 $(LANE_DIR)/count_m5 $(LANE_DIR)/count_m6 > $(LANE_DIR)/cell_counts.txt
	cat $(LANE_DIR)/cell_counts.txt

# Floorplan, power grid and scan replacement
LANE_FLOORPLAN_SCRIPTS := flow/lane/setup.tcl flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/top/grid.tcl $(LANE_LIB_TCL)
$(LANE_DIR)/2_floorplan.hash: $(LANE_DIR)/1_synth.v $(SRAM_LEF) $(LANE_FLOORPLAN_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF))
$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.hash
	$(call lane_run,2_floorplan,$(LANE_OPENROAD) flow/lane/floorplan.tcl)
	@grep -E "^Cell area|^SRAM" $(LANE_DIR)/logs/2_floorplan.log

# Global placement and scan stitching
LANE_GPLACE_SCRIPTS := flow/lane/setup.tcl flow/lane/place_global.tcl $(LANE_LIB_TCL)
$(LANE_DIR)/3_1_gplace.hash: $(LANE_DIR)/2_floorplan.odb $(LANE_GPLACE_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(LANE_DIR)/3_1_gplace.odb: $(LANE_DIR)/3_1_gplace.hash
	$(call lane_run,3_1_gplace,$(LANE_OPENROAD) flow/lane/place_global.tcl)
	@grep -E "^Chain" $(LANE_DIR)/logs/3_1_gplace.log

# Repair, detailed placement, placed timing and the picture
LANE_PLACE_SCRIPTS := flow/lane/setup.tcl flow/lane/place.tcl flow/top/image.py $(LANE_LIB_TCL)
$(LANE_DIR)/3_place.hash: $(LANE_DIR)/3_1_gplace.odb $(LANE_PLACE_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_place.hash
	$(call lane_run,3_place,$(LANE_OPENROAD) flow/lane/place.tcl)
	@cat $(LANE_DIR)/reports/place_summary.txt

# Clock tree, with setup and hold repair against it
LANE_CTS_SCRIPTS := flow/lane/setup.tcl flow/lane/clock.tcl flow/lib/clock_tree.tcl flow/lane/cts.tcl $(LANE_LIB_TCL)
$(LANE_DIR)/4_cts.hash: $(LANE_DIR)/3_place.odb $(LANE_CTS_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/4_cts.hash
	$(call lane_run,4_cts,$(LANE_OPENROAD) flow/lane/cts.tcl)
	@cat $(LANE_DIR)/reports/cts_summary.txt $(LANE_DIR)/reports/cts_clock.txt

# Global routing, repair on routed parasitics and antenna repair
LANE_ROUTE_SCRIPTS := flow/lane/setup.tcl flow/lane/clock.tcl flow/lib/clock_tree.tcl flow/lane/routing.tcl $(LANE_LIB_TCL)
$(LANE_DIR)/5_1_grt.hash: $(LANE_DIR)/4_cts.odb flow/lane/route_global.tcl $(LANE_ROUTE_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/5_1_grt.hash
	$(call lane_run,5_1_grt,$(LANE_OPENROAD) flow/lane/route_global.tcl)
	@grep -E "^\[INFO GRT-0(096|097|098)\]|^(Total|met[1-4]) " $(LANE_DIR)/logs/5_1_grt.log | tail -6
	@cat $(LANE_DIR)/reports/grt_summary.txt

# Detailed routing
$(LANE_DIR)/5_2_route.hash: $(LANE_DIR)/5_1_grt.odb flow/lane/route.tcl $(LANE_ROUTE_SCRIPTS) FORCE
	$(call stamp,$(TECH_LEF))
$(LANE_DIR)/5_2_route.odb: $(LANE_DIR)/5_2_route.hash
	$(call lane_run,5_2_route,$(LANE_OPENROAD) flow/lane/route.tcl)
	@grep -E "DRT-0199|ANT-0002|violations" $(LANE_DIR)/logs/5_2_route.log | tail -3

# Antenna and electrical repair rounds on the detailed routes
$(LANE_DIR)/5_route.hash: $(LANE_DIR)/5_2_route.odb flow/lane/route_repair.tcl flow/lib/reroute.tcl flow/lib/route_eco.tcl flow/lib/extract.tcl $(LANE_ROUTE_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(LANE_DIR)/5_route.odb: $(LANE_DIR)/5_route.hash
	$(call lane_run,5_route,$(LANE_OPENROAD) flow/lane/route_repair.tcl)
	@grep -E "^Repair round|ANT-0002" $(LANE_DIR)/logs/5_route.log | tail -8

# Fill, final database with its DEF, netlist and parasitics, and extracted timing
LANE_FINAL := $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v \
  $(LANE_DIR)/6_final_slow.spef $(LANE_DIR)/6_final_typical.spef $(LANE_DIR)/6_final_fast.spef
$(LANE_DIR)/6_final.hash: $(LANE_DIR)/5_route.odb flow/lane/final.tcl flow/lib/reroute.tcl flow/lib/route_eco.tcl flow/lib/extract.tcl $(LANE_ROUTE_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(LANE_FINAL) &: $(LANE_DIR)/6_final.hash
	$(call lane_run,6_final,$(LANE_OPENROAD) flow/lane/final.tcl)
	@cat $(LANE_DIR)/reports/final_summary.txt $(LANE_DIR)/reports/final_clock.txt

# GDS from the final DEF, with the kit's cell and SRAM layouts read in place
LANE_GDS_SOURCES := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM_NAME).gds
$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def flow/lib/stream_gds.py $(SRAM_LEF)
	$(call lane_run,6_gds,taskset -c $(LANE_CPUS) klayout -zz -r flow/lib/stream_gds.py -rd design=mpdtc_lane \
	  -rd def_file=$< -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(LANE_GDS_SOURCES)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd out=$@.tmp)
	@mv $@.tmp $@

# Sign-off of the routed lane
LANE_SIGNOFF_DIR ?= $(BUILD)/signoff/mpdtc_lane
LANE_SIGNOFF_JOBS ?= 8
lane-signoff: $(LANE_DIR)/6_final.gds
	signoff run signoff/mpdtc_lane.toml $(SIGNOFF_FLAGS) -j $(LANE_SIGNOFF_JOBS) --out $(LANE_SIGNOFF_DIR)

# Abstract and one timing view per corner, each corner in a session of its own, from the routed database
# and its extracted parasitics. The source was once the routed database where it existed when make read
# this file, and the placed one otherwise: a single `make signoff` from an empty folder then wrote the
# views from the placed lane (ideal clock, 38 ns of clock-tree path at ss), and the top balanced its
# tree to them. Views of the placed lane are still made with LANE_VIEW_SOURCE=$(LANE_DIR)/3_place.odb.
LANE_VIEW_SOURCE ?= $(LANE_DIR)/6_final.odb
lane-abstract: $(LANE_DIR)/mpdtc_lane.lef $(LANE_DIR)/mpdtc_lane_slow.lib $(LANE_DIR)/mpdtc_lane_typical.lib $(LANE_DIR)/mpdtc_lane_fast.lib
$(LANE_DIR)/mpdtc_lane.lef: $(LANE_VIEW_SOURCE) flow/lane/abstract.tcl flow/lane/views.sdc
	$(call lane_run,abstract_lef,LANE_VIEW_SOURCE=$< VIEW=lef $(LANE_OPENROAD) flow/lane/abstract.tcl)
$(LANE_DIR)/mpdtc_lane_%.lib: $(LANE_VIEW_SOURCE) flow/lane/abstract.tcl flow/lane/views.sdc constraints/mpdtc_lane.interface.sdc \
  constraints/mpdtc_lane.clock_edge.sdc
	$(call lane_run,abstract_$*,LANE_VIEW_SOURCE=$< VIEW=$* $(LANE_OPENROAD) flow/lane/abstract.tcl)

# Checks after global placement: constraints, endpoints, macros and supplies, then the floorplan and scan targets
lane-check: $(LANE_DIR)/3_1_gplace.odb
	$(LANE_OPENROAD) flow/lane/check.tcl
FLOORPLAN_CHECK_ODB ?= $(LANE_DIR)/3_place.odb
floorplan-check: $(FLOORPLAN_CHECK_ODB)
	$(LANE_ENV) CHECK_ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# Each check must fail on a damaged copy: a moved SRAM and pin for the floorplan check, chains stitched
# along the bands' length before their order from south to north for its scan order item, and for the lane
# checks an SDC that names a missing port, one without output delays, an SRAM outside the die and an open supply
floorplan-check-bad: $(LANE_DIR)/3_place.odb
	@mkdir -p $(LANE_DIR)/bad
	DAMAGE_IN=$< DAMAGE_OUT=$(LANE_DIR)/bad/floorplan.odb DAMAGE="sram_off_edge pin_on_north" openroad -no_init -exit scripts/damage_lane.tcl
	@if $(LANE_ENV) CHECK_ODB=$(LANE_DIR)/bad/floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a damaged database"; exit 1; else echo "floorplan check failed on the damaged database, as it must"; fi
	$(LANE_ENV) DAMAGE_IN=$< DAMAGE_OUT=$(LANE_DIR)/bad/scan_order.odb DAMAGE=scan_band_order \
	  openroad -no_init -exit scripts/damage_lane.tcl > $(LANE_DIR)/bad/scan_order_damage.log 2>&1 || { tail -20 $(LANE_DIR)/bad/scan_order_damage.log; exit 1; }
	@$(LANE_ENV) CHECK_ODB=$(LANE_DIR)/bad/scan_order.odb openroad -no_init -exit scripts/check_floorplan.tcl > $(LANE_DIR)/bad/scan_order.log 2>&1; \
	if grep -q "^FAIL scan_order" $(LANE_DIR)/bad/scan_order.log && grep -q "^FLOORPLAN CHECK FAILED" $(LANE_DIR)/bad/scan_order.log; then \
	  echo "floorplan check scan_order failed on its damaged copy, as it must: $$(grep -m1 "^FAIL scan_order" $(LANE_DIR)/bad/scan_order.log)"; \
	else echo "floorplan check scan_order did not fail on its damaged copy"; exit 1; fi
lane-check-bad: $(LANE_DIR)/3_1_gplace.odb
	@mkdir -p $(LANE_DIR)/bad
	sed 's/res_valid res_data/res_valid res_ready res_data/' constraints/mpdtc_lane.interface.sdc > $(LANE_DIR)/bad/unmatched.interface.sdc
	sed 's#.. .. constraints mpdtc_lane.interface.sdc#unmatched.interface.sdc#' flow/lane/lane.sdc > $(LANE_DIR)/bad/unmatched.sdc
	grep -v "set_output_delay" constraints/mpdtc_lane.interface.sdc > $(LANE_DIR)/bad/unconstrained.interface.sdc
	sed 's#.. .. constraints mpdtc_lane.interface.sdc#unconstrained.interface.sdc#' flow/lane/lane.sdc > $(LANE_DIR)/bad/unconstrained.sdc
	DAMAGE_IN=$< DAMAGE_OUT=$(LANE_DIR)/bad/outside.odb DAMAGE=sram_outside_die openroad -no_init -exit scripts/damage_lane.tcl
	DAMAGE_IN=$< DAMAGE_OUT=$(LANE_DIR)/bad/supply.odb DAMAGE=open_supply openroad -no_init -exit scripts/damage_lane.tcl
	@for case in "$<:$(LANE_DIR)/bad/unmatched.sdc:constraints" "$<:$(LANE_DIR)/bad/unconstrained.sdc:constrained" \
	    "$(LANE_DIR)/bad/outside.odb:flow/lane/lane.sdc:macro" "$(LANE_DIR)/bad/supply.odb:flow/lane/lane.sdc:supply"; do \
	  odb=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; item=$${rest#*:}; \
	  $(LANE_ENV) CHECK_ODB=$$odb CHECK_SDC=$$sdc openroad -no_init -exit flow/lane/check.tcl > $(LANE_DIR)/bad/$$item.log 2>&1; \
	  if grep -q "^FAIL $$item" $(LANE_DIR)/bad/$$item.log && grep -q "^CHECKS FAILED" $(LANE_DIR)/bad/$$item.log; then \
	    echo "lane check $$item failed on its damaged copy, as it must: $$(grep -m1 "^FAIL $$item" $(LANE_DIR)/bad/$$item.log)"; \
	  else echo "lane check $$item did not fail on its damaged copy"; exit 1; fi; \
	done

# Views from the lane after its clock tree, so that the top can start before the lane is routed.
# The top's final timing and sign-off use the views of the routed lane.
LANE_EARLY_VIEWS ?= $(LANE_DIR)/views_cts
.PHONY: lane-early-views
lane-early-views: $(LANE_DIR)/4_cts.odb flow/lane/abstract.tcl flow/lane/views.sdc
	@mkdir -p $(LANE_EARLY_VIEWS)
	for view in lef slow typical fast; do \
	  VIEW_DIR=$(LANE_EARLY_VIEWS) LANE_VIEW_SOURCE=$< VIEW=$$view $(LANE_OPENROAD) flow/lane/abstract.tcl \
	    > $(LANE_EARLY_VIEWS)/$$view.log 2>&1 || { tail -20 $(LANE_EARLY_VIEWS)/$$view.log; exit 1; }; \
	done
