Release 2.2: area recovery on a smaller die (runs 36 to 42)
============================================================

Release 2.2 (``VARIANT=compact``) is release 2.1's RTL, tree plan, input
registers at their pins and reset budget on an outline taken again from
release 2.1's routed cell areas (floorplan note, Area recovery). The flat
setup of release 2.1 was traced first (architecture plan, Area recovery after
release 2.1).

Run 36: the flat setup trace
----------------------------

Release 2.1's flat timing read +0.172 ns at a MAC lane register,
``g_lane[0].u_lane/y_reg[13]`` in every partition copy, where the partition's
own sign-off read +0.400 ns on the same endpoint from the same startpoint
(the extrapolator's ``result_shift[2]``). Run 36 read that path again on run
33's databases and sign-off parasitics with ``scripts/trace_endpoint.tcl``,
which reports the one endpoint with the clock network expanded on both sides,
and compared it term by term with the partition's sign-off report. The
script was read three ways: the partition alone, and the whole block flat,
both with the kit's Liberty as the flow and the flat checks read it; and the
partition alone with the Liberty that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - term (slow corner, func, ns)
     - partition sign-off
     - partition, kit's Liberty
     - flat, kit's Liberty
   * - launch clock at ``result_shift[2]/CLK``
     - 1.4112
     - 1.4333
     - 2.3275
   * - clock to Q and data path to ``y_reg[13]/D``
     - 7.2429
     - 7.4429
     - 7.4429
   * - capture clock at ``y_reg[13]/CLK``, after the edge
     - 1.2361
     - 1.2135
     - 2.0048
   * - common-path credit
     - +0.0394
     - +0.0588
     - +0.1617
   * - uncertainty
     - -0.2600
     - -0.2600
     - -0.2600
   * - library setup time
     - -0.4713
     - -0.4738
     - -0.4738
   * - slack
     - +0.4000
     - +0.1724
     - +0.1724

Both levels apply the same 5% derates, early and late, on cells and wires,
and the same parasitics (sign-off's extraction of the partition, read for
each copy at the top). Flat, the top's tree adds 0.894 ns to the launch clock
and 0.791 ns to the capture clock; the 0.103 ns by which the late derate
widens that shared part is given back as common-path credit (+0.1617 against
+0.0588), so the partition alone and the partition inside the top read the
same +0.1724 ns. The top's clock and the flat script are not the cause.

The cause is the library. Sign-off reads the standard cells from the flow
platform's copy of the kit's Liberty (``revision 0.1.3``, June 2025); the
flow, its repairs, the timing views and the project's flat checks read the
kit's own (``revision 0.1.4``, November 2025), whose cells on this path are
slower and whose inputs are heavier: 0.200 ns more on the data path (2.8%),
0.022 ns later at the launch clock, 0.023 ns earlier at the capture clock,
0.019 ns more credit and 2.5 ps more setup time, 0.228 ns in all. With the
platform's Liberty in place of the kit's, the same script read +0.3996 ns for
the partition alone, within 0.4 ps of sign-off.

The partition's own sign-off is therefore the optimistic reading, by
0.228 ns on this path. Run 36 also timed run 33's partition with sign-off
and the kit's Liberty at the slow and fast corners (``signoff run ...
--only timing``): setup +0.173 ns at this endpoint, hold +0.045 ns. On the
kit's Liberty release 2.1 misses its +0.2 ns setup target by 0.027 ns; this
is listed in ``signoff/pending`` beside its utilization miss.

Correction for release 2.2: its sign-off files
(``signoff/*.release-2.2.toml``) give the slow and the fast corner the kit's
Liberty, so that sign-off, the flow and the flat checks read one library. The
typical corner keeps sign-off's library: power is read there, and the goal of
112 mW is release 2.1's 110.7 mW, read on that library, plus 1%. With the
kit's typical Liberty, run 33 reads 21.957 mW a partition (21.701 on
sign-off's) and 111.01 mW for the block with the partitions at their own
sign-off figure, so 112.03 mW with the partitions at 21.957 mW: 1.2% more
than on sign-off's library.

No constraint of the partition was wrong, and none was changed. The trace
script was seen to fail on a bad input: given an endpoint that the design
does not hold, it printed ``FAIL inputs  no pin ...`` and stopped.

Run 36: placed and routed cell areas of release 2.1
---------------------------------------------------

Read by the project's floorplan check on run 33's placed and routed
databases:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - placed
     - routed
     - growth
   * - partition
     - 450,396 um2, 54.3%
     - 460,010 um2, 55.4%
     - 2.13%
   * - top (strip)
     - 486,617 um2, 53.4%
     - 506,858 um2, 55.7%
     - 4.16%

The placed check's 56% ceiling assumes 15 to 20% of growth. Release 2.2's
placed ceiling in the partition is 59% / 1.0213 = 57.7%
(``PLACED_UTILIZATION`` in the Makefile); the top keeps 56%, which candidate
A's placed top meets. The check was seen to fail with the ceiling at 57.0%
(candidate A's 57.2% over it) and at 60% (above the routed ceiling of 59%).

Run 37: candidate A at placement and global route
-------------------------------------------------

Candidate A (floorplan note, Area recovery): partition 1586.88 x 831.60 um,
die 3193.92 x 1995.84 um. Each attempt ran the partition from synthesis in a
build folder of its own, at 8 threads. The congestion pictures show the
edges that the first global route after the tree left over their adjusted
capacity.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - partition, slow corner, flow's timer
     - A1: released flow
     - A2: Metal5 straps at 33.6 um
     - A2 with 0.3 ns margin at both repairs
     - A3: A2 with 0.3 ns margin after the tree
   * - placed utilization (placed check)
     - 57.2% (449,933 over 786,204 um2)
     - 57.2%
     - 57.2%
     - 57.2%
   * - overflow, first global route
     - 14 tracks on 13 edges
     - 6 on 6
     - 5 on 5
     - 5 on 5
   * - overflow after repair and diodes
     - 4 on 4
     - 1 on 1
     - 5 on 5
     - 2 on 2
   * - setup at the end of global route, slow and fast
     - +0.211, +1.019 ns
     - +0.193, +1.043 ns
     - +0.230, +1.013 ns
     - +0.238, +1.040 ns
   * - hold at the end of global route, slow and fast
     - +0.320, +0.140 ns
     - +0.289, +0.140 ns
     - +0.305, +0.141 ns
     - +0.294, +0.141 ns
   * - setup after detailed route (extracted)
     - not routed
     - +0.173 ns
     - +0.236 ns
     - +0.254 ns
   * - hold after detailed route, slow and fast
     - not routed
     - +0.239, +0.092 ns
     - +0.205, +0.077 ns
     - +0.186, +0.069 ns
   * - router violations
     - not routed
     - 0
     - 0
     - 0

(``runs/compact_congestion_a1.png``, ``runs/compact_congestion_a2.png``,
``runs/compact_congestion_a3.png``)

.. image:: compact_congestion_a1.png
.. image:: compact_congestion_a2.png
.. image:: compact_congestion_a3.png

A1, the released flow, ended 4 tracks over after repair, above the 3 allowed,
on four horizontal edges among the estimator's sums, reflection coefficients
and reciprocal, each one track over: (1,102 to 1,109, 446 to 461) um twice,
(828 to 835, 461 to 468) and (1,145 to 1,152, 482 to 490) um. Their nets are
short ones of the estimator's datapath (the lanes' results, ``sum_f``,
``sum_b``, ``k``, the reciprocal's magnitude), and three of the four edges
have 14 to 16 tracks against 18 on most edges: horizontal routes use Metal3 and Metal5 only,
Metal5 loses every fourth track to the scanner, and a Metal5 supply strap
every 8.4 um takes about three more. The memories' order, the pin gap and the
north-east pocket had been tried on release 2.0's outline (runs/12 to 14,
attempts 1 to 3 and the trials after them), where each other order ended 7 to
35 tracks over; the strap pitch had been tried on release 1.1 (run 17),
where twice the Metal4 and Metal5 pitch took 3 tracks to 3 in other places.

A2 sets the partition's Metal5 straps at twice the pitch, 33.6 um from one
VDD strap to the next, still midway between reserved tracks
(``METAL5_PITCH``; the top's strip keeps 16.8 um). It left 1 track, on the
estimator's reciprocal at (1,145 to 1,152, 468 to 475) um. The partition's IR
drop had 0.056% of its 2% share in release 2.1. Routed, A2's setup was
+0.173 ns in the flow's timer, under the +0.2 ns target. Its worst path ran
from the second MAC lane's ``result_i[7]``, about 400 um west of the
estimator's ``energy`` accumulators, whose output drives 0.19 pF at 1.17 ns
of slew.

With a setup margin of 0.3 ns at both repairs (after the tree and at the
global route) the routed setup was +0.236 ns, but the global-route repair
added cells where the routes crowd and left 5 tracks. Not kept.

A3 takes the 0.3 ns margin in the repair after the tree only
(``CTS_SETUP_MARGIN``), ahead of any wire, and keeps 0.2 ns at the global
route: 2 tracks, on the history writer at the west edge (72 to 79, 360 to
367 um) and in the estimator (1,188 to 1,195, 461 to 468 um), each one track
over with free tracks beside it, and +0.254 ns of setup routed. A3 is release
2.2's flow; candidate B was not needed.

The top on candidate A (with A2's partition views) placed at 54.3% of the
strip (486,237 um2 over 894,919 um2, under the placed ceiling of 56%) and
ended its global route with no overflow, +0.097 ns of setup at slow and
+0.100 ns of hold at fast in the flow's timer.

Run 38: the first sign-off of release 2.2
-----------------------------------------

``make signoff VARIANT=compact`` in the working tree of ``24f51b6``, before
the top's clock pin change, without ``--record``. Every sign-off check of
both levels passed except the record check, which had no row to compare
with yet, and the top's levels check, which read the partition's report as
failed for that reason. The partition's sign-off gave setup +0.322 ns at slow
(with the kit's Liberty), hold +0.037 ns at fast, 21.659 mW, and the routed
floorplan check 58.9% (463,383 um2 over 786,204 um2). The block drew
110.49 mW against the goal of 112 mW.

One project check failed: the top's routed rules found one clock wire of
1.6 um on Metal3, on the output of a FIFO word's clock gate
(``u_stream_input/g_word[18]``) to its root buffer 8.6 um away. The gate's
``GCLK`` pin stood under a Metal4 VDD strap (x = 365.4 to 366.6 um), and the
clock pin placement had not cleared it: the cells are taken by name, so the
root and leaf buffers around the gate, settled first, left it no site within
16 on either side, and the same held with 32 sites (a trial that also added
2 tracks of overflow, not kept). In release 2.2 the top's clock pin placement
lets the cells with two pins on upper clock nets (the clock gates between
two trunk nets) choose first and tries a cell mirrored in its row where no
shift clears it (``TOP_CLOCK_PIN_FLIP``). With that, the routed rules found
no clock wire below Metal4 and the top's global route no overflow. Run 38
was stopped for the change during the stricter antenna check, so that check
and the hand-off were not run on its layout. The setting applies to release 2.2's top only, and
releases 2.1, 2.0 and 1.1 keep their GDS (run 40).

Run 39: a first record run, stopped
-----------------------------------

``make signoff VARIANT=compact SIGNOFF_FLAGS=--record RUN=39`` from a clean
clone of ``3573709``. The partition's GDS was run 38's byte for byte, and
its sign-off gave SIGNOFF PASS (29 checks, goals with its outline's die area
included): setup +0.322 ns at slow, hold +0.037 ns at fast, reset recovery
+0.772 ns, 21.659 mW. The top's slack check failed on one endpoint at the
fast corner in both modes: ``u_fft/u_butterfly/out_data[1]`` into FFT buffer
1's ``A_DIN[1]``, 25 ps short, where the flow's timer had read +0.030 ns. The
flop's output drives 99 fF at 0.26 ns of slew before two buffers, and the
memory asks 0.375 ns of hold at fast. The run was stopped there.

Release 2.2's top then repairs hold with 0.15 ns in hand (``TOP_HOLD_MARGIN``,
``6a5f8a3``; 0.1 ns in the other releases). The top's flow then ended at
+0.077 ns of hold at fast, with no overflow and no clock wire below Metal4,
and sign-off's slack check read +0.052 ns of hold and +0.119 ns of setup.

Run 40: releases 2.1, 2.0 and 1.1 by name
-----------------------------------------

In a clean clone of ``3573709``, ``make VARIANT=lowpower``, ``VARIANT=diecost``
and ``VARIANT=release-1.1`` built each release to GDS from synthesis:

.. list-table::
   :header-rows: 1

   * - release
     - partition GDS (MD5)
     - top GDS (MD5)
     - its run
   * - 2.1
     - ``c0d69f54``
     - ``2855f200``
     - run 33
   * - 2.0
     - ``5d034bac``
     - ``32cbc413``
     - run 26
   * - 1.1
     - ``985490c1``
     - ``2f780f1e``
     - run 18

The same clone pulled to ``6a5f8a3`` found every stage of the three up to
date, since no input of theirs changed in content. An earlier working tree,
with the Metal5 pitch and the setup margin but before the clock pin change,
had given the same checksums.

Run 41: release 2.2's sign-off
------------------------------

``make signoff VARIANT=compact SIGNOFF_FLAGS=--record RUN=41`` from a clean
clone of ``6a5f8a3``. The partition's GDS is run 38's and 39's byte for byte
(``4bf0b310``); the top's is ``232c2904``.

* Sign-off: SIGNOFF PASS ``gate_partition-compact`` (29 checks, goals with
  the outline's die area of 1,319,649 um2 against at most 1,319,650
  included) and ``doppler_gapfill-compact`` (30 checks, levels and goals
  included: die area 6,374,553 um2 against less than release 2.1's
  6,568,389, the locked bound of 6,765,129, power 110.51 mW against at most
  112, 211 spectrum cycles against 256); the record check had nothing to
  judge, since the run wrote the figures (``runs/signoff.csv``).
* Project checks: 12 of 12 passed. The routed floorplan check read 58.9%
  in the partition (allowed 56 to 59%) and 57.2% in the strip (53 to 59%);
  the routed rules found no clock wire below Metal4 at either level (90 and
  299 trunk nets) and every copy's 495 reserved tracks on the top's 1,188;
  flat skew of ``clk_core`` 0.193 ns at slow and 0.096 ns at fast, of
  ``clk_bf`` 0.073 ns, the memory clock slew 0.064 ns at both levels
  (0.19 ns allowed) and the register clock pins at most 0.145 ns; TopMetal2
  spacing, four-state simulation (50 of 50), scan shift (8 and 44 chains)
  and the stricter antenna check (0 markers over 31 rules in the top's
  merged GDS) passed.
* Hand-off: ``make handoff`` and its checks, 3 of 3: the abstract (all
  1,188 reserved tracks open), the trial integration (1,188 of 1,188
  feed-throughs on reserved tracks alone) and Liberty against flat timing
  (largest difference 18.7 ps at slow, an output's early arc, against 9.4 ps
  in release 2.1, within the check's 25 ps). Its manifest is
  ``runs/handoff_manifest_compact.txt``; it names the commit "with
  uncommitted changes", which are the figures that ``--record`` had just
  written.
* Worst paths (``runs/paths_2.2_partition.txt``, ``runs/paths_2.2_top.txt``,
  written by ``scripts/worst_paths.py``): partition setup +0.322 ns from the
  extrapolator's ``result_shift[3]`` to the second lane's ``y_reg[31]``,
  hold +0.037 ns at fast into history memory 0, reset recovery +0.772 ns at
  slow to a history writer pointer; top setup +0.119 ns in the FFT
  butterfly (``sum_both[14]`` to ``product_common[36]``), hold +0.052 ns at
  fast into FFT buffer 0, recovery +4.982 ns.
* Flat (the project's flat timing): setup +0.118 ns at slow at the same FFT
  butterfly register, hold +0.037 ns at fast, 0 failing endpoints in either
  mode. Reset recovery into the partitions +4.06 and +3.44 ns at slow in func
  and shift, +6.53 and +6.12 ns at fast. ``make trace-setup`` on the
  partition's worst endpoint, ``g_lane[1].u_lane/y_reg[31]``: +0.3206 ns on
  the partition alone and +0.3206 ns flat in ``u_partition_0``, against
  +0.322 ns in sign-off; release 2.1's endpoint ``g_lane[0].u_lane/y_reg[13]``
  reads +0.971 ns in both.
* Power by group and by unit (``runs/power_2.2_partition.txt``,
  ``runs/power_2.2_top.txt``, from ``scripts/power_breakdown.py``): the
  partition 21.659 mW (clock 3.802 mW, of it 3.786 in the tree, registers 13.941, logic 3.267,
  memories 0.648), the top's own 23.877 mW, the block 110.511 mW.
  Read once more with the kit's Liberty at the typical corner too (a
  scratch copy of release 2.2's sign-off files naming it, ``--only power``, the same workload
  and window), release 2.2's partition draws 21.917 mW and the block
  111.83 mW with the partitions at that figure, against release 2.1's
  21.957 and 112.03 mW read the same way (run 36); release 2.2 is under its
  112 mW goal on either library.

Run 42: a plain ``make signoff`` of the default design
------------------------------------------------------

From a clean checkout of ``e7cbca2``, where release 2.2 is the default: the
same GDS as run 41 (``4bf0b310``, ``232c2904``), SIGNOFF PASS for
``gate_partition-compact`` (30 checks) and ``doppler_gapfill-compact`` (31
checks), the record check against run 41's figures included, the
project's checks 12 of 12 (0 antenna markers again) and the hand-off checks
3 of 3, in 70 minutes.

Routed layouts of run 41: the partition and the top
(``runs/compact_partition_route.png``, ``runs/compact_top_route.png``), and
the clock nets above the leaf level by layer at each level
(``runs/compact_partition_clock.png``, ``runs/compact_top_clock.png``).

.. image:: compact_partition_route.png
.. image:: compact_top_route.png
.. image:: compact_partition_clock.png
.. image:: compact_top_clock.png

Release 2.1 against release 2.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.1
     - release 2.2 (run 41)
   * - die, ratio, area
     - 3241.92 x 2026.08 um, 1.60009, 6,568,389 um2 (run 33)
     - 3193.92 x 1995.84 um, 1.60029, 6,374,553 um2
   * - partition size and area
     - 1610.88 x 846.72 um, 1,363,964 um2
     - 1586.88 x 831.60 um, 1,319,649 um2
   * - partition utilization, routed
     - 55.4% (460,010 over 830,222 um2, run 33)
     - 58.9% (463,383 over 786,204 um2)
   * - strip utilization, routed
     - 55.7% (506,858 over 910,523 um2, run 33)
     - 57.2% (512,252 over 894,919 um2)
   * - cells routed, partition and top
     - 31,683 and 28,777 (run 33)
     - 31,878 and 29,635
   * - wire length, partition and top
     - 2.113 m and 1.960 m (sign-off, run 33)
     - 2.062 m and 1.966 m (sign-off)
   * - power: block, partition, partition clock, top's own
     - 110.723, 21.701, 3.811, 23.919 mW (run 33)
     - 110.511, 21.659, 3.802, 23.877 mW
   * - worst setup, slow: partition, top, flat
     - +0.351 (sign-off's library) or +0.172 (kit's, run 36), +0.484,
       +0.172 ns
     - +0.322, +0.119, +0.118 ns (kit's Liberty)
   * - worst hold, fast: partition, top, flat
     - +0.066, +0.049, +0.038 ns (run 33); +0.045 ns in the partition on
       the kit's Liberty (run 36)
     - +0.037, +0.052, +0.037 ns
   * - partition reset recovery, slow
     - +0.639 ns (run 33)
     - +0.772 ns
   * - flat skew of ``clk_core``, slow and fast; ``clk_bf``
     - 0.231, 0.111 ns; 0.071 ns (run 33)
     - 0.193, 0.096 ns; 0.073 ns
   * - memory clock slew, slow, partition and top
     - 0.063, 0.064 ns (run 33)
     - 0.064, 0.064 ns
   * - static IR drop, partition + top
     - VDD 0.056% + 0.062%, VSS 0.052% + 0.055% (run 33)
     - VDD 0.071% + 0.048%, VSS 0.067% + 0.051%
   * - global route overflow after repair, partition and top
     - 2 and 0 tracks (run 33)
     - 2 and 0 tracks
   * - block clock insertion, ``clk_core``, slow; partition latency
     - 2.172 ns; 1.302 ns (run 33, sign-off's library)
     - 2.058 ns; 1.232 ns (kit's Liberty)
