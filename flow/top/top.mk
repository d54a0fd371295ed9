# Top level (mpdtc): synthesis to GDS, with the lanes as the hardened partition

TOP_DIR ?= $(BUILD)/mpdtc
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
# Pinned as for the lane; the top's CPUs are apart from the lane change's, so that both build side by side.
TOP_THREADS ?= 7
TOP_CPUS ?= 8-14
TOP_SDC := flow/top/flow.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/mpdtc.func.sdc

# Enable flops have no scan twin that the scan replacement knows, so synthesis may not use them.
TOP_DONT_USE := $(DONT_USE_CELLS) sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# The lane's abstract and timing views, from lane-abstract. With the timing views set empty, the
# lane is a bare outline and no path into or out of it is timed.
TOP_LANE_LEF ?= $(BUILD)/mpdtc_lane/mpdtc_lane.lef
TOP_LANE_LIB_SLOW ?= $(BUILD)/mpdtc_lane/mpdtc_lane_slow.lib
TOP_LANE_LIB_FAST ?= $(BUILD)/mpdtc_lane/mpdtc_lane_fast.lib
TOP_LANE_LIB_TYPICAL ?= $(BUILD)/mpdtc_lane/mpdtc_lane_typical.lib
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST)

TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_RTL="$(TOP_RTL)" THREADS=$(TOP_THREADS) TMPDIR=/tmp \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST) \
  LANE_LIB_TYPICAL=$(TOP_LANE_LIB_TYPICAL)
TOP_OPENROAD = $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -no_init -exit

# Runs a top stage with its log and run time, and shows the log's end when it fails
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: $(1)"
	@/usr/bin/time -f "top: $(1) took %e s" env $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/$(1).log
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-signoff
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds $(TOP_DIR)/reports/lane_edge_final.done

# Synthesis
$(TOP_DIR)/1_synth.hash: $(TOP_RTL) flow/top/synth.tcl flow/lib/abc_delay.script $(SRAM_LIB) FORCE
	$(call stamp,$(LIB_SLOW) $(TOP_DONT_USE))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	$(call top_run,1_synth,$(TOP_ENV) yosys -c flow/top/synth.tcl)
	@grep -E "cells$$|Chip area" $(TOP_DIR)/reports/synth_stat.txt

# Floorplan
TOP_LIB_SCRIPTS := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/scan.tcl
TOP_FLOORPLAN_INPUTS := flow/top/setup.tcl flow/top/floorplan.tcl flow/top/power.tcl flow/top/scan.tcl \
  $(TOP_LIB_SCRIPTS) $(TOP_SDC_FILES) $(SRAM_LEF) $(SRAM_LIB) $(TOP_LANE_VIEWS)
$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF) $(LIB_FAST))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash
	$(call top_run,2_floorplan,$(TOP_OPENROAD) flow/top/floorplan.tcl)
	@grep -E "^Cell area|^Die" $(TOP_DIR)/logs/2_floorplan.log

# Placement
TOP_PLACE_INPUTS := flow/top/setup.tcl flow/top/place.tcl flow/top/scan.tcl flow/top/report.tcl flow/top/image.py \
  $(TOP_LIB_SCRIPTS) $(TOP_SDC_FILES) $(TOP_LANE_VIEWS)
$(TOP_DIR)/3_place.hash: $(TOP_DIR)/2_floorplan.odb $(TOP_PLACE_INPUTS) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.hash
	$(call top_run,3_place,$(TOP_OPENROAD) flow/top/place.tcl)
	@cat $(TOP_DIR)/reports/3_place_summary.txt $(TOP_DIR)/reports/3_place_utilization.txt

# Clock tree, with setup and hold repair against it
TOP_CTS_INPUTS := flow/top/setup.tcl flow/top/clock.tcl flow/lib/clock_tree.tcl flow/top/cts.tcl $(TOP_LIB_SCRIPTS) $(TOP_SDC_FILES) $(TOP_LANE_VIEWS)
$(TOP_DIR)/4_cts.hash: $(TOP_DIR)/3_place.odb $(TOP_CTS_INPUTS) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.hash
	$(call top_run,4_cts,$(TOP_OPENROAD) flow/top/cts.tcl)
	@grep -E "^Delay chain" $(TOP_DIR)/logs/4_cts.log | tail -1
	@cat $(TOP_DIR)/reports/cts_summary.txt $(TOP_DIR)/reports/cts_clock.txt

# Transition at the lanes' clock pins against their budget, after the tree and after routing, at each
# corner. The flow goes on past a miss, which make checks fails; a session that ends otherwise stops it.
define lane_edge_reports
	@for corner in slow typical fast; do \
	  EDGE_ODB=$(1) EDGE_CORNER=$$corner EDGE_REPORT=$(TOP_DIR)/reports/lane_edge_$(2)_$$corner.txt \
	    $(TOP_OPENROAD) flow/top/lane_edge.tcl > $(TOP_DIR)/logs/lane_edge_$(2)_$$corner.log 2>&1 \
	  || grep -q "^LANE CLOCK EDGE OVER BUDGET" $(TOP_DIR)/logs/lane_edge_$(2)_$$corner.log \
	  || { tail -20 $(TOP_DIR)/logs/lane_edge_$(2)_$$corner.log; exit 1; }; \
	  cat $(TOP_DIR)/reports/lane_edge_$(2)_$$corner.txt; done
endef
$(TOP_DIR)/reports/lane_edge_cts.done: $(TOP_DIR)/4_cts.odb flow/top/lane_edge.tcl constraints/mpdtc_lane.clock_edge.sdc $(TOP_LANE_LIB_TYPICAL)
	$(call lane_edge_reports,$(TOP_DIR)/4_cts.odb,cts)
	@touch $@

# Global routing, repair on routed parasitics and antenna repair
TOP_ROUTE_INPUTS := flow/top/setup.tcl flow/top/clock.tcl flow/lib/clock_tree.tcl flow/top/routing.tcl flow/lib/implant.tcl flow/lib/implant_notches.py \
  $(TOP_LIB_SCRIPTS) $(TOP_SDC_FILES) $(TOP_LANE_VIEWS)
$(TOP_DIR)/5_1_grt.hash: $(TOP_DIR)/4_cts.odb flow/top/route_global.tcl $(TOP_ROUTE_INPUTS) FORCE | $(TOP_DIR)/reports/lane_edge_cts.done
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.hash
	$(call top_run,5_1_grt,$(TOP_OPENROAD) flow/top/route_global.tcl)
	@grep -E "^\[INFO GRT-0(096|097|098)\]|^(Total|met[1-5]) " $(TOP_DIR)/logs/5_1_grt.log | tail -7
	@cat $(TOP_DIR)/reports/grt_summary.txt $(TOP_DIR)/reports/grt_clock.txt

# Detailed routing
$(TOP_DIR)/5_2_route.hash: $(TOP_DIR)/5_1_grt.odb flow/top/route.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$(TECH_LEF))
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_2_route.hash
	$(call top_run,5_2_route,$(TOP_OPENROAD) flow/top/route.tcl)
	@grep -E "DRT-0199|ANT-0002|violations" $(TOP_DIR)/logs/5_2_route.log | tail -3

# Antenna and electrical repair rounds on the detailed routes
$(TOP_DIR)/5_route.hash: $(TOP_DIR)/5_2_route.odb flow/top/route_repair.tcl flow/lib/reroute.tcl flow/lib/extract.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.hash
	$(call top_run,5_route,$(TOP_OPENROAD) flow/top/route_repair.tcl)
	@grep -E "^Repair round|ANT-0002" $(TOP_DIR)/logs/5_route.log | tail -8

# Fill, final database with its DEF, netlist and parasitics, and extracted timing
TOP_FINAL := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
  $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_typical.spef $(TOP_DIR)/6_final_fast.spef
$(TOP_DIR)/6_final.hash: $(TOP_DIR)/5_route.odb flow/top/final.tcl flow/lib/reroute.tcl flow/lib/route_eco.tcl flow/lib/extract.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST))
$(TOP_FINAL) &: $(TOP_DIR)/6_final.hash
	$(call top_run,6_final,$(TOP_OPENROAD) flow/top/final.tcl)
	@cat $(TOP_DIR)/reports/final_summary.txt $(TOP_DIR)/reports/final_clock.txt
$(TOP_DIR)/reports/lane_edge_final.done: $(TOP_DIR)/6_final.odb flow/top/lane_edge.tcl constraints/mpdtc_lane.clock_edge.sdc $(TOP_LANE_LIB_TYPICAL)
	$(call lane_edge_reports,$(TOP_DIR)/6_final.odb,final)
	@touch $@

# GDS from the final DEF, with the kit's cell and SRAM layouts and the lane's own GDS read in place
TOP_LANE_GDS ?= $(BUILD)/mpdtc_lane/6_final.gds
TOP_GDS_SOURCES := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM_NAME).gds $(TOP_LANE_GDS)
# The lane's GDS comes from the lane's own run; this target never starts that run.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def flow/lib/stream_gds.py $(SRAM_LEF) $(TOP_LANE_LEF) $(wildcard $(TOP_LANE_GDS))
	@test -f $(TOP_LANE_GDS) || { echo "top: no lane GDS at $(TOP_LANE_GDS); run the lane to lane-gds first"; exit 1; }
	$(call top_run,6_gds,taskset -c $(TOP_CPUS) klayout -zz -r flow/lib/stream_gds.py -rd design=mpdtc \
	  -rd def_file=$< -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TOP_LANE_LEF)" -rd gds_files="$(TOP_GDS_SOURCES)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd out=$@.tmp)
	@mv $@.tmp $@

# Sign-off of the routed top
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/mpdtc
TOP_SIGNOFF_JOBS ?= 8
top-signoff: $(TOP_DIR)/6_final.gds
	signoff run signoff/mpdtc.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_DIR)
