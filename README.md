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

![partition placed, run 05 of runs/index.rst](runs/partition_place.png)

The picture is the partition at its first placement (run 05, 1510.08 x
952.56 um trial outline). The outline has since been derived from both levels
(doc/floorplan.rst).

## Targets and results

Figures come from commit `93da76b` and later as noted; each names its run in
`runs/index.rst`. Nothing has been routed yet, so no figure below is a
sign-off figure, and the design is **not signed off**.

| target | limit | measured | source |
|---|---|---|---|
| refill of one gate (partition) | 900 cycles | 779 | bench `workload`, RTL |
| all 128 gates refilled | 29,375 cycles (0.25 ms) | 24,676 | bench `workload`, RTL |
| spectrum of one gate (top) | 256 cycles | 211 | bench `workload`, RTL |
| core clock | 8.51 ns | partition placed WNS 0.00 ns (+0.11 worst path); top placed -0.43 ns on a trial outline | runs 05, 06 |
| setup uncertainty, hold uncertainty | 0.26 ns, 0.05 ns | in the SDC | constraints/ |
| beamformer input delay, spectrum output delay | 5.6 ns, 3.4 ns | in the SDC, counted from the mean clock arrival | constraints/ |
| skew within a domain | 0.6 ns | not measured (no clock tree yet) | |
| partition utilization | 56% | 53.4% at placement on the trial outline | run 05 |
| channels between partitions | at most 40 um | 20.16 um | floorplan note |
| outline | 1.6:1 | 3459.84 x 2162.16 um, 1.600 (derived, not yet placed) | floorplan note |
| static IR drop | 3% per rail (2% partition, 1% top) | not measured | |
| partition cells | about 17,000 (estimate) | 28,091 at synthesis | run 01, runs/02-mac-lanes.rst |
| top cells | about 14,000 (estimate) | 23,110 at synthesis | |

## What is closed and what is open

Closed:

- Specification, interface note, floorplan note and review table (doc/).
- Full RTL of both levels at full size, all 18 SRAMs behind wrappers.
- Bit-accurate reference model, its numeric sweep (22 passed, 0 failed) and
  the self-checking testbench (ten runs, all passing on the RTL, also under
  the sign-off command's bench check).
- Flow from RTL through placement at both levels, with the manufacturability
  rules, scan swap and stitch, and gates that stop on an unconstrained
  endpoint, an unmatched constraint, an illegal macro or an unconnected
  supply; the placed partition netlist is proved equal to the RTL.

Open:

- Clock trees, routing, GDS and the full sign-off run at both levels.
- The project's own scripts for flat timing, flat skew, routed-database rule
  checks, TopMetal2 spacing, scan shift and four-state simulation.
- Coverage, gate-level simulation and mutants beyond CI's run.
- Cell counts well above the plan's estimates (runs/02-mac-lanes.rst).

## Building and testing

The test command is:

    make ci

It runs the model sweep, the sign-off command's lock, design, bench and
mutants checks on both levels, the partition flow through placement, the
equivalence check of the placed partition netlist against the RTL, the early
sign-off of both levels, and the placed-design check, and closes with a line
`N passed, M failed`. `.ci/run` installs what it needs and calls it.

Other targets: `make synth-partition`, `make place-partition`,
`make views-partition`, `make synth-top`, `make place-top`, `make clean`.
Build products go to `build/`, which should be a link to a folder under
/var/cache.

Tools the project needs: the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD,
Verilator, Yosys, KLayout, and the machine's `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, model sweep, top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage (common, partition, top) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, floorplan, verification, review |
| runs/ | run table and records |
| tools/ | everything that names a particular tool |
