Release 1.0
===========

Release 1.0 is commit 9788c85. ``make signoff`` was run from a clean clone of that commit, with no
``build/`` folder, and rebuilt both levels from RTL to GDS, ECOs included, ran the sign-off command
at each level, the own scripts and the hand-off views. ``signoff run --release`` was then run at
both levels on the databases that it built, from a clean clone of 910ca4b, whose flow, constraints
and configurations are those of 9788c85 and whose ``runs/signoff.csv`` holds the slice's record of
9788c85 (the commits between them change run records, documents and ``signoff/pending`` only).

The run
-------

A first run of ``make signoff`` from a clean clone of 9788c85 started at 18:06 UTC on 26 December
2026. It rebuilt both levels, gave SIGNOFF PASS at both (slice 21:45, top 22:20) and had run the own
scripts as far as the slice's clock tree when the machine it ran on was replaced, at about 22:50,
before the top's clock-tree and clock-cell scripts and the hand-off views had run. Its build folder
and logs went with the machine, so nothing below is taken from it.

The run recorded here is the second, on the new machine: ``make signoff`` from a fresh clean clone
of 9788c85, with no ``build/`` folder, started at 23:01 UTC and ended at 04:18 on 27 December (316
minutes), with exit status 2, make's status for a failed recipe, since two own scripts fail. It ran
on 10 threads for the slice and 12 for the top, as pinned. Beside it ran, at low priority: three
runs of a 3-thread probe of the slice's buffering ECO during the top's placement, global route and
the start of its detailed route (00:58 to 01:33, ``slice_signoff.rst``), the slice's ``--release``
run (4 jobs, 01:21 to 01:54), the landing check (``bash .ci/run``, 01:53 to 02:12, during the top's
detailed route) and the top's ``--release`` run (4 jobs, from 02:55). No other detailed route ran
beside the release's. The slice's detailed route ran alone and took 75 minutes, against 59 alone on
the machine of ``slice_signoff.rst``; the top's took 53 minutes with the two low-priority runs
beside it, against 35 in the first run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - slice, synthesis to views
     - 23:02 to 00:40
     - detailed route clean after 7 passes (75 minutes); threshold ECO of 23 cells (setup -3.60 to
       +12.78 ps, hold +7.19 ps as the ECO reads them); LEF and the three Liberty views equal byte
       for byte to ``views/rob_slice``, which the top is built on
   * - top, synthesis to GDS
     - 00:40 to 02:52
     - repair on the global routes in five rounds as before (the fifth starting at one slew miss
       and setup +0.8 ps); detailed route clean after 8 passes (53 minutes, 21.2 GB at its peak);
       threshold ECO of 847 swaps (setup -144.45 to -17.63 ps as it reads them), then the ECO of 9
       cells on an incremental route of 202 nets (setup +0.58 ps, hold +11.01 ps, no router
       marker): the same counts and figures as the signed-off top's (``top_route.rst``)
   * - sign-off command, slice
     - 02:52 to 03:04
     - SIGNOFF PASS, 29 checks
   * - sign-off command, top
     - 03:04 to 03:28
     - SIGNOFF PASS, 29 checks
   * - own scripts
     - 03:28 to 04:10
     - every script passes but two, on the two open flat targets: ``flat_timing`` (func and mbist
       at SS, setup -0.1 ps) and the top's ``clock_tree`` (func at SS, skew 148.2 ps, insertion
       604.3 ps), as in ``own_checks.rst``; ``make signoff`` therefore ends with a failed status
   * - hand-off views
     - 04:10 to 04:18
     - both levels' views and the manifest written (below)

The command's lines, as ``make signoff`` printed them::

   SIGNOFF PASS rob_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   figures: ... power_mw=14.598 period_ns=1 setup_slack_ns=0.012776 hold_slack_ns=0.00719 ...
   SIGNOFF PASS rob_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=66353 ... power_mw=83.122 period_ns=1 setup_slack_ns=0.000582 hold_slack_ns=0.01103 ...

``lock`` is not applicable in a clone, which has no locked limits beside it to compare with; the
limits files that the configurations include are the project's own copies in ``signoff/``.

The own scripts' verdict lines::

   outline: PASS slice utilization 55.90% placed (60.52% in 6_final.odb, not judged), aspect 1.5000, widest channel 9.984 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33563 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 29142 cells), limit 25.0%
   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1863 flops
   reset_x: PASS RTL clean and netlist clean
   mbist_gatesim netlist: PASS clean fail 0000000, fault fail 0002000 (bit 13 expected), done after 2720 clk cycles
   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]
   flat_timing func SS: FAIL setup WNS -0.1 ps TNS -0.1 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 209.0 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 714.4 ps TNS 0.0 ps, hold WNS 39.4 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 857.8 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: FAIL setup WNS -0.1 ps TNS -0.1 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 209.0 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   clock_tree rob_slice func SS: PASS worst clock-pin slew 85.4 ps, skew 45.6 ps, insertion 283.9 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 177.3 ps, skew 148.2 ps, insertion 604.3 ps
   ir_clock_buffers rob_slice: PASS worst drop at a clock cell 0.154% of 0.7 V, limit 0.3%
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.816% of 0.7 V, limit 1.3%

Figures against the README
--------------------------

Every figure of the README's table that the release run measures again is the same. The slice's
line of figures equals its record of 9788c85 (setup +12.776 ps at SS, hold +7.19 ps at FF,
14.598 mW, 30,524 synthesized cells, die 12,345 um2) and the top's equals its record of 65c1acf
(setup +0.582 ps, hold +11.03 ps, 83.122 mW, 22,331 synthesized cells, die 66,353 um2); the top's
drop is 0.817% on VDD and 0.827% on VSS, its port skew 44.2 ps at SS and its clock slew 52.9 ps at
TT; the own scripts' figures are those of the table. No figure in the README needed correcting;
its rows now name the release run where it measured them again.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 4 --out build/signoff/NAME_release``, at low priority,
from a clean clone of 910ca4b with its ``build`` linked to the release run's: the slice from 01:21
to 01:54, beside the top's build, and the top from 02:55 to 03:54, beside ``make signoff``'s own
sign-off runs and own scripts. Both compare their figures with ``runs/signoff.csv``::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rob_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Hand-off views
--------------

The manifest that ``make handoff`` wrote in the release run (``build/handoff/manifest.txt``), with
each GDS's top cell and size and the SHA-256 checksum of every file. The top's GDS is not
committed::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout 9788c85
   0c416732cafb850baddc7c08382d2b88c7b3a46f36490f42582f6f199acc3fe4  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   a3bfcbb1ddc8b6c7a829903af3bce15eb304019d9b8fd10a44462f76ac996b8d  rob_top/rob_top.v
   a3100d3c3862ea1ea77ee8d3962691d209419197a3801eb2144ca594b8ad1eff  rob_top/rob_top_FF.lib
   b18454d49a05d3c1c98fa32f8587ff0e42e3ccf2bbd25359582ceb6e5ca5e518  rob_top/rob_top_FF.spef
   a1a6a8f5adf7bb7df3ad8e1c3ce1ab41ff0b7317a49454616c6bcd5aee13b8d5  rob_top/rob_top_SS.lib
   b18454d49a05d3c1c98fa32f8587ff0e42e3ccf2bbd25359582ceb6e5ca5e518  rob_top/rob_top_SS.spef
   22a7d0b48c830a68b10df853ecbe8278ca7a9f8aa3a4c67a3037065e795dfeb6  rob_top/rob_top_TT.lib
   b18454d49a05d3c1c98fa32f8587ff0e42e3ccf2bbd25359582ceb6e5ca5e518  rob_top/rob_top_TT.spef
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_func.sdc
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_mbist.sdc
   dc5281f996871b1450190f3e58b258591c3d48a019b17d683f886a453bde3653  rob_top/rob_top_shift.sdc
   a37bb65d7ccfe2e245304be7bd91ea55792f2fdecaea449a5d5273bcb9c2fc23  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   1124a23bc391748170b54c0a5eb93a87ac3cfb403a772388c170e833ca50c121  rob_slice/rob_slice.v
   21b90cc01fec509b1bdb9f4925e922696f041bbb87fb67f0685cc7091ea0ade6  rob_slice/rob_slice_FF.lib
   612d859eb561df3bae73e0d9f11ffe303724fc01d5967fb72a146f458e306e8c  rob_slice/rob_slice_FF.spef
   f6c94224a6a8314e1db4d9d952b42f6c48c52679ff6b631cc532561a6fd101b1  rob_slice/rob_slice_SS.lib
   612d859eb561df3bae73e0d9f11ffe303724fc01d5967fb72a146f458e306e8c  rob_slice/rob_slice_SS.spef
   a083e5016532f639a2b6513a5eebd523e594461fcd75c6d078e66612039d1d84  rob_slice/rob_slice_TT.lib
   612d859eb561df3bae73e0d9f11ffe303724fc01d5967fb72a146f458e306e8c  rob_slice/rob_slice_TT.spef
   61df90de4feeb43ecd4b1b2edcb7bc0a55b747ae3c5992b7d3ebb1813ef455c4  rob_slice/rob_slice_func.sdc
   61df90de4feeb43ecd4b1b2edcb7bc0a55b747ae3c5992b7d3ebb1813ef455c4  rob_slice/rob_slice_mbist.sdc
   342a65ec0baa62918584bc5f6ff52863d13fa079c81c3569f8c6fdbadce0bf3b  rob_slice/rob_slice_shift.sdc

As in ``handoff.rst``, the three SPEF files of a level are equal (one extraction deck for every
corner) and so are the func and mbist SDCs. Against the views built before the release on the
earlier slice (``handoff.rst``), the top's LEF, netlist, Liberty views and SDCs are the same files.
Its GDS differs, since the slice merged into it is the release's, and so does its SPEF, whose
header carries the date of extraction; whether anything else in it differs was not looked into,
since the earlier files went with the earlier machine.

Landing check
-------------

``bash .ci/run`` in a clean clone of 9788c85 with an empty HOME, at low priority while the release
run's own scripts and hand-off views ran (03:55 to 04:09, 800 s)::

   3 passed, 0 failed

It passed as well at 5838549 (the probe of the slice ECO added, 1,156 s beside the top's detailed
route), and ``.ci/run`` is the same at both commits.

What stays open
---------------

Three targets that only the own scripts measure stay open in ``signoff/pending``, each with its
figure, cause and attempts: the slice's hold margin, flat timing and the flat clock tree. The
design passes the sign-off command at both levels but is not signed off against those three.
