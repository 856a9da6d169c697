Own sign-off scripts on the final databases
===========================================

The own scripts ran on the final slice (built at 24238fe, its ECO, final and views again at
5f2809b, equal to 24238fe's netlist) and the top built on it (flow at c0437fd, ECO stage of
ed5dcd6), from the checkout at 65c1acf, the documents aside, after the top's sign-off run with
``--record`` had passed. The timing, clock and drop scripts read the parasitics and voltage tables
of the sign-off runs. Each target of ``make own-checks`` was run on its own (``make own-flat-timing``
and so on); the verdict lines follow, as the scripts printed them. The top of 767191b (the fifth
route, signed off before the top's constraints were tightened) is compared where it differs.

Floorplan and cells
-------------------

::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline INFO slice utilization 60.52% in 6_final.odb (7324 of 12101 um2 of core), not judged
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33563 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 29142 cells), limit 25.0%

The outline script judges the placed utilization, as the specification fixes the outline from the
placed netlist, and reports the routed figure beside it. The hold buffers of the tree and routing
stages take the slice from 55.9% to 60.5%.

Simulations of the final netlists
---------------------------------

::

   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1863 flops
     chain 19: 85 flops (record 19), inverted: flushed
   reset_x: PASS RTL clean and netlist clean
     netlist: scan_out not judged, since it carries the last flop of each chain, is defined only
     while shifting and is not a control output; bits unknown after the resets: 0 1 2 3 4 5 6 7 8
     9 10 11 12 13 14 15 17 19
   mbist_gatesim netlist: PASS clean fail 0000000, fault fail 0002000 (bit 13 expected), done after 2720 clk cycles

Clock-cell drop
---------------

::

   ir_clock_buffers rob_slice: PASS worst drop at a clock cell 0.154% of 0.7 V, limit 0.3%
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.816% of 0.7 V, limit 1.3%

The worst top clock cell is ``u_attr_g_view_0__u_table_u_macro_clkbuf`` (BUFx12), the clock buffer
of an attribute table at the west end of the spine, 0.816% on VSS. The maps and hot spots are in
``ir_rob_slice.rst`` and ``ir_rob_top.rst``. Neither level has a bin that the strap rule takes as a
hot spot, so no strap or via was added.

Clock tree
----------

::

   clock_tree rob_slice func SS: PASS worst clock-pin slew 85.4 ps, skew 45.6 ps, insertion 283.9 ps
     all registers of clk (31164): FAIL skew 148.2 ps (limit 50), latency 420.5 to 568.7 ps, insertion 604.3 ps at u_blend_xbar.out_data[622]$_DFF_P_/CLK (limit 450)
     own registers of clk (5556): FAIL skew 77.6 ps (limit 50), latency 491.1 to 568.7 ps, insertion 604.3 ps at u_blend_xbar.out_data[622]$_DFF_P_/CLK (limit 450)
     u_slice0 registers of clk (6402): FAIL skew 45.4 ps (limit 50), latency 426.1 to 471.5 ps, insertion 502.8 ps
     u_slice1 registers of clk (6402): FAIL skew 45.6 ps (limit 50), latency 471.5 to 517.0 ps, insertion 550.4 ps
     u_slice2 registers of clk (6402): FAIL skew 45.2 ps (limit 50), latency 420.5 to 465.6 ps, insertion 496.6 ps
     u_slice3 registers of clk (6402): FAIL skew 45.1 ps (limit 50), latency 469.2 to 514.3 ps, insertion 547.7 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 177.3 ps, skew 148.2 ps, insertion 604.3 ps

(The per-slice lines are shortened here: each ends with its worst register, a slice's MBIST
address flop.) Flat, the slices' registers are clocked 420 to 517 ps after the clock pin and the
top's own 491 to 569 ps, so the flat skew is the gap between the two trees plus each one's own
spread; the top's own registers alone spread by 77.6 ps. On the top of 767191b the figures were
157.7 ps and 590.1 ps. The tree builder's options tried against it are in ``top_clock_tree.rst``;
none reaches the targets. The worst clock-pin slew at SS, 177.3 ps, is at the input of the root
buffer ``clkbuf_0_clk``, on the wire from the ``clk`` pin; sign-off's clock slew at TT passes at
every register (52.9 ps).

Timing views against the slice
------------------------------

::

   view_arcs rob_slice SS: view above the earliest arrival by up to 12.7% on 132 outputs; above the latest by 6.1 to 34.6 ps
   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: view above the earliest arrival by up to 11.7% on 132 outputs; above the latest by 2.6 to 14.6 ps
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]

The check was seen to fail on a copy of the top's constraints with the derate at 0.95
(``slice_interface.rst``).

Flat timing
-----------

Both netlists are read flat, with the sign-off run's extraction of each level, and the port
budgets refer to the same registers as the top's own run. The script also counts slew misses
against the cells' limits and, in the functional and MBIST modes, checks that every endpoint of a
scan input is an SI pin whose flop has SE held at 0, the premise of those modes' false path::

   flat_timing func SS: FAIL setup WNS -0.1 ps TNS -0.1 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 209.0 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 714.4 ps TNS 0.0 ps, hold WNS 39.4 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 857.8 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: FAIL setup WNS -0.1 ps TNS -0.1 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 209.0 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0

The one miss is inside ``u_slice1``: ``u_head.head_fields[8]`` into the clock gate of
``u_head.g_bank[1]``, the slice's own worst path, which its sign-off meets by 0.4 ps and which
``u_slice0`` meets flat by 0.5 ps. Closing it needs setup margin in the slice. The same script on
the top of 767191b read setup -108.4 ps at SS on the scan inputs, hold -2.3 ps at FF at slice
outputs and 38 slew misses at SS (``slice_interface.rst``). With the scan premise broken (a copy of
the functional constraints with ``scan_en`` left free) the script fails::

   flat_timing func SS: FAIL setup WNS -18.1 ps TNS -22.8 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, 20 of 20 scan-input endpoints not an SI pin held by SE at 0, first u_cmpl.slice_tag[8]$_DFFE_PP_/SI

That run was on the top before its last ECO (setup -18.1 ps there is the shader-return input that
the ECO mended).

Flat timing on the slice with the setup target
----------------------------------------------

``make own-flat-timing OWN_DIR=build/own_new``, run at b690436 on the slice of 9788c85 (threshold
ECO with a 5 ps setup target, its parasitics from the ``--record`` run at 9788c85) and the same
top (c0437fd, ECO stage ed5dcd6, parasitics of the run at 65c1acf)::

   flat_timing func SS: FAIL setup WNS -0.1 ps TNS -0.1 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 209.0 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 714.4 ps TNS 0.0 ps, hold WNS 39.4 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 857.8 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: FAIL setup WNS -0.1 ps TNS -0.1 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 209.0 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0

The figures round as before, but the failing path is another. The slice's paths in ``u_slice1``
now pass; the miss is the top's own worst path, ``u_return_xbar.entry_valid[6]`` into
``u_return_xbar.g_slice[0].output_data[68]``, which the top's sign-off meets by +0.58 ps. The launch
clock is the same to 0.1 ps in both reports (556.6 ps at the register). The capture clock arrives
0.7 ps earlier flat (1486.5 ps against 1487.2 ps), from ``clkbuf_leaf_2_clk`` on (35.9 ps against
36.3 ps there): that leaf buffer drives ``delaybuf_37_clk`` and the ``clk`` pin of ``u_slice0``,
whose load flat is the slice's own clock net in place of the view's pin capacitance. Closing it
needs setup margin in the top's ECO as in the slice's, which changes the top; that was not run to
an end this time.

Own scripts on the top with the ECO setup target (7789a80)
----------------------------------------------------------

The top's ECOs now aim at 5 ps of setup at SS (``top_route.rst``, ECO with a 5 ps setup target).
``make own-checks``, run at 7789a80 in a clean clone after both levels' ``--record`` runs at that
commit, on the release's slice (9788c85) and the top of the release's route with the ECO stage of
7789a80, reading the parasitics and voltage tables of those runs (06:00 to 06:46; the flat timing
was also run alone beforehand, ``make own-flat-timing OWN_DIR=build/own_flat``, with the same
lines). ``make`` exits 2, since the top's clock tree fails::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline INFO slice utilization 60.52% in 6_final.odb (7324 of 12101 um2 of core), not judged
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   outline PASS channel 9.984 um between u_slice1 and u_slice0, limit 10.0 um
   outline PASS channel 9.984 um between u_slice2 and u_slice3, limit 10.0 um
   outline PASS channel 9.984 um between u_slice3 and u_slice2, limit 10.0 um
   outline: PASS slice utilization 55.90% placed (60.52% in 6_final.odb, not judged), aspect 1.5000, widest channel 9.984 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33563 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 29142 cells), limit 25.0%
   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1863 flops
   reset_x: PASS RTL clean and netlist clean
   mbist_gatesim netlist: PASS clean fail 0000000, fault fail 0002000 (bit 13 expected), done after 2720 clk cycles
   view_arcs rob_slice SS: view above the earliest arrival by up to 12.7% on 132 outputs; above the latest by 6.1 to 34.6 ps
   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: view above the earliest arrival by up to 11.7% on 132 outputs; above the latest by 2.6 to 14.6 ps
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]
   flat_timing func SS: PASS setup WNS 6.1 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 212.3 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 714.4 ps TNS 0.0 ps, hold WNS 39.4 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 857.8 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: PASS setup WNS 6.1 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 212.3 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   clock_tree rob_slice func SS: PASS worst clock-pin slew 85.4 ps, skew 45.6 ps, insertion 283.9 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 177.3 ps, skew 148.2 ps, insertion 604.3 ps
   clock_tree rob_top func FF: PASS worst clock-pin slew 119.2 ps, latency not held in this mode and corner
   clock_tree rob_top shift SS: PASS worst clock-pin slew 177.3 ps, latency not held in this mode and corner
   clock_tree rob_top shift FF: PASS worst clock-pin slew 119.2 ps, latency not held in this mode and corner
   clock_tree rob_top mbist SS: PASS worst clock-pin slew 177.3 ps, latency not held in this mode and corner
   clock_tree rob_top mbist FF: PASS worst clock-pin slew 119.2 ps, latency not held in this mode and corner
   ir_clock_buffers rob_slice: PASS worst drop at a clock cell 0.154% of 0.7 V, limit 0.3%
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.816% of 0.7 V, limit 1.3%

The worst setup path at SS is ``sr2_data[52]`` into
``u_return_xbar.g_port[2].g_entry[1].stored[52]``, the top's own worst path in its sign-off (+6.86
ps there, +6.1 ps flat). The earlier miss, ``entry_valid[6]`` into ``output_data[68]``, is not among
the five worst setup paths that the report lists (+6.1 to +8.4 ps). Every mode and corner passes, so
the ``flat_timing`` row is gone from ``signoff/pending``. Every other script gives the figures of
the release run, the top's flat clock tree included, which stays open at 148.2 ps and 604.3 ps. Hold
at FF (+7.2 ps, from ``u_slice0``'s MBIST address register into ``g_field[1].u_sram``) is the
slice's own margin, which stays open.

Own scripts on the slice with the hold ECO (f9a29c5)
----------------------------------------------------

The slice's hold ECO routes the whole slice again (``slice_signoff.rst``, sixth attempt), and the
top's ECOs and GDS were run again on its views (``top_route.rst``). ``make own-checks`` ran at
f9a29c5 in the clone, after both levels' ``--record`` runs at that commit, and read the
parasitics and voltage tables of those runs (13:18 to 14:00). ``make`` exits 2, since the top's
clock tree fails::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline INFO slice utilization 60.56% in 6_final.odb (7329 of 12101 um2 of core), not judged
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   outline PASS channel 9.984 um between u_slice1 and u_slice0, limit 10.0 um
   outline PASS channel 9.984 um between u_slice2 and u_slice3, limit 10.0 um
   outline PASS channel 9.984 um between u_slice3 and u_slice2, limit 10.0 um
   outline: PASS slice utilization 55.90% placed (60.56% in 6_final.odb, not judged), aspect 1.5000, widest channel 9.984 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33609 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 29142 cells), limit 25.0%
   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1863 flops
   reset_x: PASS RTL clean and netlist clean
   mbist_gatesim netlist: PASS clean fail 0000000, fault fail 0002000 (bit 13 expected), done after 2720 clk cycles
   view_arcs rob_slice SS: view above the earliest arrival by up to 12.7% on 132 outputs; above the latest by 6.6 to 34.6 ps
   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: view above the earliest arrival by up to 11.7% on 132 outputs; above the latest by 2.8 to 14.5 ps
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]
   flat_timing func SS: PASS setup WNS 6.1 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 212.3 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 714.4 ps TNS 0.0 ps, hold WNS 39.4 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 857.8 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: PASS setup WNS 6.1 ps TNS 0.0 ps, hold WNS 37.1 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 212.3 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   clock_tree rob_slice func SS: PASS worst clock-pin slew 82.1 ps, skew 45.9 ps, insertion 284.5 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 177.3 ps, skew 148.0 ps, insertion 604.3 ps
   clock_tree rob_top func FF: PASS worst clock-pin slew 119.2 ps, latency not held in this mode and corner
   clock_tree rob_top shift SS: PASS worst clock-pin slew 177.3 ps, latency not held in this mode and corner
   clock_tree rob_top shift FF: PASS worst clock-pin slew 119.2 ps, latency not held in this mode and corner
   clock_tree rob_top mbist SS: PASS worst clock-pin slew 177.3 ps, latency not held in this mode and corner
   clock_tree rob_top mbist FF: PASS worst clock-pin slew 119.2 ps, latency not held in this mode and corner
   ir_clock_buffers rob_slice: PASS worst drop at a clock cell 0.154% of 0.7 V, limit 0.3%
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.816% of 0.7 V, limit 1.3%

Hold at FF, flat, is now +11.6 ps on the top's own worst path, ``u_attr.g_view[2].head_data[80]``
into an entry's stored fragment (+10.99 ps in the top's sign-off). Before the slice's ECO, the
worst flat hold was +7.2 ps at a slice's SRAM input. Flat setup at SS is +6.1 ps on the top's
``sr2_data[52]`` path, as before. The slices' own worst path, ``u_return.slot[2]`` into an entry's
clock gate, reads +6.3 ps in ``u_slice1`` and +6.4 ps in the others, against +6.32 ps in the
slice's own run. The slice's clock tree alone reads 45.9 ps of skew and 284.5 ps of insertion
(45.6 and 283.9 before). The flat tree stays open at 148.0 ps and 604.3 ps. Every other script
passes, as it did on the release's slice.

Own scripts on the rebuilt top (de0d011)
----------------------------------------

The top was rebuilt from synthesis on the slice's final views, with the clock trunk of
``top_clock_tree.rst`` (``top_route.rst``). The own scripts ran at de0d011 in the clone on both
levels' final databases, with the parasitics and voltage tables of the two ``--record`` runs at that
commit. The targets of ``make own-checks`` were started side by side once the top's sign-off run had
written its parasitics, and ``ir_clock_buffers`` after that run ended. The three simulation scripts
then failed to compile: each builds the shared cell models in ``build/own/cells`` when they are
missing, and three at once left a file that held only the clock-gate models. They were run again one
after another and pass. ``make own-checks`` itself runs its targets in turn and does not meet this,
but the scripts are not safe to run side by side::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   outline PASS channel 9.984 um between u_slice1 and u_slice0, limit 10.0 um
   outline PASS channel 9.984 um between u_slice2 and u_slice3, limit 10.0 um
   outline PASS channel 9.984 um between u_slice3 and u_slice2, limit 10.0 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33609 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 27548 cells), limit 25.0%
   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1871 flops
   reset_x: PASS RTL clean and netlist clean
   mbist_gatesim netlist: PASS clean fail 0000000, fault fail 0002000 (bit 13 expected), done after 2720 clk cycles
   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]
   flat_timing func SS: PASS setup WNS 6.3 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 224.1 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 693.1 ps TNS 0.0 ps, hold WNS 38.9 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 843.6 ps TNS 0.0 ps, hold WNS 13.5 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: PASS setup WNS 6.3 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 224.1 ps TNS 0.0 ps, hold WNS 5.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
     all registers of clk (6402): PASS skew 45.9 ps (limit 50), latency 219.8 to 265.7 ps, insertion 284.5 ps
   clock_tree rob_slice func SS: PASS worst clock-pin slew 82.1 ps, skew 45.9 ps, insertion 284.5 ps
     all registers of clk (31164): FAIL skew 88.0 ps (limit 50), latency 376.8 to 464.8 ps, insertion 498.5 ps
     own registers of clk (5556): FAIL skew 69.4 ps (limit 50), latency 395.4 to 464.8 ps, insertion 498.5 ps
     u_slice0 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 382.5 to 428.3 ps, insertion 458.4 ps
     u_slice1 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 376.8 to 422.6 ps, insertion 452.3 ps
     u_slice2 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 383.2 to 429.0 ps, insertion 459.2 ps
     u_slice3 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 376.8 to 422.6 ps, insertion 452.4 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 171.4 ps, skew 88.0 ps, insertion 498.5 ps
   clock_tree rob_top func FF: PASS worst clock-pin slew 134.9 ps, latency not held in this mode and corner
   clock_tree rob_top shift SS: PASS worst clock-pin slew 171.4 ps, latency not held in this mode and corner
   clock_tree rob_top shift FF: PASS worst clock-pin slew 134.9 ps, latency not held in this mode and corner
   clock_tree rob_top mbist SS: PASS worst clock-pin slew 171.4 ps, latency not held in this mode and corner
   clock_tree rob_top mbist FF: PASS worst clock-pin slew 134.9 ps, latency not held in this mode and corner
   ir_clock_buffers rob_slice: PASS worst drop at a clock cell 0.154% of 0.7 V, limit 0.3%
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.818% of 0.7 V, limit 1.3%

(The per-slice lines are shortened here.) Every script passes but the flat clock tree, which now
reads 88.0 ps and 498.5 ps against 148.0 and 604.3 ps on the release's top. Flat setup at SS is +6.3
ps. Flat hold at FF is +5.9 ps on the allocation input ``al0_data[2]`` into
``u_alloc_in.g_lane[0].captured[2]``, the top's own worst hold in its sign-off too (+5.9 ps), and
the next paths are allocation inputs as well (``al2_data[28]``, +7.3 ps). On the release's top it was +11.6 ps on an
attribute-table path. The rebuilt top's repair on global routes ended at +8.3 ps of hold, short of
its 15 ps margin, and its ECO mends hold to 0 ps only.

Own scripts on the top rebuilt on the mended RTL (ecebc76)
----------------------------------------------------------

The top was built again from synthesis on the RTL of be0fc77 (``top_route.rst``), and the slice
was rebuilt from a clean checkout. The own scripts ran at ecebc76 in the clone on both levels'
final databases, with the parasitics and voltage tables of the two ``--record`` runs at that commit.
The outline, SLVT and three simulation scripts ran in turn during the top's sign-off run, the first
simulation script alone so that the shared cell models were built once. ``view_arcs``,
``flat_timing`` and ``clock_tree`` ran side by side once the top's run had written its parasitics,
and ``ir_clock_buffers`` after that run ended::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   outline PASS channel 9.984 um between u_slice1 and u_slice0, limit 10.0 um
   outline PASS channel 9.984 um between u_slice2 and u_slice3, limit 10.0 um
   outline PASS channel 9.984 um between u_slice3 and u_slice2, limit 10.0 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33609 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 27367 cells), limit 25.0%
   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1871 flops
   reset_x: PASS RTL clean and netlist clean
   mbist_gatesim netlist: PASS clean fail 0000000, fault fail 0002000 (bit 13 expected), done after 2720 clk cycles
   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]
   flat_timing func SS: PASS setup WNS 6.3 ps TNS 0.0 ps, hold WNS 33.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing func FF: PASS setup WNS 218.2 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing shift SS: PASS setup WNS 683.3 ps TNS 0.0 ps, hold WNS 37.6 ps TNS 0.0 ps, 0 slew misses
   flat_timing shift FF: PASS setup WNS 851.8 ps TNS 0.0 ps, hold WNS 11.1 ps TNS 0.0 ps, 0 slew misses
   flat_timing mbist SS: PASS setup WNS 6.3 ps TNS 0.0 ps, hold WNS 33.9 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
   flat_timing mbist FF: PASS setup WNS 218.2 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps, 0 slew misses, scan inputs reach 20 SI pins, each with SE at 0
     all registers of clk (6402): PASS skew 45.9 ps (limit 50), latency 219.8 to 265.7 ps, insertion 284.5 ps
   clock_tree rob_slice func SS: PASS worst clock-pin slew 82.1 ps, skew 45.9 ps, insertion 284.5 ps
     all registers of clk (31164): FAIL skew 82.4 ps (limit 50), latency 370.9 to 453.3 ps, insertion 485.8 ps
     own registers of clk (5556): FAIL skew 69.1 ps (limit 50), latency 384.2 to 453.3 ps, insertion 485.8 ps
     u_slice0 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 375.7 to 421.5 ps, insertion 451.1 ps
     u_slice1 registers of clk (6402): PASS skew 45.8 ps (limit 50), latency 370.9 to 416.7 ps, insertion 446.0 ps
     u_slice2 registers of clk (6402): FAIL skew 45.8 ps (limit 50), latency 377.2 to 422.9 ps, insertion 452.6 ps
     u_slice3 registers of clk (6402): PASS skew 45.8 ps (limit 50), latency 371.1 to 416.9 ps, insertion 446.2 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 139.2 ps, skew 82.4 ps, insertion 485.8 ps
   clock_tree rob_top func FF: PASS worst clock-pin slew 108.8 ps, latency not held in this mode and corner
   clock_tree rob_top shift SS: PASS worst clock-pin slew 139.2 ps, latency not held in this mode and corner
   clock_tree rob_top shift FF: PASS worst clock-pin slew 108.8 ps, latency not held in this mode and corner
   clock_tree rob_top mbist SS: PASS worst clock-pin slew 139.2 ps, latency not held in this mode and corner
   clock_tree rob_top mbist FF: PASS worst clock-pin slew 108.8 ps, latency not held in this mode and corner
   ir_clock_buffers rob_slice: PASS worst drop at a clock cell 0.154% of 0.7 V, limit 0.3%
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.813% of 0.7 V, limit 1.3%

Every script passes but the flat clock tree, which reads 82.4 ps and 485.8 ps against 88.0 and
498.5 ps on the top of de0d011. The top's own registers spread 69.1 ps (69.4 ps before), and the
slices' registers now lie at 370.9 to 422.9 ps. Flat setup at SS is +6.3 ps, on the slice's own
worst path as before. Flat hold at FF is +8.3 ps, the top's worst hold in its sign-off too
(``u_attr.g_view[0].head_data[34]`` into ``u_attr.g_view[0].primitive_q[2]``).
