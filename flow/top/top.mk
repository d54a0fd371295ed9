# Top level (mpdtc): synthesis, floorplan and placement, with the lanes as the hardened partition

TOP_DIR ?= $(BUILD)/mpdtc
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_CPUS ?= $(CPUS)
TOP_SDC := flow/top/flow.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/mpdtc.func.sdc
TOP_ABC_DELAY_PS := 10000

# Enable flops have no scan twin that the scan replacement knows, so synthesis may not use them.
TOP_DONT_USE := $(DONT_USE_CELLS) sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# The lane's abstract and timing views, from lane-abstract. With the timing views set empty, the
# lane is a bare outline and no path into or out of it is timed.
TOP_LANE_LEF ?= $(BUILD)/mpdtc_lane/mpdtc_lane.lef
TOP_LANE_LIB_SLOW ?= $(BUILD)/mpdtc_lane/mpdtc_lane_slow.lib
TOP_LANE_LIB_FAST ?= $(BUILD)/mpdtc_lane/mpdtc_lane_fast.lib
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST)

TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_RTL="$(TOP_RTL)" ABC_DELAY_PS=$(TOP_ABC_DELAY_PS) TMPDIR=/tmp \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  LANE_LEF=$(TOP_LANE_LEF) LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) LANE_LIB_FAST=$(TOP_LANE_LIB_FAST)
TOP_OPENROAD = $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -no_init -exit

# Runs a top stage with its log and run time, and shows the log's end when it fails
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top: $(1)"
	@/usr/bin/time -f "top: $(1) took %e s" env $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/$(1).log
endef

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb

# Synthesis
$(TOP_DIR)/1_synth.hash: $(TOP_RTL) flow/top/synth.tcl flow/lib/abc_delay.script $(SRAM_LIB) FORCE
	$(call stamp,$(TOP_ABC_DELAY_PS) $(LIB_SLOW) $(TOP_DONT_USE))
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
