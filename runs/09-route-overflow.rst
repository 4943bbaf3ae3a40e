Global route overflow (runs 15 to 18)
=====================================

Run 15 of the table: both levels rebuilt from placement on the frozen RTL
(``1861a41``) and outline, with the flow of commit ``4461755``, and signed
off. This record takes the global route overflow of run 12.


In run 12 the partition's first global route after the tree left 686 tracks
of overflow on 635 gcell edges, in two areas: the multiplier rows between the
memory strips and the logic east of history memory 0
(``runs/partition_congestion_run12.png``). All of it was horizontal, on
Metal3 and Metal5, against the adjusted capacity; the router still had free
tracks. The cause showed in the placement stage: setup repair upsizes about
1,600 cells in the multiplier rows after global placement, and the legalizer
packs the neighbours around them. A global route on the placed database
gave 111 tracks before that repair and 735 after it.

The placer now counts two spare sites on each side of every cell, so the
repair finds room where it upsizes. The utilization figure is unchanged by
this, since the spare sites are not cells.

Two further ideas did not help and were not kept: a second site of padding
for the cells inside each edge that was still over (the overflow moved to the
neighbouring gcells, 4 to 8 tracks), and Metal5 straps at twice the pitch over
the logic (6 tracks).

The count itself was wrong before. An incremental route that leaves no edge
over stores no congestion markers, and the report file of that route then
repeated the markers of the route before it. The flow now clears the markers
ahead of each route and counts those in the database after it, and the
detailed router follows the guides of the global route stage's last route
instead of routing globally again.

.. list-table::
   :header-rows: 1

   * - level, route
     - run 12
     - run 15
   * - partition, first route after the tree
     - 686 tracks on 635 edges
     - 3 tracks on 3 edges
   * - partition, after repair and diodes
     - 176 tracks on 168 edges
     - 3 tracks on 3 edges
   * - top, after repair and diodes
     - 1 track on 1 edge
     - 1 track on 1 edge

``runs/partition_congestion_run15.png`` shows what is left: single edges,
each one track over. The detailed router finished with 0 violations at both
levels. The overflow stays open in ``signoff/pending`` with these figures.

Runs 17 and 18
--------------

The top's last track of overflow went with the change of its clock tree's
spacing rule (``08-clock-trunks.rst``): with double spacing on the upper half
of the tree's levels only, every global route of the top's flow reports none.

The partition keeps 3 tracks. Its global router stops once every edge still
over has free tracks, after six of its fifty rounds, and a limit of
100 rounds given outright stopped at the same point with the same 3 tracks.
Two placements that swell cells where the routes crowd did worse, as did a
third spare site beside every cell, which raises the placer's density to 0.78.
Sparser supply straps, since the first route's edges lie in strap columns,
moved the edges but did not remove them. None was kept:

.. list-table::
   :header-rows: 1

   * - partition trial (run 17)
     - first route after the tree
     - after repair and diodes
   * - run 15
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - swelling aimed at 90% of capacity
     - 32 tracks on 31 edges
     - 16 tracks on 16 edges
   * - routability-driven, aimed at 90% of capacity
     - 18 tracks on 17 edges
     - 14 tracks on 12 edges
   * - three spare sites on each side of every cell, in place of two
     - 42 tracks on 40 edges
     - 34 tracks on 33 edges
   * - Metal4 straps at twice the pitch (100.8 um)
     - 10 tracks on 10 edges
     - 6 tracks on 6 edges
   * - Metal4 and Metal5 straps at twice the pitch
     - 5 tracks on 5 edges
     - 3 tracks on 3 edges

A lower target density changes nothing: with two spare sites on each side of
every cell, the placer already raises any target below 0.68 to that uniform
density.

In run 18 the first route's 3 edges are vertical, on Metal4, at y = 288 to
310 um just beyond the east end of history memory 0, in the two gcell
columns that hold the VSS straps at x = 1,301 and 1,351 um. The nets there
are the history writer's prediction and buffer buses running north to south,
and the cells around them are sparse (70 in 70 x 35 um). After repair and
the diodes, the 3 edges left are two horizontal ones among the estimator's
MAC lane sums near (610, 547) um and one vertical at (1,285, 292) um, each
one track over. The detailed router finishes with 0 violations. The item
stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - level, route
     - run 15
     - run 18
   * - partition, first route after the tree
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - partition, after repair and diodes
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - top, after repair and diodes
     - 1 track on 1 edge
     - 0

Run 19: trials against the last three tracks
--------------------------------------------

Run 19 took the partition's clock-tree database of run 18 (commit
``f1c2035``) through trial versions of the global route stage, and six
trials through placement as well, two of them from the floorplan or the grid.
Each trial changed one thing, with a reason read from run 18's congestion
report, except that the trials from the grid and from placement also took the
last route without slack weights. None was kept, and the flow is unchanged.

The edges left over in these trials lie in the same two places as in run 18:
among the MAC lane sums between the first lane and the estimator (x = 600 to
900 um, y = 460 to 590 um) and in the corner east of history memory 0, where
the interface, the history writer and the buses to history memory 1 meet
(x = 1,280 to 1,560 um, y = 180 to 320 um). Two of run 18's three lie in a
gcell column that holds a Metal4 or TopMetal1 supply strap, where the router
gives the edge 15 or 16 tracks against 18 beside it. Nearly every edge is one
track over, and the router stops there with free tracks on every such edge.

.. list-table::
   :header-rows: 1

   * - partition trial (run 19)
     - first route after the tree
     - after repair and diodes
   * - run 18's flow
     - 3
     - 3
   * - two spare sites on each side of the cells within 7.2 um of each edge
       left over, legalized, then an incremental route (3 rounds)
     - 3
     - 7
   * - the same within 14.4 um
     - 3
     - 6
   * - the same with three spare sites
     - 3
     - 9
   * - global route without slack weights (``-critical_nets_percentage 0``)
     - 5
     - 1
   * - the same on the last incremental route only
     - 3
     - 1
   * - the nets across the edges left over rerouted (3 rounds)
     - 3
     - 3 (1 after the trial above)
   * - first two routes with 0.05 more adjustment on Metal3 to Metal5, the
       last route with the flow's own
     - 16
     - 5
   * - the same with 0.1 more on Metal4 and Metal5
     - 37
     - 13
   * - the same with 0.05 more on every layer
     - 34
     - 2
   * - nets over 400 um (534) kept on Metal5 and TopMetal1
     - 3
     - 0
   * - the same over 300 um
     - 34
     - 2
   * - the same over 500 um
     - 29
     - 20
   * - nets over 400 um kept on Metal4 to TopMetal1
     - 1
     - 1
   * - the same over 250 um
     - 7
     - 2
   * - interface pins at 1.92 um spacing in place of 1.44 (from the floorplan)
     - 31
     - 20
   * - Metal4 straps 0.6 um wide in place of 1.2 (from the grid), last route
       without slack weights
     - 4
     - 1
   * - the same with 0.38 um straps
     - 3
     - 1
   * - placement with net weights capped at 2 in place of 5, last route
       without slack weights
     - 4
     - 3
   * - routability-driven placement with the density capped at 0.75, or at
       0.72 with cells swollen 1.5 times at most, last route without slack
       weights
     - 8
     - 3

Figures are tracks over the adjusted capacity. Spreading the cells around an
edge pushes them into neighbours that are just as full, and the overflow
grows. A stricter capacity in the first routes leaves more edges over even at
the flow's own capacity, so these regions have little room to give.

Only the layer range of long nets reached 0, and we tested it on the
placements of the last two rows before taking it. The two routability-driven
placements came out identical. Their logs give a least feasible density of
0.754 for the padded cells, above either cap, which we take to be why. On
these two placements the long-net ranges left 4 tracks each, where the flow's
own route leaves 3, so the zero belongs to run 18's placement and not to the
change. Routing without slack weights from the first route left 3 and 2 on
them (1 on run 18's), for 80 to 90 ps less setup slack at global route. The
same on the last route only left 3 on both. We kept none of them, since the
detailed router already completes with 0 violations and none removes the
overflow in general. The item stays open in ``signoff/pending``. Closing it
needs more room or fewer wires in the MAC lanes and the interface corner. The
outline is locked, and a clean detailed route does not call for a change to
the frozen RTL.
