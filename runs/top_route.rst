Top clock tree and global routing
=================================

The top placed on the placed slice's view (commit 194cbaf) went through the clock tree. With
placement parasitics, setup at SS was -3.6 ps (TNS -4.3 ps, two endpoints in the allocation
input) and hold was clean at both corners after 3,039 hold buffers. The top's own registers sat at
423 to 499 ps of clock latency at SS (mean 466 ps).

Global routing did not converge::

   overflow 92,697 -> 14.7k -> 10,575 -> 7,449

The overflow lies in the M7 columns of the north and south pin runs over the slices, with 712
south pins over 109.4 um and 324 north pins over 48.5 um on every second free M7 track. Two
causes were found and fixed on the way. The global router treated M7 as blocked above a block
that obstructs M6 while M7 was its top layer, so M8 was named the top layer at zero capacity,
which raised M7 from 391k to 860k track-cells. Logic buffers had landed in the channels, so the
channels were obstructed below M7.

Reading. The router's tile capacity beside the M7 straps is too small for pins on every second
track. Not yet tried: pins on every third track, which widens the south run to about 165 um and
breaks the middle-half rule of the pin script, or no M7 straps inside the pin bands. The clock
latency spread at the port registers has not been held to the sign-off rule yet. No routed
database or GDS exists.

Second attempt
--------------

The top was placed again (commit 5c00e27) on views that the slice's second run wrote at its
tree stage (``ABSTRACT_STAGE=4_cts``, 320.7 ps of clock latency into the slice at SS). Two
changes went into the pin and routing scripts.

* The first attempt's congestion report showed columns over the slices with capacity 2 where a
  strap touches a 0.57 um routing tile, carrying three pin runs. The pins now sit only in tiles
  clear of the straps, on every fourth free M7 track: 712 south pins over 239.6 um and 324 north
  pins over 110.9 um.
* The slices' obstructions leave a strip of about 0.5 um along the north and south edges, which
  the global router used as a sideways lane for whole pin runs (capacity 12, usage up to 17). The
  lower layers outside the spine are now closed to it.

After the tree, setup at SS was -122 ps on ``u_slice0/test_mode`` alone, a path that every
sign-off mode holds constant, and hold was met after 2,692 hold buffers. Global routing then left
no vertical overflow, but 3,302 units of horizontal overflow in tiles of zero capacity, 2,839 of
2,890 of them within 20 um of the north and south edges::

   violation type: Horizontal congestion
       srcs: net:sr1_data[38] net:sr1_data[31]
       comment: capacity:0 usage:2 overflow:2
       bbox = (126.5400, 226.2900) - (127.1100, 226.8600) on Layer -

The pin runs are still turned sideways in the tiles next to their pins. The router then spent its
extra iterations taking the non-default rule off one clock net after another
(``GRT-0273 Disabled NDR (to reduce congestion)``), and the run was stopped. Not yet known: why a
run leaves the tile of its own pin sideways when the column above it has room. The next step is
to read the router's capacity map in the edge tiles before another run. No detailed route,
GDS or sign-off run of the top exists.

Third attempt
-------------

We read the router's capacity map (``getCapacity`` and ``getUsage`` of the block's gcell grid
after a short global route on the second attempt's tree-stage database) before changing anything.

.. list-table::
   :header-rows: 1

   * - M7 tile, 0.57 um
     - Tracks
     - Counted as used
     - Guides through it
   * - over a north slice, x 57 um, clear of the pin run
     - 9
     - 5
     - 0
   * - over the channel between the slices
     - 9
     - 5
     - 5
   * - in the spine
     - 9
     - 0 or 1
     - 0 or 1

Over a slice the router counts five of the nine M7 tracks of every tile as taken before any net
is routed, so a pin tile with two or three runs is near its limit. The guides show the runs
turning toward the channel and the ends of the runs, where M7 is free, and crossing the band on
M6 in tiles of zero capacity (``sr1_data[38]`` from x 126.8 um to the channel at 136.2 um and
back in the spine). The cause of the held-back tracks is inside the router and was not found.

Two changes were tried in turn.

* Pin landing (``flow/rob_top/pin_landing.tcl``, after the tree). The one cell on each north or
  south pin net is moved into the spine's outer rows under its pin, fixed while the others are
  legalized. 1,036 cells moved, 29 on each edge by more than 1 um (at most 8.9 um, where an
  attribute SRAM lies under the run). Alone it left 2,832 units of overflow after ten
  iterations, against 3,148 after two without it, so the runs were still turned.
* Straight guides (``flow/rob_top/pin_guides.tcl``). The pin nets are made special for global
  routing, which then leaves them out, and are given one M7 column from the pin down to their
  landed cell's tile, a short step inside the spine where the cell stands aside, and the via
  stack. The router's guide file is read back with them.

With both, global routing of the other 27,920 nets ended with no overflow after 11 iterations::

   M7              860284          6216            0.72%             0 /  0 /  0
   Total          2445196        649557           26.56%             0 /  0 /  0

The clock nets' double-spacing rules are taken off before global routing, since under congestion
the router removed them one net at a time and started its iterations again without end. The
incremental repair after global routing is skipped, and slack is mended by the post-route ECO.

Detailed route, GDS and sign-off run
------------------------------------

The third attempt's global route was routed on 12 threads (the router gives the same markers at
any thread count). A first run on 4 threads was ended by the machine's out-of-memory killer while
three routing jobs shared it::

   pass        1        2      3    4 to 64
   markers  16,146   3,858    351   317 to 304
   minutes      18       25     22   under 1 each, mostly

The 304 markers left are 271 M6 shorts and 32 V6 cut-spacing markers beside the north and south
edges, and one M7 short. The routed wire of ``sr3_data[8]`` shows the pattern: it runs down its M7
track from the pin only to y 230.22 um, steps to M6, moves 0.51 um east and returns to M7, and
the M6 step lands on the slice's VDD pin and on the band's M6 obstruction. Most runs go straight
down. What blocks those tracks just below the pins was not found; the M7 straps end at
y 230.27 um (VDD) and 230.90 um (VSS), next to where the runs step aside.

The GDS merge stopped on an empty ``rob_slice`` until the routed slice's GDS was named in
``ADDITIONAL_GDS`` (commit d829113).

``signoff run signoff/rob_top.toml`` then ran every check on this database, with the routed
slice's views. It showed that the top was built on a stale slice abstract: the ``rob_slice``
master in the top's database is 135.27 x 90.18 um, from the views read at the top's synthesis,
while the routed slice is 136.08 x 90.72 um. The floorplan reads the masters from
``1_synth.odb``, and the top was taken from floorplan to route without synthesizing it again on
the new views. The macro check counts 296 differences from the slice's LEF, LVS finds the two
mirrored slices off their places, and every figure of this run is provisional.

.. list-table::
   :header-rows: 1

   * - Check
     - Provisional top
   * - bench, coverage, design, size
     - pass
   * - equivalence, structure, crossings, SDC, constraints, exceptions, gate-level simulation,
       placement, grid, antennas, parasitics, corners
     - pass (shown as FAIL only because their pending rows must go)
   * - slack
     - setup -88.7 ps at SS, 184 endpoints (``u_attr`` read pointer to ``u_blend_xbar``);
       hold -35.2 ps at SS and -30.4 ps at FF on the shader-return inputs
   * - clocks
     - port skew 50.9 ps against 50 ps; clock slew 231 ps at TT on 56 pins of the MBIST tables
   * - electrical
     - 51 slew misses at SS, worst 0.4995 ns on an output buffer; one capacitance miss
   * - routing
     - 304 router markers
   * - macros, LVS
     - fail on the stale slice master
   * - DRC
     - 1,072 markers in 14 rules beyond a stock block, most of them along y 90.2 to 90.6 um,
       where the routed slice's GDS reaches 0.54 um past the stale master into the spine
   * - power, IR
     - not run: the locked ``[power]`` table names the slices' SRAMs, which are not macros of
       the top's layout, and the command stops on it

The top was synthesized and placed again on the routed slice's views (``make top-synth``
through ``top-route``), which gives a die of 282.15 x 233.55 um. Its global route ended with no
overflow.


Top on the routed slice's views
-------------------------------

That global route (flow at commit d829113) was routed on 12 threads, finished, streamed to GDS
and taken through a whole ``signoff run`` (command 1.6d)::

   pass        1       2      3     4    5 to 20   21 to 64
   markers  16,043   3,524  3,217   592  460 to 411  408 to 394
   minutes      23      23      8     4   1 to 2 each

With the right slice master, macros, DRC (no class beyond a stock block, on the deck's 140
sampled windows) and most of LVS now pass. The router leaves the same pattern as before. Of the
394 markers, 365 lie within 3.5 um of the north edge: M6 shorts where a north pin run steps one
or two M7 tracks sideways at y 229.6 to 230.8 um, on M6 that belongs to the slice below. The
routed ``sr0_data[0]`` shows it::

   NEW M7 ( 86032 230800 ) ( * 233236 0 )      pin track, from the pin down to y 230.80
   NEW M6 ( 85968 230800 ) ( 86032 * )          one track west, over the slice
   NEW M7 ( 85968 140560 ) ( * 230800 )         down to the pin cell in the spine

The pin cell's input sits 64 nm west of the pin's track. The run takes the cell's track for its
whole length and makes up the difference next to the pin, where only M7 is free. Of the 324 north
pin nets, 132 have markers. Alignment alone does not decide it: 4 of 23 nets whose cell pin lies
within 27 nm of the pin's centre have markers too, against 70 of 108 between 27 and 200 nm and 45
of 193 beyond. At the south edge the router reports 23 markers and sign-off's run of its checker
39 V6 cut-spacing markers, all at y 0.4 um under the south pins.

.. list-table::
   :header-rows: 1

   * - Check
     - Top on the routed slice (d829113 flow)
   * - bench, coverage (98.9% lines, 95.3% branches), mutants (93.3%, 95.0% in control), design,
       size, structure, equivalence, RTL, crossings, SDC, constraints, exceptions, gate-level
       simulation, placement, grid, parasitics, corners, goals
     - pass
   * - macros, DRC
     - pass; their pending rows are removed
   * - routing
     - 394 router markers: 351 M6 shorts, 39 V6 cut spacing, 4 others; 108 shorts in the trace
   * - LVS
     - 2 shorts, VDD and VSS to pin nets through the M6 steps
   * - slack
     - setup -136.8 ps at SS in func and mbist (158 endpoints, an INVx1 on 31 fF from a
       ``u_attr`` waiting flag to a ``u_blend_xbar`` head clock-gate enable); hold -44.9 ps at SS
       and -39.7 ps at FF on the shader-return inputs; shift setup +698 ps
   * - clocks
     - port skew 51.4 ps against 50 ps (9 of 1,566 port registers); clock slew 196.7 ps at TT on
       5 MBIST march pins
   * - electrical
     - 25 slew misses at SS, worst 0.5008 ns; 5 scan ports meet logic with no buffer
   * - power, IR
     - stop on the locked macro power table (tool: row)

Setup and slew misses are on nets that the tree-stage repair sized with placement parasitics.
The top skips the incremental repair after global routing, since it would route the pin runs
again without their guides, so nothing repaired them afterwards. The hold misses are input paths
of one buffer from a shader-return pin to its ``u_return_xbar`` register: the input budget refers
to a register whose clock arrives earlier than the capturing register's (0.566 against 0.691 ns
for ``sr2_data[31]`` at SS).

Stand-in IR drop. ``make top-final-ir`` runs the grid-only analysis on this routed top, with the
same 130 mW current map spread over the placed cells by area, and writes voltage tables for the
clock-cell check::

   VDD worst drop 10.52 mV (1.50% of 0.7 V) at u_slice2/VDD M1 68.0400 46.0830
   VSS worst drop 10.56 mV (1.51% of 0.7 V) at u_slice1/VSS M1 214.1040 187.0830
   ir_clock_buffers rob_top (estimated current map): PASS worst drop at a clock cell 0.512% of 0.7 V, limit 1.3%

The solver leaves an offset with no current as well, so the drop is the difference of a loaded
and an idle solution. The current map is the estimate, not the workload's.


Pin cells under their pin tracks
--------------------------------

``flow/rob_top/pin_landing.tcl`` now places each pin cell so that its own pin, not its middle,
stands under the pin's M7 track, and a row further from the spine's edge costs as much as 50 nm
of sideways shift. In the same top (from the tree stage on, work folder ``rob_top_h``, 8
threads) 1,025 of the 1,036 pin cells land within 27 nm of their pin's centre, against 23 of the
324 north ones before::

   pass        1       2      3     4    5 to 20    21 to 64
   markers  15,606   3,486  2,850   508  400 to 346  350 to 324

Global routing again ended with no overflow (12 iterations). The route leaves 324 markers
against 394: 305 within 3.5 um of the north edge, 16 at the south edge and 3 elsewhere. The
stepping runs are now mostly aligned ones (80 of the 94 north nets with markers), and every
one of them steps exactly one track east beside its pin, then runs down to the spine on that
track::

   NEW M7 ( 91408 230800 ) ( * 233236 0 )      sr0_data[12], pin track
   NEW M6 ( 91408 230800 ) ( 91472 * )          one track east, over the slice
   NEW M7 ( 91472 140624 ) ( * 230800 )         down to the pin cell

So the cell's offset was only part of the cause. Why the long run takes the track east of an
aligned pin cell was not found.

This top was finished, streamed and taken through a whole ``signoff run`` as well (verdict
SIGNOFF OPEN, 21 checks passed, every failure under a pending row). Against the top before it:

.. list-table::
   :header-rows: 1

   * - Check
     - d829113 flow
     - pin cells under their tracks (8f785c2)
   * - routing
     - 394 markers: 351 M6 shorts, 39 V6
     - 324 markers: 241 M6 shorts, 82 V6, 1 M7
   * - LVS
     - 2 shorts
     - 2 shorts
   * - setup at SS
     - -136.8 ps, 158 endpoints
     - -136.9 ps, 75 endpoints (``u_attr`` read pointer to ``u_blend_xbar`` output data)
   * - hold
     - -44.9 ps at SS, -39.7 ps at FF
     - -26.9 ps at SS (shader-return inputs), -29.4 ps at FF (MBIST writes into the attribute
       SRAMs)
   * - port skew
     - 51.4 ps, 9 port registers over
     - passes
   * - clock slew at TT
     - 196.7 ps on 5 MBIST march pins
     - 284.4 ps on 6 MBIST march pins
   * - slew at SS
     - 25 pins, worst 0.5008 ns
     - 89 pins, worst 0.5103 ns
   * - macros, DRC, function, equivalence, crossings, grid, coverage, mutants
     - pass
     - pass

The south V6 markers doubled while the north shorts fell by a third. Both tops share their
placement and tree and differ only in where the pin cells stand, so the changes in slack and slew
come from that and from the routes. Neither
top got any repair after the tree.


Post-route ECO on the top
-------------------------

``make top-eco`` runs ``flow/common/eco.tcl`` on the routed top with the top's own global-route
settings (``flow/rob_top/eco_global_route.tcl``), which hold the north and south pin nets and
their cells as routed. It was tried on a copy of the signed-off top (work folder ``rob_top_e``,
6 threads). The repair, with the parasitics extracted from the routed database, went as
follows::

   [INFO RSZ-0034] Found 39 slew violations.
   [INFO RSZ-0038] Inserted 28 buffers in 38 nets.
   [INFO RSZ-0094] Found 81 endpoints with setup violations.
   final | ... | -131.804 | ... | 5 | u_slice0/test_mode
   [INFO RSZ-0046] Found 844 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 602 hold buffers.

Setup was repaired on every endpoint but the five behind ``test_mode``, which the flow leaves
free and every sign-off mode holds constant. The incremental detailed route then stopped
twice::

   [ERROR DRT-1231] Pin u_return_xbar.g_port\[1\].g_entry\[0\].stored\[74\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_return_xbar.g_slice\[3\].output_data\[46\]$_DFF_P_/SE does not have access point

Both pins belong to cells that the ECO did not change. After the first stop the stage was
changed to remove the wires of every net on a cell within 1 um of a new or moved cell (8,147
nets instead of 769), and the router then stopped on another pin. The next step is to remove
the wires of the nets that the router names and run it again, or to route every signal net
again on the existing guides. Its own check still requires a database without router markers,
so on today's routes it can write its result but not replace ``5_route.odb``. No ECO result was
written, so the top's
figures above are from the routed database without it.


Pin tracks closed for the router
--------------------------------

The top was built again (flow at commit 5161baa, work folder ``rob_top``, 8 threads) on views of
the routed slice with the SRAM gap, written before its threshold ECO. Two changes went in.

* ``flow/rob_top/detail_route_layers.tcl`` closes every M7 track of the north and south pin bands
  that carries no pin and lies clear of the straps, from the spine to the die's edge, for the
  detailed router only (3,735 obstructions, removed by ``pin_tracks_release.tcl`` after the
  route). A run can then keep only its own pin's track.
* The top's own scan chains are stitched after the flow buffers its ports, so the stitch script
  now gives all eight chain ports a BUFx2 at the pin (``SCAN_PORT_BUFFER``).

After the tree, setup at SS was -134.3 ps on ``u_slice0/test_mode`` alone (free in the flow,
constant in every sign-off mode) and hold was met after 2,395 hold buffers. Global routing ended
with no overflow. The detailed router gave::

   pass        1       2      3     4    5    6    7
   markers  18,080   3,148   2,643  236   81   67   67

against 324 markers after 64 passes before. Of the 67 markers after pass 5, 8 lie at the north
edge (305 before), 30 at the south edge, 26 at the west edge and 3 elsewhere. The west ones were
not among the earlier top's final markers: allocation pins (``al*_data``) on M4 and M6 meet the spine's first M5 VDD strap, whose via
stacks stand 0.44 to 0.55 um from the edge, and its M6 straps, which begin at x 0.47 um::

   Short srcs: net:al0_data[10] net:VDD bbox = (0.4400, 102.8640) - (0.5440, 102.8820) on Layer M4
   Metal Spacing srcs: net:al3_data[25] net:VDD bbox = (0.4720, 130.3360) - (0.6190, 130.3530) on Layer M6

The south ones gather where a south pin's run meets the slice's outline at y 0.48 to 0.52 um
(``cp2_data[6]`` beside ``u_slice3`` and VSS). The eighth pass, one of the router's passes with larger
search windows, had reached 30% after about 85 minutes on a machine shared with the slice's runs
and was stopped to leave time for the records. So this top has no finished route, GDS or
sign-off run, and the figures of the earlier top stand in the README. The
west pins need the spine's first M5 straps moved away from the edge, or the pins kept off the
strap rows, in the next run.


Closing route on the final slice
--------------------------------

The top was built again on the slice signed off at commit 24238fe, from synthesis on 12 threads
(``make top-synth`` through ``top-cts``, then global and detailed routing). These changes went in,
each aimed at a class of the earlier misses:

* A pin-access margin of three rows (0.81 um) between the slices and the die's north and south
  edges, so that the pins and the first steps of their runs stand clear of the slices' edge
  shapes. The die is 282.15 x 235.17 um (66,353 um2 against the 66,500 um2 goal).
* The spine's first M5 straps stand 2.7 um in from the west edge and 3.7 um in from the east
  edge, and a side pin that would sit on or within 0.1 um of an M6 strap pair goes on M4.
* Each attribute table's clock pin takes a register leaf of its own, nearest the pin. Two tables
  whose pins face each other had shared one leaf, which gave 284 ps of clock slew at the MBIST
  march registers on that leaf.
* Setup is repaired with ``scan_en`` and ``test_mode`` held low, as in the functional and MBIST
  modes, and hold with ``scan_en`` free, after the tree and again on the global routes with the
  pin nets held (``flow/rob_top/repair.tcl``, ``global_route_repair.tcl``). The free
  ``test_mode`` had given setup paths of -134 ps that no mode has.
* The tree's double-spacing rule stays on its trunk (the clock nets that span more than 100 um).
  Kept on every clock net, global routing took it off the gated-clock nets one at a time
  (``GRT-0273``) and restarted its iterations without end.
* ``tdo`` has 5 ns of output delay and the scan ports half the shift period in shift mode, as
  the specification derives them.

After the tree, setup at SS was +0.1 ps after 2,408 hold buffers. Global routing kept the trunk
rule and ended with no overflow after 10 extra iterations. Its repair then read setup -29.2 ps
(seven ``u_alloc_in`` credit counters) and hold +11.3 ps with 6 more hold buffers::

   Total          2486635        633574           25.48%             0 /  0 /  0
   worst slack max -29.2
   worst slack min 11.3

The first detailed route (flow at 24238fe) stopped falling at about 120 markers::

   pass        1       2      3     4    5    6 to 10   23
   markers  21,294   3,649  2,866  290  144   121 to 119  113

All 28 of its south markers lay within 0.4 um of an M7 strap pair. The pin placer took the grid's
M7 offset as the west edge of a pair, but pdngen centres the pair's first strap on it, so the
runs beside each pair's west side stood 32 nm from its VSS strap and met the V6 arrays under it::

   pin bo0_data[101] 53504-53536          VSS M7 53568-54112

With the offset read as the strap's centre (commit 9a25909), the second route cleared the south
band entirely, and its markers stopped at 93, all in the north band at y 231.0 to 231.6 um::

   pass        1       2      3     4    5    6 to 10
   markers  16,177   3,434  2,653  199  106   96 to 93

There the slice's topmost M6 supply pins lie (87.31 to 87.98 um inside the slice), and the
markers are M6 steps of north runs onto them, the runs' own pins being a pin pitch away. Global
routing's M6 obstruction covered the margin too, so a run had nowhere else to step.

With M6 opened in the two margins for the detailed router only (``detail_route_layers.tcl``,
commit a881073) and the route ended after eight passes, the third route gave::

   pass        1       2      3     4    5   6   7   8
   markers  16,096   3,352  2,571  116   23  13  13   7

The seven left are M7 shorts between neighbouring north pin nets inside the margin, at y 234.4 to
234.8 um, just under the pins (``sr0_data[73]`` and ``sr0_data[74]`` at x 111.9 um, for one).
They were not worked on further in this session.

The threshold ECO (``make top-eco``) on the extracted route then took setup at SS from -62.4 ps
to +1.7 ps by 72 cells to LVT, and 9 slew misses by 9 drivers to LVT, with hold unchanged::

   [INFO FLW-0965] eco: 72 cells to LVT for setup, 0 cells to RVT for hold
   slew_pins              38           26
   setup_wns          -62.36         1.68
   hold_wns            -1.25        -1.25

The ECO times hold with both scan pins free. On the global routes the repair read hold +11.3 ps
with ``test_mode`` held low and -8.1 ps with it free, so the ECO's -1.25 ps is most likely a path
through ``test_mode``, which every mode holds; that path was not read. Sign-off reads hold met. Its first two tries on this route failed
their own check, since the setup swaps took hold from
-1.25 to -3.37 ps: registers swapped to LVT shortened the scan paths from them, which that session
times for hold only with ``scan_en`` free. Registers now keep their threshold, and a swap that
takes a cell's hold slack below zero is undone.

The routed top was streamed to GDS (``make top-final``) and taken through a whole ``signoff run
signoff/rob_top.toml`` (12 cores, 42 minutes). Its verdict lines are in ``rob_top_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Top at a881073, ECO at addec52
   * - bench, coverage (99.2% lines, 95.5% branches), mutants (100%, 100% in control), design,
       size, structure, equivalence, RTL, crossings, SDC, constraints, exceptions, gate-level
       simulation, placement, grid, macros, parasitics, corners, DRC, goals, levels
     - pass (levels failed in the whole run only because its pending row had been removed from
       the file during the run; run alone it passes)
   * - power, IR drop
     - pass; 83.0 mW at virus power, 0.826% on VSS against 2.0% (``ir_rob_top.rst``)
   * - slack
     - setup -15.1 ps at SS in func and mbist, 11 of 12,287 endpoints, all shader-return inputs
       into ``u_return_xbar``; hold met in every mode at SS, TT and FF (+11.3 ps at FF)
   * - clocks
     - skew and port skew (46.2 ps) pass; clock slew 94.5 ps at TT on 23 of 5,701 pins against
       60 ps, worst at ``u_mbist_seq.fail_q[8]``
   * - electrical
     - 26 slew misses at SS, worst 0.405 ns at ``u_return_xbar`` stored-data registers of port 0
   * - routing, LVS
     - the 7 router markers, and 7 shorts between the same pairs of north pin nets

Against the top of flow 8f785c2, setup went from -136.9 to -15.1 ps, hold from -29.4 ps to met,
slew misses from 89 to 26, the tables' clock slew from 284.4 to 94.5 ps, router markers from 324
to 7 and LVS shorts from 2 (to the supplies) to 7 (between pin nets), and power and IR drop now
have sign-off figures. What is left was not worked on further in this session: the seven north
shorts (a route with more passes or the runs' last steps kept on their own tracks), the shader
inputs' setup (their input buffers drive long nets to ``u_return_xbar``, the same nets as the worst
slew misses) and the clock slew at the MBIST sequencer's fail register.

Fourth route: pin cells in order, repair in rounds, timing views without a driving cell
--------------------------------------------------------------------------------------

Reading the seven north shorts of a881073 showed two runs crossing under their pins: the
legalizer after the repair on global routes had moved one pin cell level with its neighbour's
(``sr0_data[17]`` and ``[18]`` both at x 92.9 um), and each run then climbed on the other's track
and swapped on M6 just under the pins. The other misses came from three causes found in the ECO
and the timing views:

- The ECO read the constraints before the parasitics, so that the port budgets referred to a
  register picked with every wire at zero, 17 ps earlier at SS than sign-off's pick. It saw the
  shader-return inputs at +1.7 ps where sign-off read -15.1 ps.
- The slice's timing views kept the constraints' driving cell on every input, the clock's too,
  since ``set_drive 0`` does not undo ``set_driving_cell``. That added about 25 ps of clock
  insertion inside the slice to every arc (fast view: 121.5 ps with it, 108.2 ps without).
- The hold buffers of the repair on global routes were placed before they had routes; routed,
  some of their nets went round the spine (530 ps of slew, 17 pins).

Changes (commits c3d4c08 to f800f76): the ECO reads the parasitics first and judges slew at FF as
well; the views are written with the driving cell left out (the slice's ECO, final and views were
built again, ``slice_signoff.rst``); each attribute table's clock pin has a buffer of its own; the
pin cells are landed in their pins' order and held through the repair's legalizations, and global
routing stops if the order is broken (it failed on the a881073 global route with 27 cells); the
repair on global routes runs in rounds, each ending with its new cells routed, until no slew miss
is left. The top was built again from the clock tree on the new slice views (8 threads, then 12
for the detailed route)::

   [INFO FLW-0967] repair: round 1 starts with 34 slew misses and setup -98.8 ps
   [INFO FLW-0967] repair: round 2 starts with 24 slew misses and setup -94.1 ps
   [INFO FLW-0967] repair: round 3 starts with 0 slew misses and setup 1.9 ps

   pass        1       2      3     4    5
   markers  16,490   3,550  2,599  111    0      (32 minutes on 12 threads)

   [INFO FLW-0965] eco: 158 cells to LVT for setup, 0 cells to RVT for hold
   slew_pins               0            0
   setup_wns          -48.38         0.24
   hold_wns            -7.41        -7.41

The route is clean after five passes. The ECO's hold figure is with both scan pins free, a
stricter view than any mode's; sign-off reads hold met. ``signoff run signoff/rob_top.toml -j
12`` (19 minutes, checks at f800f76, verdict lines in ``rob_top_signoff.txt``) then gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Top at f800f76
   * - routing, LVS
     - pass: no router marker, no short, no open (pending rows had nothing left to judge)
   * - slack
     - pass: setup +0.89 ps at SS (``sr1_data[52]`` into ``u_return_xbar``), hold +8.1 ps at FF
       (``u_regs.core_address[10]`` into an attribute table's write enable), every mode
   * - electrical
     - pass: no slew miss at any corner (worst 0.310 ns at SS), no load miss
   * - clocks
     - open: clock slew 68.6 ps at TT on the 14 registers of one leaf of a blend port's gated
       clock (``u_blend_xbar.out_data[631]``), against 60 ps; skew and port skew (48.5 ps at SS
       against 50) pass
   * - power, IR drop
     - pass: 82.93 mW at virus power; 0.817% on VDD, 0.829% on VSS against 2.0%
   * - every other check
     - pass; DRC, goals (die 66,353 um2), levels, coverage (99.2%, 95.5%), mutants (100%, 100%)

The leaf's buffer stands 26 um west of its 14 registers, and its 87 um of wire, 30 um of it on
M3, gives the slew. The own scripts were not run on this database.

Fifth route: clock leaves among their sinks, clock gates in the threshold ECO
----------------------------------------------------------------------------

The leaf of the fourth route that missed the clock slew limit had its buffer 26 um from its
registers. After the tree (commit 767191b), each leaf buffer more than 10 um from the middle of
its sinks' clock pins is moved there before the repair, 52 of them, the farthest 35 um away. The
top was built again from the clock tree (8 threads, then 12 for the detailed route)::

   [INFO FLW-0968] clock: 52 leaf buffers moved among their sinks, the farthest from 35.1 um
   [INFO FLW-0967] repair: round 1 starts with 52 slew misses and setup -119.7 ps
   [INFO FLW-0967] repair: round 2 starts with 0 slew misses and setup -48.2 ps
   [INFO FLW-0967] repair: round 3 starts with 0 slew misses and setup 1.7 ps

   pass        1       2      3     4    5   6
   markers  16,624   3,248  2,818  157    2   0      (32 minutes on 12 threads)

The threshold ECO of 767191b took setup at SS from -102.6 ps to -16.1 ps (628 cells), and sign-off
then read -14.9 ps on three shader-return valid inputs into the clock gates of
``u_return_xbar``'s entries, with every cell on those paths already fast but the gates, whose
enable setup time is 74.5 ps; clock slew passed at every pin. The ECO now lets a clock gate at the
end of a failing path take the faster threshold (commit 5f2809b)::

   [INFO FLW-0965] eco: 663 cells to LVT for setup, 0 cells to RVT for hold
   slew_pins               0            0
   setup_wns         -102.55         0.06
   hold_wns             0.55         0.58

On the slice the same rule swaps again the clock gate that the ECO of 24238fe had swapped, so the
final slice is that of 24238fe, cell for cell, and its views are unchanged (``slice_signoff.rst``).

``signoff run signoff/rob_top.toml --record -j 12`` on this top (checks at d5c33f3; its verdict
lines stood in ``rob_top_signoff.txt`` up to commit 1ca3f7e, and the sixth route's replace them)
gives **SIGNOFF PASS rob_top: 29 passed**. A whole run before it
failed only ``levels``: it had started while the slice's own run of the final slice was still
going, and read no verdict for the slice's GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - Top of 767191b with the ECO of 5f2809b
   * - slack
     - setup +1.26 ps at SS (``sr1_data[49]`` into ``u_return_xbar``), hold +2.79 ps at FF
       (``u_regs.core_data[21]`` into an attribute table's write data), every mode
   * - clocks
     - skew and port skew (44.8 ps at SS) pass; clock slew 53.6 ps at TT, no pin over 60 ps
   * - electrical
     - no slew or load miss at any corner (worst 0.312 ns at SS)
   * - routing, LVS, DRC
     - no router marker, short or open; DRC passes
   * - power, IR drop
     - 83.00 mW at virus power; 0.817% on VDD, 0.846% on VSS against 2.0%
   * - every other check
     - pass; goals (die 66,353 um2), levels, coverage (99.2%, 95.5%), mutants (100%, 100%)

Sixth route: the slices' ports under the cells' slew limit, the views derated for hold
-------------------------------------------------------------------------------------

Flat timing of the fifth route showed two gaps at the slices' ports (``slice_interface.rst``): the
top's wires into the slices ran up to 677 ps of slew, which the views do not limit, and the views'
clock-to-output tables lie above the slices' earliest arrival. The top's constraints now hold every
pin to the cells' 320 ps and derate the views early by 0.82 (commit 967c8ea). The top was built
again from synthesis (flow of c0437fd, 12 threads); the repair at placement buffered 95 nets for
slew (439 buffers), the tree stage placed 1,176 hold buffers.

The repair on the global routes of 967c8ea stopped after its three rounds with setup -167.8 ps
(slew up to 588 ps on nets of the third round's hold buffers) and was not routed. With up to five
rounds (c0437fd)::

   [INFO FLW-0967] repair: round 1 starts with 107 slew misses and setup -55.0 ps
   [INFO FLW-0967] repair: round 2 starts with 19 slew misses and setup -239.4 ps
   [INFO FLW-0967] repair: round 3 starts with 14 slew misses and setup -150.2 ps
   [INFO FLW-0967] repair: round 4 starts with 17 slew misses and setup -167.8 ps
   [INFO FLW-0967] repair: round 5 starts with 1 slew misses and setup 0.8 ps

The last hold repair left -25.0 ps (RSZ-0064) on shader-return inputs into ``u_return_xbar``,
which the repair could not buffer further without setup. The route was started anyway, since
setup and slew were met, and the hold did not come back after routing::

   pass        1       2      3     4    5   6   7   8
   markers  18,205   3,689  2,843  151    2   1   1   0      (36 minutes on 12 threads)

The threshold ECO took setup at SS from -144.5 to -17.6 ps (847 cells to LVT). What it left were
two shader-return inputs, ``sr2_data[51]`` and ``sr2_data[16]`` into
``u_return_xbar.g_port[2].g_entry[1]``, each behind three hold buffers from the repair on the global
routes, with 111 ps of hold slack at FF: the port budgets' reference register came 50 ps later
after routing than where that repair had found it. Sign-off also read 63.4 ps of clock slew at TT
(limit 60) on three ``u_regs.core_data`` clock pins of one gated leaf. The ECO stage now ends with
the repair on an incremental route, from the swapped database, with no hold margin, and with a
stronger driver for every register clock pin over 60 ps at SS (commit ed5dcd6)::

   [INFO FLW-0909] eco: clkbuf_2_0__f_u_regs.capture_clock BUFx12_ASAP7_75t_L -> BUFx24_ASAP7_75t_L for the clock slew at u_regs.core_data[6]$_DFF_P_/CLK
   [INFO FLW-0987] eco: 9 new or resized cells legalized, wires of 202 nets removed
   figure             before        after
   setup_wns    -17.42028750439644 0.5823119787426985
   hold_wns     10.981410269476283 11.00930462308145
   slew_pins               0            0
   markers                 0            0

A first run of this ECO with the flow's 15 ps hold margin placed 162 hold buffers and removed the
wires of 2,749 nets; it was stopped during its detailed route.

``signoff run signoff/rob_top.toml --record`` on this top (checks at 65c1acf, verdict lines in
``rob_top_signoff.txt``) gives **SIGNOFF PASS rob_top: 29 passed**. Two runs before it, on the
same database before its last ECO and on the final one, failed: the first on setup (-17.3 ps at
``sr2_data[51]``) and clock slew (63.4 ps), the second on ``crossings``, since a scan input with a
false path counts as asynchronous; the scan inputs into the slices are now listed as crossings in
the functional and MBIST modes.

.. list-table::
   :header-rows: 1

   * - Check
     - Top of c0437fd with the ECO stage of ed5dcd6
   * - slack
     - setup +0.58 ps at SS (``u_return_xbar.entry_valid[6]`` into
       ``u_return_xbar.g_slice[0].output_data[68]``), hold +11.03 ps at FF
       (``u_attr.g_view[2].head_data[80]`` into an entry's stored fragment), every mode
   * - clocks
     - port skew 44.2 ps at SS; clock slew 52.9 ps at TT, no pin over 60 ps
   * - electrical
     - no slew or load miss at any corner under the 320 ps limit on every pin (worst 0.283 ns at
       SS, ``al2_ready``)
   * - routing, LVS, DRC
     - no router marker, short or open; DRC passes
   * - power, IR drop
     - 83.12 mW at virus power; 0.817% on VDD, 0.827% on VSS against 2.0%
   * - every other check
     - pass; goals (die 66,353 um2), levels, crossings, exceptions; 29,142 cells placed

The ECO stage repeats. In a copy of the build, with ``5_route.odb`` set back to the fresh route,
the three steps of ``make top-eco`` as committed (extraction, threshold swaps, repair on the
incremental route, 12 threads) gave the same figures (847 swaps, 9 cells, 202 nets, setup +0.58 ps
and hold +11.01 ps as the ECO reads them) and a ``5_route.odb`` whose DEF equals that of the
signed-off one, the date line aside (30 minutes, run from the checkout at fba47a2).

On the slice with the setup target (9788c85)
--------------------------------------------

The slice's threshold ECO now leaves 5 ps of setup (``slice_signoff.rst``), and its timing views
moved by under 0.1 ps. The top was built again on them from synthesis in a build of its own
(``make top-synth top-floorplan top-place top-cts`` and the global route, 12 threads on 4 cores,
at low priority beside other runs): the synthesized netlist and the placement and tree databases
equal those of c0437fd byte for byte, the global route's log is the same but for run times
(repair rounds from setup -55.0 ps and 107 slew misses to +0.8 ps), and its DEF and guides equal
the signed-off route's (written from both databases and compared with ``cmp``). From the signed-off
detailed route, the threshold ECO on the new views swapped the same 847 cells (setup -144.45 to
-17.63 ps, hold +10.98 ps as the ECO reads them) into a ``5_4_route_vt.odb`` equal byte for byte
to the signed-off one. The repair on the incremental route was not run in this build; the release
run rebuilds the whole top from a clean checkout (``release.rst``).

ECO with a 5 ps setup target (7789a80)
--------------------------------------

Flat timing read the top's worst path, ``u_return_xbar.entry_valid[6]`` into
``u_return_xbar.g_slice[0].output_data[68]``, at -0.1 ps, 0.7 ps worse than the top's own +0.58 ps
(``own_checks.rst``): flat, the leaf buffer that clocks the capture also drives ``u_slice0``'s
``clk`` pin and sees the slice's own clock net. Both ECOs of the top now aim at 5 ps of setup at SS
(``ROB_TOP_ECO_SETUP_PS`` in ``flow/rob_top.mk``): the threshold swaps take it as their setup
target, and the repair on the incremental route as its setup margin. An earlier trial had given the
target to the threshold swaps alone, which leave the ECO at -17.6 ps on paths whose cells are all
LVT already; it is the repair that takes those paths to the target.

``make top-eco top-final`` at 7789a80, 12 threads, ran in a clean clone on a copy of the release
run's build of 9788c85, from its routed top (30 minutes for the ECO)::

   [INFO FLW-0966] eco: setup target 5 ps at SS, hold guard 0 ps at FF
   [INFO FLW-0965] eco: 917 cells to LVT for setup, 0 cells to RVT for hold
   setup_wns         -144.45       -17.63
   hold_wns            10.98        10.95
   repair_timing -setup_margin 5 -hold_margin 0 -repair_tns 100 -setup -verbose
       final |       0 |       3 |        0 |      0 |     0 |    -0.0% |    5.220 |     -959.8 |        0.0 |      0 | u_slice0/scan_in[2]
   [INFO FLW-0987] eco: 9 new or resized cells legalized, wires of 202 nets removed
   figure             before        after
   setup_wns    -17.42028750439644 6.139200283800762
   hold_wns     10.948630934543246 10.997203192064681
   slew_pins               0            0
   markers                 0            0

The threshold swaps took 70 cells more to LVT than with no target (917 against 847). After them the
repair's three resizes leave every path at 5.2 ps by its estimate, where with no target they left
the path into ``output_data[68]`` at 2.1 ps; which of the 70 cells lie on that path was not read.
The incremental route had the same size as before (9 cells, 202 nets) and the same markers in each
of its 8 passes as the release's (2,342, 253, 142, 25, 5, 4, 4, 0).

``signoff run signoff/rob_top.toml --record -j 11`` on this top, in the same clone at 7789a80,
gives **SIGNOFF PASS rob_top: 28 passed** (verdict lines in ``rob_top_signoff.txt``; ``lock`` is
N/A in a clone, which has no locked limits beside it). The slice's run at the same commit, on the
release's slice database, gives SIGNOFF PASS with the figures of its record. ``signoff run
signoff/rob_top.toml --release -j 5`` on the same top, started in the clone at 0a09fd9 (52 minutes,
beside other runs), whose bars leave nothing open and compare the figures with that record, ends::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rob_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - ECO with no setup target (release, 9788c85)
     - ECO with a 5 ps setup target (7789a80)
   * - setup at SS, every mode
     - +0.58 ps, ``entry_valid[6]`` into ``output_data[68]``
     - +6.86 ps, ``sr2_data[52]`` into ``g_port[2].g_entry[1].stored[52]``
   * - hold at FF
     - +11.03 ps
     - +11.00 ps, ``u_attr.g_view[2].head_data[80]`` into an entry's stored fragment
   * - threshold swaps to LVT
     - 847
     - 917
   * - incremental route
     - 9 cells, 202 nets, 8 passes to no marker
     - the same
   * - power at virus power
     - 83.12 mW
     - 83.12 mW
   * - IR drop, VDD and VSS
     - 0.817%, 0.827%
     - 0.817%, 0.827%
   * - port skew at SS, clock slew at TT
     - 44.2 ps, 52.9 ps
     - 44.4 ps, 52.9 ps
   * - slew at SS, worst pin
     - 0.283 ns, ``al2_ready``
     - 0.283 ns, ``al2_ready``

The slice's ``--release`` run, on the release's slice database in the same clone at 6456706 (25
minutes on 5 cores), also passes::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

On the slice with the hold ECO (f9a29c5)
----------------------------------------

The slice's hold ECO routes the whole slice again (``slice_signoff.rst``, sixth attempt), so its
timing views move. The clock's insertion moves by at most 0.5 ps. The port arcs move by up to 13.2
ps at SS, the largest the setup arc of ``al_fields[33]``, and ``mbist_fail[4]``'s clock-to-output
rose by up to 6.1 ps. The LEF is unchanged. The top was not built again from synthesis on these
views. Its stages up to the route are those of release 1.0. ``make top-eco top-final``, on 12
threads in the clone at f9a29c5, reran both ECOs and the GDS on the new views from the release
run's routed top (12:11 to 12:51, beside the slice's sign-off run on 3 cores)::

   [INFO FLW-0965] eco: 917 cells to LVT for setup, 0 cells to RVT for hold
   setup_wns         -144.43       -17.62
   hold_wns            10.98        10.94
       0* | ... |  -17.407 | ... | u_return_xbar.g_port\[2\].g_entry\[1\].stored\[51\]$_DFF_P_/D
    final | ... |    5.744 | ... | u_slice0/scan_in[2]
   [INFO FLW-0987] eco: 9 new or resized cells legalized, wires of 202 nets removed
   detailed route markers by pass: 2,342  253  142  25  5  4  4  0
   figure             before        after
   setup_wns    -17.40652073883608 6.428968494385784
   hold_wns     10.94371819763965 10.99231821073681
   markers                 0            0

The swaps took the same 917 cells, and the incremental route had the same size and the same marker
counts in each pass as before. ``signoff run signoff/rob_top.toml --record -j 11`` at f9a29c5, in
the clone, took 26 minutes and gave **SIGNOFF PASS rob_top: 28 passed**, ``levels`` included, on
the new slice's report (``rob_top_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - on the release's slice (7789a80)
     - on the slice with the hold ECO (f9a29c5)
   * - setup at SS, every mode
     - +6.86 ps, ``sr2_data[52]`` into ``g_port[2].g_entry[1].stored[52]``
     - +6.88 ps, the same path
   * - hold at FF
     - +11.00 ps, ``u_attr.g_view[2].head_data[80]`` into an entry's stored fragment
     - +10.99 ps, the same path
   * - power at virus power
     - 83.12 mW
     - 83.12 mW
   * - IR drop, VDD and VSS
     - 0.817%, 0.827%
     - 0.817%, 0.827%
   * - port skew at SS, clock slew at TT
     - 44.4 ps, 52.9 ps
     - 44.4 ps, 52.9 ps
   * - slew at SS, worst pin
     - 0.283 ns, ``al2_ready``
     - 0.283 ns, ``al2_ready``

``make signoff`` from a clean clone builds the top from synthesis on the new views. That run has
not been made at f9a29c5, so these figures come from the release's top route with the ECOs run
again, not from a route made on the new views.

``signoff run signoff/rob_top.toml --release -j 4`` on this top, at 83a2f33 in the same clone after
the slice's ``--release`` run (14:44 to 15:27), also passes with its record::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rob_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
