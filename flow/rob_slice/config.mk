ROB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROB_COMMON := $(ROB_ROOT)/flow/common
ROB_SLICE := $(ROB_ROOT)/flow/rob_slice
export ROB_COMMON_DIR = $(ROB_COMMON)

export PLATFORM = asap7
export DESIGN_NAME = rob_slice
export DESIGN_NICKNAME = rob_slice

# SOURCES
ROB_SLICE_RTL ?= $(addprefix $(ROB_ROOT)/rtl/common/, \
                   rob_clock_gate.sv rob_sync.sv rob_march.sv rob_sram_128x64.sv rob_sram_256x34.sv) \
                 $(sort $(wildcard $(ROB_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(ROB_SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROB_ROOT)/constraints/rob_slice/func.sdc
export ROB_SDC_FILE = $(SDC_FILE)

# Scan pins stay free in the flow so that shift paths get hold repair
export ROB_SCAN_PINS_FREE = 1

# MACROS
ROB_MACRO_LIB_DIR ?= $(WORK_HOME)/lib
ROB_MACROS = fakeram7_128x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(ROB_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ROB_MACROS),$(ROB_MACRO_LIB_DIR)/$(m).lib)

# CORNERS
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(ROB_COMMON)/parasitics.tcl

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(ROB_COMMON)/outline.tcl
export OUTLINE_UTILIZATION = 56
export OUTLINE_ASPECT = 1.5
export SCAN_CLOCKS = clk
export SCAN_CHAINS = clk 0 1 2 3
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export POST_FLOORPLAN_TCL = $(ROB_COMMON)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(ROB_COMMON)/pin_groups.tcl
export PIN_SIDES = bottom *
export PIN_PITCH_TRACKS = 4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(ROB_SLICE)/macro_place.tcl
export MACRO_KEEPOUT = 3
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export PDN_TCL = $(ROB_SLICE)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROB_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ROB_COMMON)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(ROB_COMMON)/supply_connect.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY_LB_ADDON = 0.20

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(ROB_COMMON)/macro_clock_detach.tcl
export POST_CTS_TCL = $(ROB_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The specification closes the slice with 10 ps of hold, since flat timing at the top reads hold
# inside the slice 4 to 6 ps worse than the slice alone. Routing took about 5 ps from the margin
# that the estimate showed, so the repairs before detailed routing aim 5 ps higher.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Extracted slew came out up to 3% over the 320 ps limit on nets that the estimate passed
export SLEW_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(ROB_SLICE)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROB_COMMON)/supply_connect.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# REPORTS
export SKIP_REPORT_METRICS = 1
