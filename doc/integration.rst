BATUQUE-ROB integration notes
=============================

BATUQUE-ROB sits in each render output partition between the rasterizer, the shaders' return path
and the four blend units. We deliver it as one hard block, ``rob_top``, which measures 282.15 x
235.17 um (66,353 um2) as built at commit ecebc76. It holds four copies of the hardened slice
``rob_slice`` (136.08 x 90.72 um) around a central spine. ``u_slice0`` and ``u_slice1`` stand R0 in
the north row, and ``u_slice2`` and ``u_slice3`` are mirrored about x (MX) in the south row, so
every slice's port edge faces the spine. A pin-access margin of three rows (0.81 um) lies between
each row of slices and the die's north or south edge, so that the pins and the first steps of
their runs stand clear of the slices' edge shapes. The ports and registers are specified in
BATUQUE-ROB interface, whose sections Normal operation and Resets also hold the rules that the
rasterizer, shaders and blend units keep. The inside of the block is specified in BATUQUE-ROB
specification.

Both levels pass the sign-off command at commit ecebc76. The slice passes on the database routed
at commit 24238fe, with its threshold ECO and its hold ECO of f9a29c5, which routed the whole slice
again. The top was built from synthesis on the RTL of be0fc77 and the slice's final views, with a
clock trunk of its own, and its ECOs and GDS are those of ecebc76. Release 1.0 is commit 9788c85
(Runs, Release 1.0). The design is not signed off, since one target that only the project's own
scripts measure stays open (Open items). The figures below come from the databases of ecebc76 and
their sign-off runs unless a row names another run. The run records are kept in Runs.

Pins
----

We read every pin of the routed top (flow at commit a881073, ``6_final.odb``; the floorplan and
pins of c0437fd are the same) with OpenROAD and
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
     - M4 (98) and M6 (72)
     - 0.192 um on average (0.140 and 0.244 um alternating, 0.192 um between M4 pins)
   * - register port, ``rp_``
     - 81
     - east
     - M4 (45) and M6 (36)
     - 0.192 um on average
   * - TAP and test, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 47
     - east
     - M4 (28) and M6 (19)
     - 0.192 um on average

The side pins alternate between M4 and M6, except that a pin which would sit on or within 0.1 um
of one of the spine's M6 strap pairs goes on M4, which is why M4 holds more of them. The north run
spans 110.62 um centred on x 141.07 um, over the channel between the slices, and the south run
239.14 um centred on x 140.82 um. The west pins span y 101.33 to 133.86 um and the east pins
y 105.36 to 129.82 um, inside the spine. ``clk`` (M6) and ``rst_n`` (M4) stand in the middle of
the allocation lanes. Each slice carries its 283 pins on M5 along its port edge, at 0.192 um over
54.1 um, and its supply pins on M6 (routed slice, 24238fe).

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

Views written this way have no slew limit at their inputs, take their setup and hold there with
no slew at the pin, and give each clock-to-output arc one table, which lies above the earliest
arrival. For the slice the last was measured (own script ``view_arcs``): up to 12.7% at SS and
11.7% at FF, which the top covers with an early derate of 0.82 on the slices' views and a 320 ps
slew limit on every pin. The top's own views were not measured the same way; the chip should hold
the top's input pins to 320 ps and derate its views early by at least as much.

Clocks and resets
-----------------

``clk`` enters at the west edge and runs at 1 GHz. ``rp_clk`` (250 MHz) and ``tck`` (50 MHz)
enter at the east edge. The three clocks are asynchronous to each other, and the block holds its
own synchronizers. It has no clock mux or divider, so the chip selects the tester's clocks for
scan shift, in which ``clk`` and ``rp_clk`` run at 100 MHz. Modes, periods and uncertainties are
those of BATUQUE-ROB specification, Clocks, modes and resets.

The ``clk`` port drives a trunk of placed buffers to a root midway between the four slices'
``clk`` pins. The arrival times at the slices' and the top's registers are given in Top slack at
the slice ports and flat timing.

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
#. Write the attribute tables after the resets. Until ``rp_rst_n`` has acted, the register
   side's power-up state can pass the core side one access, which may write a table word.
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

The mesh was sized from a grid-only IR run at the floorplan on an estimated current map (1.51% on
VDD and 1.49% on VSS, ``make top-grid-ir`` at 314fd2d). ``make top-final-ir`` repeats that run on
the routed top as a sizing aid only. Neither is a sign-off figure. The limits are the
specification's (BATUQUE-ROB specification, Power and IR): 3% per rail at 1.25 times the virus
power, which is shared at virus power as 2.0% for the top and 0.4% for the slice, and at clock
cells 1.3% for the top and 0.3% for the slice. The IR and power reports name the testbench's
workload run as their activity.

Power and IR drop come from the command at each level over the ``workload`` run's steady window,
4291 to 6303 ns, in which every view issues each cycle and every SRAM is at its
full access rate. Power is taken in mode ``func`` at TT, and the top counts each slice copy at the
14.6 mW of the slice's own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run, commit
   * - slice power at virus power
     - reported
     - 14.60 mW, of which 7.20 mW in the SRAMs, 2.21 mW in the clock network and 5.20 mW in
       logic
     - slice sign-off, ecebc76 (route of 24238fe, ECOs of f9a29c5)
   * - slice static IR drop, and at clock cells
     - 0.4%, 0.3%
     - 0.154% on VDD (0.152% on VSS), 0.154% at ``clkbuf_leaf_17_clk_regs``
     - slice sign-off, ecebc76; own script ``ir_clock_buffers`` on it
   * - top power at virus power
     - reported
     - 82.72 mW (groups in Runs, IR drop of rob_top at virus power)
     - top sign-off, ecebc76
   * - top static IR drop, and at clock cells
     - 2.0%, 1.3%
     - 0.825% on VSS (0.817% on VDD); 0.813% at the clock buffer of an attribute table,
       ``u_attr_g_view_0__u_table_u_macro_clkbuf``
     - top sign-off, ecebc76; own script ``ir_clock_buffers`` on it

Neither level has a bin that the reports' strap rule takes as a hot spot, so no strap or via was
added to the sized grid. The maps and hot spots are in Runs, IR drop of rob_slice at virus power
and IR drop of rob_top at virus power. The SRAM Liberty views that the flow uses are run-time
copies without internal power, so each macro counts at the specification's figure, and the power
and drop figures are estimates. The chip's power analysis should count the SRAMs the same way.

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
     - 1,607, 1,594, 1,604 and 1,597 (slice, 24238fe)
   * - 16 to 18
     - the top's own ``clk`` flops
     - ``clk``
     - 1,871, 1,836 and 1,849 (top, ecebc76)
   * - 19
     - the top's ``rp_clk`` flops
     - ``rp_clk``
     - 85 (top, ecebc76)

The slices' chains pass through the top as plain wires. A load takes as many shift cycles as the
longest chain, 1,871 (chain 16), or 18.71 us at 100 MHz. The TAP flops and the MBIST sequencer's
``tck``-side flops are on no chain. On the final netlists of ecebc76 a pattern flushed through all
4 slice chains and all 20 top chains (own script
``scan_shift``). After reset, ``scan_out`` bits 0 to 15, 17 and 19 stay unknown until a shift,
since those chains end on flops without a reset. ``reset_x`` reports these bits and does not judge
them, because ``scan_out`` is a test output defined only while shifting, and it finds the RTL and
the final netlists otherwise clean (ecebc76). The chip must not read ``scan_out`` outside scan
test.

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
#. Set ``MBIST_CTRL`` to 0, which clears done, so that the fail vector reads 0. Then apply
   ``rst_n`` and load the attribute tables again, since the March leaves every SRAM overwritten.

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
script plants its stuck bit. On the final netlists of ecebc76 the gate-level run passes. A clean run reports no fail bit and done after 2,720 ``clk``
cycles, and the planted fault sets bit 13 alone (own script ``mbist_gatesim``).

The 2,720 cycles are not the run length above. The script counts ``clk`` cycles from the end of
the data scan that raises the run level to the end of the one-bit poll that first reads done.
That count holds the ``MBIST_STATUS`` instruction scan (10 ``tck`` cycles, or 200 ``clk`` cycles)
and whole polls of 6 ``tck`` cycles (120 ``clk`` cycles), so 2,720 is that scan and 21 polls. The
21st poll is the first whose Capture-DR falls after done reaches the TAP at edge 2,610 of the RTL
count. The run itself is the 2,568 edges to done at the sequencer.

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
tree and port registers into arcs at its ``clk`` pin. The models differ from the slices' real
paths in two ways, which the top's constraints make up for (BATUQUE-ROB specification, Port
budgets): their input pins carry no slew limit, and their setup and hold there do not depend on
slew, so the top holds every pin to the cells' 320 ps; and their clock-to-output tables lie above
the slice's earliest arrival, by up to 12.7% at SS and 11.7% at FF (own script ``view_arcs``), so
the top derates them early by 0.82. An integrator that times the slice through its views should
keep both. The flat run (own script ``flat_timing``) reads both final netlists, with each level's
extraction from its sign-off run, under the top's constraints of each mode at SS and FF, with each
port budget referred to the same register as in the top's own run. Both columns below come from
the databases of ecebc76: the slice with the hold ECO of f9a29c5 (route of 24238fe), and the top
built on it from the RTL of be0fc77, with its clock trunk. The top's ECOs aim at 5 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Top sign-off, slice as model
     - Flat
   * - ``func``, SS
     - setup +8.9 ps (``u_return_xbar``), hold +24.6 ps
     - setup +6.3 ps (the slices' ``u_return``), hold +33.9 ps
   * - ``func``, FF
     - setup +218.2 ps, hold +8.3 ps (``u_attr``)
     - setup +218.2 ps, hold +8.3 ps (``u_attr``)
   * - ``shift``, SS
     - setup +683.3 ps, hold +24.6 ps
     - setup +683.3 ps, hold +37.6 ps
   * - ``shift``, FF
     - setup +851.8 ps, hold +8.3 ps
     - setup +851.8 ps, hold +11.1 ps
   * - ``mbist``, SS
     - setup +8.9 ps, hold +24.6 ps
     - setup +6.3 ps (the path of ``func``), hold +33.9 ps
   * - ``mbist``, FF
     - setup +218.2 ps, hold +8.3 ps
     - setup +218.2 ps, hold +8.3 ps

Flat timing passes in every mode and corner and finds no slew miss. Its worst setup path at SS is
the slice's own, ``u_return.slot[2]`` into an entry's clock gate, at +6.3 ps, and its worst hold
at FF the top's ``u_attr.g_view[0].head_data[34]`` into ``u_attr.g_view[0].primitive_q[2]`` at
+8.3 ps, as in the top's sign-off. In the functional and
MBIST modes the scan inputs have no setup check, since with ``scan_en`` low they reach only
unselected SI pins. The flat script checks that every endpoint of a scan input is such a pin,
with SE held at 0 (20 of 20).

The ``clk`` port drives a trunk of placed buffers to a root in the middle of the spine, and the
root reaches the four slices' ``clk`` pins through equal branches. The top's own tree grows from a
feed beside the root. The flat clock tree has 82.4 ps of skew and 485.8 ps of insertion at SS in
``func``, against the specification's 50 and 450 ps (own script ``clock_tree``). The slices'
registers are clocked 370.9 to 422.9 ps after the ``clk`` pin and the top's own 384.2 to 453.3 ps,
so the top's latest register sets both figures. Each slice alone passes, with 45.9 ps of skew and
284.5 ps of insertion in the slice's own run, and 45.8 ps for each slice in place. The integrator
should expect the ``clk`` pin to see the input capacitance of one BUFx16f.

Open items
----------

Both levels pass the sign-off command. One target that only the project's own scripts measure
stays open, in ``signoff/pending`` with its figure and cause, so the design is not signed off. The
slice's hold margin, open until f9a29c5, is closed by the slice's hold ECO (+13.5 ps at FF).
Release 1.0 is commit 9788c85 (Runs, Release 1.0).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run, commit
   * - flat clock tree
     - skew 82.4 ps and insertion 485.8 ps at SS in ``func`` against 50 and 450 ps
     - own script ``clock_tree``, ecebc76 (148.2 ps in the release run at 9788c85)
