Slice detailed routing
======================

First attempt
-------------

The slice from commit 31b9f38 (SRAMs upright in two edge columns, M5 straps at half pitch, scan
stitched by clock-gate cluster, ``SB_DEPTH`` 56) went through the clock tree and global routing
cleanly and then stalled in detailed routing. The same happened at ``SB_DEPTH`` 51 (commit
97a9fb8).

After the tree, setup was met and hold repair inserted 3,325 buffers (+3.5% area)::

   final |  0 | 3325 | 0 | +3.5% | 8.003 | 0.000 | u_return.g_group[55].g_row[6].row_mask[3]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 3325 hold buffers.

Global routing found no overflow at 27% use of the resources::

   Total          1275873        345587           27.09%             0 /  0 /  0

The first pass of the detailed router took 40 to 49 minutes on 6 or 7 threads and left 14,606
markers at ``SB_DEPTH`` 56 and 15,362 at 51, most of them end-of-line keep-out, spacing and
shorts on M2 and M3. The second pass was not faster, and the runs were stopped::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       10    347      0   1427      0    480      0     69      0      6
   Short                0   1399     52    413     17    307      2     29      0      6
   eolKeepOut           0   3603      0    535      0    604      0     33      0      0

Diagnosis
---------

``scripts/density_map.tcl`` prints the cell area in 5 um bins (``rob_slice_density.txt``). After
the tree, the bins in front of the four bank SRAMs' pin edges held 89% to 97% of their area in
cells, with up to 106 hold buffers in one bin. Every SRAM input needs about 50 ps of hold at each
corner, and the repair puts its buffers next to the pins, in space that placement had already
filled with the logic that drives them. Global routing counted only the tracks, so it read 27%
use where the detailed router found no room for pin access.

Second attempt
--------------

Commit 5c00e27 made three changes, each aimed at one of those findings.

* A soft blockage of 4 um in front of each bank's pin edge and 2.5 um in front of each field
  macro's keeps the logic out during placement. The tree step removes the blockages before the
  hold repair.
* The hold repair may use the HB delay cells, which the platform bars together with its weak
  multi-input cells. A delay cell has two pins and gives an SRAM input its hold in fewer cells.
* The global router keeps 60% of M2 and 45% of M3 back, and 20% of M4 to M6, so that fewer
  guides sit on the layers that pin access needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt, 97a9fb8
     - Second attempt, 5c00e27
   * - hold buffers after the tree
     - 3,143
     - 1,731
   * - area added by hold repair
     - +3.3%
     - +2.5%
   * - densest 5 um bin after the tree
     - 97%
     - 101%
   * - global route demand on M2, of resource
     - 45.3%
     - 54.0% of the reduced resource
   * - markers after pass 1
     - 15,362
     - 11,868
   * - markers after pass 2
     - not reached (stopped at 11,425 and 40%)
     - 1,691
   * - markers after pass 3
     - not reached
     - 1,292
   * - time per pass, 7 threads
     - 40 minutes
     - 35 to 40 minutes

The blockages moved the logic away from the SRAM pins, but the hold buffers followed their
drivers and the densest bins moved with them (``rob_slice_density.txt``). The first pass changed
little. The gain came in the second pass, which the first attempt never finished at this speed.
A third run with a lower placement density (``PLACE_DENSITY_LB_ADDON`` 0.10 instead of 0.20) left
11,576 markers after pass 1 and was slower in pass 2, so it was stopped.

Each pass still takes as long as the first, since the markers are spread over the whole core, so
the run was stopped in its fourth pass to leave time for a sign-off run. That run reads a database
routed again from the same global route on 10 threads and cut off after two passes
(``DETAILED_ROUTE_ARGS='-droute_end_iter 1'``, no antenna repair). It is not what ``make
slice-route`` builds, which runs the router to the end.


Full route
----------

The second attempt's global route (commit 5c00e27, unchanged in later commits) was routed again
to the end on 10 threads, which gives the same markers as 7 after each pass. The stock
schedule rips up everything in the first three passes and then only around markers, and those
later passes ran much faster::

   pass           1       2       3      4     5     6     7     8    9 to 22
   markers   11,868   1,691   1,292     49    18    16    16     4    4
   minutes       23      30      31     18    15    10    14    37    0.5 to 3 each

The times are from a machine shared with two other routing jobs. The eighth pass is one of the
router's passes over stubborn tiles, with larger search windows, and took the markers from 16 to
four.

The four markers left from pass 8 on are the same in every later pass::

   Metal Spacing  inst:g_bank[0].u_sram.u_macro  net:g_bank[1].u_sram.read_data[0]   M4
   Metal Spacing  inst:g_bank[2].u_sram.u_macro  net:g_bank[3].u_sram.read_data[0]   M4
   Metal Spacing  inst:g_bank[3].u_sram.u_macro  net:g_field[1].u_sram.read_data[0]  M4
   Metal Spacing  inst:g_bank[1].u_sram.u_macro  net:g_field[0].u_sram.read_data[0]  M4

Each is the lowest pin of an SRAM whose neighbour below it in the column abuts it
(``flow/rob_slice/macro_place.tcl`` stacks the macros with no gap), so the wire leaving that pin
on M4 comes within spacing of the neighbour's outline. The router cannot move either shape, and
it runs all 64 passes on them. The fix for the next floorplan is a gap of a few M4 tracks
between the stacked macros, which the core's height allows. It was not made in this run, since it
changes every stage.


Gap between stacked SRAMs
-------------------------

``flow/rob_slice/macro_place.tcl`` now leaves four M4 tracks (0.192 um) between the macros of a
column, and the repair steps overfix slew by 10% (``SLEW_MARGIN``), since the 19 slew misses at
sign-off were 3% over the limit on nets that the flow's estimate passed. The slice was run again
from the synthesized netlist of the full route to global routing (work folder ``rob_slice_g``, 3
threads)::

   g_bank\[1\].u_sram.u_macro MY 584 24336 17304 45936     (was 24144)
   g_field\[0\].u_sram.u_macro MY 550 46128 9480 88128     (was 45936)

.. list-table::
   :header-rows: 1

   * - figure, global route
     - full route (5c00e27)
     - gap (this run)
   * - hold buffers after the tree
     - 1,731
     - 876
   * - setup after the post-route repair (estimate)
     - -12.3 ps, repair stuck on flag-group clock-gate enables
     - +0.3 ps
   * - overflow
     - 0
     - 0
   * - design area
     - 7,191 um2, 59%
     - 7,167 um2, 59%

The lower hold count and the met setup come from a different placement (the macro rows moved by
0.19 um, so every later step differs), not from the gap itself. The detailed route of this
floorplan was not run in this session: at about four hours on 10 threads it did not fit beside
the top's route. So the router markers at the SRAM pins are expected to go, but that is not shown
yet.


Post-route ECO
--------------

``flow/common/eco.tcl`` (commit 935a963) was run on a copy of the full route (work folder
``rob_slice_x``, 6 threads, router stopped after ten passes). With the parasitics extracted from
the routed database the repair reached::

   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   final | 0 | 10 | 0 | 0 | 0 | +0.0% | 1.624 | 0.0 | 0.0 | 0 | u_return.g_flag_group\[36\].u_flag_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 33 hold buffers.
   [INFO FLW-0987] eco: 45 new or resized cells legalized, wires of 1164 nets removed

The 19 slew misses were not seen by ``repair_design``, which found one, since it estimates its
own parasitics (EST-0027) instead of reading the extracted ones. The incremental route then
stopped as the top's did::

   [ERROR DRT-1231] Pin u_head.g_bank\[0\].color\[60\]$_DFF_P_/SE does not have access point

So the ECO stage has not completed on either level, and the slice's figures stay those of the
routed database without it.


Full route with the gap
-----------------------

The gap floorplan (flow at commit 2d30353, unchanged since for the slice) was built again from a
clean checkout on a new machine and routed to the end on 12 threads. Synthesis, placement and the
tree gave the same netlist as the work folder ``rob_slice_g`` (876 hold buffers after the tree,
no global-route overflow, setup +0.3 ps after the post-route repair). The detailed router then
cleared every marker in seven passes, 59 minutes in all::

   pass           1       2       3     4    5    6    7
   markers   11,624   1,811   1,322    54    2    2    0

So the four M4 markers beside abutting SRAMs are gone with the gap. Sign-off's timing checks on
this route (its own work folder, ``--only slack,electrical,clocks``) passed setup and hold in every
mode. The only miss was one placement buffer (``place2354``, BUFx5) driving 69 loads, which put 16
pins at 0.3278 ns against 0.32 ns.

Post-route ECO
~~~~~~~~~~~~~~

The route-based ECO (``flow/common/eco.tcl``, now with a retry that removes the wires of the cell
that the router names) was tried twice on this route. With the flow's 8 ps hold margin it added 77
hold buffers and the router stopped on DRT-1231 in its first and third passes. Without the margin
it changed one net, and the router still stopped, on the same SE pin as before and then on
another::

   [ERROR DRT-1231] Pin u_return.g_flag_group\[32\].g_slot\[3\].slot_returned$_SDFFE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_issue.iss_data\[13\]$_DFF_P_/SE does not have access point

Each stop costs a new first pass over the whole slice (about 15 minutes), so the route-based ECO
was stopped. Since slack was met, the slice's ECO is now a threshold swap
(``flow/common/eco_vt.tcl``): a buffer or inverter that drives a slew miss in the extracted
parasitics takes its LVT twin, whose layout and pins are the same, so no wire changes::

   [INFO FLW-0962] eco: place2354 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L for the slew at _36571_/A2
   figure             before        after
   slew_pins              16            0
   setup_wns            1.85         1.85
   hold_wns             3.23         3.23

The stage was seen to stop on a missing parasitics file. Why the incremental router loses access
points on cells that no ECO touched was not found.
