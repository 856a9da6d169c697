BATUQUE-ROB integration notes
=============================

BATUQUE-ROB sits in each render output partition between the rasterizer, the shaders' return path
and the four blend units. We deliver it as one hard block, ``rob_top``, which measures 282.15 x
233.55 um as built at 8f785c2. It holds four copies of the hardened slice ``rob_slice``
(136.08 x 90.72 um) around a central spine. ``u_slice0`` and ``u_slice1`` stand R0 in the north row,
and ``u_slice2`` and ``u_slice3`` are mirrored about x (MX) in the south row, so every slice's
port edge faces the spine. The ports and registers are specified in BATUQUE-ROB interface, whose
sections Normal operation and Resets also hold the rules that the rasterizer, shaders and blend
units keep. The inside of the block is specified in BATUQUE-ROB specification.

The slice is signed off (SIGNOFF PASS on the database built at commit 87d5e63). The top is not
signed off, and its figures below come from the top built on the earlier slice (flow at 8f785c2)
unless a row names another run. The run records are kept in Runs.

Pins
----

We read every pin of the placed top (flow at commit 5161baa, ``3_place.odb``) with OpenROAD and
took each BTerm's edge and layer. The design has 1,334 signal pins, and each lies on the edge that
the specification's pin plan gives it.

.. list-table::
   :header-rows: 1

   * - Interface and prefix
     - Pins
     - Edge
     - Layer
     - Pitch
   * - shader returns, ``sr0`` to ``sr3``
     - 324
     - north
     - M7
     - 0.256 um (every fourth M7 track), stepping over the M7 straps
   * - blend outputs, ``bo0`` to ``bo3``
     - 672
     - south
     - M7
     - 0.256 um, stepping over the M7 straps
   * - completions, ``cp0`` to ``cp3``
     - 40
     - south
     - M7
     - 0.256 um, each group after its blend unit's ``boN``
   * - allocation ``al0`` to ``al3``, with ``clk`` and ``rst_n``
     - 170
     - west
     - M4 and M6, alternating
     - 0.192 um on average (0.180 and 0.204 um on the tracks)
   * - register port, ``rp_``
     - 81
     - east
     - M4 and M6, alternating
     - 0.192 um on average
   * - TAP and test, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 47
     - east
     - M4 and M6, alternating
     - 0.192 um on average

The north run spans 110.85 um and the south run 239.62 um, both centred on x 141.07 um, over the
channel between the slices. The west pins span y 100.57 to 133.01 um and the east pins y 104.60
to 128.98 um, inside the spine. ``clk`` (M6) and ``rst_n`` (M4) stand in the middle of the
allocation lanes. Each slice carries its 283 pins on M5 along its port edge, at 0.192 um over
54.1 um, and its supply pins on M6 (routed slice, 87d5e63).

Top signals use M2 to M7 and cross the slices on M7 only. M8 and M9 over the block carry only its
power grid, so no chip signal may route across the block.

Port timing
-----------

Every budget below counts from the mean clock arrival at the block's port registers, with hold
checked against no external delay. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and every output
drives 10 fF. These are the budgets that sign-off holds the top to in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, in and out
   * - ``srN_*``
     - ``clk``
     - 500 ps
   * - ``alN_*``
     - ``clk``
     - 450 ps
   * - ``boN_*``, ``cpN_*``
     - ``clk``
     - 400 ps
   * - ``rp_*``
     - ``rp_clk``
     - 2.0 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - inputs 10 to 12 ns after the rise, ``tdo`` 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 18), ``rp_clk`` (chain 19)
     - 5.0 ns, half the period, in ``shift``; 40% of the period in ``func`` and ``mbist``,
       400 ps (``clk``) and 1.6 ns (``rp_clk``)
   * - ``rst_n``, ``rp_rst_n``, ``trst_n``
     - none
     - at most 1.0 ns from the pin to the first flop, no hold check

The shader returns come from the far side of the die and the blend units abut the south edge. The
tester changes ``tms`` and ``tdi`` at the falling edge of ``tck`` behind 2 ns of cable and probe,
and takes 5 ns of the half period before the next rise to sample ``tdo``. ``scan_en`` and
``test_mode`` are constant in each mode and change only with the clocks stopped.

Inside the hierarchy, every slice port is registered on both sides and takes 400 ps outside the
slice, in and out, in every mode. The derivation of both sets is in BATUQUE-ROB specification,
Port budgets. In the resolved SDC of the hand-off each budget names the register clock pin that
stands for the mean arrival (``-reference_pin``), so the chip's timing sees which register a
budget counts from.

The timing models are Liberty views of the slice and of the top at SS, TT and FF, each written in
its own session, since with several corners loaded every view would get the slow clock-to-output.
They have no driving cell on the inputs and no source latency, because a driving cell would add
its delay to every arc, the clock pin's too, and hide hold at the level above. The slice's views
come from ``make slice-abstract`` and the top's from ``make handoff``. The platform's SRAM views
are typical only. They stand for every corner with twice the cells' derate, so any slack through
an SRAM is an estimate.

Clocks and resets
-----------------

``clk`` enters at the west edge and runs at 1 GHz. ``rp_clk`` (250 MHz) and ``tck`` (50 MHz)
enter at the east edge. The three clocks are asynchronous to each other, and the block holds its
own synchronizers. It has no clock mux or divider, so the chip selects the tester's clocks for
scan shift, in which ``clk`` and ``rp_clk`` run at 100 MHz. Modes, periods and uncertainties are
those of BATUQUE-ROB specification, Clocks, modes and resets.

The top's tree drives each slice's ``clk`` pin early by the slice's own insertion delay (240 ps
at SS in the slice sign-off, 87d5e63), so that the top's and the slices' registers see the clock
together.

The resets are ``rst_n`` (``clk``), ``rp_rst_n`` (``rp_clk``) and ``trst_n`` (``tck``). Their
minimum lengths are those of BATUQUE-ROB interface, Resets, and are derived in BATUQUE-ROB
specification, Resets. The chip applies them as follows:

#. At power-up, apply each of the three once before any use.
#. Keep ``clk`` and ``rp_clk`` running while ``rst_n`` and ``rp_rst_n`` are low. Both are
   synchronized and act as synchronous resets, since ASAP7 scan flops have no asynchronous reset.
#. Drive ``trst_n`` low no later than ``rst_n`` falls, and release it with ``tms`` high. The MBIST
   run level is then a known 0 when ``rst_n`` ends, and a later rise can start a run.
   ``trst_n`` acts on the TAP flops directly, without ``tck``.
#. Apply ``rp_rst_n`` in any order. An access already taken by the core side completes, and the
   register side takes no new request until the core side is idle.
#. After an MBIST run, or a ``trst_n`` during one, the core stays in reset until the next
   ``rst_n``, which the neighbours see as an ordinary core reset.

Supply and bumps
----------------

The block has one supply, VDD with VSS, at 0.7 V typical and 0.63 V at SS. Bumps sit on a 48 um
grid centred on the die, VDD and VSS interleaved, with 16 um pads. On the die of the top that
makes six columns and five rows, 15 bumps a rail. Each pad feeds the M9 straps of its own
net under it (three straps a pad), and the sign-off IR run places a source every 2 um along them.
The grid is:

- M8 and M9 straps 1.6 um wide, 1.0 um apart, one VDD and one VSS strap every 5.2 um
- M7 straps 0.544 um wide at an 8.64 um pitch over the whole die, which drop the supply onto the
  slices' M6 supply pins
- M5 and M6 straps and M1 and M2 rails in the spine and channels, as in the slice

The mesh was sized from a grid-only IR run at the floorplan. The limits are the specification's
(BATUQUE-ROB specification, Power and IR): 3% per rail at 1.25 times the virus power, which is
shared at virus power as 2.0% for the top and 0.4% for the slice, and at clock cells 1.3% for the
top and 0.3% for the slice. The IR and power reports name the testbench's workload run as their
activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run, commit
   * - slice power, workload at TT
     - reported
     - 11.06 mW, of which 7.07 mW in the SRAMs
     - slice sign-off, 87d5e63
   * - slice static IR drop, and at clock cells
     - 0.4%, 0.3%
     - 0.148%, 0.132%
     - slice sign-off, 87d5e63; own script ``ir_clock_buffers``, c7b42bd
   * - top grid-only drop at the floorplan
     - 2.0%
     - 1.51% VDD, 1.49% VSS (estimated current map)
     - ``make top-grid-ir``, 314fd2d
   * - top static IR drop, and at clock cells, stand-in run on the routed top
     - 2.0%, 1.3%
     - 1.51% (estimated 130 mW current map), 0.512%
     - ``make top-final-ir``, d829113 and 8f785c2; own script ``ir_clock_buffers``, 8f785c2
   * - top power and IR from the command
     - 2.0% (IR)
     - not yet in
     - ``signoff run`` at the top, settings of ec95108

The command could not give the top a power or IR figure, since its locked macro power table named
the SRAMs inside the slices. Since commit ec95108 the table names only the top's attribute tables,
and the command at the top runs power and IR over the workload's steady window (4291 to 6303 ns),
in which every view issues each cycle and every SRAM is at its full access rate. Its figures are
not yet in. The SRAM Liberty views that the flow uses are run-time copies without internal power,
so each macro counts at the specification's figure. The chip's power analysis should count the
SRAMs the same way.

Scan
----

The block has full scan in 20 chains, each on one clock. The chip sets ``test_mode`` and
``scan_en`` to 1 with the clocks stopped, shifts at 100 MHz, and takes ``scan_en`` low for
capture with ``test_mode`` still high, which keeps every SRAM's chip enable low. The chain
lengths below are read from the flow's ``scan_chains.txt`` of each level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Length
   * - 4V + K, K = 0 to 3
     - slice V's chain K
     - ``clk``
     - 1,607, 1,594, 1,604 and 1,597 (slice, 87d5e63)
   * - 16 to 18
     - the top's own ``clk`` flops
     - ``clk``
     - 1,867, 1,855 and 1,834 (placed top, 5161baa)
   * - 19
     - the top's ``rp_clk`` flops
     - ``rp_clk``
     - 85 (placed top, 5161baa)

The slices' chains pass through the top as plain wires. A load takes as many shift cycles as the
longest chain, 1,867 (chain 16), or 18.67 us at 100 MHz. The TAP flops and the MBIST sequencer's
``tck``-side flops are on no chain. On the final netlists of the top at 8f785c2 a pattern flushed
through every one of the 20 chains (own script ``scan_shift``). After reset, ``scan_out`` bits 0
to 15, 17 and 19 stay unknown until a shift, since those chains end on flops without a reset (own
script ``reset_x``, 8f785c2), so the chip must not read ``scan_out`` outside scan test.

MBIST through the TAP
---------------------

MBIST runs March C- on all 28 SRAMs at the ``clk`` rate, all in parallel. The TAP has a 4-bit
instruction register that captures 0b0001 and is shifted least significant bit first. Its
instructions, from ``rob_tap``, are:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1B07E54B, selected after Test-Logic-Reset
   * - ``MBIST_CTRL``
     - 0b0010
     - 1 bit, the run level, set at Update-DR
   * - ``MBIST_STATUS``
     - 0b0011
     - 29 bits captured at Capture-DR, bit 0 done and bits 28:1 the fail vector
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit

Starting from Run-Test/Idle, an instruction scan takes 10 ``tck`` cycles and a data scan of n bits
takes n + 5. The testbenches run a test this way:

#. Apply the resets as above, so that the sequencer has seen the run level at 0.
#. Shift ``MBIST_CTRL``, then shift a 1 into its data register. The level rises at the falling
   ``tck`` edge in Update-DR. The core is held in reset, every ready output goes low and
   ``STATUS`` bit 4 is set.
#. Shift ``MBIST_STATUS``. Either wait out the bound of BATUQUE-ROB interface, TAP and MBIST, or
   poll with one-bit data scans, whose single bit is done, as the gate-level MBIST script does.
#. Once done is 1, read the 29-bit register. ``tdo`` gives done first, then fail[0] to fail[27].
   The fail vector stays stable until the run level falls.
#. Set ``MBIST_CTRL`` to 0, which clears done and the fail vector, then apply ``rst_n`` and load
   the attribute tables again, since the March leaves every SRAM overwritten.

From the RTL, done is set in the ``clk`` domain at the 2,568th ``clk`` edge, counting the first
edge that samples the raised level as edge 1. That count is two synchronizer stages and the start
register (3), the slice's run register (1), March C- on the 256-word field macros at
10 x 256 = 2,560 accesses, the last read's check and the engine's done (2), the slice's done
register (1) and the sequencer's done register (1). The attribute tables' engines start one edge
earlier and are done two edges before the slices' done outputs, and the 128-word color banks take
half as long. Done then crosses to ``tck`` through two flops. An Icarus simulation of the RTL at
commit ec95108, with the gate-level script's TAP sequence and probes on the sequencer, showed done
at the sequencer on edge 2,568 and at the TAP on edge 2,610.

.. list-table::
   :header-rows: 1

   * - Fail bits
     - SRAMs
   * - 6V to 6V + 3, V = 0 to 3
     - color banks 0 to 3 of ``u_sliceV`` (fakeram7_128x64)
   * - 6V + 4 and 6V + 5
     - field macros 0 and 1 of ``u_sliceV`` (fakeram7_256x34)
   * - 24 + V
     - attribute table of view V in ``u_attr`` (fakeram_256x64)

Fail bit 13, for instance, is color bank 1 of ``u_slice2``, the SRAM in which the gate-level MBIST
script plants its stuck bit. On the final netlists at 8f785c2 a clean run reported no fail bit
and the planted fault set bit 13 alone (own script ``mbist_gatesim``).

Registers
---------

The register map, with every address, access type, reset value and field, is complete in
BATUQUE-ROB interface, Register port, together with the four-phase handshake and the access
latencies. Software that loads the attribute tables keeps the rules under Normal operation
(Attributes) in the same document, and one agent writes the tables, since the low-word staging
register is shared by all views.

Hand-off views
--------------

``make handoff``, which ``make signoff`` runs last, builds the views from the final databases of
both levels into ``build/handoff``:

- the top GDS, with the four slice copies merged in and two of them mirrored (MX), and the slice
  GDS
- the LEF abstracts of ``rob_slice`` and ``rob_top``
- the Liberty timing models of ``rob_slice`` and ``rob_top`` at SS, TT and FF, one corner a
  session and without a driving cell
- the final Verilog netlists of both levels, with the scan flops and the clock tree
- SPEF of both levels at each corner, from the sign-off extraction
- one resolved SDC per level and mode (``func``, ``shift``, ``mbist``), written from the final
  database with its parasitics, in which each port budget names its reference pin, so the files
  need no sign-off procedures
- a manifest with a summary of each GDS, the checkout's commit and a SHA-256 of every file

Top slack at the slice ports and flat timing
--------------------------------------------

The top's sign-off times each slice through its Liberty model, which condenses the slice's clock
tree and port registers into arcs at its ``clk`` pin. The flat run (own script ``flat_timing``)
reads both final netlists, with each slice copy's SPEF, under the top's constraints of each mode at
SS and FF. It sees the slice's real tree and port registers, and it resolves each port budget's
reference pin over the whole hierarchy. The closure's flat runs on the final databases will fill
the last column. The figures that exist now come from the top built on the earlier slice (flow at
8f785c2), so they predate the final databases of both levels.

.. list-table::
   :header-rows: 1

   * - Check at SS unless noted
     - Top sign-off, slice as model (8f785c2)
     - Flat, top flow 8f785c2
     - Final databases
   * - setup, ``func`` and ``mbist``
     - -136.9 ps
     - -137.8 ps
     - not yet run
   * - hold
     - -26.9 ps, shader-return inputs
     - -109.9 ps (``func``, ``mbist``), -60.1 ps (``shift``)
     - not yet run
   * - hold at FF
     - -29.4 ps, MBIST writes into the attribute SRAMs
     - -65.8 ps (``func``, ``mbist``)
     - not yet run

Setup agrees within 0.9 ps. The flat hold figures are distorted. In the flat run the
shader-return input budget names a register inside a slice, whose clock arrives about 200 ps
before the capturing ``u_return_xbar`` register's, so those input paths lose that much hold. The
top's own hold misses on the same inputs have the same cause at a smaller offset (0.566 against
0.691 ns for ``sr2_data[31]`` at SS). The flat clock tree has 213.5 ps of skew and 724.1 ps of
insertion at SS in ``func`` (own script ``clock_tree``, 8f785c2), worst at the unbuffered clocks
of the MBIST March tables, while the slice alone gives 44.6 ps and 283.2 ps.

Open items
----------

The top is not signed off. Its power and IR, flat timing and flat clock tree are open as above,
and every miss stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run, commit
   * - top on the signed-off slice
     - the figures here are from the top built on the earlier slice (c7b42bd); the top at
       5161baa stands on the gap slice's views from before its threshold ECO
     - top flow 8f785c2; 5161baa
   * - top detailed route, LVS
     - 324 router markers, at north pin runs that step one M7 track sideways and V6 spacing under
       the south pins, and 2 LVS shorts (VDD and VSS to pin nets) through those steps; at
       5161baa, with the pin bands' spare tracks closed, 67 markers after seven passes, 26 of
       them at west pins beside the spine's first M5 and M6 straps, and no finished route
     - 8f785c2; 5161baa
   * - top slack, slew and clock slew
     - slack as above, with no repair after the tree, since the post-route ECO stops on
       DRT-1231; 89 pins over 0.32 ns at SS, worst 0.5103 ns; clock slew 284.4 ps at TT on 6
       MBIST March pins against 60 ps
     - 8f785c2
   * - slice utilization
     - 59.42% after routing against the 54% to 58% band
     - own script ``outline``, d829113
   * - four-state reset
     - 18 ``scan_out`` bits unknown after reset; every control output known
     - own script ``reset_x``, 8f785c2
