# gap_recovery flow settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
PYTHON3 ?= python3

# design
export DESIGN_NAME = gap_recovery
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_m7
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# RTL from design.json, without the macros' simulation models
ifeq ($(wildcard $(PROJECT_ROOT)/design.json),)
  $(error design.json is missing, so the flow has no RTL)
endif
RTL_FILES := $(shell $(PYTHON3) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang

# libraries and corners
MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# The outline frozen at RTL freeze (commit 5e4c822: 54,451 cells at 50% utilization, 1.6:1),
# given as fixed figures so that later RTL changes cannot move the die: 237.589 x 150.113 um
# (35,665 um2 against the 35,700 um2 goal), with the core 2.16 um (eight rows) inside the die
# on each side. Rows snap to the core: 539 rows of 0.27 um.
export DIE_AREA = 0 0 237.589 150.113
export CORE_AREA = 2.16 2.16 235.429 147.953
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_pre.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export GAP_FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the tree within its 350 ps insertion cap, and the clock gates,
# which the tree builder clusters like macros, stay in clusters of 50 um or less.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -macro_clustering_max_diameter 50
# Leaf nets whose clock pin edge is over 70 ps at SS (about 54 ps at TT) are split, and so,
# once, are leaf nets of five sinks or more spread over more than 45 um: in run closure_release
# the routed slew at TT stayed at 53 ps or less on every leaf net spread over less than 45 um and
# reached 73.6 ps on one of 58 um, which the estimate after the tree put at 48.6 ps at SS.
export GAP_LEAF_SLEW_PS = 70
export GAP_LEAF_SPAN_UM = 45
# Clock gates whose earliest sink comes more than this before the latest sink of clk (ps, at SS
# on estimated wires) get a delay buffer of this kind in front of them (cts_balance.tcl). The aim
# leaves 25 ps of the 80 ps skew limit for routing: run closure_leaf read 86.6 ps after the tree
# and 88.4 ps on the routed database.
export GAP_SKEW_TARGET_PS = 55
export GAP_BALANCE_CELL = BUFx2_ASAP7_75t_L
# Hold margin of the flow's repair at the tree and at global routing, for registers. Input ports
# and macro data pins get more in the flow's constraints (flow.sdc). In run release_1_1 the
# endpoints that global routing's estimate put within 3 ps of the old 15 ps margin read up to
# 2.2 ps worse in sign-off on scan links and 2.6 ps on other register inputs, so 4 ps covers
# them, and the ECO repairs what routing takes further (runs/hold_recovery.rst). The margin
# of 15 ps took 8,559 hold buffers at the tree in that run.
export HOLD_SLACK_MARGIN = 4
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# timing ECO on the routed database, on extracted wires (margins in ps and percent)
export GAP_ECO_SETUP_MARGIN = 5
# Hold margin of the repair on the routed database, which it times as sign-off does. The slew
# and capacitance margins are SLEW_MARGIN and CAP_MARGIN.
export GAP_ECO_HOLD_MARGIN = 5
# 1 adds buffers on the routed database where slew, capacitance or hold miss, and routes the
# block again from its guides (runs/eco_repair.rst).
export GAP_ECO_REPAIR ?= 1

# GDS: the fakeram macros have no layout
export GDS_ALLOW_EMPTY = fake.*
