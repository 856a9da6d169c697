Top clock tree and global routing
=================================

The top placed on the placed slice's view (commit 194cbaf) went through the clock tree. With
placement parasitics, setup at SS was -3.6 ps (TNS -4.3 ps, two endpoints in the allocation
input) and hold was clean at both corners after 3,039 hold buffers. The top's own registers sat at
423 to 499 ps of clock latency at SS (mean 466 ps).

Global routing did not converge::

   overflow 92,697 -> 14.7k -> 10,575 -> 7,449

The overflow lies in the M7 columns of the north and south pin runs over the slices, with 712
south pins over 109.4 um and 324 north pins over 48.5 um on every second free M7 track. Two
causes were found and fixed on the way. The global router treated M7 as blocked above a block
that obstructs M6 while M7 was its top layer, so M8 was named the top layer at zero capacity,
which raised M7 from 391k to 860k track-cells. Logic buffers had landed in the channels, so the
channels were obstructed below M7.

Reading. The router's tile capacity beside the M7 straps is too small for pins on every second
track. Not yet tried: pins on every third track, which widens the south run to about 165 um and
breaks the middle-half rule of the pin script, or no M7 straps inside the pin bands. The clock
latency spread at the port registers has not been held to the sign-off rule yet. No routed
database or GDS exists.
