HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(abspath $(HANDOFF_DIR))/logs
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow:SS typ:TT fast:FF

# The slice views that the top is built on, and the sign-off run's extraction of each level
HANDOFF_SLICE_VIEWS ?= $(ROB_SLICE_RESULTS)
HANDOFF_SLICE_DB ?= $(ROB_SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_PARASITICS ?= build/signoff/rob_slice/parasitics
HANDOFF_TOP_DB ?= $(ROB_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_PARASITICS ?= build/signoff/rob_top/parasitics

# The top's configuration lists the slice's slow view among its additional libraries, which
# abstract.tcl reads at the typical corner, so the typical slice view takes its place here.
HANDOFF_TOP_FLOW = $(ROB_TOP_FLOW) ROB_SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS)) \
  ADDITIONAL_LIBS='$(ROB_TOP_LIBS) $(abspath $(HANDOFF_SLICE_VIEWS))/rob_slice_typ.lib'

.PHONY: handoff handoff-slice handoff-slice-sdc handoff-top handoff-top-sdc slice-views-commit

handoff: handoff-slice handoff-top
	rm -f $(HANDOFF_DIR)/manifest.txt
	{ $(PYTHON_EXE) flow/common/gds_summary.py $(HANDOFF_DIR)/rob_top/rob_top.gds rob_slice 4; \
	  $(PYTHON_EXE) flow/common/gds_summary.py $(HANDOFF_DIR)/rob_slice/rob_slice.gds; \
	  echo "checkout $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  cd $(HANDOFF_DIR) && sha256sum rob_top/* rob_slice/*; } > $(HANDOFF_DIR)/manifest.tmp
	mv $(HANDOFF_DIR)/manifest.tmp $(HANDOFF_DIR)/manifest.txt

# SLICE
handoff-slice:
	rm -rf $(HANDOFF_DIR)/rob_slice
	mkdir -p $(HANDOFF_DIR)/rob_slice
	cp $(ROB_SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/rob_slice/rob_slice.gds
	cp $(ROB_SLICE_RESULTS)/6_final.v $(HANDOFF_DIR)/rob_slice/rob_slice.v
	cp $(HANDOFF_SLICE_VIEWS)/rob_slice.lef $(HANDOFF_DIR)/rob_slice/
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_VIEWS)/rob_slice_$${pair%%:*}.lib $(HANDOFF_DIR)/rob_slice/rob_slice_$${pair##*:}.lib; \
	  cp $(HANDOFF_SLICE_PARASITICS)/$${pair##*:}.spef $(HANDOFF_DIR)/rob_slice/rob_slice_$${pair##*:}.spef; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-slice-sdc

handoff-slice-sdc:
	for mode in $(HANDOFF_MODES); do \
	  $(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    LOG_DIR=$(HANDOFF_LOGS)/rob_slice ROB_SCAN_PINS_FREE=0 HANDOFF_DB=$(abspath $(HANDOFF_SLICE_DB)) \
	    HANDOFF_PARASITICS=$(abspath $(HANDOFF_SLICE_PARASITICS)) HANDOFF_SDC=$(CURDIR)/constraints/rob_slice/$$mode.sdc \
	    HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/rob_slice/rob_slice_$$mode.sdc || exit 1; \
	done

# TOP
# The flow's final GDS holds the four slices, merged from the slice GDS in ADDITIONAL_GDS.
# The abstract and timing views are written from the final database, one session a corner.
handoff-top:
	rm -rf $(HANDOFF_DIR)/rob_top
	mkdir -p $(HANDOFF_DIR)/rob_top
	cp $(ROB_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/rob_top/rob_top.gds
	cp $(ROB_TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/rob_top/rob_top.v
	for pair in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${pair%%:*} \
	    LOG_DIR=$(HANDOFF_LOGS)/rob_top ABSTRACT_CORNER=$${pair%%:*} ABSTRACT_VIEWS=$(abspath $(HANDOFF_DIR))/rob_top || exit 1; \
	  mv $(HANDOFF_DIR)/rob_top/rob_top_$${pair%%:*}.lib $(HANDOFF_DIR)/rob_top/rob_top_$${pair##*:}.lib; \
	  cp $(HANDOFF_TOP_PARASITICS)/$${pair##*:}.spef $(HANDOFF_DIR)/rob_top/rob_top_$${pair##*:}.spef; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-top-sdc

handoff-top-sdc:
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    LOG_DIR=$(HANDOFF_LOGS)/rob_top ROB_SCAN_PINS_FREE=0 HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) \
	    HANDOFF_PARASITICS=$(abspath $(HANDOFF_TOP_PARASITICS)) HANDOFF_SDC=$(CURDIR)/constraints/rob_top/$$mode.sdc \
	    HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/rob_top/rob_top_$$mode.sdc || exit 1; \
	done

# COMMITTED SLICE VIEWS
# The abstract and timing views of the final slice, which the top is built on. Sign-off of the
# slice compares them with the views that make slice-abstract writes ([[rebuilt]]).
SLICE_VIEWS_COMMITTED ?= views/rob_slice

slice-views-commit:
	cp $(ROB_SLICE_RESULTS)/rob_slice.lef $(addprefix $(ROB_SLICE_RESULTS)/rob_slice_,slow.lib typ.lib fast.lib) \
	  $(SLICE_VIEWS_COMMITTED)/
