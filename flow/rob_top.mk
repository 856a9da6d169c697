ROB_TOP_WORK := $(CURDIR)/build/rob_top
ROB_TOP_RESULTS := $(ROB_TOP_WORK)/results/asap7/rob_top/base
# Thread count, pinned: the detailed router's result depends on it. The signed-off route used 12.
ROB_TOP_CORES ?= 12

# The platform sets DONT_USE_CELLS over a design's own value, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDFH stays usable for sizing the scan flops.
ROB_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ROB_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rob_top/config.mk \
  WORK_HOME=$(ROB_TOP_WORK) \
  NUM_CORES=$(ROB_TOP_CORES) \
  DONT_USE_CELLS='$(ROB_TOP_DONT_USE)' \
  $(ROB_TOP_FLOW_ARGS)

ROB_TOP_LIBS := $(ROB_TOP_WORK)/lib/fakeram_256x64.lib

.PHONY: top-libs top-synth top-floorplan top-place top-cts top-route top-eco top-eco-route top-final \
        top-grid-ir top-final-ir top-sources top-timing top-early top-picture top-route-picture

# MACRO VIEWS
$(ROB_TOP_LIBS): flow/common/macro_liberty.tcl
	tclsh flow/common/macro_liberty.tcl $(ROB_TOP_WORK)/lib fakeram_256x64

top-libs: $(ROB_TOP_LIBS)

# STAGES
# Each stage starts from the database that the stage before saved.
top-synth: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) clean_synth
	$(ROB_TOP_FLOW) synth

top-floorplan: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) do-floorplan

top-place: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) do-place

top-cts: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) do-cts

top-route: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) do-route

# Repair on the routed database, which it replaces as 5_route.odb. The pre-ECO parasitics are
# extracted in a session of their own. Timing is repaired on the global routes, so the first ECO
# swaps thresholds only and changes no wire. What it leaves goes to the repair, which starts from
# the swapped database, stops at once where nothing is left, and otherwise routes the top again. On the
# route of c0437fd the swaps left two shader-return inputs 16.5 and 1.5 ps short at SS behind
# three hold buffers each, with 111 ps of hold slack at FF: the budgets' reference register came
# 50 ps later after routing than where the repair on the global routes had found it.
# Both ECOs aim at 5 ps of setup at SS, since flat timing reads the top's worst path, from
# u_return_xbar.entry_valid into its output registers, 0.7 ps worse than the top's own run: the
# leaf buffer that clocks the capture also drives a slice's clk pin, whose load flat is the
# slice's clock net in place of the view's pin capacitance. With no target the ECO left that
# path at +0.58 ps, and flat -0.1 ps (top of 9788c85).
ROB_TOP_ECO_SETUP_PS ?= 5

top-eco: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_STEP=extract
	$(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  ECO_SETUP_MARGIN_PS=$(ROB_TOP_ECO_SETUP_PS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco-route ROB_TOP_ECO_BASE=5_4_route_vt

# The buffering ECO, for misses that a threshold swap cannot mend; from the fresh route, or from
# ROB_TOP_ECO_BASE. It mends hold misses with no margin, since the threshold ECO leaves hold met
# and a margin there took 162 hold buffers and 2,749 rerouted nets on the route of c0437fd.
# Register clock pins over 60 ps at SS get a stronger driver: sign-off's limit is 60 ps at TT, and
# the three pins over it there (63.4 ps) read 68 ps at SS, the next 59.5. Every signal net but the
# pin runs is then routed again from its guides (ECO_ROUTE_ALL). On the top rebuilt with the clock
# trunk, the incremental route over the kept wires stopped falling at 585 markers in the spine
# after two leaf buffers were enlarged.
ROB_TOP_ECO_BASE ?=
top-eco-route: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_STEP=repair ECO_BASE=$(ROB_TOP_ECO_BASE) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rob_top/eco_global_route.tcl \
	  DETAILED_ROUTE_END_ITERATION=10 HOLD_SLACK_MARGIN=0 SETUP_SLACK_MARGIN=$(ROB_TOP_ECO_SETUP_PS) \
	  ECO_CLOCK_SLEW_PS=60 ECO_ROUTE_ALL=1

top-final: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) do-finish
	$(ROB_TOP_FLOW) do-gds

# POWER GRID
# The grid-only drop at the floorplan, from an estimated current map and the bumps
top-grid-ir: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rob_top/grid_ir.tcl RUN_LOG_NAME_STEM=grid_ir \
	  GRID_IR_DB=$(ROB_TOP_RESULTS)/2_floorplan.odb GRID_IR_DIR=$(ROB_TOP_WORK)/grid_ir

# The same estimate on the routed top, with the top's current on its placed cells. The voltage
# tables stand in for sign-off's until its ir check runs on the top.
ROB_TOP_FINAL_IR_DB ?= $(ROB_TOP_RESULTS)/6_final.odb

top-final-ir: $(ROB_TOP_LIBS)
	$(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rob_top/final_ir.tcl RUN_LOG_NAME_STEM=final_ir \
	  FINAL_IR_DB=$(abspath $(ROB_TOP_FINAL_IR_DB)) FINAL_IR_DIR=$(ROB_TOP_WORK)/final_ir

# The bumps as sign-off's supply sources, rewritten into the sign-off configuration
top-sources:
	$(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rob_top/sources.tcl RUN_LOG_NAME_STEM=sources \
	  SOURCES_DB=$(ROB_TOP_RESULTS)/2_floorplan.odb SOURCES_CONFIG=$(CURDIR)/signoff/rob_top.toml

# CHECKS
ROB_TOP_PLACED ?= 3_place.odb

# Slack under each mode's sign-off constraints, with the scan pins held as sign-off holds them
top-timing:
	mkdir -p $(ROB_TOP_WORK)/reports
	for mode in func shift mbist; do \
	  $(ROB_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/rob_top/timing_report.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    ROB_SCAN_PINS_FREE=0 REPORT_DB=$(ROB_TOP_RESULTS)/$(ROB_TOP_PLACED) \
	    REPORT_SDC=$(CURDIR)/constraints/rob_top/$$mode.sdc \
	    REPORT_OUT=$(ROB_TOP_WORK)/reports/timing_$(basename $(ROB_TOP_PLACED))_$$mode.txt > /dev/null || exit 1; \
	done

top-early:
	signoff run signoff/rob_top.toml --early $(ROB_TOP_RESULTS)/$(ROB_TOP_PLACED) --out build/rob_top/early $(ROB_TOP_EARLY_ARGS)

# PICTURES
# Pictures of the placed and the routed top for the README and the run records. The DEF and the
# picture paths can be pointed elsewhere to draw another build.
ROB_TOP_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef) \
  $(abspath $(or $(ROB_SLICE_VIEWS),build/rob_slice/results/asap7/rob_slice/base))/rob_slice.lef
ROB_TOP_PICTURE_NOTE ?= checkout $(shell git describe --always --dirty --abbrev=7)
ROB_TOP_PLACE_DB ?= $(ROB_TOP_RESULTS)/$(ROB_TOP_PLACED)
ROB_TOP_PLACE_DEF ?= $(ROB_TOP_WORK)/$(basename $(notdir $(ROB_TOP_PLACE_DB))).def
ROB_TOP_PLACE_PICTURE ?= runs/rob_top_place.png
ROB_TOP_ROUTE_DEF ?= $(ROB_TOP_RESULTS)/6_final.def
ROB_TOP_ROUTE_PICTURE ?= runs/rob_top_route.png

top-picture:
	echo "read_db $(ROB_TOP_PLACE_DB)" > $(ROB_TOP_PLACE_DEF).tcl
	echo "write_def $(ROB_TOP_PLACE_DEF)" >> $(ROB_TOP_PLACE_DEF).tcl
	openroad -no_init -no_splash -exit $(ROB_TOP_PLACE_DEF).tcl > /dev/null
	$(PYTHON_EXE) flow/common/route_picture.py --note "$(ROB_TOP_PICTURE_NOTE)" \
	  $(ROB_TOP_PLACE_DEF) $(ROB_TOP_PLACE_PICTURE) $(ROB_TOP_PICTURE_LEFS)

top-route-picture:
	$(PYTHON_EXE) flow/common/route_picture.py --wires M7 --note "$(ROB_TOP_PICTURE_NOTE)" \
	  $(ROB_TOP_ROUTE_DEF) $(ROB_TOP_ROUTE_PICTURE) $(ROB_TOP_PICTURE_LEFS)
