# Project checks outside sign-off

export FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD := $(BUILD)/checks
RUN_CHECK := scripts/run_check.sh

# Revision under check
# checks-a0 and checks-b0 each run a make of their own with CHECK_REVISION set. A0's results stay in CHECKS_BUILD,
# B0's go to CHECKS_BUILD/b0. Any single check below runs on B0 with CHECK_REVISION=b0 on the command line.
CHECK_REVISION ?= a0
ifeq ($(CHECK_REVISION),b0)
CHECK_OUT ?= $(CHECKS_BUILD)/b0
CHECK_SLICE_RESULTS ?= $(ECO_SLICE_OUT)
CHECK_TOP_RESULTS ?= $(ECO_TOP_OUT)
CHECK_PERIOD_PS ?= $(ECO_PERIOD_PS)
# The B0 rounds keep no synthesis output, so the reset check reads netlists written from the final databases. They hold
# the scan flops, the clock tree and every change of the rounds, all simulated with scan_en at 0.
RESET_DESIGN ?= $(CHECK_TOP_RESULTS)/6_final.odb $(CHECK_SLICE_RESULTS)/6_final.odb
else ifeq ($(CHECK_REVISION),a0)
CHECK_OUT ?= $(CHECKS_BUILD)
CHECK_SLICE_RESULTS ?= $(SLICE_A0_RESULTS)
CHECK_TOP_RESULTS ?= $(TOP_A0_RESULTS)
CHECK_PERIOD_PS ?= 1149
# The synthesized netlists of the base flow: the closing rounds keep no synthesis output in their own folders
RESET_DESIGN ?= $(TOP_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.v
else
$(error CHECK_REVISION must be a0 or b0, not $(CHECK_REVISION))
endif

# Designs under check (netlists, or databases where a script accepts them)
SLICE_SCAN_DESIGN ?= $(CHECK_SLICE_RESULTS)/6_final.odb
TOP_SCAN_DESIGN ?= $(CHECK_TOP_RESULTS)/6_final.odb $(CHECK_SLICE_RESULTS)/6_final.odb
SLICE_FINAL_DESIGN ?= $(CHECK_SLICE_RESULTS)/6_final.odb
TOP_FINAL_DESIGN ?= $(CHECK_TOP_RESULTS)/6_final.odb
POWER_DESIGN ?= $(CHECK_TOP_RESULTS)/6_final.odb $(CHECK_SLICE_RESULTS)/6_final.odb

# Limits
SLVT_LIMIT_PCT := 32
GATED_MIN_PCT := 90
IDLE_LIMIT_PCT := 15

# Power runs
# The bench takes its clock from +period_ns and the SDC from CLOCK_PERIOD_PS, both at the revision's period.
POWER_BENCH ?= rtl/rsc_pkg.sv rtl/rsc_slice_pkg.sv tb/rsc_model_pkg.sv tb/rsc_tb.sv
POWER_SDC ?= constraints/rsc_top.sdc
POWER_SPEF ?= $(if $(wildcard $(CHECK_TOP_RESULTS)/6_final.spef),- $(CHECK_TOP_RESULTS)/6_final.spef) \
  $(if $(wildcard $(CHECK_SLICE_RESULTS)/6_final.spef),$(foreach k,0 1 2 3,u_slice$(k) $(CHECK_SLICE_RESULTS)/6_final.spef))
POWER_PERIOD_NS ?= $(shell awk 'BEGIN { printf "%.3f", $(CHECK_PERIOD_PS) / 1000 }')
POWER_WORKLOAD_ARGS ?= +test=workload
POWER_IDLE_ARGS ?= +test=idle
POWER_WORKLOAD_WINDOW ?= workload_start_ns workload_end_ns
POWER_IDLE_WINDOW ?= idle_start_ns idle_end_ns
POWER_MIN_ANNOTATED_PCT ?= 95

# Frozen check of the B0 rounds
# Each round is judged against the displacement that it gives detailed_placement, read from the round's own
# command. The slice has two rounds, so its first round's database stands between A0 and B0.
FROZEN_SLICE_DESIGNS ?= $(ECO_SLICE_FROZEN)/6_final.odb $(ECO_SLICE_ROUND1)/6_final.odb $(ECO_SLICE_OUT)/6_final.odb
FROZEN_TOP_DESIGNS ?= $(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP_OUT)/6_final.odb
round_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
FROZEN_SLICE_DISPLACEMENT_UM ?= $(call round_setting,ECO_DISPLACEMENT_UM,$(ECO_SLICE_ORFS))
FROZEN_TOP_DISPLACEMENT_UM ?= $(call round_setting,ECO_DISPLACEMENT_UM,$(ECO_TOP_ORFS))

# Command lines
NETLIST_CHECK = env CHECK_BLOCKS=rsc_slice SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) GATED_MIN_PCT=$(GATED_MIN_PCT) \
  scripts/netlist_check.sh
POWER_CHECK = env POWER_BENCH="$(POWER_BENCH)" POWER_SDC="$(POWER_SDC)" POWER_SPEF="$(strip $(POWER_SPEF))" \
  POWER_TOP=$(POWER_TOP) POWER_SCOPE=rsc_tb/dut POWER_PERIOD_NS=$(POWER_PERIOD_NS) CLOCK_PERIOD_PS=$(CHECK_PERIOD_PS) \
  POWER_WORKLOAD_ARGS="$(POWER_WORKLOAD_ARGS)" POWER_IDLE_ARGS="$(POWER_IDLE_ARGS)" \
  POWER_WORKLOAD_WINDOW="$(POWER_WORKLOAD_WINDOW)" POWER_IDLE_WINDOW="$(POWER_IDLE_WINDOW)" \
  POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) POWER_THREADS=4 \
  scripts/idle_power.sh
POWER_TOP ?= rsc_top
# Arguments: level, databases from A0 to B0, displacement bound in um
FROZEN_CHECK = env FROZEN_LEVEL=$(1) FROZEN_DESIGNS="$(strip $(2))" FROZEN_DISPLACEMENT_UM=$(3) \
  openroad -no_init -no_splash -threads 4 -exit scripts/frozen_check.tcl

# Checks of each revision
# The RTL's reset check is the same for both revisions and runs with A0's. The frozen check compares B0 with A0.
CHECKS_a0 := check-reset check-reset-netlist check-floorplan-top-placed check-floorplan-top check-scan-slice \
  check-scan-top check-vt-slice check-vt-top check-gating-slice check-gating-top check-idle-power
CHECKS_b0 := check-frozen-slice check-frozen-top check-floorplan-top-b0 check-reset-netlist check-scan-slice \
  check-scan-top check-vt-slice check-vt-top check-gating-slice check-gating-top check-idle-power

.PHONY: checks checks-a0 checks-b0 checks-revision
.PHONY: check-reset check-reset-netlist check-scan-slice check-scan-top check-vt-slice check-vt-top
.PHONY: check-gating-slice check-gating-top check-idle-power check-frozen-slice check-frozen-top
.PHONY: checks-selftest check-frozen-bad

checks: checks-a0 checks-b0 ## every project check outside sign-off, on both revisions

checks-a0: ## every project check on the A0 databases (CHECKS_BUILD)
	$(MAKE) --no-print-directory checks-revision CHECK_REVISION=a0

checks-b0: ## every project check on the B0 databases, and the frozen check of both levels (CHECKS_BUILD/b0)
	$(MAKE) --no-print-directory checks-revision CHECK_REVISION=b0

checks-revision: $(CHECKS_$(CHECK_REVISION))

check-reset: ## four-state reset check on the RTL (Icarus)
	$(RUN_CHECK) reset_check 1800 $(CHECK_OUT)/reset/rtl/check.log scripts/reset_check.sh $(CHECK_OUT)/reset/rtl

check-reset-netlist: ## four-state reset check on netlists, written first from any database in RESET_DESIGN
	@mkdir -p $(CHECK_OUT)/reset/netlist
	netlists=$$(scripts/design_netlists.sh $(CHECK_OUT)/reset/netlist/netlists $(RESET_DESIGN)) || \
	  { echo "reset_check: FAIL no netlist from $(RESET_DESIGN)" | tee $(CHECK_OUT)/reset/netlist/check.log; exit 1; }; \
	$(RUN_CHECK) reset_check 3600 $(CHECK_OUT)/reset/netlist/check.log \
	  scripts/reset_check.sh $(CHECK_OUT)/reset/netlist $$netlists

check-scan-slice: ## scan shift through the slice's 8 chains (SLICE_SCAN_DESIGN)
	$(RUN_CHECK) scan_check 3600 $(CHECK_OUT)/scan/rsc_slice/check.log \
	  scripts/scan_check.sh $(CHECK_OUT)/scan/rsc_slice rsc_slice $(SLICE_SCAN_DESIGN)

check-scan-top: ## scan shift through the top's 36 chains, slices included (TOP_SCAN_DESIGN)
	$(RUN_CHECK) scan_check 7200 $(CHECK_OUT)/scan/rsc_top/check.log \
	  scripts/scan_check.sh $(CHECK_OUT)/scan/rsc_top rsc_top $(TOP_SCAN_DESIGN)

check-vt-slice: ## SLVT share of the slice (SLICE_FINAL_DESIGN)
	$(RUN_CHECK) vt_mix 1200 $(CHECK_OUT)/vt/rsc_slice.log $(NETLIST_CHECK) vt_mix rsc_slice $(SLICE_FINAL_DESIGN)

check-vt-top: ## SLVT share of the top, slices left out (TOP_FINAL_DESIGN)
	$(RUN_CHECK) vt_mix 1200 $(CHECK_OUT)/vt/rsc_top.log $(NETLIST_CHECK) vt_mix rsc_top $(TOP_FINAL_DESIGN)

check-gating-slice: ## share of the slice's flops behind a clock gate (SLICE_FINAL_DESIGN)
	$(RUN_CHECK) clock_gating 1200 $(CHECK_OUT)/gating/rsc_slice.log \
	  $(NETLIST_CHECK) clock_gating rsc_slice $(SLICE_FINAL_DESIGN)

check-gating-top: ## share of the top's flops behind a clock gate, slices left out (TOP_FINAL_DESIGN)
	$(RUN_CHECK) clock_gating 1200 $(CHECK_OUT)/gating/rsc_top.log \
	  $(NETLIST_CHECK) clock_gating rsc_top $(TOP_FINAL_DESIGN)

check-idle-power: ## idle against sustained standard-cell power on POWER_DESIGN, at the revision's period
	$(RUN_CHECK) idle_power 14400 $(CHECK_OUT)/power/check.log $(POWER_CHECK) $(CHECK_OUT)/power $(POWER_DESIGN)

check-frozen-slice: ## memories, grid and cell displacement of the slice's B0 rounds against the frozen A0 slice
	$(RUN_CHECK) frozen_check 1800 $(CHECK_OUT)/frozen/rsc_slice.log \
	  $(call FROZEN_CHECK,rsc_slice,$(FROZEN_SLICE_DESIGNS),$(FROZEN_SLICE_DISPLACEMENT_UM))

check-frozen-top: ## slices, memories, grid and cell displacement of the top's B0 round against the frozen A0 top
	$(RUN_CHECK) frozen_check 1800 $(CHECK_OUT)/frozen/rsc_top.log \
	  $(call FROZEN_CHECK,rsc_top,$(FROZEN_TOP_DESIGNS),$(FROZEN_TOP_DISPLACEMENT_UM))

# Self-test: every check is fed inputs from tests/cases and must give the verdict named first
SELFTEST := $(CHECKS_BUILD)/selftest
EXPECT = SELFTEST_LOG_DIR=$(SELFTEST) scripts/expect_verdict.sh
CASE_POWER = $(MAKE) --no-print-directory -s check-idle-power CHECK_REVISION=a0 POWER_TOP=level_case \
  POWER_DESIGN=$(SELFTEST)/power_case.v POWER_BENCH=tests/cases/power_case_tb.sv POWER_SDC=tests/cases/power_case.sdc \
  POWER_SPEF=
checks-selftest: ## feed every check good and bad cases and expect each verdict
	$(EXPECT) FAIL reset_unknown env RESET_SOURCES=tests/cases/reset_unknown_top.sv RESET_CHECK_ARGS=+idle_cycles=300 \
	  $(RUN_CHECK) reset_check 600 $(SELFTEST)/reset_unknown/check.log scripts/reset_check.sh $(SELFTEST)/reset_unknown
	$(EXPECT) FAIL reset_timeout env RESET_SOURCES=tests/cases/reset_unknown_top.sv RESET_CHECK_ARGS=+idle_cycles=100000000 \
	  $(RUN_CHECK) reset_check 10 $(SELFTEST)/reset_timeout/check.log scripts/reset_check.sh $(SELFTEST)/reset_timeout
	$(EXPECT) PASS vt_good $(RUN_CHECK) vt_mix 600 $(SELFTEST)/vt_good.log \
	  $(NETLIST_CHECK) vt_mix level_case tests/cases/level_good.v
	$(EXPECT) FAIL vt_bad $(RUN_CHECK) vt_mix 600 $(SELFTEST)/vt_bad.log \
	  $(NETLIST_CHECK) vt_mix level_case tests/cases/level_bad.v
	$(EXPECT) FAIL vt_unknown_cell $(RUN_CHECK) vt_mix 600 $(SELFTEST)/vt_unknown_cell.log \
	  $(NETLIST_CHECK) vt_mix level_case tests/cases/level_unknown_cell.v
	$(EXPECT) FAIL vt_missing $(RUN_CHECK) vt_mix 600 $(SELFTEST)/vt_missing.log \
	  $(NETLIST_CHECK) vt_mix level_case tests/cases/no_such_netlist.v
	$(EXPECT) PASS gating_good $(RUN_CHECK) clock_gating 600 $(SELFTEST)/gating_good.log \
	  $(NETLIST_CHECK) clock_gating level_case tests/cases/level_good.v
	$(EXPECT) FAIL gating_bad $(RUN_CHECK) clock_gating 600 $(SELFTEST)/gating_bad.log \
	  $(NETLIST_CHECK) clock_gating level_case tests/cases/level_bad.v
	$(EXPECT) PASS scan_good env SCAN_CHECK_ARGS=+max_length=20 $(RUN_CHECK) scan_check 600 $(SELFTEST)/scan_good/check.log \
	  scripts/scan_check.sh $(SELFTEST)/scan_good rsc_slice tests/cases/scan_slice_good.v
	$(EXPECT) FAIL scan_broken env SCAN_CHECK_ARGS=+max_length=20 $(RUN_CHECK) scan_check 600 $(SELFTEST)/scan_broken/check.log \
	  scripts/scan_check.sh $(SELFTEST)/scan_broken rsc_slice tests/cases/scan_slice_broken.v
	$(EXPECT) FAIL scan_unbalanced env SCAN_CHECK_ARGS=+max_length=20 $(RUN_CHECK) scan_check 600 \
	  $(SELFTEST)/scan_unbalanced/check.log scripts/scan_check.sh $(SELFTEST)/scan_unbalanced rsc_slice tests/cases/scan_slice_unbalanced.v
	tclsh tests/cases/power_case.tcl $(SELFTEST)/power_case.v 4096
	$(EXPECT) PASS power_gated $(CASE_POWER) CHECKS_BUILD=$(SELFTEST)/power_gated
	$(EXPECT) FAIL power_busy_idle $(CASE_POWER) CHECKS_BUILD=$(SELFTEST)/power_busy_idle POWER_IDLE_ARGS=+test=busy_idle
	@echo "checks-selftest: PASS every check gave the expected verdict"

# Frozen check on bad B0 slices
# Each copy of the B0 slice has one fault that the round may not make, written by tests/cases/frozen_bad.tcl.
FROZEN_BAD = $(SELFTEST)/frozen
FROZEN_BAD_ROUNDS = $(filter-out $(ECO_SLICE_OUT)/6_final.odb,$(FROZEN_SLICE_DESIGNS))
FROZEN_BAD_CASE = $(EXPECT) FAIL frozen_$(1) $(RUN_CHECK) frozen_check 1800 $(FROZEN_BAD)/$(1).log \
  $(call FROZEN_CHECK,rsc_slice,$(FROZEN_BAD_ROUNDS) $(2),$(FROZEN_SLICE_DISPLACEMENT_UM))

check-frozen-bad: ## feed the frozen check B0 slices with a moved memory, a missing grid wire or a cell moved too far
	@mkdir -p $(FROZEN_BAD)
	for fault in memory grid cell; do \
	  FROZEN_BAD_FROM=$(ECO_SLICE_OUT)/6_final.odb FROZEN_BAD_FAULT=$$fault FROZEN_BAD_OUT=$(FROZEN_BAD)/$$fault.odb \
	    FROZEN_BAD_BOUND_UM=$(FROZEN_SLICE_DISPLACEMENT_UM) \
	    openroad -no_init -no_splash -threads 4 -exit tests/cases/frozen_bad.tcl > $(FROZEN_BAD)/$$fault.make.log 2>&1 || \
	    { tail -n 5 $(FROZEN_BAD)/$$fault.make.log; exit 1; }; \
	done
	$(call FROZEN_BAD_CASE,memory,$(FROZEN_BAD)/memory.odb)
	$(call FROZEN_BAD_CASE,grid,$(FROZEN_BAD)/grid.odb)
	$(call FROZEN_BAD_CASE,cell,$(FROZEN_BAD)/cell.odb)
	$(call FROZEN_BAD_CASE,missing,$(FROZEN_BAD)/no_such.odb)
	@echo "check-frozen-bad: PASS the frozen check failed every bad slice"
