# B0 round records

ROUNDS_WORK ?= $(BUILD)/rounds
ROUNDS_OUT ?= runs/b0-rounds
ROUNDS_SCRIPT = $(CURDIR)/scripts/round_endpoints.tcl

ROUNDS_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(abspath $(ROUNDS_WORK))/rsc_slice \
  FLOW_VARIANT=b0 NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

# The top is timed with the B0 slice's views on both sides of its round, as the round itself timed the frozen top,
# so that its list holds what the top's own changes fixed.
ROUNDS_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/rsc_top/config.mk \
  WORK_HOME=$(abspath $(ROUNDS_WORK))/rsc_top \
  PROJECT_ROOT=$(CURDIR) \
  TOP_RTL="$(TOP_RTL)" \
  SLICE_LEF=$(ECO_SLICE_VIEWS)/rsc_slice.lef \
  SLICE_LIB_SLOW=$(ECO_SLICE_VIEWS)/rsc_slice_slow.lib \
  SLICE_LIB_FAST=$(ECO_SLICE_VIEWS)/rsc_slice_fast.lib \
  SLICE_GDS=$(ECO_SLICE_VIEWS)/6_final.gds \
  FLOW_VARIANT=b0 NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# Setup margin that each round repaired to
ROUNDS_TOP_MARGIN_PS = $(patsubst ECO_SETUP_MARGIN_PS=%,%,$(filter ECO_SETUP_MARGIN_PS=%,$(TOP_FLAT_MARGINS)))

# One session per database: flow command, round name, folder before, folder after, SDC, setup margin, make target
define round_endpoints
for phase in before after; do \
	  $(1) run RUN_SCRIPT=$(ROUNDS_SCRIPT) RUN_LOG_NAME_STEM=$(2)_$$phase ROUND_NAME=$(2) ROUND_PHASE=$$phase \
	    ROUND_BEFORE=$(abspath $(3)) ROUND_AFTER=$(abspath $(4)) ROUND_SDC=$(5) ROUND_MARGIN_PS=$(6) \
	    ROUND_PERIOD_PS=$(ECO_PERIOD_PS) ROUND_STATE=$(abspath $(ROUNDS_WORK))/$(2).state \
	    ROUND_OUT=$(abspath $(ROUNDS_OUT)) ROUND_ROOT=$(CURDIR) ROUND_COMMAND="make $(7)" || exit 1; \
	done
endef

.PHONY: rounds rounds-slice1 rounds-slice2 rounds-slice-level rounds-top rounds-bad

rounds: rounds-slice1 rounds-slice2 rounds-slice-level rounds-top ## endpoints and cells of each B0 round, into runs/b0-rounds

rounds-slice1: ## endpoints and cells of the slice's first B0 round
	$(call round_endpoints,$(ROUNDS_SLICE_ORFS),slice-round1,$(ECO_SLICE_FROZEN),$(ECO_SLICE_ROUND1),$(CURDIR)/constraints/rsc_slice.sdc,$(ECO_SETUP_MARGIN_PS),rounds-slice1)

rounds-slice2: ## endpoints and cells of the slice's second B0 round
	$(call round_endpoints,$(ROUNDS_SLICE_ORFS),slice-round2,$(ECO_SLICE_ROUND1),$(ECO_SLICE_OUT),$(CURDIR)/constraints/rsc_slice.sdc,$(ECO_ROUND2_MARGIN_PS),rounds-slice2)

# Both slice rounds together, from the frozen A0 slice, as sign-off counts the level against the limit
rounds-slice-level: ## endpoints and cells of both slice rounds together
	$(call round_endpoints,$(ROUNDS_SLICE_ORFS),slice-both-rounds,$(ECO_SLICE_FROZEN),$(ECO_SLICE_OUT),$(CURDIR)/constraints/rsc_slice.sdc,,rounds-slice-level)

rounds-top: ## endpoints and cells of the top's B0 round
	$(call round_endpoints,$(ROUNDS_TOP_ORFS),top-round,$(ECO_TOP_FROZEN),$(ECO_TOP_OUT),$(CURDIR)/constraints/rsc_top.sdc,$(ROUNDS_TOP_MARGIN_PS),rounds-top)

# Bad input: the frozen slice with every hundredth net left out of its extraction
# The record must stop on it, since a net without extraction would be timed on no wire at all.
ROUNDS_BAD = $(abspath $(ROUNDS_WORK))/bad
rounds-bad: ## the round record stops on a database whose extraction lacks nets
	rm -rf $(ROUNDS_BAD)
	mkdir -p $(ROUNDS_BAD)/database
	ln -s $(abspath $(ECO_SLICE_FROZEN))/6_final.odb $(ROUNDS_BAD)/database/6_final.odb
	awk '/^\*D_NET/ { drop = (++nets % 100 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
	  $(ECO_SLICE_FROZEN)/6_final.spef > $(ROUNDS_BAD)/database/6_final.spef
	if $(ROUNDS_SLICE_ORFS) run RUN_SCRIPT=$(ROUNDS_SCRIPT) RUN_LOG_NAME_STEM=bad_before ROUND_NAME=bad \
	    ROUND_PHASE=before ROUND_BEFORE=$(ROUNDS_BAD)/database ROUND_AFTER=$(ROUNDS_BAD)/database \
	    ROUND_SDC=$(CURDIR)/constraints/rsc_slice.sdc ROUND_PERIOD_PS=$(ECO_PERIOD_PS) \
	    ROUND_STATE=$(ROUNDS_BAD)/bad.state ROUND_OUT=$(ROUNDS_BAD) ROUND_ROOT=$(CURDIR) \
	    ROUND_COMMAND="make rounds-bad" > $(ROUNDS_BAD)/record.log 2>&1; then \
	  echo "rounds-bad: the record passed a SPEF without every hundredth net"; exit 1; \
	fi
	grep "lack extraction" $(ROUNDS_BAD)/record.log
	@echo "rounds-bad: the record stopped as it must"
