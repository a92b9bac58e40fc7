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

.PHONY: top-check-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-all top-clean
.PHONY: top-image top-bumps top-ir top-flat-timing top-flat-timing-bad top-flat-scan-bad top-step top-run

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
	status=0; \
	for mode in func shift; do \
	  FLAT_MODE=$$mode $(TOP_FLAT) 2>&1 | tee $(TOP_WORK)/flat_$(FLAT_VARIANT)_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# Show that the flat check fails: the top's parasitics read as the slice's, so no slice copy is annotated
top-flat-timing-bad: ## Top: run the flat check on wrong parasitics and expect it to fail
	rm -rf $(TOP_WORK)/flat_bad && mkdir -p $(TOP_WORK)/flat_bad/layout
	cp -r $(or $(FLAT_SLICE),$(BUILD)/signoff/rsc_slice-$(FLAT_VARIANT))/layout/. $(TOP_WORK)/flat_bad/layout/
	cp -r $(or $(FLAT_TOP),$(BUILD)/signoff/rsc_top-$(FLAT_VARIANT))/parasitics $(TOP_WORK)/flat_bad/parasitics
	! $(MAKE) --no-print-directory top-flat-timing FLAT_SLICE=$(TOP_WORK)/flat_bad

# Show that the proof of the scan inputs' false path fails with scan enable left free in the functional mode
top-flat-scan-bad: ## Top: run the flat check with scan enable free and expect the scan false path to be unproven
	FLAT_MODE=func FLAT_FREE_SCAN_EN=1 $(TOP_FLAT) 2>&1 | tee $(TOP_WORK)/flat_scan_bad.log; \
	test $${PIPESTATUS[0]} -ne 0 && grep -q "^FLAT FAIL: the scan inputs' false path is unproven" $(TOP_WORK)/flat_scan_bad.log

# One ORFS step or a script in the flow's setting, for debugging (make top-step STEP=do-3_3_place_gp)
top-step:
	$(TOP_ORFS) $(STEP)

top-run:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run_$(basename $(notdir $(SCRIPT)))

top-clean: ## Top: remove the top's build folder
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
