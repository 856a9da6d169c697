Register port power-up and MBIST status across rst_n
====================================================

Two faults in the top's RTL, both outside the slice, were mended at commit be0fc77. The slice
and its views are unchanged, and the top was built again from synthesis on them.

Register port hang after power-up
---------------------------------

The core side of ``rob_regs`` ignores ``rst_n`` while its synchronized request is high, so that
an access in flight completes once. Until ``rp_rst_n`` has acted, that request is the register
side's power-up value. With ``rst_n`` applied together with ``rp_rst_n`` or before it, the
request could be a random 1 for the whole of ``rst_n``, and the core side kept its power-up
state. The busy level fell only through the acknowledge, so a power-up state with busy at 1 and
no stage active (no execute, table wait or acknowledge) never left it. The register side takes a
request only while the busy level, crossed back, is low, so the port never answered again until
a ``rst_n`` with no request pending.

The busy level is now registered each cycle from the stages::

   core_busy <= start | execute | table_wait | (core_ack & request_seen);

In every state reachable from a reset this is the level of the old expression, since exactly one
stage is active while an access runs. It can no longer stay high with no stage active. The
hold-off under ``rst_n`` is kept, so an access in flight still completes once. From power-up, a
random request can still start one access with the register side's power-up address and data,
until the request that ``rp_rst_n`` clears has crossed. The core side cannot tell that request
from a real one taken just before ``rst_n``, so this access is left, and the interface and the
integration notes say that the attribute tables are written after the resets. No other reset in
the RTL is gated by a signal from another domain.

MBIST status across rst_n
-------------------------

``rob_mbist_seq`` cleared the fail vector on ``rst_n`` in ``clk``, while the ``tck`` copy of done
stays high for up to two more ``tck`` edges. A capture of ``MBIST_STATUS`` in that window showed
done with a cleared vector, a pass for a failing SRAM. The vector is now cleared only at the
start of a run and kept through ``rst_n``. A start needs the run level seen low after the last
done and then high again, two updates of ``MBIST_CTRL`` at least four ``tck`` cycles apart, so
the synchronized done is low by then. The crossing reason of ``u_mbist_seq.fail_q`` in the
top's sign-off configuration says so.

Bounded proof of the power-up
-----------------------------

``make formal`` (``tests/formal``, in the landing checks) puts ``rob_regs`` behind the two reset
synchronizers of ``rob_top``, with ``clk`` at 1.0 ns and ``rp_clk`` at 4.0 ns at a free phase, a
model of the attribute window's handshake whose grant comes within 17 cycles of waiting, and
every other flop free at the start. Each of three reset orders runs the resets at their minimum
lengths, an ID read 8 ``clk`` cycles after both are high and an attribute read after it. BMC
with ``abc bmc3`` to 380 steps of 0.5 ns covers every start state for the whole sequence.

.. list-table::
   :header-rows: 1

   * - Reset order
     - RTL of ed0c517
     - RTL of be0fc77
     - Latest ID answer after ``rp_rst_n`` rises (be0fc77)
   * - together
     - fails at step 65: the ID read is answered with a stale value
     - passes
     - 44.5 ns (36.5 ns, 9.1 ``rp_clk`` cycles after the request)
   * - ``rst_n`` over before ``rp_rst_n`` falls
     - fails at step 196: never answered
     - passes
     - 36.5 ns
   * - ``rp_rst_n`` over before ``rst_n`` falls
     - passes
     - passes
     - 43.5 ns

The latest answers were found by lowering the deadline until the proof failed. They lie inside
the bound of BATUQUE-ROB interface, Register port, Handshake (60 ns after the rise with the
resets together). The three orders take 17 s together.

A one-off miter of the mended and the earlier ``rob_regs``, not kept since it needs the RTL of
ed0c517, was proved with ``abc pdr``: both drive the same outputs in every state reachable from
a reset (both resets held for 32 steps, then free, every other input free). A copy with the
table stage left out of the busy level failed it at step 49.

Tests
-----

The testbench was extended from the interface, not from the RTL:

- ``powerup`` (new run): a random start, the resets at their minimum lengths together, tck
  stopped and tms high, an ID read and an attribute read at once, every register, table loads and
  traffic, then ``rst_n`` and ``rp_rst_n`` in mid-traffic.
- ``resets``: now starts from a random start with ``rst_n`` over before ``rp_rst_n`` falls.
- ``mbist_fault``: two more runs, each with ``MBIST_STATUS`` captured while ``rst_n`` falls 6 ns
  and 38 ns before the Capture-DR edge. A capture must show done 0, or done 1 with exactly the
  planted fail bits.
- ``tests/powerup.sh`` (``make powerup``, in the landing checks) builds ``tb/rob_powerup_tb.sv``,
  which forces the start state of the fault (request, busy, acknowledge, execute and table wait,
  with the synchronizers at their inputs' levels), and runs 8 forced and 2,000 random starts in
  each of the two reset orders.

The first access after the resets must be answered within 12 ``rp_clk`` cycles of the rise of
``rp_rst_n``. The random starts use Verilator's ``+verilator+rand+reset+2`` with fixed seeds
(1519 and 1272 in the bench), picked because they reach the faulty start state on the old RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of ed0c517
     - RTL of be0fc77
   * - bench ``resets``, seed 1519
     - ``register access to 000 never acknowledged``
     - passes
   * - bench ``powerup``, seed 1272
     - ``register access to 000 never acknowledged``
     - passes
   * - bench ``mbist_fault``
     - ``MBIST_STATUS 00000001 with rst_n falling 6.0 ns before Capture-DR``, a pass read; the
       38 ns capture fails too when the run is let go on
     - passes, both captures read ``04010023`` (done with the planted bits)
   * - ``tests/powerup.sh``
     - 3,994 passed, 22 failed (every forced start, and seeds 1020, 1601 and 1634 in both orders)
     - 4,016 passed, 0 failed (61 s)

With the new runs, ``signoff run signoff/rob_top.toml --only design,bench,coverage,mutants`` on
the mended RTL gives bench 17 of 17, coverage 99.69% of lines and 96.45% of branches, and
mutants 30 of 30 and 20 of 20 in control. Every power-up answer in the simulations came 6
``rp_clk`` cycles after the rise.

Not covered:

- The seeds reach the faulty start only through Verilator's random-reset hash and the present
  instance names, so another Verilator or a rename makes them ordinary random starts. The forced
  testbench stays the lasting check. The faulty start occurs in about 1 of 900 random power-ups.
- Both testbenches run one phase of ``rp_clk`` against ``clk``. The proof above takes every
  phase. At this phase the MBIST window ends about 42.8 ns before the capture edge, so the 38 ns
  capture is near its end, not at it.
- The four-state reset script cannot see this fault. From an unknown start the table wait and
  done loop stays unknown in Icarus even on the mended RTL, which is pessimism of the
  simulation, so the script was not extended.
