# Hand-off views of the frozen lane, the ECO lane and the top level, from their routed databases

VIEWS_DIR ?= $(BUILD)/views
VIEWS_CPUS ?= $(CHECK_CPUS)
VIEWS_THREADS ?= 2
VIEWS_LANE_DIR ?= $(LANE_DIR)
VIEWS_LANE_ECO_DIR ?= $(BUILD)/mpdtc_lane_eco
VIEWS_TOP_DIR ?= $(TOP_DIR)
VIEWS_LANE_SDC ?= constraints/mpdtc_lane.func.sdc constraints/mpdtc_lane.shift.sdc constraints/mpdtc_lane.interface.sdc
VIEWS_LANE_ECO_SDC ?= $(VIEWS_LANE_SDC)
VIEWS_TOP_SDC ?= constraints/mpdtc.func.sdc constraints/mpdtc.shift.sdc
VIEW_CORNERS := slow typical fast

VIEWS_OPENROAD = THREADS=$(VIEWS_THREADS) TMPDIR=/tmp taskset -c $(VIEWS_CPUS) openroad -no_init -exit -threads $(VIEWS_THREADS)

view_files = $(1).gds $(1).lef $(1).v $(VIEW_CORNERS:%=$(1)_%.lib) $(VIEW_CORNERS:%=$(1)_%.spef) $(notdir $(2))
LANE_VIEW_FILES = $(call view_files,mpdtc_lane,$(VIEWS_LANE_SDC))
LANE_ECO_VIEW_FILES = $(call view_files,mpdtc_lane,$(VIEWS_LANE_ECO_SDC))
TOP_VIEW_FILES = $(call view_files,mpdtc,$(VIEWS_TOP_SDC))

# The views take the routed databases as they stand and never start a place-and-route stage, so each
# level's database, netlist, GDS and parasitics are checked here instead of being prerequisites.
define views_sources
	@for file in $(addprefix $(1)/,6_final.odb 6_final.v 6_final.gds $(VIEW_CORNERS:%=6_final_%.spef)); do \
	  test -s $$file || { echo "views: $$file is missing or empty; build that level to GDS first"; exit 1; }; \
	done
endef

# Level folder ($(1)), routed folder ($(2)), design ($(3)) and mode constraints ($(4))
define views_copy
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(3).gds
	cp $(2)/6_final.v $(VIEWS_DIR)/$(1)/$(3).v
	for corner in $(VIEW_CORNERS); do cp $(2)/6_final_$$corner.spef $(VIEWS_DIR)/$(1)/$(3)_$$corner.spef || exit 1; done
	cp $(4) $(VIEWS_DIR)/$(1)/
endef

define views_check
	@for file in $(addprefix $(VIEWS_DIR)/$(1)/,$(2)); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(1) written to $(VIEWS_DIR)/$(1), $(words $(2)) files"
endef

# Lane abstract and timing views, each in a session of its own, with the parasitics beside the database
define lane_views
	$(call views_sources,$(2))
	rm -rf $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs/$(1)
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs/$(1)
	@for view in lef $(VIEW_CORNERS); do \
	  echo "views: $(1) $$view"; \
	  LANE_DIR=$(2) LANE_VIEW_SOURCE=$(2)/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW=$$view $(VIEWS_OPENROAD) flow/lane/abstract.tcl \
	    > $(VIEWS_DIR)/logs/$(1)/$$view.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1)/$$view.log; exit 1; }; \
	done
	$(call views_copy,$(1),$(2),mpdtc_lane,$(3))
	$(call views_check,$(1),$(4))
endef

.PHONY: views views-lane views-lane-eco views-top
views-lane: $(SRAM_LIB)
	$(call lane_views,mpdtc_lane,$(VIEWS_LANE_DIR),$(VIEWS_LANE_SDC),$(LANE_VIEW_FILES))

views-lane-eco: $(SRAM_LIB)
	@test -f $(VIEWS_LANE_ECO_DIR)/6_final.odb || { echo "views: no ECO lane database at $(VIEWS_LANE_ECO_DIR)/6_final.odb; route the lane ECO first"; exit 1; }
	$(call lane_views,mpdtc_lane_eco,$(VIEWS_LANE_ECO_DIR),$(VIEWS_LANE_ECO_SDC),$(LANE_ECO_VIEW_FILES))

# The top's timing views time the lanes through the frozen lane's own hand-off views of the same corner.
VIEWS_LANE_LIBS = LANE_LIB_SLOW=$(VIEWS_DIR)/mpdtc_lane/mpdtc_lane_slow.lib LANE_LIB_TYPICAL=$(VIEWS_DIR)/mpdtc_lane/mpdtc_lane_typical.lib \
  LANE_LIB_FAST=$(VIEWS_DIR)/mpdtc_lane/mpdtc_lane_fast.lib
views-top: views-lane
	$(call views_sources,$(VIEWS_TOP_DIR))
	rm -rf $(VIEWS_DIR)/mpdtc $(VIEWS_DIR)/logs/mpdtc
	@mkdir -p $(VIEWS_DIR)/mpdtc $(VIEWS_DIR)/logs/mpdtc
	@for view in lef $(VIEW_CORNERS); do \
	  echo "views: mpdtc $$view"; \
	  TOP_DIR=$(VIEWS_TOP_DIR) TOP_SDC=flow/top/views.sdc TOP_VIEW_SOURCE=$(VIEWS_TOP_DIR)/6_final.odb VIEW_DIR=$(VIEWS_DIR)/mpdtc \
	    VIEW=$$view $(VIEWS_LANE_LIBS) $(VIEWS_OPENROAD) flow/top/abstract.tcl \
	    > $(VIEWS_DIR)/logs/mpdtc/$$view.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/mpdtc/$$view.log; exit 1; }; \
	done
	$(call views_copy,mpdtc,$(VIEWS_TOP_DIR),mpdtc,$(VIEWS_TOP_SDC))
	$(call views_check,mpdtc,$(TOP_VIEW_FILES))

# Every level that has a routed database. The ECO lane may not exist yet: it is then skipped, its old views
# are removed so that none is handed off by mistake, and the skip is the last line of the output.
VIEWS_LANE_ECO_READY := $(wildcard $(VIEWS_LANE_ECO_DIR)/6_final.odb)
views: views-lane views-top $(if $(VIEWS_LANE_ECO_READY),views-lane-eco)
	@echo "views: built $(if $(VIEWS_LANE_ECO_READY),mpdtc_lane mpdtc_lane_eco mpdtc,mpdtc_lane mpdtc) in $(VIEWS_DIR)"
ifeq ($(VIEWS_LANE_ECO_READY),)
	@if [ -d $(VIEWS_DIR)/mpdtc_lane_eco ]; then rm -rf $(VIEWS_DIR)/mpdtc_lane_eco; echo "views: removed the old views in $(VIEWS_DIR)/mpdtc_lane_eco"; fi
	@echo "views: SKIPPED mpdtc_lane_eco, because there is no ECO lane database at $(VIEWS_LANE_ECO_DIR)/6_final.odb"
endif

# Pin access in every abstract and duplicate shapes in every GDS of the written views. A pin shape must be
# reachable from outside the outline on its own layer by a wire of the layer's minimum width that keeps
# the minimum spacing to the obstructions and to the other pins.
.PHONY: views-check views-check-bad
VIEWS_CHECK = taskset -c $(VIEWS_CPUS) $(PYTHON_EXE) scripts/check_views.py
VIEWS_CHECK_FILES = $(foreach view,mpdtc_lane/mpdtc_lane mpdtc/mpdtc $(if $(VIEWS_LANE_ECO_READY),mpdtc_lane_eco/mpdtc_lane), \
  --lef $(VIEWS_DIR)/$(view).lef --gds $(VIEWS_DIR)/$(view).gds)
views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_CHECK) check --tech-lef $(TECH_LEF) $(VIEWS_CHECK_FILES) 2>&1 | tee $(VIEWS_DIR)/logs/check.log
	@grep -q "^VIEWS CHECK PASSED" $(VIEWS_DIR)/logs/check.log
ifeq ($(VIEWS_LANE_ECO_READY),)
	@echo "views-check: SKIPPED mpdtc_lane_eco, because there is no ECO lane database at $(VIEWS_LANE_ECO_DIR)/6_final.odb"
endif

# Damaged copies: an obstruction over the top's met5 clock pin, and one met1 shape of the lane doubled
VIEWS_BAD_DIR ?= $(CHECKS_DIR)/views
views-check-bad:
	@rm -rf $(VIEWS_BAD_DIR); mkdir -p $(VIEWS_BAD_DIR)
	$(VIEWS_CHECK) damage-lef $(VIEWS_DIR)/mpdtc/mpdtc.lef $(VIEWS_BAD_DIR)/mpdtc.lef clk
	$(VIEWS_CHECK) damage-gds $(VIEWS_DIR)/mpdtc_lane/mpdtc_lane.gds $(VIEWS_BAD_DIR)/mpdtc_lane.gds 68/20
	@$(VIEWS_CHECK) check --tech-lef $(TECH_LEF) --lef $(VIEWS_BAD_DIR)/mpdtc.lef --gds $(VIEWS_BAD_DIR)/mpdtc_lane.gds \
	  > $(VIEWS_BAD_DIR)/bad.log 2>&1; echo "exit status $$?" >> $(VIEWS_BAD_DIR)/bad.log
	@grep -E "^(FAIL|VIEWS CHECK|exit status)" $(VIEWS_BAD_DIR)/bad.log
	@if grep -q "^FAIL lef $(VIEWS_BAD_DIR)/mpdtc.lef: pin clk of mpdtc on met5 " $(VIEWS_BAD_DIR)/bad.log \
	    && grep -q "^FAIL gds $(VIEWS_BAD_DIR)/mpdtc_lane.gds: cell mpdtc_lane layer 68/20: 1 duplicate shapes" $(VIEWS_BAD_DIR)/bad.log \
	    && [ $$(grep -c "^FAIL" $(VIEWS_BAD_DIR)/bad.log) -eq 2 ] && grep -q "^VIEWS CHECK FAILED" $(VIEWS_BAD_DIR)/bad.log \
	    && grep -q "^exit status [1-9]" $(VIEWS_BAD_DIR)/bad.log; then \
	  echo "views-check failed on the damaged views, as it must"; else echo "views-check did not fail on the damaged views"; exit 1; fi
