# BATUQUE-ROB

BATUQUE-ROB is the multiview fragment retire buffer of an XR GPU's render output unit. Fragments of
four views (two eyes, each with a foveal inset) come back from shading out of order. The block
keeps each view's fragments in API order, holds a fragment while an earlier one to its pixel is
still blending, and releases them to four shared blend units at four fragments a cycle. It is built
in ASAP7 at 1.0 GHz as four copies of the hardened slice `rob_slice` (one per view, each with a
512-slot reorder store and a pixel-conflict scoreboard) under `rob_top` (crossbars, attribute
tables, register port, TAP and MBIST), with 28 SRAMs in all.

![Placed rob_top](runs/rob_top_place.png)

The design is **not signed off**. The RTL is not frozen. Both levels are placed at 1.0 GHz and
have clock trees. The slice's detailed route converges but slowly (11,868, 1,691 and 1,292 router
markers after its first three passes, `runs/slice_route.rst`). A whole `signoff run` of the slice
on a route cut off after two passes passes function, equivalence, clocks, grid and IR drop, and
leaves slack, slew, routing, DRC and LVS open (`runs/slice_signoff.rst`). The top's global route
still overflows in the tiles along its north and south edges (`runs/top_route.rst`), so the top
has no routed database, GDS or sign-off run. Every open item stands in `signoff/pending`. The
figures below come from the runs and commits named in each row.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | at least 3.99 fragments a cycle | 4.000 | bench `workload`, 8489742 |
| Scoreboard depth and occupancy | 51 to 64 entries, nearest the planned size | 51 entries; occupancy 48 cycles, peak 46 held | bench `workload`, 8489742 |
| Random view mix on the returns | reported | 2.84 returns a cycle | bench `random`, 8489742 |
| Testbench, RTL | every run passes | 10 of 10 runs, at both levels | `bash .ci/run`, 5c00e27 |
| Landing checks | about 20 minutes | passed in 22 minutes in a clean clone | `bash .ci/run`, 5c00e27 |
| Coverage, lines and branches | at least 90% each | passed at both levels | `bash .ci/run`, 5c00e27 |
| Mutants | 26 of 30, 14 of 20 in control | passed at both levels | `bash .ci/run`, 5c00e27 |
| Protocol models | no error, under 5 minutes each | 732,584 and 475,012 states, no error | `make model`, 9d40d27 |
| Slice cells | 24,000 planned | 28,492 synthesized at 51 entries | slice synthesis, 8489742 |
| Slice setup at SS, placed | within 50 ps of the period | +42.5 ps WNS, ideal clock | `runs/slice_place.rst`, 97a9fb8 |
| Slice setup and hold after the clock tree | met, placement parasitics | +0.001 ps setup at SS, hold met with 1,731 hold buffers | `runs/slice_route.rst`, 5c00e27 |
| Slice detailed route | no marker | 1,292 markers after the third pass, not converged | `runs/slice_route.rst`, 5c00e27 |
| Slice utilization, outline | 56%, 3:2 | 55.9%, 136.08 x 90.72 um | `runs/slice_place.rst`, 97a9fb8 |
| SLVT share | at most 25% at each level | 0% in the placed slice | `runs/slice_place.rst`, 97a9fb8 |
| Top cells of its own | 16,000 planned | 15,949 (trial synthesis) | top RTL, 11d8df5 |
| Top setup at SS, placed | within 50 ps of the period | met (WNS 0), on the placed slice's view, ideal clocks | `runs/top_place.rst`, eb96355 |
| Top global route | no overflow | 3,302 in the tiles along the north and south edges | `runs/top_route.rst`, 5c00e27 |
| Top static IR drop | 2.0% at virus power | 1.51% grid-only estimate | `runs/top_grid_ir.rst`, 314fd2d |
| Slice static IR drop | 0.4% at virus power | 0.132% VDD, 0.131% VSS (estimate, cut-off route) | `runs/slice_signoff.rst`, b0e29af |
| Slice timing, extracted, every mode | setup and hold met at SS and FF | setup -13.3 ps at SS (13 endpoints), hold +3.6 ps at FF, on a cut-off route | `runs/slice_signoff.rst`, b0e29af |
| Slice clock tree | skew and port skew within sign-off | skew 45.0 ps, port skew 20.1 ps, slew 49.7 ps | `runs/slice_signoff.rst`, b0e29af |
| Top timing closed at SS and FF, every mode | signed off | open, not routed | |
| DRC, LVS, antennas | no class of error beyond a stock block | slice: 89 DRC markers in 5 rules, 45 LVS shorts, antennas pass, on a cut-off route; top not run | `runs/slice_signoff.rst`, b0e29af |
| MBIST on all 28 SRAMs, gate level | shown by simulation | synthesized netlists and RTL only | own script `mbist_gatesim` |

The survivors of the first mutant run at the top (commit 14aa739) were a March engine held inactive, one stuck fail bit, the fail
vector's qualification, and the test-mode chip-enable gate of an attribute table. The last has had a
test since. The other three show only with a faulty SRAM, which the testbench cannot plant, and
stay open. The gate-level MBIST script plants one such fault.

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
    make model                           # Murphi models of the ordering rules
    bash .ci/run                         # the landing checks

The landing test command is `bash .ci/run`.
