Workload throughput and scoreboard depth
========================================

The testbench's workload run is the power virus: every view allocates each cycle, the four
views are permuted over the return ports each cycle, there are no pixel conflicts, color is
random and the blend units complete exactly 40 cycles after each transfer. The run was made
through ``signoff run signoff/rob_top.toml --only lock,design,bench``.

At ``SB_DEPTH`` 56 (commit 14aa739)::

   figures: bench_fragments_per_cycle=4 bench_sb_occupancy=48 bench_sb_used_peak=47 bench_random_returns_per_cycle=2.838

The flow's synthesis gave 28,492 slice cells at 51 entries, 29,025 at 56 and 29,360 at 64, all
above the planned 24,000, so ``SB_DEPTH`` was set to 51, the depth nearest the plan. At 51
(commit 8489742)::

   PASS  bench        15 of 15 items passed, 163 s
   figures: bench_fragments_per_cycle=4 bench_sb_occupancy=48 bench_sb_used_peak=46 bench_sb_depth=51

The rate stays at 4.000 fragments a cycle, above the specification's 3.99, with 5 entries to
spare at the peak. The random view mix on the return ports, which the specification reports and
does not bound, ran at 2.84 returns a cycle.
