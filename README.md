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

![routed top of release 2.0, run 26 of runs/index.rst](runs/diecost_top_route.png)

The routed top of release 2.0 (run 26): the four partitions 2x2, the strip of
top logic between the rows, the stream in on the west edge and the spectrum
out on the east edge.

## Targets and results

Two designs build from the same RTL, frozen at `1861a41`, each by name
(`VARIANT` in the Makefile):

- **Release 2.0**, the die-cost derivative and the default: partition
  1610.88 x 846.72 um with the memories in columns, die 3241.92 x 2026.08 um
  (6.568 mm2). It is commit `b9cac65`; its figures come from run 26 of
  `runs/index.rst`, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
  that commit (runs/15-diecost-signoff.rst). Run 28, a plain `make signoff`
  in a fresh clone of `8be683b`, rebuilt the same GDS byte for byte and gave
  the same figures, with every check passing in the run.
- **Release 1.1**, `make signoff VARIANT=release-1.1`: partition 1634.88 x
  861.84 um, die 3289.92 x 2056.32 um (6.765 mm2), commit `f1c2035`, run 18.
  Rebuilt by name in run 23 (commit `5cd4392`, both levels SIGNOFF PASS), to
  GDS in run 27 (commit `b9cac65`) and in run 29 (commit `8be683b`, both
  levels SIGNOFF PASS), each time with run 18's GDS checksums.

In run 26 both levels of release 2.0 have SIGNOFF PASS from the sign-off
command, 29 and 30 checks, lock and levels included (the
record check had nothing to judge, since the run wrote the figures), and all
12 of the project's checks pass. Of the 3 hand-off checks, the trial
integration failed in the run on its own wrapper, which had release 1.1's
1,224 feed-throughs for 1,206 tracks; with the wrapper fixed (`70da01f`) it
passed 6 of 6 on run 26's views, and the other two passed in the run. In
run 28 (commit `8be683b`, from a clean checkout, no flags) both levels gave
SIGNOFF PASS with 30 and 31 checks, the record check against run 26's
figures included, the project's checks passed 12 of 12 and the hand-off
checks 3 of 3.
One target is still missed at both releases: the partition's global route
leaves 3 tracks of overflow. It stands in `signoff/pending` with the cell
counts above the plan's estimates.

| target | limit | release 2.0 (run 26) | release 1.1 (run 18) |
|---|---|---|---|
| refill of one gate (partition) | 900 cycles | 778 (bench `workload`, RTL) | 778 |
| all 128 gates refilled | 29,375 cycles (0.25 ms) | 24,674 (bench `workload`) | 24,674 |
| spectrum of one gate (top) | 256 cycles | 211 (bench `workload`) | 211 |
| setup at 8.51 ns, slow corner, 5% OCV, 0.26 ns uncertainty | 0 | partition +0.075 ns, top +0.957 ns (sign-off); flat +0.293 ns | partition +0.410, top +0.819; flat +0.310 ns |
| hold, slow and fast corners, 0.05 ns uncertainty | 0 | partition +0.090 ns, top +0.076 ns (sign-off); flat +0.033 ns at fast | partition +0.059, top +0.041; flat +0.028 ns |
| skew within a domain, all sinks flat | 0.6 ns | `clk_core` 0.190 ns slow, 0.141 ns fast; `clk_bf` 0.077 ns | `clk_core` 0.284, 0.127; `clk_bf` 0.062 ns |
| partition utilization (routed floorplan check) | 56% | 56.7% (strip 55.5%) | 53.3% (strip 55.1%) |
| channels between partitions | at most 40 um | 20.16 um | 20.16 um |
| outline, 1.6:1, within the locked die_area bound | 6,765,129 um2 | 3241.92 x 2026.08 um, 1.60009, 6,568,389 um2 | 3289.92 x 2056.32 um, 1.59991, 6,765,128 um2 |
| static IR drop | 3% per rail: 2% partition, 1% top | VDD 0.067% + 0.058%, VSS 0.071% + 0.060% | VDD 0.062% + 0.070%, VSS 0.060% + 0.060% |
| power on the workload, typical corner | | 26.9 mW a partition, 131.5 mW in all | 23.9 mW, 119.7 mW |
| reserved Metal5 tracks, padding | none used, every listed cell padded | pass at both levels (1,206 tracks) | pass (1,224 tracks) |
| clock nets above the leaf level on Metal4 and Metal5 only | none below Metal4 | 0 wire pieces below Metal4 at both levels | 0 |
| global route overflow | none | partition 3 tracks, top 0 (0 router violations) | partition 3 tracks, top 0 |
| antenna rules, diodes counted only on a gate's own net | no marker | 0 markers in the top's merged GDS | 0 markers |
| TopMetal2 spacing (TM2.bR) | 5 um | no line over 5 um wide | same |
| hand-off views against the layout | | abstract, trial integration on all 1,206 reserved tracks (after the wrapper fix, on run 26's views), Liberty within 7.3 ps of flat timing | 1,224 tracks, within 10.3 ps |
| partition cells | about 17,000 (estimate) | 26,280 at synthesis, 31,460 routed | 26,280, 31,660 |
| top cells | about 14,000 (estimate) | 23,332 at synthesis, 28,431 routed | 23,332, 28,806 |
| wire length | | partition 2.114 m, top 1.955 m | 2.121 m, 1.964 m |

The IR drop figures are static, with ideal supplies on each level's own supply
pins (TopMetal1 straps of the partition, TopMetal2 straps of the top), so the
scanner's bump plan is not in them. The partition's power rose by 12%
against release 1.1, nearly all of it in the clock tree (8.7 mW
against 5.8 mW): on the columns floorplan the tree builder used 207
`sg13g2_buf_16` clock buffers where release 1.1 has 28 (run 22 has the same
tree). The requirements set no power limit.

## What is closed and what is open

Closed:

- Specification, interface note, floorplan note, verification note, review
  table, integration notes and release notes (doc/).
- Full RTL of both levels at full size, all 18 SRAMs behind wrappers, two MAC
  lanes (runs/02-mac-lanes.rst gives why). RTL freeze at `1861a41`; release
  2.0 changes no RTL.
- Bit-accurate reference model with its numeric sweep, and the self-checking
  testbench, locked as released: ten runs, all passing on the RTL; coverage
  and mutants above the bars at both levels, every survivor analysed
  (doc/verification.rst).
- Flow from RTL to GDS at both levels for both designs, with the
  manufacturability rules, scan swap and stitch, both clock trees, clock pins
  placed for Metal4 access, routing, fill and merged GDS.
- Release 2.0's outline from run 18's routed cell areas (floorplan note,
  Derivative outline; runs/11), and its floorplan from three attempts at the
  cause the congestion map showed (runs/12 to runs/14): the candidate with
  release 1.1's floorplan ended 25 tracks over, the memories in columns 10,
  and in columns with the spare width at the north-east edge 3.
- Sign-off of runs 26 and 28 at both levels as above, and the project's own checks:
  routed rules at both levels (reserved tracks, padding, no clock wire below
  Metal4), flat timing, flat skew, routed floorplan (partition at 55.5% or
  more), TopMetal2 spacing, four-state simulation, scan shift simulation and
  the stricter antenna check.
- Hand-off views (`make handoff`) and their checks (`make check-handoff`) for
  release 2.0 (run 28, `runs/handoff_manifest_diecost.txt`) and release 1.1
  (run 18, `runs/handoff_manifest.txt`).
- Release 1.1 rebuilt by name with run 18's GDS checksums (runs 23, 27 and
  29).

Open, for both releases (the first two with their figures in `signoff/pending`):

- Global route overflow against the adjusted capacity in the partition: 3
  tracks on 3 gcell edges, each one track over with real tracks free, where
  the router stops; 0 at the top. In release 2.0 all three lie among the
  estimator's sums and the extrapolator's registers east of the second MAC
  lane (runs 26 and 28, runs/15); in release 1.1
  in the MAC lanes and beside the history writer (runs/09). Trials of run 19
  on release 1.1 and further floorplan trials on release 2.0 ended at 0 to
  35 tracks, and none was kept.
- Cell counts well above the plan's estimates, within the ceilings.
- Not in `signoff/pending`, since no target names it: no constraint mode covers
  a scan capture cycle, and no capture pattern has been simulated.
- Release 2.0 only, written down as weaknesses: the partition's inputs keep
  +0.075 ns of setup at sign-off, against +0.410 ns in release 1.1, since
  their registers sit by the history writer about 1 mm from the pins; the
  partition's clock tree draws 8.7 mW against 5.8 mW, since the tree builder
  chose `sg13g2_buf_16` for half of its leaf buffers. In a trial (run 30)
  `sg13g2_buf_4` leaves drew 5.3 mW with 2 tracks of overflow, but left
  7 ps of setup at the partition, so release 2.0 keeps its tree.

## Releases

Release 2.0 is commit `b9cac65`. The commits after it fix the hand-off
trial integration's wrapper for the smaller die (`70da01f`, a check only),
add the figures that run 26 recorded (`runs/signoff.csv`) and change records
and documents only.
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of it (run 26)
rebuilt both levels from the RTL and gave:

- SIGNOFF PASS for `gate_partition-diecost` (29 checks) and for
  `doppler_gapfill-diecost` (30 checks), with the figures of the table
  above.
- The project's checks: 12 of 12 passed.
- The hand-off views and their checks: abstract with the 1,206 reserved
  tracks and Liberty against flat timing (largest difference 7.3 ps) passed
  in the run; the trial integration passed on the run's views once its
  wrapper took the variant's 1,206 tracks (`70da01f`).

A plain `make signoff` from a clean checkout of `8be683b` (run 28, 81
minutes) rebuilt both GDS files byte for byte and passed everything in the
run: SIGNOFF PASS with 30 and 31 checks (lock and record against run 26's
figures included), the project's checks 12 of 12 and the hand-off checks 3
of 3. Its hand-off manifest is `runs/handoff_manifest_diecost.txt`.

Release 1.1 is commit `f1c2035` (run 18, 72 minutes: SIGNOFF PASS with 30 and
31 checks, the project's checks 11 of 11, hand-off checks 3 of 3). It is
built by name with `make signoff VARIANT=release-1.1`: in run 23 (commit
`5cd4392`) it gave SIGNOFF PASS at both levels, 12 of 12 project checks (the
stricter antenna check run again on its own after a command meant for another
run stopped it) and 3 of 3 hand-off checks, with run 18's GDS checksums
(`985490c1` partition, `2f780f1e` top); in run 27 (commit `b9cac65`, to GDS
only) and run 29 (commit `8be683b`, in the same session as run 28) it gave
the same checksums again.
In run 29 its `make signoff` also passed everything in the run: SIGNOFF PASS
with 30 and 31 checks (lock and record against run 18's figures included),
12 of 12 project checks and 3 of 3 hand-off checks.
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
check failing its bad input, and closes with a line `N passed, M failed`.
It works on the default design, release 2.0. `.ci/run` installs what it needs
and calls it.

Every target builds the default design, release 2.0, in `build/diecost/`;
with `VARIANT=release-1.1` it builds release 1.1 in `build/` instead. `make
signoff` rebuilds both levels to GDS, runs the sign-off command on each
(named `gate_partition-diecost` and `doppler_gapfill-diecost` for release
2.0), then the project's own checks, the hand-off views and their checks.
Other targets: `make synth-partition`, `place-partition`, `gds-partition`,
`views-partition`, `synth-top`, `place-top`, `gds-top`, `checks`, `clean`.
`make check-handoff` judges the hand-off views in the build folder's
`handoff/` as the scanner will use them, and `make check-handoff-cases` shows
each of those checks failing on a bad view (verification note, Hand-off
checks). `build/` should be a link to a folder under /var/cache.

`make handoff RUN=NAME` writes what scanner integration receives into the
build folder's `handoff/`: the merged GDS, the LEF abstract with the reserved Metal5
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
