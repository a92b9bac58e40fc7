# Hand-off views

# Views are read from the databases in BUILD and written to HANDOFF_OUT, one folder a revision and level
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_REVISION ?= a0
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_FLOW := $(CURDIR)/flow/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Periods, with scan shift at 100 MHz in both revisions
HANDOFF_PERIOD_a0 := 1149
HANDOFF_PERIOD_b0 := 1111
HANDOFF_SHIFT_PERIOD_PS := 10000

# Signed-off databases and slice views of each revision, as signoff/rsc_*.a0.toml and .b0.toml name them
HANDOFF_SLICE_DB_a0 = $(BUILD)/rsc_slice/results/asap7/rsc_slice/a0
HANDOFF_SLICE_VIEWS_a0 = $(BUILD)/rsc_slice/views
HANDOFF_TOP_DB_a0 = $(BUILD)/rsc_top/results/asap7/rsc_top/a0
HANDOFF_SLICE_DB_b0 = $(BUILD)/rsc_slice/eco/b0
HANDOFF_SLICE_VIEWS_b0 = $(BUILD)/rsc_slice/eco/results/asap7/rsc_slice/b0
HANDOFF_TOP_DB_b0 = $(BUILD)/rsc_top/eco/b0

HANDOFF_PERIOD = $(HANDOFF_PERIOD_$(HANDOFF_REVISION))
HANDOFF_SLICE_DB = $(HANDOFF_SLICE_DB_$(HANDOFF_REVISION))
HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE_VIEWS_$(HANDOFF_REVISION))
HANDOFF_TOP_DB = $(HANDOFF_TOP_DB_$(HANDOFF_REVISION))
HANDOFF_DIR = $(abspath $(HANDOFF_OUT))/$(HANDOFF_REVISION)
HANDOFF_WORK = $(abspath $(HANDOFF_OUT))/work/$(HANDOFF_REVISION)
HANDOFF_SLICE_DIR = $(HANDOFF_DIR)/rsc_slice
HANDOFF_TOP_DIR = $(HANDOFF_DIR)/rsc_top

HANDOFF_INPUTS = $(addprefix $(HANDOFF_SLICE_DB)/6_final.,odb gds spef) \
  $(HANDOFF_SLICE_VIEWS)/rsc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/rsc_slice_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/rsc_slice_$(corner).insertion) \
  $(addprefix $(HANDOFF_TOP_DB)/6_final.,odb gds spef) \
  signoff/rsc_slice.$(HANDOFF_REVISION).toml signoff/rsc_top.$(HANDOFF_REVISION).toml $(HANDOFF_RCX_RULES)

# Flow sessions, logged under the work folder
# The top's sessions read the slice's views as handed off, and its typical corner, which the top's flow never
# loads, is made up like the slice's.
HANDOFF_SLICE_RUN = $(SLICE_ORFS) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=$(HANDOFF_REVISION) \
  HANDOFF_LEVEL=rsc_slice HANDOFF_DIR=$(HANDOFF_SLICE_DIR)
HANDOFF_TOP_RUN = $(TOP_ORFS) WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=$(HANDOFF_REVISION) \
  SLICE_LEF=$(HANDOFF_SLICE_DIR)/rsc_slice.lef SLICE_GDS=$(HANDOFF_SLICE_DIR)/rsc_slice.gds \
  SLICE_LIB_SLOW=$(HANDOFF_SLICE_DIR)/rsc_slice_slow.lib SLICE_LIB_FAST=$(HANDOFF_SLICE_DIR)/rsc_slice_fast.lib \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(HANDOFF_SLICE_DIR)/rsc_slice_typical.lib' \
  HANDOFF_LEVEL=rsc_top HANDOFF_DIR=$(HANDOFF_TOP_DIR)

# Netlists, the constraints of each mode and the read-back of one level: level, flow session, views folder
define handoff_level
$(2) run RUN_SCRIPT=$(HANDOFF_FLOW)/netlist.tcl RUN_LOG_NAME_STEM=$(1)_netlist HANDOFF_DB=$(3)/$(1).odb
for mode in $(HANDOFF_MODES); do \
	  eval "$$($(HANDOFF_PYTHON) $(HANDOFF_FLOW)/mode.py signoff/$(1).$(HANDOFF_REVISION).toml $$mode)" || exit 1; \
	  $(2) run RUN_SCRIPT=$(HANDOFF_FLOW)/sdc.tcl RUN_LOG_NAME_STEM=$(1)_sdc_$$mode HANDOFF_DB=$(3)/$(1).odb \
	    HANDOFF_SPEF=$(3)/$(1)_slow.spef HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)_$$mode.slack || exit 1; \
	done
$(call handoff_check,$(1),$(2),$(3))
endef

# Read every view of one level back: level, flow session, views folder
define handoff_check
for mode in $(HANDOFF_MODES); do \
	  period=$$(test $$mode = shift && echo $(HANDOFF_SHIFT_PERIOD_PS) || echo $(HANDOFF_PERIOD)); \
	  $(2) run RUN_SCRIPT=$(HANDOFF_FLOW)/check_timing.tcl RUN_LOG_NAME_STEM=$(1)_check_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_PERIOD_PS=$$period HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)_$$mode.slack || exit 1; \
	done
$(2) run RUN_SCRIPT=$(HANDOFF_FLOW)/check_layout.tcl RUN_LOG_NAME_STEM=$(1)_check_layout
$(2) run RUN_SCRIPT=$(HANDOFF_FLOW)/check_physical.tcl RUN_LOG_NAME_STEM=$(1)_check_physical
$(HANDOFF_PYTHON) $(HANDOFF_FLOW)/check_gds.py $(1) $(3)
endef

.PHONY: handoff handoff-a0 handoff-b0 handoff-revision handoff-inputs handoff-slice handoff-top handoff-check-bad

handoff: ## hand-off views of A0 and B0, both levels, read back and listed in each revision's MANIFEST.txt
	$(MAKE) --no-print-directory handoff-a0
	$(MAKE) --no-print-directory handoff-b0

handoff-a0: ## hand-off views of A0 (1149 ps) into HANDOFF_OUT/a0
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=a0

handoff-b0: ## hand-off views of B0 (1111 ps) into HANDOFF_OUT/b0
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=b0

handoff-revision: handoff-inputs
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_SLICE_DIR) $(HANDOFF_TOP_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-top
	$(HANDOFF_FLOW)/manifest.sh $(HANDOFF_DIR) $(BUILD) $(CURDIR)

# Every input must be there before anything is written
# The kit's extraction rules hold one model, and the flow and sign-off extract every corner with it, so each
# corner's parasitics are one extraction; a kit with a model per corner would need an extraction per corner.
handoff-inputs:
	@test -n "$(HANDOFF_PERIOD)" || { echo "handoff: no revision $(HANDOFF_REVISION), only a0 and b0"; exit 1; }
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing input $$file"; missing=1; }; \
	done; \
	exit $$missing
	@models=$$(grep -c '^DensityModel' $(HANDOFF_RCX_RULES)); \
	test "$$models" = 1 || { echo "handoff: $(HANDOFF_RCX_RULES) holds $$models extraction models, not one"; exit 1; }
	@echo "handoff: inputs of $(HANDOFF_REVISION) found in $(BUILD)"

# Slice, with the views that its flow wrote
handoff-slice: handoff-inputs
	cp $(HANDOFF_SLICE_DB)/6_final.odb $(HANDOFF_SLICE_DIR)/rsc_slice.odb
	cp $(HANDOFF_SLICE_DB)/6_final.gds $(HANDOFF_SLICE_DIR)/rsc_slice.gds
	cp $(HANDOFF_SLICE_VIEWS)/rsc_slice.lef $(HANDOFF_SLICE_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_VIEWS)/rsc_slice_$$corner.lib $(HANDOFF_SLICE_VIEWS)/rsc_slice_$$corner.insertion \
	    $(HANDOFF_SLICE_DIR)/ || exit 1; \
	  cp $(HANDOFF_SLICE_DB)/6_final.spef $(HANDOFF_SLICE_DIR)/rsc_slice_$$corner.spef || exit 1; \
	done
	$(call handoff_level,rsc_slice,$(HANDOFF_SLICE_RUN),$(HANDOFF_SLICE_DIR))

# Top, with the engine's LEF and Liberty written from its database over the slices' views
handoff-top: handoff-inputs
	test -s $(HANDOFF_SLICE_DIR)/rsc_slice_typical.lib || { echo "handoff: make handoff-slice first"; exit 1; }
	cp $(HANDOFF_TOP_DB)/6_final.odb $(HANDOFF_TOP_DIR)/rsc_top.odb
	cp $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF_TOP_DIR)/rsc_top.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_DB)/6_final.spef $(HANDOFF_TOP_DIR)/rsc_top_$$corner.spef || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_RUN) run RUN_SCRIPT=$(HANDOFF_FLOW)/top_views.tcl RUN_LOG_NAME_STEM=rsc_top_views_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_TOP_DIR)/rsc_top.odb HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/rsc_top_$$corner.spef \
	    HANDOFF_TOP_SDC=$(CURDIR)/constraints/rsc_top.sdc CLOCK_PERIOD_PS=$(HANDOFF_PERIOD) || exit 1; \
	done
	$(call handoff_level,rsc_top,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_DIR))

# Show that the read-back fails on damaged views
# Each damaged view stands in a copy of the slice's views of HANDOFF_REVISION (hard links, with every damaged
# file written anew), and each check must name its fault.
HANDOFF_BAD = $(abspath $(HANDOFF_OUT))/bad/$(HANDOFF_REVISION)
handoff-check-bad: ## damage the slice's hand-off views one by one and expect every read-back check to fail
	test -s $(HANDOFF_SLICE_DIR)/rsc_slice_func.sdc || { echo "handoff: make handoff-$(HANDOFF_REVISION) first"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF_SLICE_DIR) $(HANDOFF_BAD)/rsc_slice
	cd $(HANDOFF_BAD)/rsc_slice && \
	  sed 's/^\( *cell *("\)rsc_slice")/\1rsc_slice_renamed")/' rsc_slice_slow.lib > bad.lib && mv bad.lib rsc_slice_slow.lib && \
	  rm rsc_slice_typical.lib && ln rsc_slice_fast.lib rsc_slice_typical.lib && \
	  sed '/^\*D_NET/,$$d' rsc_slice_typical.spef > bad.spef && mv bad.spef rsc_slice_typical.spef && \
	  sed 's/\(create_clock .*-period \)[0-9.]*/\1777/' rsc_slice_func.sdc > bad.sdc && mv bad.sdc rsc_slice_func.sdc && \
	  echo "# no figure" > bad.insertion && mv bad.insertion rsc_slice_fast.insertion && \
	  sed 's/^\( *SIZE \)[0-9.]*/\11.000/' rsc_slice.lef > bad.lef && mv bad.lef rsc_slice.lef && \
	  rm rsc_slice_physical.v && cp rsc_slice.v rsc_slice_physical.v && \
	  rm rsc_slice.gds && ln $(HANDOFF_TOP_DIR)/rsc_top.gds rsc_slice.gds
	! $(call handoff_check_bad,check_timing) HANDOFF_MODE=func HANDOFF_PERIOD_PS=$(HANDOFF_PERIOD) \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/rsc_slice_func.slack
	grep -q "FAIL rsc_slice_slow.lib lacks ports" $(HANDOFF_BAD)/check_timing.log
	grep -q "FAIL rsc_slice_typical.lib does not state the typical corner voltage" $(HANDOFF_BAD)/check_timing.log
	grep -q "FAIL rsc_slice_fast.insertion states no mean clock arrival" $(HANDOFF_BAD)/check_timing.log
	grep -q "FAIL rsc_slice_typical.spef" $(HANDOFF_BAD)/check_timing.log
	grep -q "FAIL rsc_slice_func.sdc gives clk 777" $(HANDOFF_BAD)/check_timing.log
	grep -q "FAIL rsc_slice_func.sdc times the netlist otherwise" $(HANDOFF_BAD)/check_timing.log
	! $(call handoff_check_bad,check_layout)
	grep -q "FAIL rsc_slice.lef is no block of the database's die" $(HANDOFF_BAD)/check_layout.log
	! $(call handoff_check_bad,check_physical)
	grep -q "rsc_slice_physical.v lacks its physical-only" $(HANDOFF_BAD)/check_physical.log
	! $(HANDOFF_PYTHON) $(HANDOFF_FLOW)/check_gds.py rsc_slice $(HANDOFF_BAD)/rsc_slice > $(HANDOFF_BAD)/check_gds.log 2>&1
	cat $(HANDOFF_BAD)/check_gds.log
	grep -q "FAIL rsc_slice.gds has the top cells" $(HANDOFF_BAD)/check_gds.log
	! $(MAKE) --no-print-directory handoff-inputs BUILD=$(HANDOFF_BAD)/empty > $(HANDOFF_BAD)/inputs.log 2>&1
	cat $(HANDOFF_BAD)/inputs.log
	grep -q "handoff: missing input" $(HANDOFF_BAD)/inputs.log
	@echo "handoff: every read-back check failed on its damaged view, as it must"

# One check of the damaged slice views, logged beside them: script
handoff_check_bad = $(HANDOFF_SLICE_RUN) HANDOFF_DIR=$(HANDOFF_BAD)/rsc_slice run RUN_SCRIPT=$(HANDOFF_FLOW)/$(1).tcl \
  RUN_LOG_NAME_STEM=$(1) WORK_HOME=$(HANDOFF_BAD)/work LOG_DIR=$(HANDOFF_BAD)
