Design review
=============

Before any design work the plan went through independent review passes, which
read only the requirements and the plan. Each pass worked concrete cases
through the plan and recomputed its budgets. A second round of passes added
four cases, listed after the first ten. Each row names the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 24 20

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - One-sided reset corrupts the FIFO
     - ``rst_core_n`` falls while beats flow and ``s_axis_tready`` stays high
       for two or three ``clk_bf`` edges, so those beats are lost. A
       beamformer reset at pointers 17/17 makes the Gray pointer jump three
       bits, and the core can replay a stale gap start.
     - high
     - Each FIFO side is reset by both resets, blocked first and cleared only
       once both sides are blocked (specification, Resets).
       ``s_axis_tready`` comes from a ``clk_bf`` register that either
       synchronized reset clears at once.
     - bench ``resets`` (each reset alone at its minimum length, stepped
       through every cycle of a transfer, ``s_axis_tready`` low at every
       ``clk_bf`` edge while either reset is low, scoreboard on accepted and
       delivered beats); ``crossings`` in sign-off
   * - Window read races the refill of the same gate
     - A line 1,000 cycles after the gap start loads gate 88 while its
       predictions are being written, so the FFT sees future samples in its
       oldest slots.
     - high
     - Atomic window read: the pointer is latched at the first request, and a
       commit of that gate waits for the last request. Predictions are staged
       and committed in one burst (second review, case 1).
     - bench ``race`` (line 1,000 cycles after the gap start, a sample in
       each cycle of a window read); bench ``stepping`` (gap start stepped
       against the line start in 64-cycle steps)
   * - Gap start reaches one partition only
     - A gap start with gate field 0 reaches partition 0 only, and gates 32 to
       127 are never refilled.
     - high
     - One gap start goes to all four partitions whatever its gate field.
     - bench ``workload`` (gate field nonzero, all 128 gates checked within
       29,375 cycles)
   * - Metal1 rails cannot all reach the grid past the reserved tracks
     - One rail in four lies on a reserved Metal5 track, so a via stack at its
       height is blocked and one supply net is left open.
     - high
     - Metal4 vertical straps joined to every rail; Metal5 straps and their
       vias only between reserved tracks, at both levels.
     - CI placement run of the partition (an unconnected supply fails it),
       ``signoff run --early``, ``grid`` and ``ir`` at sign-off
   * - Direct-form predictor overflows 14-bit coefficients
     - Direct-form coefficients reach 17 in magnitude on broad-band gates, and
       fixed 14-bit or 16-bit formats overflow.
     - medium
     - 16-bit coefficients with a per-gate exponent, samples on the 14-bit
       side (specification, Step-up to direct form).
     - model sweep (``model_tb``); bench ``numerics`` (broad-band gate with
       coefficients above 8)
   * - Operand rounding lets the reflection coefficient exceed one
     - Errors of 5 and 6 rounded differently give k = -1.18, and a full-scale
       tone at -PRF/4 gives k = +j, one code past Q1.13, which wraps.
     - medium
     - Both operands of all three sums rounded alike; every rounding in the
       reciprocal form toward a smaller magnitude; each part of k limited to
       +-8191.
     - model sweep (``model_tb``, asserting each part in +-8191 and
       kI^2 + kQ^2 <= 2^26); bench ``numerics``
   * - History keeps stale samples after a core reset
     - Gate 5's pointer was 41 before a core reset, so later windows are
       rotated and a gap 10 samples later fits 22 stale samples.
     - medium
     - Zero-fill of both history memories after the core reset;
       ``s_axis_tready`` stays low until it ends.
     - bench ``resets`` (core reset alone, then a gap start 10 samples later,
       against a model with zero history); four-state simulation from
       power-up
   * - FFT buffer in the strip centre cuts off one partition row
     - One centred 784 um buffer covers all partition pin gaps and blocks
       Metal1 to Metal4 there.
     - medium
     - One FFT buffer on each side of the centre, pins facing it, nothing in
       front of the pin gaps.
     - placed-design check (macro positions against the pin gaps); top global
       route of runs 09 and 10 (1 and 3 tracks of overflow, detailed route
       clean)
   * - Skew budget does not close with an SRAM clock advance
     - 0.3 ns advance plus 0.27 ns of gated-tree skew plus 0.04 ns of abstract
       error is 0.61 ns, over 0.6 ns.
     - medium
     - No intended advance. 0.25 ns inside a partition, 0.2 ns top to
       partition, 0.15 ns at the top's clusters. SRAM input hold by repair.
     - flat skew script and the top's clock report after the trees (run 10:
       0.229 ns slow, 0.097 ns fast over all ``clk_core`` sinks)
   * - Outline from the partitions alone starves the strip
     - Taking the width from the partitions leaves the strip 0.65 mm2 and the
       top's logic at 71%.
     - medium
     - The outline is derived from both levels' placed cell areas.
     - outline derivation in the specification, placed-design check of the
       strip, ``signoff run --early`` on the placed top
   * - Window read starting during a refill returns predictions as oldest
       samples (second review, case 1)
     - Sixteen predictions are written before the window's first read, which
       then sees them as the oldest samples.
     - high
     - Predictions are staged in the error memory and committed with the
       pointer update in one burst, which a window read of that gate waits
       for, and which waits for an open window.
     - bench ``race``
   * - A real sample that arrives before its gate is refilled is misplaced
       (second review, case 2)
     - A one-sample gap: the next real sample of gate 31 arrives while gate 31
       is still queued and lands in the prediction's slot.
     - high
     - The configuration decoder holds a sample for a pending gate in the
       FIFO until that gate is committed; ``s_axis_tready`` carries the
       stall.
     - bench ``short_gap``; bench ``workload`` (every gate's first sample
       after the gap waits for its commit)
   * - Resetting one domain asynchronously changes FIFO signals that the
       running domain samples (second review, case 3)
     - A beamformer reset clears both pointers asynchronously just before a
       core edge, and the core sees a word that was never written.
     - high
     - Each reset's assertion is synchronized into the other clock, where the
       FIFO is blocked by a register before its pointers are cleared.
     - bench ``resets``; ``crossings`` in sign-off
   * - Full-scale input overflows the 16-bit errors and the 14-bit operands
       (second review, case 4)
     - A full-scale step gives a forward error of -58,065, and a clipped
       32767 rounds to 8192 and wraps.
     - medium
     - Saturation of error updates and predictions, and a limit of 8191 on the
       14-bit rounding, in the RTL and the model.
     - model sweep (``model_tb``); bench ``numerics``
   * - A 1.6:1 partition cannot fit a 1.6:1 die (found at the trial
       floorplan)
     - Partitions of 1510 x 952 um (1.6:1) give a die of 3040 x 2328 um with
       the strip, a ratio of 1.31.
     - medium
     - The ratio binds the die. The partition takes the width its memory rows
       and cells need, and its height from the die (floorplan, Outline):
       1634.88 x 861.84 um in a 3289.92 x 2056.32 um die.
     - placed-design check (outline ratio of the top)

Review of the derivative outline
--------------------------------

After release 1.1 the plan gained a derivative with a smaller outline, at the
die-cost utilization (floorplan, Derivative outline). One review pass read
the requirements, the plan, the released floorplan note, run records and
floorplan script, and ran no flow. Its three findings, each with the run that
covers it:

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - finding
     - failing case
     - fix
     - covered by
   * - The width cut lands on a known overflow site
     - With the south memory row anchored at the west edge and the interface
       pins starting at history memory 0's halo, all 24 um of the cut come
       out of the interface corner, one of release 1.1's two overflow sites,
       and the band between the memories loses 15 um. The fixes tried in run
       19 (spreading, pin spacing, layer ranges) did not hold.
     - The candidate was routed first with the released flow: 25 tracks over
       after repair, against 3. The floorplan was then redesigned at the
       cause the map showed: the memories in columns, each unit between its
       own memories, and the north row's spare width at the east edge (3
       tracks, clean detailed route).
     - run 20 (attempt 1), run 21 (attempts 2 and 3 and a further trial),
       records 12 to 14 of runs/ with the congestion pictures before and
       after; run 26 (sign-off of the derivative, released as 2.0)
   * - The RTL fallback breaks the throughput or the bits
     - A "fewer wires" RTL change that costs a cycle, or narrows a word,
       breaks the refill of 778 of 900 cycles, the 15-cycle order turnaround,
       the spectrum of 211 of 256 cycles or the bit-exact output.
     - No RTL change was made: the derivative is release 1.1's RTL, and its
       congestion report after attempt 3 names single edges one track over
       with free tracks around them, no reason to change it.
     - the locked bench at both levels in the derivative's sign-off runs
       (refill 778 and spectrum 211 cycles, every output compared with the
       model); runs 22, 24 and 26
   * - An RTL change on main changes release 1.1
     - Both levels synthesize from ``rtl/*.sv`` with one set of settings, and
       release 1.1 must still rebuild its GDS byte for byte.
     - The derivative is a variant by name (``VARIANT=diecost``) with its own
       outline settings, memory arrangement, build folder and sign-off names;
       ``rtl/`` and release 1.1's settings are unchanged.
     - ``make signoff VARIANT=release-1.1`` from a fresh clone (runs 23 and
       29), and its GDS after the last flow change (run 27), each with the GDS
       checksums of run 18

Review of the power recovery
----------------------------

After release 2.0 the plan gained a power recovery on the die-cost outline,
released as 2.1 (floorplan, Clock tree plan). One review pass read the
requirements, the plan, the released project's run records, floorplan note
and sign-off configurations, and two of the kit's Liberty files, and ran no
flow. Its four findings, each with the run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - finding
     - failing case
     - fix
     - covered by
   * - The power targets do not add up
     - Each partition counts four times and the top's own share is 24.1 mW.
       A partition whose tree just meets release 1.1's 5.8 mW draws
       23.95 mW, so the block draws 119.9 mW, over 118; the top's added
       clock delay, the reset's distribution and the hold repair are paid
       from the same figures.
     - Budgets derived from 118 mW: a partition at most 23.4 mW with its
       tree at most 5.3 mW, the top's own share at most 24.1 mW after its
       tree is balanced again. The block's 118 mW is a ``power_mw`` goal in
       release 2.1's own sign-off configuration.
     - power by group and by unit before (run 31, runs/16) and after (runs
       32 and 33, runs/17), from the sign-off power check on the same
       workload and window
   * - The reset keeps a budget meant for a register at the pin
     - In run 30 ``rst_n`` to a history writer write pointer ended at
       +0.007 ns: it had the 2.0 ns capture share of every input, while its
       endpoints lie about 1 mm from the pin gap, and no pin can move west.
     - ``rst_n`` has its own port budget of 4.0 ns in both modes
       (``RESET_SHARE``), taken from the top's side, where flat timing of
       release 2.0 had 4.18 ns to spare on the same paths; the partition's
       stage reports give its insertion delay and worst recovery slack.
     - worst reset recovery paths of the partition and flat, at both corners
       and in both modes, before (runs 28 and 30) and after (runs 32 and 33)
   * - The first candidate takes the partition under 56%
     - Run 30's tree replaces most ``buf_16`` and ``buf_8`` leaves with
       ``buf_4``, about 6,000 um2 less, which takes the partition from 56.7%
       to about 55.9%; the routed floorplan check accepted 55.5% for this
       outline, so the miss would pass unnoticed.
     - The tree's area change is counted before the tree is chosen (floorplan,
       Clock tree plan), release 2.1's routed floorplan check holds the
       partition at 56.0%, and the figure under it is a listed miss with its
       cause (README, Open; ``signoff/pending``).
     - the routed floorplan check of release 2.1 (runs 32 and 33)
   * - Leaf sizing rests on a limit the constraints do not set
     - Neither SDC limits clock slew, and the fanout limit of 8 already sets
       the cluster size. A weaker leaf on a memory clock pin raises the
       memory's address hold at slow from 0.92 ns (0.19 ns clock slew) to
       1.06 ns (0.35 ns) on about 500 repaired inputs a partition.
     - Clusters stay at 8 sinks; the leaf is chosen within the sign-off's
       slew bar at the register clock pins and 0.19 ns at the memory clock
       pins at slow, which the project's flat skew check now judges at every
       memory clock pin of each level (it was seen to fail with the limit
       set to 0.05 ns). The SDC sets no clock slew limit.
     - clock slew at the memory and register clock pins at each corner, hold
       repair cells and area, before and after (runs 28, 32 and 33)

Review of the area recovery
---------------------------

After release 2.1 the plan gained an area recovery on a smaller die, built as
release 2.2 (floorplan, Area recovery). One review pass read the
requirements, the plan, the released project's floorplan note, run records,
floorplan check and floorplan scripts, and the kit's memory LEF files, and
ran no flow. Its three findings, each with the run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - finding
     - failing case
     - fix
     - covered by
   * - Candidate A fails the placed floorplan check that CI runs
     - The placed check allowed a placed partition at most 56%, assuming 15
       to 20% growth to route. Release 2.1's tree and hold repair add only
       about 2%, so candidate A places at about 57.5% and would fail the
       check that CI runs on the default design.
     - Release 2.2's placed ceiling, 57.7%, is derived from run 33's
       measured growth from placement to the routed database (2.13% in the
       partition), written with its reason beside the routed floor in the
       Makefile (``PLACED_UTILIZATION``); the check fails a ceiling above
       the routed one of 59%.
     - run 33's placed and routed cell areas at both levels (run 36); the
       placed check on candidate A, passing at 57.2% against 57.7% and seen
       failing with the ceiling at 57.0% and at 60% (run 37), and in CI on
       release 2.2
   * - Candidate B passes the top's routed check by 0.3 points
     - B's strip is 53.3% against the floor of 53%, with 2,900 um2 of room,
       and the top's routed cells moved by 1% between releases 1.1 and 2.0;
       its extra strip rows hold no cells.
     - A is tried first, and B only if a floorplan redesign of A cannot
       route or routes above 59%; each candidate's margins are stated.
     - candidate A at global route with the released flow and two changes
       at the cause (run 37), its routed floorplan check at both levels
       (runs 38 and 41: partition 58.9%, strip 57.2%); B was not needed
   * - The setup target may already be missed once flat timing is traced
     - The partition's sign-off read +0.400 ns at ``g_lane[0].u_lane/y_reg[13]``
       and flat timing +0.172 ns. If the partition's reading is the
       optimistic one, release 2.1 is 0.028 ns under its +0.2 ns target.
     - The trace comes first; a correction sets release 2.2's baseline and
       release 2.1's setup is listed beside its utilization miss. The trace
       found that sign-off times the cells with an earlier revision of the
       kit's Liberty than the flow and the flat checks; release 2.2's
       sign-off files give the slow and fast corners the kit's own, and
       release 2.1's +0.172 ns is listed (``signoff/pending``).
     - the term-by-term trace on run 33's databases (run 36, runs/18), and
       release 2.2's setup at the partition and flat on the same endpoint,
       +0.321 ns in both, +0.322 ns in sign-off (run 41)

Review of the functional ECO
----------------------------

After release 2.2 the plan gained a functional change made as an ECO on the
routed top, built as release 2.3 (architecture plan, Functional ECO after
release 2.2). One review pass read the requirements, the plan, the released
RTL of the configuration decoder, log-power stage, FFT and output, the
interface note, the top's constraints and sign-off configurations, the
README's results and the sign-off command's notes on the frozen check,
equivalence and ECOs, and ran no flow. Its two findings, each with the run
that covers it:

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - finding
     - failing case
     - fix
     - covered by
   * - The cell cap fails if the blank masks the output register
     - A mask on ``u_log_power/out_value[15:0]`` gives that register a new
       next state, so its whole cone is copied: the normalizing shift and
       the offset subtraction with its floor. With the register's own logic
       that is 370 to 480 cells against the cap of 300.
     - The flag clears ``nonzero_q``, which gives the same output bits and
       copies only its OR. The cells are counted by a trial cone extraction
       before anything is placed.
     - the trial extraction (run 44): 138 gates and 16 registers, where the
       output register's whole cone alone is 260 gates; the frozen check of
       release 2.3, 218 cells added with repair and clock cells and 1 removed
       (run 45)
   * - The ECO's routing can move the clock trunk under a 10 ps hold window
     - The new nets cross the strip where the ``clk_core`` tree runs and the
       top's worst hold lies (+0.052 ns at fast into FFT buffer 0). The router
       moves neighbouring wires on an ECO, and the frozen clock tree category
       judges cells, places and sinks, not wires.
     - Every unchanged net is held while the changed nets are routed, and the
       ECO stage reports the clock arrival at every register and macro clock
       pin and the worst paths before and after. Holding alone was not
       enough: new wires beside the tree's weak buffers west of the strip
       centre still loaded them by their coupling and moved FFT buffer 0's
       clock by 53 ps, which took the flow's hold there from +0.077 to
       +0.066 ns. The wires of every clock net above the leaves are now kept
       a track away from the changed nets.
     - the ECO stage's arrival report (run 44: FFT buffer 0 +53.5 ps without
       the keep-out, +2.2 ps with it; the largest shift +22 ps, at the
       log-power registers under the leaf parent that drives one of the new
       leaf buffers), and the top's and flat hold of release 2.3 (run 45)
