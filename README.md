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
four memories each), 18 SRAMs in all. From release 2.3 a register,
`WALL_BINS`, blanks the bins next to DC that the wall filter leaves cluttered.
From release 2.4 `s_axis_tready` falls at once with either reset, so no beat
is taken while the logic behind the port is in reset.

![routed top of release 2.4 with the second ECO's cells, run 50 of runs/index.rst](runs/readyclear_top_eco.png)

The routed top of release 2.4 (run 50): the four partitions 2x2 (blue), the
strip of top logic between the rows, the stream in on the west edge and the
spectrum out on the east edge. Release 2.4 is release 2.3's routed top with
the ready register's clear rewired by a second ECO: its 2 new cells are
marked red and the 4 nets that it routed orange. Release 2.3's own ECO
picture is `runs/wallblank_top_eco.png` (218 cells, 307 nets).

## Targets and results

Four designs build from the same RTL, frozen at `1861a41`, a fifth from
that RTL with a patch and a sixth with one more, each by name (`VARIANT` in
the Makefile):

- **Release 2.4**, the default (`VARIANT=readyclear`, built in
  `build/readyclear/`): release 2.3 rebuilt with its own settings, and the
  register behind `s_axis_tready` cleared by either synchronized reset,
  added to release 2.3's routed top by a second ECO (specification, Resets).
  The RTL change is one more patch in `eco/` (`eco/ready_clear.patch`); the
  ECO stage (`flow/eco/eco2.mk`) is release 2.3's, run on release 2.3's
  routed database, and rewires the register's clear to one AND gate of the
  two synchronized resets (`flow/eco/ready_clear.cone`). The partition is
  release 2.2's byte for byte. Its figures come from run 50 of
  `runs/index.rst`, `make signoff SIGNOFF_FLAGS=--record RUN=50` in a clean
  clone of `eb7949d` (runs/20-ready-clear.rst).
- **Release 2.3**, `make signoff VARIANT=wallblank` (built in
  `build/wallblank/`): release 2.2 rebuilt with its own settings, and the
  register `WALL_BINS` with its bin blanking added to its routed top by an
  ECO (architecture plan, Functional ECO after release 2.2). The RTL, model
  and testbench changes are patches in `eco/`, applied to a copy; the ECO
  stage (`flow/eco/`) copies the changed registers' fan-in cones from the
  patched netlist into the routed database, places them on free sites with
  every released cell locked, stitches and clocks the new flops, and routes
  only the changed nets with every other net held. The partition is release
  2.2's byte for byte. Its figures come from run 46 of `runs/index.rst`,
  `make signoff SIGNOFF_FLAGS=--record RUN=46` in a clean clone
  (runs/19-wall-blank-eco.rst).
- **Release 2.2**, `make signoff VARIANT=compact` (built in
  `build/compact/`): release 2.1's RTL, clock tree plan, input registers and
  reset budget on a smaller outline taken again from release 2.1's routed
  cell areas: partition 1586.88 x 831.60 um, die 3193.92 x 1995.84 um
  (6.375 mm2, 3.0% less), the partition's Metal5 straps at twice the pitch,
  its setup repaired with 0.3 ns in hand after the tree, and the top's hold
  with 0.15 ns (floorplan note, Area recovery). Its sign-off times the slow
  and fast corners with the kit's own Liberty, which the flow and the flat
  checks read (runs/18, the flat setup trace). Its figures come from run 41
  of `runs/index.rst`, `make signoff VARIANT=compact SIGNOFF_FLAGS=--record
  RUN=41` in a clean clone of `6a5f8a3` (runs/18-area-recovery.rst).
- **Release 2.1**, `make signoff VARIANT=lowpower`: release 2.0's outline
  and memory columns with a planned clock tree (`sg13g2_buf_2` leaves in the
  partition, `sg13g2_buf_4` at the top), each input's first register placed
  by its pin, and a port budget of its own for the partition's reset
  (floorplan note, Clock tree plan); commit `282dd6a`, figures from run 33
  (runs/17-power-recovery.rst).
- **Release 2.0**, `make signoff VARIANT=diecost`: partition 1610.88 x
  846.72 um with the memories in columns, die 3241.92 x 2026.08 um
  (6.568 mm2), commit `b9cac65`, figures from run 26 (runs/15); run 28
  rebuilt it byte for byte from a clean checkout of `8be683b`.
- **Release 1.1**, `make signoff VARIANT=release-1.1`: partition 1634.88 x
  861.84 um, die 3289.92 x 2056.32 um (6.765 mm2), commit `f1c2035`, run 18.

In run 50 both levels of release 2.4 have SIGNOFF PASS from the sign-off
command: `gate_partition-readyclear` with 29 checks (release 2.2's partition,
GDS `4bf0b310`, its bench run inside release 2.4's top RTL) and
`doppler_gapfill-readyclear` with 31, lock, levels, equivalence of the ECO's
netlist with the patched RTL's netlist, the frozen table against release
2.3's routed top and the goals included (2 cells added, 0 removed, 0 moved, 4
nets routed again, the top's setup +0.1110 ns and hold +0.0528 ns against at
least +0.109 and +0.042, 110.66 mW against at most 112). The
project's checks passed 13 of 13, the new check of resets of one domain
included, and the hand-off checks 3 of 3 (abstract with the 1,188 reserved
tracks, trial integration under the clock rule, Liberty within 18.7 ps of
flat timing); each of the 7 hand-off cases then failed its check as it
should. Release
2.4's top GDS is `c57fbc99`.

In run 46 both levels of release 2.3 have SIGNOFF PASS from the sign-off
command: `gate_partition-wallblank` with 29 checks (the partition is release
2.2's, GDS `4bf0b310`) and `doppler_gapfill-wallblank` with 31, lock, levels,
equivalence of the ECO's netlist with the patched RTL's netlist, the frozen table and
the goals included (218 cells added, 0 moved, the top's setup +0.1115 ns and
hold +0.0529 ns against at least +0.109 and +0.042, 110.66 mW against at
most 112, the die below release 2.1's). The project's checks passed 12 of 12,
and the hand-off checks 3 of 3 (abstract with the 1,188 reserved tracks,
trial integration, Liberty within 18.6 ps of flat timing). Release 2.3's top
GDS is `baf25214`; a plain `make signoff` from a clean checkout (run 47)
gave the same three GDS files and passed the same again.

In run 41 both levels of release 2.2 have SIGNOFF PASS from the sign-off
command, 29 and 30 checks, lock, levels and goals included (the block's die
area below release 2.1's and its 112 mW power goal among them; the record
check had nothing to judge, since the run wrote the figures). The project's checks passed 12 of 12, the
routed floorplan check with the partition at 58.9% and the strip at 57.2%
among them, and the hand-off checks 3 of 3.

Releases 2.1, 2.0 and 1.1 were rebuilt to GDS by name in the same session
(run 40, at `3573709`, and found up to date at `6a5f8a3`, the last flow
change), with their checksums: `c0d69f54` and `2855f200` (2.1, run 33),
`5d034bac` and `32cbc413` (2.0, run 26), `985490c1` and `2f780f1e` (1.1,
run 18).

Sign-off reads the cells from the flow platform's copy of the kit's Liberty
(revision 0.1.3) unless its configuration names another, while the flow, the
timing views and the flat checks read the kit's own (0.1.4). Releases 2.4,
2.3 and 2.2 are signed off on the kit's Liberty at slow and fast and on
sign-off's own at the typical corner, where power is read. The figures of
releases 2.1, 2.0 and 1.1 below are on revision 0.1.3. On the kit's Liberty
release 2.1's partition reads +0.172 ns of setup at slow (run 36), under its
+0.2 ns target, a listed miss. Releases 2.0 and 1.1 were timed again on the
kit's Liberty at slow and fast (run 43, `make timing-kitlib`, timing only),
and every timing check passes: release 2.0 reads +0.025 ns of setup in the
partition (at an input, inside its port budget) and +0.651 ns at the top,
+0.067 ns of hold at both, release 1.1 +0.310 and +0.561 ns of setup, +0.037
and +0.030 ns of hold.

| target | limit | release 2.4 (run 50) | release 2.3 (run 46) | release 2.2 (run 41) | release 2.1 (run 33) | release 2.0 (run 26) | release 1.1 (run 18) |
|---|---|---|---|---|---|---|---|
| refill of one gate (partition) | 900 cycles | 778 (bench `workload`) | 778 (bench `workload`) | 778 (bench `workload`) | 778 (bench `workload`) | 778 | 778 |
| all 128 gates refilled | 29,375 cycles (0.25 ms) | 24,674 (bench `workload`) | 24,674 (bench `workload`) | 24,674 (bench `workload`) | 24,674 (bench `workload`) | 24,674 | 24,674 |
| spectrum of one gate (top) | 256 cycles | 211 (bench `workload`) | 211 (bench `workload`) | 211 (bench `workload`) | 211 (bench `workload`) | 211 | 211 |
| power on the workload, typical corner | 118 mW for release 2.1, 112 mW for releases 2.2 to 2.4 (goals) | 110.7 mW: 21.7 mW a partition (clock 3.8), top's own 24.0 (goal 112 mW) | 110.7 mW: 21.7 mW a partition (clock 3.8), top's own 24.0 (goal 112 mW) | 110.5 mW: 21.7 mW a partition (clock 3.8), top's own 23.9 (goal 112 mW) | 110.7 mW: 21.7 mW a partition (clock 3.8), top's own 23.9 | 131.5 mW: 26.9 a partition (clock 8.7), top's own 24.1 | 119.7 mW: 23.9 a partition (clock 5.8) |
| setup at 8.51 ns, slow corner, 5% OCV, 0.26 ns uncertainty | 0; partition +0.2 ns for releases 2.1 to 2.4; top +0.109 ns for releases 2.3 and 2.4 | partition +0.322 ns, top +0.1110 ns (sign-off, kit's Liberty; goal +0.109); flat +0.110 ns | partition +0.322 ns, top +0.1115 ns (sign-off, kit's Liberty; goal +0.109); flat +0.111 ns | partition +0.322 ns, top +0.119 ns (sign-off, kit's Liberty); flat +0.118 ns; partition alone and flat +0.321 ns at `g_lane[1].u_lane/y_reg[31]` | partition +0.351 ns, top +0.484 ns (sign-off); flat +0.172 ns | partition +0.075, top +0.957; flat +0.293 ns | partition +0.410, top +0.819; flat +0.310 ns |
| partition reset recovery, slow | +0.2 ns for releases 2.1 and 2.2 | +0.772 ns (release 2.2's partition) | +0.772 ns (release 2.2's partition) | +0.772 ns (sign-off) | +0.639 ns (sign-off) | +0.280 ns | |
| hold, slow and fast corners, 0.05 ns uncertainty | 0; top +0.042 ns for releases 2.3 and 2.4 | partition +0.037 ns, top +0.0528 ns (sign-off; goal +0.042); flat +0.037 ns at fast | partition +0.037 ns, top +0.0529 ns (sign-off; goal +0.042); flat +0.037 ns at fast | partition +0.037 ns, top +0.052 ns (sign-off); flat +0.037 ns at fast | partition +0.066 ns, top +0.049 ns (sign-off); flat +0.038 ns at fast | partition +0.090, top +0.076; flat +0.033 ns | partition +0.059, top +0.041; flat +0.028 ns |
| skew within a domain, all sinks flat | 0.6 ns | `clk_core` 0.193 ns slow, 0.096 ns fast; `clk_bf` 0.073 ns | `clk_core` 0.193 ns slow, 0.096 ns fast; `clk_bf` 0.073 ns | `clk_core` 0.193 ns slow, 0.096 ns fast; `clk_bf` 0.073 ns | `clk_core` 0.231 ns slow, 0.111 ns fast; `clk_bf` 0.071 ns | `clk_core` 0.190 ns slow, 0.141 ns fast; `clk_bf` 0.077 ns | `clk_core` 0.284, 0.127; `clk_bf` 0.062 ns |
| clock slew at the memory clock pins, slow | 0.19 ns | 0.064 ns in the partition and at the top (flat skew check) | 0.064 ns in the partition and at the top (flat skew check) | 0.064 ns in the partition and at the top (flat skew check) | 0.063 ns in the partition, 0.064 ns at the top (flat skew check) | 0.094 ns (partition, flow's timer) | |
| partition utilization (routed floorplan check) | 56%; 56 to 59% for release 2.2, strip 53 to 59% | 58.9% (strip 57.6%) | 58.9% (strip 57.6%) | 58.9% (strip 57.2%) | 55.4% (strip 55.7%), listed miss | 56.7% (strip 55.5%) | 53.3% (strip 55.1%) |
| channels between partitions | at most 40 um | 20.16 um | 20.16 um | 20.16 um | 20.16 um | 20.16 um | 20.16 um |
| outline, 1.6:1, within the locked die_area bound | 6,765,129 um2 | release 2.2's: 3193.92 x 1995.84 um, 6,374,553 um2 | release 2.2's: 3193.92 x 1995.84 um, 6,374,553 um2 | 3193.92 x 1995.84 um, 1.60029, 6,374,553 um2 (goal: below 6,568,389) | 3241.92 x 2026.08 um, 1.60009, 6,568,389 um2 | same | 3289.92 x 2056.32 um, 1.59991, 6,765,128 um2 |
| static IR drop | 3% per rail: 2% partition, 1% top | VDD 0.071% + 0.049%, VSS 0.067% + 0.051% | VDD 0.071% + 0.049%, VSS 0.067% + 0.051% | VDD 0.071% + 0.048%, VSS 0.067% + 0.051% | VDD 0.056% + 0.062%, VSS 0.052% + 0.055% | VDD 0.067% + 0.058%, VSS 0.071% + 0.060% | VDD 0.062% + 0.070%, VSS 0.060% + 0.060% |
| reserved Metal5 tracks, padding | none used, every listed cell padded | pass at both levels (1,188 tracks, all four copies on the top's) | pass at both levels (1,188 tracks, all four copies on the top's) | pass at both levels (1,188 tracks, all four copies on the top's) | pass at both levels (1,206 tracks, all four copies on the top's) | pass at both levels (1,206 tracks) | pass (1,224 tracks) |
| clock nets above the leaf level on Metal4 and Metal5 only | none below Metal4 | 0 wire pieces below Metal4 at both levels; in the trial integration the nets into `clk_core` and `clk_bf` held on Metal4 and Metal5 by the hand-off's rule script | 0 wire pieces below Metal4 at both levels | 0 wire pieces below Metal4 at both levels | 0 wire pieces below Metal4 at both levels | 0 | 0 |
| global route overflow | none; for releases 2.1 and 2.2 no worse than 3 tracks | partition 2 tracks (release 2.2's); top 0 in release 2.2's route and 0 in the ECOs' routes of their 307 and 4 changed nets (0 router violations) | partition 2 tracks (release 2.2's); top 0 in release 2.2's route and 0 in the ECO's route of its 307 changed nets (0 router violations) | partition 2 tracks, top 0 (0 router violations) | partition 2 tracks, top 0 (0 router violations) | partition 3 tracks, top 0 | partition 3, top 0 |
| antenna rules, diodes counted only on a gate's own net | no marker | 0 markers in the top's merged GDS | 0 markers in the top's merged GDS | 0 markers in the top's merged GDS | 0 markers in the top's merged GDS | 0 markers in the top's merged GDS | 0 markers |
| TopMetal2 spacing (TM2.bR) | 5 um | no line over 5 um wide (2 of 2 checks) | no line over 5 um wide (2 of 2 checks) | no line over 5 um wide (2 of 2 checks) | no line over 5 um wide (2 of 2 checks) | no line over 5 um wide | same |
| hand-off views against the layout | | abstract, trial integration on all 1,188 reserved tracks with the nets into the clock pins on Metal4 and Metal5, Liberty within 18.7 ps of flat timing | abstract, trial integration on all 1,188 reserved tracks, Liberty within 18.6 ps of flat timing | abstract, trial integration on all 1,188 reserved tracks, Liberty within 18.7 ps of flat timing | abstract, trial integration on all 1,206 reserved tracks, Liberty within 9.4 ps of flat timing | 1,206 tracks, Liberty within 7.3 ps of flat timing | 1,224 tracks, within 10.3 ps |
| partition cells | about 17,000 (estimate) | release 2.2's: 26,280 at synthesis, 31,878 routed, 463,383 um2 | release 2.2's: 26,280 at synthesis, 31,878 routed, 463,383 um2 | 26,280 at synthesis (the same netlist as release 2.1), 31,878 routed, 463,383 um2 | 26,280 at synthesis, 31,683 routed, 460,010 um2 | 26,280, 31,460, 470,699 um2 | 26,280, 31,660 |
| top cells | about 14,000 (estimate) | 23,052 at synthesis of the patched RTL, 29,854 routed (2 added by the second ECO), 515,213 um2 | 23,414 at synthesis of the patched RTL, 29,852 routed (218 added by the ECO, 1 removed), 515,190 um2 | 23,332 at synthesis (the same netlist), 29,635 routed, 512,252 um2 | 23,332 at synthesis, 28,777 routed, 506,858 um2 | 23,332, 28,431, 505,064 um2 | 23,332, 28,806 |
| wire length | | partition 2.062 m, top 2.003 m | partition 2.062 m, top 2.003 m | partition 2.062 m, top 1.966 m | partition 2.113 m, top 1.960 m | 2.114 m, 1.955 m | 2.121 m, 1.964 m |
| ECO cells added, cells moved (frozen check) | at most 300, 0 (release 2.3); at most 10, 0 (release 2.4) | 2 added (the AND gate of the clear and a repair buffer), 0 removed, 0 resized, 0 moved, 4 nets routed again | 218 added (138 copied gates, 16 registers, 2 leaf buffers, 2 fanout buffers, 60 repair buffers), 1 removed, 0 resized, 0 moved, 308 nets routed again | | | | |
| top setup and hold against release 2.2 | within 10 ps (releases 2.3 and 2.4) | setup 7.7 ps under release 2.2's (+0.1110 against +0.1187 ns), hold 1.1 ps over (+0.0528 against +0.0517 ns) | setup 7.2 ps under release 2.2's (+0.1115 against +0.1187 ns), hold 1.2 ps over (+0.0529 against +0.0517 ns) | | | | |

The IR drop figures are static, with ideal supplies on each level's own supply
pins (TopMetal1 straps of the partition, TopMetal2 straps of the top), so the
scanner's bump plan is not in them. Power is the sign-off power check's on
the testbench's `workload` run, from the gap start to the end of the display
line, at the typical corner, the same test, window and corner for every
release; runs/16 and runs/17 break it down by group and by unit.

## What is closed and what is open

Closed:

- Release 2.4's mend of the core reset at `s_axis`: on the testbench as
  locked, which wants `s_axis_tready` low at every `clk_bf` edge while
  `rst_core_n` is low and every beat taken after a reset kept, release 2.3's
  RTL fails `+test=resets +domain=core` (90 errors) and `+test=wall_bins` (6);
  with the ready register cleared by either synchronized reset
  (`eco/ready_clear.patch`) all 15 runs pass, and gatesim (22 of 22),
  mutants (93.3% and 95%), coverage (97.7% of lines) and the crossing of the
  clear pass in sign-off. The minimum core reset stays 3 `clk_core` cycles
  (specification, Resets). The second ECO on release 2.3's routed top adds 2
  cells, moves none and routes 4 nets again; sign-off of both levels (run 50).
  The mutant with `rst_bf_n` stuck at 0 in the FIFO's reset, which the
  bench's reset runs no longer tell from the design, is killed by the new
  `check-reset-domains` (verification note, Project checks).
- The hand-off's clock rule: `rules/clock_layers.tcl` selects the clock nets
  above the leaf level, the nets into the block's clock pins included, holds
  each one on Metal4 and Metal5 through a per-net layer hook
  (`rules/net_layers.tcl`) and checks the routed wires; the trial integration
  applies it with the block's timing view and fails on a clock wire off
  Metal4 and Metal5, as the case `trial_clock_unheld` shows without the hook.
- Release 2.3's functional ECO: `WALL_BINS` and the bin blanking as patches
  of the RTL, model and testbench in `eco/` (the new `wall_bins` test; every
  mutant that sign-off drew in the new logic killed, and 77 of 78 made for
  it, the survivor a reset that no output can show; coverage at 97.7% of
  lines); the trial cone extraction before placement (138 gates and
  16 registers, where a mask on the output register would copy 260 gates);
  the ECO stage on release 2.2's routed top with every released cell locked
  and every released net held (218 cells added, 1 removed, 0 moved, 308 nets
  routed again), the clock arrival and worst paths before and after, and
  the clock nets and near-critical nets kept away from the new wires after
  they were seen to move FFT buffer 0's clock by 53 ps and the top's setup
  by 52 ps (runs 44 and 45); sign-off of both levels with the frozen table
  and the goals (run 46), repeated by a plain `make signoff` from a clean
  checkout (run 47).
- Specification, interface note, floorplan note, verification note, review
  table, integration notes and release notes (doc/).
- Full RTL of both levels at full size, all 18 SRAMs behind wrappers, two MAC
  lanes (runs/02-mac-lanes.rst gives why). RTL freeze at `1861a41`; releases
  2.0, 2.1 and 2.2 change no RTL, and release 2.3 changes it by an ECO patch.
- Bit-accurate reference model with its numeric sweep, and the self-checking
  testbench, locked as released: ten runs, all passing on the RTL; coverage
  and mutants above the bars at both levels, every survivor analysed
  (doc/verification.rst).
- Flow from RTL to GDS at both levels for all five designs, with the
  manufacturability rules, scan swap and stitch, both clock trees, clock pins
  placed for Metal4 access, routing, fill and merged GDS.
- Release 2.2's area recovery: release 2.1's flat setup traced term by
  term to the library revision that sign-off reads (run 36, runs/18), the
  outline taken again from release 2.1's routed cell areas (floorplan note,
  Area recovery), the placed floorplan ceiling derived from measured growth,
  candidate A judged at global route in three attempts (run 37), and the
  sign-off of both levels with the die-area and power goals (run 41). The
  die is 3.0% smaller, the partition routes at 58.9% and the strip at
  57.2%, the block draws 110.5 mW, and the partition keeps +0.322 ns of
  setup on the kit's Liberty.
- Release 2.1's power recovery: release 2.0's power by group and by unit
  (run 31, runs/16), the partition's tree planned and its leaf buffer chosen
  by power within both clock slew bounds from four candidates, the top's
  tree balanced again to the partitions' new latency, the input registers
  at their pins and the reset on its own budget (runs 32 and 33, runs/17).
  The block draws 110.7 mW against 131.5 mW (16% less), inside the 118 mW
  goal that release 2.1's sign-off judges.
- Release 2.0's outline from run 18's routed cell areas (floorplan note,
  Derivative outline; runs/11), and its floorplan from three attempts at the
  cause the congestion map showed (runs/12 to runs/14).
- Sign-off of run 46 (release 2.3), run 41 (release 2.2), run 33 (release 2.1), runs 26 and 28 (release 2.0) and run 18
  (release 1.1) at both levels, and the project's own checks: routed rules at
  both levels (reserved tracks, padding, no clock wire below Metal4), flat
  timing, flat skew with the memory clock slew, routed floorplan, TopMetal2
  spacing, four-state simulation, scan shift simulation and the stricter
  antenna check.
- Hand-off views (`make handoff`) and their checks (`make check-handoff`) for
  release 2.3 (run 46, `runs/handoff_manifest_wallblank.txt`), release 2.2 (run 41, `runs/handoff_manifest_compact.txt`), release 2.1
  (run 33, `runs/handoff_manifest_lowpower.txt`), release 2.0
  (run 28, `runs/handoff_manifest_diecost.txt`) and release 1.1 (run 18,
  `runs/handoff_manifest.txt`).
- Releases 2.1, 2.0 and 1.1 rebuilt by name with their GDS checksums after
  every flow change (runs 23, 27, 29, 34, 40 and 43), and releases 2.0 and
  1.1 timed again on the kit's Liberty (run 43).

Open (the first four with their figures in `signoff/pending`):

- Release 2.1's partition setup on the kit's Liberty is +0.172 ns at slow,
  alone and flat, and +0.173 ns in sign-off given that Liberty (run 36),
  under release 2.1's +0.2 ns target. Sign-off reads an earlier revision of
  the cell library unless its configuration names the kit's, and release
  2.1's own sign-off read +0.351 ns with it. Release 2.2 names the kit's
  Liberty at the slow and fast corners.
- Release 2.1's partition routes at 55.4% against the specification's 56%,
  which its routed floorplan check holds, so that check fails in its `make
  signoff` as a listed miss. The tree chosen by power takes 5,260 um2 of
  buffers against release 2.0's 15,484 um2; release 2.2's smaller outline
  takes the partition to 58.9%.
- Global route overflow against the adjusted capacity in the partition,
  each edge one track over with real tracks free, where the router stops; 0
  at the top: 2 tracks in release 2.2, one on the history writer at the west
  edge and one in the estimator; 2 tracks in release 2.1, on neighbouring
  edges in the estimator east of the second MAC lane; 3 in release 2.0 in
  the same area (runs 26 and 28, runs/15); 3 in release 1.1 in the MAC lanes
  and beside the history writer (runs/09). Trials of run 19 on release 1.1
  and further floorplan trials on release 2.0 ended at 0 to 35 tracks, and
  none was kept.
- Cell counts well above the plan's estimates, within the ceilings.
- Not in `signoff/pending`, since no target names it: no constraint mode covers
  a scan capture cycle, and no capture pattern has been simulated.
- Not in `signoff/pending`, since no target names it: OpenROAD's own
  commands give a layer range only to all clock or all signal nets, so an
  integrator whose router has no per-net layer command cannot apply the
  hand-off's clock rule by script. The rule script then names the nets that
  must be routed on Metal4 and Metal5 by other means, and its routed check
  still judges them (integration notes, Hand-off views).
- Releases 2.3, 2.2, 2.1, 2.0 and 1.1 keep the fault that release 2.4 mends,
  so on the testbench as now locked their `make signoff` by name fails the
  bench, mutants, coverage and gatesim checks at both levels (the partition's
  bench runs inside the top RTL). Their recorded runs stand as they were.
- Written down as weaknesses of release 2.4: its top keeps +0.1110 ns of
  setup at slow, 2.0 ps above its +0.109 ns goal and 0.5 ps under release
  2.3's, on the same FFT butterfly path. The ready register's clear crosses
  from `clk_core` and is listed to sign-off's crossing check with its reason,
  which that check does not verify; the bench's core resets at the minimum
  length test it, and the margin behind it is 34 ns against about 25 ns
  (specification, Resets). The ECO stage's own timing still does not see the
  coupling that sign-off reads.
- Written down as weaknesses of release 2.3: its top keeps +0.1115 ns of
  setup at slow on the FFT butterfly path, 7.2 ps under release 2.2's and
  2.5 ps inside the 10 ps window, from a launch clock 5.8 ps later and wires
  of the ECO near the path's gates. The ECO's two new leaf buffers hang on
  nets above the leaves that are routed again, which moved the log-power
  registers under one of them by up to 22.6 ps. The copied gates come with
  synthesis's sizes and are sized again for their routed wires. The ECO
  stage's own timing does not see the coupling that sign-off reads, so the
  ECO is judged by sign-off's timing. Release 2.0's partition reads +0.025
  ns of setup on the kit's Liberty, at an input inside its port budget.
- Written down as weaknesses of release 2.2: its top keeps +0.119 ns of setup at
  slow in the FFT butterfly (release 2.1's sign-off: +0.484 ns on the
  earlier library) and +0.052 ns of hold at fast into FFT buffer 0; its
  partition keeps +0.037 ns of hold at fast into history memory 0 (release
  2.1: +0.066 ns) and its routed utilization of 58.9% lies 0.1 points under
  the routed ceiling; its partition's IR drop rose from 0.056% to 0.071% of
  VDD with the sparser Metal5 straps (2% allowed). On the kit's typical
  Liberty, not the one sign-off reads there, release 2.1 draws 112.0 mW
  (run 36) and release 2.2 111.8 mW (runs/18). Release 2.1's register clock
  slew is 97.8 ps at the typical corner against release 2.0's 60.4 ps,
  within the sign-off's 150 ps, since its leaves are `buf_2`. Release 2.0's
  partition inputs keep +0.075 ns of setup and its tree draws 8.7 mW, which
  release 2.1 recovers.

## Releases

Release 2.4 is commit `eb7949d`, the default. Its figures come from run 50:
`make signoff SIGNOFF_FLAGS=--record RUN=50` in a clean clone of it, which
rebuilt release 2.2's databases in `build/readyclear/` byte for byte
(`4bf0b310`, `232c2904`) and release 2.3's ECO, ran the second ECO (top GDS
`c57fbc99`) and gave:

- SIGNOFF PASS for `gate_partition-readyclear` (29 checks) and for
  `doppler_gapfill-readyclear` (31 checks), frozen against release 2.3's
  routed top (2 cells added, 0 removed, 0 resized, 0 moved, 4 nets routed
  again) and goals (8 of 8) included.
- The project's checks: 13 of 13.
- The hand-off views and their checks: 3 of 3 (abstract with the 1,188
  reserved tracks, trial integration under the clock rule, Liberty within
  18.7 ps of flat timing). After the run, `make check-handoff-cases` passed 7
  of 7 on its views and `make handoff-test` 6 of 6. Its hand-off manifest is
  `runs/handoff_manifest_readyclear.txt`.

The commits after `eb7949d` change records and documents only. A plain `make
signoff` from a clean checkout of `4c3175c`, where release 2.4 is the default
(run 51, 47 minutes), rebuilt all three GDS files byte for byte (`4bf0b310`,
`232c2904`, `c57fbc99`) and gave SIGNOFF PASS with 30 and 32 checks (the
record check against run 50's figures included), the project's checks 13 of
13 and the hand-off checks 3 of 3.

Release 2.3 is commit `67691db`, the default from the commit after its run
until release 2.4 passed. Its figures come from run 46:
`make signoff SIGNOFF_FLAGS=--record RUN=46` in a clean clone of `4a7370c`,
pulled to `67691db` after the clone's first sign-off had run without the
levels' variables (runs/19-wall-blank-eco.rst); every flow and ECO stage was
found up to date. It rebuilt release 2.2's databases in `build/wallblank/`
byte for byte (`4bf0b310`, `232c2904`), ran the ECO (top GDS `baf25214`) and
gave:

- SIGNOFF PASS for `gate_partition-wallblank` (29 checks) and for
  `doppler_gapfill-wallblank` (31 checks), frozen (218 cells added, 1
  removed, 0 resized, 0 moved, 308 nets routed again) and goals (8 of 8)
  included.
- The project's checks: 12 of 12.
- The hand-off views and their checks: 3 of 3 (abstract with the 1,188
  reserved tracks, trial integration, Liberty within 18.6 ps of flat
  timing). Its hand-off manifest is `runs/handoff_manifest_wallblank.txt`.

A plain `make signoff` from a clean checkout of `23ed088`, where release 2.3
is the default (run 47, 79 minutes), rebuilt all three GDS files byte for
byte (`4bf0b310`, `232c2904`, `baf25214`) and gave SIGNOFF PASS with 30 and 32
checks (the record check against run 46's figures included), the project's
checks 12 of 12 and the hand-off checks 3 of 3.

Releases 2.2, 2.1, 2.0 and 1.1 were rebuilt to GDS by name in the same
session (run 43) with their checksums: `4bf0b310` and `232c2904` (2.2),
`c0d69f54` and `2855f200` (2.1), `5d034bac` and `32cbc413` (2.0), `985490c1`
and `2f780f1e` (1.1); run 46 rebuilt release 2.2's again inside release 2.3's
build, and `make timing-kitlib` found releases 2.0 and 1.1 up to date at
`4a7370c`. At `f875d44` every stage of the four was found up to date with
the same files.

This README's figures come from run 50 (release 2.4, repeated by run 51), run
46 (release 2.3),
run 41 (release 2.2),
runs 33 and 36 (release 2.1), runs 26 and 28 (release 2.0), run 18 (release
1.1) and run 43 (releases 2.0 and 1.1 on the kit's Liberty).

Release 2.2 is commit `6a5f8a3`, the default from the commit after its run
until release 2.3 passed. The commits after it up to release 2.3's change the
default, records and documents only.
`make signoff VARIANT=compact SIGNOFF_FLAGS=--record RUN=41` from a clean
clone of it (run 41) rebuilt both levels from the RTL and gave:

- SIGNOFF PASS for `gate_partition-compact` (29 checks, its outline's
  die-area goal of 1,319,650 um2 included) and for `doppler_gapfill-compact`
  (30 checks), the goals check with the block's die area of 6,374,553 um2
  against less than 6,568,389 and its power of 110.51 mW against at most
  112 mW included.
- The project's checks: 12 of 12 passed.
- The hand-off views and their checks: 3 of 3 (abstract with the 1,188
  reserved tracks, trial integration, Liberty within 18.7 ps of flat
  timing). Its hand-off manifest is `runs/handoff_manifest_compact.txt`.

A plain `make signoff` from a clean checkout of `e7cbca2`, where release 2.2
is the default (run 42), rebuilt both GDS files byte for byte and gave
SIGNOFF PASS with 30 and 31 checks (record against run 41's figures
included), the project's checks 12 of 12 and the hand-off checks 3 of 3,
in 70 minutes.

Release 2.1 is commit `282dd6a`, the default from the commit after its run
until release 2.2 passed. Its figures come from run 33 (run 35 the same).
`make signoff VARIANT=lowpower SIGNOFF_FLAGS=--record RUN=33` from a clean
clone of it (run 33) rebuilt both levels from the RTL and gave:

- SIGNOFF PASS for `gate_partition-lowpower` (29 checks) and for
  `doppler_gapfill-lowpower` (30 checks), the goals check with the block's
  power of 110.72 mW against at most 118 mW included.
- The project's checks: 11 of 12 passed; the routed floorplan check failed on
  the partition's 55.4% against 56%, listed in `signoff/pending`.
- The hand-off views and their checks: 3 of 3 (abstract with the 1,206
  reserved tracks, trial integration, Liberty within 9.4 ps of flat timing).
  Its hand-off manifest is `runs/handoff_manifest_lowpower.txt`.

A plain `make signoff` from a clean checkout of `a6ec087`, where release 2.1
is the default (run 35, 62 minutes), rebuilt both GDS files byte for byte and
gave SIGNOFF PASS with 30 and 31 checks (record against run 33's figures
included), the project's checks 11 of 12 with the same listed miss, and the
hand-off checks 3 of 3.

In the same session releases 2.0 and 1.1 were rebuilt to GDS by name at
`d4dc31a` and at `282dd6a` (run 34) and gave their checksums at both commits:
`5d034bac` and `32cbc413` for release 2.0, `985490c1` and `2f780f1e` for
release 1.1.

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
It also runs the check of resets of one domain and sees it fail on its bad
input. It works on the default design, release 2.4, whose bench, mutants and
coverage run on the patched copy of the RTL and testbench. `.ci/run` installs
what it needs and calls it.

Every target builds the default design, release 2.4, in `build/readyclear/`:
release 2.2's databases with its settings, release 2.3's ECO (`make eco`, in
`build/readyclear/eco/`), then `make eco2` (the patched copy with both
patches in `build/readyclear/eco2/src`, its synthesis, the trial cone
extraction, the second ECO stage and its GDS in `build/readyclear/eco2/`).
With `VARIANT=wallblank` it builds release 2.3 in `build/wallblank/`, with
`VARIANT=compact` release 2.2 in `build/compact/`, with `VARIANT=lowpower`
release 2.1 in `build/lowpower/`, with `VARIANT=diecost` release 2.0 in
`build/diecost/`, and with `VARIANT=release-1.1` release 1.1 in `build/`. `make signoff` rebuilds both
levels to GDS (and for releases 2.3 and 2.4 runs their ECOs), runs the
sign-off command on each (named `gate_partition-readyclear` and
`doppler_gapfill-readyclear` for release 2.4,
`gate_partition-wallblank` and `doppler_gapfill-wallblank` for release 2.3,
`gate_partition-compact` and `doppler_gapfill-compact` for release 2.2,
`-lowpower` for release 2.1, `-diecost` for release 2.0), then the project's
own checks, the hand-off views and their checks. Release 2.1's routed
floorplan check fails on its listed utilization miss, so its `make signoff`
ends with that failure. `make trace-setup` reads the worst setup path into
one partition register (`TRACE_ENDPOINT`) on the partition alone and flat,
with both clock networks expanded, from the sign-off runs' parasitics.
`make timing-kitlib VARIANT=diecost` (or `release-1.1`) times a release's
rebuilt databases at slow and fast on the kit's Liberty, timing only.
Other targets: `make synth-partition`, `place-partition`, `gds-partition`,
`views-partition`, `synth-top`, `place-top`, `gds-top`, `eco`, `eco2`,
`checks`, `check-reset-domains`, `clean`.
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
| rtl/ | SystemVerilog RTL, one module per file, as frozen |
| eco/ | the patches of the RTL, model and testbench of releases 2.3 and 2.4 |
| tb/ | reference model, model sweep, top-level testbench, four-state bench |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage (common, partition, top, eco) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, floorplan, verification, review, integration, release |
| runs/ | run table, records, layout pictures, the hand-off manifests |
| tests/cases/ | bad inputs that the project's checks must fail on |
| tools/ | everything that names a particular tool |
