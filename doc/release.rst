Releases
========

``doppler_gapfill`` fills the slow-time gaps that interleaved B-mode frames
leave in the Doppler ensemble of a portable scanner. For each of 128 range
gates it fits an order-8 Burg lattice to the 32 newest samples when a gap
starts, predicts up to 32 samples into the gate's history ring, and once per
display line sends the log power of a windowed 64-point FFT of every gate.
The block is built on IHP SG13G2 at 117.5 MHz as one top level with four
copies of the hardened partition ``gate_partition`` and 18 SRAMs.

Release 2.4
-----------

Release 2.4 is commit ``eb7949d``, built by name with ``VARIANT=readyclear``,
the default. Its ``make signoff SIGNOFF_FLAGS=--record RUN=50`` from a clean
clone is run 50 of the run table, and the figures below come from that run.
It is release 2.3 with ``s_axis_tready`` closed at once by either reset
(specification, Resets). In release 2.3 a core reset reached the ready
register only through the write side's synchronizer, so the port still took
beats at the first two or three ``clk_bf`` edges of the reset, and the flush
then lost them. After a core reset of the least length the port could even
take a beat after the reset had ended and lose it. Release 2.4 mends both:

* The register behind ``s_axis_tready`` takes its asynchronous clear from
  both synchronized resets. The write side's synchronizer still holds its
  data input low until the flush is over, so the port opens as before, about
  524 ``clk_core`` cycles after a core reset ends. No beat is taken while
  either reset is low or before the flush that follows it is over. The
  minimum core reset stays 3 ``clk_core`` cycles.
* The RTL change is one more patch in ``eco/``. The ECO stage of release 2.3
  runs once more on release 2.3's routed top and rewires the register's clear
  to one AND gate of the two synchronized resets, each taken from the net
  that already carries it to its synchronizer. The repair adds one buffer on
  the clear's wire. No released cell moves, and 4 nets are routed again.
* The clear's path from the core's reset synchronizer is bounded like the
  other clock crossings (8.0 ns, no hold check) and listed to sign-off's
  crossing check.
* The hand-off's clock layer script now holds every clock net above the leaf
  level at the scanner's level, the nets into ``clk_core`` and ``clk_bf``
  included, through the router's per-net layer command, handed over with it,
  and checks the routed wires (integration notes, Hand-off views). OpenROAD's
  own commands cannot give one net a layer range, so with a router that
  lacks such a command these nets must be routed by other means.

The interface note also states three outcomes that it had left open: a
line's windows include every sample decoded before the line start, a gap
start with ``F = 0`` waits for a running refill, and a further sample of a gate
during its window read lands at the next slot.

Both levels have SIGNOFF PASS (29 and 31 checks), the project's checks pass 13 of 13 and the hand-off checks 3 of 3 (run 50).
The partition is release 2.2's GDS (``4bf0b310``), and the top's GDS is
``c57fbc99``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - target
     - limit
     - release 2.4 (run 50)
     - release 2.3 (run 46)
   * - ECO cells added, cells moved
     - at most 10, 0
     - 2 (the AND gate and a repair buffer), 0 moved, 0 removed, 4 nets
       routed again
     - 218, 0 moved, 1 removed
   * - top setup, slow; hold, fast (sign-off)
     - +0.109, +0.042 ns
     - +0.1110 ns, +0.0528 ns
     - +0.1115 ns, +0.0529 ns
   * - flat setup, hold
     - 0
     - +0.110 ns, +0.037 ns
     - +0.111 ns, +0.037 ns
   * - power on the workload, typical corner
     - 112 mW
     - 110.66 mW
     - 110.66 mW
   * - die area
     - below 6,568,389 um2
     - 6,374,553 um2, release 2.2's outline
     - 6,374,553 um2
   * - skew, memory clock slew, IR drop
     - 0.6 ns, 0.19 ns, 2% + 1%
     - 0.193 ns, 0.064 ns, VDD 0.071% + 0.049%
     - 0.193 ns, 0.064 ns, VDD 0.071% + 0.049%

A plain ``make signoff`` from a clean checkout of ``4c3175c``, where release
2.4 is the default (run 51, 47 minutes), rebuilt all three GDS files byte for
byte (``4bf0b310``, ``232c2904``, ``c57fbc99``) and gave SIGNOFF PASS with 30
and 32 checks (the record check against run 50's figures included), the
project's checks 13 of 13 and the hand-off checks 3 of 3.

Release 2.3
-----------

Release 2.3 is commit ``67691db``, built by name with ``VARIANT=wallblank``,
the default until release 2.4 passed. Its ``make signoff SIGNOFF_FLAGS=--record RUN=46`` from a
clean clone is run 46 of the run table, and the figures below come from
that run. It is release 2.2 with one new register, ``WALL_BINS`` at address
0x03, which blanks every bin k with min(k, 64 - k) below its value, sampled
at each line start like ``CONTROL`` and ``LOG_OFFSET`` (interface note,
Registers). With the register at its reset value of 0 the output is release
2.2's bit for bit, and no cycle count changes. It was made as a late change to
the closed block (architecture plan, Functional ECO after release 2.2; runs
44 to 46):

* The RTL (frozen at ``1861a41``), the model and the testbench keep their
  released files. Their changes are patches in ``eco/``, applied to a copy,
  and the locked testbench passes the lock check. The new ``wall_bins`` test
  covers the reset value, N = 1, 2 and 15, a write during a line, a write
  between a pending line start and its start, ignored bits and addresses,
  back-pressure in blanked bins and core resets in mid-gate.
* The blank clears the register that marks a zero power, so the ECO copies
  138 gates and 16 registers, counted by a trial cone extraction before
  anything was placed; a mask on the output register would have copied its
  260-gate cone.
* The ECO stage works on release 2.2's routed top, rebuilt by make with
  release 2.2's settings: the copied cones with the registers' names, the
  swept gate, the new flops stitched into chain 10 and clocked by two new
  leaf buffers, placement on free sites with every released cell locked,
  repair of the new cells alone, and routing of the changed nets with every
  other net held and the clock nets and near-critical nets kept a few tracks
  away. The partition is release 2.2's GDS (``4bf0b310``).
* Its own sign-off file keeps release 2.2's corners and modes and adds the
  frozen table (ports, pins, outline, placement and clock tree of release
  2.2's routed top) and the ECO's goals: at most 300 cells added, none moved,
  the top's setup and hold within 10 ps of release 2.2's, power at most
  112 mW and the die below 6,568,389 um2.

The block draws 110.7 mW on the workload at the typical corner (release
2.2: 110.5 mW) on release 2.2's die. Both levels have SIGNOFF PASS (29 and 31
checks), the project's checks pass 12 of 12 and the hand-off checks 3 of 3
(run 46). Releases 2.2, 2.1, 2.0 and 1.1 keep their GDS byte for byte (run
43), and releases 2.0 and 1.1, timed again on the kit's Liberty, pass every
timing check.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - target
     - limit
     - release 2.3 (run 46)
     - release 2.2 (run 41)
   * - ECO cells added, cells moved
     - at most 300, 0
     - 218 (138 copied gates, 16 registers, 4 clock and fanout buffers, 60
       repair buffers), 0 moved, 1 removed
     - 
   * - top setup, slow; hold, fast (sign-off)
     - within 10 ps of release 2.2's: +0.109, +0.042 ns
     - +0.1115 ns, +0.0529 ns
     - +0.1187 ns, +0.0517 ns
   * - flat setup, hold
     - 0
     - +0.111 ns, +0.037 ns
     - +0.118 ns, +0.037 ns
   * - power on the workload, typical corner
     - 112 mW
     - 110.66 mW
     - 110.51 mW
   * - die area
     - below 6,568,389 um2
     - 6,374,553 um2, release 2.2's outline
     - 6,374,553 um2
   * - skew, memory clock slew, IR drop
     - 0.6 ns, 0.19 ns, 2% + 1%
     - 0.193 ns, 0.064 ns, VDD 0.071% + 0.049%
     - 0.193 ns, 0.064 ns, VDD 0.071% + 0.048%
   * - strip utilization, top scan chains on ``clk_core``
     - 53 to 59%
     - 57.6%, chain 10 381 flops
     - 57.2%, longest 365

A plain ``make signoff`` from a clean checkout of ``23ed088``, where release 2.3
is the default (run 47, 79 minutes), rebuilt all three GDS files byte for
byte (``4bf0b310``, ``232c2904``, ``baf25214``) and gave SIGNOFF PASS with 30 and 32
checks (the record check against run 46's figures included), the project's
checks 12 of 12 and the hand-off checks 3 of 3.

Release 2.2
-----------

Release 2.2 is commit ``6a5f8a3``, built by name with ``VARIANT=compact``,
the default once run 41 had passed and until release 2.3 passed. The commits after it change the
default, records and documents only. Its ``make signoff VARIANT=compact
SIGNOFF_FLAGS=--record`` from a clean clone of ``6a5f8a3`` is run 41 of the
run table, and the figures below come from that run. It is release 2.1's RTL
(``1861a41``), tree plan, input registers and reset budget on a smaller
outline (architecture plan, Area recovery after release 2.1; runs 36 to 41):

* The outline is taken again from release 2.1's routed cell areas: partition
  1586.88 x 831.60 um (one 15.12 um step lower, 24 um narrower), die
  3193.92 x 1995.84 um, 6.375 mm2 against 6.568 mm2 (3.0% less), with the
  same strip, channels and memory columns (floorplan note, Area recovery).
  The partition routes at 58.9% and the strip at 57.2%.
* The partition's Metal5 supply straps stand at twice the pitch (33.6 um),
  which took the global route from 4 tracks over to 1, and its setup is
  repaired with 0.3 ns in hand after the tree; 2 tracks remain, each one
  over.
* The top's clock gates choose their places for Metal4 access before the
  buffers around them, mirrored where needed, and the top repairs hold with
  0.15 ns in hand.
* The trace of release 2.1's flat setup found that sign-off timed the cells
  with an earlier revision of the kit's Liberty than the flow and the flat
  checks, 0.228 ns apart on a MAC lane path (runs/18). Release 2.2's
  sign-off names the kit's Liberty at the slow and fast corners; at the
  typical corner, where power is read, it keeps sign-off's, the basis of
  release 2.1's 110.7 mW.
* Release 2.2's sign-off holds the die below release 2.1's 6,568,389 um2 and
  the block's power at 112 mW (goals ``die_area_um2`` and ``power_mw``); the
  placed floorplan check holds the partition at 57.7%, derived from release
  2.1's growth from placement to route.

The block draws 110.5 mW on the workload at the typical corner, against
110.7 mW in release 2.1, on a die 3.0% smaller. Both levels have SIGNOFF PASS
(29 and 30 checks), the project's checks pass 12 of 12 and the hand-off
checks 3 of 3; every flow change leaves releases 2.1, 2.0 and 1.1 byte for
byte (run 40). Release 2.1's setup on the kit's Liberty, +0.172 ns, is now
listed against its +0.2 ns target (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - target
     - limit
     - release 2.2 (run 41)
     - release 2.1 (runs 33 and 36)
   * - die area
     - below 6,568,389 um2 for release 2.2
     - 6,374,553 um2 (3193.92 x 1995.84 um)
     - 6,568,389 um2 (3241.92 x 2026.08 um)
   * - power on the workload, typical corner
     - 112 mW for release 2.2
     - 110.5 mW; 21.7 mW a partition, 23.9 mW the top's own
     - 110.7 mW; 21.7 mW, 23.9 mW
   * - refill of one gate, spectrum of one gate
     - 900, 256 cycles
     - 778, 211
     - 778, 211
   * - setup, slow corner, 5% OCV, 0.26 ns uncertainty
     - 0; partition +0.2 ns
     - partition +0.322 ns, top +0.119 ns, flat +0.118 ns (kit's Liberty)
     - partition +0.351 ns (sign-off's library), +0.172 ns (kit's), top
       +0.484 ns, flat +0.172 ns
   * - partition reset recovery, slow
     - +0.2 ns
     - +0.772 ns
     - +0.639 ns
   * - hold, slow and fast corners, 0.05 ns uncertainty
     - 0
     - partition +0.037 ns, top +0.052 ns, flat +0.037 ns (fast)
     - +0.066, +0.049, +0.038 ns
   * - skew within a domain, all sinks, flat
     - 0.6 ns
     - ``clk_core`` 0.193 ns, ``clk_bf`` 0.073 ns (slow)
     - 0.231 ns, 0.071 ns
   * - memory clock slew, slow
     - 0.19 ns
     - 0.064 ns partition and top
     - 0.063 ns, 0.064 ns
   * - partition utilization, routed
     - 56 to 59%; strip 53 to 59%
     - 58.9% (strip 57.2%)
     - 55.4%, a listed miss (strip 55.7%)
   * - static IR drop, partition + top
     - 2% + 1%
     - VDD 0.071% + 0.048%, VSS 0.067% + 0.051%
     - VDD 0.056% + 0.062%, VSS 0.052% + 0.055%
   * - global route overflow after repair
     - at most 3 tracks
     - partition 2 tracks, top 0
     - 2, 0

Release 2.1
-----------

Release 2.1 is commit ``282dd6a``, built by name with ``VARIANT=lowpower``
and the default once run 33 had passed, until release 2.2 passed. The commits after it change the
default, records, documents and report scripts only. Its ``make signoff
VARIANT=lowpower SIGNOFF_FLAGS=--record`` from a clean clone of ``282dd6a``
is run 33 of the run table, and the figures below come from that run. It is release 2.0's RTL
(``1861a41``), outline and memory columns, with the power of release 2.0
recovered at its causes (architecture plan, Power recovery after release
2.0; runs 31 to 33):

* The partition's clock tree is planned: leaf clusters of at most 8 sinks,
  ``sg13g2_buf_2`` leaves, the least power of four candidates within the
  sign-off's 150 ps register clock slew and the 0.19 ns memory clock slew
  at slow (floorplan note, Clock tree plan). The tree draws 3.8 mW against
  8.7 mW and takes 5,260 um2 against 15,484 um2.
* The top's tree takes ``sg13g2_buf_4`` leaves and is balanced to the
  partition views' new latency (1.302 ns against 1.127 ns); ``buf_2`` leaves
  at the top missed setup by 14 ps in the flow.
* Each partition input's first register is placed by its pin, at most
  40.7 um away; the partition's worst setup is +0.351 ns against +0.075 ns.
* The partition's reset has its own port budget of 4.0 ns in both modes; its
  worst recovery slack is +0.639 ns against +0.280 ns.
* The project's flat skew check also holds the memory clock slew at 0.19 ns
  at the slow corner, and release 2.1's sign-off holds the block's power at
  118 mW (goal ``power_mw``).

A plain ``make signoff`` from a clean checkout of ``a6ec087``, where release
2.1 is the default, is run 35: the same GDS, SIGNOFF PASS at both levels with
the record check against run 33 included, the same project and hand-off
results.

The block draws 110.7 mW on the workload at the typical corner, against
131.5 mW in release 2.0: 21.7 mW a partition and 23.9 mW of the top's own.
Its partition routes at 55.4% against the specification's 56%, a listed
miss (``signoff/pending``). Every flow change leaves releases 2.0 and 1.1
byte for byte (run 34).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - target
     - limit
     - release 2.1 (run 33)
     - release 2.0 (run 26)
   * - power on the workload, typical corner
     - 118 mW for release 2.1
     - 110.7 mW; 21.7 mW a partition, 23.9 mW the top's own
     - 131.5 mW; 26.9 mW, 24.1 mW
   * - refill of one gate, spectrum of one gate
     - 900, 256 cycles
     - 778, 211
     - 778, 211
   * - setup, slow corner, 5% OCV, 0.26 ns uncertainty
     - 0; partition +0.2 ns for release 2.1
     - partition +0.351 ns, top +0.484 ns, flat +0.172 ns
     - +0.075, +0.957, +0.293 ns
   * - partition reset recovery, slow
     - +0.2 ns for release 2.1
     - +0.639 ns
     - +0.280 ns
   * - hold, slow and fast corners, 0.05 ns uncertainty
     - 0
     - partition +0.066 ns, top +0.049 ns, flat +0.038 ns (fast)
     - +0.090, +0.076, +0.033 ns
   * - skew within a domain, all sinks, flat
     - 0.6 ns
     - ``clk_core`` 0.231 ns, ``clk_bf`` 0.071 ns (slow)
     - 0.190 ns, 0.077 ns
   * - memory clock slew, slow
     - 0.19 ns
     - 0.063 ns partition, 0.064 ns top
     - 0.094 ns partition
   * - partition utilization, routed
     - 56%
     - 55.4%, a listed miss (strip 55.7%)
     - 56.7% (strip 55.5%)
   * - static IR drop, partition + top
     - 2% + 1%
     - VDD 0.056% + 0.062%, VSS 0.052% + 0.055%
     - VDD 0.067% + 0.058%, VSS 0.071% + 0.060%
   * - global route overflow after repair
     - none; at most 3 tracks for release 2.1
     - partition 2 tracks, top 0
     - 3, 0

Release 2.0
-----------

Release 2.0 is commit ``b9cac65``. Its ``make signoff SIGNOFF_FLAGS=--record``
from a fresh clone is run 26 of the run table, and the figures below come
from that run. It is release 1.1's RTL (``1861a41``) in the die-cost outline
that the requirements' utilization target sets (floorplan note, Derivative
outline): the die shrinks from 3289.92 x 2056.32 um to 3241.92 x 2026.08 um
(6.765 to 6.568 mm2, 2.9% less), and the partition's memories stand in
columns, each unit between its own memories. Function, ports, pin edges and
layers, clocks, modes, rules, memories and every cycle count are those of
release 1.1. Changes to the flow, each of which leaves release 1.1's GDS as
it was:

* The partition's hold repair margin is 0.14 ns (0.1 ns in release 1.1), since
  at 0.1 ns the error memory's address ended 8 ps short in flat timing.
* Scan stitching follows a flop's fan-in through logic and repair buffers
  before it ends a chain on it, so that no chain ends on a synchronizer's
  first stage.
* An upper clock net that the router took below Metal4 at a pin is routed
  again alone at normal spacing.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - target
     - limit
     - release 2.0 (run 26)
     - release 1.1 (run 18)
   * - refill of one gate
     - 900 cycles
     - 778 (testbench workload run)
     - 778
   * - spectrum of one gate
     - 256 cycles
     - 211
     - 211
   * - setup, slow corner, 5% OCV, 0.26 ns uncertainty
     - 0
     - partition +0.075 ns, top +0.957 ns, flat +0.293 ns
     - +0.410, +0.819, +0.310 ns
   * - hold, slow and fast corners, 0.05 ns uncertainty
     - 0
     - partition +0.090 ns, top +0.076 ns, flat +0.033 ns (fast)
     - +0.059, +0.041, +0.028 ns
   * - skew within a domain, all sinks, flat
     - 0.6 ns
     - ``clk_core`` 0.190 ns, ``clk_bf`` 0.077 ns (slow)
     - 0.284 ns, 0.062 ns
   * - static IR drop per rail
     - 3% (2% partition, 1% top)
     - VDD 0.067% + 0.058%, VSS 0.071% + 0.060%
     - VDD 0.062% + 0.070%, VSS 0.060% + 0.060%
   * - partition utilization
     - 56%
     - 56.7% routed (strip 55.5%)
     - 53.3% (strip 55.1%)
   * - outline, 1.6:1, within the locked die_area bound
     - 6,765,129 um2
     - 3241.92 x 2026.08 um, 6,568,389 um2
     - 3289.92 x 2056.32 um, 6,765,128 um2
   * - power on the workload, typical corner
     - 
     - partition 26.9 mW, whole block 131.5 mW
     - 23.9 mW, 119.7 mW
   * - cells routed, partition and top
     - 
     - 31,460 and 28,431
     - 31,660 and 28,806
   * - wire length, partition and top
     - 
     - 2.114 m and 1.955 m
     - 2.121 m and 1.964 m
   * - clock nets above the leaf level below Metal4
     - none
     - 0 at both levels
     - 0
   * - global route overflow
     - none
     - partition 3 tracks (open), top 0
     - partition 3 tracks, top 0
   * - antenna rules, diodes counted only on a gate's own net
     - no marker
     - 0 markers in the top's merged GDS
     - 0 markers

In run 26 the partition and the top each reach SIGNOFF PASS from the sign-off
command, with 29 and 30 checks (the record check had nothing
to judge, since the run wrote the figures), the project's checks pass 12 of 12
and of the hand-off checks the abstract and Liberty ones in the run and the
trial integration on the run's views once its wrapper was cut to the 1,206
tracks (``70da01f``). A plain ``make signoff`` from a clean checkout of
``8be683b`` (run 28) then rebuilt both GDS files byte for byte and passed
every check in the run: SIGNOFF PASS with 30 and 31 checks, the lock and the
record against run 26's figures included, the project's checks 12 of 12 and
the hand-off checks 3 of 3. ``runs/handoff_manifest_diecost.txt`` is the
manifest of run 28's hand-off views. The partition's power is higher than in
release 1.1, nearly all in the clock tree, which the tree builder made of
larger buffers on the new floorplan; its inputs keep less setup margin, since
their registers now sit by the history writer. Release 1.1 rebuilt by name in
the same sessions (runs 23 and 27, and run 29 beside run 28) gave the GDS
checksums of run 18.

Release 1.1
-----------

Release 1.1 is commit ``f1c2035``. Its ``make signoff`` from a clean
checkout is run 18 of the run table, and the figures below come from that run.
The change from release 1.0 (``0cf5910``) is the top's clock tree, whose
double spacing now covers the upper half of its levels, as in the partition.
That removed the nine clock wire pieces below Metal4 and the one track of
global route overflow that release 1.0 had at the top. The partition's GDS is
unchanged.

Targets and results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~

From a clean checkout with the IHP SG13G2 kit and the tools listed in the
README, ``make signoff`` rebuilds release 2.0's two levels from the RTL to
GDS in ``build/diecost``, runs the sign-off command on each, the project's own
checks, the hand-off views and their checks; ``make signoff
VARIANT=release-1.1`` does the same for release 1.1 in ``build/``. ``make ci``
is the shorter test that CI runs, on the default design. ``build/`` should be
a link to a folder under /var/cache.
