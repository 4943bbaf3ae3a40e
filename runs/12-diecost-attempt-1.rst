Derivative, attempt 1: the candidate with the released flow (run 20)
=====================================================================

Run 20 of the table: the partition of the derivative's outline (1610.88 x
846.72 um) built from release 1.1's netlist through global and detailed route
with the released flow unchanged: memories split as in release 1.1, the
interface gap east of history memory 0. The design review of the derivative
(finding "The width cut lands on a known overflow site") asks for this run
first, since the 24 um of the width cut all come out of the interface corner
east of history memory 0, one of run 18's two overflow sites, and the band
between the memories loses 15 um.

.. list-table::
   :header-rows: 1

   * - figure (partition, run 20)
     - run 18 (release 1.1)
     - run 20
   * - overflow after the first global route
     - 3 tracks
     - 32 tracks on 31 gcell edges
   * - overflow after repair and diodes
     - 3 tracks
     - 25 tracks on 24 gcell edges
   * - detailed route
     - 0 violations
     - 0 violations, 2,077,042 um of wire
   * - worst setup / hold after detailed route (flow's timer)
     - 
     - +0.230 ns slow / +0.062 ns fast
   * - routed utilization (project's floorplan check)
     - 53.3%
     - 56.7%

Congestion after the first global route (``runs/diecost_congestion_a1_first.png``)
and after repair (``runs/diecost_congestion_a1_repaired.png``), drawn by
``flow/common/congestion_picture.py`` from the router's reports:

.. image:: diecost_congestion_a1_first.png
.. image:: diecost_congestion_a1_repaired.png

The edges left after repair lie where run 18's lay, and more of them:

* 17 among the MAC lanes and the estimator, x = 784 to 907 um and y = 439 to
  547 um, below the pocket between the error memory and history memory 1.
  The nets named there are the estimator's sample buffer, the lanes' operand
  registers and the reciprocal's quotient. The lanes stand 750 um apart
  (lane 0 at x = 432 um under the error memory, lane 1 at x = 1,184 um under
  history memory 1), so the lane operands and sums cross the band's centre.
* 7 in the interface corner, x = 1,216 to 1,526 um and y = 187 to 273 um, on
  the input data register (``cmd_data_q``), the writer's pointers and history
  memory 0's read data.

Result: the candidate is 22 tracks over the released 3, so it does not go on
as it stands (plan, section "Derivative after release 1.1"). The cause is the
floorplan: the history writer sits in the south-east corner between the
interface and history memory 0, whose buses run west along the south of the
band, while history memory 1's run north through the same corner, and the
estimator's lanes are split on both sides of the pocket in the north row. The
next attempts change the memory arrangement, not the flow's settings.
