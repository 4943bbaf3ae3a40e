Frozen outline and clock trunk layers
=====================================

Run 12 of the table: both levels rebuilt from synthesis to GDS on the outline
derived again from run 10, with the upper clock nets held on Metal4 and
Metal5, and signed off. Flow commit ``972ffd0`` (RTL ``1861a41``).

Utilization. Run 10 had left the partition at 46.0% and the strip at 49.0%,
because the first outline had counted 17.5% growth after placement and 4%
came. The outline was derived again from run 10's routed cell areas at 56%
(floorplan note, Outline): the die went from 3459.84 x 2162.16 um to
3289.92 x 2056.32 um (7.48 to 6.77 mm2), the partition to 1634.88 x 861.84 um
and the strip to 332.64 um. The routed floorplan check now reads::

    PASS utilization   53.1% (463576 um2 of cells over 872887 um2 free, target 56%, routed allows 53 to 59)
    PASS utilization   55.0% (508948 um2 of cells over 926127 um2 free, target 56%, routed allows 53 to 59)

The partition's cell area came out 1.5% below run 10's, so it lies near the
lower bound.

Clock trunks. The router keeps its clock layer range only on nets that reach
no clock pin, and counted the nets into clock gates and partition clock pins
as leaves. Each upper clock net now gets Metal4 to Metal5 of its own, at the
clock tree stage and again before each global route. The trunk check also
allows pin access stubs within 0.5 um of the cell they enter, since the
router's Metal3 jogs reach up to 0.1 um past a cell edge. What is left::

    FAIL clock-trunks     clocks from clk: 98 trunk nets (98 routed), 416 leaf nets; 5 trunk wires below Metal4 on 5 nets, 1269 pin stubs inside cells or ports
    FAIL clock-trunks     clocks from clk_bf, clk_core: 213 trunk nets (213 routed), 583 leaf nets; 22 trunk wires below Metal4 on 16 nets, 2221 pin stubs inside cells or ports

The partition's five are pin access jogs of up to 1.9 um on Metal3. At the top,
clknet_0__00502_ and a few nets behind other clock gates of the strip detour
on Metal3 for up to 6 um where Metal4 and Metal5 are full. Both stay open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - die
     - 3459.84 x 2162.16 um
     - 3289.92 x 2056.32 um
   * - partition utilization, routed
     - 46.0%
     - 53.1%
   * - strip utilization, routed
     - 49.0%
     - 55.0%
   * - partition setup, sign-off
     - +0.201 ns
     - +0.288 ns
   * - partition hold, sign-off
     - +0.039 ns
     - +0.050 ns
   * - partition overflow at global route
     - 70 tracks
     - 176 tracks (0 router violations)
   * - top setup / fast hold, flow
     - +0.650 / +0.073 ns
     - +0.951 / +0.034 ns
   * - clock wire pieces below Metal4
     - 83 partition, 133 top
     - 5 partition, 22 top
   * - partition power, typical
     - 26.9 mW
     - 23.9 mW

Partition sign-off. The first full run gave 29 passes and failed only
``record``, whose figures were those of run 10. Run again with ``--record``::

    PASS  drc          3 of 3 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 1816 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=1.409e+06 cell_area_um2=4.6358e+05 power_mw=23.929
             setup_slack_ns=0.28799 hold_slack_ns=0.049874 ...
    SIGNOFF PASS gate_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop in the partition was 0.061% on VDD and 0.058% on VSS, coverage 99.4%
of lines and 98.4% of branches, mutants 27 of 30 and 15 of 20. This run used
the testbench before the three checks of commit ``cbe8fec`` were added.

Top sign-off. The first full run of the top on this GDS passed every check
that it judged and failed only on the open items of run 10 that no longer
failed, and on ``record``, which had no row for the top yet::

    FAIL  power        4 of 5 items passed, 764 s
            fail pending/*: nothing fails under the pending row doppler_gapfill:power: remove the row
    FAIL  drc          3 of 4 items passed, 2651 s
            fail pending/*: nothing fails under the pending row doppler_gapfill:drc: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for doppler_gapfill: run once with --record, and commit it

With those rows removed, and with the testbench of commit ``cbe8fec``, the
second full run with ``--record`` gave::

    PASS  ir           2 of 2 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 2730 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... die_area_um2=6.7651e+06 cell_area_um2=5.0895e+05 power_mw=119.87
             setup_slack_ns=1.1606 hold_slack_ns=0.021924 ...
    SIGNOFF PASS doppler_gapfill: 30 passed; not applicable: frozen, rebuilt, faults, record

IR drop at the top was 0.052% on VDD and 0.057% on VSS, mutants 28 of 30 and
19 of 20, coverage 97.7% of lines and 94.8% of branches. The project's checks
on this run's netlists and parasitics passed: flat timing (setup +0.117 ns
slow, hold +0.012 ns fast, both modes), flat skew (``clk_core`` 0.266 ns
slow over 15,711 sinks, ``clk_bf`` 0.063 ns), routed floorplan, TopMetal2
spacing, four-state and scan shift simulation.

Second attempt at the top's trunk pieces. In a trial build, the upper clock
nets of the top were also given a maximum length each (twice the net's
half-perimeter and 50 um), which makes the router take them ahead of all
other nets. The routed top changed, but the check found the same 22 pieces at
the same coordinates, so they come from the shapes around those pins and not
from signal nets taking the tracks first. The change was not kept. A bound of
10 mm for every net changed nothing at all.

Clean rebuild (run 13). ``make signoff`` in a fresh clone of commit
``e39ef66``, with an empty build folder, rebuilt both levels from synthesis
and gave GDS files byte for byte equal to run 12's (same MD5 at both levels),
then::

    SIGNOFF PASS gate_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS doppler_gapfill: 30 passed; not applicable: lock, frozen, rebuilt, faults
    checks: 9 passed, 2 failed

The two failed checks are the clock trunk checks of both levels, with the same
5 and 22 pieces. ``lock`` is not applicable in a clone outside the project's
folder, and passed in run 12. The whole target took 92 minutes on 8 threads.
