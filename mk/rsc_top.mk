# Top-level implementation

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := $(abspath $(BUILD))/rsc_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rsc_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/rsc_top/base

# Slice views, as make slice-views leaves them
TOP_SLICE_VIEWS ?= $(abspath $(BUILD))/rsc_slice/views
SLICE_LEF ?= $(TOP_SLICE_VIEWS)/rsc_slice.lef
SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/rsc_slice_slow.lib
SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/rsc_slice_fast.lib
SLICE_GDS ?= $(TOP_SLICE_VIEWS)/rsc_slice.gds

# The slice's body stays out and its port list stands in, so that synthesis takes rsc_slice from its Liberty view
TOP_SLICE_PORTS := $(TOP_WORK)/rsc_slice_ports.sv
TOP_RTL ?= $(filter-out $(CURDIR)/rtl/rsc_slice%,$(sort $(wildcard $(CURDIR)/rtl/*.sv))) \
	$(CURDIR)/rtl/rsc_slice_pkg.sv $(TOP_SLICE_PORTS)

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it is given here
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/rsc_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	PROJECT_ROOT=$(CURDIR) \
	TOP_RTL="$(TOP_RTL)" \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_GDS=$(SLICE_GDS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=$(THREADS)

.PHONY: top-check-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-close top-close-round2 top-close-finish top-all top-clean
.PHONY: top-image top-bumps top-ir top-flat-timing top-flat-timing-bad top-step top-run

top-check-views:
	@for view in $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(basename $(SLICE_LIB_SLOW)).insertion; do \
	  test -f $$view || { echo "missing slice view $$view (run make slice-views first, or set TOP_SLICE_VIEWS)"; exit 1; }; \
	done

$(TOP_SLICE_PORTS): rtl/rsc_slice.sv
	mkdir -p $(@D)
	awk '/^module rsc_slice/ {keep = 1} keep {print} keep && /^\);/ {exit}' $< > $@
	echo endmodule >> $@

top-synth: top-check-views $(TOP_SLICE_PORTS) ## Top: synthesis with clock gates
	$(TOP_ORFS) synth

top-floorplan: top-check-views ## Top: floorplan, macros, scan flops and grid from the synthesized netlist
	$(TOP_ORFS) do-floorplan

top-place: top-check-views ## Top: placement and scan stitching from the floorplan
	$(TOP_ORFS) do-place

top-cts: top-check-views ## Top: clock tree and timing repair from the placement
	$(TOP_ORFS) do-cts

top-grt: top-check-views ## Top: global route from the clock tree
	$(TOP_ORFS) do-5_1_grt

top-route: top-check-views ## Top: global and detailed route from the clock tree
	$(TOP_ORFS) do-route

top-final: top-check-views ## Top: fill, extraction, reports and merged GDS from the route
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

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
TOP_A0_RESULTS = $(TOP_WORK)/results/asap7/rsc_top/a0
TOP_CLOSE_ORFS = $(TOP_ORFS) \
  FLOW_VARIANT=a0 \
  ECO_START=$(TOP_RESULTS)/6_final.odb \
  ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
  ECO_SDC=$(CURDIR)/constraints/rsc_top.sdc \
  ECO_PERIOD_PS=1149 ECO_TOUCH_LIMIT_PCT=8 ECO_SLVT_LIMIT_PCT=20 \
  ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=10 ECO_DISPLACEMENT_UM=5 ECO_SLEW_MARGIN_PCT=15 ECO_SPLIT_MIN_LOADS=4 \
  ECO_CLOCK_WINDOW="slow 136 216" ECO_ESTIMATE=placement ECO_SKIP_BUFFERING=1 ECO_CLEAR_NDR=1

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
# It takes the first round's settings; the later assignments on the command line win.
TOP_CLOSE2_ORFS = $(TOP_CLOSE_ORFS) \
  ECO_START=$(abspath $(TOP_CLOSE_ROUND1))/6_final.odb \
  ECO_START_SPEF=$(abspath $(TOP_CLOSE_ROUND1))/6_final.spef \
  ECO_CLOCK_WINDOW="slow 136 216 8" ECO_CLOCK_FLOOR="fast 85 156 95"

top-close-round2: top-check-views ## Top: second closing round, from the first one's extraction
	@test -f $(TOP_CLOSE_ROUND1)/6_final.spef || { echo "top: no first closing round in $(TOP_CLOSE_ROUND1)"; exit 1; }
	$(TOP_CLOSE2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_round.tcl RUN_LOG_NAME_STEM=5_close2 || \
	  $(call eco_route_repair,$(TOP_CLOSE2_ORFS),$(TOP_A0_RESULTS),5_close2)
	$(MAKE) --no-print-directory top-close-finish

# The round's new clock buffers need their supplies connected (eco/connect_supplies.tcl) before the finish.
top-close-finish: top-check-views ## Top: supplies, fill, extraction and GDS of the closing round's routed database
	$(TOP_CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/connect_supplies.tcl RUN_LOG_NAME_STEM=5_supplies
	QT_QPA_PLATFORM=offscreen $(TOP_CLOSE_ORFS) do-finish do-gds

top-all: top-synth ## Top: every stage in order
	$(MAKE) top-floorplan
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-close

top-image: ## Top: layout pictures of the latest database
	for view in placement power; do \
	  IMAGE_DB=$$(ls -t $(TOP_RESULTS)/[2-6]_*.odb | head -1) IMAGE_FILE=$(TOP_WORK)/rsc_top_$$view.png IMAGE_VIEW=$$view \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/rsc_top/image.tcl || exit 1; \
	done

top-bumps: ## Top: bump feed points for sign-off (signoff/rsc_top.bumps.toml), from the floorplan's grid
	BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_FILE=$(CURDIR)/signoff/rsc_top.bumps.toml \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/rsc_top/bumps.tcl

top-ir: ## Top: static drop estimate from the bumps, on the final database
	$(MAKE) --no-print-directory top-run SCRIPT=flow/rsc_top/ir.tcl

# Flat timing reads each level's sign-off folder of one variant (FLAT_VARIANT=b0 at 1111 ps)
FLAT_VARIANT ?= a0
FLAT_PERIOD_PS = $(if $(filter b0,$(FLAT_VARIANT)),1111,1149)
TOP_FLAT = FLAT_TOP=$(or $(FLAT_TOP),$(BUILD)/signoff/rsc_top-$(FLAT_VARIANT)) \
  FLAT_SLICE=$(or $(FLAT_SLICE),$(BUILD)/signoff/rsc_slice-$(FLAT_VARIANT)) CLOCK_PERIOD_PS=$(FLAT_PERIOD_PS) \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

top-flat-timing: ## Top: flat setup, hold, skew and insertion through the slices, in both modes
	FLAT_MODE=func $(TOP_FLAT) 2>&1 | tee $(TOP_WORK)/flat_$(FLAT_VARIANT)_func.log; test $${PIPESTATUS[0]} -eq 0
	FLAT_MODE=shift $(TOP_FLAT) 2>&1 | tee $(TOP_WORK)/flat_$(FLAT_VARIANT)_shift.log; test $${PIPESTATUS[0]} -eq 0

# Show that the flat check fails: the top's parasitics read as the slice's, so no slice copy is annotated
top-flat-timing-bad: ## Top: run the flat check on wrong parasitics and expect it to fail
	rm -rf $(TOP_WORK)/flat_bad && mkdir -p $(TOP_WORK)/flat_bad/layout
	cp -r $(or $(FLAT_SLICE),$(BUILD)/signoff/rsc_slice-$(FLAT_VARIANT))/layout/. $(TOP_WORK)/flat_bad/layout/
	cp -r $(or $(FLAT_TOP),$(BUILD)/signoff/rsc_top-$(FLAT_VARIANT))/parasitics $(TOP_WORK)/flat_bad/parasitics
	! $(MAKE) --no-print-directory top-flat-timing FLAT_SLICE=$(TOP_WORK)/flat_bad

# One ORFS step or a script in the flow's setting, for debugging (make top-step STEP=do-3_3_place_gp)
top-step:
	$(TOP_ORFS) $(STEP)

top-run:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run_$(basename $(notdir $(SCRIPT)))

top-clean: ## Top: remove the top's build folder
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
