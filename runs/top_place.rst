Top placement on a stand-in slice
=================================

The top was placed (``make top-place``, commit 6088f4a) before the slice had views of its own,
on a stand-in abstract with the slice's ports on one long edge and a simple timing view. The
slices sit 2x2 against the spine, the attribute SRAMs at the spine's ends, and the die is
262 x 220 um. Clocks are ideal at this stage.

::

   3_place.odb under func.sdc
   slow  setup WNS     -9.3 ps  TNS      -14.4 ps  hold WNS   -235.0 ps  TNS   -98678.0 ps
   fast  setup WNS      0.0 ps  TNS        0.0 ps  hold WNS   -163.0 ps  TNS   -74641.6 ps

The two setup misses are scan outputs 0 and 9, driven straight from a slice's last chain flop to
the top port through two buffers against the 400 ps output budget. The hold misses are all on
slice inputs, where the stand-in view gives no hold margin and the clock is ideal, and are left
to hold repair after the clock tree. Setup is within the 50 ps that the placement goal allows.

The full excerpt is ``rob_top_place_timing.txt`` and the picture ``rob_top_place.png``.
