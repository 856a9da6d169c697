Own sign-off scripts on the final databases
===========================================

``make own-checks`` ran every own script on the slice built at commit 24238fe and the top built on
it at a881073 with the threshold ECO of addec52, after both levels' whole ``signoff`` runs, whose
parasitics and voltage tables the timing, clock and drop scripts read. The verdict lines follow,
as the scripts printed them.

Floorplan and cells
-------------------

::

   outline PASS slice utilization 55.90% placed (6764 of 12101 um2 of core in 3_place.odb), target 56.0% +- 2.0
   outline INFO slice utilization 60.52% in 6_final.odb (7324 of 12101 um2 of core), not judged
   outline PASS slice outline 136.080 x 90.720 um, aspect 1.5000, target 1.5
   outline PASS channel 9.984 um between u_slice0 and u_slice1, limit 10.0 um
   slvt_share rob_slice: PASS 0.00% SLVT (0 of 33563 cells), limit 25.0%
   slvt_share rob_top: PASS 0.00% SLVT (0 of 27947 cells), limit 25.0%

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
   ir_clock_buffers rob_top: PASS worst drop at a clock cell 0.763% of 0.7 V, limit 1.3%

The worst top clock cell is ``delaybuf_59_clk`` (BUFx12) in the allocation lanes at the west end of
the spine. The maps and hot spots are in ``ir_rob_slice.rst`` and ``ir_rob_top.rst``. Neither level
has a bin that the strap rule takes as a hot spot, so no strap or via was added.

Clock tree
----------

::

   clock_tree rob_slice func SS: PASS worst clock-pin slew 85.4 ps, skew 45.6 ps, insertion 283.9 ps
     all registers of clk (31164): FAIL skew 189.7 ps (limit 50), latency 425.5 to 615.1 ps, insertion 654.5 ps
     own registers of clk (5556): FAIL skew 92.0 ps (limit 50), latency 523.1 to 615.1 ps
     u_slice0 registers of clk (6402): FAIL skew 45.1 ps (limit 50), latency 425.5 to 470.6 ps, insertion 501.8 ps
   clock_tree rob_top func SS: FAIL worst clock-pin slew 186.3 ps, skew 189.7 ps, insertion 654.5 ps

Flat, the slices' registers are clocked 425 to 516 ps after the clock pin and the top's own 523 to
615 ps, so the flat skew is the gap between the two trees plus each one's own spread. The top's
tree was built against the slices' timing views, which give the slices' insertion as 213 to 295 ps
(min and max clock-tree path), but the top's own registers still came out later than the slices'.
Against the earlier top (flow 8f785c2) the flat skew went from 213.5 to 189.7 ps and the insertion
from 724.1 to 654.5 ps, since the attribute tables' clock pins are now on leaves of their own. The
worst clock-pin slew, 186.3 ps, is at the input of the root buffer ``clkbuf_0_clk``, on the wire
from the west pin. Balancing the two trees was not worked on in this session.

Flat timing
-----------

Both netlists are read flat, with the sign-off run's extraction of each level, and the port
budgets refer to the same registers as the top's own run::

   flat_timing func SS: FAIL setup WNS -128.7 ps TNS -661.7 ps, hold WNS 1.7 ps TNS 0.0 ps
   flat_timing func FF: FAIL setup WNS 111.1 ps TNS 0.0 ps, hold WNS -12.8 ps TNS -884.1 ps
   flat_timing shift SS: PASS setup WNS 672.1 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
   flat_timing shift FF: PASS setup WNS 843.3 ps TNS 0.0 ps, hold WNS 6.9 ps TNS 0.0 ps
   flat_timing mbist SS: FAIL setup WNS -128.7 ps TNS -661.7 ps, hold WNS 1.7 ps TNS 0.0 ps
   flat_timing mbist FF: FAIL setup WNS 111.1 ps TNS 0.0 ps, hold WNS -12.8 ps TNS -884.1 ps

Shift passes at both corners. Functional and MBIST timing are the same, as their constraints are.

Every setup miss at SS is a ``scan_in`` port into a slice's first scan flop through the slice's
input hold buffer (``u_slice0/hold4394``, an HB4xp67 of 376 ps), a path that only shift mode uses
but that functional constraints time, since they hold ``scan_en`` low only at the top's port. The
hold misses at FF are slice outputs: ``u_slice1/u_issue.iss_data[48]`` into
``u_attr.g_view[1].head_data[48]`` and the like. The top's own run, through the slice's timing
view, reads hold there as +11.3 ps or better, so flat and hierarchical hold differ by about 24 ps
at these ports. That is far more than the 4 to 6 ps that the specification allows for; its cause
(the view's clock-to-output against the flat clock arrival at the slice's ports) was not read in
this session.
