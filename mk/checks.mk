# Project checks outside sign-off

export FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD := $(BUILD)/checks
CHECK_SLICE_RESULTS ?= $(SLICE_A0_RESULTS)
CHECK_TOP_RESULTS ?= $(TOP_A0_RESULTS)
RUN_CHECK := scripts/run_check.sh

# Designs under check (netlists, or databases where a script accepts them)
# The synthesized netlists of the base flow: the closing rounds keep no synthesis output in their own folders
RESET_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.v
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
POWER_BENCH ?= rtl/rsc_pkg.sv rtl/rsc_slice_pkg.sv tb/rsc_model_pkg.sv tb/rsc_tb.sv
POWER_SDC ?= constraints/rsc_top.sdc
POWER_SPEF ?= $(if $(wildcard $(CHECK_TOP_RESULTS)/6_final.spef),- $(CHECK_TOP_RESULTS)/6_final.spef) \
  $(if $(wildcard $(CHECK_SLICE_RESULTS)/6_final.spef),$(foreach k,0 1 2 3,u_slice$(k) $(CHECK_SLICE_RESULTS)/6_final.spef))
POWER_PERIOD_NS ?= 1.149
POWER_WORKLOAD_ARGS ?= +test=workload
POWER_IDLE_ARGS ?= +test=idle
POWER_WORKLOAD_WINDOW ?= workload_start_ns workload_end_ns
POWER_IDLE_WINDOW ?= idle_start_ns idle_end_ns
POWER_MIN_ANNOTATED_PCT ?= 95

# Command lines
NETLIST_CHECK = env CHECK_BLOCKS=rsc_slice SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) GATED_MIN_PCT=$(GATED_MIN_PCT) \
  scripts/netlist_check.sh
POWER_CHECK = env POWER_BENCH="$(POWER_BENCH)" POWER_SDC="$(POWER_SDC)" POWER_SPEF="$(strip $(POWER_SPEF))" \
  POWER_TOP=$(POWER_TOP) POWER_SCOPE=rsc_tb/dut POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
  POWER_WORKLOAD_ARGS="$(POWER_WORKLOAD_ARGS)" POWER_IDLE_ARGS="$(POWER_IDLE_ARGS)" \
  POWER_WORKLOAD_WINDOW="$(POWER_WORKLOAD_WINDOW)" POWER_IDLE_WINDOW="$(POWER_IDLE_WINDOW)" \
  POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) POWER_THREADS=4 \
  scripts/idle_power.sh
POWER_TOP ?= rsc_top

.PHONY: checks check-reset check-reset-netlist check-scan-slice check-scan-top check-vt-slice check-vt-top
.PHONY: check-gating-slice check-gating-top check-idle-power checks-selftest

checks: check-reset check-reset-netlist check-scan-slice check-scan-top check-vt-slice check-vt-top \
  check-gating-slice check-gating-top check-idle-power ## every project check outside sign-off

check-reset: ## four-state reset check on the RTL (Icarus)
	$(RUN_CHECK) reset_check 1800 $(CHECKS_BUILD)/reset/rtl/check.log scripts/reset_check.sh $(CHECKS_BUILD)/reset/rtl

check-reset-netlist: ## four-state reset check on the synthesized netlists in RESET_NETLIST
	$(RUN_CHECK) reset_check 3600 $(CHECKS_BUILD)/reset/netlist/check.log \
	  scripts/reset_check.sh $(CHECKS_BUILD)/reset/netlist $(RESET_NETLIST)

check-scan-slice: ## scan shift through the slice's 8 chains (SLICE_SCAN_DESIGN)
	$(RUN_CHECK) scan_check 3600 $(CHECKS_BUILD)/scan/rsc_slice/check.log \
	  scripts/scan_check.sh $(CHECKS_BUILD)/scan/rsc_slice rsc_slice $(SLICE_SCAN_DESIGN)

check-scan-top: ## scan shift through the top's 36 chains, slices included (TOP_SCAN_DESIGN)
	$(RUN_CHECK) scan_check 7200 $(CHECKS_BUILD)/scan/rsc_top/check.log \
	  scripts/scan_check.sh $(CHECKS_BUILD)/scan/rsc_top rsc_top $(TOP_SCAN_DESIGN)

check-vt-slice: ## SLVT share of the slice (SLICE_FINAL_DESIGN)
	$(RUN_CHECK) vt_mix 1200 $(CHECKS_BUILD)/vt/rsc_slice.log $(NETLIST_CHECK) vt_mix rsc_slice $(SLICE_FINAL_DESIGN)

check-vt-top: ## SLVT share of the top, slices left out (TOP_FINAL_DESIGN)
	$(RUN_CHECK) vt_mix 1200 $(CHECKS_BUILD)/vt/rsc_top.log $(NETLIST_CHECK) vt_mix rsc_top $(TOP_FINAL_DESIGN)

check-gating-slice: ## share of the slice's flops behind a clock gate (SLICE_FINAL_DESIGN)
	$(RUN_CHECK) clock_gating 1200 $(CHECKS_BUILD)/gating/rsc_slice.log \
	  $(NETLIST_CHECK) clock_gating rsc_slice $(SLICE_FINAL_DESIGN)

check-gating-top: ## share of the top's flops behind a clock gate, slices left out (TOP_FINAL_DESIGN)
	$(RUN_CHECK) clock_gating 1200 $(CHECKS_BUILD)/gating/rsc_top.log \
	  $(NETLIST_CHECK) clock_gating rsc_top $(TOP_FINAL_DESIGN)

check-idle-power: ## idle against sustained standard-cell power on POWER_DESIGN
	$(RUN_CHECK) idle_power 14400 $(CHECKS_BUILD)/power/check.log $(POWER_CHECK) $(CHECKS_BUILD)/power $(POWER_DESIGN)

# Self-test: every check is fed inputs from tests/cases and must give the verdict named first
SELFTEST := $(CHECKS_BUILD)/selftest
EXPECT = SELFTEST_LOG_DIR=$(SELFTEST) scripts/expect_verdict.sh
CASE_POWER = $(MAKE) --no-print-directory -s check-idle-power POWER_TOP=level_case POWER_DESIGN=$(SELFTEST)/power_case.v \
  POWER_BENCH=tests/cases/power_case_tb.sv POWER_SDC=tests/cases/power_case.sdc POWER_SPEF=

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
