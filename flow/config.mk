export DESIGN_NAME = amr
export DESIGN_NICKNAME = amr
export PLATFORM = ihp-sg13g2

export AMR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
AMR_FLOW = $(AMR_ROOT)/flow

BANK_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
TABLE_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist

# libraries
# The SRAM views are run-time copies with a corrected A_DOUT max_capacitance, made by the Makefile.
export AMR_LIB_DIR ?= $(WORK_HOME)/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds $(PLATFORM_DIR)/gds/$(TABLE_MACRO).gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(AMR_LIB_DIR)/$(BANK_MACRO)_slow_1p08V_125C.lib \
                        $(AMR_LIB_DIR)/$(TABLE_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(AMR_LIB_DIR)/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                        $(AMR_LIB_DIR)/$(TABLE_MACRO)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(AMR_LIB_DIR)/$(BANK_MACRO)_typ_1p20V_25C.lib \
                       $(AMR_LIB_DIR)/$(TABLE_MACRO)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# a FOOTPRINT_TCL would otherwise make the platform load its pad views
export LOAD_ADDITIONAL_FILES = 0

# sg13g2_slgcp_1 is the clock gate that the RTL instantiates, so it leaves the platform's list
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export VERILOG_FILES ?= $(addprefix $(AMR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(AMR_ROOT)/design.json))
export SYNTH_SCRIPT = $(AMR_FLOW)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(AMR_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510

# floorplan
export AMR_UTILIZATION = 52
export AMR_ASPECT_RATIO = 3.5
# Outline fixed at RTL freeze (commit 7f1d53b): 496,605 um2 of cells and 1,251,308 um2 of macros at
# 52% and 3.5:1 gave this core, which outline.tcl computed from the synthesized netlist.
export CORE_AREA = 7.680 7.560 3437.760 986.580
export DIE_AREA = 0 0 3445.440 994.140
export AMR_CORE_MARGIN = 7.68 7.56
export AMR_HALO = 4.0
export AMR_MOUTH_DEPTH = 10.0
# The clk_cfg region spans this range east of the core's west edge, in um. It leaves the strip
# next to the pins to the port buffers, which the detailed placer keeps out of any region.
export AMR_CFG_REGION = 30 280
export PRE_FLOORPLAN_TCL = $(AMR_FLOW)/outline.tcl
export MAKE_TRACKS = $(AMR_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(AMR_FLOW)/layers.tcl
export FOOTPRINT_TCL = $(AMR_FLOW)/pins.tcl
# outline.tcl has already removed the synthesis buffers, and this skips the floorplan's repair_timing
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(AMR_FLOW)/macros.tcl
export TAPCELL_TCL = $(AMR_FLOW)/rows.tcl
export PDN_TCL = $(AMR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(AMR_FLOW)/check_grid.tcl

# parasitics and repair
# The platform allows only resizes within one cell footprint, which left weak drivers on long nets
# (slews up to 3.8 ns in the first routed run), so any drive strength may be chosen.
export LAYER_PARASITICS_FILE = $(AMR_FLOW)/set_rc.tcl
override export MATCH_CELL_FOOTPRINT = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(AMR_FLOW)/post_global_place.tcl
export AMR_SYNC_FIRST_STAGE = *stage_1*

# clock tree
# A leaf cluster holds at most 8 registers (the fanout limit) within 300 um of half perimeter. At
# 200 um the clock report gained 30 ps and the design 1,250 cells, mostly clones and enable buffers.
export AMR_LEAF_SPAN = 300
# farthest that a clock gate may stand from its leaf buffer (flow/clock_pairs.tcl)
export AMR_PAIR_DISTANCE = 10
# Leaf choice (flow/clock_leaf_choice.tcl): the largest slew, estimated at the slow corner, at a gate's
# output or a register that a leaf master may give (95% of r27's leaves read within 9% of it with 10%
# more capacitance once routed, against the 0.135 ns kept there), and the largest share of a tap's
# clusters that may be split.
export AMR_LEAF_SLEW = 0.115
# the same on the routed tree, from the extraction at the slow corner
export AMR_RELEAF_SLEW = 0.125
# the capacitance factor at which the leaf masters and the trims are set on the final route
# (flow/eco_routed.tcl), halfway to the late kit update's 10% more
export AMR_CLOCK_CHOICE_CAP = 1.05
# the share of a tap's clusters that the leaf choice may split: 5% (run r37, 48 splits) and 4% (r39,
# 36) put the buffers and delay cells over 1% above release 1.2's; 3% (r40, 27 splits) did not
export AMR_SPLIT_SHARE = 0.03
# the leaf masters that the choice may take at the tree stage and on the routed tree; sg13g2_buf_16
# delays an early cluster at a good slew (flow/clock_leaf_choice.tcl)
export AMR_LEAF_MASTERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
export AMR_RELEAF_MASTERS = $(AMR_LEAF_MASTERS)
# Branch balance on the routed tree (flow/clock_branches.tcl): taps whose clock gates spread more than
# this are balanced, and the largest slew at the slow corner that a smaller tree buffer may give
export AMR_BRANCH_SPREAD = 0.030
export AMR_BRANCH_SLEW = 0.110
# a trunk or column net routed longer than this times its pins' half perimeter is routed again
export AMR_TRUNK_DETOUR = 1.15
# Trim chains (flow/clock_trim.tcl): cells ahead of every tap, how much later than the slowest tap's
# earliest level the common target lies, so that the routed trims can move each tap both ways, and
# the level that the chains align (flow/clock_chain.tcl): mid, the middle of a tap's earliest and
# latest register, or mean.
export AMR_TRIM_DEPTH = 4
export AMR_TRIM_ROOM = 0.02
export AMR_TRIM_ALIGN = mid
# longest run of wire from an SRAM clock driver or repeater to the next (flow/sram_clocks.tcl)
export AMR_SRAM_CLOCK_REACH = 600
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(AMR_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export AMR_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(AMR_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(AMR_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(AMR_FLOW)/post_global_route.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
