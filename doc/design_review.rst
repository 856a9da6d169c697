Design review
=============

The plan was reviewed twice against the requirements alone, by working concrete cases through it.
Each row below is a case that broke the plan as it then stood, with the fix that the specification
now carries and the testbench run or flow run that shows it. Runs are named as the testbench's
``+test=`` plusargs. The second review's cases are R2-1 to R2-6.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A view with one free slot keeps taking allocations for the five cycles that the slice's
       free count needs to reach the port, and overwrites unissued fragments.
     - high
     - Credit counter per view at the port, reset to 512, with ``alN_ready`` from a flop.
     - ``full_store``
   * - DR-2
     - Port heads carrying views 2, 2, 0, 2 block views 1 and 3; a random mix saturates near 2.6
       returns a cycle.
     - high
     - Full rate is defined for four different views a cycle in any arrangement; each port has a
       two-entry buffer from which either entry may leave. The random-mix rate is measured.
     - ``workload``, ``random``
   * - DR-3
     - Reading color only when a slot reaches the head halves the rate.
     - medium
     - The head reads color up to three slots ahead as soon as each has returned.
     - ``workload``
   * - DR-4
     - A fragment stalled at the blend outputs keeps its attributes only on the SRAM output, which
       a register read or an idle cycle replaces.
     - medium
     - Holding register after each table; a register access uses the table only in a cycle
       without a release read.
     - ``regs``
   * - DR-5
     - A scoreboard of 47 or 48 entries against an occupancy of 48 to 49 cycles gives 3.84 to
       3.92 fragments a cycle.
     - medium
     - ``SB_DEPTH`` at least 51; the blend model completes exactly 40 cycles after each transfer.
     - ``workload`` (rate and ``sb_occupancy``), ``full_store`` (depth)
   * - DR-6
     - A 32-bit port writes half of a 64-bit attribute word, and a release in between reads a
       mixed word; software cannot tell when a word is free.
     - high
     - Low-word staging register, high-word write commits 64 bits; ``REL_PRIM`` per view.
     - ``regs``
   * - DR-7
     - MBIST started in mid-traffic takes SRAMs that hold live fragments, and a run level that
       survives ``rst_n`` restarts it.
     - high
     - The run holds the core in reset; a run starts only on a rise seen after ``rst_n``.
     - ``tap_mbist``, ``crossings``
   * - DR-8
     - ``trst_n`` at power-up with ``tck`` parked does nothing to synchronous TAP flops.
     - high
     - Asynchronous-reset TAP flops, off the scan chains. ``trst_n`` now reaches them directly
       (R2-6).
     - ``tap_mbist``, ``resets``, four-state reset simulation
   * - DR-9
     - After ``rst_n`` alone, stale returns and completions land on reused slots and tags.
     - high
     - ``rst_n`` is the partition reset; the neighbours drop in-flight work with it.
     - ``resets``
   * - DR-10
     - A duplicate return one cycle later, or a completion for a tag being inserted, reads state
       that is updated later.
     - medium
     - Pending bit at acceptance; inserts only into entries free at the start of the cycle;
       completions to idle entries are dropped and counted.
     - ``errors``
   * - DR-11
     - ``rst_n`` clears the core's acknowledge one cycle after raising it, so the access is lost
       or repeated depending on phase.
     - high
     - The core side of the handshake is not cleared while its synchronized request is high.
     - ``crossings`` (``rst_n`` in each cycle of a register read and write)
   * - DR-12
     - With point sources at 48 um bumps the top drops about 2.7% against a 1.6% share.
     - high (estimated)
     - Split 2.0% top, 0.4% slice at virus power; bumps as sources over their pad area; M8 and M9
       sized from a grid-only run.
     - grid-only IR run at the floorplan, sign-off ``ir`` at both levels, clock-buffer IR script
   * - DR-13
     - The fakeram views charge 1.345 pJ per clock edge on top of the specified macro power.
     - high
     - Run-time copies of the three views without internal power, named under each macro.
     - sign-off ``power`` report
   * - DR-14
     - North and south pins on M5 need 34 um of edge over slices that block M1 to M6.
     - medium
     - North and south pins on M7, counted against the M7 straps.
     - CI floorplan check
   * - DR-15
     - The 900 ps path budget left out the scan flop's clock-to-output and the clock gate setup.
     - medium
     - Budget of 720 ps; SLVT counted on each final netlist.
     - placed timing report of the compare path, SLVT script
   * - DR-16
     - A registered ``ret_ready`` cannot see which bank a return needs.
     - medium
     - ``ret_ready`` high while every bank queue has room after this cycle; three-entry queues.
     - ``bank``
   * - R2-1
     - View 0's fragment A waits 20 cycles in the ``bo0`` skid while B, released after it,
       leaves at once on ``bo1``.
     - high
     - A view with a fragment in a skid sends its next fragments only to that output; a free
       view takes an output that no other view holds.
     - ``blend_order``
   * - R2-2
     - A pointer that follows issue lets software rewrite a primitive's attributes before its
       last fragment reads them; one that follows table reads never moves over zero-mask
       fragments.
     - high
     - Zero-mask fragments pass the attribute stage in order without a read, and ``REL_PRIM``
       follows that stage.
     - ``regs``
   * - R2-3
     - A view at full rate reads its table every cycle, so an attribute access never completes.
     - medium
     - After 16 cycles of waiting, the view's release stops for one cycle; the wait is bounded.
     - ``regs``, ``workload``
   * - R2-4
     - After ``rp_rst_n``, an old access still waiting for its table raises the acknowledge that
       the register side takes for a new request.
     - high
     - A busy level from the core side, crossed back; after ``rp_rst_n`` no request is taken
       until it is low.
     - ``crossings``, ``resets``
   * - R2-5
     - After MBIST, old completions and the rasterizer's slot count no longer match the emptied
       core.
     - high
     - The core stays in reset after a run until the next ``rst_n``, which also resets the
       neighbours.
     - ``tap_mbist``
   * - R2-6
     - A synchronizer on ``trst_n`` loses the first two ``tck`` edges after release.
     - medium
     - ``trst_n`` goes directly to the TAP flops, released with ``tms`` high, so each flop's next
       value equals its reset value.
     - ``tap_mbist``, ``resets``
