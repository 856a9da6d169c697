SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

include flow/rob_slice.mk
include flow/rob_top.mk

.PHONY: all model bench function ci signoff views clean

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
ci:
	bash .ci/run

clean:
	rm -rf build/*
