# OWN SIGN-OFF SCRIPTS
# The targets that the signoff command does not measure, on the final databases of both levels.
# Before the final stage, OWN_STAGE=4_cts (or 3_place, 5_route) runs them on that stage's
# databases, with netlists written from them and parasitics estimated from placement.
OWN_DIR := build/own
OWN_STAGE ?=
OWN_SLICE_RESULTS ?= build/rob_slice/results/asap7/rob_slice/base
OWN_TOP_RESULTS ?= build/rob_top/results/asap7/rob_top/base
OWN_SLICE_SIGNOFF ?= build/signoff/rob_slice
OWN_TOP_SIGNOFF ?= build/signoff/rob_top
OWN_SLICE_CHAINS ?= $(OWN_SLICE_RESULTS)/scan_chains.txt
OWN_TOP_CHAINS ?= $(OWN_TOP_RESULTS)/scan_chains.txt
OWN_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
OWN_MODES := func shift mbist
OWN_CORNERS := SS FF
OWN_PYTHON ?= python3
export SIGNOFF_THREADS ?= 1

ifeq ($(OWN_STAGE),)
OWN_SLICE_DB ?= $(OWN_SLICE_RESULTS)/6_final.odb
OWN_TOP_DB ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_SLICE_NETLIST ?= $(OWN_SLICE_RESULTS)/6_final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_SLICE_SPEF ?= $(OWN_SLICE_SIGNOFF)/parasitics/$$corner.spef
OWN_TOP_SPEF ?= $(OWN_TOP_SIGNOFF)/parasitics/$$corner.spef
OWN_ESTIMATE ?= 0
else
OWN_SLICE_DB ?= $(OWN_SLICE_RESULTS)/$(OWN_STAGE).odb
OWN_TOP_DB ?= $(OWN_TOP_RESULTS)/$(OWN_STAGE).odb
OWN_SLICE_NETLIST ?= $(OWN_DIR)/estimate/rob_slice_$(OWN_STAGE).v
OWN_TOP_NETLIST ?= $(OWN_DIR)/estimate/rob_top_$(OWN_STAGE).v
OWN_SLICE_SPEF ?= $(OWN_DIR)/estimate/rob_slice_$(OWN_STAGE).spef
OWN_TOP_SPEF ?= $(OWN_DIR)/estimate/rob_top_$(OWN_STAGE).spef
OWN_ESTIMATE ?= 1
endif

# Before the clock tree is built, flat timing runs on ideal clocks
OWN_IDEAL_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(OWN_STAGE)),1,0)

OWN_CHECKS := own-outline own-slvt-share own-scan-shift own-reset-x own-mbist own-view-arcs own-flat-timing \
              own-clock-tree own-ir-clock-buffers

.PHONY: own-checks own-estimate own-ir-clock-buffers-estimate $(OWN_CHECKS)

# Every check runs, and the target fails when any of them failed
own-checks:
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# ESTIMATED VIEWS
ifneq ($(OWN_STAGE),)
$(OWN_DIR)/estimate/rob_slice_$(OWN_STAGE).v: $(OWN_SLICE_DB)
	tclsh scripts/signoff/write_netlist.tcl -db $< -out $@

$(OWN_DIR)/estimate/rob_top_$(OWN_STAGE).v: $(OWN_TOP_DB)
	tclsh scripts/signoff/write_netlist.tcl -db $< -out $@

$(OWN_DIR)/estimate/rob_slice_$(OWN_STAGE).spef: $(OWN_SLICE_DB)
	tclsh scripts/signoff/estimate_spef.tcl -db $< -out $@

$(OWN_DIR)/estimate/rob_top_$(OWN_STAGE).spef: $(OWN_TOP_DB)
	tclsh scripts/signoff/estimate_spef.tcl -db $< -out $@

own-estimate: $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_SLICE_SPEF) $(OWN_TOP_SPEF)
else
own-estimate:
endif

# FLOORPLAN TARGETS
# Utilization is judged on the placed slice, after detailed placement
OWN_SLICE_PLACED ?= $(OWN_SLICE_RESULTS)/3_place.odb

own-outline:
	tclsh scripts/signoff/outline.tcl -placed $(OWN_SLICE_PLACED) -slice $(OWN_SLICE_DB) -top $(OWN_TOP_DB)

own-slvt-share:
	status=0; \
	tclsh scripts/signoff/slvt_share.tcl -db $(OWN_SLICE_DB) -label rob_slice || status=1; \
	tclsh scripts/signoff/slvt_share.tcl -db $(OWN_TOP_DB) -label rob_top || status=1; \
	exit $$status

# SIMULATIONS
own-scan-shift: own-estimate
	status=0; \
	$(OWN_PYTHON) scripts/signoff/scan_shift.py --top rob_slice --netlist $(OWN_SLICE_NETLIST) \
	  --chains $(OWN_SLICE_CHAINS) --out $(OWN_DIR)/scan_shift/rob_slice || status=1; \
	$(OWN_PYTHON) scripts/signoff/scan_shift.py --top rob_top --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_SLICE_NETLIST) \
	  --chains $(OWN_TOP_CHAINS) --chains $(OWN_SLICE_CHAINS) --out $(OWN_DIR)/scan_shift/rob_top || status=1; \
	exit $$status

own-reset-x: own-estimate
	$(OWN_PYTHON) scripts/signoff/reset_x.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_SLICE_NETLIST) \
	  --out $(OWN_DIR)/reset_x

own-mbist: own-estimate
	$(OWN_PYTHON) scripts/signoff/mbist_gatesim.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_SLICE_NETLIST) \
	  --out $(OWN_DIR)/mbist_gatesim/netlist --jobs 2

# TIMING
own-flat-timing: own-estimate
	status=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    tclsh scripts/signoff/flat_timing.tcl -mode $$mode -corner $$corner -sdc constraints/rob_top/$$mode.sdc \
	      -top_netlist $(OWN_TOP_NETLIST) -slice_netlist $(OWN_SLICE_NETLIST) \
	      -top_spef $(OWN_TOP_SPEF) -slice_spef $(OWN_SLICE_SPEF) -instances "$(OWN_INSTANCES)" \
	      -estimate $(OWN_ESTIMATE) -ideal_clocks $(OWN_IDEAL_CLOCKS) \
	      -report $(OWN_DIR)/flat_timing/$${mode}_$$corner.rpt || status=1; \
	  done; \
	done; \
	exit $$status

# The slice's clock-to-output tables against its own earliest arrivals, under the top's early
# derate on the views, at SS and FF, from the views that the top was built on
OWN_SLICE_VIEWS ?= $(OWN_SLICE_RESULTS)

own-view-arcs: own-estimate
	status=0; \
	for entry in SS:slow FF:fast; do \
	  corner=$${entry%%:*}; \
	  tclsh scripts/signoff/view_arcs.tcl -corner $$corner -netlist $(OWN_SLICE_NETLIST) -spef $(OWN_SLICE_SPEF) \
	    -view $(OWN_SLICE_VIEWS)/rob_slice_$${entry##*:}.lib || status=1; \
	done; \
	exit $$status

# Skew and insertion of the slice alone and flat at SS func, clock-pin slew flat in every mode and corner
own-clock-tree: own-estimate
	status=0; \
	corner=SS; \
	tclsh scripts/signoff/clock_tree.tcl -design rob_slice -mode func -corner SS -sdc constraints/rob_slice/func.sdc \
	  -netlist $(OWN_SLICE_NETLIST) -spef $(OWN_SLICE_SPEF) -estimate $(OWN_ESTIMATE) \
	  || status=1; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    tclsh scripts/signoff/clock_tree.tcl -design rob_top -mode $$mode -corner $$corner -sdc constraints/rob_top/$$mode.sdc \
	      -netlist $(OWN_TOP_NETLIST) -netlist $(OWN_SLICE_NETLIST) -spef $(OWN_TOP_SPEF) \
	      -block_spef $(OWN_SLICE_SPEF) -instances "$(OWN_INSTANCES)" -estimate $(OWN_ESTIMATE) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# POWER
# The clock-buffer drop limit is 1.6% at virus power, shared as 1.3% top and 0.3% slice
own-ir-clock-buffers:
	status=0; \
	$(OWN_PYTHON) scripts/signoff/ir_clock_buffers.py --db $(OWN_SLICE_DB) --voltages $(OWN_SLICE_SIGNOFF)/ir \
	  --limit 0.3 --label rob_slice || status=1; \
	$(OWN_PYTHON) scripts/signoff/ir_clock_buffers.py --db $(OWN_TOP_DB) --voltages $(OWN_TOP_SIGNOFF)/ir \
	  --limit 1.3 --label rob_top || status=1; \
	exit $$status

# The top's drop at clock cells from the voltage tables of make top-final-ir, an estimated current
# map, while sign-off's ir check cannot run on the top
OWN_TOP_IR_ESTIMATE ?= build/rob_top/final_ir

own-ir-clock-buffers-estimate:
	$(OWN_PYTHON) scripts/signoff/ir_clock_buffers.py --db $(OWN_TOP_DB) --voltages $(OWN_TOP_IR_ESTIMATE) \
	  --limit 1.3 --label "rob_top (estimated current map)"

# IR MAPS AND REPORTS
# Each level's drop map, hot spots and worst clock cells from its sign-off run, and its IR report
# in runs/. OWN_*_IR_ORIGIN names the database and checks of the run, OWN_*_IR_ADDED what was
# added at the hot spots.
OWN_SLICE_CONFIG ?= signoff/rob_slice.toml
OWN_TOP_CONFIG ?= signoff/rob_top.toml
OWN_SLICE_IR_ORIGIN ?=
OWN_TOP_IR_ORIGIN ?=
OWN_SLICE_IR_ADDED ?=
OWN_TOP_IR_ADDED ?=

# Level, database, sign-off folder, configuration, clock-cell limit
own_ir_map = $(OWN_PYTHON) scripts/signoff/ir_map.py --label $(1) --db $(2) --run $(3) --config $(4) \
             --clock-limit $(5) --out $(OWN_DIR)/ir_map/$(1)

.PHONY: own-ir-map ir-reports

own-ir-map:
	status=0; \
	$(call own_ir_map,rob_slice,$(OWN_SLICE_DB),$(OWN_SLICE_SIGNOFF),$(OWN_SLICE_CONFIG),0.3) || status=1; \
	$(call own_ir_map,rob_top,$(OWN_TOP_DB),$(OWN_TOP_SIGNOFF),$(OWN_TOP_CONFIG),1.3) || status=1; \
	exit $$status

ir-reports:
	status=0; \
	{ $(call own_ir_map,rob_slice,$(OWN_SLICE_DB),$(OWN_SLICE_SIGNOFF),$(OWN_SLICE_CONFIG),0.3) && \
	  $(OWN_PYTHON) scripts/signoff/ir_report.py --label rob_slice --run $(OWN_SLICE_SIGNOFF) --config $(OWN_SLICE_CONFIG) \
	    --map $(OWN_DIR)/ir_map/rob_slice --clock-limit 0.3 --origin "$(OWN_SLICE_IR_ORIGIN)" \
	    --added "$(OWN_SLICE_IR_ADDED)" --out runs/ir_rob_slice.rst; } || status=1; \
	{ $(call own_ir_map,rob_top,$(OWN_TOP_DB),$(OWN_TOP_SIGNOFF),$(OWN_TOP_CONFIG),1.3) && \
	  $(OWN_PYTHON) scripts/signoff/ir_report.py --label rob_top --run $(OWN_TOP_SIGNOFF) --config $(OWN_TOP_CONFIG) \
	    --map $(OWN_DIR)/ir_map/rob_top --clock-limit 1.3 --origin "$(OWN_TOP_IR_ORIGIN)" \
	    --added "$(OWN_TOP_IR_ADDED)" --out runs/ir_rob_top.rst; } || status=1; \
	exit $$status
