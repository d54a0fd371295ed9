# Power by group of each level at the sign-off workload, on extracted parasitics

POWER_DIR ?= $(BUILD)/power
POWER_CPUS ?= $(CHECK_CPUS)
POWER_THREADS ?= 1
POWER_CORNERS ?= typical slow
POWER_PERIOD_NS ?= 12.5
POWER_LANE_DIR ?= $(LANE_DIR)
POWER_LANE_ECO_DIR ?= $(LANE_ECO_DIR)
POWER_TOP_DIR ?= $(TOP_DIR)
CELL_MODELS := $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Each SRAM counts the specification's power above its view, as the locked limits give it to sign-off.
POWER_SRAM_MW := $(shell sed -n 's/^macro_mw\.$(SRAM_NAME) *= *//p' signoff/mpdtc_lane.limits.toml)

.PHONY: power power-lane power-lane-eco power-top power-lane-bench power-lane-eco-bench power-bad
power: power-lane power-top $(if $(wildcard $(POWER_LANE_ECO_DIR)/6_final.odb),power-lane-eco)

# Workload activity: the bench runs on the routed netlists with the kit's cell models and no delays, and
# Verilator counts every net's toggles and time at each level over the whole run into SAIF.
# The kit's model of a flip-flop without scan lets Verilator pass the new D through in the same edge, so
# the two stages of the reset synchronizer released together. Those cells get a plain model, read first.
# Folder ($(1)), bench module ($(2)), bench file ($(3)), netlists ($(4)), run ($(5))
define power_activity
	@for file in $(4) $(3) $(CELL_MODELS); do \
	  test -s $$file || { echo "FAIL missing or empty: $$file"; exit 1; }; done
	@rm -rf $(1)/bench $(1)/activity.saif
	@mkdir -p $(1)/bench
	@printf '%s\n' 'module power_dump;' '  $(2) bench ();' '  string activity;' \
	  '  initial if ($$value$$plusargs("activity=%s", activity)) begin' '    $$dumpfile(activity);' \
	  '    $$dumpvars(0, bench.dut);' '  end' 'endmodule' > $(1)/bench/power_dump.sv
	@bash -c 'source scripts/sim_models.sh && sram_model $(1)/bench'
	@for size in 1 2 4; do printf '%s\n' "module sky130_fd_sc_hd__dfrtp_$$size (input CLK, input D, input RESET_B, output reg Q);" \
	  '  always @(posedge CLK or negedge RESET_B)' '    if (!RESET_B)' '      Q <= 0;' '    else' '      Q <= D;' 'endmodule'; \
	done > $(1)/bench/flip_flops.v
	taskset -c $(POWER_CPUS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --trace-saif --trace-underscore -DFUNCTIONAL -DUNIT_DELAY= --top-module power_dump --x-assign 0 --x-initial 0 \
	  -Mdir $(1)/bench/obj -o bench -j $(POWER_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(1)/bench/flip_flops.v $(addprefix -v ,$(CELL_MODELS)) $(1)/bench/sky130_sram_1kbyte_1rw1r_32x256_8.v $(4) $(3) \
	  $(1)/bench/power_dump.sv > $(1)/bench/build.log 2>&1 || { grep -m 20 '%Error' $(1)/bench/build.log; exit 1; }
	taskset -c $(POWER_CPUS) $(1)/bench/obj/bench $(5) +period_ns=$(POWER_PERIOD_NS) +activity=$(1)/activity.saif \
	  > $(1)/bench/run.log 2>&1; tail -n 4 $(1)/bench/run.log
	@test "$$(grep -v '^- ' $(1)/bench/run.log | tail -n 1)" = "BENCH PASS" && test -s $(1)/activity.saif || \
	  { echo "FAIL the workload run did not pass on the netlist, see $(1)/bench/run.log"; exit 1; }
endef

# One OpenSTA session a corner
# Design ($(1)), folder ($(2)), netlists ($(3)), routed folder ($(4)), lane's routed folder ($(5)), SDC ($(6)),
# activity ($(7)), and for estimates the SPEF files' prefix ($(8)) and the corners ($(9))
define power_corners
	@status=0; for corner in $(or $(9),$(POWER_CORNERS)); do \
	  case $$corner in slow) lib=$(LIB_SLOW) ;; typical) lib=$(LIB_TYPICAL) ;; fast) lib=$(LIB_FAST) ;; \
	    *) echo "FAIL no library for corner $$corner"; exit 1 ;; esac; \
	  POWER_DESIGN=$(1) POWER_CORNER=$$corner POWER_LIB=$$lib POWER_NETLISTS="$(3)" \
	    POWER_SPEF=$(4)/$(or $(8),6_final_)$$corner.spef POWER_LANE_SPEF=$(5)/$(or $(8),6_final_)$$corner.spef POWER_SDC=$(6) \
	    POWER_ACTIVITY=$(7) POWER_SCOPE=power_dump/bench/dut POWER_SRAM_MW=$(POWER_SRAM_MW) POWER_REPORTS=$(2) \
	    $(POWER_STA) > $(2)/$$corner.log 2>&1; \
	  session=$$?; \
	  grep -E '^(Power by group|part|lane |top |u_lane|lanes |all |activity of|FAIL|POWER GROUPS)' $(2)/$$corner.log; \
	  if [ $$session -ne 0 ] || ! grep -q '^POWER GROUPS PASSED' $(2)/$$corner.log; then \
	    status=1; grep -q -E '^(FAIL|POWER GROUPS)' $(2)/$$corner.log || { echo "FAIL $(1) $$corner ended early, see $(2)/$$corner.log"; tail -n 5 $(2)/$$corner.log; }; \
	  fi; \
	done; exit $$status
endef
POWER_STA = taskset -c $(POWER_CPUS) sta -no_init -no_splash -threads 1 -exit scripts/power_groups.tcl

# A lane takes the activity that its own sign-off run made on the dealt run and kept.
power-lane:
	@mkdir -p $(POWER_DIR)/mpdtc_lane
	$(call power_corners,mpdtc_lane,$(POWER_DIR)/mpdtc_lane,$(POWER_LANE_DIR)/6_final.v,$(POWER_LANE_DIR),$(POWER_LANE_DIR),constraints/mpdtc_lane.func.sdc,$(LANE_SIGNOFF_DIR)/activity/activity.tcl)

power-lane-eco:
	@mkdir -p $(POWER_DIR)/mpdtc_lane_eco
	$(call power_corners,mpdtc_lane,$(POWER_DIR)/mpdtc_lane_eco,$(POWER_LANE_ECO_DIR)/6_final.v,$(POWER_LANE_ECO_DIR),$(POWER_LANE_ECO_DIR),constraints/mpdtc_lane.func.sdc,$(LANE_ECO_SIGNOFF_DIR)/activity/activity.tcl)

# Sign-off simulates the lanes as RTL at the top, so its activity there has no lane nets. The top runs the
# workload on the lanes' netlists here instead, and links each lane to the lane's netlist and reads the
# lane's parasitics under it, as flat timing does.
power-top:
	$(call power_activity,$(POWER_DIR)/mpdtc,mpdtc_tb,tb/mpdtc_tb.sv,$(POWER_LANE_DIR)/6_final.v $(POWER_TOP_DIR)/6_final.v,+test=workload)
	$(call power_corners,mpdtc,$(POWER_DIR)/mpdtc,$(POWER_LANE_DIR)/6_final.v $(POWER_TOP_DIR)/6_final.v,$(POWER_TOP_DIR),$(POWER_LANE_DIR),constraints/mpdtc.func.sdc,$(POWER_DIR)/mpdtc/activity.saif)

# The top with the changed lanes (mpdtc_eco) in the changed bench's workload run on its own cases
.PHONY: power-top-eco
power-top-eco:
	$(call power_activity,$(POWER_DIR)/mpdtc_eco,mpdtc_tb,$(ECO_DIR)/tb/mpdtc_tb.sv,$(POWER_LANE_ECO_DIR)/6_final.v $(POWER_TOP_DIR)/6_final.v,+test=workload)
	$(call power_corners,mpdtc,$(POWER_DIR)/mpdtc_eco,$(POWER_LANE_ECO_DIR)/6_final.v $(POWER_TOP_DIR)/6_final.v,$(POWER_TOP_DIR),$(POWER_LANE_ECO_DIR),constraints/mpdtc.func.sdc,$(POWER_DIR)/mpdtc_eco/activity.saif)

# The same simulation of each lane alone on its dealt run, which must give sign-off's lane power
power-lane-bench:
	$(call power_activity,$(POWER_DIR)/mpdtc_lane_bench,mpdtc_lane_tb,tb/mpdtc_lane_tb.sv,$(POWER_LANE_DIR)/6_final.v,+test=dealt)
	$(call power_corners,mpdtc_lane,$(POWER_DIR)/mpdtc_lane_bench,$(POWER_LANE_DIR)/6_final.v,$(POWER_LANE_DIR),$(POWER_LANE_DIR),constraints/mpdtc_lane.func.sdc,$(POWER_DIR)/mpdtc_lane_bench/activity.saif)

power-lane-eco-bench:
	$(call power_activity,$(POWER_DIR)/mpdtc_lane_eco_bench,mpdtc_lane_tb,$(ECO_DIR)/tb/mpdtc_lane_tb.sv,$(POWER_LANE_ECO_DIR)/6_final.v,+test=dealt +cases=tests/lane_cases/eco)
	$(call power_corners,mpdtc_lane,$(POWER_DIR)/mpdtc_lane_eco_bench,$(POWER_LANE_ECO_DIR)/6_final.v,$(POWER_LANE_ECO_DIR),$(POWER_LANE_ECO_DIR),constraints/mpdtc_lane.func.sdc,$(POWER_DIR)/mpdtc_lane_eco_bench/activity.saif)

# Estimates before routing, on a stage's database (the clock tree's by default) with placement parasitics and
# the bench's activity on that database's netlist, at tt. They steer the work and are reported as estimates.
POWER_ESTIMATE_DIR ?= $(POWER_DIR)/estimate
POWER_ESTIMATE_STAGE ?= 4_cts
.PHONY: power-estimate power-estimate-lane power-estimate-top
power-estimate: power-estimate-lane power-estimate-top

# Netlist and placement parasitics of a database: folder ($(1)), database ($(2))
define power_estimate_parasitics
	@test -s $(2) || { echo "FAIL missing or empty: $(2)"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/estimate.v $(1)/estimate_typical.spef
	ESTIMATE_ODB=$(2) ESTIMATE_SPEF=$(1)/estimate_typical.spef ESTIMATE_NETLIST=$(1)/estimate.v \
	  taskset -c $(POWER_CPUS) openroad -no_init -exit -threads 1 scripts/estimate_spef.tcl > $(1)/estimate.log 2>&1 || \
	  { tail -n 20 $(1)/estimate.log; exit 1; }
endef

power-estimate-lane: $(SRAM_LIB)
	$(call power_estimate_parasitics,$(POWER_ESTIMATE_DIR)/mpdtc_lane,$(POWER_LANE_DIR)/$(POWER_ESTIMATE_STAGE).odb)
	$(call power_activity,$(POWER_ESTIMATE_DIR)/mpdtc_lane,mpdtc_lane_tb,tb/mpdtc_lane_tb.sv,$(POWER_ESTIMATE_DIR)/mpdtc_lane/estimate.v,+test=dealt)
	$(call power_corners,mpdtc_lane,$(POWER_ESTIMATE_DIR)/mpdtc_lane,$(POWER_ESTIMATE_DIR)/mpdtc_lane/estimate.v,$(POWER_ESTIMATE_DIR)/mpdtc_lane,$(POWER_ESTIMATE_DIR)/mpdtc_lane,constraints/mpdtc_lane.func.sdc,$(POWER_ESTIMATE_DIR)/mpdtc_lane/activity.saif,estimate_,typical)

power-estimate-top: $(SRAM_LIB)
	$(call power_estimate_parasitics,$(POWER_ESTIMATE_DIR)/mpdtc_lane,$(POWER_LANE_DIR)/$(POWER_ESTIMATE_STAGE).odb)
	$(call power_estimate_parasitics,$(POWER_ESTIMATE_DIR)/mpdtc,$(POWER_TOP_DIR)/$(POWER_ESTIMATE_STAGE).odb)
	$(call power_activity,$(POWER_ESTIMATE_DIR)/mpdtc,mpdtc_tb,tb/mpdtc_tb.sv,$(POWER_ESTIMATE_DIR)/mpdtc_lane/estimate.v $(POWER_ESTIMATE_DIR)/mpdtc/estimate.v,+test=workload)
	$(call power_corners,mpdtc,$(POWER_ESTIMATE_DIR)/mpdtc,$(POWER_ESTIMATE_DIR)/mpdtc_lane/estimate.v $(POWER_ESTIMATE_DIR)/mpdtc/estimate.v,$(POWER_ESTIMATE_DIR)/mpdtc,$(POWER_ESTIMATE_DIR)/mpdtc_lane,constraints/mpdtc.func.sdc,$(POWER_ESTIMATE_DIR)/mpdtc/activity.saif,estimate_,typical)

# A missing activity file must fail a lane session, and so must the top's SPEF read as the lane's.
POWER_BAD_DIR = $(POWER_DIR)/bad
POWER_BAD_SPEF ?= $(POWER_TOP_DIR)/6_final_typical.spef
POWER_BAD_ENV = POWER_DESIGN=mpdtc_lane POWER_CORNER=typical POWER_LIB=$(LIB_TYPICAL) POWER_NETLISTS=$(POWER_LANE_DIR)/6_final.v \
  POWER_SDC=constraints/mpdtc_lane.func.sdc POWER_SCOPE=power_dump/bench/dut POWER_SRAM_MW=$(POWER_SRAM_MW)
power-bad:
	@rm -rf $(POWER_BAD_DIR); mkdir -p $(POWER_BAD_DIR)
	@$(POWER_BAD_ENV) POWER_SPEF=$(POWER_LANE_DIR)/6_final_typical.spef POWER_ACTIVITY=$(POWER_BAD_DIR)/missing.saif \
	  POWER_REPORTS=$(POWER_BAD_DIR)/missing $(POWER_STA) > $(POWER_BAD_DIR)/missing.log 2>&1; echo "exit status $$?" >> $(POWER_BAD_DIR)/missing.log
	@grep -E '^(FAIL|POWER GROUPS|exit status)' $(POWER_BAD_DIR)/missing.log
	@if grep -q "^FAIL missing or empty: $(POWER_BAD_DIR)/missing.saif" $(POWER_BAD_DIR)/missing.log \
	    && grep -q "^exit status [1-9]" $(POWER_BAD_DIR)/missing.log && ! grep -q "^POWER GROUPS PASSED" $(POWER_BAD_DIR)/missing.log; then \
	  echo "power failed on the missing activity file, as it must"; else echo "power did not fail on the missing activity file"; exit 1; fi
	@$(POWER_BAD_ENV) POWER_SPEF=$(POWER_BAD_SPEF) POWER_ACTIVITY=$(LANE_SIGNOFF_DIR)/activity/activity.tcl \
	  POWER_REPORTS=$(POWER_BAD_DIR)/spef $(POWER_STA) > $(POWER_BAD_DIR)/spef.log 2>&1; echo "exit status $$?" >> $(POWER_BAD_DIR)/spef.log
	@grep -E '^(FAIL|POWER GROUPS|exit status)' $(POWER_BAD_DIR)/spef.log
	@if grep -q "^FAIL $(POWER_BAD_SPEF) is the SPEF of mpdtc, not of mpdtc_lane" $(POWER_BAD_DIR)/spef.log \
	    && grep -q "^exit status [1-9]" $(POWER_BAD_DIR)/spef.log && ! grep -q "^POWER GROUPS PASSED" $(POWER_BAD_DIR)/spef.log; then \
	  echo "power failed on the top's SPEF read as the lane's, as it must"; else echo "power did not fail on the top's SPEF read as the lane's"; exit 1; fi
