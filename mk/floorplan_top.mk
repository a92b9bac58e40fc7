# Top floorplan check

FLOORPLAN_TOP_BUILD ?= $(BUILD)/checks/floorplan_top
FLOORPLAN_TOP_DB ?= $(TOP_A0_RESULTS)/6_final.odb
FLOORPLAN_TOP_STAGE ?= routed
FLOORPLAN_TOP_SLICE_LEF ?= $(SLICE_LEF)
FLOORPLAN_TOP_PLACED_DB ?= $(TOP_RESULTS)/3_place.odb
FLOORPLAN_TOP_B0_DB ?= $(ECO_TOP_OUT)/6_final.odb
FLOORPLAN_TOP_B0_SLICE_LEF ?= $(ECO_SLICE_RESULTS)/rsc_slice.lef

# Check command: database, stage (placed or routed), log, and the slice's LEF view if not the A0 one
floorplan_top_check = scripts/run_check.sh floorplan_top 600 $(3) \
  env CHECK_DB=$(1) CHECK_STAGE=$(2) SLICE_LEF=$(or $(4),$(FLOORPLAN_TOP_SLICE_LEF)) \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan_top.tcl

.PHONY: check-floorplan-top check-floorplan-top-placed check-floorplan-top-b0 check-floorplan-top-selftest

check-floorplan-top: ## top floorplan, pins and layers on FLOORPLAN_TOP_DB (A0 final database)
	$(call floorplan_top_check,$(FLOORPLAN_TOP_DB),$(FLOORPLAN_TOP_STAGE),$(FLOORPLAN_TOP_BUILD)/check.log)

check-floorplan-top-placed: ## top floorplan and pins on the placed base database
	$(call floorplan_top_check,$(FLOORPLAN_TOP_PLACED_DB),placed,$(FLOORPLAN_TOP_BUILD)/placed.log)

check-floorplan-top-b0: ## top floorplan, pins and layers on the B0 final database
	$(call floorplan_top_check,$(FLOORPLAN_TOP_B0_DB),routed,$(FLOORPLAN_TOP_BUILD)/b0.log,$(FLOORPLAN_TOP_B0_SLICE_LEF))

# Self-test: the placed database passes, and broken copies of it fail on the item that each one breaks
FLOORPLAN_TOP_SELFTEST = $(FLOORPLAN_TOP_BUILD)/selftest
FLOORPLAN_TOP_EXPECT = SELFTEST_LOG_DIR=$(FLOORPLAN_TOP_SELFTEST) scripts/expect_verdict.sh

# Expected failure: case name, database, stage, the line that must fail
define floorplan_top_expect_fail
$(FLOORPLAN_TOP_EXPECT) FAIL floorplan_top_$(1) $(call floorplan_top_check,$(2),$(3),$(FLOORPLAN_TOP_SELFTEST)/$(1).log)
grep -q '^FAIL $(4)' $(FLOORPLAN_TOP_SELFTEST)/$(1).log || \
  { echo "checks-selftest: FAIL floorplan_top_$(1) did not fail on '$(4)'"; exit 1; }
endef

# Broken database: case name, written by tests/cases/floorplan_top_bad.tcl from the placed database
define floorplan_top_bad_db
rm -f $(FLOORPLAN_TOP_SELFTEST)/$(1).odb
BAD_SOURCE=$(FLOORPLAN_TOP_PLACED_DB) BAD_CASE=$(1) BAD_DB=$(FLOORPLAN_TOP_SELFTEST)/$(1).odb \
  openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_top_bad.tcl
endef

check-floorplan-top-selftest: ## feed the top floorplan check good and broken databases and expect each verdict
	$(FLOORPLAN_TOP_EXPECT) PASS floorplan_top_placed \
	  $(call floorplan_top_check,$(FLOORPLAN_TOP_PLACED_DB),placed,$(FLOORPLAN_TOP_SELFTEST)/placed.log)
	$(call floorplan_top_expect_fail,missing,$(FLOORPLAN_TOP_SELFTEST)/no_such.odb,placed,no database)
	$(call floorplan_top_expect_fail,unrouted,$(FLOORPLAN_TOP_PLACED_DB),routed,0 of [0-9]* signal nets routed)
	$(call floorplan_top_bad_db,slice_east)
	$(call floorplan_top_expect_fail,slice_east,$(FLOORPLAN_TOP_SELFTEST)/slice_east.odb,placed,channel u_slice2 to u_slice3 41)
	$(call floorplan_top_bad_db,pin_south)
	$(call floorplan_top_expect_fail,pin_south,$(FLOORPLAN_TOP_SELFTEST)/pin_south.odb,placed,in_data\[0\] is on the .south. edge)
	$(call floorplan_top_bad_db,wire_m8)
	$(call floorplan_top_expect_fail,wire_m8,$(FLOORPLAN_TOP_SELFTEST)/wire_m8.odb,placed,1 signal nets above M7)
	@echo "check-floorplan-top-selftest: PASS every case gave the expected verdict"
