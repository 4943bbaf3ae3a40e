Floorplan and clocking
======================

The die is a rectangle 1.6 times as wide as it is tall. The four partitions sit
2x2, with a strip of top-level logic across the full width between the north
and south rows. The beamformer stream and the clocks enter on the west edge,
and the spectrum leaves on the east edge.

Outline
-------

The outline was first derived from placed trial runs, with the tree and the
repairs still to come counted as 17.5% more cell area. The routed runs of both
levels (run 10) grew by 4% instead, and left the partition at 46.0% and the
strip at 49.0%. We derived the outline again from the routed cell areas of run
10, so that both land at 56% when the cell area repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - step
     - arithmetic
     - result
   * - partition cells, routed
     - run 10
     - 470,449 um2
   * - partition free area at 56%
     - 470,449 / 0.56
     - 840,088 um2
   * - partition memories, halos and edge rows
     - 1,560,238 - 1,023,131 in run 10
     - 537,107 um2
   * - partition area needed
     - 840,088 + 537,107
     - 1.377 mm2
   * - strip cells, routed
     - run 10
     - 506,252 um2
   * - strip free area at 56%
     - 506,252 / 0.56
     - 904,021 um2
   * - strip rows needed, with the FFT buffers, halos and keep-outs
     - 904,021 + 143,361 (run 10), over the die width, plus 7.56 um
     - 326 um
   * - die, 1.6:1, on the 15.12 um grid
     - 136 x 15.12 high, two partitions and a 20.16 um channel wide
     - 3289.92 x 2056.32 um
   * - partition
     - 57 x 15.12 high, (3289.92 - 20.16) / 2 wide
     - 1634.88 x 861.84 um
   * - strip
     - 2056.32 - 2 x 861.84
     - 332.64 um

The die is 3289.92 x 2056.32 um (6.765 mm2, ratio 1.59991), with a 332.64 um
strip and 20.16 um channels. With run 10's cell areas this gives 54.0% in the
partition (1,409,007 um2 less 537,107) and 54.7% in the strip. The routed
run 12 came out at 53.1% and 55.0%, since the partition's cells shrank by 1.5%
on the smaller outline, and run 15 at 53.3% and 55.1%. A partition one grid
step taller would leave the strip at 61%, and one step lower would need a
strip of 347.76 um and a wider die. This outline froze with the RTL and is
never grown. The locked limits bound ``die_area_um2`` at 6,765,129 um2 for the
top and 1,409,005 um2 for the partition. The plan estimated about 6.0 mm2. The
difference comes from the cell counts, which are well above the plan's
estimates (26,280 for the partition and 23,332 for the top at synthesis of
the frozen RTL).

The partition is 1.9:1, not 1.6:1. A 1.6:1 partition cannot sit 2x2 in a
1.6:1 die with a strip between the rows, since two partitions are then
already 1.6 partition heights tall for 1.6 partition widths. The ratio
therefore binds the die, and the partition takes the width that its memory
rows and its cell area need.

Derivative outline (die cost)
-----------------------------

Release 1.1 routes the partition at 53.3% (run 18) against the 56% that the
die-cost target sets (specification, Targets). The derivative keeps the RTL,
the channel of 20.16 um and the strip of 332.64 um, and takes the outline
again from run 18's routed cell areas with the same arithmetic as above: the
smallest outline on the 15.12 um grid in height and the 0.48 um site grid in
width, at 1.6:1, whose partition routes at 56% or the nearest above it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - step
     - arithmetic
     - result
   * - partition cells, routed
     - run 18
     - 464,978 um2
   * - partition free area at 56%
     - 464,978 / 0.56
     - 830,318 um2
   * - partition memories, halos and edge rows
     - 1,409,005 - 872,887 in run 18
     - 536,118 um2
   * - partition area needed
     - 830,318 + 536,118
     - 1.366 mm2
   * - partition, 56 x 15.12 high
     - (1.6 x (2 x 846.72 + 332.64) - 20.16) / 2 = 1610.78, up to the site
       grid
     - 1610.88 x 846.72 um, 1.364 mm2
   * - die
     - 2 x 1610.88 + 20.16 wide, 2 x 846.72 + 332.64 high
     - 3241.92 x 2026.08 um, 6.568 mm2, ratio 1.60009
   * - partition utilization by this arithmetic
     - 464,978 / (1,363,964 - 536,118)
     - 56.2%
   * - strip utilization by this arithmetic
     - 509,999 / (3241.92 x 332.64 - 168,232 of buffers, halos and keep-outs
       in run 18)
     - 56.0%

One step higher (57 x 15.12 um) is release 1.1's outline at 53.3%; one step
lower (55 x 15.12 um, partition 1586.88 x 831.60 um) gives 59.3% by the same
arithmetic, above the 59% that the routed floorplan check allows. The
derivative's die is within the locked ``die_area_um2`` bound (6,765,129 um2).
Its routed figures from the project's floorplan check are in the run records
(runs 20 to 26).

With the memories as in release 1.1 ("split" below), the first global route
of this outline with the released flow ended 25 tracks over after repair
(run 20), against 3 in run 18. The derivative therefore puts the memories in
columns (run 21): each unit between its own memories, so that the wide
memory buses run from row to row and only the narrow streams cross between
units.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - memory
     - split (release 1.1)
     - columns (derivative)
   * - error memory (north row, R0)
     - west end
     - next to history memory 1, 15.36 um east of it
   * - history memory 1 (north row, R0)
     - east end
     - west end
   * - coefficient memory (south row, MX)
     - west end
     - next to history memory 0
   * - history memory 0 (south row, MX)
     - next to the coefficient memory
     - west end
   * - interface pins (south edge, Metal4)
     - from 20 um east of history memory 0 to 10 um short of the east edge
     - from 20 um east of the coefficient memory to 10 um short of the east
       edge (it starts at x = 1240.32 um in both)

In the columns arrangement the north row's spare 100 um stand at the east
edge, not between the two memories, since a pocket between two memories
opened onto the estimator's hot spot (run 21). The pin gap and the
partition's edges are those of release 1.1 shifted with the width, so the top
lays out its pins, buffers, straps and ports from the same rules.

Clock tree plan (release 2.1)
-----------------------------

Release 2.0's partition tree draws 8.7 mW of the partition's 26.9 mW: the tree
builder, left to its defaults on the columns floorplan, gave 191 of its 410
leaves ``sg13g2_buf_16`` and 173 ``sg13g2_buf_8`` (run 31, runs/16). Release
2.1 (``VARIANT=lowpower``) keeps release 2.0's outline, memory columns and
RTL, and plans the tree (architecture plan, Power recovery after release
2.0).

* Leaf clusters hold at most 8 sinks, the kit's fanout limit, as before
  (``-sink_clustering_size 8``).
* The leaf buffer is chosen by power within two slew bounds: the sign-off's
  bar of 150 ps at the register clock pins at the typical corner, and
  0.19 ns at the memory clock pins at the slow corner, which the memory read
  budget and the memories' input hold assume. The SDC sets no clock slew
  limit; the project's flat skew check judges the memory bound at every
  memory clock pin, and the sign-off's clocks check judges the register bound.
  Each candidate was laid out from the same placement (release 2.1's, with
  the input registers at their pins) and judged with the sign-off command's
  power, slack and clocks checks (run 32; ``buf_8`` in run 30 on release
  2.0's placement):

  .. list-table::
     :header-rows: 1

     * - leaf buffer
       - partition (mW)
       - clock tree and gates (mW)
       - tree area (um2)
       - register clock slew, typ (ps)
       - memory clock slew, slow (ns)
       - setup, sign-off (ns)
       - overflow after repair
     * - builder's choice (release 2.0, run 28)
       - 26.853
       - 8.715
       - 15,484
       - 60.4
       - 0.094
       - +0.075
       - 3
     * - ``buf_8`` (run 30, on release 2.0's placement)
       - 
       - 6.5
       - 
       - 
       - 
       - 
       - 45
     * - ``buf_4``
       - 22.575
       - 4.561
       - 7,492
       - 61.1
       - 0.070
       - +0.399
       - 1
     * - ``buf_2``, chosen
       - 21.701
       - 3.811
       - 5,260
       - 97.8
       - 0.062
       - +0.351
       - 2
     * - ``buf_1``
       - 21.882
       - 4.017
       - 6,737
       - 122.2
       - 0.082
       - +0.422
       - 13

  ``buf_1`` cannot drive a cluster of 8 within the builder's own slew target,
  so the builder splits the clusters (686 leaves against 427) and the tree
  draws more than with ``buf_2``. ``buf_2`` is the least power within both
  bounds.
* Gated branches stay under their clock gates: the extrapolator's nine
  gates (``u_estimator/u_extrapolator``) each get a tree of their own below
  the gate, which the builder balances against the free branches.
* The upper levels stay on Metal4 and Metal5 as before (manufacturability
  rules; the project's routed-rules check).
* Latency. The partition's clock latency at the slow corner (mean over its
  registers, as the sign-off reports it) goes from 1.127 ns in release 2.0 to
  1.302 ns, so the top delays its own registers by about 0.25 ns more to
  meet them (arrivals 2.10 to 2.20 ns against 1.84 to 1.96 ns at slow). The target was that this added delay,
  paid in the top's tree, keep the top's own share at or under release 2.0's
  24.1 mW; it came to 23.919 mW, with 3,245 um2 more of clock buffers at
  the top (17,865 against 14,620 um2).
* The top's tree is built the same way, balanced to the partition views'
  latency. With ``buf_2`` leaves at the top as well, its registers arrived
  0.19 ns after the partitions' middle and the top missed setup by 14 ps in
  the flow (run 32), so the top takes ``buf_4`` leaves (``TOP_LEAF_BUFFER``),
  the cell its builder had chosen for most of its leaves in release 2.0.

The tree's area change counts against utilization. Release 2.1's partition
tree takes 5,260 um2 against release 2.0's 15,484 um2; with the input
registers at their pins and the other repairs the partition's cells come to
460,010 um2, 55.4% in the routed floorplan check against the 56% of the
specification (release 2.0: 470,699 um2, 56.7%). The figure under 56% is a
listed miss (``signoff/pending``): only cells without function could fill
the gap, and the outline is fixed by the plan.

Inputs registered at the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the placer put the 52 input registers (``cmd_*_q``,
``win_req_*_q``) by the history writer, about 1 mm west of the pin gap, and
the inputs kept +0.075 ns of setup. In release 2.1 each input whose only load
is a register's data pin has that register placed in the nearest free row
slot to its pin after the first global placement, held there while the scan
chains are stitched and the rest is placed again, then handed back to the
legalizer (``PIN_REGISTERS``; ``flow/common/pin_registers.tcl``). The
farthest lies 40.7 um from its pin. The reset, the clock, the scan and the
test inputs have no such register.

The reset's own budget
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` reaches about 3,200 reset pins across the partition. It keeps its
own port budget in both modes: the partition has 4.0 ns from the pin to its
registers' recovery check (``RESET_SHARE``), where every other input keeps
2.0 ns, and the top the rest. The top's side had 4.18 ns to spare on the same
paths in release 2.0's flat timing (run 28). The reset's distribution is the
repair's buffer tree on that budget; the flow's stage reports give its
insertion delay and worst recovery slack: 0.757 to 2.618 ns from the pin and
+0.693 ns at the end of the flow, +0.639 ns at sign-off at the slow corner
against the +0.2 ns planned (release 2.0: +0.280 ns on the shared 2.0 ns
budget).

Area recovery (release 2.2)
---------------------------

Release 2.1 routes the partition at 55.4% on release 2.0's outline, which was
derived for a tree with 10,000 um2 more buffers (architecture plan, Area
recovery after release 2.1). Release 2.2 keeps release 2.1's RTL, tree plan,
input registers, reset budget, memory columns, 20.16 um channels and
332.64 um strip, and takes the outline again from run 33's routed cell areas
with the arithmetic of the derivative outline above. Heights stay on the
15.12 um grid, so the only step that reaches 56% on a smaller die is a
partition one step lower, candidate A:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - step
     - arithmetic
     - result
   * - partition cells, routed
     - run 33
     - 460,010 um2
   * - partition memories, halos and edge rows
     - 1,363,964 - 830,222 in run 33
     - 533,742 um2
   * - partition, 55 x 15.12 high
     - (1.6 x (2 x 831.60 + 332.64) - 20.16) / 2 = 1586.59, up to the site
       grid
     - 1586.88 x 831.60 um, 1.320 mm2
   * - die
     - 2 x 1586.88 + 20.16 wide, 2 x 831.60 + 332.64 high
     - 3193.92 x 1995.84 um, 6.375 mm2, ratio 1.60029, 3.0% under release
       2.1's 6.568 mm2
   * - partition utilization by this arithmetic
     - 460,010 / (1,319,649 - 533,742)
     - 58.5%
   * - strip utilization by this arithmetic
     - 506,858 / (3193.92 x 332.64 - 167,869 of buffers, halos and
       keep-outs in run 33)
     - 56.7%
   * - reserved Metal5 tracks
     - 1995.84 / 1.68 at the top, 831.60 / 1.68 in each copy
     - 1,188 and 495

Candidate B, the fallback (strip 347.76 um, partition 1598.88 x 831.60 um,
die 3217.92 x 2010.96 um), gives 57.8% and 53.3% by the same arithmetic; it
was not needed.

The partition's memory rows keep their order and their west anchor, so the
24 um of width come out of the north row's pocket at the east edge (76.5 um
left of 100.5) and the interface gap, which still starts at x = 1240.32 um
and now ends 10 um short of the east edge at 1576.88 um (336.56 um for 152
pins). The band between the history memories loses its 15.12 um of height
(416.48 to 401.36 um). The top lays out its pins, FFT buffers, TopMetal2
straps and ports from the same rules as before, and the reserved-track phase
maps onto itself in the mirrored copies, since every height and offset stays
on the 15.12 um grid.

The placed floorplan check holds a placed partition at 56% at most, since it
assumes that the tree and the repairs add 15 to 20% to the cells. In release
2.1 they added 2.13% (450,396 um2 placed, 460,010 um2 routed, run 33), and
the top's 4.16% (486,617 to 506,858 um2). Release 2.2's placed ceiling is
therefore 59% / 1.0213 = 57.7% (``PLACED_UTILIZATION``), which never lies
above the routed ceiling of 59%; the placed check fails a ceiling set above
it, and failed at 57.0% on candidate A's 57.2% placement.

Candidate A with the released flow ended its global route 4 tracks over after
repair, on four horizontal edges among the estimator's sums and reflection
coefficients (x = 828 to 1,152 um, y = 446 to 490 um), where an edge among
the Metal5 straps keeps 14 to 16 tracks against 18 between them. Release 2.2
therefore sets the partition's Metal5 straps at twice the pitch (33.6 um from
one VDD strap to the next, ``METAL5_PITCH``), which left 1 track, and repairs
setup after the tree with 0.3 ns in hand (``CTS_SETUP_MARGIN``), ahead of any
wire, which took the routed setup from +0.173 to +0.254 ns in the flow and
left 2 tracks (runs/18, run 37).

The routed floorplan check of run 41 gives the real figures: the partition
at 58.9% (463,383 um2 of cells over 786,204 um2), 0.4 points above the
arithmetic and 0.1 under the ceiling, and the strip at 57.2% (512,252 over
894,919 um2), since the top's cells grew by 1.1% against release 2.1's.

Partition
---------

The partition is drawn for the north-west place and copied R0 (north-west), MY
(north-east), MX (south-west) and R180 (south-east). Its height is a multiple
of 15.12 um, the least common multiple of the 3.78 um row and the 1.68 um
period of reserved tracks, and its width is on the 0.48 um site grid.

* The memories stand in two rows along the long edges, pins facing the logic
  band between them. In release 1.1 the north row holds the error memory at
  the west end and history memory 1 at the east end (R0, pins down), and the
  south row the coefficient memory at the west end and history memory 0 next
  to it (MX, pins up). The derivative puts them in columns (table above).
* Every memory has a 20 um halo, kept free of cells.
* The interface pins are on the south (strip-facing) edge in the gap at the
  east end of the south row, near the inner corner, on Metal4.
* The MAC lanes and the sequencer are placed by the placer in the logic band.

Ports
-----

The top's ports stand on Metal3 in the strip's stretch of the west and east
edges, at least 1.68 um apart. The two clocks enter on Metal5 instead, on a
track between reserved tracks and clear of the strip's Metal5 straps, because
a clock net above the leaf level runs on Metal4 and Metal5 only. On Metal3
the router left a Metal3 stub past each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ports
     - edge
   * - ``clk_core``, ``clk_bf``, ``rst_core_n``, ``rst_bf_n``
     - west
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - west
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - west
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - east
   * - ``scan_out``
     - east

The supply pins are the TopMetal2 straps of the top grid.

Power grid
----------

* Partition: Metal1 rails; Metal4 vertical straps (1.2 um, pitch 50.4 um) joined
  to every rail; Metal5 horizontal straps (0.9 um, pitch 16.8 um) centred
  midway between two reserved tracks, over the memories and the logic, landing
  on the memories' Metal4 supply pins; TopMetal1 vertical straps (4 um, pitch
  60.48 um) as the partition's supply pins. No via stack reaches Metal5 at a
  rail's own height, since one rail in four lies on a reserved track.
* Top: TopMetal2 horizontal straps over the whole die as the block's supply
  pins, joined to the partitions' TopMetal1 pins, and a strip grid built like
  the partition's. The TopMetal2 straps are 4 um wide, so the kit's 5 um rule
  for lines over 5 um wide does not arise between them.
* Static IR drop is 3% per rail in total, shared as 2% inside a partition and
  1% at the top.

Manufacturability rules
-----------------------

The rule script reads the installed kit at build time and applies these at
both levels:

* one site of placement padding on each side of every flip-flop and every cell
  with five or more signal pins, the list taken from the kit's Liberty
* every fourth Metal5 track obstructed for block routing, counted from the die
  origin of the top with phase 2 (y = 0.84 + 1.68 k um). With partition heights
  and offsets on the 15.12 um grid, the MX and R180 copies map the phase onto
  itself.
* clock nets above the leaf level routed on Metal4 and Metal5 only

Clocks
------

``clk_core`` enters at the west end of the strip. Its trunk runs on Metal4 and
Metal5 to the strip centre and then to the four partition clock pins and the
top's own clusters. The top's tree allows for the latency that each
partition's timing view gives. ``clk_bf`` serves only the input side at the
west end of the strip.

The 0.6 ns skew limit holds over all sinks of a domain, partition registers
and memory clock pins included, at every corner. We plan it as 0.25 ns inside
a partition, 0.2 ns for the balance between the top and the partitions over
corners, and 0.15 ns for the top's own clusters. Memory clock pins get no
intended advance.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - path
     - budget at the slow corner
   * - memory read to its register
     - 8.51 less 0.26 uncertainty, 6.82 derated access and 0.30 scan-flop
       setup leaves 1.13 ns for wire and skew
   * - partition output to the top's capture register
     - 2.0 ns from the partition pin; the partition gets the rest of the
       period
   * - top output to a partition input register
     - 2.0 ns from the partition pin to its register; the top gets the rest
   * - beamformer inputs and ``s_axis_tready``
     - 5.6 ns outside, 12.5 ns period
   * - spectrum outputs and ``m_axis_tready``
     - 3.4 ns outside, 8.51 ns period
   * - FIFO words, Gray pointers, flush handshake, resets
     - at most 8.0 ns, without clock latency, with no hold check
   * - scan shift ports
     - 45% of the shift period in, 40% out
