# Lane change: the patched lane's synthesis and the physical ECO on the frozen routed lane

ECO_RTL_DIR ?= $(BUILD)/eco/rtl
LANE_ECO_DIR ?= $(BUILD)/mpdtc_lane_eco
FROZEN_LANE_ODB ?= $(LANE_DIR)/6_final.odb
FROZEN_LANE_SYNTH ?= $(LANE_DIR)/1_synth.v
LANE_ECO_THREADS ?= 8
LANE_ECO_CPUS ?= 0-7

# The patched copy comes from eco-rtl. Its files are named one by one, since a wildcard would be
# expanded when make reads this file, before the copy exists.
LANE_ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(LANE_RTL)) $(ECO_RTL_DIR)/mpdtc_lane_ceiling.sv

# The thread count is fixed, so that placement, repair and routing give the same database on every run.
LANE_ECO_ENV = LANE_DIR=$(LANE_ECO_DIR) MULTIPLIERS=$(MULTIPLIERS) LANE_RTL="$(LANE_ECO_RTL)" \
  THREADS=$(LANE_ECO_THREADS) TMPDIR=/tmp
LANE_ECO_OPENROAD = $(LANE_ECO_ENV) taskset -c $(LANE_ECO_CPUS) openroad -no_init -exit -threads $(LANE_ECO_THREADS)

define lane_eco_run
	@mkdir -p $(LANE_ECO_DIR)/logs $(LANE_ECO_DIR)/reports
	@echo "lane-eco: $(1)"
	@/usr/bin/time -f "lane-eco: $(1) took %e s" env $(2) > $(LANE_ECO_DIR)/logs/$(1).log 2>&1 || { tail -30 $(LANE_ECO_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(LANE_ECO_DIR)/logs/$(1).log
endef

.PHONY: lane-eco-synth lane-eco lane-eco-route lane-eco-final lane-eco-gds lane-eco-abstract
lane-eco-synth: $(LANE_ECO_DIR)/1_synth.v
lane-eco-route: $(LANE_ECO_DIR)/5_route.odb
lane-eco-final: $(LANE_ECO_DIR)/6_final.odb
lane-eco-gds: $(LANE_ECO_DIR)/6_final.gds
lane-eco-abstract: $(LANE_ECO_DIR)/mpdtc_lane.lef $(LANE_ECO_DIR)/mpdtc_lane_slow.lib $(LANE_ECO_DIR)/mpdtc_lane_typical.lib \
  $(LANE_ECO_DIR)/mpdtc_lane_fast.lib
lane-eco: lane-eco-gds lane-eco-abstract

# Synthesis of the patched lane, with the frozen lane's script and settings
$(LANE_ECO_DIR)/1_synth.hash: $(LANE_ECO_RTL) flow/lane/synth.tcl $(SRAM_LIB) FORCE
	$(call stamp,$(MULTIPLIERS) $(DONT_USE_CELLS) $(LIB_SLOW))
$(LANE_ECO_DIR)/1_synth.v: $(LANE_ECO_DIR)/1_synth.hash
	$(call lane_eco_run,1_synth,$(LANE_ECO_ENV) taskset -c $(LANE_ECO_CPUS) yosys -c flow/lane/synth.tcl)
	@grep -E "cells$$|Chip area" $(LANE_ECO_DIR)/reports/synth_stat.txt

# Functional patch, placement, repair and routing on the frozen routed database
LANE_ECO_SCRIPTS := flow/lane/eco.tcl flow/lib/eco_patch.py flow/lib/reroute.tcl flow/lib/route_eco.tcl flow/lane/setup.tcl \
  flow/lane/clock.tcl flow/lib/clock_tree.tcl flow/lane/routing.tcl $(LANE_LIB_TCL)
$(LANE_ECO_DIR)/5_route.hash: $(FROZEN_LANE_ODB) $(FROZEN_LANE_SYNTH) $(LANE_ECO_DIR)/1_synth.v $(LANE_ECO_SCRIPTS) \
  $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST) $(TECH_LEF) $(SC_LEF) $(LANE_ECO_THREADS))
$(LANE_ECO_DIR)/5_route.odb $(LANE_ECO_DIR)/scan_chains.txt &: $(LANE_ECO_DIR)/5_route.hash
	$(call lane_eco_run,5_route,FROZEN_LANE_ODB=$(FROZEN_LANE_ODB) FROZEN_LANE_SYNTH=$(FROZEN_LANE_SYNTH) \
	  $(LANE_ECO_OPENROAD) flow/lane/eco.tcl)
	@grep -E "^ECO|^Round|ANT-0002" $(LANE_ECO_DIR)/logs/5_route.log

# Final database, DEF, netlist and parasitics: the frozen lane's final stage on the ECO folder
LANE_ECO_FINAL := $(LANE_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.def $(LANE_ECO_DIR)/6_final.v \
  $(LANE_ECO_DIR)/6_final_slow.spef $(LANE_ECO_DIR)/6_final_typical.spef $(LANE_ECO_DIR)/6_final_fast.spef
$(LANE_ECO_DIR)/6_final.hash: $(LANE_ECO_DIR)/5_route.odb flow/lane/final.tcl flow/lib/route_eco.tcl flow/lib/extract.tcl $(LANE_ROUTE_SCRIPTS) $(LANE_SDC_FILES) FORCE
	$(call stamp,$(LIB_SLOW) $(LIB_FAST) $(LANE_ECO_THREADS) ROUTE_ECO=0)
$(LANE_ECO_FINAL) &: $(LANE_ECO_DIR)/6_final.hash
	$(call lane_eco_run,6_final,ROUTE_ECO=0 $(LANE_ECO_OPENROAD) flow/lane/final.tcl)
	@cat $(LANE_ECO_DIR)/reports/final_summary.txt $(LANE_ECO_DIR)/reports/final_clock.txt

$(LANE_ECO_DIR)/6_final.gds: $(LANE_ECO_DIR)/6_final.def flow/lib/stream_gds.py $(SRAM_LEF)
	$(call lane_eco_run,6_gds,taskset -c $(LANE_ECO_CPUS) klayout -zz -r flow/lib/stream_gds.py -rd design=mpdtc_lane \
	  -rd def_file=$< -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" -rd gds_files="$(LANE_GDS_SOURCES)" \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd out=$@.tmp)
	@mv $@.tmp $@

# Abstract and timing views, one corner a session
$(LANE_ECO_DIR)/mpdtc_lane.lef: $(LANE_ECO_DIR)/6_final.odb flow/lane/abstract.tcl flow/lane/views.sdc
	$(call lane_eco_run,abstract_lef,LANE_VIEW_SOURCE=$< VIEW=lef $(LANE_ECO_OPENROAD) flow/lane/abstract.tcl)
$(LANE_ECO_DIR)/mpdtc_lane_%.lib: $(LANE_ECO_DIR)/6_final.odb flow/lane/abstract.tcl flow/lane/views.sdc \
  constraints/mpdtc_lane.interface.sdc constraints/mpdtc_lane.clock_edge.sdc
	$(call lane_eco_run,abstract_$*,LANE_VIEW_SOURCE=$< VIEW=$* $(LANE_ECO_OPENROAD) flow/lane/abstract.tcl)

# The top with the changed lane: the frozen top's routed database as it stands, and its GDS streamed again
# with the changed lane's GDS in place. The lane keeps its outline and pins, so nothing of the top is placed
# or routed again. Both databases are checked here rather than made, so this never starts a top stage.
TOP_ECO_DIR ?= $(BUILD)/mpdtc_eco
TOP_ECO_GDS_SOURCES := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM_NAME).gds \
  $(LANE_ECO_DIR)/6_final.gds

.PHONY: top-eco eco lane-eco-signoff top-eco-signoff eco-signoff
top-eco: $(SRAM_LEF)
	@for file in $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(LANE_ECO_DIR)/6_final.gds $(LANE_ECO_DIR)/mpdtc_lane.lef; do \
	  test -s $$file || { echo "top-eco: $$file is missing; build the top to GDS and the lane change first"; exit 1; }; \
	done
	@mkdir -p $(TOP_ECO_DIR)/logs
	cp $(TOP_DIR)/6_final.odb $(TOP_ECO_DIR)/6_final.odb
	@/usr/bin/time -f "top-eco: 6_gds took %e s" taskset -c $(LANE_ECO_CPUS) klayout -zz -r flow/lib/stream_gds.py -rd design=mpdtc \
	  -rd def_file=$(TOP_DIR)/6_final.def -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(LANE_ECO_DIR)/mpdtc_lane.lef" \
	  -rd gds_files="$(TOP_ECO_GDS_SOURCES)" -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd out=$(TOP_ECO_DIR)/6_final.gds.tmp \
	  > $(TOP_ECO_DIR)/logs/6_gds.log 2>&1 || { tail -30 $(TOP_ECO_DIR)/logs/6_gds.log; exit 1; }
	@mv $(TOP_ECO_DIR)/6_final.gds.tmp $(TOP_ECO_DIR)/6_final.gds
	@tail -1 $(TOP_ECO_DIR)/logs/6_gds.log

eco: lane-eco
	$(MAKE) top-eco

# Sign-off of the changed lane and of the top with it
LANE_ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/mpdtc_lane_eco
TOP_ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/mpdtc_eco
lane-eco-signoff:
	signoff run signoff/mpdtc_lane_eco.toml $(SIGNOFF_FLAGS) -j $(LANE_SIGNOFF_JOBS) --out $(LANE_ECO_SIGNOFF_DIR)
top-eco-signoff:
	signoff run signoff/mpdtc_eco.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) --out $(TOP_ECO_SIGNOFF_DIR)
eco-signoff: lane-eco-signoff top-eco-signoff
