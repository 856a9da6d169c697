Slice detailed routing, first attempt
=====================================

The slice from commit 31b9f38 (SRAMs upright in two edge columns, M5 straps at half pitch, scan
stitched by clock-gate cluster, ``SB_DEPTH`` 56) went through the clock tree and global routing
cleanly and then stalled in detailed routing.

After the tree, setup was met and hold repair inserted 3,325 buffers (+3.5% area)::

   final |  0 | 3325 | 0 | +3.5% | 8.003 | 0.000 | u_return.g_group[55].g_row[6].row_mask[3]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 3325 hold buffers.

Global routing found no overflow at 27% use of the resources::

   Total          1275873        345587           27.09%             0 /  0 /  0

The first pass of the detailed router took 49 minutes on 6 threads and left 14,606 markers, most
of them end-of-line keep-out, spacing and shorts on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing        5    347      0   1438      0    424      0     70      0     38
   Short                0   1221     48    404     20    267     17     27      0      8
   eolKeepOut           0   3513      0    526      0    533      0     33      0     15

The first optimization pass brought them down to 10,783 in 35 minutes, too slowly to converge
within the session. The run had not finished when this record was written, and no routed slice,
GDS or sign-off run exists yet.

Diagnosis. Global routing reads 27% use while the detailed router cannot find room on M2 and
M3, so the global router's view of the lower layers is far too optimistic for these cells. The
markers sit over the return unit's mask and flag arrays, where flops and their enable muxes are
packed at the highest pin density, and around the hold buffers that the tree step added there.

Next fix. Set global-route layer adjustments on M2 and M3 in a PRE_GLOBAL_ROUTE hook so that
congestion is seen before placement is final, pad the mask-array flops, and judge the result at
global routing before detailed routing starts again. The outline stays at 56% utilization.
