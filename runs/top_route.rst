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
overflow, and its detailed route had not finished when this record was written.
