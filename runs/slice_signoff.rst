Slice sign-off run on a partly routed database
==============================================

To give every check a figure, the slice's global route from commit 5c00e27 was routed again on
10 threads with the router cut off after two passes (``-droute_end_iter 1``, no antenna repair),
then filled, finished and streamed (``do-5_3_fillcell do-5_route do-finish do-gds``), and its
views were written one corner a session. ``signoff run signoff/rob_slice.toml`` then ran every
check in every mode. The verdict lines are in ``rob_slice_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants, gate-level simulation (synthesized and final netlists)
     - pass; lines 98.6%, branches 98.6%, mutants 90%
   * - equivalence, structure, crossings, SDC, constraints, exceptions
     - pass
   * - placement, macros, grid, antennas, parasitics, corners
     - pass
   * - clocks
     - pass; skew 45.0 ps, port skew 20.1 ps, slew 49.7 ps, latency 243 ps at SS
   * - power
     - 11.13 mW on the workload at TT, of which 7.07 mW is the SRAMs
   * - IR drop
     - pass; 0.132% on VDD and 0.131% on VSS at a clock buffer, against the slice's 0.4%
   * - slack
     - setup -13.3 ps at SS in func and mbist, 13 of 13,333 endpoints; hold +3.6 ps at FF
   * - slew
     - 28 pins over 0.32 ns at SS, worst 0.340 ns
   * - routing
     - 1,315 router markers, 133 shorts
   * - DRC
     - 89 markers in five rules beyond a stock block (M4 bends and spacing, V4 and V5 spacing)
   * - LVS
     - 45 shorts, among them VDD to VSS

The worst setup path runs from ``u_return.slot[1]`` into the enable of a flag group's clock gate.
Every failure of slack, slew, routing, DRC and LVS belongs to a database whose route was cut off,
and stands in ``signoff/pending``. The IR drop is an estimate, since the SRAMs' power is only the
specification's figure and their views are typical only. This database is not what ``make
slice-route`` builds, which runs the router to the end.
