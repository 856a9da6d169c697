ROB_SLICE_WORK ?= $(CURDIR)/build/rob_slice
ROB_SLICE_RESULTS := $(ROB_SLICE_WORK)/results/asap7/rob_slice/base
ROB_SLICE_LOGS := $(ROB_SLICE_WORK)/logs/asap7/rob_slice/base
ROB_SLICE_REPORTS := $(ROB_SLICE_WORK)/reports/asap7/rob_slice/base
# Thread count, pinned: the detailed router's result depends on it. The signed-off route used 10.
ROB_SLICE_CORES ?= 10

# The platform sets DONT_USE_CELLS over a design's own value, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDFH stays usable for sizing the scan flops.
ROB_SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ROB_SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rob_slice/config.mk \
  WORK_HOME=$(ROB_SLICE_WORK) \
  NUM_CORES=$(ROB_SLICE_CORES) \
  DONT_USE_CELLS='$(ROB_SLICE_DONT_USE)' \
  $(ROB_SLICE_FLOW_ARGS)

ROB_SLICE_MACROS := fakeram7_128x64 fakeram7_256x34
ROB_SLICE_LIBS := $(foreach m,$(ROB_SLICE_MACROS),$(ROB_SLICE_WORK)/lib/$(m).lib)

.PHONY: slice-libs slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final \
        slice-abstract slice-check slice-early slice-ci slice-picture slice-eco-probe slice-route-probe

# MACRO VIEWS
$(ROB_SLICE_LIBS) &: flow/common/macro_liberty.tcl
	tclsh flow/common/macro_liberty.tcl $(ROB_SLICE_WORK)/lib $(ROB_SLICE_MACROS)

slice-libs: $(ROB_SLICE_LIBS)

# STAGES
# Each stage starts from the database that the stage before saved.
slice-synth: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) clean_synth
	$(ROB_SLICE_FLOW) synth

slice-floorplan: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-floorplan

slice-place: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-place

slice-cts: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-cts

slice-route: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-route

# Repair on the routed database, which it replaces as 5_route.odb. The pre-ECO parasitics are
# extracted in a session of their own. First the threshold swaps, which change no wire: they leave
# 5 ps of setup at SS, since flat timing reads the slice's own worst path up to 0.5 ps worse than
# the slice alone, and take no cell's hold below the specification's 10 ps.
ROB_SLICE_ECO_ARGS ?= ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=10

# Hold buffers then go where the swaps leave less than 14 ps of hold at FF: the specification's
# 10 ps and 4 ps for the detailed route again. On the route of 9788c85, 36 endpoints were under
# 14 ps and 191 under 15, since the repair on the global routes aimed at 15; 28 of the 36 are
# SRAM inputs. The buffers keep 5 ps of setup at SS. Every wire is removed and the whole slice is
# routed again from its guides (ECO_ROUTE_ALL), since the incremental route over kept wires ended
# with 923 router markers here and stopped on DRT-1231 even with no change. The whole route moves
# every path, so a worst slack that falls is judged against its margin (eco_judge).
ROB_SLICE_HOLD_ECO_ARGS ?= ECO_BASE=5_4_route_vt HOLD_SLACK_MARGIN=14 SETUP_SLACK_MARGIN=5 ECO_ROUTE_ALL=1

slice-eco: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_STEP=extract $(ROB_SLICE_ECO_ARGS)
	$(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  $(ROB_SLICE_ECO_ARGS)
	$(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_STEP=repair $(ROB_SLICE_HOLD_ECO_ARGS)

# Probe of the buffering ECO's router stop (DRT-1231): the ECO up to its detailed route, with the
# router's pin access alone in its place, on a copy of the slice's build (ROB_SLICE_WORK)
ROB_SLICE_PROBE_ARGS ?= ECO_BASE=5_4_route_vt HOLD_SLACK_MARGIN=10

slice-eco-probe: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_access_probe.tcl RUN_LOG_NAME_STEM=5_4_eco_probe \
	  ECO_STEP=repair $(ROB_SLICE_PROBE_ARGS)

# Probe of the buffering ECO's router markers: the incremental route's first pass over the
# threshold ECO's result with no change at all, on a copy of the slice's build (ROB_SLICE_WORK)
ROB_SLICE_ROUTE_PROBE_ARGS ?= PROBE_BASE=5_4_route_vt

slice-route-probe: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/route_check_probe.tcl RUN_LOG_NAME_STEM=5_4_route_probe \
	  $(ROB_SLICE_ROUTE_PROBE_ARGS)

slice-final: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-finish
	$(ROB_SLICE_FLOW) do-gds

# Timing views and abstract from the final database, one session a corner
slice-abstract: $(ROB_SLICE_LIBS)
	for corner in slow typ fast; do \
	  $(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner $(ROB_SLICE_ABSTRACT_ARGS) || exit 1; \
	done

# CHECKS
# The placed database that the checks read: 3_place.odb after detailed placement, or
# 3_3_place_gp.odb after global placement alone
ROB_SLICE_PLACED ?= 3_place.odb

# Scan shift holds every clock gate open, which OpenSTA reads as a stopped clock
ROB_SLICE_MODES := func:1 shift:0 mbist:1

slice-check:
	for entry in $(ROB_SLICE_MODES); do \
	  mode=$${entry%%:*}; \
	  $(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    ROB_SCAN_PINS_FREE=0 CHECK_DB=$(ROB_SLICE_RESULTS)/$(ROB_SLICE_PLACED) \
	    CHECK_SDC=$(CURDIR)/constraints/rob_slice/$$mode.sdc CHECK_UNCONSTRAINED=$${entry##*:} || exit 1; \
	done
	CHECK_CONFIG=flow/rob_slice/config.mk CHECK_TOP_LAYER=M6 CHECK_CHAINS=$(ROB_SLICE_RESULTS)/scan_chains.txt \
	CHECK_FLOORPLAN=$(ROB_SLICE_RESULTS)/2_floorplan.odb CHECK_PLACED=$(ROB_SLICE_RESULTS)/$(ROB_SLICE_PLACED) \
	  openroad -no_init -no_splash -exit -threads $(ROB_SLICE_CORES) scripts/check_floorplan.tcl

slice-early:
	signoff run signoff/rob_slice.toml --early $(ROB_SLICE_RESULTS)/$(ROB_SLICE_PLACED) --out build/rob_slice/early

# CONTINUOUS INTEGRATION
# Synthesis, floorplan and placement, then the checks on the placed database. Cells are joined to
# the rails only once they are legal, so the supply check reads the detailed placement.
slice-ci: slice-synth
	$(ROB_SLICE_FLOW) do-floorplan
	$(ROB_SLICE_FLOW) do-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-check slice-early ROB_SLICE_PLACED=3_place.odb

# PICTURE
# A picture of the routed slice for the run records, from another build when the DEF is given
ROB_SLICE_PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef $(addsuffix .lef,$(ROB_SLICE_MACROS)))
ROB_SLICE_PICTURE_NOTE ?= checkout $(shell git describe --always --dirty --abbrev=7)
ROB_SLICE_ROUTE_DEF ?= $(ROB_SLICE_RESULTS)/6_final.def
ROB_SLICE_ROUTE_PICTURE ?= runs/rob_slice_route.png

slice-picture:
	$(PYTHON_EXE) flow/common/route_picture.py --wires M2,M3,M4,M5,M6 --note "$(ROB_SLICE_PICTURE_NOTE)" \
	  $(ROB_SLICE_ROUTE_DEF) $(ROB_SLICE_ROUTE_PICTURE) $(ROB_SLICE_PICTURE_LEFS)
