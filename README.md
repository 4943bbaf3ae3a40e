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

![routed top, run 10 of runs/index.rst](runs/top_route.png)

The routed top (run 10): the four partitions 2x2, the strip of top logic
between the rows, the stream in on the west edge and the spectrum out on the
east edge.

## Targets and results

Figures come from commit `7bd21c7` (run 10 in `runs/index.rst`) unless the
row names another run. The design is **not signed off**. The partition's full
sign-off run of that commit gave SIGNOFF PASS (29 checks). The top's full run
was stopped after an LVS failure that came from a fault of the GDS merge,
since fixed; LVS of the corrected GDS (run 11) passed 11 of 12 items, the
last one waiting for the partition's sign-off run on its rebuilt GDS. Every open item stands in
`signoff/pending` (runs/05-signoff-7bd21c7.rst).

| target | limit | measured | source |
|---|---|---|---|
| refill of one gate (partition) | 900 cycles | 779 | bench `workload`, RTL |
| all 128 gates refilled | 29,375 cycles (0.25 ms) | 24,676 | bench `workload`, RTL |
| spectrum of one gate (top) | 256 cycles | 211 | bench `workload`, RTL |
| setup at 8.51 ns, slow corner, 5% OCV, 0.26 ns uncertainty | 0 | partition +0.202 ns, top +0.650 ns (flow, extracted) | run 10 |
| hold, slow and fast corners, 0.05 ns uncertainty | 0 | partition +0.049 ns, top +0.073 ns at fast (flow, extracted) | run 10 |
| skew within `clk_core`, all sinks flat | 0.6 ns | 0.229 ns slow, 0.097 ns fast (top with the partitions' views) | run 10 |
| beamformer input delay, spectrum output delay | 5.6 ns, 3.4 ns | in the SDC, counted from the mean clock arrival | constraints/ |
| partition utilization | 56% | 45.9% | run 08 |
| channels between partitions | at most 40 um | 20.16 um | floorplan note |
| outline | 1.6:1 | 3459.84 x 2162.16 um, 1.600 | floorplan note |
| static IR drop | 2% partition, 1% top | partition 0.07% (VDD and VSS); top not run | run 08, sign-off |
| reserved Metal5 tracks, padding | none used, every listed cell padded | pass at both levels | routed-rules script |
| clock trunks on Metal4 and Metal5 only | none below Metal4 | 83 partition and 133 top wire pieces below Metal4 | routed-rules script |
| partition cells | about 17,000 (estimate) | 28,091 at synthesis, 31,524 placed | runs 01, 10 |
| top cells | about 14,000 (estimate) | 23,110 at synthesis, 28,487 placed | run 10 |

The sum of the IR drop shares is 3% per rail, 2% inside a partition and 1% at
the top.

## What is closed and what is open

Closed:

- Specification, interface note, floorplan note, verification note and review
  table (doc/).
- Full RTL of both levels at full size, all 18 SRAMs behind wrappers, two MAC
  lanes (runs/02-mac-lanes.rst gives why).
- Bit-accurate reference model with its numeric sweep, and the self-checking
  testbench: ten runs, all passing on the RTL; coverage 99.4% of lines and
  98.4% of branches in the partition, 97.7% and 94.8% at the top; mutants
  caught above the bars at both levels on the default draw.
- Flow from RTL to GDS at both levels, with the manufacturability rules, scan
  swap and stitch, both clock trees, routing, fill and merged GDS. A rebuild
  of both levels from placement to GDS took 4 min 39 s.
- The project's own checks: routed-database rules, flat skew, flat timing,
  TopMetal2 spacing, four-state simulation and scan shift simulation
  (`make checks`).

Open (each with its figure in `signoff/pending`):

- Clock wire pieces below Metal4 on nets above the leaf level, at both
  levels. The router's standard commands do not keep these nets off the
  lower layers.
- Partition utilization 45.9% against 56%, and the strip at 49%: the outline
  assumed more growth after placement than came, so it can shrink by about
  one 15.12 um step in the strip and in each partition.
- Cell counts well above the plan's estimates.
- The top's full sign-off run: rtl (the check cannot read the top's RTL),
  and drc, levels, power, ir and gatesim still to run on the corrected GDS,
  after the partition's run on its rebuilt GDS.

## Building and testing

The test command is:

    make ci

It runs the model sweep, the sign-off command's lock, design, bench and
mutants checks on both levels, the partition flow through placement, the
equivalence check of the placed partition netlist against the RTL, the early
sign-off of both levels, and the placed-design check, and closes with a line
`N passed, M failed`. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
and then the project's own checks. Other targets: `make synth-partition`,
`place-partition`, `gds-partition`, `views-partition`, `synth-top`,
`place-top`, `gds-top`, `checks`, `clean`. Build products go to `build/`,
which should be a link to a folder under /var/cache.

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
