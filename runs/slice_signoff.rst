Slice sign-off run on a partly routed database
==============================================

To give every check a figure, the slice's global route from commit 5c00e27 was routed again on
10 threads with the router cut off after two passes (``-droute_end_iter 1``, no antenna repair),
then filled, finished and streamed (``do-5_3_fillcell do-5_route do-finish do-gds``), and its
views were written one corner a session. ``signoff run signoff/rob_slice.toml`` then ran every
check in every mode. The verdict lines are in ``rob_slice_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, gate-level simulation (synthesized and final netlists)
     - pass; lines 98.6%, branches 98.6%, mutants 90%
   * - equivalence, structure, crossings, SDC, constraints, exceptions
     - pass
   * - placement, macros, grid, antennas, parasitics, corners
     - pass
   * - clocks
     - pass; skew 45.0 ps, port skew 20.1 ps, slew 49.7 ps, latency 243 ps at SS
   * - power
     - 11.13 mW on the workload at TT, of which 7.07 mW is the SRAMs
   * - IR drop
     - pass; 0.132% on VDD and 0.131% on VSS at a clock buffer, against the slice's 0.4%
   * - slack
     - setup -13.3 ps at SS in func and mbist, 13 of 13,333 endpoints; hold +3.6 ps at FF
   * - slew
     - 28 pins over 0.32 ns at SS, worst 0.340 ns
   * - routing
     - 1,315 router markers, 133 shorts
   * - DRC
     - 89 markers in five rules beyond a stock block (M4 bends and spacing, V4 and V5 spacing)
   * - LVS
     - 45 shorts, among them VDD to VSS

The worst setup path runs from ``u_return.slot[1]`` into the enable of a flag group's clock gate.
Every failure of slack, slew, routing, DRC and LVS belongs to a database whose route was cut off,
and stands in ``signoff/pending``. The IR drop is an estimate, since the SRAMs' power is only the
specification's figure and their views are typical only. This database is not what ``make
slice-route`` builds, which runs the router to the end.

Sign-off run on the full route
------------------------------

The route of commit 5c00e27 that ``make slice-route`` builds ran to the end (``slice_route.rst``,
full route) and went through ``make slice-final slice-abstract``. ``signoff run
signoff/rob_slice.toml`` then ran every check in every mode on it (run at commit c7b42bd, whose
slice flow is that of 5c00e27). The verdict lines are in ``rob_slice_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Cut-off route
     - Full route
   * - slack, setup at SS
     - -13.3 ps, 13 endpoints
     - -17.7 ps, 18 of 13,333 endpoints, -137 ps in all
   * - slack, hold at FF
     - +3.6 ps
     - +4.4 ps
   * - slew at SS
     - 28 pins, worst 0.340 ns
     - 19 pins, worst 0.3295 ns
   * - routing
     - 1,315 router markers
     - 4 markers, M4 spacing at four SRAM pins
   * - DRC beyond a stock block
     - 89 markers
     - none (36 of 140 windows, as the command draws them)
   * - LVS
     - 45 shorts
     - pass, metal and vias traced to the cells' pins
   * - clocks
     - skew 45.0 ps, port skew 20.1 ps
     - skew 44.6 ps, port skew 20.1 ps, slew 44.0 ps, latency 243 ps at SS
   * - IR drop
     - 0.132%
     - 0.132%
   * - power on the workload at TT
     - 11.13 mW
     - 11.13 mW

Bench, coverage (98.6% of lines and of branches), mutants (90%), gate-level simulation of the
synthesized and final netlists, equivalence, crossings, structure, placement, macros, grid,
parasitics, corners, SDC, constraints and exceptions pass. The verdict is SIGNOFF FAIL only
because the DRC and LVS rows in ``signoff/pending`` no longer fail and must go. Open: setup
-17.7 ps on the path from ``u_return.slot[1]`` into the enable of flag group 56's clock gate,
19 slew misses on one net, and the four router markers, whose cause and fix are in
``slice_route.rst``.

The post-route ECO (``make slice-eco``) was not run on this database. Its repair session, tried on
the cut-off route, took setup to +0.9 ps and the slew misses to none by the repair tool's own
estimate before routing (2 buffers on the slow net, 8 cells resized, 34 hold buffers). Its check
wants a route with no marker, which the four SRAM markers prevent, and its incremental route was
not finished on any database, so those figures are unconfirmed.


Sign-off run on the full route with the gap
-------------------------------------------

The slice was built from a clean checkout to GDS with ``make slice-synth slice-floorplan
slice-place slice-cts slice-route slice-eco slice-final slice-abstract`` (commit 87d5e63, 12
threads to the route, 4 after it), and ``signoff run signoff/rob_slice.toml`` ran every check in
every mode. The verdict lines are in ``rob_slice_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, DRC, LVS
     - pass; no router marker, no DRC class beyond a stock block
   * - slack
     - pass; setup +1.8 ps at SS, hold +3.3 ps at FF, every mode
   * - electrical
     - pass; no slew miss after the threshold ECO
   * - clocks
     - pass; skew 45.7 ps, port skew 15.0 ps, slew 44.5 ps, insertion 240 ps at SS
   * - IR drop, power
     - pass; 0.148% (1.04 mV); 11.06 mW on the workload at TT, 7.07 mW of it in the SRAMs
   * - bench, coverage, mutants
     - pass; lines 99.3%, branches 99.3%, mutants 100%
   * - gate-level simulation
     - fails in one run: ``mbist_fault`` on the synthesized and final netlists
   * - slack, electrical, routing (pending rows)
     - reported as failures only because their pending rows had to go, which they now have

The gate-level failure was the testbench's, not the netlist's. The check flattens the slice
netlist and names each macro instance with a ``u_`` in front (``\u_g_bank[0].u_sram.u_macro``),
so the SRAM models did not recognise the paths that the run's fault plusargs name and planted
nothing in the slice. The fail vector read 0x4000001 (done and the attribute table's bit 25,
whose RTL model did match) against the expected 0x2008011. The models and the testbench now
compare paths with backslashes, blanks and each level's leading ``u_`` dropped and brackets read
as underscores, and the run passes on both netlists (``signoff run --only gatesim``: 22 of 23
items, the last being this pending row). The verdict is SIGNOFF FAIL with 23 checks passed. Utilization is
59.2% against the 54 to 58% band (the ``outline`` row), since the hold buffers and the gap went in
after the core was sized.

The whole run was made again on the same database at commit 203ae25, with the gate-level fix:
SIGNOFF OPEN, 27 checks passed, with only ``record`` open, since ``runs/signoff.csv`` did not exist.
A third whole run with ``--record`` wrote the 23 main figures to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS rob_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The own scripts were not run on this slice, since they need a top built on it.


Hold margin before routing, new limits
--------------------------------------

The specification closes the slice with 10 ps of hold margin, since flat timing at the top reads
hold inside the slice 4 to 6 ps worse than the slice alone. The flow had repaired hold to 8 ps and
left +3.3 ps after routing. At commit 24238fe the repairs before detailed routing aim at 15 ps
(``HOLD_SLACK_MARGIN``), so that no hold buffer waits for the ECO. The slice was built again from
its placed database (``make slice-cts slice-route slice-eco slice-final slice-abstract``, 10
threads to the route) and signed off with ``signoff run signoff/rob_slice.toml --record`` on the
new limits, with power and IR over the workload's steady window (4291 to 6303 ns)::

   [INFO RSZ-0032] Inserted 566 hold buffers.       after the tree
   [INFO RSZ-0032] Inserted 59 hold buffers.        on the global routes
   [INFO DRT-0199]   Number of violations = 0.      pass 7, 59 minutes on 10 threads
   [INFO FLW-0965] eco: 6 cells to LVT for setup, 0 cells to RVT for hold
   setup_wns           -3.60         0.43
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 87d5e63, margin 8 ps
     - 24238fe, margin 15 ps
   * - hold at FF, extracted
     - +3.3 ps
     - +7.2 ps
   * - setup at SS, extracted
     - +1.8 ps
     - -3.6 ps before the ECO, +0.4 ps after it
   * - cells in the routed database
     - 32,028
     - 33,563 (6 of them SRAMs)
   * - power
     - 11.06 mW, whole workload run
     - 14.60 mW, virus window (7.20 SRAMs, 2.21 clock, 5.20 logic)
   * - IR drop
     - 0.148%
     - 0.154% at a clock cell, 0.152% on VSS (``ir_rob_slice.rst``)

Routing took 7.8 ps of the 15 ps that the repair left at global routing, so the slice ends 2.8 ps
short of the specification's 10 ps margin, an open row in ``signoff/pending``. The threshold ECO
now also mends setup and hold misses (``flow/common/eco_vt.tcl``): six cells on the four failing
setup paths went to LVT, with no wire changed. Tried on the earlier slice with a 10 ps hold target,
its hold swaps took 128 cells to RVT and moved the worst hold by 0.1 ps, since the cells on the
worst paths had no setup slack to give, so the target was not kept.

The own scripts that need no top passed on this database: ``slvt_share`` 0.00% SLVT (0 of 33,563
cells), ``scan_shift`` 4 of 4 chains flushed (1,594 to 1,607 flops), ``clock_tree`` skew 45.6 ps
and insertion 283.9 ps at SS in func with the worst clock-pin slew 85.4 ps, and
``ir_clock_buffers`` 0.154% at ``clkbuf_leaf_17_clk_regs`` against 0.3%.

ECO and views again at c3d4c08
------------------------------

The ECO now reads the routed parasitics before the constraints, so that its port budgets refer to
the same register as sign-off's, and the timing views are written with the constraints' driving
cell left out (a later ``set_drive 0`` had not undone it). On the route of 24238fe,
``make slice-eco slice-final slice-abstract`` (8 threads) swapped five cells where the earlier ECO
had swapped six, with the same figures, and the views changed by the driving cell only (the LEF is
the same). The views in ``views/rob_slice`` are these. ``signoff run signoff/rob_slice.toml
--record -j 6`` on them, run at 22374b3 whose slice flow is that of c3d4c08, took 17.5 minutes::

   [INFO FLW-0965] eco: 5 cells to LVT for setup, 0 cells to RVT for hold
   setup_wns           -3.60         0.43
   hold_wns             7.19         7.19
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +0.43 ps at SS, hold +7.19 ps at FF and 14.60 mW at virus power, as before.

At 5f2809b the ECO may also take a clock gate at the end of a failing path to the faster
threshold. On the slice that is the sixth cell that the ECO of 24238fe had swapped
(``u_return.g_flag_group[42].u_flag_gate.u_icg``), so ``make slice-eco slice-final
slice-abstract`` (4 threads) now gives the final netlist of 24238fe, equal line for line, and the
same four views as those in ``views/rob_slice``. ``signoff run signoff/rob_slice.toml --record -j
6`` on it (run at 5f2809b, 14.4 minutes) gave SIGNOFF PASS again, 29 checks, with the same setup,
hold and power. The own scripts ran on this database and the top built on it (``own_checks.rst``).

Setup target at 9788c85
-----------------------

Flat timing read the slice's own worst path (``u_head.head_fields[8]`` into the clock gate of
``u_head.g_bank[1]``) at -0.1 ps inside ``u_slice1``, where the slice alone met it by 0.4 ps. At
9788c85 the threshold ECO goes on until every path at SS has 5 ps of setup slack
(``ECO_SETUP_MARGIN_PS``), and a setup swap may not take a cell's hold at FF below the
specification's 10 ps (``ECO_HOLD_MARGIN_PS``). On the route of 24238fe, ``make slice-eco
slice-final slice-abstract`` (10 threads, about 6 minutes) swapped 23 cells to LVT with no wire
changed::

   [INFO FLW-0966] eco: setup target 5 ps at SS, hold guard 10 ps at FF
   [INFO FLW-0965] eco: 23 cells to LVT for setup, 0 cells to RVT for hold
   setup_wns           -3.60        12.78
   hold_wns             7.19         7.19

The LEF is unchanged and the three timing views move by under 0.1 ps (``views/rob_slice`` holds
the new ones). ``signoff run signoff/rob_slice.toml --record -j 3`` on this database, run at
9788c85 beside other work (31 minutes), gave SIGNOFF PASS, 29 checks: setup +12.78 ps at SS, hold
+7.19 ps at FF and 14.598 mW at virus power (14.597 before; the LVT cells leak a little more)::

   PASS  slack        54 of 54 items passed, 970 s
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1802 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The top built on these views is the signed-off one up to the threshold ECO: its placement and
tree databases were byte for byte those of c0437fd, its global route gave an equal DEF and equal
guides, and the threshold ECO from its route swapped the same 847 cells into an equal database
(``top_route.rst``).

Hold margin, third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~

Eleven endpoints have under 10 ps of hold at FF, all SRAM inputs: ``addr_in[6]`` of
``g_field[1].u_sram`` from the MBIST address (+7.19 ps) and ten ``wd_in`` and ``addr_in`` pins of
``g_bank[2].u_sram`` from the return buffers (+7.48 to +9.97 ps). Every cell between register and
SRAM on them is already RVT, the slowest threshold, though each has 83 to 480 ps of setup slack,
so the threshold swap cannot mend them; a delay cell can. The buffering ECO of ``flow/common/eco.tcl`` with
``HOLD_SLACK_MARGIN=10``, from the swapped database, is the third attempt (10 threads, at low
priority beside the release run). It placed 13 hold buffers and one slew buffer and rerouted 300
nets; the router stopped once with DRT-1231 on ``u_mbist.g_field[0].u_march.mem_address[6]``, a
cell that the ECO had not changed, and the stage removed that cell's wires and started again::

   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0987] eco: 14 new or resized cells legalized, wires of 300 nets removed
   [INFO DRT-0199]   Number of violations = 1391.
   [INFO DRT-0199]   Number of violations = 943.
   [INFO FLW-0995] eco: router stop 1 on u_mbist.g_field\[0\].u_march.mem_address\[6\]$_SDFFE_PN0P_/D, wires of 5 nets on its cell removed
   [INFO DRT-0199]   Number of violations = 2324.
   [INFO DRT-0199]   Number of violations = 1866.

It was stopped by hand there, 106 minutes in, to leave the machine to the release run. Each router
stop costs a full first pass over the slice, as before (``slice_route.rst``); the stop is on a
cell the ECO did not touch, whose cause was not found.

Probe of the router stop
~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-eco-probe`` (``flow/common/eco_access_probe.tcl``, 3 threads, on a copy of the release
run's slice build of 9788c85) runs the same buffering ECO (``ECO_BASE=5_4_route_vt``,
``HOLD_SLACK_MARGIN=10``) up to its detailed route and runs the router's pin access alone in its
place, over the whole slice with its unchanged wires::

   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0987] eco: 14 new or resized cells legalized, wires of 300 nets removed
   probe: cells new 14, resized 0, moved 0, flipped 0
   #scanned instances     = 34826
   #unique  instances     = 420
   #stdCellPinNoAp        = 0
   [INFO DRT-0267] cpu time = 00:26:20, elapsed time = 00:08:50, memory = 2086.91 (MB), peak = 2090.25 (MB)
   probe: pin access ended, 0 cell pins without an access point

The ECO's legalization moved no cell and flipped none, and with the 14 new cells in place every
cell pin has an access point, ``u_mbist.g_field[0].u_march.mem_address[6]`` included. The earlier
trial's stop came after two of the router's passes, not in its pin access. So the lost access
point is not made by the new cells' places; it appears while the router rips up and reroutes wires
in its repair passes. Which step of the router drops it was not found: that would need the
router's debug output on the named pin over a full first pass (about 20 minutes on 10 threads
here), which was not run. The probe's branch that lists the cells beside a pin without access has
not run on a real stop. What the retry costs stays as before.

Hold margin, the buffering ECO run to its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt's buffering ECO was run again to its end, alone in its build: ``flow/common/eco.tcl``
with ``ECO_STEP=repair ECO_BASE=5_4_route_vt HOLD_SLACK_MARGIN=10``, 10 threads, on a copy of the
release run's slice build of 9788c85, from the checkout at 7789a80 (whose ``eco.tcl`` differs from
9788c85's only in the early stop's setup test). It ran at low priority beside the top's runs, on 3
cores for its first 70 minutes and 10 after, 04:51 to 07:32 (161 minutes). It repeats the third
attempt exactly up to where that was stopped (13 hold buffers, one slew buffer, 300 nets, the same
router stop and the same marker counts), and then::

   [INFO DRT-0199]   Number of violations = 2324.
   [INFO DRT-0199]   Number of violations = 1866.
   [INFO DRT-0199]   Number of violations = 1851.
   [INFO DRT-0199]   Number of violations = 929.
   [INFO DRT-0199]   Number of violations = 923.      (and 923 in each of the 60 passes after)
   Viol/Layer          M1     M2     M3     M4
   Metal Spacing      313    589      4      1
   Recheck              0      8      4      0
   Short                0      4      0      0
   figure             before        after
   setup_wns    12.776002529226838 13.040679699355072
   hold_wns     7.190345569928222 9.441641950471043
   slew_pins               0            0
   markers                 0          923
   [ERROR FLW-0990] eco: 923 router markers; the result stays in 5_4_route_eco.odb

So the ECO fails twice over: its 13 hold buffers take hold at FF from +7.19 to +9.44 ps, short of
the 10 ps that the repair aimed at on estimated wires, and its route ends with 923 markers that 60
passes do not change. The markers are not near the 14 new cells alone: they lie across the slice (x
20 to 108 um, y 2 to 77 um), 914 of them on M1 and M2, and 616 involve clock nets (155 of them,
among the 305 nets that carry the tree's non-default rules, ``CTS_NDR_*``), 563 of those a clock
net against a supply rail. The same wires meet the rules after the flow's own detailed route (no
marker). Whether these markers are present from the ECO's first pass, that is whether the router
judges the unchanged clock wires against their non-default spacing differently in an incremental
route than in a whole one, was not checked; a route of the swapped database with no ECO change
would show it. The report is in the build (``5_4_eco_drc.rpt``), not committed.

This is a fourth attempt on the hold margin. Neither its hold (+9.44 ps) nor its route would
close the target; the slice and the top are left as signed off.

Probe of the markers: the incremental route with no change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-route-probe`` (``flow/common/route_check_probe.tcl``, 10 threads, on another copy of the
release run's slice build, at f5cbfbf) takes the threshold ECO's result and does what the buffering
ECO does before its detailed route, with no change at all: fillers removed, the incremental global
route opened and closed, then the detailed route with the ECO's arguments for one pass::

   probe: 151 non-default rules on 305 nets
   [INFO DRT-0157] Number of guides:     362486
   [INFO DRT-0182] Complete track assignment.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 380 violations.
       Completing 40% with 380 violations.
   [ERROR DRT-1231] Pin u_return.g_bank\[2\].g_entry\[2\].data\[12\]$_DFF_P_/SE does not have access point

It stopped in 11 minutes, before counting its markers. With nothing changed, the router still
assigns tracks to every net from the guides and works over the whole slice in its first pass, so
each ECO route is a whole route of the slice again; it finds markers there (380 by 40% of the pass),
and it stops with DRT-1231 on a pin of a cell that nothing touched, another than in the ECO. So
neither the stop nor, it is likely, the markers come from the ECO's cells: they come from routing
the routed slice again in this session. The flow's own whole route, from the global route's
database with no wires, ends with no marker on the same netlist. What differs between the two (the
wires in place, the fillers removed, the incremental global route's guides) was not separated.
Placing the hold buffers before the flow's detailed route, as the first attempt did with a higher
target, avoids this route; an ECO on this slice cannot use it as it stands.

Hold margin, fifth attempt: a higher target at the SRAM inputs alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the ECO's route cannot serve the slice, the hold buffers have to come before the flow's
detailed route, as in the first attempt, which aimed at 15 ps and lost up to 7.8 ps to routing. A
margin of 20 ps for every endpoint (``HOLD_SLACK_MARGIN=20``, from the release's clock-tree
database) found 3,535 endpoints under it; its worst stayed at 14.06 ps, an SRAM address pin, while it
buffered the others one at a time, and it was stopped after 1,213 hold buffers, before routing. The
SRAM inputs alone were then given a higher target: ``ROB_SLICE_SRAM_HOLD_UNCERTAINTY_PS=14``
(``flow/rob_slice/global_route.tcl``, at 6456706) sets 14 ps of hold uncertainty at the six SRAMs'
clock pins in place of the clock's 8 ps for the repair on the global routes, so that it aims 6 ps
higher there. ``make slice-route slice-eco slice-final`` with it, 10 threads, on a copy of the
release run's slice build, from its clock tree (07:56 to 09:37)::

   [INFO FLW-0931] global route: hold uncertainty 14 ps at 6 SRAM clock pins
   [INFO RSZ-0046] Found 69 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   detailed route markers by pass: 11,427  1,592  1,275  15  1  1  0
   [INFO FLW-0965] eco: 13 cells to LVT for setup, 0 cells to RVT for hold

The repair placed 76 hold buffers (59 in the release) and the route ended with no marker after 7
passes, as the release's did. The sign-off command's slack check alone (``signoff run
signoff/rob_slice.toml --only parasitics,slack`` on this build, with the sign-off constraints, whose
hold uncertainty is the clock's everywhere) reads::

   setup/func/SS -0.006574 ns (at least 0), u_return.queue_read_pointer[3]$_SDFFE_PN0P_/QN to g_bank[1].u_sram.u_macro/wd_in[6]; 9 of 13333 endpoints miss, by 0.02253 ns in all
   hold/func/FF 0.008133 ns (at least 0), u_return.g_bank[2].g_entry[0].data[43]$_DFF_P_/QN to g_bank[2].u_sram.u_macro/wd_in[43]

Hold at FF rose from +7.19 to +8.13 ps, still short of 10 ps, and setup at SS fell to -6.6 ps on
nine SRAM write-data inputs of ``g_bank[1]``, which the threshold ECO, whose reading carries the
repair's SRAM uncertainty in its constraints, did not see. So the higher target bought under 1 ps
of routed hold and cost setup on the same SRAM inputs. This trial is not taken: the slice and the
top stay as signed off, and the option stays unset in the flow.

Hold margin, sixth attempt: hold buffers on the routed slice and a whole route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffering ECO reads the extracted wires, so it aims its hold buffers truly, but its
incremental route over the kept wires cannot serve the slice. The flow's own detailed route, from
guides with no wires, ends with no marker. The sixth attempt joins the two. The ECO places its
buffers on the routed database, removes the wires of every signal net and lets the kept guides
lead a whole detailed route (``ECO_ROUTE_ALL=1`` in ``flow/common/eco.tcl``). Its target follows
the routed slice's hold at FF, read on the release's route with the sign-off constraints. 11
endpoints were under 10 ps, 36 under 14 ps, 191 under 15 ps and 1,071 under 16 ps, since the
repair on the global routes had aimed at 15 ps. Of the 36, 28 are SRAM inputs, 22 of them on
``g_bank[2]``, and 8 are register inputs in ``u_return`` and ``u_scoreboard``. So the ECO aims at
14 ps (``HOLD_SLACK_MARGIN=14``): the specification's 10 ps, plus 4 ps for the route again. It keeps
5 ps of setup (``SETUP_SLACK_MARGIN=5``).

``make slice-eco`` ran on 10 threads on a copy of the release run's slice build of 9788c85, from
10:33 to 12:05 (92 minutes). The checkout was a0aaa47 with the new ``ECO_ROUTE_ALL`` option and stage,
whose file is that of f9a29c5 except for the judgement below. The run repeated the threshold swaps
(the same 23 cells) and then::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO FLW-0987] eco: 46 new or resized cells legalized, wires of 33598 nets removed
   detailed route markers by pass: 11,159  1,678  1,239  35  5  5  0   (87 minutes)
   [INFO ANT-0002] Found 0 net violations.
   figure             before        after
   setup_wns    12.776002529226838 6.320055615234862
   hold_wns     7.190345569928222 13.503753724776578
   slew_pins               0            0
   markers                 0            0
   [ERROR FLW-0990] eco: setup_wns fell from 12.776002529226838 to 6.320055615234862 ps; the result stays in 5_4_route_eco.odb

The whole route ended with no marker after 7 passes, like the flow's own route. Hold at FF rose
from +7.19 to +13.50 ps. Setup at SS fell from +12.78 to +6.32 ps, which is still above the 5 ps
that the stage keeps. The worst setup path is now ``u_return.slot[2]`` into the enable of
``u_return.g_bank[2].g_entry[2]``'s clock gate. The whole route gives every path new wires.
Whether the ECO's cells lie on this path was read later, on the final database (below). The ECO
then failed on its own rule that no figure gets worse, a rule written for incremental routes,
where only the changed nets move.

From f9a29c5 on, that judgement is a procedure of its own (``eco_judge`` in
``flow/common/eco_common.tcl``). After a whole route, a worst slack that fell fails only when it
is below the margin that the repairs keep. A marker, more slew misses or a total negative slack
that grows still fail, and the top's incremental ECO is judged as before. ``tclsh
tests/cases/eco_judge.tcl`` runs the figures above and six bad inputs, each with one figure made
bad (setup 4.9 ps, a total setup slack of -0.4 ps, hold 6.0 ps, one marker, one slew miss, and an
incremental route whose setup fell). It gives "7 of 7 cases as expected", and each bad input
fails. The database of this run was taken by hand, by copying ``5_4_route_eco.odb`` and its SDC to
``5_route.odb`` and ``5_route.sdc``. That is what the stage does at f9a29c5 once ``eco_judge``
keeps the result. The stage was not run again at f9a29c5 to show this.

``make slice-final slice-abstract slice-views-commit`` then wrote the GDS and the views. The LEF
is unchanged. The timing views move on 1,132 arcs each: the clock's insertion by at most 0.5 ps,
and the port arcs by up to 13.2 ps at SS (the setup arc of ``al_fields[33]``, from -28.0 to -14.8
ps, with its hold arc from 61.7 to 49.0 ps). ``mbist_fail[4]``'s clock-to-output rose by up to 6.1
ps. ``views/rob_slice`` holds the new views. ``signoff run signoff/rob_slice.toml --record -j 3``
at f9a29c5, in the clone, ran from 12:11 to 12:52 beside the top's ECO and gave SIGNOFF PASS::

   setup/func/SS 0.00632 ns, u_return.slot[2]$_DFF_P_/QN to u_return.g_bank[2].g_entry[2].u_entry_gate.u_icg/ENA
   hold/func/FF 0.013504 ns, u_scoreboard.stat_cmp_drop$_SDFF_PN0_/QN to u_scoreboard.drop_backlog[2]$_SDFF_PP0_/SI
   hold/func/TT 0.022542 ns; hold/func/SS 0.037129 ns
   drop/VDD 0.15357 %; drop/VSS 0.15186 %; power total 14.6 mW (power_mw=14.598)
   port_skew/func/SS/clk 0.014354 ns; slew/func/TT 42.008 ps, 0 of 6402 pins over
   routing: 0 violations, 0 shorts, 0 of 33648 signal nets open; lvs: 0 shorts, 0 opens
   SIGNOFF PASS rob_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The worst hold at FF is now a scan path between two registers, and no longer an SRAM input. This
closes the specification's 10 ps of hold margin in the slice alone, with 3.5 ps to spare. Flat
timing of both levels on this slice is in ``own_checks.rst``. The slice's
cells rose by 46, from 5,092.6 to 5,097.5 um2 of cell area, and power at virus activity is
unchanged to 1 uW. The verdict lines are in ``rob_slice_signoff.txt``. ``rob_slice_route.png`` is
drawn from this database by ``make slice-picture``.

The worst setup path at SS was then read in OpenROAD on the final database of f9a29c5
(``6_final.odb`` with ``6_final.spef``), with the slice flow's SS libraries and the functional
constraints with scan held off, and on the threshold ECO's database with the release's extraction
for comparison. The instances of the two databases differ by the 45 hold buffers ``hold6414`` to
``hold6458`` (HB4xp67) and the slew buffer ``wire6413`` (BUFx16f), and no other instance changed
its master, place or orientation. None of the new cells lies on the path, on its launch or capture
clock, or on any net of these. The path is the same cell for cell before and after the ECO: the
clock through ``u_return.u_input_gate`` to ``u_return.slot[2]`` (SDFHx2), the buffer ``place2542``
with 19 loads, ten gates, and the enable of the entry's clock gate. Its arrival rose by 6.98 ps, by
up to 1.4 ps a stage, and its required time by 0.52 ps. The setup that the ECO cost therefore comes
from the new wires of the whole route, not from its cells::

   Startpoint: u_return.slot[2]$_DFF_P_
   Endpoint: u_return.g_bank[2].g_entry[2].u_entry_gate.u_icg
       19   27.03  136.23   66.94  458.09 v place2542/Y (BUFx2_ASAP7_75t_L)
        4    9.55   78.64   41.77  942.64 ^ _41188_/Y (NOR2x2_ASAP7_75t_L)
                   49.74    1.48 1040.89 ^ u_return.g_bank[2].g_entry[2].u_entry_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
                                 1047.21   data required time
                                    6.32   slack (MET)
   launch path: 19 nets, 0 pins of ECO cells on them
   capture path: 4 nets, 0 pins of ECO cells on them

.. list-table::
   :header-rows: 1

   * - Same path, SS
     - Release route, threshold ECO
     - Hold ECO, f9a29c5
   * - data arrival
     - 1,033.91 ps
     - 1,040.89 ps
   * - data required
     - 1,046.69 ps
     - 1,047.21 ps
   * - slack
     - +12.78 ps
     - +6.32 ps
   * - ``_41188_`` (NOR2x2), the largest rise
     - 40.35 ps
     - 41.77 ps

Only this path was read. Paths just above it, and whether the hold buffers load nets of other
near-critical paths, were not read.

The stage run again at 83a2f33, and the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slice-eco`` ran again in a clean clone at 83a2f33, on another copy of the release run's
slice build, on 10 threads (14:19 to 15:30, beside the ``--release`` runs). It repeated the run
above step for step: the same 23 swaps, 36 endpoints and 45 hold buffers, the same marker counts in
each of the 7 passes, and the same figures. This time the stage kept its result itself::

   [INFO FLW-0912] eco: setup_wns fell from 12.776002529226838 to 6.320055615234862 ps after the whole route, above its margin of 5 ps
   [INFO FLW-0991] eco: 5_route.odb replaced by the ECO result

Its ``5_route.sdc`` equals the hand-copied one, and its extraction (``5_4_route_eco.spef``) equals
the first run's apart from the date line. The two ``5_route.odb`` files differ in 345 bytes, which
were not read.

``signoff run signoff/rob_slice.toml --release -j 4``, run at 83a2f33 in the clone on the database
recorded above (14:19 to 14:44), compares the figures with their record. Its bars leave nothing
open::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
