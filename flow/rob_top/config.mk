ROB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROB_COMMON := $(ROB_ROOT)/flow/common
ROB_TOP := $(ROB_ROOT)/flow/rob_top
export ROB_COMMON_DIR = $(ROB_COMMON)

export PLATFORM = asap7
export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top

# SOURCES
# The slices come in as hardened blocks, so their RTL stays out of synthesis
ROB_TOP_RTL ?= $(addprefix $(ROB_ROOT)/rtl/common/, \
                 rob_clock_gate.sv rob_sync.sv rob_march.sv rob_sram_256x64.sv) \
               $(sort $(wildcard $(ROB_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(ROB_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROB_ROOT)/constraints/rob_top/func.sdc
export ROB_SDC_FILE = $(SDC_FILE)

# Scan pins stay free in the flow so that shift paths get hold repair
export ROB_SCAN_PINS_FREE = 1

# MACROS
# The slice's abstract and timing views come from the slice flow
ROB_SLICE_VIEWS ?= $(ROB_ROOT)/build/rob_slice/results/asap7/rob_slice/base
ROB_MACRO_LIB_DIR ?= $(WORK_HOME)/lib
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(ROB_SLICE_VIEWS)/rob_slice.lef
export ADDITIONAL_LIBS = $(ROB_MACRO_LIB_DIR)/fakeram_256x64.lib $(ROB_SLICE_VIEWS)/rob_slice_slow.lib
export ADDITIONAL_GDS = $(ROB_SLICE_VIEWS)/6_final.gds

# CORNERS
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ROB_MACRO_LIB_DIR)/fakeram_256x64.lib $(ROB_SLICE_VIEWS)/rob_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ROB_MACRO_LIB_DIR)/fakeram_256x64.lib $(ROB_SLICE_VIEWS)/rob_slice_fast.lib
export LAYER_PARASITICS_FILE = $(ROB_COMMON)/parasitics.tcl

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
# The die follows from the slice outline and the spine, the pins are placed with the floorplan
export PRE_FLOORPLAN_TCL = $(ROB_TOP)/die_area.tcl
export FOOTPRINT_TCL = $(ROB_TOP)/pins.tcl
export SCAN_CLOCKS = clk rp_clk
export SCAN_CHAINS = clk 16 17 18 rp_clk 19
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export POST_FLOORPLAN_TCL = $(ROB_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ROB_TOP)/macro_place.tcl
export PDN_TCL = $(ROB_TOP)/pdn.tcl

# PLACEMENT
# Pins are placed before global placement, so the chains are stitched after it
export POST_GLOBAL_PLACE_TCL = $(ROB_COMMON)/scan_stitch.tcl
# The chains are stitched after the flow has buffered the ports, so their ends get buffers here
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.55

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The clk port drives the trunk of clock_trunk.tcl, which names the builder's nets in CTS_ARGS
export PRE_CTS_TCL = $(ROB_TOP)/sram_clock_detach.tcl
export POST_CTS_TCL = $(ROB_TOP)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Top signals reach M7 and cross the slices on it; M8 and M9 carry only supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(ROB_TOP)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROB_TOP)/global_route_repair.tcl
# The flow's own repair after global routing would route the pin runs without their guides, so
# global_route_repair.tcl repairs with the pin nets held
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(ROB_TOP)/detail_route_layers.tcl
# The top's markers stopped falling after the fifth pass (93 from the fifth to the tenth), and a
# later pass takes over a minute each, so the route ends after eight
export DETAILED_ROUTE_END_ITERATION = 8
export POST_DETAIL_ROUTE_TCL = $(ROB_TOP)/pin_tracks_release.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(ROB_TOP)/final_report_rc.tcl
export SKIP_REPORT_METRICS = 1
