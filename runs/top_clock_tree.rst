The flat clock tree: attempts on the tree builder
================================================

The specification sets the flat clock tree, both levels read together, to at most 50 ps of skew
and 450 ps of insertion at SS in the functional mode. The signed-off top reads 157.7 ps and 590.1
ps (``own_checks.rst``): the slices' registers are clocked 398 to 480 ps after the clock pin and
the top's own 466 to 555 ps. Each slice alone passes (45.6 ps, 283.9 ps).

Three changes to the tree have been tried. The first, writing the slices' views without the
constraints' driving cell (c3d4c08), took the flat skew from 189.7 to 157.7 ps and the insertion
from 654.5 to 590.1 ps. The other two were tried on the tree builder's options at the tree stage.
Each run started from the same placed top (the flow of 967c8ea up to placement) and was measured
by the own script ``clock_tree`` with the slices' final netlist and parasitics and the top's
parasitics estimated from placement, at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Delay buffers
     - Top's registers (ps)
     - Slices' registers (ps)
     - Flat skew (ps)
     - Flat insertion (ps)
   * - as the flow builds it
     - 64 on clk
     - 467.2 to 531.3
     - 407.6 to 469.0
     - 123.7
     - 567.3
   * - ``-delay_buffer_derate 0.5``
     - 64 on clk
     - 467.2 to 531.3
     - 407.6 to 469.0
     - 123.7
     - 567.3
   * - ``-delay_buffer_derate 0.0``
     - 64 on clk
     - 467.2 to 531.3
     - 407.6 to 469.0
     - 123.7
     - 567.3
   * - ``-no_insertion_delay``
     - none
     - 262.3 to 413.2
     - 465.7 to 510.7
     - 263.9
     - 561.8

The delay buffers that put the top's registers late are not governed by
``-delay_buffer_derate``: both values gave the same tree. The builder places them in its latency
balancing (``Balancing latency for clock clk``, CTS-0033 and CTS-0036), which takes the slices'
insertion from their views (``min_clock_tree_path`` 182.6 ps and ``max_clock_tree_path`` 260.2 ps
on the rising edge at SS); how it weighs the two was not read in its source. Without the views'
insertion (``-no_insertion_delay``) it places no delay buffer, and the top's registers come 50 to
250 ps before the slices'.

None of the three reaches the targets, so the item stays open (``signoff/pending``). Not tried:
building the top's tree to the slices' measured insertion rather than the views' (its own trunk,
or removing delay buffers by the measured offset after the tree), and a strong buffer at the
``clk`` port. The port is on the west edge and, on the signed-off top, the root buffer 94 um from it, so the constraints'
driving cell (BUFx2) drives 19 fF and takes 63 ps at SS before the root. The top's own registers
also spread by 64 to 89 ps, more than the 50 ps target alone.

The four runs' summaries were kept under the build folder only; the figures above are copied from
them.
