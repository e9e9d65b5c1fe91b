# OpenROAD-flow-scripts settings for tpa_top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
MODE ?= full

export PLATFORM = asap7
export DESIGN_NAME = tpa_top
export DESIGN_NICKNAME = tpa_top

# Design and constraints
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/tpa_top_$(MODE).sdc

# The post-CTS hook sources the constraints again, and the flow has unset SDC_FILE by then
export CONSTRAINTS_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941

# Slow and fast corners for every repair; the SRAMs have one typical view, read at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: outline, keep-out and scan. The outline was fixed at RTL freeze from the first
# synthesis after it; outline.tcl still derives it and warns when the cells no longer fit
export DIE_AREA = 0 0 233.064 156.480
export CORE_AREA = $(DIE_AREA)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Cell rows stop 1 um short of every macro
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Pins and placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Scan chains, stitched in the order of the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl

# Signals stay on M1 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree: SLVT buffers, faster than the flops' LVT, with clock wires on M5 to M7
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# A 20 ps margin ran hold repair out of buffers on the scan shift paths (RSZ-0060)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# Sign-off's extraction put 43 pins up to 10% over the 320 ps slew limit that the flow had met
export SLEW_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl

# The fakerams have no layout and stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fakeram.*

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl

# The rate selects and test_mode act on the clocks ahead of the port delays' reference pins, and
# the stock metrics' report_checks -from such a port never ends
export SKIP_REPORT_METRICS = 1
