Release 2.1: power recovery on the die-cost outline (runs 32 to 35)
===================================================================

Release 2.1 (``VARIANT=lowpower``) is release 2.0's RTL, outline and memory
columns with a planned clock tree, the input registers at their pins and the
reset on its own budget (floorplan note, Clock tree plan). Run 31 (runs/16)
broke release 2.0's power down first; the causes it named are acted on here.

Run 32: trials
--------------

All in working trees of the commits named, each in a build folder of its
own, at the flow's fixed thread counts.

* **buf_4 leaves, the first candidate** (working tree of ``d4dc31a``): the
  whole flow from synthesis, then ``make signoff VARIANT=lowpower``. The
  placement put the 52 input registers by their pins, the farthest 40.7 um
  away. The partition's sign-off passed 29 of 30 checks; the record check
  failed, since no row for ``gate_partition-lowpower`` existed yet (the
  first run must write it with ``--record``). Partition 22.575 mW, its clock
  4.561 mW, setup +0.399 ns, hold +0.071 ns, overflow 1 track after repair.
  The top's sign-off passed every check it reached up to the stricter decks,
  its goals check included (the block's 118 mW goal held at 114.1 mW); the
  top's own share was 23.764 mW, hold at fast +0.016 ns. The run was stopped
  by hand in the top's DRC once the leaf below was chosen, and its project
  checks did not run.
* **buf_2 and buf_1 leaves** (working trees of ``0b616c7``), on the same
  placement, each judged by ``signoff run ... --only power,slack,clocks`` in
  an output folder of its own:

  .. list-table::
     :header-rows: 1

     * - leaf
       - partition (mW)
       - clock (mW)
       - leaves
       - register clock slew, typ (ps)
       - setup (ns)
       - hold (ns)
       - overflow after repair
     * - ``buf_4``
       - 22.575
       - 4.561
       - 427
       - 61.1
       - +0.399
       - +0.071
       - 1
     * - ``buf_2``
       - 21.701
       - 3.811
       - 444
       - 97.8
       - +0.351
       - +0.066
       - 2
     * - ``buf_1``
       - 21.882
       - 4.017
       - 686 ``buf_1`` among 812 tree buffers
       - 122.2
       - +0.422
       - +0.068
       - 13

  ``buf_1`` cannot drive 8 sinks within the builder's own slew target, so
  the builder splits the clusters and the tree draws more than with
  ``buf_2``; it also overflows 13 tracks. ``buf_2`` is the least power
  within both bounds and was chosen (``282dd6a``).
* **buf_2 leaves at the top too** (working tree of ``0b616c7`` with the
  top's leaf given): the top's registers arrived 2.30 to 2.41 ns at slow,
  0.19 ns after the partitions' middle, and the top ended at -0.014 ns of
  setup after detailed route by the flow's timer. Stopped before sign-off.
* **buf_2 leaves in the partition, buf_4 at the top** (working tree of
  ``282dd6a``, ``make signoff VARIANT=lowpower``): the partition's sign-off
  passed 29 of 30 (record, as above), the top's every check it ran. The run's
  parent was stopped by a command meant for the first trial, after the top's
  sign-off had started; the GDS of both levels is the one that run 33
  rebuilt (MD5 ``c0d69f54`` partition, ``2855f200`` top).

Run 33: release 2.1 from a clean checkout
-----------------------------------------

``make signoff VARIANT=lowpower SIGNOFF_FLAGS=--record RUN=33`` in a clean
clone of ``282dd6a``, build folder under /var/cache. The flow rebuilt both
levels from the RTL; the GDS equals the last trial's (partition
``c0d69f54``, top ``2855f200``).

* Sign-off: SIGNOFF PASS ``gate_partition-lowpower`` (29 checks) and
  ``doppler_gapfill-lowpower`` (30 checks, levels and goals included); the
  record check had nothing to judge, since the run wrote the figures
  (``runs/signoff.csv``). The goals check gave ``power_mw`` 110.72 against
  at most 118, ``die_area_um2`` 6.5684e+06 against 6.7651e+06, and 211
  spectrum cycles against 256.
* Project checks: 11 of 12 passed. The routed floorplan check failed on the
  partition's utilization, 55.4% (460,010 um2 of cells over 830,222 um2)
  against the 56% that release 2.1 holds, a listed miss; the strip is at
  55.7%. Routed rules at both levels (0 clock trunk wires below Metal4,
  every copy's 504 reserved tracks on the top's 1,206), flat timing (setup
  +0.172 ns at slow, hold +0.038 ns at fast, 0 failing endpoints in either
  mode), flat skew with the memory clock slew (below), TopMetal2 spacing,
  four-state simulation (50 of 50) and scan shift (8 and 44 chains) and the stricter antenna check (0 markers over
  31 rules in the top's merged GDS) passed.
* Hand-off: ``make handoff`` and its checks, 3 of 3: the abstract (9
  items, all 1,206 reserved tracks open), the trial integration (1,206 of
  1,206 feed-throughs on reserved tracks alone, 0 router violations) and
  Liberty against flat timing (largest difference 9.4 ps, at slow). Its
  manifest is ``runs/handoff_manifest_lowpower.txt``; it names the commit
  "with uncommitted changes", which are the figures that ``--record`` had
  just written to ``runs/signoff.csv``.

Flat skew of ``clk_core`` over all 15,711 sinks: 0.231 ns at slow, 0.111 ns
at fast; ``clk_bf`` 0.071 ns. Memory clock slew at slow: 0.063 ns worst in
the partition, 0.064 ns at the top's FFT buffer 0, against 0.19 ns; the
worst register clock pin 0.158 ns at slow.

Run 35: a plain make signoff of the default
-------------------------------------------

``make signoff RUN=35`` in a clean clone of ``a6ec087``, where release 2.1
is the default, with no variant and no flag; 62 minutes. The GDS equals run
33's at both levels (``c0d69f54``, ``2855f200``). SIGNOFF PASS
``gate_partition-lowpower`` (30 checks) and ``doppler_gapfill-lowpower``
(31 checks), the record check against run 33's figures included (18 and 19
items) with the goals. The project's checks gave 11 of 12 with the same
listed failure (routed floorplan, partition 55.4%), and the hand-off checks 3
of 3; its hand-off abstract equals run 33's (MD5 ``8eff73d1``).

Run 34: releases 2.0 and 1.1 by name
------------------------------------

In clean clones, ``make gds-top VARIANT=diecost`` and ``make gds-top
VARIANT=release-1.1`` from the RTL at ``d4dc31a`` (the reset budget, input
registers and stage reports), then again at ``282dd6a`` (the top's leaf
option), where the top's stages ran again. Both times the GDS came out as
released: ``5d034bac`` (partition) and ``32cbc413`` (top) for release 2.0,
as run 26; ``985490c1`` and ``2f780f1e`` for release 1.1, as run 18.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 26; run 28 the same GDS)
     - release 2.1 (run 33)
   * - whole block power, workload, typical
     - 131.533 mW
     - 110.723 mW (goal 118)
   * - partition power
     - 26.853 mW
     - 21.701 mW (budget 23.4)
   * - partition clock tree and gates
     - 8.715 mW
     - 3.811 mW (budget 5.3)
   * - top's own power
     - 24.119 mW
     - 23.919 mW (budget 24.1)
   * - partition cells, routed; cell area
     - 31,460; 470,699 um2
     - 31,683; 460,010 um2
   * - top cells, routed; cell area
     - 28,431; 505,064 um2
     - 28,777; 506,858 um2
   * - partition utilization (routed floorplan check); strip
     - 56.7%; 55.5%
     - 55.4% (listed miss); 55.7%
   * - wire length, partition and top
     - 2.114 m, 1.955 m
     - 2.113 m, 1.960 m
   * - worst setup at sign-off, slow: partition, top; flat
     - +0.075, +0.957 ns; +0.293 ns
     - +0.351, +0.484 ns; +0.172 ns
   * - worst hold at sign-off, fast: partition, top; flat
     - +0.090, +0.076 ns; +0.033 ns
     - +0.066, +0.049 ns; +0.038 ns
   * - partition reset recovery, slow
     - +0.280 ns
     - +0.639 ns
   * - flat skew of ``clk_core``, slow and fast
     - 0.190, 0.141 ns
     - 0.231, 0.111 ns
   * - static IR drop, partition + top
     - VDD 0.067% + 0.058%, VSS 0.071% + 0.060%
     - VDD 0.056% + 0.062%, VSS 0.052% + 0.055%
   * - global route overflow after repair, partition and top
     - 3 and 0 tracks
     - 2 and 0 tracks
   * - block clock insertion, ``clk_core``, slow
     - 1.898 ns
     - 2.172 ns

The flat setup is 0.12 ns lower than release 2.0's and lies inside the
partition, at a MAC lane register (+0.172 ns in every copy), where the
partition's own sign-off has +0.400 ns on the same endpoint (from the
extrapolator's ``result_shift[2]``). The 0.23 ns between the two readings was
not traced to its cause in this run; the partition's tree is later and
slower-edged than release 2.0's, which the flat timing sees under the top's
clock. It is above zero and not a target, and is written down as a weakness.

Power, before and after
-----------------------

The sign-off power check on the same ``workload`` test, window (107,971 to
547,955 ns) and typical corner as release 2.0, broken down by
``scripts/power_breakdown.py``: ``runs/power_2.1_partition.txt`` and
``runs/power_2.1_top.txt`` (run 33), against ``runs/power_2.0_*.txt``
(run 31).

.. list-table::
   :header-rows: 1

   * - group
     - partition 2.0 (mW)
     - partition 2.1 (mW)
     - top's own 2.0 (mW)
     - top's own 2.1 (mW)
   * - clock tree, upper levels
     - 2.105
     - 0.891
     - 1.321
     - 1.259
   * - clock tree, leaf buffers
     - 6.594
     - 2.904
     - 3.117
     - 3.029
   * - clock gates
     - 0.017
     - 0.016
     - 0.061
     - 0.061
   * - registers
     - 14.164
     - 13.968
     - 12.679
     - 12.647
   * - memories
     - 0.648
     - 0.649
     - 2.739
     - 2.738
   * - logic
     - 3.325
     - 3.273
     - 4.202
     - 4.187
   * - total
     - 26.853
     - 21.701
     - 24.119
     - 23.919
   * - block, four partitions and the top
     - 
     - 
     - 131.533
     - 110.723

By unit, the partition's saving is nearly all clock: the estimator from
18.827 to 15.506 mW (tree 5.837 to 2.702), the history writer from 4.958 to
3.711 mW (tree 1.990 to 0.796). Registers and logic moved by under 0.2 mW.
The top's own share fell by 0.2 mW although its registers are clocked about
0.25 ns later: its upper levels and leaves draw 4.288 mW against 4.438 mW.

The partition's tree
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 28)
     - release 2.1 (run 33)
   * - buffers by cell
     - 207 ``buf_16``, 229 ``buf_8``, 1 ``buf_4``, 1 ``buf_1``, 55
       inverters
     - 479 ``buf_2``, 21 ``buf_4``, 15 ``buf_8``, 5 ``buf_16``, 4 ``buf_1``
   * - leaves
     - 410
     - 444 (434 ``buf_2``)
   * - tree area
     - 15,484 um2
     - 5,260 um2
   * - latency, mean over the registers (sign-off), slow / typical / fast
     - 1.127 / 0.731 / 0.502 ns
     - 1.302 / 0.830 / 0.555 ns
   * - arrival spread over all sinks, slow / fast (flow)
     - 0.196 / 0.068 ns
     - 0.214 / 0.096 ns
   * - skew over all 3,198 sinks, the project's flat skew check, slow / fast
     - 0.178 / 0.084 ns
     - 0.218 / 0.096 ns
   * - skew at the partition (sign-off)
     - 0.129 ns
     - 0.184 ns
   * - register clock slew, typical (sign-off)
     - 60.4 ps
     - 97.8 ps
   * - memory clock slew, slow, worst pin
     - 0.094 ns (the flow's timer on the routed database)
     - 0.063 ns (``u_err``'s port B; the top's FFT buffer 0: 0.064 ns)
   * - register clock slew, slow, worst pin
     - 0.094 ns (the flow's timer on the routed database)
     - 0.158 ns
   * - hold repair
     - 246 cells, 3,201 um2 (top: 56, 559 um2)
     - 229 cells, 2,814 um2 (top: 41, 459 um2)

Worst paths
-----------

From the sign-off timing reports by ``scripts/worst_paths.py``
(``runs/paths_2.0_*.txt``, ``runs/paths_2.1_*.txt``; both modes give the
same paths, since the ports keep the same absolute shares), and the flat
figures from the project's flat timing check:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - release 2.0 (run 28)
     - release 2.1 (run 33)
   * - partition
     - setup, slow
     - +0.075 ns, ``cmd_data[9]`` to ``cmd_data_q[9]``
     - +0.351 ns, ``scan_in[2]`` to ``u_history_writer/buffer_data[1][30]``
       (the chain's first flop)
   * - partition
     - recovery, slow
     - +0.280 ns, ``rst_n`` to a history writer ``write_pointer``
     - +0.639 ns, the same kind of endpoint
   * - partition
     - hold, fast
     - +0.090 ns, into history memory 0
     - +0.066 ns, into history memory 0
   * - partition
     - removal, fast
     - +0.234 ns
     - +0.235 ns
   * - top
     - setup, slow
     - +0.958 ns, in the FFT butterfly
     - +0.484 ns, FFT buffer 0's read to its data register
   * - top
     - recovery, slow
     - +5.076 ns
     - +4.330 ns
   * - top
     - hold, fast
     - +0.076 ns, into FFT buffer 0
     - +0.049 ns, into FFT buffer 0
   * - flat
     - setup, slow
     - +0.293 ns
     - +0.172 ns, a MAC lane register (``g_lane[0].u_lane/y_reg[13]``) in
       each partition copy
   * - flat
     - hold, fast
     - +0.033 ns
     - +0.038 ns
   * - flat
     - reset recovery into the partitions, slow: func / shift
     - +4.18 / +3.50 ns
     - +3.78 / +3.65 ns, to the same history writer write pointers
   * - flat
     - reset recovery into the partitions, fast: func / shift
     - +6.56 / +6.09 ns
     - +6.43 / +6.17 ns
   * - flat
     - reset removal, slow / fast (the input FIFO's ``s_axis_tready``)
     - +0.70 / +0.23 ns
     - +0.75 / +0.25 ns

Pictures
--------

* ``runs/lowpower_partition_congestion.png``: gcell edges over capacity
  after the first global route of release 2.1's partition (5 tracks on 5
  edges in the estimator; 2 after repair).
* ``runs/lowpower_partition_route.png`` and ``runs/lowpower_top_route.png``:
  the routed layouts.
* ``runs/lowpower_partition_clock.png`` and ``runs/lowpower_top_clock.png``:
  clock nets above the leaf level by layer.
