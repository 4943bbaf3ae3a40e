Die-cost outline of the derivative
==================================

Release 1.1 (commit ``f1c2035``, run 18) routes the partition at 53.3%
against the 56% of the die-cost target (specification, Targets). The
derivative keeps the RTL of release 1.1 and every target, and takes a smaller
outline, derived from run 18's routed cell areas with the arithmetic of the
release. The whole table is in the floorplan note, section "Derivative outline
(die cost)".

* Partition cells after routing in run 18: 464,978 um2; memories, halos and
  edge rows: 536,118 um2. At 56% the partition needs 1.366 mm2.
* 56 steps of 15.12 um give a partition height of 846.72 um, a die of
  2 x 846.72 + 332.64 = 2026.08 um high and, at 1.6:1 and on the site grid, a
  partition width of 1610.88 um and a die of 3241.92 x 2026.08 um
  (6.568 mm2, ratio 1.60009, 2.9% less than release 1.1's 6.765 mm2).
* By that arithmetic the partition lands at 56.2% and the strip at 56.0%. One
  step higher is release 1.1 (53.3%); one step lower gives 59.3%, above the
  59% that the routed floorplan check allows.
* The die stays within the locked ``die_area_um2`` bound of 6,765,129 um2.

The derivative builds beside release 1.1 under its own name:
``make ... VARIANT=diecost`` takes this outline and its memory arrangement,
builds in ``build/diecost``, and runs sign-off as ``gate_partition-diecost``
and ``doppler_gapfill-diecost``, with their own rows in
``runs/signoff.csv``. ``rtl/`` and release 1.1's settings are unchanged
(``make signoff VARIANT=release-1.1``).

Measured on the routed databases by the project's floorplan check: the
candidate with release 1.1's memory arrangement routed at 56.7% (run 20,
469,661 um2 of cells over 828,144 um2 free); release 2.0's are in the
sign-off record of runs 22 to 26 (runs/15).
