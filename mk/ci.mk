# Continuous integration

CI_OUT := $(BUILD)/ci
SIGNOFF ?= signoff

# Threads of each step; .ci/run starts four steps at once
CI_THREADS ?= 4

# Print the wall time of each step
CI_TIME = TIMEFORMAT='$@: %0R s' && time

# Run the flow's own make serially inside a step: under -j it starts the targets of one command line together, and
# slice synthesis then read a netlist that was not yet written
CI_FLOW_JOBS := -j1

.PHONY: ci ci-function ci-top-function ci-slice-function ci-slice ci-early ci-slice-early ci-top-synth ci-top-early

ci: ci-function ci-slice ci-early ## what every landing runs
	@echo "ci: every step passed"

ci-function: ci-top-function ci-slice-function ## lock, design description, testbench, coverage and mutants on the RTL, both levels

ci-top-function:
	$(CI_TIME) $(SIGNOFF) run signoff/rsc_top.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/top_function

ci-slice-function:
	$(CI_TIME) $(SIGNOFF) run signoff/rsc_slice.toml -j $(CI_THREADS) --only lock,design,bench,mutants \
	  --out $(CI_OUT)/slice_function

ci-slice: ## slice through global placement, with the floorplan and scan check
	$(CI_TIME) $(MAKE) $(CI_FLOW_JOBS) --no-print-directory slice-ci THREADS=$(CI_THREADS)

ci-early: ci-slice-early ci-top-early ## constraints of both levels, and taps of the placed slice

ci-slice-early: ci-slice
	$(CI_TIME) $(SIGNOFF) run signoff/rsc_slice.toml -j $(CI_THREADS) --early $(SLICE_RESULTS)/3_place.odb \
	  --out $(CI_OUT)/slice_early

# Top synthesis without the slice's views
# CI builds no routed slice, so its Liberty view does not exist. The flow's own synthesis runs with rsc_slice as a
# black box taken from the port list of its RTL, and the slice's views left empty. Everything else is the flow's.
CI_TOP_WORK := $(abspath $(CI_OUT))/rsc_top
CI_TOP_NETLIST ?= $(CI_TOP_WORK)/results/asap7/rsc_top/base/1_2_yosys.v

ci-top-synth: ## top synthesis with the slice as a black box, for the early check
	$(MAKE) --no-print-directory $(TOP_SLICE_PORTS)
	$(CI_TIME) $(TOP_ORFS) $(CI_FLOW_JOBS) NUM_CORES=$(CI_THREADS) WORK_HOME=$(CI_TOP_WORK) SYNTH_BLACKBOXES=rsc_slice \
	  SLICE_LEF= SLICE_LIB_SLOW= SLICE_LIB_FAST= SLICE_GDS= \
	  do-yosys-canonicalize do-yosys

# The early variant gives the slice no views, so paths through it wait for the whole run
ci-top-early: ci-top-synth ## constraints of the synthesized top
	$(CI_TIME) $(SIGNOFF) run signoff/rsc_top.toml -D variant=early -j $(CI_THREADS) --early $(CI_TOP_NETLIST) \
	  --out $(CI_OUT)/top_early
