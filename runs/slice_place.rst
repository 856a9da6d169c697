Slice placement
===============

The first full-size slice went through synthesis, floorplan, scan swap and stitch, and global and
detailed placement at 1.0 GHz with ``SB_DEPTH`` 56, CORNERS slow and fast, 30 ps uncertainty and
5% derates (``make slice-place``, commit 57e7de7). Clocks are ideal at this stage.

::

   timing slow: worst setup slack 43.2 ps, tns 0.0 ps, worst hold slack 15.3 ps
   timing fast: worst setup slack 294.7 ps, tns 0.0 ps, worst hold slack 0.4 ps
   area: core 11956.3 um2, cells taps and macros 6665.4 um2, utilization 55.75%
   cells: 27573, SLVT 0 (0.0%)

The worst path runs from the head key flop through the 22-bit compare and the OR over all
entries into the scoreboard's entry count (898 ps arrival against 941 ps required). The compare
cone took about 500 ps of it in LVT and RVT, with no SLVT cell, so the SLVT cap of 25% leaves room.
The full report excerpt is ``rob_slice_place_timing.txt`` and the picture ``rob_slice_place.png``.

Before this run the return check and the scoreboard insert had been cut down in the RTL (commits
c9f1f6f and d593bbf), after a trial placement of the same cone had missed by 450 to 510 ps.

Not checked here: propagated clocks, extracted parasitics and sign-off timing.
