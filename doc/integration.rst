BATUQUE-ROB integration notes
=============================

BATUQUE-ROB sits in each render output partition between the rasterizer, the shaders' return
path and the four blend units. These notes say what the block expects from its neighbours and
from the chip. The ports, registers and resets themselves are specified in BATUQUE-ROB
interface, and the inside of the block in BATUQUE-ROB specification.

Neighbours
----------

Rasterizer
   - Lane N carries view N. The rasterizer keeps its own count of each view's allocations, starts
     it at 0 with ``rst_n``, and gives the k-th fragment slot k mod 512. It passes the slot to the
     shader with the fragment, since the block does not return it.
   - It generates the six Hamming check bits of ``alN_data`` (BATUQUE-ROB interface, Data
     fields) and holds ``alN_valid`` and ``alN_data`` until the transfer.

Shaders
   - A return must not transfer earlier than 8 cycles after the allocation transfer of its slot.
     Inside the block the allocation takes longer to reach the slice than the return does, and a
     return that overtook its allocation would be dropped as not outstanding.
   - Each fragment is returned once, on any return port. Four returns a cycle are taken when they
     name four different views. Returns that repeat a view in one cycle are taken more slowly.
   - At one fragment a cycle per view, the 512 slots cover a return latency of up to about 500
     cycles. A longer latency lowers the view's rate.

Blend units
   - Any blend unit may receive any view. Blend unit N completes each fragment exactly once, on
     any completion port, with ``cpN_data`` equal to ``boN_data[7:0]`` (view and tag).
   - ``cpN_ready`` is high whenever the block is out of reset, so completions never wait.
   - A view keeps one fragment a cycle while the blend round trip, from the ``boN`` transfer to
     the ``cpN`` transfer, is at most ``SB_DEPTH`` minus 8 cycles (48 at the planned depth of 56,
     43 at the floor of 51). The block is sized for 40.

Everybody drops its in-flight work for the partition when ``rst_n`` is applied, including
transfers in the two cycles after ``rst_n`` falls. The block empties every store and restarts
slots and tags at 0, so any old return or completion would land on new work.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the whole ``clk`` domain of the block and, by agreement, the partition's in-flight work
   * - ``rp_rst_n``
     - 4 ``rp_clk`` cycles
     - the register side of the register port
   * - ``trst_n``
     - 10 ns, released with ``tms`` high
     - the TAP, and a running MBIST

Each reset acts on its own domain only, and may come at any time. At power-up, each of the three
must be applied once before use. Apply ``trst_n`` no later than ``rst_n`` falls, so that the
MBIST run level is a known 0 when ``rst_n`` ends. ``rp_rst_n`` may come in any order.

Attribute tables
----------------

Each view has a table of 256 words of 64 bits, indexed by the 8-bit primitive index. A word is
written by two register writes, first ``ATTR_LO``, which goes to a staging register, then
``ATTR_HI``, which commits the whole word. Software loads a primitive's word, and sees the
acknowledge of its ``ATTR_HI`` write, before the rasterizer allocates the primitive's first
fragment. The staging register is shared by all views, so one agent writes the
tables and never interleaves two words. Software may rewrite the word of primitive P once
``REL_PRIM`` of the view shows a primitive allocated after P. The index wraps at 256, so fewer
than 256 primitives of a view may be between loading and release at any time. A table access
waits at most 20 ``clk`` cycles, and while a view is releasing at full rate each access costs it
one cycle.

MBIST and the TAP
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and ``IDCODE`` 0x1B07E54B, so it
can be placed on the chip's JTAG chain. An MBIST run is made as follows:

#. Apply ``rst_n``, so that the block sees the run level at 0.
#. Shift the instruction ``MBIST_CTRL``, then shift 1 into its data register and pass
   Update-DR. The run starts, the core is held in reset, and every ready output is low.
#. Wait at least 3,000 ``clk`` cycles (150 ``tck`` cycles at 50 MHz and 1 GHz).
#. Shift the instruction ``MBIST_STATUS`` and read its 29-bit data register. Bit 0 is done, and
   bits 28:1 name the failing SRAMs (BATUQUE-ROB interface, TAP and MBIST).
#. Set ``MBIST_CTRL`` to 0, then apply ``rst_n``, which also resets the rasterizer, shaders and
   blend units.
#. Load the attribute tables again, since the March leaves every SRAM overwritten.

The core stays in reset from the start of a run until that ``rst_n``. ``trst_n``, or five ``tck``
cycles with ``tms`` high, stops a run, and the core then also waits for ``rst_n``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Scan shift
     - Edge
   * - ``clk``
     - the partition's core clock
     - 1.0 GHz
     - 100 MHz from the tester
     - west
   * - ``rp_clk``
     - the chip's register bus clock
     - 250 MHz
     - 100 MHz from the tester
     - east
   * - ``tck``
     - the chip's test port
     - 50 MHz
     - 50 MHz
     - east

The three clocks are asynchronous to each other, and the block holds its own synchronizers. It
has no clock mux or divider. The chip selects the tester's clocks for scan shift, and drives
``scan_en`` and ``test_mode`` as in BATUQUE-ROB interface, Modes. Both are changed only with the
clocks stopped. The block's port budgets are those of BATUQUE-ROB specification, Port budgets.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - north
     - ``sr0`` to ``sr3``, centered on the middle channel
     - M7
   * - south
     - ``bo0`` to ``bo3`` and ``cp0`` to ``cp3``, centered
     - M7
   * - west
     - ``al0`` to ``al3``, ``clk``, ``rst_n``, within the spine's height
     - M4 and M6
   * - east
     - register port, TAP, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, within the
       spine's height
     - M4 and M6

The blend units abut the south edge. The shader return path comes from the far side of the die
and has 500 ps of the cycle outside the block. The block uses M1 to M7 for signals. M8 and M9
over the block carry only its power, and no chip signal may route across the block.

Power
-----

The block has one supply, VDD with VSS, at 0.7 V typical and 0.63 V at the slow corner. It needs
bumps at a 48 um pitch over its whole outline, VDD and VSS alternating, each landing on the
block's M9 straps. The M8 and M9 mesh is sized from a grid-only IR run at the floorplan. The
static drop from the bumps to any cell stays within 3% per rail at 1.25 times the power-virus
power, and within 2% at every clock buffer. The virus power is planned at 100 to 130 mW, of
which the 28 SRAMs take 34 mW.
The IR reports name the testbench's workload run as their activity.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``rob_top``, with the four slice copies merged in
     - the delivery layout
   * - LEF
     - ``rob_slice`` and ``rob_top``
     - abstracts with pins on the layers above
   * - Liberty
     - ``rob_slice`` and ``rob_top``, at SS, TT and FF
     - timing models written one corner per session, from an SDC without a driving cell
   * - netlist
     - ``rob_slice`` and ``rob_top``
     - final Verilog, with the scan flops and the clock tree
   * - SPEF
     - ``rob_slice`` and ``rob_top``, at each corner
     - extracted from the final layout
   * - SDC
     - ``rob_top``, one file for each of ``func``, ``shift`` and ``mbist``
     - the constraints that the block was signed off with

``make views`` builds every view from the routed databases into build/views/. ``make signoff``
first rebuilds both levels from a clean checkout, then runs the sign-off and the block's own
sign-off scripts. The Liberty views of the SRAMs that the block's flow uses are run-time copies
without internal power, so that each macro counts at its specified power. The chip's power
analysis should count the SRAMs the same way.
