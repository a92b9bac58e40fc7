# B0 timing ECO on the frozen A0 databases

ECO_PERIOD_PS := 1111
ECO_TOUCH_LIMIT_PCT := 4
ECO_SLVT_LIMIT_PCT := 32

# Setup margin of the repair
# The repair judges the nets it changes on global-route estimates, which read about 20 ps better
# than their extraction after routing (run slice-b0-round1: +5.2 ps estimated, -15.5 ps extracted).
ECO_SETUP_MARGIN_PS := 25
ECO_ROUND = $(CURDIR)/eco/timing_round.tcl
ECO_REPORT = $(CURDIR)/eco/b0_report.tcl

ECO_ARGS = ECO_PERIOD_PS=$(ECO_PERIOD_PS) ECO_TOUCH_LIMIT_PCT=$(ECO_TOUCH_LIMIT_PCT) \
  ECO_SLVT_LIMIT_PCT=$(ECO_SLVT_LIMIT_PCT) FLOW_VARIANT=b0 NUM_CORES=$(THREADS)

# Route repair
# A round whose detailed route leaves violations writes 5_route_failed.odb and stops. Each repair pass then runs in a
# new session (eco/route_repair.tcl), since the router keeps its own copy of the design within a session and puts
# back the wires that a repair takes off. Arguments: flow command, results folder, log name.
ECO_ROUTE_REPAIRS ?= 2
define eco_route_repair
{ test -f $(2)/5_route_failed.odb || exit 1; \
	  for pass in $$(seq 1 $(ECO_ROUTE_REPAIRS)); do \
	    $(1) run RUN_SCRIPT=$(CURDIR)/eco/route_repair.tcl RUN_LOG_NAME_STEM=$(3)_repair$$pass ECO_REPAIR_PASS=$$pass && break; \
	    test $$pass -lt $(ECO_ROUTE_REPAIRS) && test -f $(2)/5_route_failed.odb || exit 1; \
	  done; }
endef

# Slice
# The frozen A0 slice is read from the slice flow's results; the round runs in a build folder of its
# own, and the final files are copied to eco/b0 for sign-off.
# Its rounds estimate the nets that they change from placement, with the slew margin and load split of the
# slice's closing round, since repair_design stopped on a partial global route there (RSZ-0074, run
# slice-a0-route4). Setup is repaired by sizing and Vt alone, since rebuffering stopped there too on the slice
# of that run (RSZ-0074).
ECO_SLICE_FROZEN ?= $(SLICE_A0_RESULTS)
ECO_SLICE_WORK ?= $(BUILD)/rsc_slice/eco
ECO_SLICE_RESULTS = $(ECO_SLICE_WORK)/results/asap7/rsc_slice/b0
ECO_SLICE_OUT = $(ECO_SLICE_WORK)/b0
ECO_SLICE_ROUND1 = $(ECO_SLICE_WORK)/round1
ECO_SLICE_START ?= $(ECO_SLICE_FROZEN)

ECO_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(abspath $(ECO_SLICE_WORK)) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  ECO_START=$(abspath $(ECO_SLICE_START))/6_final.odb \
  ECO_START_SPEF=$(abspath $(ECO_SLICE_START))/6_final.spef \
  ECO_SDC=$(CURDIR)/constraints/rsc_slice.sdc \
  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=10 ECO_DISPLACEMENT_UM=5 \
  ECO_HOLD_SETUP_MARGIN_PS=$(ECO_HOLD_SETUP_MARGIN_PS) \
  ECO_ESTIMATE=placement ECO_SLEW_MARGIN_PCT=20 ECO_SPLIT_MIN_LOADS=4 ECO_SKIP_BUFFERING=1 \
  $(ECO_ARGS)

ECO_FINAL_FILES = 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef 6_final.sdc

# Timing of one database at the B0 period in both modes: flow command, label, results folder
define eco_report
for mode in func shift; do \
	  $(1) run RUN_SCRIPT=$(ECO_REPORT) RUN_LOG_NAME_STEM=eco_$(2)_$$mode ECO_LABEL=$(2) ECO_MODE=$$mode \
	    ECO_REPORT_DB=$(3)/6_final.odb ECO_REPORT_SPEF=$(3)/6_final.spef || exit 1; \
	done
endef

.PHONY: slice-b0 slice-b0-round2 slice-b0-views

# Two rounds
# The first starts from the frozen A0 slice and the second from the first one's extraction, because the
# repair judges the nets that it changes on estimates (run slice-b0-run2: +10.0 ps estimated, -2.7 ps
# extracted). Each round is legalized, routed, filled and extracted.
slice-b0: ## slice B0: two timing rounds on the frozen A0 slice, then fill, extraction, reports and GDS
	@test -f $(ECO_SLICE_FROZEN)/6_final.odb || { echo "eco: no frozen A0 slice in $(ECO_SLICE_FROZEN)"; exit 1; }
	rm -rf $(ECO_SLICE_WORK)
	$(call eco_report,$(ECO_SLICE_ORFS),frozen,$(abspath $(ECO_SLICE_FROZEN)))
	$(ECO_SLICE_ORFS) run RUN_SCRIPT=$(ECO_ROUND) RUN_LOG_NAME_STEM=5_eco
	$(ECO_SLICE_ORFS) do-finish
	$(call eco_report,$(ECO_SLICE_ORFS),round1,$(abspath $(ECO_SLICE_RESULTS)))
	mkdir -p $(ECO_SLICE_ROUND1)
	cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE_ROUND1)/
	cp -r $(ECO_SLICE_WORK)/logs $(ECO_SLICE_WORK)/reports $(ECO_SLICE_ROUND1)/
	$(MAKE) --no-print-directory slice-b0-round2

# The second round starts from an extraction, yet it still judges the nets that it changes on estimates: at a
# 25 ps margin it read +25.5 ps before routing and -1.9 ps after extraction (run slice-b0-run2), so it works to a
# 40 ps margin. Its hold repair keeps off paths within that margin, since in the first round hold repair took 15 ps
# of setup (run slice-b0-run2).
ECO_ROUND2_MARGIN_PS := 40
slice-b0-round2: ECO_SLICE_START = $(ECO_SLICE_ROUND1)
slice-b0-round2: ECO_SETUP_MARGIN_PS = $(ECO_ROUND2_MARGIN_PS)
slice-b0-round2: ECO_HOLD_SETUP_MARGIN_PS = $(ECO_ROUND2_MARGIN_PS)
slice-b0-round2: ## slice B0: the second timing round, from the first one's extraction
	@test -f $(ECO_SLICE_ROUND1)/6_final.spef || { echo "eco: no first B0 round in $(ECO_SLICE_ROUND1)"; exit 1; }
	$(ECO_SLICE_ORFS) run RUN_SCRIPT=$(ECO_ROUND) RUN_LOG_NAME_STEM=5_eco2
	$(ECO_SLICE_ORFS) do-finish
	$(ECO_SLICE_ORFS) do-gds
	$(call eco_report,$(ECO_SLICE_ORFS),final,$(abspath $(ECO_SLICE_RESULTS)))
	mkdir -p $(ECO_SLICE_OUT)
	cd $(ECO_SLICE_RESULTS) && cp $(ECO_FINAL_FILES) $(abspath $(ECO_SLICE_OUT))/

slice-b0-views: ## slice B0 LEF and Liberty for the top, one corner a session
	$(MAKE) --no-print-directory slice-abstract SLICE_BUILD=$(ECO_SLICE_WORK) SLICE_VIEWS_VARIANT=b0
