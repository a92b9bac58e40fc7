# Top-level flow settings

# PROJECT_ROOT, TOP_RTL and the SLICE_* views come from mk/rsc_top.mk
TOP_FLOW = $(PROJECT_ROOT)/flow/rsc_top
PLATFORM_VIEWS = $(PLATFORM_HOME)/asap7

# Design
export DESIGN_NAME = rsc_top
export DESIGN_NICKNAME = rsc_top
export PLATFORM = asap7
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rsc_top.sdc

# Macros
MEMORY_LEFS = $(PLATFORM_VIEWS)/lef/fakeram7_256x32.lef $(PLATFORM_VIEWS)/lef/fakeregfile_128x64.lef
MEMORY_LIBS = $(PLATFORM_VIEWS)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(SLICE_GDS)

# The kit ships no layout for either memory, so both stream as empty cells
export GDS_ALLOW_EMPTY = fake.*

# Corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_LIB_FAST)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TOP_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1149
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L

# Floorplan
# The die follows from the slice's size in die.tcl: 670.8 x 223.8 um for the 151.2 x 111.0 um slice.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own cells fill a small part of the rows, so global placement skips its routability passes, which took
# thirteen minutes of the stage.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins_exclude.tcl
export HOLD_SLACK_MARGIN = 10
# The wire model read the long stream nets along the slices 20 to 42% faster than their extraction (run
# top-a0-route2), which left 65 pins over the slew limit, so repair_design keeps a 45% slew margin from placement on.
export SLEW_MARGIN = 45
export SETUP_SLACK_MARGIN = 10

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
export SLICE_LIB_SLOW

# Routing and finish
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export SKIP_REPORT_METRICS = 1
