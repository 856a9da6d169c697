# BATUQUE-ROB

BATUQUE-ROB is the multiview fragment retire buffer of an XR GPU's render output unit. Fragments of
four views (two eyes, each with a foveal inset) come back from shading out of order. The block
keeps each view's fragments in API order, holds a fragment while an earlier one to its pixel is
still blending, and releases them to four shared blend units at four fragments a cycle. It is built
in ASAP7 at 1.0 GHz as four copies of the hardened slice `rob_slice` (one per view, each with a
512-slot reorder store and a pixel-conflict scoreboard) under `rob_top` (crossbars, attribute
tables, register port, TAP and MBIST), with 28 SRAMs in all.

![Routed rob_top](runs/rob_top_route.png)

The design is **not signed off** at the top level. The RTL is frozen at commit 8489742 (`doc/spec.rst`, RTL freeze).
Both levels are routed, streamed to GDS and have a whole `signoff run` in every mode.

The slice, with a four-track gap between stacked SRAMs and a threshold-swap ECO, was built from a
clean checkout and is **signed off**: `signoff run signoff/rob_slice.toml` gives SIGNOFF PASS
(27 checks passed, six not applicable) on the database built at commit 87d5e63, with the checks
at commit 203ae25 (`runs/slice_signoff.rst`, `runs/signoff.csv`). Routing, DRC, LVS, slack in every
mode, slew, clocks, IR drop, power, function, gate-level simulation, coverage and mutants pass.
The own scripts have not been run on this slice, since they need a top built on it.

The top's figures are from the top built on the earlier slice (flow at 8f785c2,
`runs/top_route.rst`). Its macros, DRC, function, equivalence, crossings, grid and port skew
pass. Open are 324 router markers (north pin runs stepping one M7 track sideways just inside the
die's edge, and V6 spacing under the south pins), two LVS shorts from those steps, setup
-136.9 ps and hold -29.4 ps, clock slew at the MBIST tables and 89 slew misses. No repair has run
on the top after its clock tree, since the route-based post-route ECO stops on a router error
(DRT-1231). A new top on the gap slice, with the pin bands' spare M7 tracks closed to the router
(commit 5161baa), had 67 markers after seven passes (8 at the north edge instead of 305) but no
finished route yet. The command cannot give the top a power or IR figure (its run stops on the
locked macro power table, a `tool:` row in `signoff/pending`), so a stand-in IR run on the routed
top gives 1.51% against the 2.0% share.

Every open item stands in `signoff/pending`. The figures below come from the runs and commits
named in each row.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | at least 3.99 fragments a cycle | 4.000 | bench `workload`, 8489742 |
| Scoreboard depth and occupancy | 51 to 64 entries, nearest the planned size | 51 entries; occupancy 48 cycles, peak 46 held | bench `workload`, 8489742 |
| Random view mix on the returns | reported | 2.84 returns a cycle | bench `random`, 8489742 |
| Testbench, RTL | every run passes | passes at both levels (14 and 16 items) | `bash .ci/run`, 9b5080e |
| Landing checks | about 20 minutes | passed in 9 minutes in a clean clone with an empty HOME | `bash .ci/run`, be4172c |
| Coverage, lines and branches | at least 90% each | 99.3% and 99.3% in the slice; 98.9% and 95.3% at the top | `runs/slice_signoff.rst`, 87d5e63; `runs/top_route.rst`, 8f785c2 |
| Mutants | 26 of 30, 14 of 20 in control | 50 of 50 in the slice; 30 of 30 and 20 of 20 in control at the top | `signoff run --only lock,design,bench,coverage,mutants` at each level, 91624c9 |
| Protocol models | no error, under 5 minutes each | 732,584 and 475,012 states, no error | `make model`, 9d40d27 |
| Slice cells | 24,000 planned | 28,492 synthesized at 51 entries; 32,028 in the routed database | slice synthesis, 8489742; `runs/slice_signoff.rst`, 87d5e63 |
| Slice detailed route | no marker | none after 7 passes (59 minutes on 12 threads) | `runs/slice_route.rst`, 87d5e63 |
| Slice timing, extracted, every mode | setup and hold met at SS and FF | setup +1.8 ps at SS, hold +3.3 ps at FF | `runs/slice_signoff.rst`, 87d5e63 |
| Slice slew | at most 0.32 ns | none over after one buffer went to LVT (16 pins at 0.3278 ns before) | `runs/slice_signoff.rst`, 87d5e63 |
| Slice clock tree | skew and port skew within sign-off | skew 45.7 ps, port skew 15.0 ps, slew 44.5 ps, 240 ps insertion at SS | `runs/slice_signoff.rst`, 87d5e63 |
| Slice DRC, LVS | no class of error beyond a stock block | none, LVS passes | `runs/slice_signoff.rst`, 87d5e63 |
| Slice static IR drop | 0.4% at virus power | 0.148% | `runs/slice_signoff.rst`, 87d5e63 |
| Slice power, workload at TT | reported | 11.06 mW, 7.07 mW of it in the SRAMs | `runs/slice_signoff.rst`, 87d5e63 |
| Slice utilization, outline | 56% +- 2, 3:2 | 59.4% after routing, 136.08 x 90.72 um (the command reads 59.2% on the gap slice, whose outline script has not run) | own script `outline`, d829113; `runs/slice_signoff.rst`, 87d5e63 |
| SLVT share | at most 25% at each level | 0% in both final netlists | own script `slvt_share`, top flow 8f785c2 |
| Scan shift, final netlists | every chain flushes | 4 of 4 slice chains and 20 of 20 top chains | own script `scan_shift`, top flow 8f785c2 |
| MBIST on all 28 SRAMs, gate level | shown by simulation | final netlists pass; the planted fault sets fail bit 13 alone | own script `mbist_gatesim`, top flow 8f785c2 |
| Four-state reset simulation | no control output unknown | RTL clean; on the final netlists 18 scan_out bits stay unknown, every control output of the specification is known | own script `reset_x`, top flow 8f785c2 |
| Flat timing, both levels | met in every mode at SS and FF | func setup -137.8 ps at SS; hold -109.9 ps at SS and -65.8 ps at FF, on input budgets that name a register inside a slice | own script `flat_timing`, top flow 8f785c2 |
| Top cells of its own | 16,000 planned | 15,949 (trial synthesis) | top RTL, 11d8df5 |
| Top global route | no overflow | 0 after 11 iterations, the pin runs on straight M7 guides | `runs/top_route.rst`, 61efd54 |
| Top detailed route | no marker | 324 markers, M6 steps of north pin runs beside the die's edge and V6 spacing under the south pins (394 before the pin cells stood under their tracks) | `runs/top_route.rst`, 8f785c2 |
| Top DRC, LVS | no class of error beyond a stock block | DRC passes; LVS finds 2 shorts, VDD and VSS to pin nets through the M6 steps | `runs/top_route.rst`, 8f785c2 |
| Top timing, every mode | setup and hold met at SS and FF | setup -136.9 ps at SS (75 endpoints); hold -26.9 ps at SS on the shader-return inputs and -29.4 ps at FF on MBIST writes | `runs/top_route.rst`, 8f785c2 |
| Top static IR drop | 2.0% at virus power | 1.51% in the stand-in run on the routed top (estimated 130 mW current map); the command stops on the locked macro power table | `runs/top_route.rst`, d829113 and 8f785c2 (same figures) |
| Top clock tree | skew and port skew within sign-off | skew and port skew pass; clock slew 284.4 ps at TT on 6 MBIST march pins against 60 ps | `runs/top_route.rst`, 8f785c2 |
| Top slew | at most 0.32 ns | 89 pins over, worst 0.5103 ns at SS | `runs/top_route.rst`, 8f785c2 |
| IR drop at clock cells | 1.3% top, 0.3% slice | slice 0.132%; top 0.512% in the stand-in run | own scripts `ir_clock_buffers`, c7b42bd and 8f785c2 |
| Flat clock tree | skew 50 ps, insertion 450 ps | slice alone 44.6 ps and 283.2 ps; flat 213.5 ps and 724.1 ps at SS, worst at the MBIST march tables | own script `clock_tree`, top flow 8f785c2 |

The last survivors, a March engine held inactive, a stuck fail bit, the fail vector's
qualification, a descending March step and four slice faults (an entry's clock, a key bit and two
returned flags), are caught since commit 91624c9. The testbench's SRAM models plant a stuck bit or
a coupling fault by plusarg, and the `mbist_fault` run reads the fail vector through the TAP.

## Layout

The repository holds the RTL (`rtl/`), the testbench and reference model (`tb/`), constraints by
level and mode (`constraints/`), the OpenROAD-flow-scripts configurations and Tcl hooks (`flow/`),
the sign-off configurations (`signoff/`), the protocol models (`model/`), the documents (`doc/`)
and the run records (`runs/`). `doc/spec.rst` is the specification, `doc/interface.rst` the port
and register contract, `doc/integration.rst` the notes for chip integration and
`doc/design_review.rst` the review table.

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model`
needs the Debian package `rumur`.

## Use

    ln -s /var/cache/SOMEWHERE build     # optional: keep build output outside the checkout
    make bench                           # testbench on the RTL through signoff
    make slice-place top-place           # flow stages, each from the stage before
    make slice-eco top-eco               # post-route threshold-swap ECOs, no wire changed
    make signoff                         # both levels to GDS, the command at each, own scripts, hand-off
    make own-checks                      # the own sign-off scripts on the final databases
    make ir-reports                      # IR reports at virus power in runs/, from the sign-off runs
    make handoff                         # hand-off views and their manifest in build/handoff
    make slice-views-commit              # copy the slice's LEF and Liberty into views/rob_slice
    make top-picture top-route-picture   # layout pictures for runs/
    make top-final-ir                    # grid-only drop of the routed top on an estimated current map (sizing aid)
    make model                           # Murphi models of the ordering rules
    bash .ci/run                         # the landing checks

The landing test command is `bash .ci/run`.
