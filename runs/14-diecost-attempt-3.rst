Derivative, attempt 3: columns, north pocket at the east edge (runs 21 and 22)
===============================================================================

Run 21 of the table, second floorplan, and the floorplan of the derivative
from run 22 on. As attempt 2, with the error memory 15.36 um east of history
memory 1 (x = 803.68 to 1,506.51 um), so that the north row's spare 100 um
stand at the east edge instead of between the two memories, where attempt 2
ended over. The coefficient memory stands at x = 803.68 to 1,220.32 um and the
interface gap starts at x = 1,240.32 um, as in release 1.1. This is
``MACRO_ARRANGEMENT=columns`` in ``flow/partition/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - run 18 (release 1.1)
     - attempt 1 (run 20)
     - attempt 2 (run 21)
     - attempt 3 (run 21)
   * - overflow after the first global route
     - 3
     - 32
     - 10
     - 9 tracks on 9 edges
   * - overflow after repair and diodes
     - 3
     - 25
     - 10
     - 3 tracks on 3 edges
   * - detailed route
     - 0
     - 0
     - 0
     - 0 violations, 2,130,547 um
   * - worst setup / hold after detailed route
     - 
     - +0.230 / +0.062 ns
     - +0.270 / +0.038 ns
     - +0.215 / +0.028 ns

Before (``runs/diecost_congestion_a1_repaired.png``) and after
(``runs/diecost_congestion_a3_first.png``, ``runs/diecost_congestion_a3_repaired.png``):

.. image:: diecost_congestion_a3_first.png
.. image:: diecost_congestion_a3_repaired.png

The three edges left, each one track over:

* two in the estimator's column at x = 871 and 886 um, y = 439 and 461 um,
  beside the second MAC lane (its registers centre at x = 785 um), in a gcell
  column that holds a Metal4 supply strap (capacity 15 against 18 beside it);
* one at the west edge at x = 58 um, y = 439 um, on the history writer's
  write pointers and queue between the two history memories.

The placer put the writer's registers at x = 235 um, between the history
memories, the estimator's own at x = 860 um and the lanes at x = 785 and
1,371 um. The detailed route is clean. With 3 tracks, no more than release
1.1's, the candidate goes on (plan, section "Derivative after release 1.1"),
and run 22 builds both levels on it and signs them off. The overflow stays
listed in ``signoff/pending`` with its figure.

A further trial on this floorplan
---------------------------------

To take the interface bus (about 130 nets from the pins to the writer) out of
the estimator's column, one trial put the interface gap between history
memory 0 and the coefficient memory (gap x = 808.32 to 1,170.48 um, the
coefficient memory at the east end of the south row). The pins then start
828 um from the partition's west edge, the least that leaves room for the
top's FFT buffer beside the pin gaps.

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - attempt 3
     - interface between the south memories
   * - overflow after the first global route
     - 9
     - 16 tracks on 15 edges
   * - overflow after repair and diodes
     - 3
     - 7 tracks on 7 edges
   * - detailed route
     - 0
     - 0 violations, 2,074,308 um

(``runs/diecost_congestion_a4_first.png``, ``runs/diecost_congestion_a4_repaired.png``)

.. image:: diecost_congestion_a4_first.png
.. image:: diecost_congestion_a4_repaired.png

Four of its seven edges lie among the lanes and the estimator's sums (x = 936
to 957 um, y = 417 to 424 um), two beside the reciprocal (x = 1,231 to
1,238 um), one on the writer's pointers at the west edge. With the coefficient
memory at the east end, the estimator's column lost the coefficient memory's
width of band next to the lanes. Not kept; attempt 3 stands.

Two more trials moved the spare 100 um of width, to test that the pocket at
the north-east edge is what relieves the estimator's column:

.. list-table::
   :header-rows: 1

   * - trial on attempt 3 (run 21)
     - first route
     - after repair and diodes
     - where
   * - north row's spare width at the west edge (history memory 1 from
       x = 103.84 um, the error memory at the east end)
     - 41
     - 35 tracks on 34 edges
     - 28 in the estimator's column (x = 820 to 1,166 um), 6 on the writer
       at the west edge
   * - both rows' spare width at the west edge (the history memories from
       x = 103.84 um, the pin gap 100 um narrower)
     - 17
     - 12 tracks on 11 edges
     - 8 in the estimator's column, 3 on the writer at x = 86 to 100 um

(``runs/diecost_congestion_cnw_repaired.png``,
``runs/diecost_congestion_cshift_repaired.png``, after repair.) Both route
clean in detail. Without the north-east pocket the estimator's column is short
of room in both, so attempt 3 stands.

No RTL change was made: the congestion report after attempt 3 names single
edges one track over with free tracks around them, which gives no reason to
change the frozen RTL (design review of the derivative, finding "The RTL
fallback breaks the throughput or the bits").
