Derivative, attempt 2: memories in columns, north pocket in the middle (run 21)
================================================================================

Run 21 of the table, first floorplan. The cause read from attempt 1 is that
the history writer's wide buses (about 200 nets to each history memory) and
the MAC lanes' operands and sums cross the whole band. This attempt puts each
unit between its own memories:

* history memory 1 at the west end of the north row and history memory 0 at
  the west end of the south row, with the writer between them;
* the error memory at the east end of the north row and the coefficient
  memory next to history memory 0 in the south row, with the estimator and
  its lanes between them;
* the interface gap at the east end of the south row as before (x = 1,240.32
  to 1,600.88 um), so that the top keeps its pin gaps near the die's centre.

Only the interface (about 130 nets) and the writer's sample and prediction
streams (about 70) then cross from one unit to the other. The north row's
spare 100 um stand between its two memories.

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - attempt 1 (run 20)
     - attempt 2 (run 21)
   * - overflow after the first global route
     - 32 tracks
     - 10 tracks on 9 edges
   * - overflow after repair and diodes
     - 25 tracks
     - 10 tracks on 10 edges
   * - detailed route
     - 0 violations
     - 0 violations, 2,071,369 um
   * - worst setup / hold after detailed route
     - +0.230 / +0.062 ns
     - +0.270 / +0.038 ns

Before (``runs/diecost_congestion_a1_repaired.png``, attempt 1 after repair)
and after (``runs/diecost_congestion_a2_first.png`` and
``runs/diecost_congestion_a2_repaired.png``):

.. image:: diecost_congestion_a2_first.png
.. image:: diecost_congestion_a2_repaired.png

The interface corner is clear. All ten edges left lie in one spot, x = 1,087
to 1,145 um and y = 424 to 525 um, on the extrapolator's history registers,
the estimator's sums and reflection coefficient (``sum_b``, ``k``,
``held_b``): the estimator's core, straight below the mouth of the pocket
that the north row leaves between history memory 1 (ending at x = 788 um) and
the error memory (from x = 904 um). The cells placed in that pocket reach the
band only through its mouth. Not kept; the next attempt moves the pocket.
