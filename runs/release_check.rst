Release bars on the signed-off databases
========================================

``signoff run signoff/NAME.toml --release`` applies the release bars, in which nothing may be open,
and compares each run's figures with ``runs/signoff.csv``. Both levels were run so on their
signed-off databases (the slice built at 24238fe with its ECO and views of 5f2809b, the top of
767191b with the threshold ECO of 5f2809b), from the clean checkout at 409e6fb, side by side on 6
and 8 cores. Both pass. This is not release 1.0, which also needs ``make signoff`` to rebuild both
levels from a clean checkout with an empty ``build/``; that was not run.

Slice (15.4 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 102 s
   PASS  crossings    4 of 4 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        54 of 54 items passed, 292 s
   PASS  corners      14 of 14 items passed, 292 s
   PASS  rtl          6 of 6 items passed, 422 s
   PASS  macros       11 of 11 items passed, 557 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  power        3 of 3 items passed, 699 s
   PASS  bench        14 of 14 items passed, 720 s
   PASS  coverage     3 of 3 items passed, 724 s
   PASS  exceptions   3 of 3 items passed, 757 s
   PASS  clocks       15 of 15 items passed, 757 s
   PASS  constrained  26 of 26 items passed, 758 s
   PASS  sdc          29 of 29 items passed, 758 s
   PASS  drc          3 of 3 items passed, 856 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  gatesim      22 of 22 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 918 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Top (24 minutes)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  bench        16 of 16 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   19 of 19 items passed, 277 s
   PASS  slack        63 of 63 items passed, 280 s
   PASS  corners      14 of 14 items passed, 281 s
   PASS  crossings    14 of 14 items passed, 287 s
   PASS  macros       11 of 11 items passed, 396 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  rtl          6 of 6 items passed, 647 s
   PASS  power        5 of 5 items passed, 692 s
   PASS  exceptions   3 of 3 items passed, 736 s
   PASS  clocks       33 of 33 items passed, 737 s
   PASS  constrained  26 of 26 items passed, 737 s
   PASS  sdc          34 of 34 items passed, 739 s
   PASS  gatesim      22 of 22 items passed, 792 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean rebuild at f86c70c, stopped
-----------------------------------

``make signoff`` was started from a clean clone of commit f86c70c with an empty ``build/``, to be
release 1.0. The slice was rebuilt to its views in about 80 minutes on 10 threads, and its final
netlist and its LEF and slow Liberty view were identical to the signed-off ones (compared with
``md5sum`` and ``cmp``). The top was rebuilt on them; its repair on the global routes ended with
setup -0.7 ps and hold +15.0 ps. After 143 minutes, 28 minutes into the top's detailed route, the
machine's out-of-memory killer stopped the router (21 GB), while another top route of this project
ran beside it (``dmesg``: ``Out of memory: Killed process ... (openroad.bin)``). The run was not
resumed, since the top's constraints were then tightened (``slice_interface.rst``) and the top
built again (``top_route.rst``, sixth route). No release has been made. A clean rebuild has to run
alone on this machine: two top routes need about 42 GB of its 47.

This also showed that the signed-off top of 767191b was placed on the slice's views as they were
before c3d4c08 (its placement stages ran earlier than that commit), so a clean rebuild at f86c70c
would not have repeated it cell for cell. The top of c0437fd was built from synthesis on the
current views.

Release bars on the top of c0437fd
----------------------------------

``signoff run signoff/rob_top.toml --release --out build/signoff/rob_top_release`` on the top of
c0437fd with the ECO stage of ed5dcd6, from the checkout at 45861fc, compares the figures with
the record that the ``--record`` run at 65c1acf wrote to ``signoff.csv``. It passes (about 18
minutes). The slice's bars of 409e6fb above stand for the same slice. This is not release 1.0::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    15 of 15 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        63 of 63 items passed, 134 s
   PASS  corners      14 of 14 items passed, 135 s
   PASS  macros       11 of 11 items passed, 194 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  gatesim      22 of 22 items passed, 388 s
   PASS  rtl          6 of 6 items passed, 389 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  power        5 of 5 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 462 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 572 s
   PASS  clocks       33 of 33 items passed, 581 s
   PASS  constrained  26 of 26 items passed, 581 s
   PASS  exceptions   3 of 3 items passed, 581 s
   PASS  sdc          34 of 34 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 1091 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
