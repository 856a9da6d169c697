ROB_SLICE_WORK := $(CURDIR)/build/rob_slice
ROB_SLICE_RESULTS := $(ROB_SLICE_WORK)/results/asap7/rob_slice/base
ROB_SLICE_LOGS := $(ROB_SLICE_WORK)/logs/asap7/rob_slice/base
ROB_SLICE_REPORTS := $(ROB_SLICE_WORK)/reports/asap7/rob_slice/base
ROB_SLICE_CORES ?= 6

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

.PHONY: slice-libs slice-synth slice-floorplan slice-place slice-cts slice-route slice-final \
        slice-abstract slice-check slice-early slice-ci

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

slice-final: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-finish

# One session a corner, so that each view has its own corner's clock-to-output
slice-abstract: $(ROB_SLICE_LIBS)
	$(ROB_SLICE_FLOW) do-generate_abstract CORNERS=slow
	$(ROB_SLICE_FLOW) do-generate_abstract CORNERS=fast

# CHECKS
slice-check:
	openroad -no_init -no_splash -exit -threads $(ROB_SLICE_CORES) scripts/check_floorplan.tcl \
	  -- $(ROB_SLICE_RESULTS)/2_floorplan.odb $(ROB_SLICE_RESULTS)/3_place.odb flow/rob_slice/config.mk

slice-early:
	signoff run signoff/rob_slice.toml --early $(ROB_SLICE_RESULTS)/3_place.odb --out build/rob_slice/early
