Top placement
=============

The top was first placed (commit 6088f4a) on a stand-in abstract with the slice's ports on one
long edge and a simple timing view, and then again (commit eb96355) on an abstract and timing
view of the placed slice, with an estimated slice clock latency of 250 ps at SS and 150 ps at FF.
The slices sit 2x2 against the spine, the attribute SRAMs at the spine's ends, and the die is
262 x 220 um. Top clocks are ideal at this stage.

On the stand-in view::

   3_place.odb under func.sdc
   slow  setup WNS     -9.3 ps  TNS      -14.4 ps  hold WNS   -235.0 ps  TNS   -98678.0 ps

The two setup misses were scan outputs 0 and 9, driven from a slice's last chain flop to the top
port through two buffers against the 400 ps output budget, and the hold misses were slice inputs
that the stand-in view gave no hold margin.

On the placed slice's view::

   3_place.odb under func.sdc
   slow  setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      0.0 ps  TNS        0.0 ps
   fast  setup WNS      0.0 ps  TNS        0.0 ps  hold WNS    -27.7 ps  TNS    -2546.8 ps

Setup is met at SS in every mode, inside the 50 ps that the placement goal allows. The hold
misses at FF are 222 endpoints in the attribute stage and one in the register block, before the
clock tree and hold repair. The worst setup path now starts at ``al0_valid`` and ends at the
lane's credit counter.

The full excerpt is ``rob_top_place_timing.txt`` and the picture ``rob_top_place.png``. The top
has not been routed on a routed slice.
