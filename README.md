# Doppler gap-fill processor

A multigate spectral Doppler gap-filling processor for a portable B-mode/Doppler
scanner, on IHP SG13G2 at 117.5 MHz. When interleaved B-mode frames leave a gap
in the slow-time ensemble, each of the 128 range gates is fitted by an order-8
Burg lattice over its 32 newest samples, and the fitted predictor writes up to
32 samples into the gate's history ring. Once per display line the block
windows each gate's 64 samples, takes a 64-point FFT and sends the log power
of every bin downstream.

The block has two levels: the top `doppler_gapfill` (input FIFO, decoder,
history arbiter, FFT with two 64x64 buffers, log power, output) and four
copies of the hardened partition `gate_partition` (history writer, Burg
estimator on two complex 16x14 MAC lanes, forward extrapolator, sequencer,
four memories each), 18 SRAMs in all.

![routed top, run 18 of runs/index.rst](runs/top_route.png)

The routed top (run 18): the four partitions 2x2, the strip of top logic
between the rows, the stream in on the west edge and the spectrum out on the
east edge.

## Targets and results

The RTL is frozen at `1861a41`, and the outline with it (3289.92 x 2056.32 um,
6.765 mm2). Layout figures come from run 18 in `runs/index.rst`, `make
signoff` in a fresh clone of commit `f1c2035` (release 1.1); the row names the
run or the tool where it is another. In run 18 both levels have SIGNOFF PASS
from the sign-off command, the partition with 30 checks and the top with 31,
lock and levels included, and all 11 of the project's checks and all 3
hand-off checks pass (runs/10-timing-and-signoff.rst). The partition's GDS is
run 15's, byte for byte. One target is still missed: the partition's global
route leaves 3 tracks of overflow. It stands in `signoff/pending` with the
cell counts above the plan's estimates.

| target | limit | measured | source |
|---|---|---|---|
| refill of one gate (partition) | 900 cycles | 778 | bench `workload`, RTL (sign-off of run 18) |
| all 128 gates refilled | 29,375 cycles (0.25 ms) | 24,674 | bench `workload`, RTL (same run) |
| spectrum of one gate (top) | 256 cycles | 211 | bench `workload`, RTL (same run) |
| setup at 8.51 ns, slow corner, 5% OCV, 0.26 ns uncertainty | 0 | partition +0.410 ns (sign-off); top +0.819 ns (sign-off); flat +0.310 ns | run 18 |
| hold, slow and fast corners, 0.05 ns uncertainty | 0 | partition +0.059 ns (sign-off); top +0.041 ns (sign-off); flat +0.028 ns at fast | run 18 |
| skew within a domain, all sinks flat | 0.6 ns | `clk_core` 0.284 ns slow, 0.127 ns fast; `clk_bf` 0.062 ns | run 18, flat skew script |
| beamformer input delay, spectrum output delay | 5.6 ns, 3.4 ns | in the SDC, counted from the mean clock arrival | constraints/ |
| partition utilization | 56% | 53.3% routed (strip 55.1%) | run 18, routed floorplan check |
| channels between partitions | at most 40 um | 20.16 um | run 18 |
| outline | 1.6:1, never grown | 3289.92 x 2056.32 um, 1.59991; die_area goal met at both levels | run 18, sign-off goals |
| static IR drop | 3% per rail: 2% partition, 1% top | VDD 0.062% + 0.070%, VSS 0.060% + 0.060% | run 18, sign-off ir |
| power on the workload, typical corner | | 23.9 mW a partition, 119.7 mW in all | run 18, sign-off power |
| reserved Metal5 tracks, padding | none used, every listed cell padded | pass at both levels | run 18, routed-rules script |
| clock nets above the leaf level on Metal4 and Metal5 only | none below Metal4 | 0 wire pieces below Metal4 at both levels | run 18, routed-rules script |
| global route overflow | none | partition 3 tracks, top 0 (0 router violations) | run 18, flow log |
| antenna rules, diodes counted only on a gate's own net | no marker | 0 markers in the top's merged GDS | run 18's GDS, stricter antenna script |
| TopMetal2 spacing (TM2.bR) | 5 um | no line over 5 um wide | run 18, TopMetal2 script |
| hand-off views against the layout | | abstract, trial integration on all 1,224 reserved tracks, Liberty within 10.3 ps of flat timing | run 18, hand-off checks |
| partition cells | about 17,000 (estimate) | 26,280 at synthesis, 31,660 routed | run 18 |
| top cells | about 14,000 (estimate) | 23,332 at synthesis, 28,806 routed | run 18 |

The IR drop figures are static, with ideal supplies on each level's own supply
pins (TopMetal1 straps of the partition, TopMetal2 straps of the top), so the
scanner's bump plan is not in them. Their sum per rail is 0.132% for VDD and
0.120% for VSS, against 3%.

## What is closed and what is open

Closed:

- Specification, interface note, floorplan note, verification note, review
  table, integration notes and release notes (doc/).
- Full RTL of both levels at full size, all 18 SRAMs behind wrappers, two MAC
  lanes (runs/02-mac-lanes.rst gives why). RTL freeze at `1861a41`.
- Bit-accurate reference model with its numeric sweep, and the self-checking
  testbench: ten runs, all passing on the RTL; coverage and mutants above the
  bars at both levels, every survivor analysed (doc/verification.rst).
- Flow from RTL to GDS at both levels, with the manufacturability rules, scan
  swap and stitch, both clock trees, clock pins placed for Metal4 access,
  routing, fill and merged GDS.
- Sign-off of run 18 at both levels as above, and the project's own checks:
  routed rules at both levels (reserved tracks, padding, no clock wire below
  Metal4), flat timing, flat skew, routed floorplan, TopMetal2 spacing,
  four-state simulation and scan shift simulation. The stricter antenna check
  passed on run 18's top GDS.
- Hand-off views (`make handoff`) and their checks (`make check-handoff`).

Open (the first two with their figures in `signoff/pending`):

- Global route overflow against the adjusted capacity in the partition: 3
  tracks on 3 gcell edges in the MAC lanes and beside the history writer,
  each one track over with real tracks free, where the router stops
  (runs/09). The top has none. Trials of run 19 (cell spreading, routing
  order, strap width, pin spacing, placement and layer ranges) ended at 0 to
  20 tracks. The one that reached 0 left 4 tracks on two other placements,
  and none was kept.
- Cell counts well above the plan's estimates, within the ceilings.
- Not in `signoff/pending`, since no target names it: no constraint mode covers
  a scan capture cycle, and no capture pattern has been simulated.

## Release 1.1

Release 1.1 is commit `f1c2035`. The commits after it add the stricter
antenna check and change records and documents only. `make signoff` from a
clean checkout of it (run 18, 72 minutes) rebuilt both levels from the RTL
and gave:

- SIGNOFF PASS for `gate_partition` (30 checks) and for `doppler_gapfill`
  (31 checks), with the figures of the table above.
- The project's checks: 11 of 11 passed.
- The hand-off views and their checks: abstract, trial integration and
  Liberty against flat timing, 3 of 3 passed. `runs/handoff_manifest.txt` is
  the manifest of these views.

Release 1.0 (`0cf5910`, run 16) had nine clock wire pieces below Metal4 at
the top and one track of global route overflow there. The release notes are
doc/release.rst.

## Building and testing

The test command is:

    make ci

It runs the model sweep, the sign-off command's lock, design, bench, mutants
and coverage checks on both levels, the partition flow through placement, the
equivalence check of the placed partition netlist against the RTL, the early
sign-off of both levels, the placed-design check, and the stricter antenna
check failing its bad input, and closes with a line `N passed, M failed`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each,
then the project's own checks, the hand-off views and their checks. Other
targets: `make synth-partition`,
`place-partition`, `gds-partition`, `views-partition`, `synth-top`,
`place-top`, `gds-top`, `checks`, `clean`. `make check-handoff` judges the
hand-off views in `build/handoff/` as the scanner will use them, and `make
check-handoff-cases` shows each of those checks failing on a bad view
(verification note, Hand-off checks). Build products go to `build/`,
which should be a link to a folder under /var/cache.

`make handoff RUN=NAME` writes what scanner integration receives into
`build/handoff/`: the merged GDS, the LEF abstract with the reserved Metal5
tracks left open, Liberty views at the slow, typical and fast corners in both
modes, netlists, SPEF per corner from the top's sign-off extraction (so it
follows `make signoff`), the SDC of each mode, the scan chains, the partition's
own views and the rule scripts for the scanner's level. Its `MANIFEST.txt`
gives each file's size and MD5, the run and the commit, and says how each view
was made. `make handoff-test` runs the hand-off scripts' checks on inputs
spoiled by the cases in `tests/cases/handoff/`.

Tools the project needs: the IHP SG13G2 kit in `$PDK_ROOT`; the synthesis
tool, router, simulator and equivalence checker that
[tools/README.rst](tools/README.rst) names with their versions (`make tools`
prints every command that the flow and its checks call); OpenROAD for the
layout pictures; KLayout with its Python module; Verilator; and the machine's
`signoff` command, which is the project's sign-off.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, model sweep, top-level testbench, four-state bench |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage (common, partition, top) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, floorplan, verification, review, integration, release |
| runs/ | run table, records, layout pictures, the hand-off manifest |
| tests/cases/ | bad inputs that the project's checks must fail on |
| tools/ | everything that names a particular tool |
