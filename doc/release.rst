Release 1.1
===========

``doppler_gapfill`` fills the slow-time gaps that interleaved B-mode frames
leave in the Doppler ensemble of a portable scanner. For each of 128 range
gates it fits an order-8 Burg lattice to the 32 newest samples when a gap
starts, predicts up to 32 samples into the gate's history ring, and once per
display line sends the log power of a windowed 64-point FFT of every gate.
The block is built on IHP SG13G2 at 117.5 MHz as one top level with four
copies of the hardened partition ``gate_partition`` and 18 SRAMs.

Release 1.1 is commit ``f1c2035``. Its ``make signoff`` from a clean
checkout is run 18 of the run table, and the figures below come from that run.
The change from release 1.0 (``0cf5910``) is the top's clock tree, whose
double spacing now covers the upper half of its levels, as in the partition.
That removed the nine clock wire pieces below Metal4 and the one track of
global route overflow that release 1.0 had at the top. The partition's GDS is
unchanged.

Targets and results
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - target
     - limit
     - measured
   * - refill of one gate
     - 900 cycles
     - 778 (testbench workload run)
   * - all 128 gates refilled after the last pre-gap sample
     - 29,375 cycles
     - 24,674 (testbench workload run)
   * - spectrum of one gate
     - 256 cycles
     - 211 (testbench workload run)
   * - setup, slow corner, 5% OCV, 0.26 ns uncertainty
     - 0
     - partition +0.410 ns, top +0.819 ns, flat +0.310 ns
   * - hold, slow and fast corners, 0.05 ns uncertainty
     - 0
     - partition +0.059 ns, top +0.041 ns, flat +0.028 ns (fast)
   * - skew within a domain, all sinks, flat
     - 0.6 ns
     - ``clk_core`` 0.284 ns, ``clk_bf`` 0.062 ns (slow)
   * - static IR drop per rail
     - 3% (2% partition, 1% top)
     - VDD 0.062% + 0.070%, VSS 0.060% + 0.060%
   * - partition utilization
     - 56%
     - 53.3% routed (strip 55.1%)
   * - channels between partitions
     - 40 um
     - 20.16 um
   * - outline, 1.6:1, never grown
     - 6,765,129 um2
     - 3289.92 x 2056.32 um, 6,765,128 um2
   * - power on the workload, typical corner
     - 
     - partition 23.9 mW, whole block 119.7 mW
   * - reserved Metal5 tracks, padding
     - none used, every listed cell padded
     - met at both levels
   * - clock nets above the leaf level on Metal4 and Metal5
     - no wire below Metal4
     - 0 at both levels
   * - global route overflow
     - none
     - partition 3 tracks (open), top 0
   * - antenna rules, diodes counted only on a gate's own net
     - no marker
     - 0 markers in the top's merged GDS

In run 18 the partition and the top each reach SIGNOFF PASS from the sign-off
command, with 30 and 31 checks, and the project's checks pass 11 of 11 and
the hand-off checks 3 of 3. The stricter antenna check, added after the
release commit, passed on run 18's top GDS. One target is missed: the
partition's global route leaves 3 tracks of overflow, each one track over with
real tracks free, and the detailed router finishes with 0 violations.

Delivered views
---------------

``make handoff`` writes the views into ``build/handoff/`` and
``MANIFEST.txt`` gives each file's size, MD5, run and commit. The manifest of
run 18 is in ``runs/handoff_manifest.txt``. The views are the merged GDS of the top,
its LEF abstract with every reserved Metal5 track open, Liberty views at the
slow, typical and fast corners in functional and shift mode, the netlists
with and without physical-only cells, SPEF per corner from the sign-off
extraction, the SDC of each mode, the scan chain description, the partition's
own views and the manufacturability rule scripts for the scanner's level. The
integration notes explain each of them.

``make check-handoff`` judges these views as the scanner's team will use
them: the abstract against the GDS, a trial integration that routes a net on
every reserved track across the block, and the Liberty views against flat
timing at slow and fast.

Open items
----------

The first two stand in ``signoff/pending`` with their figures.

* Global route overflow against the adjusted capacity in the partition: 3
  tracks on 3 gcell edges in the MAC lanes and beside the history writer.
  The detailed router finishes with 0 violations.
* Cells at synthesis above the plan's estimates (26,280 and 23,332 against
  17,000 and 14,000), within the ceilings; the integration notes give the
  size by unit.
* No constraint mode covers a scan capture cycle, and no capture pattern has
  been simulated.

Rebuilding
----------

From a clean checkout with the IHP SG13G2 kit and the tools listed in the
README, ``make signoff`` rebuilds both levels from the RTL to GDS, runs the
sign-off command on each, the project's own checks, the hand-off views and
their checks. ``make ci`` is the shorter test that CI runs. Build products go
to ``build/``, which should be a link to a folder under /var/cache.
