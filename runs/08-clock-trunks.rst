Clock wires below Metal4 (run 15)
=================================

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
