Runs
====

One row per run that decided something. Slack is at the slow corner with 5%
derates and 0.26 ns setup uncertainty, from the flow's own timer unless the
row says sign-off. Placement figures use estimated wire parasitics. A dash
means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 9 9 9 8 7 22

   * - run
     - level, commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 01
     - partition, RTL of 00:35 (MAC_LANES 2)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,652 cells, 3,373 registers, 389,768 um2 of cells
   * - 02
     - top, RTL of 00:50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 24,169 cells, 4,238 registers
   * - 03
     - partition, ``2644370``
     - placement, no timing repair
     - -0.91
     - -114
     - 
     - 
     - 
     - 30,902 cells, 471,036 um2, 1510.08 x 952.56 um
   * - 04
     - partition, MAC_LANES 1 (trial)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,259 cells
   * - 05
     - partition, ``93da76b``
     - placement with setup repair
     - 0.00 (+0.11 worst)
     - 0
     - -0.57
     - 12 tracks (trial global route)
     - 
     - 32,831 cells, 485,405 um2, 53.4%
   * - 06
     - top, trial outline 3040.32 x 2328.48 um
     - placement
     - -0.43
     - -2.57
     - 
     - 
     - 
     - 23,900 cells at synthesis, 490,255 um2 placed
   * - 07
     - partition, working tree of 03:17 (outline 1719.84 x 907.20 um)
     - GDS, full sign-off run (29 passed, record error)
     - +0.201 (sign-off)
     - 0
     - +0.053 (sign-off, fast)
     - 
     - 0
     - 468,210 um2 of cells
   * - 08
     - partition, working tree of 03:40
     - GDS, full sign-off run (28 passed; structure failed, record error)
     - +0.334 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 75 tracks over the adjusted capacity at global route
     - 0
     - 31,386 cells, 469,532 um2, 45.9%
   * - 09
     - top, working tree of 04:00, with the run 08 partition
     - GDS; sign-off slack, electrical, clocks, parasitics, antenna, routing
     - +0.936 (sign-off)
     - 0
     - +0.038 (sign-off, fast)
     - 1 track at global route
     - 0 (router)
     - 28,447 cells, strip 49.0%
   * - 10
     - both levels, ``7bd21c7``
     - GDS; partition SIGNOFF PASS; top full run stopped (rtl error, lvs failed on a GDS fault since fixed)
     - partition +0.201, top +0.650 (flow)
     - 0
     - partition +0.039 (sign-off, fast), top +0.073 (flow, fast)
     - partition 70 tracks over the adjusted capacity, top 3
     - 0 (partition DRC deck); top not run
     - partition 31,524 cells, 470,449 um2; top 28,487 cells, 506,252 um2
   * - 11
     - top, ``df8fd29`` (GDS merged with absolute LEF paths)
     - LVS only: 11 of 12 items pass; the partition's passing run no longer matches its rewritten GDS
     - 
     - 
     - 
     - 
     - not run
     - 

   * - 12
     - both levels, ``972ffd0`` (outline 3289.92 x 2056.32 um, RTL ``1861a41``)
     - GDS; partition SIGNOFF PASS; top SIGNOFF PASS (30 checks)
     - partition +0.288, top +1.161 (sign-off); flat +0.117
     - 0
     - partition +0.050, top +0.022 (sign-off); flat +0.012 (fast)
     - partition 176 tracks at global route, top 1
     - 0 (sign-off drc, both levels)
     - partition 31,354 cells, 463,576 um2, 53.1%; top 28,895 cells, 508,948 um2, strip 55.0%

   * - 13
     - both levels, ``e39ef66``, ``make signoff`` in a fresh clone
     - GDS equal to run 12's; SIGNOFF PASS at both levels; checks 9 of 11 (clock trunks open)
     - as run 12
     - 0
     - as run 12
     - as run 12
     - 0
     - as run 12

   * - 14
     - both levels, ``49bd780`` (RTL ``1861a41``), ``make units``
     - synthesis with every unit kept apart
     - 
     - 
     - 
     - 
     - 
     - partition 26,910 cells, top 23,738 cells (flat 26,280 and 23,332)

   * - 15
     - both levels, ``4461755`` (RTL ``1861a41``)
     - GDS; both levels pass every sign-off check but the record (partition,
       wire length 2.8% over run 12's) and levels (top, from the partition's
       verdict); the partition's record renewed
     - partition +0.410, top +0.809 (sign-off); flat +0.310
     - 0
     - partition +0.059, top +0.028 (sign-off); flat +0.019 (fast)
     - partition 3 tracks at global route, top 1
     - 0 (sign-off drc, both levels)
     - partition 31,660 cells, 464,978 um2, 53.3%; top 28,790 cells, 509,866 um2, strip 55.1%

   * - 16
     - both levels, ``0cf5910`` (release 1.0), ``make signoff`` in a fresh clone
     - GDS equal to run 15's (MD5); partition SIGNOFF PASS (30 checks), top
       SIGNOFF PASS (31 checks); project checks 10 of 11 (top clock trunks);
       hand-off checks 3 of 3; 78 minutes
     - partition +0.410, top +0.809 (sign-off); flat +0.310
     - 0
     - partition +0.059, top +0.028 (sign-off); flat +0.019 (fast)
     - partition 3 tracks at global route, top 1
     - 0 (sign-off drc, both levels)
     - as run 15

   * - 17
     - top (and partition placement), trials on the flow of ``4461755``, one change each
     - detailed route; clock pieces below Metal4 13 (cells widened and moved
       across rows, router pin-access options), 1 and 0 (double spacing taken
       off at routing), 0 (tree with double spacing on the upper half of its
       levels); partition placements that swell cells for routes or keep
       three spare sites: overflow 32, 18 and 42 tracks; supply straps at
       twice the pitch: 10 and 5
     - top +0.469 (route stage, kept trial)
     - 0
     - top +0.055 (route stage, fast, kept trial)
     - top 0 (kept trial)
     - 0 (router)
     - as run 15
   * - 18
     - both levels, ``f1c2035``, ``make signoff`` in a fresh clone
     - partition GDS equal to run 15's (MD5); partition SIGNOFF PASS (30
       checks), top SIGNOFF PASS (31 checks); project checks 11 of 11;
       hand-off checks 3 of 3; 72 minutes
     - partition +0.410, top +0.819 (sign-off); flat +0.310
     - 0
     - partition +0.059, top +0.041 (sign-off); flat +0.028 (fast)
     - partition 3 tracks at global route, top 0
     - 0 (sign-off drc, both levels)
     - partition as run 15; top 28,806 cells, 509,999 um2, strip 55.1%
   * - 19
     - partition, trials on the global route of run 18 (``f1c2035``), one
       change each, six of them through placement
     - global route; overflow after repair and diodes 0 to 20 tracks against
       3 (runs/09), none kept; the one trial at 0 left 4 tracks on two
       other placements
     - partition +0.207 to +0.315 (global route)
     - 0
     - partition +0.099 to +0.103 (global route, fast)
     - 0 to 20 tracks
     - 
     - as run 18
   * - 20
     - partition of the derivative's outline (1610.88 x 846.72 um) with the
       released flow and memory arrangement, on release 1.1's netlist
     - detailed route; overflow 32 tracks at the first global route, 25 after
       repair (runs/12); not kept
     - partition +0.230 (flow, after detailed route)
     - 0
     - partition +0.062 (flow, fast)
     - 25 tracks
     - 0 (router)
     - partition 56.7% routed (469,661 um2 over 828,144 um2)
   * - 21
     - partition of the derivative's outline, floorplan attempts: memories
       in columns with the north pocket in the middle (attempt 2) and at the
       east edge (attempt 3), and three trials on attempt 3
     - detailed route; after repair 10 (attempt 2), 3 (attempt 3, kept), 7,
       35 and 12 tracks (runs/13, runs/14)
     - partition +0.192 to +0.295 (flow, after detailed route)
     - 0
     - partition +0.028 to +0.054 (flow, fast)
     - 3 to 35 tracks
     - 0 (router)
     - 
   * - 22
     - both levels of the derivative (attempt 3), ``make signoff
       VARIANT=diecost`` in the working tree at ``5cd4392``
     - SIGNOFF PASS at both levels (29 and 30 checks); flat timing failed
       hold at fast, -0.008 ns at the error memory's A_ADDR[0] in every copy
       (runs/15); hand-off not made
     - partition +0.084, top +1.156 (sign-off); flat +0.261
     - 0
     - partition +0.009, top +0.044 (sign-off); flat -0.008 (fast)
     - partition 3 tracks after repair, top 0
     - 0 (sign-off drc, both levels)
     - partition 56.8%, strip 55.7%; die 6,568,389 um2
   * - 23
     - release 1.1 by name, ``make signoff VARIANT=release-1.1`` in a fresh
       clone of ``5cd4392``
     - GDS equal to run 18's at both levels (MD5); SIGNOFF PASS at both
       levels; project checks 12 of 12 (the antenna check run again on its
       own); hand-off checks 3 of 3; 76 minutes
     - as run 18
     - 0
     - as run 18
     - as run 18
     - 0
     - as run 18
   * - 24
     - derivative with a partition hold margin of 0.14 ns, ``make signoff``
       in a fresh clone of ``cdcfa85``
     - partition SIGNOFF PASS; top SIGNOFF FAIL on crossings (a scan chain
       ended on a synchronizer's first stage); flat timing passed; routed
       rules failed on one Metal3 jog of an upper clock net at the top
     - partition +0.075 (sign-off); flat +0.293
     - 0
     - partition +0.090 (sign-off); flat +0.037 (fast)
     - partition 3 tracks after repair (7 at the first route), top 0
     - 0 (sign-off drc, both levels)
     - partition 56.7%, strip 55.7%
   * - 25
     - derivative with the scan stitching fix, fresh clone of ``ff85467``
     - layout; stopped in sign-off after the routed-rules check found two
       Metal3 jogs of upper clock nets at the top (runs/15)
     - top +0.359 (flow, detailed route)
     - 0
     - top +0.080 (flow, fast)
     - partition 3, top 0
     - 0 (router)
     - 
   * - 26
     - release 2.0, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
       of ``b9cac65``
     - SIGNOFF PASS at both levels (29 and 30 checks); project checks 12 of 12; hand-off checks 2 of 3 in the run (the trial integration's wrapper had release 1.1's 1,224 feed-throughs), 3 of 3 on its views after that check's fix (``70da01f``); 93 minutes
     - partition +0.075, top +0.957 (sign-off); flat +0.293
     - 0
     - partition +0.090, top +0.076 (sign-off); flat +0.033 (fast)
     - partition 3 tracks after repair, top 0
     - 0 (sign-off drc, both levels)
     - partition 56.7% (31,460 cells), strip 55.5% (28,431
       cells); die 6,568,389 um2
   * - 27
     - release 1.1 by name to GDS in a fresh clone of ``b9cac65``
     - GDS equal to run 18's at both levels (MD5)
     - 
     - 
     - 
     - 
     - 
     - as run 18
   * - 28
     - release 2.0, ``make signoff`` in a fresh clone of ``8be683b``
     - SIGNOFF PASS at both levels (30 and 31 checks, lock and record
       included); project checks 12 of 12; hand-off checks 3 of 3; GDS equal
       to run 26's at both levels (MD5); 81 minutes
     - partition +0.075, top +0.957 (sign-off); flat +0.293
     - 0
     - partition +0.090, top +0.076 (sign-off); flat +0.033 (fast)
     - partition 3 tracks after repair, top 0
     - 0 (sign-off drc, both levels)
     - as run 26
   * - 29
     - release 1.1 by name, ``make gds-top`` then ``make signoff`` with
       ``VARIANT=release-1.1`` in a fresh clone of ``8be683b``, beside run 28
     - GDS equal to run 18's at both levels (MD5); SIGNOFF PASS at both
       levels (30 and 31 checks, lock and record against run 18 included);
       project checks 12 of 12; hand-off checks 3 of 3
     - 
     - 
     - 
     - 
     - 
     - as run 18
   * - 30
     - partition trials on run 28's placement (``8be683b``): the tree's leaf
       buffer given as ``buf_8`` or ``buf_4``
     - detailed route; sign-off power and slack only; not kept
     - ``buf_4``: +0.007 (sign-off)
     - 0
     - ``buf_4``: +0.077 (sign-off, fast)
     - ``buf_8`` 45 tracks, ``buf_4`` 2 tracks after repair
     - 0 router violations
     - clock power 6.5 and 5.3 mW against 8.7 mW
   * - 31
     - both levels of release 2.0 (run 28's sign-off, ``b9cac65``)
     - power by group and by unit, no new layout
     - 
     - 
     - 
     - 
     - 
     - partition 26.853 mW (clock tree 8.699, leaf buffers 6.594), top's
       own 24.119 mW, block 131.533 mW
   * - 32
     - release 2.1 trials (``d4dc31a``, ``0b616c7``, ``282dd6a``): leaf
       buffers ``buf_4``, ``buf_2``, ``buf_1`` in the partition, ``buf_2``
       and ``buf_4`` at the top
     - sign-off of both levels for two of them; power, slack and clocks for
       the rest
     - partition +0.399 (``buf_4``), +0.351 (``buf_2``), +0.422 (``buf_1``),
       sign-off; top with ``buf_2`` leaves -0.014 (flow)
     - 0
     - +0.071, +0.066, +0.068 (sign-off, fast)
     - 1, 2 and 13 tracks after repair
     - 0 router violations
     - partition 22.575, 21.701, 21.882 mW; ``buf_2`` chosen
   * - 33
     - both levels of release 2.1, ``282dd6a``, clean clone, ``--record``
     - GDS; SIGNOFF PASS at both levels (29 and 30 checks, goals with
       118 mW included); project checks 11 of 12 (routed floorplan: partition
       55.4%, listed); hand-off checks 3 of 3
     - partition +0.351, top +0.484 (sign-off)
     - 0
     - partition +0.066, top +0.049 (sign-off, fast)
     - partition 2 tracks, top 0
     - 0
     - block 110.723 mW (goal 118), partition 21.701 mW; partition 55.4%
   * - 34
     - releases 2.0 and 1.1 by name at ``d4dc31a`` and ``282dd6a``
     - GDS
     - 
     - 
     - 
     - 
     - 
     - GDS equal to runs 26 and 18 (MD5) at both commits
   * - 35
     - both levels of release 2.1, the default, ``a6ec087``, clean clone,
       plain ``make signoff``
     - GDS equal to run 33's; SIGNOFF PASS at both levels (30 and 31 checks,
       record against run 33 included); project checks 11 of 12 (the same
       listed miss); hand-off checks 3 of 3
     - as run 33
     - 0
     - as run 33
     - as run 33
     - 0
     - as run 33
   * - 36
     - release 2.1's databases of run 33, read again: the flat setup trace,
       sign-off with the kit's Liberty at slow and fast, placed and routed
       cell areas
     - no new layout
     - partition +0.172 on the kit's Liberty, alone and flat at
       ``g_lane[0].u_lane/y_reg[13]`` (+0.400 in sign-off's); +0.173
       (sign-off, kit's Liberty)
     - 0
     - partition +0.045 (sign-off, kit's Liberty, fast)
     - 
     - 
     - cells 450,396 placed and 460,010 um2 routed (partition), 486,617 and
       506,858 um2 (top); placed ceiling 57.7% derived
   * - 37
     - release 2.2's candidate A, partition at 1586.88 x 831.60 um, three
       attempts (working trees of ``24f51b6``)
     - global route for all; detailed route for two
     - A1 +0.211 (global route); A2 +0.173, A3 +0.254 routed (flow)
     - 0
     - A2 +0.092, A3 +0.069 (flow, fast)
     - A1 4, A2 1, A3 2 tracks after repair; A2 with 0.3 ns at both
       repairs 5
     - 0 router violations
     - placed 57.2% (449,933 over 786,204 um2); A3 kept
   * - 38
     - both levels of release 2.2, working tree of ``24f51b6``
     - GDS; ``make signoff`` without ``--record``: every sign-off check but
       the record passed; one top clock wire on Metal3 (routed rules), then
       fixed in the top's clock pin placement
     - partition +0.322, top +0.139 (sign-off)
     - 0
     - partition +0.037, top +0.003 (sign-off, fast)
     - partition 2 tracks, top 0
     - 0
     - block 110.49 mW; partition 58.9% routed
   * - 39
     - both levels of release 2.2, ``3573709``, clean clone, ``--record``,
       stopped
     - GDS; SIGNOFF PASS for the partition (29 checks); the top's slack
       check failed on one hold endpoint at fast; stopped
     - partition +0.322 (sign-off)
     - 0
     - partition +0.037; top -0.025 at FFT buffer 1 (sign-off, fast)
     - partition 2 tracks, top 0
     - 0
     - partition GDS equal to run 38's
   * - 40
     - releases 2.1, 2.0 and 1.1 by name at ``3573709``, up to date at
       ``6a5f8a3``
     - GDS
     - 
     - 
     - 
     - 
     - 
     - GDS equal to runs 33, 26 and 18 (MD5)
   * - 41
     - both levels of release 2.2, ``6a5f8a3``, clean clone, ``--record``
     - GDS; SIGNOFF PASS at both levels (29 and 30 checks, die-area and
       112 mW goals included); project checks 12 of 12; hand-off
       checks 3 of 3
     - partition +0.322, top +0.119 (sign-off, kit's Liberty); flat +0.118
     - 0
     - partition +0.037, top +0.052 (sign-off, fast); flat +0.037
     - partition 2 tracks, top 0
     - 0
     - block 110.511 mW (goal 112); die 6,374,553 um2; partition 58.9%,
       strip 57.2%
   * - 42
     - both levels of release 2.2, the default, ``e7cbca2``, clean clone,
       plain ``make signoff``
     - GDS equal to run 41's; SIGNOFF PASS at both levels (30 and 31 checks,
       record against run 41 included); project checks 12 of 12;
       hand-off checks 3 of 3
     - as run 41
     - 0
     - as run 41
     - as run 41
     - 0
     - as run 41
   * - 43
     - releases 2.2 (``37dab1e``), 2.1, 2.0 and 1.1 (``aa55fd9``) by name
       from empty folders; releases 2.0 and 1.1 timed on the kit's Liberty
       (``-D release=-kitlib``, timing only)
     - GDS; SIGNOFF PARTIAL, timing 8 of 8 at both levels of 2.0 and 1.1
     - 2.0 partition +0.025, top +0.651; 1.1 partition +0.310, top +0.561
       (kit's Liberty)
     - 0
     - 2.0 +0.067 and +0.067; 1.1 +0.037 and +0.030 (fast)
     - 
     - 
     - GDS equal to runs 41, 33, 26 and 18 (MD5)
   * - 44
     - release 2.3's ECO stage on release 2.2's routed top, trials
     - ECO routed and final; trial cone extraction 138 gates and 16
       registers (the output register's cone: 260 gates)
     - flow: -0.179 (sizes of synthesis), then +0.179 (+0.181 before)
     - 0
     - flow: +0.066, then +0.080 at fast (+0.077 before); FFT buffer 0's
       clock +53.5 ps, then +2.2 ps with the clock keep-out
     - 0 router violations on the changed nets
     - 0
     - 218 cells added, 1 removed
   * - 45
     - release 2.3's top sign-off on run 44's databases, then timing only
       per routing try
     - frozen could not read the router's database; top setup +0.0667
       (release 2.2: +0.1187); partition run still going for power, IR,
       decks and levels
     - +0.0667, then +0.1036, +0.1048, +0.1072, +0.1103 and +0.1115 with
       the protected nets one to four tracks away
     - 0
     - +0.0541 to +0.0529 (fast)
     - 
     - 
     - frozen from release 2.2's DEF: 218 added, 1 removed, 0 moved, 308
       nets rerouted
   * - 46
     - both levels of release 2.3, the default, clean clone of ``4a7370c``
       pulled to ``67691db``, ``--record``
     - GDS (release 2.2's ``4bf0b310`` and ``232c2904``, release 2.3's top
       ``baf25214``); SIGNOFF PASS at both levels (29 and 31 checks, frozen
       and goals included); project checks 12 of 12; hand-off checks 3 of 3
     - partition +0.322, top +0.1115 (sign-off, kit's Liberty); flat +0.111
     - 0
     - partition +0.037, top +0.0529 (sign-off, fast); flat +0.037
     - partition 2 tracks; ECO route 0
     - 0
     - block 110.66 mW (goal 112); 218 cells added, 0 moved; strip 57.6%

   * - 47
     - both levels of release 2.3, the default, ``23ed088``, clean clone,
       plain ``make signoff``
     - GDS equal to run 46's; SIGNOFF PASS at both levels (30 and 32 checks,
       record against run 46 included); project checks 12 of 12; hand-off
       checks 3 of 3
     - as run 46
     - 0
     - as run 46
     - as run 46
     - 0
     - as run 46

   * - 48
     - release 2.4's second ECO on release 2.3's routed top, development
       build; bench, mutants, coverage and gatesim on the patched copy;
       the hand-off's clock rule on a stand-in timing view
     - ECO with 2 cells and 4 nets (top GDS ``c57fbc99``); bench 15 of 15,
       gatesim 22 of 22, mutants and coverage passed; release 2.3's RTL
       fails the locked reset run (90 errors)
     - +0.1789 (the stage's own, slow), after -0.315 with synthesis' cone
       and -0.009 with the bound written from ``clk_core``
     - 0
     - +0.0779 (the stage's own, fast)
     - ECO route 0
     - 0
     - trial integration 7 of 7 on the stand-in view; without the per-net
       hook 3 clock wire pieces off Metal4 and Metal5
   * - 49
     - both levels of release 2.4, clean clone of ``7703aeb``, ``--record``,
       stopped in the project's checks
     - partition FAIL (bench, coverage, mutants, gatesim: the released top
       RTL around it); top FAIL (grid, IR: the second ECO's new cells off
       the supplies; levels)
     - as run 50
     - 0
     - as run 50
     - 0
     - 0
     - records not kept
   * - 50
     - both levels of release 2.4, the default, clean clone of ``eb7949d``,
       ``--record``
     - GDS (``4bf0b310``, top ``c57fbc99``); SIGNOFF PASS at both levels (29
       and 31 checks, frozen and goals included); project checks 13 of 13; hand-off checks 3 of 3, cases 7 of 7
     - partition +0.322, top +0.1110 (sign-off, kit's Liberty); flat +0.110
     - 0
     - partition +0.037, top +0.0528 (sign-off, fast); flat +0.037
     - partition 2 tracks; ECO route 0
     - 0
     - block 110.66 mW (goal 112); 2 cells added, 0 moved, 4 nets routed
       again; strip 57.6%
   * - 51
     - both levels of release 2.4, the default, ``4c3175c``, clean clone,
       plain ``make signoff``
     - GDS equal to run 50's; SIGNOFF PASS at both levels (30 and 32 checks,
       record against run 50 included); project checks 13 of 13; hand-off
       checks 3 of 3
     - as run 50
     - 0
     - as run 50
     - as run 50
     - 0
     - as run 50, in 47 minutes
Records
-------

.. toctree::

   01-first-placement
   02-mac-lanes
   03-partition-back-end
   04-top-back-end
   05-signoff-7bd21c7
   06-outline-and-trunks
   07-cells-per-unit
   08-clock-trunks
   09-route-overflow
   10-timing-and-signoff
   11-diecost-outline
   12-diecost-attempt-1
   13-diecost-attempt-2
   14-diecost-attempt-3
   15-diecost-signoff
   16-power-breakdown-2.0
   17-power-recovery
   18-area-recovery
   19-wall-blank-eco
   20-ready-clear
