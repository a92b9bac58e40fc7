# Slice implementation

SLICE_BUILD := $(BUILD)/rsc_slice
SLICE_CONFIG := $(CURDIR)/flow/rsc_slice/config.mk
SLICE_VARIANT ?= base
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/rsc_slice/$(SLICE_VARIANT)
SLICE_VIEWS = $(SLICE_BUILD)/views
FLOW_HOME ?= /opt/orfs/flow

# DFFHQx4 has no scan twin; the platform resets DONT_USE_CELLS, so it is given on the command line.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) \
  FLOW_VARIANT=$(SLICE_VARIANT) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  $(if $(SLICE_RTL),SLICE_RTL="$(abspath $(SLICE_RTL))") \
  $(SLICE_ARGS)

.PHONY: slice slice-ci slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final
.PHONY: slice-abstract slice-views slice-views-early slice-close slice-check slice-check-bad slice-image slice-step

slice: ## slice from RTL to hand-off views, stage by stage
	$(MAKE) --no-print-directory slice-synth
	$(MAKE) --no-print-directory slice-floorplan
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory slice-cts
	$(MAKE) --no-print-directory slice-grt
	$(MAKE) --no-print-directory slice-route
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-close
	$(MAKE) --no-print-directory slice-views

slice-ci: ## slice through placement and its floorplan check, as CI runs it
	$(MAKE) --no-print-directory slice-synth
	$(MAKE) --no-print-directory slice-floorplan
	$(MAKE) --no-print-directory slice-place

slice-synth: ## slice synthesis
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: ## slice floorplan, memories, grid and pins, from the netlist
	$(SLICE_ORFS) do-floorplan

slice-place: ## slice placement and scan stitch, from the floorplan
	$(SLICE_ORFS) do-place
	$(SLICE_CHECK)$(abspath $(SLICE_RESULTS))/3_place.odb

slice-cts: ## slice clock tree and repair, from placement
	$(SLICE_ORFS) do-cts

slice-grt: ## slice global route and repair, from the clock tree
	$(SLICE_ORFS) do-5_1_grt

slice-route: ## slice detailed route and fill cells, from the global route
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report saves pictures through the GUI, which needs no display with the offscreen platform.
slice-final: ## slice fill, extraction, reports and GDS, from the route
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) do-finish do-gds

# Closing round
# The routed slice is closed at 1149 ps by a scripted timing round on its final database, which also
# buffers the scan_out ports that the stitch tied straight to flops. Its result, flow variant a0, is the
# frozen A0 database from which the views and the B0 round start. The round estimates the nets that it changes from
# placement, since repair_design, which mends the extracted slew misses, stopped on a partial global route
# (RSZ-0074, run slice-a0-route4). Extraction put 49 loads of two nets of 58 and 73 loads up to 16 ps over the slew
# limit; repair_design, even at a 20% slew margin, left 30 of them, so the round moves the slow loads of each net
# with at least four onto a buffer of their own.
SLICE_A0_RESULTS = $(SLICE_BUILD)/results/asap7/rsc_slice/a0
SLICE_CLOSE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(abspath $(SLICE_BUILD)) \
  FLOW_VARIANT=a0 \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  ECO_START=$(abspath $(SLICE_RESULTS))/6_final.odb \
  ECO_START_SPEF=$(abspath $(SLICE_RESULTS))/6_final.spef \
  ECO_SDC=$(CURDIR)/constraints/rsc_slice.sdc \
  ECO_PERIOD_PS=1149 ECO_TOUCH_LIMIT_PCT=4 ECO_SLVT_LIMIT_PCT=20 \
  ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=8 ECO_DISPLACEMENT_UM=5 \
  ECO_PORT_BUFFERS="scan_out*" ECO_ESTIMATE=placement ECO_SLEW_MARGIN_PCT=20 ECO_SPLIT_MIN_LOADS=4

slice-close: ## slice closing round at 1149 ps on the final database, then fill, extraction, reports and GDS
	rm -rf $(SLICE_A0_RESULTS)
	mkdir -p $(SLICE_A0_RESULTS)
	$(SLICE_CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_round.tcl RUN_LOG_NAME_STEM=5_close
	QT_QPA_PLATFORM=offscreen $(SLICE_CLOSE_ORFS) do-finish do-gds

# Floorplan and scan check, in the flow's environment
SLICE_CHECK = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=

slice-check: ## check the placed slice against the floorplan and scan targets
	$(SLICE_CHECK)$(abspath $(SLICE_RESULTS))/3_place.odb

# Show that the check fails: the same netlist placed at 60% utilization
SLICE_BAD = $(SLICE_BUILD)/results/asap7/rsc_slice/bad_utilization
slice-check-bad: ## place the slice at a wrong utilization and expect the check to fail
	mkdir -p $(SLICE_BAD)
	cp $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc $(SLICE_BAD)/
	$(MAKE) --no-print-directory slice-floorplan slice-step STEP=do-place SLICE_VARIANT=bad_utilization \
	  SLICE_ARGS="SLICE_UTILIZATION=60"
	if $(SLICE_CHECK)$(abspath $(SLICE_BAD))/3_place.odb; then \
	  echo "check passed a slice at 60% utilization"; exit 1; \
	else \
	  echo "check failed the slice at 60% utilization, as it must"; \
	fi

# Hand-off views
SLICE_VIEWS_VARIANT ?= a0
slice-abstract: ## slice LEF and Liberty of the closed A0 database, one corner a session
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_VIEWS_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/rsc_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    SLICE_CORNER=$$corner SDC_FOR_VIEWS=1 || exit 1; \
	done

# Early views from the global route let the top start before the slice is routed (make slice-views-early)
SLICE_EARLY_VIEWS = $(SLICE_BUILD)/views_early
slice-views-early: ## slice LEF and Liberty estimated from the global route, for a top started early
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rsc_slice/views.tcl RUN_LOG_NAME_STEM=views_early_$$corner \
	    SLICE_CORNER=$$corner SDC_FOR_VIEWS=1 VIEWS_STAGE=5_1_grt VIEWS_DIR=$(abspath $(SLICE_EARLY_VIEWS)) || exit 1; \
	done

slice-views: slice-abstract ## slice hand-off views: LEF, Liberty, GDS, netlist, SPEF, SDC
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_A0_RESULTS)/rsc_slice.lef $(SLICE_A0_RESULTS)/rsc_slice_slow.lib $(SLICE_A0_RESULTS)/rsc_slice_typical.lib \
	  $(SLICE_A0_RESULTS)/rsc_slice_fast.lib $(SLICE_A0_RESULTS)/rsc_slice_slow.insertion \
	  $(SLICE_A0_RESULTS)/rsc_slice_typical.insertion $(SLICE_A0_RESULTS)/rsc_slice_fast.insertion $(SLICE_VIEWS)/
	cp $(SLICE_A0_RESULTS)/6_final.gds $(SLICE_VIEWS)/rsc_slice.gds
	cp $(SLICE_A0_RESULTS)/6_final.v $(SLICE_VIEWS)/rsc_slice.v
	cp $(SLICE_A0_RESULTS)/6_final.spef $(SLICE_VIEWS)/rsc_slice.spef
	cp $(SLICE_A0_RESULTS)/6_final.sdc $(SLICE_VIEWS)/rsc_slice.sdc

# Layout pictures of a stage (make slice-image SLICE_STAGE=5_1_grt)
SLICE_STAGE ?= 6_final
slice-image: ## slice placement, routing and congestion pictures of one stage
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $(SLICE_RESULTS))/$(SLICE_STAGE).odb \
	  IMAGE_PREFIX=$(abspath $(SLICE_RESULTS))/$(SLICE_STAGE) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/image.tcl

# One ORFS step, for debugging (make slice-step STEP=do-3_3_place_gp)
slice-step: ## one ORFS step of the slice, named by STEP
	$(SLICE_ORFS) $(STEP)
