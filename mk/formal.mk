# Surviving mutants: proofs and the root gate check

FORMAL_BUILD := $(BUILD)/formal

# Each case is mutant:kind:expected verdict. The control is a mutant that the bench kills, so its proof must end on
# a counterexample with the same setup.
MUTANT_PROOFS := \
  top94:output:proved \
  slice101:output:counterexample

.PHONY: check-mutant-proofs check-mutant-races check-root-gate

check-mutant-proofs: ## prove the output-stage survivor equal to the RTL, and show the setup failing on a killed mutant
	@failed=""; \
	for case in $(MUTANT_PROOFS); do \
	  name=$${case%%:*}; rest=$${case#*:}; kind=$${rest%%:*}; expected=$${rest#*:}; \
	  tclsh tests/formal/prove.tcl $$name $$kind $$expected $(FORMAL_BUILD) || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-mutant-proofs: FAILED:$$failed"; exit 1; fi; \
	echo "check-mutant-proofs: PASSED $(MUTANT_PROOFS)"

# Slice mutant 30 only lets the root clock run in more cycles, so the same trials must find no difference with it
check-mutant-races: ## show the port difference of top mutants 29 and 90, a timeout flush that overtakes the flow's next segment
	tests/formal/timeout_race.sh top29 differs $(FORMAL_BUILD)/races
	tests/formal/timeout_race.sh top90 differs $(FORMAL_BUILD)/races
	tests/formal/timeout_race.sh slice30 same $(FORMAL_BUILD)/races

check-root-gate: ## idle run with a probe on every root clock gate: passes on the RTL, fails on slice mutant 30
	tests/formal/root_gate_check.sh $(FORMAL_BUILD)/root_gate/rtl pass
	tclsh tests/formal/make_mutant.tcl slice30 $(FORMAL_BUILD)/root_gate/slice30/source
	tests/formal/root_gate_check.sh $(FORMAL_BUILD)/root_gate/slice30 fail \
	  $(FORMAL_BUILD)/root_gate/slice30/source/rsc_slice.sv
