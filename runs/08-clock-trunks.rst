Clock wires below Metal4 (runs 15 to 18)
========================================

Run 15 of the table: both levels rebuilt from placement on the frozen RTL
(``1861a41``) and outline, with the flow of commit ``4461755``, and signed
off. This record takes the clock wire pieces below Metal4 that run 12 left.


Run 12 left 5 wire pieces below Metal4 on the partition's upper clock nets and
22 on the top's. Each piece was traced to what stood above its pin
(``runs/partition_clock_site_run12.png`` shows one):

* Under a Metal4 supply strap. The cell's pin lay in the strap's column, so no
  via stack could reach Metal4 there, and the router jogged on Metal3 to the
  first free track beside the strap. Three of the partition's five pieces and
  about half of the top's.
* Beside the pin of another upper clock net. The tree's nets carry a rule of
  double spacing (0.56 um on Metal4), so two clock pins on the same or the next
  Metal4 track block each other. The rest of the partition's pieces, and the
  top's where the roots of the gated trees crowd the strip.
* Beside a data wire. After the first fix, one partition piece remained where
  a long data wire of the extrapolator took the Metal4 track above a clock
  gate's output, although the clock nets were given to the router first.
* At the top's clock ports, which were on Metal3, so the net left the port on
  Metal3 to the first free Metal4 track.

Fixes, all in the committed flow:

* After the tree and after each repair, every cell on an upper clock net is
  moved by whole sites until no part of such a pin lies within 0.7 um of a
  Metal4 strap and no pin of another upper clock net stands within 0.96 um
  (two tracks) and 8 um of it. Those cells are then locked while the other
  cells are legalized around them (``flow/common/clock_access.tcl``).
* The detailed router routes the upper clock nets alone, then holds them while
  it routes every other net. Giving them to the router first in one pass left
  the data wire of the third case in place.
* The top's clock ports moved to Metal5, on a track between reserved tracks and
  clear of the strip's Metal5 straps.

.. list-table::
   :header-rows: 1

   * - level
     - run 12
     - run 15
   * - ``gate_partition``
     - 5 pieces on 5 nets
     - 0
   * - ``doppler_gapfill``
     - 22 pieces on 16 nets
     - 9 pieces on 7 nets

The check now reads::

    PASS clock-trunks     clocks from clk: 115 trunk nets (115 routed), 409 leaf nets; 0 trunk wires below Metal4 on 0 nets, 1328 pin stubs inside cells or ports
    FAIL clock-trunks     clocks from clk_bf, clk_core: 210 trunk nets (210 routed), 585 leaf nets; 9 trunk wires below Metal4 on 7 nets, 2174 pin stubs inside cells or ports

The top's nine pieces lie in two clusters of clock gates. About 40 gated trees
of the history arbiter and the FFT have their roots between x = 2,020 and
2,120 um, and the 32 word gates of the input FIFO sit near x = 300 um. Eleven
of their cells found no place within 16 sites that cleared every pin, and the
router then jogged on Metal3 for up to 6.4 um (``runs/top_clock_site.png``,
the strap in grey and Metal3 in red). The item stays open with this figure.
In a trial, a window of 4 um and a reach of 32 sites gave 17 pieces, so they
were not kept. Three attempts are now on record: per-net layer ranges
(run 12), routing the nets ahead of all others (run 12), and this placement
for access with the routing order (run 15).

The top's last nine pieces (runs 17 and 18)
-------------------------------------------

A closer reading of run 15's nine pieces, by the vias at their ends, showed
two kinds:

* Six were jogs from a pin to the nearest free Metal4 track, 0.9 to 3.5 um
  long. Two of them sat at a ``sg13g2_buf_2`` of the main ``clk_core`` tree
  whose input and output were both upper clock nets. Its input pin lies under
  one Metal4 track only, and the output's wire took the track beside it, which
  the double spacing then closed to the input. The other four were at clock
  gates and buffers in the clusters of the history arbiter's slot gates and
  the input FIFO's word gates.
* Three, on two nets of the arbiter's gated trees, were hops of 3.1 to 6.4 um
  on Metal3 in the middle of a net, between two of its own Metal4 wires.
  Metal4 and Metal5 there were taken by the other nets of the gated trees,
  every one with double spacing.

Trials from run 15's placement (run 17) tested the causes one by one. Trial A
widened the smallest trunk buffers and inverters and let clock cells move up
to three rows for pin access, and rebuilt the tree and routes. The routing
trials then ran on A's global route, changing one thing each.

.. list-table::
   :header-rows: 1

   * - trial
     - top pieces below Metal4
   * - run 15 as built
     - 9 on 7 nets
   * - A
     - 13 on 10 nets, among them hops of up to 13.6 um
   * - A, vias kept inside the pins up to Metal3 while the clock nets are routed
     - 13 on 10 nets
   * - A, off-track wires allowed while the clock nets are routed
     - 13 on 9 nets
   * - A, double spacing taken off the nets below the clock gates, at routing only
     - 1 on 1 net
   * - A, double spacing taken off every upper clock net, at routing only
     - 0
   * - A, tree built with double spacing on the upper half of its levels
     - 0
   * - run 15's placement, tree built with double spacing on the upper half of its levels
     - 0

So the pieces come from the Metal4 and Metal5 room that the spacing rule
takes where the gated trees crowd, and placing cells for pin access did not
cure them. The tree builder gives the rule to the upper half of a tree's
levels, as in the partition, but to every level where hardened blocks with
clock tree paths in their timing views cover more than a quarter of the core,
as the four partitions do at the top. Run 15's top had the rule on all 210
upper clock nets.

The top's tree is now built with the rule on the upper half of its levels
(``flow/top/cts.tcl``, commit ``f1c2035``). 49 upper nets keep it: the nets
of both clock ports, the six upper levels of the ``clk_core`` tree, the
``clk_bf`` tree, and the outputs of the input FIFO's 32 word gates. The lower
levels of the ``clk_core`` tree and the gated trees of the history arbiter
and the FFT are routed at normal spacing. The widened cells
and the wider search were not kept, since they did not help. The same build
left the top's global route with no overflow (``09-route-overflow.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - run 15
     - run 18
   * - ``gate_partition``
     - 0
     - 0
   * - ``doppler_gapfill``
     - 9 pieces on 7 nets
     - 0

The check now reads::

    PASS clock-trunks     clocks from clk_bf, clk_core: 210 trunk nets (210 routed), 585 leaf nets; 0 trunk wires below Metal4 on 0 nets, 2122 pin stubs inside cells or ports

The timing and skew of the new tree are in ``10-timing-and-signoff.rst``.
