# BATUQUE-ROB

BATUQUE-ROB is the multiview fragment retire buffer of an XR GPU's render output unit. Fragments of
four views (two eyes, each with a foveal inset) come back from shading out of order. The block
keeps each view's fragments in API order, holds a fragment while an earlier one to its pixel is
still blending, and releases them to four shared blend units at four fragments a cycle. It is built
in ASAP7 at 1.0 GHz as four copies of the hardened slice `rob_slice` (one per view, each with a
512-slot reorder store and a pixel-conflict scoreboard) under `rob_top` (crossbars, attribute
tables, register port, TAP and MBIST), with 28 SRAMs in all.

![Routed rob_top: four slices around the spine, the attribute SRAMs and the M7 pin runs](runs/rob_top_route.png)

Both levels pass the sign-off command at commit ecebc76. `signoff run --record` gives **SIGNOFF
PASS** for the slice (28 checks) and for the top built on it (28 checks, the slice's own
run of its GDS included). The slice is the route of commit 24238fe with its threshold ECO and its
hold ECO of f9a29c5, which routes the whole slice again. It was rebuilt from a clean checkout for
this run, and its abstract and timing views equal `views/rob_slice` byte for byte. The top was
built again from synthesis on the RTL of be0fc77, which mends two faults of the top
(`runs/regs_powerup.rst`): after some power-ups the register port never answered, and a status
capture just after `rst_n` could read a failing MBIST run as a pass. The top's clock is a trunk of
placed buffers to a root midway between the four slices (`runs/top_clock_tree.rst`). Its ECO swaps
thresholds, gives drivers of slew misses more strength and routes the whole top again
(`runs/top_route.rst`). Power and IR drop are taken over the workload's steady window, the power
virus. Both runs were made in a clone, where `lock` has no locked limits to compare and is not
applicable; `--only lock` in the working checkout, which has them, passes at both levels
(ecebc76). `signoff run --release`, whose bars leave nothing open and compare the figures with the
record, also passes at both levels on these databases at ecebc76 (records 25 of 25 and 26 of 26).

The RTL is frozen at commit be0fc77 (`doc/spec.rst`, RTL freeze). The top is held to tighter
constraints than the stock flow's: every pin at the cells' 320 ps slew limit, the slices' inputs
included, and an early derate of 0.82 on the slices' timing views, whose clock-to-output tables lie
up to 12.7% above the earliest arrival (`runs/slice_interface.rst`).

One target stays open, which only the project's own scripts measure: the flat clock tree (skew
82.4 ps and insertion 485.8 ps against 50 and 450 ps at ecebc76, 88.0 and 498.5 ps on the top of
de0d011; four attempts, `runs/top_clock_tree.rst`, in `signoff/pending`). The design is therefore not signed off. Flat timing of both levels read
together passes in every mode and corner (setup +6.3 ps at SS, hold +8.3 ps at FF).

Release 1.0 is commit 9788c85 (`runs/release.rst`). `make signoff` from a clean clone of it, with no
`build/` folder, rebuilt both levels to GDS with their ECOs in 5 hours 16 minutes, gave SIGNOFF PASS
at both levels and built the hand-off views, and `signoff run --release` passed at both levels on
its databases. Since then the slice's hold ECO (f9a29c5) closed the specification's 10 ps hold
margin, the top's ECOs aim at 5 ps of setup (7789a80), which closed flat timing, the top's clock
became a trunk (c70a5d6, 0027375), and the RTL mends of be0fc77 came in. No release has been made
from these: the databases above were built stage by stage in a clone, not by `make signoff` from a
clean clone.

The figures below come from the runs and commits named in each row.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload | at least 3.99 fragments a cycle | 4.000 | bench `workload` in both levels' sign-off runs, ecebc76 |
| Scoreboard depth and occupancy | 51 to 64 entries, nearest the planned size | 51 entries; occupancy 48 cycles, peak 46 held | bench `workload`, 24238fe |
| Random view mix on the returns | reported | 2.84 returns a cycle | bench `random`, 24238fe |
| Testbench, RTL | every run passes | passes at both levels (14 and 17 items; the top's 12 runs include power-up from random starts and MBIST status across `rst_n`) | both levels' sign-off runs, ecebc76 |
| Landing checks | about 20 minutes | passed in 12 minutes in a clean clone with an empty HOME (6 passed, 0 failed: function at both levels, the flow, the ECO's judgement cases, the register port's power-up proof and its power-up simulations); also at 08c7809 in 13 minutes and at 373d962 (66 minutes at low priority beside two detailed routes); with 4 groups at 3ee44d5, 7ad8896 and de0d011, and at 9788c85, release 1.0, in 13 minutes | `bash .ci/run`, fb0af4e |
| Register port after power-up | `rp_ack` within the interface's bound, from any start state and reset order | bounded proof from every start state in three reset orders, latest answer 44.5 ns after `rp_rst_n` rises; 4,016 forced and random power-ups pass; on the RTL before be0fc77 two of the three orders and 22 power-ups fail | `make formal`, `make powerup` and `bash .ci/run`, 373d962 (`runs/regs_powerup.rst`) |
| Coverage, lines and branches | at least 90% each | 99.3% and 99.3% in the slice; 99.7% and 96.4% at the top | both levels' sign-off runs, ecebc76 |
| Mutants | 26 of 30, 14 of 20 in control | 100% and 100% in control at both levels | both levels' sign-off runs, ecebc76 |
| Protocol models | no error, under 5 minutes each | 732,584 and 475,012 states, no error | `make model`, 9d40d27 |
| Slice cells | about 30,500 planned after synthesis (first estimate 24,000) | 30,524 synthesized at 51 entries (with hierarchy kept 32,264, the return unit 22,578); 33,609 in the routed database after the hold ECO (33,563 before) | synthesis of the release run, 9788c85; units, 1a830a8 (BATUQUE-ROB specification, Synthesized size); `runs/slice_signoff.rst`, f9a29c5 |
| Slice detailed route, DRC, LVS | no marker; no class of error beyond a stock block | none after 7 passes (59 minutes on 10 threads); after the hold ECO, the whole route again: none after 7 passes (87 minutes on 10 threads); DRC and LVS pass | `runs/slice_signoff.rst`, 24238fe (route), f9a29c5 (hold ECO, record) |
| Slice timing, extracted, every mode | setup and hold met at SS and FF, 10 ps of hold margin | setup +6.3 ps at SS, hold +13.5 ps at FF, after a threshold ECO of 23 cells and 45 hold buffers for 14 ps (release 1.0: +12.8 ps and +7.2 ps) | slice sign-off run with `--record`, ecebc76, rebuilt from a clean checkout with the figures of f9a29c5 (`runs/slice_signoff.rst`) |
| Slice slew, clocks | at most 0.32 ns; skew and port skew within sign-off | no slew miss; skew 45.9 ps, port skew 14.4 ps, clock slew 42.0 ps | slice sign-off run with `--record` and own script `clock_tree`, ecebc76 |
| Slice power and IR drop at virus power | reported; 0.4% | 14.60 mW; 0.154% on VDD, 0.152% on VSS (by group: 7.20 SRAMs, 2.21 clock, 5.20 logic) | slice sign-off run with `--record`, ecebc76; `runs/ir_rob_slice.rst` |
| Slice utilization, outline | 56% +- 2 placed, 3:2, at most 12,346 um2 | 55.9% placed (60.6% routed, reported), 136.08 x 90.72 um | own script `outline` and sign-off goals, ecebc76 |
| Top die | at most 66,500 um2 | 282.15 x 235.17 um, 66,353 um2, with a 0.81 um pin-access margin north and south | sign-off goals, ecebc76 |
| Top cells | about 22,300 of its own planned after synthesis (first estimate 16,000) | 22,206 synthesized on the RTL of be0fc77 (22,331 before; with hierarchy kept 23,069 and the attribute tables and both crossbars 17,228 at 1a830a8); 27,367 in the routed database | top sign-off run, ecebc76; units, 1a830a8 (BATUQUE-ROB specification, Synthesized size) |
| Top global route | no overflow | none; repair in five rounds on the routes left setup +0.1 ps, hold at its 15 ps margin and one slew miss at the port `al3_ready` (453.6 ps), which the ECO mends | `runs/top_route.rst`, rebuild at be0fc77 |
| Top detailed route | no marker | none after 8 passes (51 minutes on 12 threads, beside the slice's route); after the ECO's repair the whole top routed again, none after 6 passes | `runs/top_route.rst`, rebuild at be0fc77, ECO at ecebc76 |
| Top DRC, LVS | no class of error beyond a stock block | DRC and LVS pass (no short, no open), no net above M7 | top sign-off run with `--record`, ecebc76 |
| Top timing, every mode | setup and hold met at SS and FF | setup +8.9 ps at SS (`sr2_data[14]` into `u_return_xbar`), hold +8.3 ps at FF (`u_attr.g_view[0].head_data[34]` into `primitive_q[2]`), after 154 threshold swaps, a stronger driver at `al3_ready`, two enlarged clock leaves and a whole route | top sign-off run with `--record`, ecebc76 |
| Top slew | at most 0.32 ns | no pin over at any corner, the slices' inputs and the ports included, worst 0.293 ns at SS | top sign-off run with `--record`, ecebc76 |
| Top clock tree | skew and port skew within sign-off, clock slew 60 ps at TT | port skew 45.7 ps at SS; clock slew 52.5 ps at TT, no pin over | top sign-off run with `--record`, ecebc76 |
| Top power and IR drop at virus power | reported; 2.0% | 82.72 mW; 0.817% on VDD, 0.825% on VSS | top sign-off run with `--record`, ecebc76; `runs/ir_rob_top.rst` |
| IR drop at clock cells | 1.3% top, 0.3% slice | 0.813% at the top, 0.154% in the slice | own script `ir_clock_buffers`, ecebc76 |
| SLVT share | at most 25% at each level | 0% in both final netlists | own script `slvt_share`, ecebc76 |
| Scan shift, final netlists | every chain flushes | 4 of 4 slice chains and 20 of 20 top chains | own script `scan_shift`, ecebc76 |
| MBIST on all 28 SRAMs, gate level | shown by simulation | final netlists pass; the planted fault sets fail bit 13 alone; done after 2,720 clk cycles | own script `mbist_gatesim`, ecebc76 |
| Four-state reset simulation | no control output unknown | RTL and final netlists clean; `scan_out` reported, not judged (a test output) | own script `reset_x`, ecebc76 |
| Slice timing views against the slice | hold through the views no kinder than flat | views above the earliest clock-to-output arrival by up to 12.7% at SS and 11.7% at FF; the top's early derate of 0.82 leaves 3.3 and 4.7 ps | own script `view_arcs`, ecebc76 |
| Flat timing, both levels | met in every mode at SS and FF | every mode and corner passes: setup +6.3 ps at SS on the slice's own worst path, hold +8.3 ps at FF on the top's `u_attr.g_view[0]` path, as in the top's sign-off, no slew miss, every scan input reaches only SI pins held by SE | own script `flat_timing`, ecebc76 (`runs/own_checks.rst`) |
| Flat clock tree | skew 50 ps, insertion 450 ps at SS | slice alone 45.9 ps and 284.5 ps; flat 82.4 ps and 485.8 ps, the top's own registers 69.1 ps (top of de0d011: 88.0 and 498.5 ps; release's top: 148.0 and 604.3 ps); at the tree stage on estimated parasitics 46.2 and 443.9 ps | own script `clock_tree`, ecebc76 (`runs/top_clock_tree.rst`) |

The last survivors, a March engine held inactive, a stuck fail bit, the fail vector's
qualification, a descending March step and four slice faults (an entry's clock, a key bit and two
returned flags), are caught since commit 91624c9. The testbench's SRAM models plant a stuck bit or
a coupling fault by plusarg, and the `mbist_fault` run reads the fail vector through the TAP.

## Layout

The repository holds the RTL (`rtl/`), the testbench and reference model (`tb/`), constraints by
level and mode (`constraints/`), the OpenROAD-flow-scripts configurations and Tcl hooks (`flow/`),
the sign-off configurations (`signoff/`), the slice's abstract and timing views that the top is
built on (`views/rob_slice`), the protocol models (`model/`), the documents (`doc/`) and the run
records (`runs/`). `make handoff` builds the views for chip integration from the final databases
(`runs/handoff.rst`); those of release 1.0 are listed with their checksums in `runs/release.rst`,
and those of 7789a80, of f9a29c5, with the slice's hold ECO, of de0d011, with the top rebuilt
on its clock trunk, and of ecebc76, with the top rebuilt on the mended RTL, in `runs/handoff.rst`.
`doc/spec.rst` is the specification, `doc/interface.rst` the port
and register contract, `doc/integration.rst` the notes for chip integration and
`doc/design_review.rst` the review table.

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenROAD, Yosys with its ABC (`yosys-abc`), SymbiYosys (`sby`), Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model`
needs the Debian package `rumur`.

## Use

    ln -s /var/cache/SOMEWHERE build     # optional: keep build output outside the checkout
    make bench                           # testbench on the RTL through signoff
    make formal                          # bounded proof of the register port's power-up, three reset orders
    make powerup                         # register port after forced and random power-ups, in simulation
    make slice-place top-place           # flow stages, each from the stage before
    make slice-eco top-eco               # post-route ECOs: threshold swaps, then hold buffers and a whole route in the slice,
                                         # and a repair and a whole route at the top
    make signoff                         # both levels to GDS, the command at each, own scripts, hand-off;
                                         # 5 to 7 hours on 15 cores, and the top's detailed route takes 21 GB: run it alone
    make own-checks                      # the own sign-off scripts on the final databases
    make ir-reports                      # IR reports at virus power in runs/, from the sign-off runs
    make handoff                         # hand-off views and their manifest in build/handoff
    make slice-views-commit              # copy the slice's LEF and Liberty into views/rob_slice
    make top-picture top-route-picture   # layout pictures for runs/
    make top-final-ir                    # grid-only drop of the routed top on an estimated current map (sizing aid)
    make model                           # Murphi models of the ordering rules
    bash .ci/run                         # the landing checks

The landing test command is `bash .ci/run`.
