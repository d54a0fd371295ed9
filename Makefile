# Phalaborwa-MPDTC build: the lane partition and the top level on sky130hd

BUILD ?= build
THREADS ?= 4
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PYTHON_EXE ?= python3

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# SRAM views for the flow, made from the kit's at run time
SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(BUILD)/kit/$(SRAM_NAME).lib
SRAM_LEF := $(BUILD)/kit/$(SRAM_NAME).lef

export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_TYPICAL LIB_FAST DONT_USE_CELLS
export SRAM_LIB SRAM_LEF THREADS PYTHON_EXE

.PHONY: all clean kit FORCE
all: lane-place
FORCE:

# Content stamps
# A stage runs again only when the content of its inputs or settings changes, not their dates: each stamp
# holds the hash of its prerequisites and of the settings given as argument, and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

kit: $(SRAM_LIB) $(SRAM_LEF)
$(BUILD)/kit/views.hash: flow/lib/sram_views.sh $(KIT_LIBS)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib \
  $(KIT_LIBS)/sky130_sram_macros/lef/$(SRAM_NAME).lef FORCE
	$(call stamp,$(SRAM_NAME))
$(SRAM_LIB) $(SRAM_LEF) &: $(BUILD)/kit/views.hash
	sh flow/lib/sram_views.sh $(SRAM_NAME) $(BUILD)/kit

include flow/lane/lane.mk
-include flow/top/top.mk
include flow/ci.mk
include flow/checks.mk
include flow/views.mk flow/eco_checks.mk
include flow/eco_rtl.mk
include flow/eco.mk
include flow/power.mk

# Sign-off from a clean checkout: both levels to GDS, the lane change and the top with it, the command on
# the frozen and the changed configuration of each level, the project's own checks, the hand-off views and the power by group. Every part runs,
# and the target fails when any of them fails. The top and the lane change build side by side on CPUs of
# their own (TOP_CPUS, LANE_ECO_CPUS) while the frozen lane is signed off, and the three other sign-off
# runs go side by side as well. Its sign-off runs record their figures in runs/signoff.csv
# (SIGNOFF_FLAGS=--record), which the single sign-off targets do only when asked.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-layouts signoff-runs
signoff:
	$(MAKE) lane-gds lane-abstract
	status=0; \
	$(MAKE) -j3 -k -O signoff-layouts SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) top-eco || status=1; \
	$(MAKE) -j3 -k -O signoff-runs SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) eco-kept || status=1; \
	$(MAKE) views views-check || status=1; \
	$(MAKE) power || status=1; \
	exit $$status
signoff-layouts: top-gds lane-eco lane-signoff
# The top's lvs takes a lane inside as clean from the lane's own run on the same GDS, so the changed
# lane is signed off before the top with it.
signoff-runs: top-signoff signoff-eco-runs
.PHONY: signoff-eco-runs
signoff-eco-runs:
	status=0; \
	$(MAKE) lane-eco-signoff || status=1; \
	$(MAKE) top-eco-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/kit $(BUILD)/mpdtc_lane $(BUILD)/mpdtc

# Pictures of both routed layouts, for the run records
.PHONY: layout-images
# The GDS files are checked, not made: a picture never starts a level's run.
layout-images:
	@for gds in $(BUILD)/mpdtc_lane/6_final.gds $(BUILD)/mpdtc/6_final.gds; do \
	  test -s $$gds || { echo "layout-images: no $$gds; build that level to GDS first"; exit 1; }; done
	@mkdir -p $(BUILD)/images
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/mpdtc_lane/6_final.gds $(BUILD)/images/lane-layout.png 400 546
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/mpdtc/6_final.gds $(BUILD)/images/top-layout.png 800 200
