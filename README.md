# BATUQUE-ROB

BATUQUE-ROB is the multiview fragment retire buffer of an XR GPU's render output unit. Fragments of
four views (two eyes, each with a foveal inset) come back from shading out of order. The block
keeps each view's fragments in API order, holds a fragment while an earlier one to its pixel is
still blending, and releases them to four shared blend units at four fragments a cycle. It is built
in ASAP7 at 1.0 GHz as four copies of the hardened slice `rob_slice` (one per view, each with a
512-slot reorder store and a pixel-conflict scoreboard) under `rob_top` (crossbars, attribute
tables, register port, TAP and MBIST), with 28 SRAMs in all.

![Placed rob_top](runs/rob_top_place.png)

The design is **not signed off**. Both levels are placed. Routing, GDS and the full `signoff run`
are open work, and every miss stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload | at least 3.99 fragments a cycle | 4.000 | bench `workload`, commit 14aa739 |
| Scoreboard occupancy, workload | under `SB_DEPTH` (56) | 48 | bench `workload`, commit 14aa739 |
| Random view mix on the returns | reported | 2.84 returns a cycle | bench `random`, commit 14aa739 |
| Coverage, lines and branches | at least 90% | passed | `signoff --only coverage`, commit 14aa739 |
| Mutants | 26 of 30, 14 of 20 | passed, 4 survivors | `signoff --only mutants`, commit 14aa739 |
| Slice setup at SS, placed | WNS within 50 ps of the period | +43 ps (ideal clock) | slice placement, commit 57e7de7 |
| Slice utilization | 56% | 55.8% | slice placement, commit 57e7de7 |
| Slice cells | 24,000 planned | 27,573 placed | slice placement, commit 57e7de7 |
| SLVT share | at most 25% at each level | 0% (slice) | slice placement, commit 57e7de7 |
| Top setup at SS, placed | WNS within 50 ps of the period | -9.3 ps (stand-in slice view, ideal clocks) | top placement, commit 6088f4a |
| Timing closed, both levels, every mode | signed off | open | |
| Static IR drop | 2.0% top, 0.4% slice at virus power | open | |
| DRC and LVS | as a stock block | open | |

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
