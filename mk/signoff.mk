# Whole build and sign-off

# make signoff builds every level to GDS, B0 included, runs signoff run on each level and variant, the project's checks
# on each revision and flat timing. Each stage is run by scripts/stage.sh, which skips it when the content of its
# inputs and the keys of its upstream stages are those of its last passing run in this build folder, so that a stopped
# make signoff restarts from the stage whose inputs changed or that did not finish. Stages without a path between them
# run side by side under make -j2 (the slice's B0 rounds and sign-off beside the top's build); each takes THREADS
# threads and runs its own commands one at a time, so make -j2 holds at most two large jobs. The checks of a revision
# follow its final databases: A0's follow the top's closing round, B0's follow the top's B0 round and with it the
# slice's B0 views.
# The sign-off runs, the checks and flat timing all run even when one of them fails, and make signoff then fails.

SIGNOFF_OUT := $(BUILD)/signoff
STAGES := $(BUILD)/stages
STAGE_MAKE = $(MAKE) -j1 --no-print-directory
# Arguments: name, upstream stages, input paths, command
stage = scripts/stage.sh $(STAGES) $(1) "$(2)" "$(strip $(3))" $(4)

# Inputs of each kind of stage, as paths of the repository
# The slice's rounds read only the round scripts among eco/, and the top's build stages leave out its closing rounds
# (mk/rsc_top_close.mk) and B0 round (mk/eco_top.mk), so that a change to the top's rounds redoes no earlier stage.
# The slice's stages read only the RTL files that its design description lists, so that a change to the top's RTL
# redoes none of them.
SLICE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsc_slice.json"))["files"]))')
SLICE_INPUTS := Makefile mk/rsc_slice.mk designs/rsc_slice.json $(SLICE_RTL_FILES) flow/lib flow/rsc_slice \
  constraints/rsc_slice.sdc scripts/check_floorplan.tcl
SLICE_CLOSE_INPUTS := $(SLICE_INPUTS) eco/timing_round.tcl eco/lib.tcl eco/clock_window.tcl
SLICE_ECO_INPUTS := $(SLICE_CLOSE_INPUTS) mk/eco.mk eco/b0_report.tcl
TOP_INPUTS := Makefile mk/rsc_top.mk rtl flow/lib flow/rsc_top constraints/rsc_top.sdc
TOP_CLOSE_INPUTS := $(TOP_INPUTS) mk/rsc_top_close.mk mk/eco.mk eco
TOP_ECO_INPUTS := $(TOP_CLOSE_INPUTS) mk/eco_top.mk
# Sign-off and the checks read the RTL, benches, models, descriptions and configurations as well
SIGNOFF_INPUTS := Makefile mk rtl models tb tests designs signoff constraints scripts flow eco

SLICE_STAGES := slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final
TOP_STAGES := top-synth top-floorplan top-place top-cts top-route top-final

.PHONY: signoff signoff-stages signoff-flat $(addprefix stage-,$(SLICE_STAGES) $(TOP_STAGES))
.PHONY: stage-slice-close stage-slice-views stage-top-close stage-slice-b0 stage-slice-b0-views stage-top-b0
.PHONY: stage-run-slice-a0 stage-run-top-a0 stage-run-slice-b0 stage-run-top-b0 stage-checks-a0 stage-checks-b0
.PHONY: stage-flat-a0 stage-flat-b0

signoff: ## every level from RTL to GDS, B0 included, then sign-off of each, the project's checks and flat timing
	status=0; \
	$(MAKE) --no-print-directory -k signoff-stages || status=1; \
	$(MAKE) --no-print-directory -k signoff-flat || status=1; \
	exit $$status

signoff-stages: stage-run-slice-a0 stage-run-top-a0 stage-run-slice-b0 stage-run-top-b0 stage-checks-a0 stage-checks-b0

signoff-flat: stage-flat-a0 stage-flat-b0

# Slice, each flow stage from the one before
stage-slice-synth:
	$(call stage,slice-synth,,$(SLICE_INPUTS),$(STAGE_MAKE) slice-synth)
stage-slice-floorplan: stage-slice-synth
	$(call stage,slice-floorplan,slice-synth,$(SLICE_INPUTS),$(STAGE_MAKE) slice-floorplan)
stage-slice-place: stage-slice-floorplan
	$(call stage,slice-place,slice-floorplan,$(SLICE_INPUTS),$(STAGE_MAKE) slice-place)
stage-slice-cts: stage-slice-place
	$(call stage,slice-cts,slice-place,$(SLICE_INPUTS),$(STAGE_MAKE) slice-cts)
stage-slice-grt: stage-slice-cts
	$(call stage,slice-grt,slice-cts,$(SLICE_INPUTS),$(STAGE_MAKE) slice-grt)
stage-slice-route: stage-slice-grt
	$(call stage,slice-route,slice-grt,$(SLICE_INPUTS),$(STAGE_MAKE) slice-route)
stage-slice-final: stage-slice-route
	$(call stage,slice-final,slice-route,$(SLICE_INPUTS),$(STAGE_MAKE) slice-final)
stage-slice-close: stage-slice-final
	$(call stage,slice-close,slice-final,$(SLICE_CLOSE_INPUTS),$(STAGE_MAKE) slice-close)
stage-slice-views: stage-slice-close
	$(call stage,slice-views,slice-close,$(SLICE_INPUTS),$(STAGE_MAKE) slice-views)

# Top, from the slice's A0 views
stage-top-synth: stage-slice-views
	$(call stage,top-synth,slice-views,$(TOP_INPUTS),$(STAGE_MAKE) top-synth)
stage-top-floorplan: stage-top-synth
	$(call stage,top-floorplan,top-synth,$(TOP_INPUTS),$(STAGE_MAKE) top-floorplan)
stage-top-place: stage-top-floorplan
	$(call stage,top-place,top-floorplan,$(TOP_INPUTS),$(STAGE_MAKE) top-place)
stage-top-cts: stage-top-place
	$(call stage,top-cts,top-place,$(TOP_INPUTS),$(STAGE_MAKE) top-cts)
stage-top-route: stage-top-cts
	$(call stage,top-route,top-cts,$(TOP_INPUTS),$(STAGE_MAKE) top-route)
stage-top-final: stage-top-route
	$(call stage,top-final,top-route,$(TOP_INPUTS),$(STAGE_MAKE) top-final)
stage-top-close: stage-top-final
	$(call stage,top-close,top-final,$(TOP_CLOSE_INPUTS),$(STAGE_MAKE) top-close)

# B0 rounds on the frozen A0 databases
stage-slice-b0: stage-slice-close
	$(call stage,slice-b0,slice-close,$(SLICE_ECO_INPUTS),$(STAGE_MAKE) slice-b0)
stage-slice-b0-views: stage-slice-b0
	$(call stage,slice-b0-views,slice-b0,$(SLICE_ECO_INPUTS),$(STAGE_MAKE) slice-b0-views)
stage-top-b0: stage-top-close stage-slice-b0-views
	$(call stage,top-b0,top-close slice-b0-views,$(TOP_ECO_INPUTS),$(STAGE_MAKE) top-b0)

# Sign-off of each level and variant
# SIGNOFF_RUN_FLAGS=--record renews runs/signoff.csv after a change that moves the figures; it is part of the stages'
# keys, so a later run without it repeats them.
SIGNOFF_RUN_FLAGS ?=
signoff_run = $(SIGNOFF) run signoff/$(1).toml -D variant=$(2) -j $(THREADS) $(SIGNOFF_RUN_FLAGS) \
  --out $(SIGNOFF_OUT)/$(1)-$(2)
stage-run-slice-a0: stage-slice-views
	$(call stage,run-slice-a0,slice-views,$(SIGNOFF_INPUTS),$(call signoff_run,rsc_slice,a0))
stage-run-top-a0: stage-top-close
	$(call stage,run-top-a0,top-close slice-views,$(SIGNOFF_INPUTS),$(call signoff_run,rsc_top,a0))
stage-run-slice-b0: stage-slice-b0-views
	$(call stage,run-slice-b0,slice-b0-views,$(SIGNOFF_INPUTS),$(call signoff_run,rsc_slice,b0))
stage-run-top-b0: stage-top-b0
	$(call stage,run-top-b0,top-b0,$(SIGNOFF_INPUTS),$(call signoff_run,rsc_top,b0))

# The project's checks on each revision's final databases, and the frozen check of B0 against A0
stage-checks-a0: stage-top-close
	$(call stage,checks-a0,top-close slice-views,$(SIGNOFF_INPUTS),$(STAGE_MAKE) checks-a0)
stage-checks-b0: stage-top-b0
	$(call stage,checks-b0,top-b0 slice-b0-views,$(SIGNOFF_INPUTS),$(STAGE_MAKE) checks-b0)

# Flat timing reads the sign-off folders, so it follows the sign-off runs, whatever their verdict
stage-flat-a0:
	$(call stage,flat-a0,top-close slice-views,$(SIGNOFF_INPUTS),$(STAGE_MAKE) top-flat-timing FLAT_VARIANT=a0)
stage-flat-b0:
	$(call stage,flat-b0,top-b0 slice-b0-views,$(SIGNOFF_INPUTS),$(STAGE_MAKE) top-flat-timing FLAT_VARIANT=b0)
