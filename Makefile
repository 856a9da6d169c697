SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

include flow/rob_slice.mk
include flow/rob_top.mk
include scripts/signoff.mk

.PHONY: all model bench function formal powerup top-ci ci signoff clean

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

# Bounded proof of the register port's power-up from any start state, in three reset orders
formal:
	tests/formal/run.sh build/formal

# The register port after power-up from forced and random starts, in simulation
powerup:
	bash tests/powerup.sh build/powerup

# CONTINUOUS INTEGRATION
# The top is synthesized on views of the placed slice, one session a corner.
ROB_CI_VIEWS := $(CURDIR)/build/ci_views

top-ci:
	$(MAKE) --no-print-directory slice-abstract \
	  ROB_SLICE_ABSTRACT_ARGS='ABSTRACT_STAGE=3_place ABSTRACT_VIEWS=$(ROB_CI_VIEWS)'
	$(MAKE) --no-print-directory top-synth ROB_TOP_FLOW_ARGS='ROB_SLICE_VIEWS=$(ROB_CI_VIEWS)'
	signoff run signoff/rob_top.toml --early $(ROB_TOP_RESULTS)/1_2_yosys.v \
	  -D slice_views=build/ci_views --out build/rob_top/early_ci

ci:
	bash .ci/run

# SIGN-OFF
# Both levels from a clean checkout to GDS, the command at each level, then the own scripts.
# The own scripts run after the command, since the clock-buffer drop reads its voltage tables.
# A failed verdict or script does not stop the rest, so that the hand-off views come from the
# best databases, and the target fails at the end.
signoff:
	$(MAKE) slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-abstract
	$(MAKE) top-synth top-floorplan top-place top-cts top-route top-eco top-final
	status=0; \
	signoff run signoff/rob_slice.toml || status=1; \
	signoff run signoff/rob_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Both levels' views for chip integration, from the final databases, with a manifest
include flow/handoff.mk

clean:
	rm -rf build/*
