# DESIGN
export DESIGN_NAME     = palermo_peq
export DESIGN_NICKNAME = palermo_peq
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export FLOW_DIR        = $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

export LANES ?= 1
ifeq ($(origin RTL_FILES),undefined)
  RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
endif
ifeq ($(strip $(RTL_FILES)),)
  $(error design.json names no RTL files)
endif
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(CONSTRAINTS_DIR)/flow.sdc

include $(FLOW_DIR)/libraries.mk

# Wire parasitics per corner, as sign-off extracts them (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_MEMORY_MAX_BITS  = 4096

# FLOORPLAN
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export CORE_UTIL_TARGET   = 52
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO   = 40 40
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/rows.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pdn_post.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export SCAN_CHAINS                 = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PLACE
export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# CTS
# The kit's fanout limit of 8 holds on clock nets too. Timing repair after the
# tree runs in the POST hook, once the constraints see propagated clocks.
# Repeaters every 100 um made ten of the eighteen levels of the first tree
# (clk_core insertion 3.03 ns at the slow corner), so they go every 200 um.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200

# CTS_ARGS takes the place of the two settings above, so it repeats them.
# Leaves are sg13g2_buf_4, which clocks eight flops in 0.18 ns with a slew
# under 0.1 ns, where sg13g2_buf_2 took 0.35 ns and 0.33 ns. The builder's
# dummy loads (433 cells, 0.8 mW) are left out. Repeaters every 300 or 400 um
# left branch points unbuffered and spread the register tree of clk_core by
# 0.75 and 0.41 ns, against 0.31 ns at 200 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR MARGINS
# Sign-off times the slow corner with 1.12 times the nominal capacitance and
# the flow with nominal, so every repair keeps a margin. The first routed run
# missed setup by 1.05 ns, hold by 0.10 ns and capacitance by 197 fF there.
export SETUP_SLACK_MARGIN     = 0.3
export HOLD_SLACK_MARGIN      = 0.15
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ROUTE AND FINISH
# Decap cells break the kit's rule M1.b, so the fill is fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
