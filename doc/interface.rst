BATUQUE-ROB interface
=====================

BATUQUE-ROB takes fragments from a rasterizer on four allocation lanes, one per view, and their
shaded color from four shader return ports. It releases each view's fragments in allocation
order on four blend outputs and takes blend completions back on four completion ports. A register
port and an IEEE 1149.1 TAP give software and test access. This note gives everything that is seen
at those ports, fully enough to build a testbench from it.

All functional ports are in the ``clk`` domain except the register port (``rp_clk``) and the TAP
(``tck``). Bit 0 is the least significant bit of every field.

Link protocol
-------------

Every link is valid/ready. A transfer happens at a rising edge of ``clk`` at which both valid and
ready are high. The sender never waits for ready before it raises valid, and holds valid and data
unchanged until the transfer. Every ready output of the block comes from a flop, so no path runs
from an input port to an output port.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``al0_valid`` .. ``al3_valid``
     - in
     - 1
     - clk
     - allocation lane N carries a fragment of view N
   * - ``al0_ready`` .. ``al3_ready``
     - out
     - 1
     - clk
     - lane N has a free slot (credit) and the core is out of reset
   * - ``al0_data`` .. ``al3_data``
     - in
     - 40
     - clk
     - fragment fields with SEC code, see below
   * - ``sr0_valid`` .. ``sr3_valid``
     - in
     - 1
     - clk
     - shader return
   * - ``sr0_ready`` .. ``sr3_ready``
     - out
     - 1
     - clk
     - the return port has a free buffer entry
   * - ``sr0_data`` .. ``sr3_data``
     - in
     - 79
     - clk
     - view, slot, sample mask, color; any port may carry any view
   * - ``bo0_valid`` .. ``bo3_valid``
     - out
     - 1
     - clk
     - blend output
   * - ``bo0_ready`` .. ``bo3_ready``
     - in
     - 1
     - clk
     - blend unit N takes a fragment
   * - ``bo0_data`` .. ``bo3_data``
     - out
     - 166
     - clk
     - released fragment; any output may carry any view
   * - ``cp0_valid`` .. ``cp3_valid``
     - in
     - 1
     - clk
     - blend completion
   * - ``cp0_ready`` .. ``cp3_ready``
     - out
     - 1
     - clk
     - high whenever the core is out of reset
   * - ``cp0_data`` .. ``cp3_data``
     - in
     - 8
     - clk
     - view and scoreboard tag of a finished blend
   * - ``rp_clk``
     - in
     - 1
     - 
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``rp_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, synchronized inside
   * - ``rp_req``
     - in
     - 1
     - rp_clk
     - four-phase request
   * - ``rp_ack``
     - out
     - 1
     - rp_clk
     - four-phase acknowledge, from a flop
   * - ``rp_we``
     - in
     - 1
     - rp_clk
     - 1 for a write
   * - ``rp_addr``
     - in
     - 12
     - rp_clk
     - word address
   * - ``rp_wdata``
     - in
     - 32
     - rp_clk
     - write data
   * - ``rp_rdata``
     - out
     - 32
     - rp_clk
     - read data, valid while ``rp_ack`` is high after a read
   * - ``tck``
     - in
     - 1
     - 
     - TAP clock, 50 MHz, asynchronous
   * - ``tms``
     - in
     - 1
     - tck
     - TAP mode select, sampled at the rising edge
   * - ``tdi``
     - in
     - 1
     - tck
     - TAP data in, sampled at the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes at the falling edge
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - 
     - scan test, 0 in functional use
   * - ``scan_in``
     - in
     - 20
     - clk, rp_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - clk, rp_clk
     - scan chain outputs

Data fields
-----------

.. list-table:: ``alN_data`` (40 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - x
   * - 19:10
     - y
   * - 23:20
     - coverage
   * - 25:24
     - render target
   * - 33:26
     - primitive index
   * - 39:34
     - Hamming check bits c[5:0]

The 34 field bits d[33:0] and the six check bits form a Hamming code of 40 positions (1 to 40).
Check bit c[i] stands at position 2^i. The field bits fill the other positions in increasing
order, so d[0] is at position 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9 and so on up to
d[33] at position 40. c[i] is the XOR of every field bit whose position has bit i set. The block
computes the syndrome (received check bits XOR recomputed ones). A nonzero syndrome that names a
field bit's position flips that bit. Any nonzero syndrome counts one corrected error on that lane.
A syndrome that names a check bit or no position (above 40) leaves the fields as received. Two
flipped bits are not detected and give wrong fields.

.. list-table:: ``srN_data`` (79 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - view
   * - 10:2
     - slot
   * - 14:11
     - sample mask
   * - 78:15
     - color

.. list-table:: ``boN_data`` (166 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - view
   * - 7:2
     - scoreboard tag
   * - 17:8
     - x
   * - 27:18
     - y
   * - 29:28
     - render target
   * - 33:30
     - coverage
   * - 37:34
     - sample mask (from the return)
   * - 101:38
     - color (from the return)
   * - 165:102
     - primitive attributes (the attribute table word at the primitive index)

.. list-table:: ``cpN_data`` (8 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - view
   * - 7:2
     - scoreboard tag, as given in ``boN_data``

Normal operation
----------------

Allocation and slots
   Lane N carries view N. Each view has a store of 512 slots and a credit counter that starts at
   512 after ``rst_n``. A transfer on ``alN`` takes one credit, and the release of a fragment of
   view N gives one back. ``alN_ready`` is high while the view has a credit and the core is out of
   reset. The k-th fragment that view N allocates after ``rst_n`` (k from 0) gets slot k mod 512.
   The rasterizer keeps its own count and passes the slot to the shader, so no slot is returned
   on the port.

Returns
   A shader return names its view and slot, the sample mask and 64 bits of color. Any return port
   may carry any view, and returns of one view may come in any order. A return must not transfer
   earlier than 8 cycles after the allocation transfer of its slot. ``srN_ready`` is high while
   the port's two-entry buffer has room. Every view takes one return a cycle. Returns of four
   different views, spread over the four ports in any arrangement, are taken at four a cycle. A
   cycle whose returns repeat a view is taken at a lower rate. A view's returns that fall on one
   color bank (slots equal modulo 4) in consecutive cycles share that bank with the head's reads,
   so ``srN_ready`` then drops at times, and no return is lost.

   A return to a slot that is not outstanding (not allocated, or already released) or that
   already has a return is dropped. It changes nothing else and counts in the view's
   dropped-return counter and error flag. Of two returns to one slot, exactly one counts and the
   other is dropped. Which one counts is free.

   The block checks a return a few cycles after its transfer. A stray return whose slot is
   allocated within 16 cycles after the stray's transfer may be taken as that slot's return, and
   the slot's own return is then the one dropped. Exactly one drop is counted either way.

Release order
   The fragments of one view leave in slot order, which is allocation order, over all four blend
   outputs taken together. A fragment whose sample mask is zero retires in its turn without a
   blend transfer and without a tag. Views are independent of each other: their releases
   interleave freely, and one view waiting never stops another.

   While a fragment of a view waits in a blend output's skid buffer, the view's next fragments go
   to that same output, so a view's fragments never overtake each other at the blend units. Each
   view has a home output, and no two views share one. Two neighbouring views whose skids are
   empty and who have nothing to send exchange homes, so the assignment rotates while the block
   is idle and stays fixed under steady load.

Pixel conflicts
   The pixel key of a fragment is {render target, y, x}. A fragment F of view v is not released
   while an earlier fragment G of view v with the same key has been released and G's completion
   has not yet transferred on a completion port. F's blend transfer comes at least one cycle after
   the cycle of G's completion transfer. Fragments of different views never conflict. A zero-mask
   fragment takes part in no conflict.

Scoreboard tags
   Each view has a scoreboard of ``SB_DEPTH`` entries. A released fragment holds the lowest free
   entry, whose index is its tag in ``boN_data``. The entry is held until a completion with that
   view and tag transfers. A completion whose entry is not held is dropped and counts in the view's
   dropped-completion counter and error flag. Up to four completions a cycle are taken, for any
   views. ``cpN_ready`` is high whenever the core is out of reset.

   A completion reaches the scoreboard two cycles after its transfer. An erroneous completion
   for a free tag that is given to a new fragment within those two cycles clears the new
   fragment's entry, and the new fragment's own completion is then dropped. A completion that
   reaches the scoreboard in the cycle of the insert is dropped and the insert stands. A blend
   unit must therefore never send a completion for a tag that it does not hold.

   A completion that transfers in cycle t clears its entry, and the entry can be given to a new
   fragment from cycle t+3 on. The first tag after ``rst_n`` is 0.

Latency and rate
   The release from the scoreboard to the blend output register takes five cycles when the blend
   output is free, and at most six. With blend units that are always ready and complete exactly 40
   cycles after each blend transfer, an entry is held for 48 cycles, so a view sustains one
   fragment a cycle with ``SB_DEPTH`` of 51 or more. The four views together then release four
   fragments a cycle.

Attributes
   Each view has an attribute table of 256 words of 64 bits, loaded through the register port. A
   released fragment reads the word at its primitive index on its way to the blend output and
   carries it in ``boN_data[165:102]``. The word that it carries is the table's
   content at that read. The released-primitive register of the view (``REL_PRIM``) then holds
   the fragment's primitive index. A zero-mask fragment passes the same stage in its turn without
   reading the table and also sets ``REL_PRIM``. Software may rewrite the word of primitive P
   once ``REL_PRIM`` of the view shows a primitive allocated after P, since no fragment of P can
   still read the table.

Register port
-------------

Handshake
   The host drives ``rp_we``, ``rp_addr`` and ``rp_wdata``, then raises ``rp_req``, and holds all
   four until ``rp_ack`` is high. It then lowers ``rp_req``. ``rp_ack`` falls after ``rp_req``
   has fallen, and a new request may be raised once ``rp_ack`` is low. ``rp_rdata`` is valid from
   the rise of ``rp_ack`` after a read until ``rp_ack`` falls. A request to an unused address
   completes: a write does nothing and a read returns 0.

   Each access crosses to ``clk`` and back by synchronizers. A status or counter access takes at
   most 8 ``rp_clk`` cycles from ``rp_req`` to ``rp_ack``. An attribute table access uses the
   table only in a cycle in which the release does not read it. When the table is read in every
   cycle (a view at full rate), the block stops that view's release for one cycle after 16 cycles
   of waiting, so an attribute access waits at most 20 ``clk`` cycles for the table.

   After ``rp_rst_n`` rises, a request is taken from the third rising ``rp_clk`` edge on (two
   synchronizer stages), once the core side has also finished an access that it took before the
   reset and its busy level has crossed back. The register side can pass on a request as late as
   the second rising ``rp_clk`` edge after ``rp_rst_n`` falls, and the core side is idle at most 24
   ``clk`` cycles after that edge (3 cycles to cross and 21 for a table access that waits the full
   16 cycles). The crossing back takes at most 3 ``rp_clk`` cycles. The 8 ``rp_clk`` cycles of a
   status or counter access count from whichever of the two comes later. The same holds at
   power-up.

Register map
   Addresses are word addresses. Reserved bits read 0. RO is read-only, RW read-write, and W1C a
   flag that a write of 1 clears.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4201
     - block identity
   * - 0x001
     - ``STATUS``
     - RO
     - 0x0
     - bit N (0..3): view N holds a fragment, from 5 cycles after its ``alN`` transfer through the
       cycle after its blend transfer, or for a zero-mask fragment through the first cycle in which
       ``REL_PRIM`` shows it. Bit 4: core in reset or held after MBIST. It is 0 by the time the
       ready outputs are high again after ``rst_n``.
   * - 0x002
     - ``ERR``
     - W1C
     - 0x0
     - bits 3:0 a return of view N dropped; bits 7:4 a completion of view N dropped; bits 11:8 a
       corrected bit on lane N
   * - 0x004 + N
     - ``SEC_COUNT`` N
     - RO
     - 0x0
     - corrected allocations on lane N, 16 bits, stops at 0xFFFF
   * - 0x008 + N
     - ``RET_DROP`` N
     - RO
     - 0x0
     - dropped returns of view N, 16 bits, stops at 0xFFFF
   * - 0x00C + N
     - ``CMP_DROP`` N
     - RO
     - 0x0
     - dropped completions of view N, 16 bits, stops at 0xFFFF
   * - 0x010 + N
     - ``REL_PRIM`` N
     - RO
     - 0x0
     - bits 7:0 primitive index of view N's latest fragment past the attribute stage; bit 8 set
       once any fragment of view N has passed it
   * - 0x014 + N
     - ``SB_USED`` N
     - RO
     - 0x0
     - bits 6:0 scoreboard entries of view N in use. An entry counts from 3 cycles after its insert
       through the cycle after its completion reaches the scoreboard, which is two cycles after the
       completion's transfer. Bits 22:16 the most in use at once since reset.
   * - 0x018 + N
     - ``CREDITS`` N
     - RO
     - 512
     - bits 9:0 free slots of view N
   * - 0x800 + (V << 9) + (P << 1)
     - ``ATTR_LO`` V, P
     - RW
     - 
     - bits 31:0 of the attribute word of view V, primitive P. A write goes to a staging register
       and does not reach the table.
   * - 0x801 + (V << 9) + (P << 1)
     - ``ATTR_HI`` V, P
     - RW
     - 
     - bits 63:32 of the word. A write commits {this data, staging register} to the table in one
       table cycle.

The staging register is shared by all views and primitives. It keeps its value through every
reset. A read of either half reads the table word. An error that arrives in the cycle in which a
write clears its flag stays flagged. The counters count from the ``clk`` domain and are cleared
by ``rst_n`` only.
``RET_DROP`` counts dropped returns, at most one a cycle for each view. ``CMP_DROP`` counts
dropped completions. Up to four can be dropped in one cycle, and the slice reports them one a
cycle over the following cycles, so the count can lag by a few cycles. A burst that leaves more
than 16 drops waiting to be reported is undercounted. Two completions that name one held entry in
the same cycle clear it once, and the second counts as a dropped completion.

TAP and MBIST
-------------

The TAP follows the state machine, instruction register, ``IDCODE`` and ``BYPASS`` of IEEE 1149.1,
with a 4-bit instruction register. The block has no boundary-scan register, so SAMPLE/PRELOAD and
EXTEST are not provided. Capture-IR loads 0b0001. After Test-Logic-Reset the instruction is
``IDCODE``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1B07E54B
   * - ``MBIST_CTRL``
     - 0b0010
     - 1 bit, the run level. Update-DR sets it from the shifted bit. Capture-DR loads its value.
   * - ``MBIST_STATUS``
     - 0b0011
     - 29 bits, captured at Capture-DR: bit 0 done, bits 28:1 fail[27:0]. Update-DR does nothing.
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

``tdo`` shifts out the least significant bit first and is driven at the falling edge of ``tck``
in Shift-IR and Shift-DR. It is 0 in other states.

An MBIST run starts at a rise of the run level that the core sees after ``rst_n`` has ended (the
level is at 0 first, after each ``rst_n``). The run holds the core in reset. Every ready output and
``boN_valid`` are low from the fourth rising ``clk`` edge after the level rises (two synchronizer
stages, the start register and one register). The run tests all 28 SRAMs with March C- at the
``clk`` rate, all in parallel. It takes at most 3,000 ``clk`` cycles. When it ends, done is 1 and
the fail bits are stable until the run level falls. The fall of the level or ``rst_n`` clears
done, and the fail bits read 0 while done is 0. A capture within two ``tck`` cycles of ``rst_n``
can still show done, and then with the run's fail bits. Fail bit
6V + K is slice V's color bank K (K = 0 to 3) and field macro K - 4 (K = 4, 5). Fail bit 24 + V is
view V's attribute table. From the start of a run until the run level falls, an attribute access
completes, but a read returns an undefined value and a write is lost.

After a run ends or stops, the core stays in reset, with every ready output low, until the next
``rst_n`` pulse. The rasterizer, shaders and blend units drop their work with that pulse, as with
any ``rst_n``. Every store and scoreboard is empty then, and the attribute tables must be loaded
again.

Resets
------

Each reset clears its own domain only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Empties every store, scoreboard, buffer and skid, and clears the counters, error flags,
       ``REL_PRIM`` and the MBIST sequencer's done. The attribute tables keep their words, and the
       MBIST fail bits keep theirs but read 0 once done is 0 at the TAP. Credits return
       to 512, the next slot of each view is 0 and the first tag 0. ``alN_ready``, ``srN_ready``
       and ``cpN_ready`` are low and
       ``boN_valid`` is low from the third rising ``clk`` edge after ``rst_n`` falls (two
       synchronizer stages and one register) until ``rst_n`` rises. Transfers in those cycles
       are part of the work that the neighbours drop. Every ready is
       high again at most 6 cycles after ``rst_n`` rises (``alN_ready`` where the view has credit).
       The core side of the register handshake is left as it is while its request is high, so an
       access in flight completes once, and a request that comes during the reset waits without
       acknowledge until the reset ends.
   * - ``rp_rst_n``
     - 4 ``rp_clk`` cycles
     - ``rp_ack`` goes low and the register side drops its request. The core side finishes an
       access that it has taken. The register side accepts no new request until the core side
       reports that it is idle (its busy level, crossed back by a synchronizer, is low).
   * - ``trst_n``
     - 10 ns, released with ``tms`` high
     - Acts at once without ``tck``. The TAP goes to Test-Logic-Reset with ``IDCODE``, the run
       level goes to 0, a running MBIST stops and the SRAMs return to functional use. If it stops a
       run, the core stays in reset until the next ``rst_n``. Otherwise the core is not affected.
       ``trst_n`` reaches the TAP flops directly, so the TAP follows ``tms`` from the first ``tck``
       edge after release. Five ``tck`` cycles with ``tms`` high also reach Test-Logic-Reset.

After power-up, ``rst_n``, ``rp_rst_n`` and ``trst_n`` must each be applied once before use.
Until ``rp_rst_n`` has acted, the register side's power-up state can pass the core side one
access with an arbitrary address and data, and ``rp_ack`` can pulse. That access ends before the
register side takes its first request, and it may write an attribute word or the staging
register, or clear error flags.
The attribute tables must therefore be written after the resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``rp_clk`` 4.0 ns, ``tck`` 20 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``rp_clk`` 10 ns from the tester, ``tck`` 20 ns
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with an MBIST run in progress

In scan test (``test_mode`` 1) every SRAM's chip enable is held low, so shifting and capture
leave the memories unchanged. Scan chains 0 to 15 are the slices' (chain 4V + K is slice V's
chain K), chains 16 to 18 the top's ``clk`` flops and chain 19 the top's ``rp_clk`` flops. Each
chain holds flops of one clock only. The TAP flops and the MBIST sequencer's ``tck``-side flops
are not on a chain.

Slice ports
-----------

The slice ``rob_slice`` is hardened once and placed four times. Every slice port is registered
inside the slice, and every slice input is driven by a flop in the top. ``SB_DEPTH`` is the
slice's own parameter, and the top overrides no parameter.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the slice's four chains
   * - ``al_valid``
     - in
     - 1
     - an allocation, always accepted (the top holds the credits)
   * - ``al_fields``
     - in
     - 34
     - corrected fields, bit order as ``alN_data[33:0]``
   * - ``rel_credit``
     - out
     - 1
     - one-cycle pulse for each released slot (issue or zero-mask retire)
   * - ``ret_valid``
     - in
     - 1
     - a return, which must not come before the cycle after its slot's ``al_valid``
   * - ``ret_ready``
     - out
     - 1
     - from a flop: every color bank queue has room after this cycle
   * - ``ret_slot``
     - in
     - 9
     - slot
   * - ``ret_mask``
     - in
     - 4
     - sample mask
   * - ``ret_color``
     - in
     - 64
     - color
   * - ``iss_valid``
     - out
     - 1
     - a released fragment (issue or zero-mask retire)
   * - ``iss_ready``
     - in
     - 1
     - the top takes it
   * - ``iss_data``
     - out
     - 108
     - bits 5:0 tag, 15:6 x, 25:16 y, 27:26 render target, 31:28 coverage, 39:32 primitive,
       43:40 sample mask, 107:44 color; a zero mask marks a retire. A retire carries its
       primitive (bits 39:32). Its tag, x, y, render target, coverage and color are free.
   * - ``cmp_valid``
     - in
     - 4
     - completion lanes, one per completion port
   * - ``cmp_tag``
     - in
     - 24
     - tag of lane L at bits 6L+5:6L
   * - ``stat_ret_drop``
     - out
     - 1
     - pulse: a return was dropped
   * - ``stat_cmp_drop``
     - out
     - 1
     - one pulse for each dropped completion, spread over the cycles after the drops
   * - ``stat_busy``
     - out
     - 1
     - the slice holds any fragment
   * - ``stat_sb_used``
     - out
     - 7
     - scoreboard entries held
   * - ``mbist_run``
     - in
     - 1
     - run level from the sequencer; 0 clears the engine
   * - ``mbist_done``
     - out
     - 1
     - the slice's March has ended
   * - ``mbist_fail``
     - out
     - 6
     - bits 3:0 color banks, bits 5:4 field macros
