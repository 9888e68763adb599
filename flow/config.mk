# DIRC PID engine flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = dirc_pid
export DESIGN_NICKNAME = dirc_pid
export PLATFORM = ihp-sg13g2

SLOTS ?= 8
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = SLOTS $(SLOTS)
export SYNTH_HDL_FRONTEND = slang

# constraints
export SDC_FILE = $(REPO_DIR)/constraints/dirc_pid.sdc
export DIRC_SDC_FILE = $(SDC_FILE)
export SDC_MODE = flow

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifeq ($(shell test $(SLOTS) -gt 8; echo $$?),0)
  HISTOGRAM_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
else
  HISTOGRAM_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
endif
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist $(HISTOGRAM_SRAM)
export DIRC_TABLE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export DIRC_HISTOGRAM_SRAM = $(HISTOGRAM_SRAM)

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# Repair at all three corners: run 007 missed hold at the typical corner only
# (table 3's A_MEN, -0.111 ns), which a slow and fast repair cannot see.
export CORNERS = slow typ fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Map with the area script, which gives faster logic on this kit than the
# default one, and count cells without the buffers that ABC adds.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_ASPECT_RATIO = 0.625
export DIRC_UTILIZATION = 53
# Frozen outline: the core that 53% gave for the netlist of the RTL freeze.
export DIRC_CORE_SIZE = 2628.48 1644.30
# Keep the core origin on both track grids (21 x 0.48 and 24 x 0.42 um).
export CORE_MARGIN = 10.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/setup.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/place_routing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Estimate wires with per-layer values fitted to sign-off's extraction
# (scripts/rc_fit.py): the platform's values put Metal5 at 0.086 fF/um where
# the extraction reads 0.187, and vias at 2 ohm where it reads 20.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export DIRC_CORE_CHAINS = 15
# Antenna diodes at the SRAMs after detailed placement (flow/sram_diodes.tcl)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_diodes.tcl
# Repair slew and capacitance to 70% and 75% of the Liberty limits, for the
# difference between the flow's estimates and sign-off's extraction and
# corners (SRAM inputs at 0.595 ns slow against 0.476 ns typical).
export SLEW_MARGIN = 30
export CAP_MARGIN = 25

# clock tree
# Keep every tree net within the Liberty fanout limit of 8 (clusters of 8
# within 60 um). The trunk takes sg13g2_buf_16 every 250 um and the levels
# below it sg13g2_buf_8, which gave 2.5 ns of insertion and 150 ps of slew
# at the slow corner, against 5.1 ns and 320 ps for sg13g2_buf_4 every
# 100 um. The gates and the ungated registers share one tree
# (-no_insertion_delay): two trees, balanced by delay buffers ahead of the
# gates, drew 8.1 mW above the gates against 5.3 mW, and that power runs at
# idle. The post-tree hook sizes the leaf buffers down to what their slew
# needs, delays the ungated port registers to the gated registers' mean, and
# taps the SRAM clock pins, which the pre-tree hook takes off.
# CTS_ARGS replaces the flow's own arguments, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -buf_list sg13g2_buf_4 \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_16 -no_insertion_delay \
  -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
# Repair after the tree in the hook, once the SDC has been read again, so that
# the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# routing
# Leave TopMetal1 to the supply stripes unless congestion needs it.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Place decap cells up to the plan's budget (fF) before detailed routing,
# and fill the rest with plain fill cells: as fill after routing the kit's
# decap cells break rule M1.b next to routed wires.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_setup.tcl
export DIRC_DECAP_TARGET = 2700000
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
