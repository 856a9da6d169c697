Own sign-off scripts on the final databases
===========================================

``make own-checks`` ran every own script on the final slice (built at 24238fe, its ECO, final and
views again at 5f2809b, equal to 24238fe's netlist) and the top built on it (flow at 767191b,
threshold ECO of 5f2809b), from the checkout at d5c33f3. The timing, clock and drop scripts read
the parasitics and voltage tables of the sign-off runs. The slice's run had passed. The top's run
of the same database was still going when the scripts started, and was started again while they
ran (the first failed only ``levels``, the second passed), so the scripts may have read either
run's output; it was not checked which. The verdict lines follow, as the scripts printed them. A
run on the top of f800f76, the fourth route, is compared where it differs.

Floorplan and cells
-------------------

::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline INFO slice utilization 60.52% in 6_final.odb (7324 of 12101 um2 of core), not judged
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33563 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 28025 cells), limit 25.0%

The outline script judges the placed utilization, as the specification fixes the outline from the
placed netlist, and reports the routed figure beside it. The hold buffers of the tree and routing
stages take the slice from 55.9% to 60.5%.

Simulations of the final netlists
---------------------------------

::

   scan_shift rob_slice: PASS 4 of 4 chains flushed, longest 1607 flops
   scan_shift rob_top: PASS 20 of 20 chains flushed, longest 1881 flops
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
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.846% of 0.7 V, limit 1.3%

The worst top clock cell is ``clkbuf_leaf_0_clk`` (BUFx12) in the allocation lanes at the west end
of the spine, 5.92 mV on VSS. The maps and hot spots are in ``ir_rob_slice.rst`` and ``ir_rob_top.rst``. Neither level
has a bin that the strap rule takes as a hot spot, so no strap or via was added.

Clock tree
----------

::

   clock_tree rob_slice func SS: PASS worst clock-pin slew 85.4 ps, skew 45.6 ps, insertion 283.9 ps
     all registers of clk (31164): FAIL skew 157.7 ps (limit 50), latency 397.6 to 555.3 ps, insertion 590.1 ps
     own registers of clk (5556): FAIL skew 89.4 ps (limit 50), latency 465.9 to 555.3 ps
     u_slice0 registers of clk (6402): FAIL skew 45.1 ps (limit 50), latency 397.6 to 442.7 ps, insertion 472.3 ps
     u_slice3 registers of clk (6402): FAIL skew 45.3 ps (limit 50), latency 434.5 to 479.8 ps, insertion 511.1 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 134.5 ps, skew 157.7 ps, insertion 590.1 ps

Flat, the slices' registers are clocked 398 to 480 ps after the clock pin and the top's own 466 to
555 ps, so the flat skew is the gap between the two trees plus each one's own spread. The tree
builder balances the top's registers against the slices' insertion as their timing views give it,
and the top's registers still come out about 70 ps later than the slices'. Against the top of
a881073 the flat skew went from 189.7 to 157.7 ps and the insertion from 654.5 to 590.1 ps, since
the views lost the driving cell (68 delay buffers where the tree builder had put 81) and the
leaf buffers now stand among their sinks. The worst clock-pin slew at SS, 134.5 ps, is at the
input of the TAP clock's root buffer ``clkbuf_0_tck``, on the wire from its pin; sign-off's clock
slew at TT passes at every pin (53.6 ps). Balancing the two trees was not worked on.

Flat timing
-----------

Both netlists are read flat, with the sign-off run's extraction of each level, and the port
budgets refer to the same registers as the top's own run::

   flat_timing func SS: FAIL setup WNS -108.4 ps TNS -292.4 ps, hold WNS 17.5 ps TNS 0.0 ps
   flat_timing func FF: FAIL setup WNS 123.0 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -4.4 ps
   flat_timing shift SS: PASS setup WNS 674.3 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps
   flat_timing shift FF: PASS setup WNS 841.6 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
   flat_timing mbist SS: FAIL setup WNS -108.4 ps TNS -292.4 ps, hold WNS 17.5 ps TNS 0.0 ps
   flat_timing mbist FF: FAIL setup WNS 123.0 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -4.4 ps

Shift passes at both corners. Functional and MBIST timing are the same, as their constraints are.
On the top of f800f76 the same script read setup -87.4 ps at SS and hold -1.1 ps at FF.

Every setup miss at SS is a ``scan_in`` port into a slice's first scan flop
(``scan_in[2]`` into ``u_slice0/u_issue.iss_data[62]``, -108.4 ps), a path that only shift mode
uses but that functional constraints time, since they hold ``scan_en`` low only at the top's port.
The hold misses at FF are slice outputs: ``u_slice0/u_issue.iss_data[107]`` into
``u_attr.g_view[0].skid_data[107]`` (-2.3 ps) and two more. The top's own run, through the slice's
timing view, reads +14.9 ps on that path, so flat and hierarchical hold differ by 17 ps at these
ports, down from 24 ps on the top of a881073: the slice's views now leave out the constraints'
driving cell, which had added about 25 ps of clock insertion to every arc. The rest of the gap is
more than the 4 to 6 ps that the specification allows for, and its cause was not found.
