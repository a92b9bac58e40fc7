# Top B0 timing ECO on the frozen A0 top (shared settings in mk/eco.mk)

.PHONY: top-b0

# Top
# The top is timed with the B0 slice's views and streamed with its GDS. Its round takes the estimates, slew margin and
# repairs of the top's closing round (mk/rsc_top_close.mk), where repair_design stopped on a partial global route
# (RSZ-0074) as on the slice; the clock tree stays as frozen.
# Its slew margin is 30% rather than the closing round's 15%: the B0 slice's views hold each slice input to the buffer
# library's 320 ps, which the frozen A0 top breaks on long nets (up to 1,072 ps flat, run top-a0-close4), and the
# repair's estimate reads those nets 20 to 42% faster than their extraction (run top-a0-route2), so it aims at 224 ps.
# As in the A0 top's second round, loads of slice outputs that read over 280 ps on the top alone are buffered at the
# wire's midpoint (eco/slice_outputs.tcl), since the slice's output view reads them about 11% faster than flat timing.
# Setup is repaired to 40 ps and hold buffers kept off paths within 40 ps (TOP_FLAT_MARGINS, mk/rsc_top_close.mk), as
# in the A0 top's second round, since flat timing reads the out_ready port path about 27 ps worse than the top alone:
# with the slices' 25 ps margin and no hold margin, the round of run top-b0-run2 put a hold buffer on that path, read
# +9.0 ps after extraction, and flat timing read -18.1 ps into u_out_fifo.read_addr[6].
ECO_TOP_FROZEN ?= $(TOP_A0_RESULTS)
ECO_TOP_WORK ?= $(BUILD)/rsc_top/eco
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/rsc_top/b0
ECO_TOP_OUT = $(ECO_TOP_WORK)/b0
ECO_SLICE_VIEWS = $(abspath $(ECO_SLICE_RESULTS))

ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rsc_top/config.mk \
  WORK_HOME=$(abspath $(ECO_TOP_WORK)) \
  PROJECT_ROOT=$(CURDIR) \
  TOP_RTL="$(TOP_RTL)" \
  SLICE_LEF=$(ECO_SLICE_VIEWS)/rsc_slice.lef \
  SLICE_LIB_SLOW=$(ECO_SLICE_VIEWS)/rsc_slice_slow.lib \
  SLICE_LIB_FAST=$(ECO_SLICE_VIEWS)/rsc_slice_fast.lib \
  SLICE_GDS=$(ECO_SLICE_VIEWS)/6_final.gds \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  ECO_START=$(abspath $(ECO_TOP_FROZEN))/6_final.odb \
  ECO_START_SPEF=$(abspath $(ECO_TOP_FROZEN))/6_final.spef \
  ECO_SDC=$(CURDIR)/constraints/rsc_top.sdc \
  ECO_HOLD_MARGIN_PS=10 ECO_DISPLACEMENT_UM=5 \
  ECO_ESTIMATE=placement ECO_SLEW_MARGIN_PCT=30 ECO_SPLIT_MIN_LOADS=4 ECO_SKIP_BUFFERING=1 ECO_LONG_WIRE_UM=150 \
  ECO_CLEAR_NDR=1 $(TOP_FLAT_MARGINS) \
  $(ECO_ARGS)

top-b0: ## top B0: timing round on the frozen A0 top with the B0 slice, then fill, extraction, reports and GDS
	@test -f $(ECO_TOP_FROZEN)/6_final.odb || { echo "eco: no frozen A0 top in $(ECO_TOP_FROZEN)"; exit 1; }
	@test -f $(ECO_SLICE_VIEWS)/6_final.gds || { echo "eco: no B0 slice in $(ECO_SLICE_VIEWS) (make slice-b0)"; exit 1; }
	test -f $(ECO_SLICE_VIEWS)/rsc_slice_fast.lib || $(MAKE) --no-print-directory slice-b0-views
	rm -rf $(ECO_TOP_WORK)
	$(call eco_report,$(ECO_TOP_ORFS),frozen,$(abspath $(ECO_TOP_FROZEN)))
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_ROUND) RUN_LOG_NAME_STEM=5_eco || \
	  $(call eco_route_repair,$(ECO_TOP_ORFS),$(ECO_TOP_RESULTS),5_eco)
	$(ECO_TOP_ORFS) do-finish
	$(ECO_TOP_ORFS) do-gds
	$(call eco_report,$(ECO_TOP_ORFS),final,$(abspath $(ECO_TOP_RESULTS)))
	mkdir -p $(ECO_TOP_OUT)
	cd $(ECO_TOP_RESULTS) && cp $(ECO_FINAL_FILES) $(abspath $(ECO_TOP_OUT))/
