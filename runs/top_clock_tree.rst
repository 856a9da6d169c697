The flat clock tree
===================

The specification sets the flat clock tree, both levels read together, to at most 50 ps of skew
and 450 ps of insertion at SS in the functional mode. The signed-off top reads 157.7 ps and 590.1
ps (``own_checks.rst``): the slices' registers are clocked 398 to 480 ps after the clock pin and
the top's own 466 to 555 ps. Each slice alone passes (45.6 ps, 283.9 ps).

Three changes to the tree have been tried. The first, writing the slices' views without the
constraints' driving cell (c3d4c08), took the flat skew from 189.7 to 157.7 ps and the insertion
from 654.5 to 590.1 ps. The other two were tried on the tree builder's options at the tree stage.
Each run started from the same placed top (the flow of 967c8ea up to placement) and was measured
by the own script ``clock_tree`` with the slices' final netlist and parasitics and the top's
parasitics estimated from placement, at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Delay buffers
     - Top's registers (ps)
     - Slices' registers (ps)
     - Flat skew (ps)
     - Flat insertion (ps)
   * - as the flow builds it
     - 64 on clk
     - 467.2 to 531.3
     - 407.6 to 469.0
     - 123.7
     - 567.3
   * - ``-delay_buffer_derate 0.5``
     - 64 on clk
     - 467.2 to 531.3
     - 407.6 to 469.0
     - 123.7
     - 567.3
   * - ``-delay_buffer_derate 0.0``
     - 64 on clk
     - 467.2 to 531.3
     - 407.6 to 469.0
     - 123.7
     - 567.3
   * - ``-no_insertion_delay``
     - none
     - 262.3 to 413.2
     - 465.7 to 510.7
     - 263.9
     - 561.8

The delay buffers that put the top's registers late are not governed by
``-delay_buffer_derate``: both values gave the same tree. The builder places them in its latency
balancing (``Balancing latency for clock clk``, CTS-0033 and CTS-0036), which takes the slices'
insertion from their views (``min_clock_tree_path`` 182.6 ps and ``max_clock_tree_path`` 260.2 ps
on the rising edge at SS); how it weighs the two was not read in its source. Without the views'
insertion (``-no_insertion_delay``) it places no delay buffer, and the top's registers come 50 to
250 ps before the slices'.

None of the three reaches the targets, so the item stays open (``signoff/pending``). Not tried:
building the top's tree to the slices' measured insertion rather than the views' (its own trunk,
or removing delay buffers by the measured offset after the tree), and a strong buffer at the
``clk`` port. The port is on the west edge and, on the signed-off top, the root buffer 94 um from it, so the constraints'
driving cell (BUFx2) drives 19 fF and takes 63 ps at SS before the root. The top's own registers
also spread by 64 to 89 ps, more than the 50 ps target alone.

The four runs' summaries were kept under the build folder only; the figures above are copied from
them.

Fourth attempt: a trunk of our own
----------------------------------

The three attempts above changed the builder's options. The fourth changes the structure of the
top's clock (c70a5d6, with 0027375). ``clock_trunk.tcl`` runs before the tree is built and drives
the ``clk`` port through placed buffers: a port buffer (BUFx16f) at the west edge, a repeater and a
root midway between the four slices' ``clk`` pins at (144.9, 117.6) um. The root drives two taps
(BUFx12), one level with each pair of pins, and each tap drives a north and a south pin 26 um
away, so the four pins see equal wires and loads. Every trunk net keeps the tree's
double-spacing rule through global routing. Beside the root, the repeater also drives the feed
from which the builder grows the top's own tree. The feed is one stage earlier than the slices'
taps, since the top's tree is the deeper of the two. The builder now takes the nets that the
script names (the feed, the gated clocks below it, ``rp_clk`` and ``tck``).

``clock_balance.tcl`` then sets the top's own registers against the slices'. A slice's registers
are clocked 196.4 to 242.2 ps after its pin when a tap drives it (219.8 to 265.7 ps alone, behind
its constraints' driving cell), so the flat skew can be no less than the slice's own 45.8 ps. The
script places the top's registers inside that window. It adds BUFx2 delay buffers in rounds, in
front of each early clock gate and the root of the ungated tree, then of each early leaf, until the
group reaches the window or one more buffer would carry its latest register past it. The builder
put no latency buffer below the feed, so none was removed. On the placed top of this rebuild it
added 100 delay buffers, 100 in front of clock gates and the ungated tree and none at the leaves.

Both trees were judged at the tree stage on the same placed top (the flow of 1a830a8 up to
placement, built on the slice views of f9a29c5). The flat figures are from the own script
``clock_tree`` at SS in the functional mode, with the slices' final netlist and parasitics and the
top's parasitics estimated from placement. Pin arrivals are the mean of early and late arrival at
SS, timing is the flow's own report after its repair.

.. list-table::
   :header-rows: 1

   * - At the tree stage
     - Builder's tree (1a830a8)
     - Own trunk (0027375)
   * - Flat skew, insertion (ps)
     - 136.1, 585.1
     - 46.2, 443.9
   * - The four ``clk`` pins (ps)
     - 220.0, 232.2, 221.2, 234.0
     - 172.5, 172.1, 172.5, 172.1
   * - Slices' registers (ps)
     - 412.9 to 473.0
     - 368.7 to 414.9
   * - Top's own registers (ps)
     - 479.1 to 549.0 (69.8)
     - 371.3 to 411.2 (39.9)
   * - Delay buffers on ``clk``
     - 64, the builder's
     - 100, the script's
   * - Hold buffers after the tree
     - 2,351
     - 1,574
   * - Setup at SS, hold at FF after the tree
     - +1.2, +15.0
     - +1.6, +15.0
   * - Global route: overflow; setup and hold after its repair
     - none; -8.4, +14.2
     - none; +0.8, +8.3

The slices' registers keep their own 45.8 ps and the four pins agree within 0.4 ps. The top's
registers spread 39.9 ps and sit 2.6 ps inside the slices' window at its early end and 3.7 ps at
its late end, so the flat skew is the slices' own plus the pins' 0.4 ps. The insertion is the
slices', 443.9 ps, at a slice's MBIST address register. ``rp_clk`` keeps its spread of 124.3 to
141.1 ps. A first version of the balancing removed every latency buffer of the builder and with
them the three that balance ``rp_clk``, whose registers then spread 50 ps; it was stopped before
routing.

Other trunk shapes were tried on the placed tree by swapping cells and moving connections, with
the flow's estimated parasitics. Larger root or port buffers made the pins later (their inputs
load the stage before), BUFx16f taps made them 6.4 ps earlier, a second root for the east half
3.5 ps earlier. Feeding the top's tree from the port over a wire of its own made the top no earlier,
since that wire costs as much as the repeater's stage. None improved both margins, so the trunk
stayed as built. These trials were not kept.

After routing
~~~~~~~~~~~~~

The margins at the tree stage did not survive routing. On the routed top, before its ECOs, with
the parasitics that the ECO stage extracts (``5_4_route_pre_eco.spef``), the same script read::

   all registers of clk (31164): FAIL skew 86.4 ps (limit 50), latency 376.3 to 462.7 ps, insertion 496.2 ps
   own registers of clk (5556): FAIL skew 68.1 ps (limit 50), latency 394.6 to 462.7 ps
   u_slice0 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 382.5 to 428.3 ps, insertion 458.4 ps
   u_slice1 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 376.3 to 422.1 ps, insertion 451.8 ps

The routed wires are slower than the estimate on the long clock nets. The repeater's stage of the
trunk (72 um) takes 51 ps against about 40 estimated, so the pins arrive 8 to 14 ps later and the
west pair 6 ps after the east pair. Inside the top's tree, single stages on long nets grew by up
to 28 ps (``clkbuf_0`` of ``u_blend_xbar.g_port[2].tail_clock`` into its next buffer, 66 ps
against 39), so the top's registers spread 68.1 ps and its latest register, not a slice's, sets
the insertion. The balancing works on the placement's estimate and cannot see this. Closing the
target needs the balancing repeated on the routed top, with the late branches of the top's tree
sped up, since the slice's own 45.8 ps leaves 4.2 ps for the pins' mismatch and the top's spread
together, and the slices' insertion alone (451.8 to 458.4 ps) is already over 450 ps once the
trunk is routed. That was not tried.

On the final top, after its ECOs (de0d011), ``make own-checks`` with sign-off's parasitics reads
88.0 ps of skew and 498.5 ps of insertion (``own_checks.rst``): the slices' registers at 376.8 to
429.0 ps, the top's own at 395.4 to 464.8 ps (69.4 ps), and the latest register of the top,
``u_blend_xbar.tail_data[353]``, sets the insertion. Against the builder's tree on the release's
top (148.0 and 604.3 ps) both figures fell, by 60.0 and 105.8 ps, and the four pins now agree
within 6.4 ps (west pair against east pair) where they were some 50 ps apart. The target stays
open after four attempts, with this figure as the best.

.. list-table::
   :header-rows: 1

   * - Flat clock tree at SS, ``func``
     - Builder's tree, release's top (f9a29c5)
     - Own trunk, rebuilt top (de0d011)
   * - Skew, insertion (ps)
     - 148.0, 604.3
     - 88.0, 498.5
   * - Slices' registers (ps)
     - 420.5 to 517.0
     - 376.8 to 429.0
   * - Top's own registers (ps)
     - 491.1 to 568.7 (77.6)
     - 395.4 to 464.8 (69.4)

The top rebuilt on the RTL of be0fc77 (``top_route.rst``, signed off at ecebc76) has the same trunk
and balancing. The balancing placed 162 delay buffers, and at the tree stage the top's registers
sat at 371.4 to 397.6 ps against the slices' window of 371.4 to 410.5 ps on placement parasitics.
After routing, with sign-off parasitics (own script ``clock_tree``):

.. list-table::
   :header-rows: 1

   * - Flat clock tree at SS, ``func``
     - Own trunk, rebuilt top (de0d011)
     - Own trunk, top on the mended RTL (ecebc76)
   * - Skew, insertion (ps)
     - 88.0, 498.5
     - 82.4, 485.8
   * - Slices' registers (ps)
     - 376.8 to 429.0
     - 370.9 to 422.9
   * - Top's own registers (ps)
     - 395.4 to 464.8 (69.4)
     - 384.2 to 453.3 (69.1)

The spread of the top's own registers after routing is the same as before, so the gap to the
targets has the same cause. A post-route balancing of the top's tree was not tried.
