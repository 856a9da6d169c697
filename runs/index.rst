Runs
====

Each row is a run that decided something. Figures are from the flow's own reports at the stage
reached, slow corner for setup and both corners for hold, unless the record says otherwise. The
SRAM timing in every run rests on the platform's typical-only fakeram views, so its slack is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - ``slice_place.rst``
     - rob_slice
     - 97a9fb8
     - detailed placement
     - +42.5 (ideal clock)
     - 0
     - +16.3 slow, +1.0 fast
     - not routed
     - not run
     - core 12,101 um2, 55.9%
   * - ``slice_route.rst``, first attempt
     - rob_slice
     - 31b9f38
     - detailed route, first pass of several
     - met after the tree
     - 0
     - met after 3,325 hold buffers
     - 0 (global route)
     - 14,606 router markers after pass 1
     - 32,525 cells
   * - ``slice_route.rst``, second attempt
     - rob_slice
     - 5c00e27
     - detailed route, third pass, stopped
     - +0.001 after the tree (placement parasitics)
     - 0
     - met after 1,731 hold buffers
     - 0 (global route)
     - 11,868, 1,691 and 1,292 router markers after passes 1 to 3
     - +2.5% from hold repair
   * - ``slice_signoff.rst``
     - rob_slice
     - b0e29af
     - GDS and whole sign-off run, route cut off after two passes
     - -13.3 (extracted, SS)
     - -95.5
     - +3.6 at FF
     - 1,315 router markers
     - 89 DRC, 45 LVS shorts
     - 32,239 cells, 59.4%
   * - ``slice_route.rst``, full route, and ``slice_signoff.rst``
     - rob_slice
     - 5c00e27 (flow), c7b42bd (run)
     - GDS and whole sign-off run
     - -17.7 (extracted, SS)
     - -137
     - +4.4 at FF
     - 4 router markers after 64 passes
     - none beyond a stock block; LVS passes
     - 32,239 cells, 59.4%
   * - ``top_place.rst``
     - rob_top
     - eb96355
     - detailed placement on the placed slice's view
     - 0 (met, ideal clocks)
     - 0
     - -27.7 at FF before the tree
     - not routed
     - not run
     - die 262 x 220 um
   * - ``top_route.rst``, first attempt
     - rob_top
     - 194cbaf
     - global route, not converged
     - -3.6 after the tree (placement parasitics)
     - -4.3
     - met after 3,039 hold buffers
     - 7,449 and falling slowly
     - not run
     - 27,765 cells
   * - ``top_route.rst``, second attempt
     - rob_top
     - 5c00e27
     - global route, not converged, stopped
     - -122 after the tree, ``test_mode`` only
     - -428
     - met after 2,692 hold buffers
     - 3,302, in tiles at the north and south edges
     - not run
     - not counted
   * - ``top_route.rst``, third attempt
     - rob_top
     - 61efd54
     - global route
     - -90 after the tree, ``test_mode`` only
     -
     - met after 2,851 hold buffers
     - 0 after 11 iterations
     - not run
     - 1,036 pin cells landed
   * - ``top_route.rst``, sign-off run
     - rob_top, stale slice abstract
     - d829113
     - GDS and whole sign-off run
     - -88.7 (extracted, SS)
     - -5,292
     - -35.2 at SS, -30.4 at FF
     - 304 router markers
     - LVS and macros fail on the stale slice master
     - 28,049 cells, die 280.53 x 232.47 um
   * - ``top_route.rst``, top on the routed slice's views
     - rob_top
     - d829113
     - GDS and whole sign-off run
     - -136.8 (extracted, SS)
     - -3,938
     - -44.9 at SS, -39.7 at FF
     - 394 router markers
     - DRC passes; LVS 2 shorts
     - 27,026 cells, die 282.15 x 233.55 um
   * - ``top_route.rst``, pin cells under their pin tracks
     - rob_top
     - 8f785c2
     - GDS and whole sign-off run
     - -136.9 (extracted, SS)
     - -2,076
     - -26.9 at SS, -29.4 at FF
     - 324 router markers
     - DRC passes; LVS 2 shorts
     - 27,026 cells; 1,025 of 1,036 pin cells within 27 nm of their pin
   * - ``top_route.rst``, post-route ECO
     - rob_top
     - 935a963
     - repair done, detailed route stopped (DRT-1231)
     - repaired but for ``test_mode`` (flow constraints)
     -
     - 602 hold buffers added
     -
     -
     - no database written
   * - ``slice_route.rst``, gap between stacked SRAMs
     - rob_slice
     - 2d30353
     - global route
     - +0.3 after the post-route repair (estimate)
     - 0
     - met after 876 hold buffers
     - 0
     - not run
     - 7,167 um2, 59%
   * - ``slice_route.rst``, full route with the gap
     - rob_slice
     - 87d5e63
     - sign-off run after the threshold ECO
     - +1.8 (sign-off, SS)
     - 0
     - +3.3 at FF (sign-off)
     - 0
     - 0 router markers after 7 passes; DRC and LVS pass
     - 59.2% (sign-off)
   * - ``top_route.rst``, pin tracks closed for the router
     - rob_top
     - 5161baa
     - detailed route, stopped in pass 8
     - -134.3 after the tree (``test_mode``, free in the flow)
     -
     - met after 2,395 hold buffers
     - 0
     - 67 router markers after pass 7
     -
   * - ``top_grid_ir.rst``
     - rob_top
     - 314fd2d
     - floorplan with power grid
     -
     -
     -
     -
     -
     - grid-only drop 1.51% VDD, 1.49% VSS
   * - ``workload.rst``
     - rob_top RTL
     - 8489742
     - testbench
     -
     -
     -
     -
     -
     - 4.000 fragments a cycle
   * - ``slice_signoff.rst``, hold margin rebuild
     - rob_slice
     - 24238fe
     - GDS and whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.4 (extracted, SS, after 6 threshold swaps)
     - 0
     - +7.2 at FF
     - 0 (global route)
     - no router marker; DRC and LVS pass
     - 33,563 cells, 55.9% placed, 60.5% routed
   * - ``top_route.rst``, closing route, first attempt
     - rob_top
     - 24238fe
     - detailed route, stopped at pass 23
     - -29.2 (global route, after repair)
     - -98
     - +11.3 (global route)
     - 0 after 17 extra iterations
     - 113 router markers, south ones beside M7 straps
     - 27,947 cells
   * - ``top_route.rst``, closing route, second attempt
     - rob_top
     - 9a25909
     - detailed route, stopped at pass 10
     - -29.2 (global route, after repair)
     - -98
     - +11.3 (global route)
     - 0 after 10 extra iterations
     - 93 router markers, all in the north band
     - 27,947 cells
   * - ``top_route.rst``, closing route, and ``ir_rob_top.rst``
     - rob_top
     - a881073 (flow), addec52 (ECO, run)
     - GDS and whole sign-off run
     - -15.1 (extracted, SS)
     - -101
     - +11.3 at FF
     - 0 after 10 extra iterations
     - 7 router markers, 7 LVS shorts; DRC passes
     - 27,947 cells, die 66,353 um2
   * - ``top_route.rst``, fourth route, and ``slice_signoff.rst`` (views of c3d4c08)
     - rob_top
     - f800f76
     - GDS and whole sign-off run; open only clock slew at one leaf
     - +0.9 (extracted, SS)
     - 0
     - +8.1 at FF
     - 0, no slew miss after two repair rounds
     - no router marker after 5 passes; DRC and LVS pass
     - 27,947 cells placed, die 66,353 um2
   * - ``top_route.rst``, fifth route
     - rob_top
     - 767191b (flow), 5f2809b (ECO), d5c33f3 (run)
     - GDS and whole sign-off run with ``--record``: SIGNOFF PASS
     - +1.3 (extracted, SS, after 663 threshold swaps)
     - 0
     - +2.8 at FF
     - 0, no slew miss after two repair rounds
     - no router marker after 6 passes; DRC and LVS pass
     - 28,025 cells, die 66,353 um2
   * - ``top_route.rst``, sixth route, and ``rob_top_signoff.txt``
     - rob_top
     - c0437fd (flow), ed5dcd6 (ECO stage), 65c1acf (run)
     - GDS and whole sign-off run with ``--record``, under the 320 ps limit on every pin and the
       early derate on the slices' views: SIGNOFF PASS
     - +0.6 (extracted, SS, after 847 threshold swaps and an ECO of 9 cells)
     - 0
     - +11.0 at FF
     - 0; repair in five rounds on the routes
     - no router marker after 8 passes and after the ECO's route; DRC and LVS pass
     - 29,142 cells, die 66,353 um2
   * - ``slice_interface.rst``
     - both
     - 967c8ea
     - the slices' ports at the top of 767191b: slew into the slices, the views' clock-to-output
       tables, the constraints that answer them
     - flat -108.4 (scan inputs)
     - n/a
     - flat -2.3 at FF, +14.9 through the views
     - n/a
     - n/a
     - 38 flat slew misses at SS, up to 677 ps
   * - ``top_clock_tree.rst``
     - rob_top
     - 967c8ea (placement)
     - the tree builder's options at the tree stage, parasitics from placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - flat skew 123.7 to 263.9 ps, insertion 561.8 to 567.3 ps
   * - ``own_checks.rst``
     - both
     - 5f2809b (slice), c0437fd and ed5dcd6 (top), 65c1acf (run)
     - own scripts on the final databases
     - flat -0.1 (inside ``u_slice1``)
     - -0.1
     - flat +7.2 at FF
     - n/a
     - n/a
     - no flat slew miss; flat clock skew 148.2 ps
   * - ``handoff.rst``
     - both
     - b6f80bb
     - hand-off views of the databases that pass the command, the top of c0437fd (not a release)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top GDS 282.15 x 235.17 um, four slices
   * - ``release_check.rst``
     - both
     - 409e6fb; f86c70c; 45861fc
     - ``signoff run --release`` on the databases signed off before (top of 767191b): SIGNOFF
       PASS at both levels; a clean ``make signoff`` at f86c70c, stopped by the out-of-memory
       killer in the top's detailed route; ``--release`` on the top of c0437fd: SIGNOFF PASS
     - +1.3 (top), +0.4 (slice)
     - 0
     - +2.8 (top), +7.2 (slice) at FF
     - n/a
     - n/a
     - not release 1.0; the slice rebuilt bit for bit
   * - ``slice_signoff.rst``, setup target
     - rob_slice
     - 24238fe (route), 9788c85 (ECO, views, run)
     - threshold ECO with a 5 ps setup target, GDS and whole sign-off run with ``--record``:
       SIGNOFF PASS; the hold-margin ECO stopped by hand
     - +12.8 (extracted, SS, after 23 threshold swaps)
     - 0
     - +7.2 at FF
     - 0 (global route)
     - none beyond a stock block; LVS passes
     - 33,563 cells
   * - ``own_checks.rst``, setup target
     - both
     - 9788c85 (slice), c0437fd and ed5dcd6 (top), b690436 (run)
     - flat timing on the slice with the setup target
     - flat -0.1 (the top's own path, +0.6 in its sign-off)
     - -0.1
     - flat +7.2 at FF
     - n/a
     - n/a
     - no flat slew miss
   * - ``slice_signoff.rst``, probe of the router stop
     - rob_slice
     - 9788c85 (release run's slice); probe script at the commit that adds it
     - buffering ECO up to its detailed route, the router's pin access alone in its place
     - n/a
     - n/a
     - 13 hold buffers placed for 10 ps, not routed
     - n/a
     - 14 new cells, none moved or flipped; 0 pins without an access point
     - 34,826 cells with fillers
   * - ``release.rst``
     - both
     - 9788c85 (release 1.0); 910ca4b (release bars)
     - ``make signoff`` from a clean clone: both levels rebuilt to GDS with their ECOs, the
       command at each level (SIGNOFF PASS), own scripts, hand-off views; ``--release`` at both
       levels
     - +12.8 (slice), +0.6 (top)
     - 0
     - +7.2 (slice), +11.0 (top) at FF
     - 0
     - none beyond a stock block; LVS passes at both levels
     - release 1.0; the slice's LEF and Liberty views byte-equal to the committed ones, both
       levels' figures equal to their records
   * - ``top_route.rst``, ECO with a 5 ps setup target
     - rob_top
     - 7789a80 (ECO stage and run), on the release run's routed top and slice of 9788c85
     - threshold swaps and repair on an incremental route, both aiming at 5 ps of setup; GDS; the
       command at both levels with ``--record`` (SIGNOFF PASS)
     - +6.9 (extracted, SS, after 917 threshold swaps and 3 resizes)
     - 0
     - +11.0 at FF
     - 0 (incremental global route)
     - no router marker after 8 passes; none beyond a stock block; LVS passes
     - 29,142 cells; 83.12 mW
   * - ``own_checks.rst``, own scripts on the top with the ECO setup target
     - both
     - 7789a80 (top ECO and run), 9788c85 (slice)
     - ``make own-checks``: every script passes but the top's flat clock tree (148.2 and 604.3 ps);
       flat timing in every mode at SS and FF
     - flat +6.1 (the top's own path, +6.9 in its sign-off)
     - 0
     - flat +7.2 at FF (the slice's SRAM input)
     - n/a
     - n/a
     - no flat slew miss; ``flat_timing`` leaves ``signoff/pending``
   * - ``slice_signoff.rst``, the buffering ECO run to its end
     - rob_slice
     - 7789a80 (run), on the release run's slice of 9788c85
     - buffering ECO for 10 ps of hold: 13 hold buffers, one slew buffer, 300 nets on an incremental
       route, one router stop and a retry, 64 passes
     - +13.0 (the ECO's reading, SS)
     - 0
     - +9.44 at FF, short of 10
     - n/a
     - 923 router markers, unchanged over 60 passes; 563 a clock net against a supply rail
     - not taken; the slice stays as signed off
   * - ``slice_signoff.rst``, probe of the markers
     - rob_slice
     - f5cbfbf (probe), on the release run's slice of 9788c85
     - the ECO's incremental route with no change at all, one pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 380 markers by 40% of the pass, then DRT-1231 on an untouched pin
     - the router routes the whole slice again; the ECO's route cannot serve this slice
   * - ``slice_signoff.rst``, a higher hold target at the SRAM inputs
     - rob_slice
     - 6456706 (option and run), from the release run's slice clock tree of 9788c85
     - repair on the global routes with 14 ps of hold uncertainty at the SRAMs' clock pins (76 hold
       buffers), detailed route, threshold ECO, GDS; the command's slack check alone
     - -6.6 (sign-off constraints, SS, nine SRAM write-data inputs)
     - -22.5
     - +8.13 at FF, short of 10
     - 0 (global route)
     - no router marker after 7 passes
     - not taken; the option stays unset
   * - ``slice_signoff.rst``, hold ECO with a whole route
     - rob_slice
     - f9a29c5 (stage and run), on the release run's slice of 9788c85
     - threshold ECO, 45 hold buffers for 14 ps at FF, every wire removed and the slice routed
       again from its guides; GDS, views; the command with ``--record`` (SIGNOFF PASS)
     - +6.3 (extracted, SS)
     - 0
     - +13.5 at FF; the 10 ps margin closed
     - not read: the incremental global route wrote no congestion report
     - no router marker after 7 passes; none beyond a stock block; LVS passes
     - 33,609 cells; 14.598 mW
   * - ``top_route.rst``, on the slice with the hold ECO
     - rob_top
     - f9a29c5 (run), on the release run's routed top of 9788c85
     - both ECOs and the GDS again on the new slice views; the command with ``--record`` (SIGNOFF
       PASS)
     - +6.9 (extracted, SS, after 917 threshold swaps and 3 resizes)
     - 0
     - +11.0 at FF
     - not read: the incremental global route wrote no congestion report
     - no router marker after 8 passes; none beyond a stock block; LVS passes
     - 29,142 cells; 83.12 mW
   * - ``own_checks.rst``, own scripts on the slice with the hold ECO
     - both
     - f9a29c5 (slice hold ECO, top ECOs again, run)
     - ``make own-checks``: every script passes but the top's flat clock tree (148.0 and 604.3 ps);
       flat timing in every mode at SS and FF
     - flat +6.1 (the top's own path), +6.3 (the slices' own path)
     - 0
     - flat +11.6 at FF (the top's own path)
     - n/a
     - n/a
     - no flat slew miss
   * - ``slice_signoff.rst`` and ``top_route.rst``, the stage again and the release bars
     - both
     - 83a2f33 (runs), on the databases of f9a29c5
     - ``make slice-eco`` again in a clean clone: the same result, kept by the stage itself;
       ``signoff run --release`` at both levels (SIGNOFF PASS, records 25 of 25 and 26 of 26)
     - +6.3 (slice), +6.9 (top)
     - 0
     - +13.5 (slice), +11.0 (top) at FF
     - not read
     - no router marker; none beyond a stock block; LVS passes
     - the slice's extraction equal to the first run's apart from its date line
   * - ``top_clock_tree.rst``, fourth attempt: a clock trunk of our own
     - rob_top
     - c70a5d6 and 0027375 (stage), on the top placed at 1a830a8 on the slice views of f9a29c5
     - trunk from the ``clk`` port to a root between the four slice pins, the top's tree from a
       feed beside it, 100 delay buffers setting the top's registers inside the slices' window;
       the tree stage and global routing
     - +1.6 after the tree (+1.2 with the builder's tree); +0.8 after global routing (-8.4)
     - 0
     - +15.0 after the tree; +8.3 after global routing (+14.2)
     - 0 (the builder's tree: 0)
     - n/a
     - flat clock tree 46.2 and 443.9 ps on estimated parasitics, against 136.1 and 585.1 ps; taken
   * - ``top_route.rst``, the top rebuilt with the clock trunk
     - rob_top
     - 1a830a8 (to placement), 0027375 (tree and route), de0d011 (ECO stage and run)
     - detailed route; threshold ECO (12 swaps); buffering ECO with two enlarged clock leaves and the
       whole top routed again; threshold ECO again (no swap; not in the stage from 8186392, whose route
       ECO gives the same database); GDS; the command with ``--record``
       (SIGNOFF PASS)
     - +9.2 (extracted, SS)
     - 0
     - +5.9 at FF
     - 0 (global route)
     - no router marker after 8 passes, and after the ECO's whole route; none beyond a stock
       block; LVS passes
     - 27,548 cells; 82.70 mW
   * - ``own_checks.rst``, own scripts on the rebuilt top
     - both
     - de0d011 (runs)
     - ``make own-checks``' targets: every script passes but the flat clock tree (88.0 and 498.5
       ps, 148.0 and 604.3 on the release's top)
     - flat +6.3
     - 0
     - flat +5.9 at FF (the allocation inputs)
     - n/a
     - n/a
     - no flat slew miss
   * - ``top_route.rst``, the release bars on the rebuilt top
     - both
     - de0d011 (runs)
     - ``signoff run --release`` at both levels (SIGNOFF PASS, records 25 of 25 and 26 of 26)
     - +6.3 (slice), +9.2 (top)
     - 0
     - +13.5 (slice), +5.9 (top) at FF
     - n/a
     - no router marker; none beyond a stock block; LVS passes
     - not a release: no ``make signoff`` from a clean clone
   * - ``regs_powerup.rst``
     - rob_top RTL
     - be0fc77, 373d962
     - bounded proof of the register port's power-up in three reset orders, forced and random
       power-up simulations, MBIST status across ``rst_n``; all fail on ed0c517 and pass after
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_route.rst``, rebuilt on the mended RTL
     - rob_top
     - be0fc77 (synthesis to route), ecebc76 (ECO, GDS, record)
     - synthesis to GDS beside a clean rebuild of the slice, whose views equal the committed ones;
       ECO with a stronger driver at ``al3_ready``; the command with ``--record`` at both levels
       (SIGNOFF PASS)
     - +8.9 (extracted, SS)
     - 0
     - +8.3 at FF
     - 0 (global route)
     - no router marker after 8 passes, and after the ECO's whole route; none beyond a stock
       block; LVS passes
     - 27,367 cells; 82.72 mW
   * - ``own_checks.rst``, own scripts on the top rebuilt on the mended RTL
     - both
     - ecebc76 (runs)
     - ``make own-checks``' targets: every script passes but the flat clock tree (82.4 and 485.8
       ps)
     - flat +6.3
     - 0
     - flat +8.3 at FF
     - n/a
     - n/a
     - no flat slew miss
