Slice placement
===============

The full-size slice went through synthesis, floorplan, scan swap and stitch, and global and
detailed placement at 1.0 GHz with CORNERS slow and fast, 30 ps uncertainty and 5% derates
(``make slice-place``). Clocks are ideal at this stage. The first run used ``SB_DEPTH`` 56
(commit 57e7de7); the run at the chosen depth of 51 (commit 97a9fb8) is the one recorded in
``rob_slice_place_timing.txt`` and ``rob_slice_place.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``SB_DEPTH`` 56
     - ``SB_DEPTH`` 51
   * - setup WNS, slow
     - +43.2 ps
     - +42.5 ps
   * - hold WNS, slow and fast
     - +15.3 ps, +0.4 ps
     - +16.3 ps, +1.0 ps
   * - core
     - 11,956 um2
     - 12,101 um2
   * - utilization
     - 55.75%
     - 55.94%
   * - cells
     - 27,573
     - 29,203
   * - SLVT
     - 0%
     - 0%

At 56 the worst path ran from the head key flop through the 22-bit compare and the OR over all
entries into the scoreboard's entry count (898 ps arrival against 941 ps required), with the
compare cone taking about 500 ps in LVT and RVT. At 51 the worst path runs from a head bank row
flop through a return queue count into ``ret_ready``, and the scoreboard path has 124 ps of
slack. No SLVT cell is used, so the SLVT cap of 25% leaves room.

Before these runs the return check and the scoreboard insert had been cut down in the RTL
(commits c9f1f6f and d593bbf), after a trial placement of the same cone had missed by 450 to
510 ps.

Not checked here: propagated clocks, extracted parasitics and sign-off timing.
