export DESIGN_NAME = cqe
export DESIGN_NICKNAME = cqe
export PLATFORM = asap7

CQE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CQE_ROOT := $(abspath $(CQE_FLOW_DIR)/..)
export CQE_FLOW_DIR
export CQE_ROOT

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CQE_ROOT)/rtl/cqe_pkg.sv \
                       $(filter-out $(CQE_ROOT)/rtl/cqe_pkg.sv $(CQE_ROOT)/rtl/sdphy.sv,$(wildcard $(CQE_ROOT)/rtl/*.sv))
export SDC_FILE = $(CQE_FLOW_DIR)/cqe.sdc
export CQE_SDC = $(SDC_FILE)

# MACRO VIEWS
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/asap7
MACRO_LIBS = $(PLATFORM_VIEWS)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib \
             $(PLATFORM_VIEWS)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_VIEWS)/lef/fakeram_256x64.lef \
                         $(PLATFORM_VIEWS)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_VIEWS)/lef/fakeregfile_64x64.lef \
                         $(CQE_ROOT)/views/sdphy.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(CQE_ROOT)/views/sdphy_ss.lib
# One regular expression (def2stream.py compiles it whole), so the names are joined with |.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*|sdphy

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CQE_ROOT)/views/sdphy_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CQE_ROOT)/views/sdphy_ff.lib

# SYNTHESIS
# RVT comes first, so flops and clock buffers are RVT; LVT and SLVT serve only where timing asks.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_CANONICALIZE_TCL = $(CQE_FLOW_DIR)/synth_clock_gates.tcl

# FLOORPLAN
# The core is sized in floorplan.tcl from the synthesized area; these values only seed the first outline.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 2
export CQE_UTILIZATION = 54
export CQE_ASPECT = 1.4
export CQE_MIN_CORE_WIDTH = 216
export CQE_CHANNEL = 8
# Core outline fixed at RTL freeze (219.456 x 157.680 um, die 223.776 x 162.000 um)
export CQE_CORE_WIDTH = 219.456
export CQE_CORE_HEIGHT = 157.680
export CQE_PHY_KEEPOUT = 5
export FLOORPLAN_CANDIDATE ?= rows
export FOOTPRINT_TCL = $(CQE_FLOW_DIR)/floorplan.tcl
# The pin placer of the place stage would run again on the fixed pins unless it still sees FOOTPRINT_TCL.
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(CQE_FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(CQE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(CQE_FLOW_DIR)/pdn_post.tcl

# PLACEMENT
# The floorplan stage sets the flow's layer adjustments (flow/fastroute.tcl), so that the placer's
# routability mode sees the capacities that global routing will use.
export FASTROUTE_TCL = $(CQE_FLOW_DIR)/fastroute.tcl

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CQE_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(CQE_FLOW_DIR)/resize_pre.tcl
export CQE_SCAN_CORE_CHAINS = 6

# CLOCK TREE AND REPAIR
export HOLD_SLACK_MARGIN = 10
# Repair after the tree takes the worst tenth of the failing endpoints: the full pass ran over
# 40 minutes on 97 endpoints and was still on the last 20 ps when it was stopped.
export TNS_END_PERCENT = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CQE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(CQE_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R

# ROUTING
# Endpoints that hold repair left under the margin get delay cells before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(CQE_FLOW_DIR)/grt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_DETAIL_ROUTE_TCL = $(CQE_FLOW_DIR)/drt_pre.tcl
export PRE_FINAL_REPORT_TCL = $(CQE_FLOW_DIR)/final_pre.tcl
