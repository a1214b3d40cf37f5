# Subotica-WDB, OpenROAD-flow-scripts settings

export DESIGN_NAME = wdb
export PLATFORM = ihp-sg13g2
export WDB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(WDB_ROOT)/flow

# Design sources
export VERILOG_FILES ?= $(WDB_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/wdb_flow.sdc

# Libraries: standard cells and the four SRAM masters at the slow and fast corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Floorplan, pins, macros and grid
export LOAD_ADDITIONAL_FILES = 0
export DIE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(FLOW_DIR)/outline.tcl core)
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/sram_ties.tcl
export PDN_TCL = $(FLOW_DIR)/grid.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
# Repair aims under the slew and capacitance limits, because nets that cross an SRAM detour
# around it after routing and sign-off extracts them at its maximum RC.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock tree
# Leaves take at most 6 sinks, under the library's fanout limit of 8, so that the functional change
# can add flops to existing leaves. CTS_ARGS replaces the stock flags, so every one is given.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 6 -distance_between_buffers 100 \
  -balance_levels -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# Detailed route
# Plain fill cells only: the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
