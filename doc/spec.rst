BATUQUE-ROB specification
=========================

BATUQUE-ROB is the fragment retire buffer of one render output partition of the headset GPU,
which carries two of them. Fragments of four views (two eyes, each with a foveal inset) are
allocated in API order by the rasterizer, come back from shading out of order and leave in
allocation order for four shared blend units. Views are independent, so their releases
interleave freely. Each view owns one copy of the hardened slice ``rob_slice``, which holds the
view's 512-slot reorder store and its pixel-conflict scoreboard. The top ``rob_top`` holds the
four slices, the crossbars from the shader returns to the slices and from the slices to the blend
units, the per-view primitive attribute tables, a register port and an IEEE 1149.1 TAP with the
MBIST sequencer.

We build the block in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and sign it off with the
installed ``signoff`` command. The ports, registers, resets and modes are specified in
BATUQUE-ROB interface, which this note cites by section and does not repeat. Figures marked
planned are estimates made before layout. Measured figures go into runs/ and the README.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Holds
     - Planned cells
     - SRAMs
   * - ``rob_slice``
     - ``u_slice0`` to ``u_slice3`` (view 0 to 3)
     - reorder store, scoreboard, head and issue, slice MBIST engine
     - 30,500 each (first estimate 24,000)
     - 4 x fakeram7_128x64 (color banks), 2 x fakeram7_256x34 (field macros)
   * - ``rob_top``
     - one
     - allocation input, return crossbar, attribute tables, blend crossbar, completion routing,
       register block, TAP, MBIST sequencer
     - 22,300 of its own (first estimate 16,000)
     - 4 x fakeram_256x64 (attribute tables)

The block was first estimated at 4 x 24,000 + 16,000 = 112,000 cells. After synthesis it is planned
at 4 x 30,500 + 22,300 = 144,300 cells (Synthesized size), with 4 x 6 + 4 = 28 SRAMs. The slice is
hardened once and placed four times. The top overrides no parameter, so the scoreboard depth is the
slice's own parameter ``SB_DEPTH``. Every slice port is registered inside the slice and every slice
input is driven by a flop in the top (BATUQUE-ROB interface, Slice ports), so no path of either
level runs through the other's logic. Each level has its sign-off configuration
(``signoff/rob_slice.toml``, ``signoff/rob_top.toml``). The slice is tested where it stands, by the
top's testbench ``rob_top_tb``.

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Allocation
     - ``rob_alloc``
     - gives each allocation the tail slot, writes its 34 field bits into a field macro through a
       two-entry queue per macro, keeps the committed-slot pointer, sends ``rel_credit``
   * - Return
     - ``rob_return``
     - checks a return against the slot's state, sets the pending bit on acceptance, keeps the
       512 x 4 sample-mask array in flops, writes color through a three-entry queue per bank and
       sets the returned bit at the bank write
   * - Head
     - ``rob_head``
     - prefetches fields of the next committed slots in order, reads color up to three slots
       ahead as each returns, stages the head fragment and its pixel key
   * - Scoreboard
     - ``rob_scoreboard``
     - ``SB_DEPTH`` entries of {valid, key}, key = {render target, y, x} (22 bits), compare,
       issue and insert in one cycle, clears from completions
   * - Issue
     - ``rob_issue``
     - two-entry skid buffer carrying the 108-bit ``iss_data`` to the top
   * - MBIST engine
     - ``rob_mbist``
     - March C- on the six macros in parallel, at speed

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Allocation input
     - ``rob_alloc_in``
     - lane registers, SEC correction and count, per-view credit counters
   * - Return crossbar
     - ``rob_return_xbar``
     - a two-entry buffer per return port from which either entry may leave, one return a cycle
       into each slice, round robin among the ports that hold its view
   * - Attribute tables
     - ``rob_attr``
     - one fakeram_256x64 per view read at the primitive index of each released fragment, two
       holding registers after each table, ``REL_PRIM``, the register access slot and the forced
       release stop
   * - Blend crossbar
     - ``rob_blend_xbar``
     - assigns up to four fragments a cycle to the four blend outputs with per-view stickiness
       and rotating first choice, a two-entry skid on each ``boN``
   * - Completion routing
     - ``rob_cmpl``
     - registers ``cpN`` and passes it to the slice of its view as completion lane N
   * - Register block
     - ``rob_regs``
     - the four-phase handshake in ``rp_clk``, its crossing to ``clk``, status, error flags,
       counters and the attribute window with its low-word staging register
   * - TAP
     - ``rob_tap``
     - IEEE 1149.1 controller with ``IDCODE``, ``MBIST_CTRL``, ``MBIST_STATUS`` and ``BYPASS``
   * - MBIST sequencer
     - ``rob_mbist_seq``
     - starts a run on a rise of the run level seen after ``rst_n``, holds the core in reset,
       runs the slice engines and the top's table engines, collects done and the 28 fail bits,
       and keeps the core in reset after the run until the next ``rst_n``

SRAMs sit only inside their wrappers ``rob_sram_128x64``, ``rob_sram_256x34`` and
``rob_sram_256x64``, which hold the MBIST port select and keep the chip enable low while
``test_mode`` is high. Clock gates are ``rob_clock_gate`` (the library's ICG with its test enable
on ``scan_en``) and synchronizers are ``rob_sync`` (two flops). The March C- engine ``rob_march``
serves one macro, in ``rob_mbist`` and in the top's table engines alike.

Slice pipelines
---------------

Each SRAM takes one access a cycle. In every macro the head's reads come first and writes wait
in their queue. Because the head reads a slot only after its data has been written into the
macro, no bypass around a macro is needed.

Allocation
   ``al_valid`` and ``al_fields`` are registered at the slice input. ``rob_alloc`` gives the
   allocation the tail slot and advances the tail. Slot bit 0 picks the field macro and bits 8:1
   its row. The write waits in the macro's two-entry queue while the head reads that macro. The
   head reads the two field macros alternately, so each macro is free at least every other cycle,
   and allocations also reach one macro at most every other cycle. One entry would therefore do,
   and the second covers the cycle in which a write enters the queue. The committed-slot pointer
   advances when a write has reached its macro, in slot order. The slice never refuses an
   allocation, since the top's credit counters keep the store from overfilling.

Return
   A return is accepted when ``ret_valid`` and ``ret_ready`` are both high. It is checked
   against the slot's outstanding, pending and returned bits, so a duplicate that arrives one
   cycle after the first return already finds the pending bit set. A failing return is dropped
   and pulses ``stat_ret_drop``. An accepted return sets the pending bit and writes its sample
   mask into the mask array at once. Its color goes to bank slot[1:0], row slot[8:2], through
   that bank's three-entry queue, and the returned bit is set when the write reaches the bank.
   ``ret_ready`` is a flop that is high while every bank queue will still have a free entry
   after this cycle, so it never depends on the slot of the return that it accepts.

Head prefetch
   ``rob_head`` reads the fields of the next slots in order, but never past the committed-slot
   pointer. It reads color up to three slots ahead of the head as soon as each slot's returned
   bit is set, into staging registers, so a view can release one fragment a cycle while the banks
   are shared with return writes. When the head fragment has its fields, mask and color, its key
   {render target, y, x} is loaded into the head key flop.

Scoreboard, issue and insert
   Compare, issue and insert happen in one cycle. The head key, in a flop at the start of the
   cycle, is compared with every valid entry. The head issues when nothing matches, a free entry
   exists and the issue buffer has room. Its key is then written into the lowest entry that is
   free at the start of the cycle, and that entry's index is the fragment's tag. The next cycle's
   compare sees the new entry. Completions arrive registered at the slice input, up to four a
   cycle on ``cmp_valid`` and ``cmp_tag``, and clear their entries at the clock edge, so a clear
   helps the compare of the next cycle. Because inserts use only entries free at the start of the
   cycle, an insert and a legal clear never meet in one entry. A completion for an entry that is
   not valid is dropped and pulses ``stat_cmp_drop``.

Zero-mask retire
   A fragment whose sample mask is zero retires in its turn without a compare and without an
   entry. It still passes through the issue buffer with a zero mask, so that the top's attribute
   stage sees it in order and sets ``REL_PRIM``.

Issue buffer and credits
   ``rob_issue`` is a two-entry skid buffer whose ``iss_valid`` and ``iss_data`` come from flops.
   Each issue and each zero-mask retire pulses ``rel_credit`` once and frees the slot's state
   bits for reuse. The top's counter for the view then gains the credit back.

Top pipelines
-------------

Allocation input
   Each lane's ``alN_valid`` and ``alN_data`` are registered at the west edge. The next stage
   computes the Hamming syndrome over the 40 received bits, flips the named field bit and counts
   a nonzero syndrome (BATUQUE-ROB interface, Data fields). Its register drives the slice
   directly. The east slices (1 and 3) are about 200 um from the west edge, which a buffered
   route covers within the slice boundary budget below. The credit counter of view N starts at
   512, loses one on each ``alN`` transfer and gains one on each ``rel_credit`` pulse.
   ``alN_ready`` is a flop that is high while the counter will be nonzero after this cycle and
   the core is out of reset.

Return crossbar
   Each return port has a two-entry buffer, and either entry may leave, since returns carry no
   order. ``srN_ready`` is a flop that is high while the buffer will have room after this cycle.
   Each slice takes one return a cycle when its ``ret_ready`` is high, choosing round robin among
   the ports that hold its view. Returns of four different views are taken at four a cycle in any
   arrangement over the ports. Returns that repeat a view in one cycle are taken at a lower rate,
   which the ``random`` run measures (see Verification).

Release path
   A fragment issued by a slice reaches its blend output in five cycles:

   .. list-table::
      :header-rows: 1

      * - Cycle
        - Stage
      * - 0
        - issue in the slice, entry inserted
      * - 1
        - slice issue register (``iss_valid``, ``iss_data``)
      * - 2
        - top input register, which drives the attribute table address
      * - 3
        - table word into the holding register
      * - 4
        - blend crossbar into the ``boN`` skid
      * - 5
        - ``boN`` transfer when the blend unit is ready

   The sixth cycle that BATUQUE-ROB interface, Latency and rate allows is taken by the forced
   release stop below, which holds a fragment at the top input register for one cycle.

Attribute stage
   The top input register of each view is backed by a one-entry skid, since ``iss_ready`` is a
   flop. Each view has two holding registers after its table. A fragment takes a holding register
   in the cycle in which its read is made, and the table word is loaded into it in the next
   cycle. The holding register keeps the word for as long as the fragment waits for the blend
   crossbar, because the SRAM's read data is not held after a cycle without chip enable or after
   another read. A zero-mask fragment passes the stage in its turn without a read, and leaves at
   the blend crossbar without a blend transfer. Every fragment that passes the stage loads its
   primitive index into ``REL_PRIM`` of its view and sets bit 8.

   A register access takes view V's table only in a cycle in which the release does not read it.
   When the view releases every cycle, the access waits. After 16 cycles of waiting the view's
   release skips one read, and its fragment stays one cycle longer in the top input register,
   so the access waits at most 20 ``clk`` cycles. An ``ATTR_LO`` write goes only to the staging
   register, and an ``ATTR_HI`` write commits all 64 bits in one table cycle, so a release never
   reads a half-written word.

Blend crossbar
   Up to four fragments a cycle, one per view, are assigned to the four blend outputs from
   registered state only. While a fragment of a view waits in a skid, the view's next fragments go
   to that same output, so a view's fragments never overtake each other at the blend units. A
   view with nothing in a skid takes an output that no other view holds, with the first choice
   rotating. A view holds at most one output at a time, so with four views and four outputs a
   free view always finds a free output. Any output may carry any view, because the scoreboard
   already orders the blends to one pixel.

Completion routing
   ``cpN`` is registered in ``rob_cmpl`` and sent to the slice that its view names, as lane N of
   ``cmp_valid`` and ``cmp_tag``. The slice registers it again, and the entry is free for an
   insert three cycles after the ``cpN`` transfer.

Register block
   The register side registers ``rp_req`` in ``rp_clk``, and loads ``rp_we``, ``rp_addr`` and
   ``rp_wdata`` into registers when it takes a request. Those registers hold until the access
   ends. The registered request crosses to ``clk`` through ``rob_sync``, and the core side reads
   the held registers as qualified data. The core side performs the access, loads its read-data
   register and raises its acknowledge level, which crosses back through ``rob_sync``. On the
   synchronized rise, the register side loads ``rp_rdata`` from the held read data and raises
   ``rp_ack`` in the same edge. The core side also drives a busy level from taking a request
   until its acknowledge has fallen again. The level is registered each cycle from the core
   side's stages, so it is never high with no stage active. It crosses back through
   ``rob_sync``, and the register side takes a request only while both the synchronized busy and
   acknowledge are low. After ``rp_rst_n`` this keeps a new request out until the core side has
   finished an old one. ``rst_n`` leaves the core side as it is while its synchronized request
   is high. At power-up that request is a random level until ``rp_rst_n`` has acted, so the
   core side may start from any state, and its stages then run out on their own.
   Counters, flags and ``REL_PRIM`` live in the ``clk`` domain and are read by the core side.

TAP and MBIST sequencer
   ``rob_tap`` holds the state machine, the 4-bit instruction register and the data registers of
   BATUQUE-ROB interface, TAP and MBIST, on asynchronous-reset flops (DFFASRHQNx1) whose reset
   is ``trst_n`` directly. The run level (``MBIST_CTRL``) crosses to ``clk`` through
   ``rob_sync``. ``rst_n`` clears the sequencer, which must then see the level at 0 before a rise
   starts a run. A run holds the core in reset, selects the MBIST port of every wrapper, and
   starts the four slice engines (``mbist_run``) and the top's four table engines at once. When
   every engine is done, the sequencer loads the 28 fail bits and raises done. Done crosses to
   ``tck`` through ``rob_sync``, and the fail bits cross as data qualified by it. The fail bits
   are cleared at the start of a run and kept through ``rst_n``, since the synchronized done can
   stay high for two ``tck`` edges after ``rst_n`` clears done. After the run
   ends or is stopped, the sequencer keeps the core in reset until the next ``rst_n``.

Sizes and margins
-----------------

Slice area and outline
~~~~~~~~~~~~~~~~~~~~~~

The first estimate of 24,000 slice cells was planned at about 3,700 um2. Its SRAMs take
4 x 16.72 x 21.6 + 2 x 8.93 x 42 = 1,445 + 750 = 2,195 um2. At the 56% utilization of the
requirements (cells, taps and macros over the core) the core needs
(3,700 + 2,195) / 0.56 = 10,530 um2, which as a 3:2 rectangle is about 126 x 84 um. This outline
is planned. It is fixed at RTL freeze from the measured cell area and then joins the limits.

The measured slice is larger than this. The placed slice at 56 entries held 27,573 cells on a
core of 11,956 um2 at 55.8% utilization. The planned cell count is corrected from synthesis in
Synthesized size below. No function was added or removed to approach the plan.

Among the slice's flops are the 2,048 of the mask array and ``SB_DEPTH`` x 23 in the scoreboard
(1,173 at the chosen depth of 51).

Synthesized size
~~~~~~~~~~~~~~~~

The flow's synthesis at ``SB_DEPTH`` 51 gives 30,524 standard cells in the slice and 22,331 in the
top's own logic (``make signoff`` of release 1.0, 9788c85, whose RTL is that of the RTL freeze).
The planned counts are corrected to about 30,500 for the slice and 22,300 for the top, so the
block comes to about 4 x 30,500 + 22,300 = 144,300 cells. An earlier correction of the slice to
28,500 rested on the trial synthesis of 8489742 and is replaced.

The flow flattens each level, so the counts by unit come from a second synthesis with the same
flow and settings and with the hierarchy kept (``SYNTH_HIERARCHICAL=1`` at the platform's keep
size, with the issue unit, the TAP and the completion routing also kept by name). It was run at
1a830a8, whose RTL and synthesis settings are those of 9788c85. Without optimization across unit
boundaries it gives 5.7% more cells than the flat slice and 3.3% more than the flat top, so the
unit counts show shares and do not add up to the flat figures. The flops are counted exactly in
the flat netlists, by instance name.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Module
     - Cells, hierarchy kept
     - Flops, flat
   * - Return
     - ``rob_return``
     - 22,578
     - 4,134
   * - Scoreboard
     - ``rob_scoreboard``
     - 4,469
     - 1,227
   * - Head
     - ``rob_head``
     - 1,529
     - 472
   * - MBIST engine
     - ``rob_mbist``
     - 1,451
     - 100
   * - SRAM wrappers (six, without the macros)
     - ``rob_sram_128x64``, ``rob_sram_256x34``
     - 848
     - 0
   * - Allocation
     - ``rob_alloc``
     - 804
     - 250
   * - Issue
     - ``rob_issue``
     - 577
     - 218
   * - slice level
     - ``rob_slice``
     - 8
     - 1
   * - total
     -
     - 32,264 (flat 30,524)
     - 6,402

The first estimate gave no count by unit. The return unit holds 70% of the slice's cells, and by
itself it comes close to the 24,000 estimated for the whole slice. Of its 4,134 flops, 2,048 are
the sample masks of the 512 slots, 1,024 their pending and returned bits and 768 the color queues.
The scoreboard follows with 4,469 cells, whose flops are the 1,173 entry bits and 54 of control.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Module
     - Cells, hierarchy kept
     - Flops, flat
   * - Attribute tables (with four SRAM wrappers, without the macros)
     - ``rob_attr``
     - 6,889
     - 2,313
   * - Blend crossbar
     - ``rob_blend_xbar``
     - 5,913
     - 1,354
   * - Return crossbar
     - ``rob_return_xbar``
     - 4,426
     - 964
   * - Register block
     - ``rob_regs``
     - 2,652
     - 511
   * - Allocation input
     - ``rob_alloc_in``
     - 1,455
     - 356
   * - MBIST sequencer
     - ``rob_mbist_seq``
     - 1,254
     - 100
   * - TAP
     - ``rob_tap``
     - 289
     - 58
   * - Completion routing
     - ``rob_cmpl``
     - 170
     - 41
   * - top level
     - ``rob_top``
     - 21
     - 4
   * - total
     -
     - 23,069 (flat 22,331)
     - 5,701

At the top, the attribute tables and the two crossbars hold 17,228 of the 23,069 cells (75%), and
most of their flops are wide data registers: 2,176 in the attribute tables' head, skid and holding
entries, 1,328 in the blend crossbar's two-entry skid on each 166-bit output, and 940 in the return
crossbar's two-entry buffers of 79 bits on each port and its registers toward the slices.

Slice pins
~~~~~~~~~~

Counting the slice ports of BATUQUE-ROB interface, Slice ports, gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
   * - allocation (``al_valid``, ``al_fields``, ``rel_credit``)
     - 36
   * - return (``ret_valid``, ``ret_ready``, ``ret_slot``, ``ret_mask``, ``ret_color``)
     - 79
   * - issue (``iss_valid``, ``iss_ready``, ``iss_data``)
     - 110
   * - completion (``cmp_valid``, ``cmp_tag``)
     - 28
   * - status (``stat_ret_drop``, ``stat_cmp_drop``, ``stat_busy``, ``stat_sb_used``)
     - 10
   * - MBIST (``mbist_run``, ``mbist_done``, ``mbist_fail``)
     - 8
   * - total
     - 283

On M5 at its 48 nm pitch the 283 pins need 13.6 um of edge. We place them at every fourth
track, 283 x 4 x 0.048 = 54 um, centered on the long edge that faces the spine, where the
scoreboard sits.

Top die and spine
~~~~~~~~~~~~~~~~~

The four slices sit 2x2 around a central spine. The spine's height is set by the 42 um of the
attribute SRAMs (fakeram_256x64, 16.72 x 42 um) with 5 um above and below them, which hold the
register rows that meet the slice ports, so it is 52 um high. It is as wide as the slice pair,
2 x 126 + 10 = 262 um, where the 10 um is the plain channel between the two slices of a row.
Its logic was first estimated at 16,000 cells, about 2,470 um2 at the slice's cell density, and
the four tables take 4 x 16.72 x 42 = 2,809 um2, so the spine is at about 39% and leaves room for
the crossbars' wiring. The slices abut the spine and reach the die edges, so the die is planned at
262 x (2 x 84 + 52) = 262 x 220 um, about 57,600 um2. The plan's first estimate of
266 x 240 um held margins that this floorplan does not need.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 8489742 (``SB_DEPTH`` of 51). The routes and sign-off runs since
then called for no RTL change, and slack and slew misses are mended by the flow and the
post-route ECO. The one later change, at commit be0fc77, mends the register port's power-up and
the MBIST fail vector across ``rst_n`` in two of the top's modules (``rob_regs``,
``rob_mbist_seq``). The slice's RTL is that of 8489742, and the top is built again from
synthesis on it. The measured outlines below are fixed from now on.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured area
     - Outline
   * - ``rob_slice``
     - 4,136 um2 of cells, 467 um2 more for scan, 2,195 um2 of SRAMs and 32 um2 of taps after
       synthesis, 56.4% of the core at the 56% target; 56.2% after global placement
     - die 136.08 x 90.72 um, core 12,101 um2
   * - ``rob_top``
     - four slices, a spine of 52.11 um between them and a 10 um channel between the slices of
       a row
     - die 282.15 x 233.55 um, spine from y 90.72 um

The die of the top is larger than the 262 x 220 um of the plan above, since the measured slice
is larger than planned. The slice figures are from the flow at commit 5c00e27, the top's from
its floorplan on the routed slice's views at commit d829113.

Pin edges
~~~~~~~~~

Counting the top ports of BATUQUE-ROB interface, Top ports:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signals
     - Layer
   * - north
     - ``sr0`` to ``sr3``, 4 x (79 + 2)
     - 324
     - M7
   * - south
     - ``bo0`` to ``bo3``, 4 x (166 + 2), and ``cp0`` to ``cp3``, 4 x (8 + 2)
     - 672 + 40 = 712
     - M7
   * - west
     - ``al0`` to ``al3``, 4 x (40 + 2), ``clk``, ``rst_n``
     - 170
     - M4 and M6
   * - east
     - register port 81, TAP 5, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 42
     - 128
     - M4 and M6

The slices reach the north and south edges and block M1 to M6, so those pins sit on M7 (64 nm
pitch). The 712 south pins need 712 x 0.064 = 45.6 um of tracks. The M7 straps that drop power
onto the slices take about a sixth of the tracks over that span (planned), so the south pins
need about 55 um, centered on the middle channel, and the 324 north pins about 25 um. The
floorplan script counts the free M7 tracks between the straps. Each north or south pin is an
unbuffered M7 run of about 84 um across a slice to the spine, roughly 8 ps. The west and east
pins sit within the spine's 52 um on M4 and M6, which at 48 and 64 nm pitch hold 170 pins in
under 10 um.

Scoreboard depth and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is held from the issue cycle until it can be given out again:

- issue to ``boN`` transfer, 5 cycles (6 at the release limit)
- ``boN`` transfer to ``cpN`` transfer, 40 cycles (the blend round trip, which the testbench's
  blend model uses exactly)
- ``cpN`` transfer to the entry's reuse, 3 cycles

The occupancy is 5 + 40 + 3 = 48 cycles, and 49 with the release at its 6-cycle limit. A view
sustains min(1, ``SB_DEPTH`` / occupancy) fragments a cycle. We keep two entries of margin over
49, so ``SB_DEPTH`` is at least 51. After trial synthesis it is set within 51 to 64, nearest to
the planned slice size, unless the compare path then misses timing. Trial synthesis in the flow
gave 28,492 slice cells at 51 entries, 29,025 at 56 and 29,360 at 64, all above the planned
24,000, so ``SB_DEPTH`` is 51, which gives 51 / 49 > 1 and full rate. The workload measures an
occupancy of 48 cycles and a peak of 46 entries held at once. The requirements' figure of 0.8 fragments a cycle at 32 entries
counts only the 40-cycle round trip. With the whole 48-cycle occupancy, 32 entries would give
32 / 48 = 0.67, so the requirements' range of 32 to 64 is narrowed to 51 to 64. The tag is 6
bits, so 64 is the largest depth that the ports carry.

Scoreboard path
~~~~~~~~~~~~~~~

The critical path runs from the head key flop through the 22-bit compare in every entry, the OR
over ``SB_DEPTH`` matches and the issue decision, to the clock-gate enables of the entries and
the head advance. Its budget at SS is:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - 5% late derate on the path, about
     - -50
   * - scan flop clock-to-output
     - -97
   * - clock gate enable setup
     - -64
   * - the gate's clock pin ahead of the leaf flops, and derate on unshared clock branches
       (planned)
     - -40
   * - left for logic and wires
     - about 720

The logic is estimated at 600 ps in RVT before wires, and the insert enable fans out to
``SB_DEPTH`` gates, so the cone is mapped with LVT first and SLVT where needed, within the 25%
cap. The scoreboard is placed as one region next to the slice's port edge.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. The top's budgets are the
specification's locked figures:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (in and out)
     - Inside, after 30 ps uncertainty
     - Why it fits
   * - ``srN_*``
     - 500 ps
     - 470 ps
     - port buffer registers sit in the spine at the end of an 84 um M7 run (about 8 ps)
   * - ``alN_*``
     - 450 ps
     - 520 ps
     - lane registers sit next to the west pins
   * - ``cpN_*``
     - 400 ps
     - 570 ps
     - ``rob_cmpl`` registers at the end of an 84 um M7 run
   * - ``boN_*``
     - 400 ps
     - 570 ps
     - skid flop (97 ps) and an output buffer, about 150 ps with the M7 run
   * - ``rp_*``
     - 2.0 ns against ``rp_clk``
     - 1.97 ns
     - registered on both sides, next to the east pins

The other top ports get these budgets:

- ``tms`` and ``tdi`` have an input delay of 10 ns against the rising edge of ``tck``, since the
  tester changes them at the falling edge. ``tdo`` is launched at the falling edge and has an
  output delay of 5 ns, which leaves 5 ns for its flop and route.
- ``scan_in`` and ``scan_out`` have 5 ns in and out against the 10 ns shift clock of their
  chain, half the period each. In the functional and MBIST modes they take 40% of the period of
  their clock, as the core ports do, since the slices' timing views time the scan inputs
  whatever ``scan_en`` holds. There the scan inputs have no setup check: with ``scan_en`` low
  they reach only scan flops' SI pins, which the flops do not select. Hold stays timed, and the
  flat timing script checks that every endpoint of a scan input is such a pin.
- ``scan_en`` and ``test_mode`` are constant within each mode and are set by case analysis. The
  tester changes them only with the clocks stopped.
- ``rst_n``, ``rp_rst_n`` and ``trst_n`` are asynchronous. Each is bounded to 1.0 ns, the
  specification's longest delay on a crossing or asynchronous input, from the port to its
  synchronizer or to the TAP flops' reset pins, with hold not checked.

At the slice boundary we give 400 ps outside and 570 ps inside, for inputs and outputs alike.
Both sides of every boundary path are flops with no logic between them, so each side's share is
a clock-to-output or a setup plus a wire:

.. list-table::
   :header-rows: 1

   * - Share
     - Made of
     - Planned
     - Budget
   * - top flop to slice pin
     - 97 ps clock-to-output, a buffered route of up to 200 um (the allocation fields to the
       east slices, about 100 ps), up to 30 ps of clock spread at the port registers
     - about 230 ps
     - 400 ps
   * - slice pin to its input flop
     - a short route at the port edge and setup
     - under 100 ps
     - 570 ps
   * - slice output flop to pin
     - 97 ps clock-to-output and a short route
     - under 150 ps
     - 570 ps
   * - slice pin to the top's flop
     - about 60 ps of route, 30 ps of spread and setup
     - about 120 ps
     - 400 ps

The flat timing script checks the real paths across the boundary. Hold inside a block was seen
4 to 6 ps worse in flat timing than alone, so the slice is closed with 10 ps of hold margin. Its
setup at SS was read 0.5 ps worse in flat timing than alone on its own worst path, so the slice's
threshold ECO takes every path to 5 ps of setup slack, and no swap there may take a cell's hold
below the 10 ps. The slice's hold ECO then buffers every path with under 14 ps of hold at FF
(the 10 ps, and 4 ps for routing the slice again), keeps 5 ps of setup, and routes the whole
slice again from its guides. The top's worst path was read 0.7 ps worse flat than in the top's own run, when a
leaf clock buffer of the top also drove a slice's ``clk`` pin, so the top's ECOs take every path to
5 ps of setup slack at SS as well.

The top sees the slices through their timing views, which differ from the slices' real paths in
two ways, and its constraints make up for both:

- The views give the slices' input pins no slew limit, and their setup and hold there are single
  numbers taken with no slew at the pin. The top's constraints hold every pin to the cells' own
  320 ps (``set_max_transition``), the slices' inputs included.
- Each clock-to-output arc has one table, which lies above the slice's earliest arrival by up to
  12.7% at SS and 11.7% at FF (own script ``view_arcs``). The top's constraints derate the views
  early by 0.82, 0.95 x (1 - 0.127) rounded down, so that hold through them is no kinder than
  flat timing. Setup keeps the cells' late derate; the tables already lie 2.6 to 34.6 ps above the
  latest arrival.

Release latency
~~~~~~~~~~~~~~~

The release takes the five cycles of the table under Release path when the blend output is
free, and six when a forced release stop falls on it. Both are within the six cycles from issue
to blend output of the requirements.

Power and IR
~~~~~~~~~~~~

The power virus is the testbench's workload run (see Verification). The planned power is 100 to
130 mW on the 0.058 mm2 die, 1.7 to 2.3 W/mm2.

The SRAMs are counted at the specification's figures of 1.5 mW per 256-word macro and 1.0 mW
per 128-word macro. The 16 color banks at 1.0, 8 field macros at 1.5 and 4 attribute tables at
1.5 give 16 + 12 + 6 = 34 mW. The platform's fakeram Liberty views carry a placeholder clock energy
of 1.345 pJ per edge at every size, 2.7 mW per macro at 1 GHz, which would be counted on top and
make the 28 macros read 75 mW. The flow therefore builds run-time copies of the three views under
build/ with their internal power removed and names them under each ``[[macro]]`` at both levels,
so that ``power.macro_mw`` alone gives the macro power.

The requirements allow 3% of static drop per rail at 1.25 times virus power. Static drop is
linear in current, so that is 3 / 1.25 = 2.4% at virus power, which is what the ``ir`` check
runs at. We share it as 2.0% for the top (bumps to slice pins) and 0.4% for the slice (its pins
to its cells), because the bump pitch dominates and a block's own grid drops about 0.2%. The 2%
limit at clock buffers is 1.6% at virus power, shared as 1.3% top and 0.3% slice.

Bumps sit at a 48 um pitch over the whole die, VDD and VSS interleaved, so each rail has one bump
per 2 x 48 x 48 = 4,608 um2, about 12 bumps per rail on 57,600 um2. At 130 mW and 0.7 V that is
about 15 mA a bump. Each bump is an IR source spread over its pad area on the M9 straps under it
(a 16 um pad, planned), not a single point, since M9 is thin and a point source reads about twice
the drop. M8 and M9 carry only power, and M7 straps drop it onto the slices' M6 supply pins.
The M8 and M9 strap widths and pitches are sized from a grid-only IR run at the floorplan, before
placement. Hot spots over the scoreboards and the crossbars are cleared with added straps and
vias and by spreading clock buffers, and timing closes on the final grid.

Floorplan
---------

Slice
~~~~~

::

                          north edge, 126 um
   +--------------------------------------------------------------+
   |           +--------+--------+--------+--------+               |
   |           | bank 0 | bank 1 | bank 2 | bank 3 |               |
   |           +::::::::+::::::::+::::::::+::::::::+               |
   | +--+        color queues, head prefetch and staging      +--+ |
   | |F0|::       sample-mask array (512 x 4)               ::|F1| |  84 um
   | +--+                                                     +--+ |
   |       allocation  |  scoreboard  |  issue  |  return          |
   +--------------------------------------------------------------+
             south edge, 283 pins on M5, centered on the scoreboard

``::`` marks the macros' pin edges. The fakeram pins all lie on one side of the macro, on M4.
The macros stand upright in two columns on the short edges, each column holding two color
banks and one field macro: banks 0 and 1 with F0 on the west side, mirrored (MY), and banks 2
and 3 with F1 on the east side (R0). Every pin edge faces the logic, and each macro is snapped
so that its pins sit on tracks. A first layout turned the banks a quarter (R90) along the north
edge, but the router found no access point to their M4 pins under the macro's M4 obstruction.
The measured outline is 136.08 x 90.72 um, with the core inset 0.54 um on every side. The
scoreboard and issue logic sit in the middle of the south half, the mask array and
head logic between them and the SRAMs. Every macro keeps a 3 um keep-out. Signals route on M1
to M6, and the supply pins are on M6. The copies in the bottom row are mirrored about x (MX), so
their port edge faces north, towards the spine.

Top
~~~

::

              north: sr0..sr3 on M7, about 25 um, centered on the middle channel
   +------------------------+----+------------------------+
   |      u_slice0 (R0)     | ch |      u_slice1 (R0)     |  84 um, ports on their south edge
   +------------------------+----+------------------------+
 W | alloc in | return xbar | attribute SRAMs | blend xbar | regs, TAP | E   spine 262 x 52 um
   +------------------------+----+------------------------+
   |      u_slice2 (MX)     | ch |      u_slice3 (MX)     |  84 um, ports on their north edge
   +------------------------+----+------------------------+
              south: bo0..bo3 and cp0..cp3 on M7, about 55 um, centered

The four attribute SRAMs stand in the spine in two mirrored pairs (MY and R0), each pair's pin
edges facing the logic between them. Top signals use M2 to M7 and cross the slices
on M7 only. The slices' supply pins on M6 are fed by M7 straps from the M8 and M9 mesh.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge
     - ``func``
     - ``shift``
     - ``mbist``
   * - ``clk``
     - ``clk``, west
     - 1.0 ns
     - 10 ns
     - 1.0 ns
   * - ``rp_clk``
     - ``rp_clk``, east
     - 4.0 ns
     - 10 ns
     - 4.0 ns
   * - ``tck``
     - ``tck``, east
     - 20 ns
     - 20 ns
     - 20 ns

The three clocks are asynchronous to each other. Setup uncertainty is 30 ps and hold 8 ps on
every clock, with 5% OCV derates. Setup is closed at SS (0.63 V, 100 C), hold at SS and FF, and
power and IR are taken at TT (0.7 V). The modes are ``func``, ``shift`` and ``mbist`` as in
BATUQUE-ROB interface, Modes. The constraints are one SDC file per mode, arranged by clock and
interface.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``rst_n`` port
     - ``clk``
     - core reset
     - ``rob_sync``
   * - ``rp_rst_n`` port
     - ``rp_clk``
     - register port reset
     - ``rob_sync``
   * - ``trst_n`` port
     - ``tck``
     - TAP reset
     - asynchronous reset of the TAP flops, released with ``tms`` high
   * - ``rp_clk``
     - ``clk``
     - request
     - ``rob_sync``
   * - ``rp_clk``
     - ``clk``
     - write flag, address, write data
     - held registers, qualified by the synchronized request
   * - ``clk``
     - ``rp_clk``
     - acknowledge, busy
     - ``rob_sync`` each
   * - ``clk``
     - ``rp_clk``
     - read data
     - held register, qualified by the synchronized acknowledge
   * - ``tck``
     - ``clk``
     - MBIST run level
     - ``rob_sync``
   * - ``clk``
     - ``tck``
     - MBIST done
     - ``rob_sync``
   * - ``clk``
     - ``tck``
     - 28 fail bits
     - held, qualified by the synchronized done

Every crossing path is bounded to 1.0 ns, which is no longer than a ``clk`` period, so held data
has settled long before its synchronized qualifier is used. The fail bits are stable from before
done rises until the next run starts, and ``rst_n`` leaves them as they are. The host can read ``MBIST_STATUS`` after lowering the run
level only through a new instruction scan, which takes more ``tck`` cycles than done needs to fall.

Resets
~~~~~~

What each reset does is specified in BATUQUE-ROB interface, Resets. Every flop in the ``clk`` and
``rp_clk`` domains has a synchronous reset or none, since ASAP7 scan flops have no asynchronous
reset. The minimum lengths follow from the synchronizers:

- ``rst_n``, 4 ``clk`` cycles. An asynchronous low level of four periods is sampled low at three
  or more edges whatever its phase, so the synchronized reset lasts at least three cycles. One
  cycle clears every synchronous flop, and the reset registers towards the slices delay the reset
  without shortening it.
- ``rp_rst_n``, 4 ``rp_clk`` cycles, for the same reason in ``rp_clk``. The core side is not
  reset by it, and the busy level keeps a new request out until the core side is idle.
- ``trst_n``, 10 ns, released with ``tms`` high. It acts on the TAP flops without ``tck``, and
  10 ns is far longer than their reset pulse width. With ``tms`` high the TAP stays in
  Test-Logic-Reset, so every TAP flop's next value equals its reset value and the release needs
  no timing against ``tck``.

Clock trees and gating
~~~~~~~~~~~~~~~~~~~~~~

Each slice has its own tree from its ``clk`` pin. At the top the ``clk`` port drives a trunk of
placed buffers to a root in the middle of the spine, midway between the four slices' ``clk`` pins.
The root reaches the four pins through equal branches, so they see the clock together. The top's
own tree grows from a feed beside the root, and delay buffers in front of its early clock gates set
the top's flops inside the window in which the slices' flops are clocked, so that the flat skew
is the slice's own and the insertion the trunk's plus the slice's. The balancing works on the
placement's estimate of the wires. The SRAMs' clock pins hang on the register tree, not on a
separate macro tree. The trees are built to these targets at SS in ``func``, measured flat across
both levels:

- skew among the ``clk`` registers of the block at most 50 ps
- insertion delay from the ``clk`` port to any ``clk`` register at most 450 ps

Register groups that load under an enable (scoreboard entries, mask array rows, queues, staging,
skid and holding registers) are clocked through ``rob_clock_gate``. Its test enable is
``scan_en``, so every gated flop shifts. The gates sit in the tree above their flops, which is
why the scoreboard path budget counts their early clock.

At most 25% of the standard cells of each level are SLVT. Repair after the clock tree swaps
cells, so the share is counted on each level's final netlist as well as at placement.

Test
----

The block has full scan, and each chain holds flops of one clock only, so no lockup latches are
needed. The platform's scan insertion fails on ASAP7, so our own script swaps the flops for scan
flops and stitches the chains on the database.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 4V + K, K = 0 to 3
     - slice V's chain K
     - ``clk``
   * - 16 to 18
     - the top's own ``clk`` flops
     - ``clk``
   * - 19
     - the top's ``rp_clk`` flops
     - ``rp_clk``

The chains of one clock are balanced in length: at each level the longest holds at most 5% more
flops than the shortest. Chain 19 is the only chain on ``rp_clk``. Scan exceptions:

- No chain runs on ``tck``, so the TAP flops and the MBIST sequencer's ``tck``-side flops (its
  done synchronizer) are on no chain. The TAP is the test controller and must keep its state
  through scan, and its flops are asynchronous-reset types (DFFASRHQNx1), for which ASAP7 has no
  scan version.
- The SRAMs are not scanned. ``test_mode`` holds every chip enable low through shift and capture,
  and MBIST covers the arrays.

``scan_out`` carries the last flop of each chain and is defined only while shifting. It is not a
control output. Some chains end on a flop without a reset, so its bits may stay unknown after
reset. The RTL ties ``scan_out`` low, since the chains are stitched on the database.

MBIST runs March C- on all 28 SRAMs at the ``clk`` rate, in parallel, behind the TAP. A
256-word macro takes 10 x 256 = 2,560 accesses and a 128-word macro 1,280, so a run ends within
the 3,000 ``clk`` cycles of BATUQUE-ROB interface, TAP and MBIST.

Settled review cases
--------------------

After the first review, a second review settled six cases, which the interface now carries:

- Blend-output stickiness per view. A view's next fragment could leave on a free output while an
  earlier one still waited in another output's skid, so a view now sends to the output that
  holds its waiting fragment.
- ``REL_PRIM`` moves over zero-mask fragments. A pointer that followed only table reads would
  stand still over zero-mask fragments, and one that followed issue would let software rewrite a
  word before its last fragment read it, so zero-mask fragments pass the attribute stage in order.
- Forced release stop after 16 cycles of attribute wait. A view at full rate reads its table
  every cycle, so without the stop a register access to that table would never complete.
- Busy level for ``rp_rst_n``. After a register-side reset, an old access could raise the
  acknowledge that the register side takes for a new request, so no request is taken until the
  core side reports idle.
- Core held in reset after MBIST until ``rst_n``. After a run, old completions and the
  rasterizer's slot count no longer match the emptied store, and only ``rst_n`` resets the
  neighbours too.
- ``trst_n`` directly on the TAP flops, released with ``tms`` high. A synchronizer on ``trst_n``
  lost the first two ``tck`` edges after release, and with ``tms`` high a direct release is safe.

The whole list, with the test or run that covers each case, is in Design review.

Verification
------------

We write this specification and a SystemVerilog reference model before the RTL. The model takes
the port transfers and predicts every ``boN`` transfer (its data and its order within the view),
every register read and the MBIST status. The self-checking testbench ``rob_top_tb`` is written
from this specification and BATUQUE-ROB interface by an engineer who does not write the RTL. It
checks every output against the model, and its runs are selected by ``+test=``. The runs that
cover the review cases are named in Design review. The ``resets`` run applies each reset at its
minimum length, alone and together, in mid-traffic and from a random start state, in each cycle
of a register transfer, and makes an access in the first cycle after each reset ends.

Workload
~~~~~~~~

The workload run is the power virus. Its traffic is:

- every lane offers an allocation every cycle, with random fields whose pixel keys are distinct
  within any 64 consecutive fragments of a view, so no pixel conflict arises, and nonzero random
  sample masks
- each view's returns come one a cycle, at least 8 cycles after their allocation, in a random
  order within aligned groups of eight slots, with random color, spread over the four return
  ports by a fresh random permutation each cycle
- every blend unit is always ready and completes on its own ``cpN`` exactly 40 cycles after each
  ``boN`` transfer
- the attribute words of the primitives in use are loaded with random data before traffic starts

Every SRAM then runs at the highest rate that the function gives it. An attribute table is read
every cycle, a field macro is written and read every other cycle each, and a color bank is
written and read every fourth cycle each. The run prints ``FIGURE fragments_per_cycle``, the
released fragments of all views over a steady window of at least 2,000 cycles, which the limits
hold to at least 3.99, and ``FIGURE sb_occupancy``, the mean number of cycles from an entry's
insert to its reuse. The ``random`` run mixes views at random over the return ports and prints
``FIGURE random_returns_per_cycle``, which has no bound. The IR and power reports name the
workload run as their activity.

Protocol models
~~~~~~~~~~~~~~~

Before the scoreboard RTL, two Murphi models check the ordering rules (``make model``, with
rumur, outside CI). One models the messages (allocate, return, issue, complete) with every
unexpected message an error. The other models the release pipeline cycle by cycle with its
queues, the scoreboard and only the stalls and bypasses stated here. They run at the smallest
size at which requests collide, which is two views sharing two return ports and two blend
outputs, three slots a view, two scoreboard entries and two pixel keys. They check ownership of
slots and tags, that color and fields stay with their slot, release order, pixel conflicts and
deadlock. They leave out the other two views, the attribute tables and the register port. Each
run is held under five minutes. Every counterexample becomes a testbench case under
tests/cases/.

Sign-off
~~~~~~~~

The sign-off is the ``signoff`` command on ``signoff/rob_slice.toml`` and then
``signoff/rob_top.toml``. The design is signed off when one ``make signoff`` run, which rebuilds
every level from a clean checkout, gives SIGNOFF PASS at both levels and the scripts below pass.
Until then each miss stands in signoff/pending with its figure. CI runs
``signoff run --only lock,design,bench``, ``signoff run --early`` on every level, the flow
through global placement, and a script that holds the placed design to the floorplan and scan
rules above (utilization, keep-outs, pin sides and layers, macro orientation, chains, routing
layers).

Our own scripts in ``make signoff`` cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Passes when
   * - scan shift simulation
     - on the final netlists, a pattern shifted through each of the 20 chains at 100 MHz comes
       out at ``scan_out`` after exactly the chain's recorded length
   * - four-state reset simulation (Icarus)
     - on the final netlists, from every flop unknown and with ``tck`` stopped, the three resets
       at their minimum lengths (``trst_n`` low by the time ``rst_n`` falls) leave no control
       output (``alN_ready``, ``srN_ready``, ``cpN_ready``, ``boN_valid``, ``rp_ack``, ``tdo``)
       unknown. ``scan_out`` is reported and not judged, since it is not a control output (see
       Test).
   * - MBIST gate-level simulation
     - on the final netlists, a run through the TAP reports done with no fail bit within 3,000
       ``clk`` cycles, and a run with one bit planted stuck in slice 2's color bank 1 reports fail
       bit 13 alone
   * - flat timing
     - both levels' final netlists with each copy's SPEF, every mode, SS and FF, setup and hold
       slack not negative
   * - clock skew and insertion
     - flat, at SS in ``func``, skew at most 50 ps and insertion at most 450 ps
   * - IR at clock buffers
     - from the sign-off voltage tables, drop at every clock buffer and gate at most 1.3% at the
       top and 0.3% in the slice
   * - SLVT share
     - at most 25% of the standard cells of each final netlist, taps, fillers and decaps aside
   * - utilization and outline
     - slice a 3:2 rectangle whose utilization after detailed placement is within 54% to 58%, top
       channel at most 10 um. The outline is fixed from the placed netlist, so the routed
       utilization, which also counts the clock tree and the repairs after placement, is
       reported and not judged.
