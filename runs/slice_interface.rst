The slices' ports at the top: slew and the timing views
=====================================================

Flat timing of the signed-off top (flow 767191b, threshold ECO 5f2809b, parasitics of the sign-off
run at d5c33f3) missed setup by 108.4 ps at SS on ``scan_in`` into the slices and hold by 2.3 ps
at FF at slice outputs, where the top's own run passed. Both gaps were read here, on that
database, in sessions of the top alone (the slices by their views) and of both netlists flat.
This record gives the two causes, the constraints added for them (commit 967c8ea) and the own
checks that now measure them.

Slew at the slices' inputs
--------------------------

The slices' views (``write_timing_model``) give their input pins no slew limit, and the top's
constraints set none, so the top's repair left the wires into the slices unbuffered. In a session
of the top alone at SS, 208 of the 608 slice input pins had more than 100 ps of slew, 114 more
than 200 ps and 57 more than 300 ps, the worst ``u_slice3/cmp_tag[3]`` at 677 ps. Flat, the cells
behind those pins are held to the kit's 320 ps::

   flat_timing func SS: FAIL setup WNS -108.4 ps TNS -292.4 ps, hold WNS 17.5 ps TNS 0.0 ps, 38 slew misses, worst u_slice3/hold4210/A 677.4 ps against 320.0
   flat_timing func FF: FAIL setup WNS 123.0 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -4.4 ps, 23 slew misses, worst u_slice3/hold4210/A 598.9 ps against 320.0

(The flat script counts slew since 967c8ea; these lines are that script's run on the signed-off
top.)

The same slew also explains the setup miss. The views' setup and hold at an input are single
numbers, taken with no slew at the pin. On ``scan_in[2]`` the top's wire (46 fF from ``wire2308``)
arrives at ``u_slice0`` with 454 ps of slew at SS. The top reads the view's setup of -30.6 ps there
and passes by 51.6 ps. Flat, the slice's hold buffer behind the pin takes 245 ps with that slew,
so the pin-to-register path is 298 ps, which the view's figure puts at about 156 ps after the
slice's 186 ps of clock insertion: the view was 160 ps too kind, and flat setup read -108.4 ps.

Constraint added: ``set_max_transition 320 [current_design]`` in each of the top's modes, the kit's
own limit, so that sign-off and the flow's repairs hold every pin of the top to it, the slices'
input pins included. On the signed-off top the top's own session then reads 37 pins over (all
slice inputs but ``al3_ready``).

The views' clock-to-output tables
---------------------------------

The views have one table for each clock-to-output arc, and it is not the earliest arrival. The
new own check ``view_arcs`` reads the slice's netlist and extracted parasitics in a session as the
views are written (no driving cell, no derate, the constraints' 10 fF load) and compares each
output's earliest and latest arrival with the view's table at that load::

   view_arcs rob_slice SS: view above the earliest arrival by up to 12.7% on 132 outputs; above the latest by 6.1 to 34.6 ps
   view_arcs rob_slice FF: view above the earliest arrival by up to 11.7% on 132 outputs; above the latest by 2.6 to 14.6 ps

At FF the view lies 10.3 to 28.5 ps above the earliest arrival (median 20.8 ps), so the top's hold
through the views was optimistic by about that much; this is the 17 ps gap between the top's own
run (+14.9 ps on ``u_slice0/u_issue.iss_data[107]`` into ``u_attr``) and flat timing (-2.3 ps) on
that path. For setup the tables are pessimistic by up to 34.6 ps.

Constraint added: ``set_timing_derate -early 0.82 -cell_delay [get_lib_cells */rob_slice]`` in each
of the top's modes, 0.95 x (1 - 0.127) rounded down, so that hold at the top through the views is
no kinder than flat. ``view_arcs`` passes with it and fails without it::

   view_arcs rob_slice SS: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 3.3 ps at iss_data[44]
   view_arcs rob_slice FF: PASS the top's early derate 0.82 on the view against the cells' 0.95 leaves 4.7 ps at stat_sb_used[4]
   view_arcs rob_slice FF: FAIL the top's early derate 0.95 on the view against the cells' 0.95 leaves -27.1 ps at stat_sb_used[4]

The last line is the check run on a copy of the top's constraints with the derate at 0.95. The
flat script leaves the derate out, since flat timing reads the slices' own cells.

The derate applied to the view's constraint arcs (setup and hold at the inputs) was not changed;
those are checks, not delays, and a derate does not scale them.
