# Whole build and sign-off

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_RUNS := rsc_slice:a0 rsc_top:a0 rsc_slice:b0 rsc_top:b0

.PHONY: signoff signoff-build signoff-runs

signoff: ## every level from RTL to GDS, B0 included, then sign-off of each and the project's checks
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory checks top-flat-timing
	$(MAKE) --no-print-directory top-flat-timing FLAT_VARIANT=b0

# Build the levels in order
# Each target can be run alone to restart from the stage whose inputs changed.
signoff-build: ## the slice, the top, then both B0 rounds
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top-all
	$(MAKE) --no-print-directory slice-b0
	$(MAKE) --no-print-directory top-b0

# Run sign-off on every level and variant, and fail at the end if any run failed
signoff-runs: ## signoff run on each level, A0 then B0
	status=0; \
	for entry in $(SIGNOFF_RUNS); do \
	  level=$${entry%%:*}; variant=$${entry##*:}; \
	  echo "signoff: $$level $$variant"; \
	  $(SIGNOFF) run signoff/$$level.toml -D variant=$$variant -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/$$level-$$variant || status=1; \
	done; \
	exit $$status
