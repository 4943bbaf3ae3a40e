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

![routed top, run 12 of runs/index.rst](runs/top_route.png)

The routed top (run 12): the four partitions 2x2, the strip of top logic
between the rows, the stream in on the west edge and the spectrum out on the
east edge.

## Targets and results

The RTL is frozen at `1861a41`, and the outline with it (3289.92 x 2056.32 um,
6.765 mm2). Layout figures come from run 12 in `runs/index.rst`, built from
commit `972ffd0`; the row names the run or the tool where it is another.
Both levels have SIGNOFF PASS from the sign-off command on the GDS of run 12:
the partition with 29 checks and the top with 30, levels included. `make
signoff` in a fresh clone of `e39ef66` (run 13) rebuilt the same GDS at both
levels and gave SIGNOFF PASS at both again. The design
is still open on two items of the project's own checks, the clock wire pieces
below Metal4 (below), so it is not signed off as a whole. Every open item
stands in `signoff/pending` (runs/06-outline-and-trunks.rst).

| target | limit | measured | source |
|---|---|---|---|
| refill of one gate (partition) | 900 cycles | 778 | bench `workload`, RTL (top sign-off run of run 12) |
| all 128 gates refilled | 29,375 cycles (0.25 ms) | 24,674 | bench `workload`, RTL (same run) |
| spectrum of one gate (top) | 256 cycles | 211 | bench `workload`, RTL (same run) |
| setup at 8.51 ns, slow corner, 5% OCV, 0.26 ns uncertainty | 0 | partition +0.288 ns (sign-off); top +1.161 ns (sign-off); flat +0.117 ns | run 12 |
| hold, slow and fast corners, 0.05 ns uncertainty | 0 | partition +0.050 ns (sign-off); top +0.022 ns (sign-off); flat +0.012 ns at fast | run 12 |
| skew within a domain, all sinks flat | 0.6 ns | `clk_core` 0.266 ns slow, 0.140 ns fast; `clk_bf` 0.063 ns | run 12, flat skew script |
| beamformer input delay, spectrum output delay | 5.6 ns, 3.4 ns | in the SDC, counted from the mean clock arrival | constraints/ |
| partition utilization | 56% | 53.1% routed (strip 55.0%) | run 12, routed floorplan check |
| channels between partitions | at most 40 um | 20.16 um | run 12 |
| outline | 1.6:1, never grown | 3289.92 x 2056.32 um, 1.59991 | floorplan note |
| static IR drop | 3% per rail: 2% partition, 1% top | VDD 0.061% + 0.052%, VSS 0.058% + 0.057% | run 12, sign-off ir |
| reserved Metal5 tracks, padding | none used, every listed cell padded | pass at both levels | routed-rules script |
| clock trunks on Metal4 and Metal5 only | none below Metal4 | 5 partition and 22 top wire pieces below Metal4 | routed-rules script |
| TopMetal2 spacing (TM2.bR) | 5 um | no line over 5 um wide | TopMetal2 script |
| partition cells | about 17,000 (estimate) | 26,280 at synthesis, 31,354 routed | run 12 |
| top cells | about 14,000 (estimate) | 23,332 at synthesis, 28,895 routed | run 12 |

The IR drop figures are static, with ideal supplies on each level's own supply
pins (TopMetal1 straps of the partition, TopMetal2 straps of the top), so the
scanner's bump plan is not in them. Their sum per rail is 0.113% for VDD and
0.115% for VSS, against 3%.

## What is closed and what is open

Closed:

- Specification, interface note, floorplan note, verification note and review
  table (doc/).
- Full RTL of both levels at full size, all 18 SRAMs behind wrappers, two MAC
  lanes (runs/02-mac-lanes.rst gives why). RTL freeze at `1861a41`.
- Bit-accurate reference model with its numeric sweep, and the self-checking
  testbench: ten runs, all passing on the RTL; coverage and mutants above the
  bars at both levels (doc/verification.rst).
- Flow from RTL to GDS at both levels, with the manufacturability rules, scan
  swap and stitch, both clock trees, routing, fill and merged GDS. The outline
  was derived again from the routed runs and meets 56% within 3 points.
- Sign-off: SIGNOFF PASS at both levels on the GDS of run 12, the partition
  with 29 checks and the top with 30 (DRC and LVS clean, power 23.9 mW a
  partition and 119.9 mW in all, mutants and coverage above the bars).
- The project's own checks (`make checks`): flat timing, flat skew, routed
  floorplan, TopMetal2 spacing, four-state simulation and scan shift
  simulation pass; the routed-rules check passes on reserved tracks and
  padding.

Open (each with its figure in `signoff/pending`):

- Clock wire pieces below Metal4 on nets above the leaf level: 5 in the
  partition (pin access jogs of up to 1.9 um) and 22 at the top (Metal3
  detours of up to 6 um in the crowded strip). The router's layer range for
  single nets (tools/) took them from 83 and 133.
- Cell counts well above the plan's estimates, within the ceilings.
- Two attempts at the clock pieces are recorded in runs/06. Holding each
  upper clock net on Metal4 and Metal5 took them from 83 and 133 to 5 and 22.
  Routing the top's upper clock nets ahead of all others, in a trial build,
  left the same 22 pieces in the same places.

## Building and testing

The test command is:

    make ci

It runs the model sweep, the sign-off command's lock, design, bench, mutants
and coverage checks on both levels, the partition flow through placement, the
equivalence check of the placed partition netlist against the RTL, the early
sign-off of both levels, and the placed-design check, and closes with a line
`N passed, M failed`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
and then the project's own checks. Other targets: `make synth-partition`,
`place-partition`, `gds-partition`, `views-partition`, `synth-top`,
`place-top`, `gds-top`, `checks`, `clean`. `make check-handoff` judges the
hand-off views in `build/handoff/` as the scanner will use them, and `make
check-handoff-cases` shows each of those checks failing on a bad view
(verification note, Hand-off checks). Build products go to `build/`,
which should be a link to a folder under /var/cache.

`make handoff RUN=NAME` writes what scanner integration receives into
`build/handoff/`: the merged GDS, the LEF abstract with the reserved Metal5
tracks left open, Liberty views at the slow, typical and fast corners in both
modes, netlists, SPEF, the SDC of each mode, the scan chains, the partition's
own views and the rule scripts for the scanner's level. Its `MANIFEST.txt`
gives each file's size and MD5, the run and the commit, and says how each view
was made. `make handoff-test` runs the hand-off scripts' checks on inputs
spoiled by the cases in `tests/cases/handoff/`.

Tools the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD,
Verilator, Yosys, KLayout with its Python module, and the machine's `signoff`
command, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, model sweep, top-level testbench, four-state bench |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage (common, partition, top) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, floorplan, verification, review |
| runs/ | run table, records and layout pictures |
| tools/ | everything that names a particular tool |
