export DESIGN_NAME = stockerau_avg
export DESIGN_NICKNAME = stockerau_avg
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export FLOW_CONSTRAINTS = $(FLOW_DIR)/constraints
export SDC_FILE = $(FLOW_CONSTRAINTS)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
# No flip-flop is merged into an inferred read port: memory_dff took the
# context register in front of the 1/N table into the table, and the flops
# behind it then had no partner in the RTL proof.
export SYNTH_ARGS = -noabc -nordff

# floorplan: die 2:1, core inset by 2.16 um, which is a whole number of
# rows, sites, M4 tracks and M8/M9 tracks. The core holds the macros and the
# synthesized cells with their allowances for scan, spares, repair, clock
# tree, hold buffers and taps at 54% utilization.
export DIE_HEIGHT ?= 169.29
export CORE_INSET = 2.16
export DIE_AREA := 0 0 $(shell echo "2 * $(DIE_HEIGHT)" | bc) $(DIE_HEIGHT)
export CORE_AREA := $(CORE_INSET) $(CORE_INSET) \
                    $(shell echo "2 * $(DIE_HEIGHT) - $(CORE_INSET)" | bc) \
                    $(shell echo "$(DIE_HEIGHT) - $(CORE_INSET)" | bc)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/supply_check.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_constraints.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_report.tcl

# clock tree: BUFx24 in SLVT above the leaves, in clusters of up to 30
# registers within 60 um. Against BUFx12 in LVT with the stock clusters, and
# with the branch padding of the post-tree hook, this took the latest
# register leaf at the slow corner from 591 to 430 ps. The leaves drive
# about 17 fF each, where BUFx12f in LVT is as fast as BUFx24 in SLVT and
# takes 35 to 40% of its internal energy a cycle. Repair runs in the post-tree
# hook, after the SRAM taps, the branch padding and the axi_clk delay, from
# constraints read against the built tree. The snapshot keeps the tree as
# built, before the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
export CTS_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
# The tree builder feeds the clock gates from a tree of their own. Clusters of
# at most two gates within 40 um keep its wires short (the default of four
# within 168 um put about 390 um of wire on each gate).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 40 \
                  -buf_list $(CTS_BUF_LIST) -sink_clustering_buffer $(CTS_LEAF_BUFFER)
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Stepping B reroutes the layout with no cell to spare, and its rerouting
# moves slack by several ps, so the base keeps 25 ps after the tree and at
# global route (the second layout ended with +0.5 ps at SS from 10).
export SETUP_SLACK_MARGIN = 25

# The stock metric reports take minutes a stage at this size. The hooks
# print the tree and slack figures instead.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl
