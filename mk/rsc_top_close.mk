# Top closing rounds

# The routed top's final database is closed at 1149 ps by scripted timing rounds; their result, flow variant a0,
# is the frozen A0 top from which the B0 round starts. These rounds are a stage of their own in make signoff.

.PHONY: top-close top-close-round2 top-close-finish

# Closing round
# The routed top is closed at 1149 ps by the scripted timing round on its final database. Extraction left long
# stream nets along the slices over the slew limit and a few scan inputs of the slices short of hold, which the
# flow had judged on estimates (run top-a0-route2). The repair's wire model read those nets up to 42% faster than
# extraction, hence the slew margin. Its result, flow variant a0, is the frozen A0 top. The touch limit is the
# round's own, since the 4% of the specification binds B0 only.
# The round first aligns the clock windows on the extracted tree (eco/clock_window.tcl). Flat timing of top-a0-route3
# with slice-a0-route4 put a slice's sinks 134 to 139 ps behind its clk pin at the earliest (memory clocks) and 213 to
# 218 ps at the latest, slow and late, and the top's registers up to 40 ps after the slices', for 139.9 ps of skew.
# As on the slice, repair_design stopped on a partial global route (RSZ-0074) with global-route estimates, so the round
# estimates the nets that it changes from placement and repairs setup by sizing and Vt alone.
# The slew margin is 15%: the round reads the extraction on every net that it does not change, and at 45% it repaired
# 227 nets of which sign-off found 1 over the limit, putting 133 buffers on 155 long nets (run top-a0-close1). The
# router then ran beside the clock trunk: the net from wire6104 to clock_slice0 kept its route, but its coupling grew
# from 13.1 to 22.3 fF and clock_slice0 came 15 ps later. The hold margin stays 10 ps: at 15 ps the repair found
# 1,313 endpoints and added 1,356 buffers, 7.3% of the cells (run top-a0-close2, stopped before routing).
# Before its detailed route the round takes the clock tree's non-default rule off the nets that keep their wires
# (ECO_CLEAR_NDR): with the rule, the router marked its own clean wires in the north band's clock-gate cluster against
# the power rails, and the rounds of runs top-a0-rebuild1 and top-a0-rebuild2 did not converge. Without the rule the
# first round's route still stopped at 23 violations, 16 of them shorts, and rerouting the 23 nets that they name in a
# new session ended clean (ECO_ROUTE_REPAIRS and eco/route_repair.tcl, runs top-a0-close5 and top-a0-close5-repeat).
# The first round also moves the clock tree's leaf buffers that lie more than 30 um from their registers to those
# registers (eco/clock_leaves.tcl): the leaf of 15 registers in the channel between slices 1 and 2 sat 47 um below
# them and sign-off read 69.4 ps of clock slew at the typical corner, over the 60 ps limit (run top-a0-reset2). The
# second round's own script replaces it (ECO_PRE_REPAIR_TCL) and finds those leaves moved.
TOP_A0_RESULTS = $(TOP_WORK)/results/asap7/rsc_top/a0
TOP_CLOSE_ORFS = $(TOP_ORFS) \
  FLOW_VARIANT=a0 \
  ECO_START=$(TOP_RESULTS)/6_final.odb \
  ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
  ECO_SDC=$(CURDIR)/constraints/rsc_top.sdc \
  ECO_PERIOD_PS=1149 ECO_TOUCH_LIMIT_PCT=8 ECO_SLVT_LIMIT_PCT=20 \
  ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=10 ECO_DISPLACEMENT_UM=5 ECO_SLEW_MARGIN_PCT=15 ECO_SPLIT_MIN_LOADS=4 \
  ECO_CLOCK_WINDOW="slow 136 216" ECO_ESTIMATE=placement ECO_SKIP_BUFFERING=1 ECO_CLEAR_NDR=1 \
  ECO_PRE_REPAIR_TCL=$(CURDIR)/eco/clock_leaves.tcl ECO_CLOCK_LEAF_UM=30

top-close: top-check-views ## Top: two closing rounds at 1149 ps on the final database, each with fill, extraction and GDS
	rm -rf $(TOP_A0_RESULTS)
	mkdir -p $(TOP_A0_RESULTS)
	$(TOP_CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_round.tcl RUN_LOG_NAME_STEM=5_close || \
	  $(call eco_route_repair,$(TOP_CLOSE_ORFS),$(TOP_A0_RESULTS),5_close)
	$(MAKE) --no-print-directory top-close-finish
	rm -rf $(TOP_CLOSE_ROUND1) && mkdir -p $(TOP_CLOSE_ROUND1)
	cd $(TOP_A0_RESULTS) && cp 6_final.odb 6_final.spef $(abspath $(TOP_CLOSE_ROUND1))/
	$(MAKE) --no-print-directory top-close-round2

# Second round
# The first round balances the clock at the slow corner. Its trunk wires keep their delay at the fast corner while the
# top's buffers speed up, so that after it (run top-a0-close3) flat timing read 80.6 ps of skew at the slow corner and
# 106.8 ps at the fast one, the south band's registers earliest. The second round starts from the first one's
# extraction and lifts the top's roots at the fast corner (eco_clock::floor_roots); at a tolerance of 8 ps the slow
# step leaves the tree as it is. A slice's window at the fast corner, 85 to 156 ps behind its pin as the top's views
# time the pin, is taken from that flat run (slice 0's latest sink 403.4 ps flat against 248.0 ps at its pin).
TOP_CLOSE_ROUND1 = $(TOP_WORK)/close_round1
# The second round also closes what flat timing reads beyond the top alone (run top-a0-close5 with slice-a0-rebuild2).
# Flat timing takes a port's budget against the mean clock arrival of all 29,880 registers, the slices' included,
# which the top alone, with the slices as macros, can't measure: out_ready into u_fifo0's read gate read +13.0 ps in
# the top's sign-off and -14.9 ps flat. The round therefore repairs setup to 40 ps and keeps hold buffers off paths
# within 40 ps of it. The slice's output view reads the top's loads of slice 3's word bit 124 at 290.5 ps where flat
# timing reads up to 323.4 ps, so the round buffers, halfway along the wire, the loads of slice outputs that read over
# 280 ps on the top alone (eco/slice_outputs.tcl; two nets on that top, both tied low inside the slice).
# These margins and the slice output buffers serve the top's B0 round as well (mk/eco_top.mk).
TOP_FLAT_MARGINS = ECO_SETUP_MARGIN_PS=40 ECO_HOLD_SETUP_MARGIN_PS=40 \
  ECO_PRE_REPAIR_TCL=$(CURDIR)/eco/slice_outputs.tcl ECO_SLICE_OUT_SLEW_PS=280
# It takes the first round's settings; the later assignments on the command line win.
TOP_CLOSE2_ORFS = $(TOP_CLOSE_ORFS) \
  ECO_START=$(abspath $(TOP_CLOSE_ROUND1))/6_final.odb \
  ECO_START_SPEF=$(abspath $(TOP_CLOSE_ROUND1))/6_final.spef \
  ECO_CLOCK_WINDOW="slow 136 216 8" ECO_CLOCK_FLOOR="fast 85 156 95" \
  $(TOP_FLAT_MARGINS) \
  ECO_PRE_REPAIR_TCL=$(CURDIR)/eco/close_round2.tcl

top-close-round2: top-check-views ## Top: second closing round, from the first one's extraction
	@test -f $(TOP_CLOSE_ROUND1)/6_final.spef || { echo "top: no first closing round in $(TOP_CLOSE_ROUND1)"; exit 1; }
	$(TOP_CLOSE2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_round.tcl RUN_LOG_NAME_STEM=5_close2 || \
	  $(call eco_route_repair,$(TOP_CLOSE2_ORFS),$(TOP_A0_RESULTS),5_close2)
	$(MAKE) --no-print-directory top-close-finish

# The round's new clock buffers need their supplies connected (eco/connect_supplies.tcl) before the finish.
top-close-finish: top-check-views ## Top: supplies, fill, extraction and GDS of the closing round's routed database
	$(TOP_CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/connect_supplies.tcl RUN_LOG_NAME_STEM=5_supplies
	QT_QPA_PLATFORM=offscreen $(TOP_CLOSE_ORFS) do-finish do-gds
