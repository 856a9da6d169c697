SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

include flow/rob_slice.mk
include flow/rob_top.mk

.PHONY: all model bench function top-ci ci signoff views clean

all: slice-final top-final

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# FUNCTION
bench:
	signoff run signoff/rob_top.toml --only lock,design,bench --out build/bench/rob_top

function:
	signoff run signoff/rob_slice.toml --only lock,design,bench,mutants --out build/function/rob_slice
	signoff run signoff/rob_top.toml --only lock,design,bench,mutants --out build/function/rob_top

# CONTINUOUS INTEGRATION
# The top is synthesized on views of the placed slice. The fast and typical views are
# copies of the slow one, which only the synthesis and the early constraint checks read.
ROB_CI_VIEWS := $(CURDIR)/build/ci_views

top-ci:
	$(ROB_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_abstract.tcl RUN_LOG_NAME_STEM=ci_abstract \
	  ROB_CI_VIEWS=$(ROB_CI_VIEWS)
	$(MAKE) --no-print-directory top-synth ROB_TOP_FLOW_ARGS='ROB_SLICE_VIEWS=$(ROB_CI_VIEWS)'
	signoff run signoff/rob_top.toml --early $(ROB_TOP_RESULTS)/1_2_yosys.v \
	  -D slice_views=build/ci_views --out build/rob_top/early_ci

ci:
	bash .ci/run

clean:
	rm -rf build/*
