Derivative sign-off and release 1.1 by name (runs 22 to 29)
============================================================

Run 22: both levels of attempt 3, signed off
--------------------------------------------

``make signoff VARIANT=diecost SIGNOFF_FLAGS=--record RUN=22`` in the working
tree at commit ``5cd4392`` (the synthesized netlists taken from release 1.1's
build, whose inputs are the same files), the partition of attempt 3
(runs/14) and the top laid out again for the narrower partitions.

* Sign-off: SIGNOFF PASS ``gate_partition-diecost`` (29 checks) and
  ``doppler_gapfill-diecost`` (30 checks); the record check had nothing to
  judge, since the run wrote the figures.
* Partition: setup +0.084 ns at slow (the input ``win_req_valid``, whose
  register the placer put at the writer, 1 mm from the pin), hold +0.009 ns
  at fast (the error memory's address, below).
* Project's checks: 10 of 12. Flat timing failed hold at the fast corner,
  -0.008 ns at ``u_err/u_macro/A_ADDR[0]`` in all four partition copies
  (4 endpoints, -0.032 ns in all, both modes); the partition's own sign-off
  had that path at +0.009 ns. The stricter antenna check was stopped by hand
  when the fix below was known, and counts as failed. Routed rules, routed
  floorplan (partition 56.8%, strip 55.7%), flat skew, TopMetal2 spacing,
  four-state and scan shift simulations passed.
* Hand-off views were not made.

The failing path runs from the estimator's ``write_f_index[0]`` through two
gates and a repair buffer on 87 fF of wire to the error memory's address; it
leaves 8.7 ps after the memory's 346 ps of hold at the fast corner. The flow
repairs hold with a margin of 0.1 ns at the tree and global route stages, and
its own timer showed +0.028 ns after detailed route. Flat timing reads 17 ps
less than the partition alone here, since the partition's tree sees the top's
clock slew at its pin. A partition trial with a margin of 0.14 ns ended at
+0.102 ns after detailed route by the flow's timer, setup +0.163 ns, and the
same 3 tracks of overflow after repair (7 at the first route). The derivative
takes that margin (``PARTITION_HOLD_MARGIN``); release 1.1 keeps 0.1 ns.

Run 23: release 1.1 rebuilt by name
-----------------------------------

``make signoff VARIANT=release-1.1 RUN=23`` in a fresh clone of commit
``5cd4392``, 76 minutes. The GDS files are byte for byte those of run 18::

    985490c1f1aeddf529b72c988287d4ec  gate_partition/final.gds
    2f780f1ea55d4c5a034e69ff44ea6a6b  doppler_gapfill/final.gds

    SIGNOFF PASS gate_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS doppler_gapfill: 30 passed; not applicable: lock, frozen, rebuilt, faults
    hand-off checks: 3 passed, 0 failed

The clone stood outside the folder that holds the locked limits, so the lock
check had nothing to compare there; the other checks, the record against run
18's figures included, passed. The project's checks passed 11 of 12: the
stricter antenna check was stopped by a command meant for run 22's copy of
it, and was run again on its own (below). The commits after ``5cd4392`` change
no file that release 1.1's build reads except the Makefile, whose default
variant and derivative settings release 1.1 does not use.

Run 24: hold margin 0.14 ns
---------------------------

``make signoff SIGNOFF_FLAGS=--record RUN=24`` in a fresh clone of commit
``cdcfa85``, where the derivative became the default with
``PARTITION_HOLD_MARGIN`` 0.14 ns.

* Partition: SIGNOFF PASS (29 checks), setup +0.075 ns at slow (the input
  ``cmd_data[9]`` to its register, a port budget path), hold +0.090 ns at
  fast (history writer to history memory 0), 3 tracks of overflow after
  repair.
* Top: SIGNOFF FAIL on crossings alone. Scan chain 3 ended on
  ``u_stream_input.u_core_reset_seen.stage``, the first stage of a
  synchronizer. Its D comes from the core reset synchronizer through the
  test-mode bypass and three repair buffers, and the stitching rule looked
  only at the D pin's direct driver. Release 1.1's chains and run 22's had
  no such end by chance.
* Project's checks: flat timing passed (hold +0.037 ns at fast, setup +0.293
  ns at slow); the routed-rules check failed on one Metal3 jog of 1.4 um on
  an upper clock net at the top (a history-arbiter clock gate's output). The
  run was stopped in the antenna check.

Fix: the stitching rule follows the D pin's fan-in back to registers, latches
and macros, and ends no chain on a flop that another domain reaches there, or
that a port or tie cell reaches through buffers and inverters. Release 1.1's
placed DEFs and chains are byte for byte the same with it.

Run 25: the scan fix
--------------------

``make signoff SIGNOFF_FLAGS=--record RUN=25`` in a fresh clone of commit
``ff85467``, stopped during the partition's sign-off once the layout showed
the next fault. Scan chain 3 now ends on the synchronizer's second stage. The
routed-rules check on its routed top found two Metal3 jogs of 1.1 um on upper
clock nets (``_00474_`` and ``_00508_``, the outputs of two history-arbiter
clock gates), each from the pin to a Metal4 track one or two tracks away. The
router made them in the pass that routes the upper clock nets alone, with the
tree's double spacing.

Fix: after that pass the flow finds each upper clock net with a Metal1 to
Metal3 wire more than 0.5 um from its cells and ports, as the check counts
them, removes its wires and its double-spacing rule and routes it again alone.
On run 25's top both nets then reached Metal4 straight from the pin, all 7
routed-rule checks passed, the router left 0 violations and slack at detailed
route was unchanged (+0.359 ns setup, +0.080 ns hold). Release 1.1 has no such
net, and its routed DEFs at both levels are byte for byte the same.

Run 26: release 2.0
-------------------

``make signoff SIGNOFF_FLAGS=--record RUN=26`` in a fresh clone of commit
``b9cac65``, the derivative as the default design. The partition is run 24's
byte for byte; at the top two upper clock nets were routed again at normal
spacing and then reached Metal4 straight from their pins::

    SIGNOFF PASS gate_partition-diecost: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS doppler_gapfill-diecost: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: 12 passed, 0 failed
    hand-off checks: 2 passed, 1 failed

The record check had nothing to judge, since this run wrote the figures to
``runs/signoff.csv``. The hand-off check that failed is the trial
integration, on its own input: its wrapper, written for release 1.1, had
1,224 feed-throughs for release 2.0's 1,206 reserved tracks ("1224
feed-throughs for 1206 reserved tracks", nothing judged). The check now cuts
the wrapper's buses to the variant's track count (commit ``70da01f``); run
again on run 26's hand-off views it passed 6 of 6, with 1,206 of 1,206
feed-throughs on their own tracks (504 over each partition row, 198 over the
strip), and on run 23's release 1.1 views it passed as before. The abstract
check (9 of 9, 67 TopMetal2 straps a net) and Liberty against flat timing
(largest difference 7.3 ps) passed in the run. The hand-off manifest of this
run is ``runs/handoff_manifest_diecost.txt`` (written by
``flow/handoff/manifest.py``); it names commit ``b9cac65`` "with uncommitted
changes", which were the figures that the run had just written to
``runs/signoff.csv``.

Worst paths (func mode; sign-off at each level, the project's flat timing for
the whole die):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - setup, slow corner
     - hold, fast corner
   * - partition
     - +0.075 ns, ``cmd_data[9]`` to ``cmd_data_q[9]$_DFF_P_``
     - +0.090 ns, ``u_history_writer/prediction_entry[0][9]$_DFFE_PP_`` to ``u_hist_0/u_macro``
   * - top
     - +0.957 ns, ``u_fft/u_butterfly/output_index[0]$_DFFE_PP0P_`` to ``u_fft/u_butterfly/sum_q[25]$_DFF_P_``
     - +0.076 ns, ``u_fft/u_butterfly/out_data[17]$_DFF_P_`` to ``u_fft/u_buffer_0/u_macro``
   * - flat
     - +0.293 ns, at ``u_partition_1/u_estimator/correlation_i[35]$_DFFE_PP_/D``
     - +0.033 ns, at ``m_axis_tdata[8]``

The partition's worst setup path is a port budget path: the input arrives
6.51 ns into the cycle by the budget and its register sits by the history
writer, about 1 mm from the pin, where release 1.1 had it near the pins
(+0.410 ns). The top's own paths meet setup by more than a nanosecond.

Run 28: release 2.0 from a clean checkout
-----------------------------------------

``make signoff`` (no flags) in a fresh clone of commit ``8be683b``, which
holds the trial integration's fix and run 26's recorded figures, 81 minutes
with sign-off command 1.6d. Both GDS files are byte for byte those of run 26
(``5d034bac`` partition, ``32cbc413`` top, as in the run 26 manifest), and
every check passed in the run::

    SIGNOFF PASS gate_partition-diecost: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS doppler_gapfill-diecost: 31 passed; not applicable: frozen, rebuilt, faults
    checks: 12 passed, 0 failed
    hand-off checks: 3 passed, 0 failed

The lock check compared the limits with the locked ones, and the record check
held the run's figures to run 26's in ``runs/signoff.csv`` (18 and 19 items).
The project's checks gave the figures of run 26: flat setup +0.293 ns at
slow, flat hold +0.033 ns at fast, routed partition 56.7% and strip 55.5%,
skew of ``clk_core`` 0.141 ns at fast. The trial integration passed 6 of 6
with 1,206 feed-throughs, and Liberty against flat timing differed by 7.3 ps
at most. The partition's global route left 3 tracks of overflow after repair
(7 at the first route), on three single edges each one track over: at
(886, 446) um beside the second MAC lane, whose registers centre at
(787, 524) um, at (1,015, 490) um on the extrapolator's normalization shift,
and at (1,123, 338) um among the second lane's products and the
extrapolator's history registers. The detailed route is clean. Run 28's
partition GDS is run 26's, so these are run 26's edges too; attempt 3's record
(runs/14) gives those of run 21, whose hold repair margin was 0.1 ns. The mutants check left the
same survivors as before, each with its row in the verification note.
``runs/handoff_manifest_diecost.txt`` is now this run's manifest. Against run
26's it differs in the run and commit, in the rule scripts' README (the
track counts of ``70da01f``) and in the three SPEF files' checksums at equal
sizes, since each SPEF carries the date of its extraction in its header; the
bodies were not compared, as run 26's files are no longer on the machine.

Run 29: release 1.1 by name, beside run 28
------------------------------------------

``make gds-top VARIANT=release-1.1`` and then ``make signoff
VARIANT=release-1.1`` in a second fresh clone of commit ``8be683b``, started
with run 28 on the same machine. The GDS files are byte for byte those of
run 18::

    985490c1f1aeddf529b72c988287d4ec  gate_partition/final.gds
    2f780f1ea55d4c5a034e69ff44ea6a6b  doppler_gapfill/final.gds

    SIGNOFF PASS gate_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS doppler_gapfill: 31 passed; not applicable: frozen, rebuilt, faults
    checks: 12 passed, 0 failed
    hand-off checks: 3 passed, 0 failed

Here the lock check compared the limits, and the record check held the
figures to run 18's. The trial integration used 1,224 feed-throughs, release
1.1's reserved tracks.

Run 30: the partition's leaf clock buffers (trials)
---------------------------------------------------

Release 2.0's partition draws 8.7 mW in its clock tree against release 1.1's
5.8 mW. The tree builder's log names the cause: it chose ``sg13g2_buf_16``
for about half of the 410 leaf buffers, each of which drives 8 registers,
where release 1.1's tree has ``sg13g2_buf_4`` and ``sg13g2_buf_8`` leaves
(206 against 28 ``buf_16`` in all). Two trials took run 28's placed partition
through the rest of the flow with the leaf buffer given to the tree builder
(``-sink_clustering_buffer``), and the sign-off command judged their power
and slack (``--only power,slack``, not a sign-off):

.. list-table::
   :header-rows: 1

   * - partition
     - run 28 (release 2.0)
     - leaves ``buf_8``
     - leaves ``buf_4``
   * - clock buffers
     - 206 ``buf_16``, 230 ``buf_8``, 57 others
     - 4 ``buf_16``, 432 ``buf_8``, 77 others
     - 24 ``buf_16``, 530 ``buf_4``, 12 others
   * - tree latency at slow, skew (tree builder)
     - 0.929 to 1.100 ns, 171 ps
     - 1.061 to 1.197 ns, 136 ps
     - 1.057 to 1.203 ns, 146 ps
   * - overflow, first route and after repair
     - 7 and 3 tracks
     - 56 and 45 tracks
     - 7 and 2 tracks
   * - router violations
     - 0
     - 0
     - 0
   * - power on the workload, typical: all, clock
     - 26.9 mW, 8.7 mW
     - 24.6 mW, 6.5 mW
     - 23.3 mW, 5.3 mW
   * - worst setup at slow (sign-off timer)
     - +0.075 ns
     - not judged (+0.118 ns by the flow's timer)
     - +0.007 ns, ``rst_n`` to a write pointer's reset
   * - worst hold at fast (sign-off timer)
     - +0.090 ns
     - not judged (+0.078 ns by the flow's timer)
     - +0.077 ns

With ``buf_8`` leaves the estimator's band overflowed at the first route (x
= 800 to 1,100 um), so that trial ends there. With ``buf_4`` leaves the
partition saves 3.6 mW, and the overflow falls to 2 tracks, but the later
tree leaves 7 ps of setup on the reset's recovery path, and the top, whose
tree is balanced to the partition's latency, was not laid out again. Neither
was taken into release 2.0. The ``buf_4`` leaves are the candidate for a
later release, together with a setup margin for the reset's port budget and
a new layout of the top.

Release 1.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1 (run 18)
     - release 2.0 (run 26)
   * - die
     - 3289.92 x 2056.32 um, 6,765,128 um2
     - 3241.92 x 2026.08 um, 6,568,389 um2 (2.9% less)
   * - partition
     - 1634.88 x 861.84 um, memories split
     - 1610.88 x 846.72 um, memories in columns
   * - partition utilization, routed
     - 53.3%
     - 56.7%
   * - strip utilization, routed
     - 55.1%
     - 55.5%
   * - cells routed: partition, top, whole block
     - 31,660, 28,806, 155,446
     - 31,460, 28,431, 154,271
   * - wire length: partition, top
     - 2.121 m, 1.964 m
     - 2.114 m, 1.955 m
   * - worst setup: partition, top (sign-off), flat
     - +0.410, +0.819, +0.310 ns
     - +0.075, +0.957, +0.293 ns
   * - worst hold: partition, top (sign-off), flat at fast
     - +0.059, +0.041, +0.028 ns
     - +0.090, +0.076, +0.033 ns
   * - skew of ``clk_core``, flat, slow and fast
     - 0.284, 0.127 ns
     - 0.190, 0.141 ns
   * - static IR drop, VDD: partition + top
     - 0.062% + 0.070%
     - 0.067% + 0.058%
   * - static IR drop, VSS: partition + top
     - 0.060% + 0.060%
     - 0.071% + 0.060%
   * - power on the workload, typical: partition, whole block
     - 23.9 mW, 119.7 mW
     - 26.9 mW, 131.5 mW
   * - partition clock power
     - 5.8 mW
     - 8.7 mW
   * - global route overflow after repair: partition, top
     - 3, 0 tracks
     - 3, 0 tracks

The partition's power rose by 12%, nearly all in its clock tree: on
the columns floorplan the tree builder chose 207 ``sg13g2_buf_16`` clock
buffers where release 1.1 has 28, for an insertion delay of 1.13 ns at slow.

Pictures of release 2.0 (run 26), drawn by the flow
(``flow/common/stream.py``, ``flow/common/clock_picture.py``) and scaled
down: ``runs/diecost_top_route.png`` (the top),
``runs/diecost_partition_route.png`` (the partition, north-west copy),
``runs/diecost_top_clock.png`` and ``runs/diecost_partition_clock.png`` (the
clock nets above the leaf level by layer, Metal4 green and Metal5 yellow,
pieces on Metal1 to Metal3 red, drawn wider than they are; at this scale
those are the pin stubs inside the cells).

.. image:: diecost_top_route.png
.. image:: diecost_partition_route.png
.. image:: diecost_top_clock.png
.. image:: diecost_partition_clock.png

Run 27: release 1.1 to GDS after the last flow change
-----------------------------------------------------

``make gds-partition views-partition gds-top VARIANT=release-1.1`` in a fresh
clone of commit ``b9cac65``, 5 minutes::

    985490c1f1aeddf529b72c988287d4ec  gate_partition/final.gds
    2f780f1ea55d4c5a034e69ff44ea6a6b  doppler_gapfill/final.gds

the GDS checksums of run 18 at both levels, after the hold margin, scan
stitching and clock rerouting changes.
