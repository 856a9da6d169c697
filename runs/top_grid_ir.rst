Top grid-only IR drop
=====================

The M8 and M9 mesh was sized from a static drop analysis of the power grid alone at the
floorplan (``make top-grid-ir``, commit 314fd2d), with an estimated current map and the bumps at
a 48 um pitch, VDD and VSS interleaved, each fed over its pad area on the M9 straps.

::

   VDD worst drop 10.54 mV (1.51% of 0.7 V) at u_slice0/VDD M1 67.6350 186.9270
   VSS worst drop 10.40 mV (1.49% of 0.7 V) at u_slice3/VSS M1 212.8830 45.9270

The top's share at virus power is 2.0%, so the mesh passes with about 0.5% left. The figure is
an estimate: the current map is not the workload's, and the slice's own drop (0.4% share) comes
on top. The sign-off ``ir`` check has not been run on a routed top.
