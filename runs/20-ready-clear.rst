Release 2.4: the core reset at s_axis and the hand-off's clock rule (runs 48 to 51)
====================================================================================

Release 2.4 (``VARIANT=readyclear``) closes ``s_axis`` at once with either
reset. The RTL change is a patch in ``eco/`` on release 2.3's patched copy,
and a second ECO stage (``flow/eco/eco2.mk``) applies it to release 2.3's
routed top, which ``make`` rebuilds in ``build/readyclear``. The same runs
judge the hand-off's clock layer script at the scanner's level.

The fault
---------

The testbench as now locked wants ``s_axis_tready`` low at every ``clk_bf``
edge while ``rst_core_n`` is low, as it already did for ``rst_bf_n``, and
applies every beat taken after a core reset to the model, so the first beat
after the zero-fill must land. Release 2.3's RTL fails it:

.. code-block:: text

   FAIL  bench        13 of 15 items passed, 22 s
     fail run/test=resets,domain=core: BENCH FAIL (90 errors), after: ERROR at
       12835.7 ns, cycle 1508, run resets: s_axis_tready high while rst_core_n
       is asserted
     fail run/test=wall_bins: BENCH FAIL (6 errors), ... s_axis_tready high
       while rst_core_n is asserted

The ready register was cleared asynchronously by the beamformer's
synchronized reset alone. A core reset reached it through the write side's
two-stage synchronizer ``u_core_reset_seen``, so the port closed on the
third ``clk_bf`` edge after ``rst_core_n`` fell, and the flush then dropped
the beats of the first two or three edges. With a core reset of the least
length (3 ``clk_core`` cycles) the core could leave reset before that third
edge, so a beat taken there, after the reset had ended, was flushed too.

The mend (``eco/ready_clear.patch``) clears the register from both
synchronized resets, ``rst_n & core_rst_n``. Its data input is still held
low by ``reset_seen`` until the flush is over. The core's synchronized reset
is released on the second ``clk_core`` edge after ``rst_core_n`` rises, at
least 34 ns after the fall at the least length, while ``reset_seen`` is up
about 25 ns after the fall at the latest, so the register leaves its clear
with a low data input and the minimum core reset stays 3 ``clk_core``
cycles. The clear's path from ``u_core_reset_sync`` to ``clk_bf`` is bounded
at 8.0 ns without hold (``constraints/doppler_gapfill.ready_clear.sdc``, read
by release 2.4's mode files) and listed to the crossing check as ``other``.

On the patched copy (run 48, sign-off on the development build) the bench
passed 15 of 15 runs, gatesim 22 of 22, coverage 3 of 3 and mutants 2 of 2
(survivors 5, 16 and 105, in the extrapolator's ``final_now`` bypass, the
FFT buffer enable and the history writer's ``commit_blocked``), and the
reset run printed ``0 beats taken while the core reset was reaching
s_axis_tready``.

The mutant that the bench no longer sees
----------------------------------------

The check that an earlier review added for the mutant with ``rst_bf_n``
stuck at 0 in the FIFO's reset wanted ``s_axis_tready`` high for two edges of
a core reset alone, and the locked bench dropped it. With that mutant a core
reset alone clears both sides' FIFO control registers at once. The FIFO is
then empty, as the flush would leave it, and the ready register falls at
once anyway, so the reset runs printed the same lines with and without the
mutant (15 of 15 passed on it). ``check-reset-domains`` watches the clears of
the FIFO control inside the block while each reset falls alone 12 times:

.. code-block:: text

   release 2.4:  PASS reset domains 12 core resets and 12 beamformer resets
                 alone; the FIFO's control cleared 1 and 1 times, only with
                 both resets low
   mutant:       FAIL write side  FIFO control cleared at 2660000 with
                 rst_core_n 0 and rst_bf_n 1

``make check-reset-domains-case`` runs it on that mutant in CI.

Run 48: the second ECO stage
----------------------------

Run 48 is the stage's development on release 2.3's routed top, rebuilt to
its checksums (``4bf0b310``, ``baf25214``). The stage is release 2.3's
``flow/eco/patch.tcl``, which now takes the changed pins of a register from
the patch and keeps going when its repair removes a new cell. Release 2.3's
stage gave its GDS byte for byte after each change.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - try
     - cells, nets
     - result (the stage's own timing, slow)
   * - synthesis' cone of the clear
     - 7, then 6; 10
     - the cone reached back to the ports ``test_mode`` and ``rst_core_n``
       through a copy of the core reset's test multiplexer; the repair took
       out an inverter pair and the stage stopped on the removed cell; once
       mended, the new loads took the ``test_mode`` input net from 0.018 to
       0.164 pF (slew 0.524 ns) and setup to -0.315 ns at a partition's
       ``rst_n``
   * - one AND gate of the two synchronized resets
       (``flow/eco/ready_clear.cone``)
     - 2, 4
     - the gate on the nets at ``u_own_reset_seen`` and ``u_core_reset_seen``,
       a ``buf_4`` added by the repair on its 0.070 pF wire to the port
       register; -0.009 ns on a flow-mode path from ``test_mode`` to the
       clear, since the bound was written from ``clk_core``
   * - the bound written from the reset synchronizer's registers
     - 2, 4
     - setup +0.1789 ns, hold +0.2321 ns (slow) and +0.0779 ns (fast), as
       release 2.3; clock arrival moved by at most 0.3 ps

Synthesis merged the two synchronizers' test multiplexers into the clear, so
its cone carried a third multiplexer and four inverters. The AND gate is the
RTL's own form, and sign-off's equivalence check compares the result with
the patched netlist.

Run 49: first sign-off
----------------------

``make signoff SIGNOFF_FLAGS=--record RUN=49`` in a clean clone of
``7703aeb`` failed at both levels, and was stopped during the project's
checks:

* The partition's bench runs inside the top's RTL, and read the released top
  (``designs/gate_partition.json``), which fails the locked reset run: bench,
  coverage, mutants and gatesim failed on ``test=resets,domain=core``.
  Release 2.4's partition sign-off now reads release 2.4's top RTL and bench
  (``designs/gate_partition.release-2.4.json``).
* The top failed grid (``93702 supply pins are on no net``) and IR (``the
  current of eco2_ready_clear cannot be counted``), and levels on the
  partition's run. Release 2.3's routed top is read from DEF, which keeps
  the cells' supply connections but not the grid stage's connection rules,
  so the new gate and all 46,850 fill cells of the second ECO were left off
  VDD and VSS. The stage now gives the rules again when the database has
  none; release 2.3's own stage starts from the flow's database and is
  unchanged.

Every other check of the top passed in run 49, DRC, LVS, timing, equivalence,
frozen and the crossings among them.

Run 50: sign-off of release 2.4
-------------------------------

``make signoff SIGNOFF_FLAGS=--record RUN=50`` in a clean clone of
``eb7949d`` rebuilt the partition (``4bf0b310``), release 2.3's ECO and the
second ECO (top GDS ``c57fbc99``, the same as in run 48) and gave:

.. code-block:: text

   SIGNOFF PASS gate_partition-readyclear: 29 passed; not applicable: frozen,
     rebuilt, levels, faults, record
   SIGNOFF PASS doppler_gapfill-readyclear: 31 passed; not applicable:
     rebuilt, faults, record
   frozen: cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0,
     nets_rerouted 4
   goals 8 of 8; setup +0.111027 ns, hold +0.05278 ns, 110.66 mW
   ir drop/VDD 0.048583 %, drop/VSS 0.051 %

The project's checks passed 13 of 13, ``check-reset-domains`` and the
stricter antenna check (0 markers, 807 s) among them, and the hand-off checks
3 of 3, the trial integration with its new item:

.. code-block:: text

   PASS clock layers       2 upper clock nets (clk_bf, clk_core), 2 routed,
     0 wire pieces off Metal4 and Metal5 outside pin stubs
   PASS feed-throughs      1188 of 1188 nets cross the block on reserved
     Metal5 tracks alone (... 4 wire pieces off their own track)

After the run ``make check-handoff-cases`` passed 7 of 7 on its views and
``make handoff-test`` 6 of 6. The Liberty views lie within 18.7 ps of flat
timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.3 (run 46)
     - release 2.4 (run 50)
   * - top setup, slow (sign-off)
     - +0.1115 ns
     - +0.1110 ns
   * - top hold, fast (sign-off)
     - +0.0529 ns
     - +0.0528 ns
   * - flat setup, hold
     - +0.111 ns, +0.037 ns
     - +0.110 ns, +0.037 ns
   * - power on the workload
     - 110.66 mW
     - 110.66 mW
   * - top cells routed
     - 29,852
     - 29,854
   * - top synthesis of the patched RTL
     - 23,414 cells
     - 23,052 cells

The hand-off's clock rule
-------------------------

At the scanner's level the nets that drive ``clk_core`` and ``clk_bf`` end at
a hardened block's clock pins, which the router counts as leaves, so
``set_routing_layers -clock`` left them on any layer. The hand-off's
``rules/clock_layers.tcl`` now carries the flow's selection of upper clock
nets, holds each on Metal4 and Metal5 through a per-net layer hook
(``rules/net_layers.tcl``, the router's own command), and defines
``check_upper_clock_layers``. The trial integration reads the block's slow
timing view, without which the router took the two nets for upper clock
nets and held them anyway, brings both clocks in on Metal2 at the south edge
and reports a ``clock layers`` item. On a stand-in timing view in run 48 it
gave ``2 upper clock nets (clk_bf, clk_core), 2 routed, 0 wire pieces``, and
the case without the hook failed with three pieces, Metal3 from x = 19.10 to
130.18 um among them. The feed-through item now also fails where two nets
share a reserved track over the block, which ``trial_track_blocked`` needed
once the clocks had moved. On run 50's views the case ``trial_clock_unheld``,
the rules without ``net_layers.tcl``, failed as it should:

.. code-block:: text

   FAIL clock layers       2 upper clock nets (clk_bf, clk_core), 2 routed,
     3 wire pieces off Metal4 and Metal5 outside pin stubs: clk_core Metal3
     from (19.10, 0.74) to (130.18, 0.94) um; clk_bf Metal3 from (17.66,
     12.92) to (120.10, 13.12) um; clk_bf Metal2 from (119.90, 0.32) to
     (120.10, 13.12) um

The check judges only what the scanner's router made. An integrator whose
router has no per-net layer command gets the nets named in a warning, and
this gap stands open in the README.

Run 51: a plain make signoff
----------------------------

A plain ``make signoff`` from a clean checkout of ``4c3175c``, where release
2.4 is the default, took 47 minutes. It rebuilt the three GDS files byte for
byte (partition ``4bf0b310``, release 2.2's top ``232c2904``, release 2.4's
top ``c57fbc99``) and gave:

.. code-block:: text

   SIGNOFF PASS gate_partition-readyclear: 30 passed; not applicable: frozen,
     rebuilt, levels, faults
   SIGNOFF PASS doppler_gapfill-readyclear: 32 passed; not applicable:
     rebuilt, faults
   PASS  record       19 of 19 items passed
   checks: 13 passed, 0 failed
   hand-off checks: 3 passed, 0 failed
