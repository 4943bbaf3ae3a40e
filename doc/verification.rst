Verification
============

The block is verified at its ports against a bit-accurate reference model.
Both were written from the specification and the interface note, not from
the RTL. The model is a SystemVerilog package, so the top-level testbench calls
it directly and needs no foreign-language interface.

Reference model
---------------

``gapfill_model_pkg`` repeats every step of the specification, section
Numerics, on integers:

* the functions ``r14``, ``rnd13``, ``sat16``, ``sat24`` and the truncated
  reciprocal ``K(C, D)`` (``reflection``)
* ``burg_fit`` (order 8 over the 32 newest samples), ``step_up`` (16-bit
  direct form with the per-gate exponent, one order at a time in
  ``step_up_order``) and ``extrapolate``
* ``refill_ring``, which fits a gate's ring, writes F predictions from the
  pointer on and advances the pointer
* ``window_value``, ``fft64``, ``log_bin`` and ``spectrum``, which returns the
  64 log-power bins of a window in natural order

The window and twiddle tables are computed with the simulator's cosine and
sine, rounded half away from zero. The window lands exactly on a half at
n = 16 and 48, where floating point gives 32767.499999; the model snaps the
cosine to zero there, so w[16] = w[48] = 32768. Every other table value lies at
least 0.0105 from a half.

Model sweep
-----------

``model_tb`` runs the model alone and checks, for every fit, that each part of
k lies in -8191 .. 8191, that kI^2 + kQ^2 <= 2^26, that e <= 8 and that every
direct-form part fits 16 bits. It closes with a line of the form
``N passed, M failed``.

The band-limited gates have a Gaussian-shaped spectrum of random centre and
width, with a white floor 20 to 60 dB down. The fill bound that we check for
narrow and medium band is that at most 1 gate in 200 has a prediction above
4 times the RMS of its 32 pre-gap samples, and that no gate has one above
8 times. A floating-point Burg fit of the same samples is run beside it.

.. list-table:: Sweep results
   :header-rows: 1
   :widths: 30 70

   * - case
     - result
   * - narrow band, 2,000 gates
     - worst fill 5.29 x RMS (3.23 x pre-gap peak), 3 gates over 4 x RMS,
       floating point 2.87 and none over; k[1] within 0.0007 of floating
       point
   * - medium band, 2,000 gates
     - worst fill 3.29 x RMS, none over 4 x RMS; largest direct-form
       coefficient 15.8
   * - broad band, 2,000 gates (reported only)
     - worst fill 2.66 x RMS, none over 4 x RMS; largest coefficient 16.5
   * - tones at 0, +PRF/4, -PRF/4 and PRF/2, 60 to 32,767
     - continue in phase to within 0.11% of the amplitude over 8 samples
   * - 5/6 pattern
     - C = 60, D = 150, k = -6553 (exact -0.8); pattern gates predict at most
       8.9
   * - all-zero gate
     - k, a, e and all predictions zero
   * - noise, RMS 0.5 to 128, 540 gates
     - no prediction above max(4 x RMS, 8)
   * - step of +30000 then -30000
     - k[1] = -7662, first predictions -27484, -25112, no positive fill
   * - clipped 32767, -32768, mixed, alternating, tones at 1.4 x full scale
     - predictions keep sign and level (32764, -32768)
   * - eight-tone gate
     - e = 4, largest direct-form coefficient 11.2
   * - all 6,683 fits
     - largest part of k 8191, largest kI^2 + kQ^2 67,092,481, largest e 4,
       largest direct-form part 14,005

The FFT matches an exact DFT of the windowed points to within 30 LSB at full
scale, which is the error of the 14-bit twiddles. Built with ``R14_WRAP``, which
keeps the low 14 bits instead of limiting r14, the sweep fails on the clipped
inputs (21 passed, 1 failed).

The narrow-band gates over 4 x RMS come from the step-up. The same fixed-point
k stepped up in floating point and quantized once at the end stays within
1.6 x RMS, so the loss is in the intermediate rounding and normalization of
the direct form.

Testbench
---------

``doppler_gapfill_tb`` drives the beamformer stream on ``clk_bf`` (12.5 ns,
phase set by the seed) and takes the spectrum on ``clk_core`` (8.51 ns, from
``+period_ns``). The driver holds every beat until it is taken and inserts
random idle cycles. The monitor drives ``m_axis_tready`` at random, in long
stalls or held high, and checks that a stalled beat stays valid and unchanged.

Every accepted packet is applied to the scoreboard in stream order. It keeps
the registers and, for each of the 128 gates, every version of the history
ring since the last line could see it, each with the packet that made it. A
line's window read happens at a time that the testbench does not see, so each
gate's 64 bins must match one of the states that the interface note allows:

* any version from the last one certainly written before the line started to
  the last one that could have been written before the gate's first bin
* for each sample write in that range, the race outcome in which the sample
  sits in the oldest slot of the latched pointer
* never a partial refill, since a commit is atomic for the window

A sample before the line start in stream order is certainly written, except
one taken within 1 us of the line start by gates 0 to 3. A refill commit is
certainly written once the throughput limit of its refill has passed. Every
mismatch is reported with the run, line, gate, cycle, the closest expected
bin against the one seen, and any other kept state that it does match.

The run fails on any mismatch, a bin with no line started, a misplaced
``m_axis_tlast``, a line or gate count other than the one the run asked for, a
port that takes a transfer while the logic behind it is in reset, or a
timeout. The last line is ``BENCH PASS`` or ``BENCH FAIL``.

The workload run also holds the refill to its timing. One gate may take at
most 900 cycles, and the commits of consecutive gates of partition 0 may lie
at most 766 cycles apart. That is the specification's schedule of 763 cycles
(761 from start to commit done and 2 to the next start) plus 3 cycles, because
a commit is seen at ``s_axis`` only to within one ``clk_bf`` period. A commit
that takes one prediction every second cycle instead of every cycle shows as
794 cycles here and fails.

Resets are applied at the minimum lengths of the specification, section
Resets: 3 ``clk_core`` cycles for the core, 2 ``clk_bf`` cycles for the
beamformer side, and the longer of the two together. The checks are:

* ``s_axis_tready`` is low at every ``clk_bf`` edge while either reset is low.
  Every beat taken after a reset is applied to the model and must be kept, so
  the first beat after the zero-fill must land.
* ``m_axis_tvalid`` is low at every ``clk_core`` edge while ``rst_core_n`` is
  low.
* The first beat after a core reset is taken no earlier than 512 cycles after
  the release, and the history then reads as zeros with registers at their
  reset values.
* A beamformer reset loses only packets still in the FIFO. Samples that may be
  in flight are kept as unresolved versions, settled by a later line, and the
  landed ones of each reset must come before every lost one.
* A second beamformer reset that falls during the release of the first starts
  a new flush. We step it in 4 ns steps over the first 188 ns after the
  release, which covers the cycles where the write side is still acknowledging
  and where the read side waits for the acknowledge to fall. After each pair
  ``s_axis`` must take a beat within 40 cycles (15 to 22 were seen), and that
  sample must land.
* A core reset that falls during the release of a beamformer reset also starts
  a new flush, which must then wait for the zero-fill. We step it in 3 ns steps
  over the first 141 ns after the beamformer reset ends. The read side lowers
  its request and the write side opens within about 20 ns of each other, so
  coarser steps miss that window at some phases of ``clk_bf``. A beat is
  offered at once after each pair, and it must be taken no earlier than 512
  and no later than 540 cycles after the core reset (524 to 526 were seen).
* The first half of every power-up reset is given with ``test_mode`` high,
  where the reset synchronizers are bypassed. Both ports must be closed from
  the third ``clk_core`` edge on.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 50 13 13

   * - run
     - checks
     - cycles
     - seconds
   * - ``+test=workload``
     - 64 samples per gate, gap start with gate field 0x55, one held sample
       per gate, line after the refill; figures, the gate limit and schedule
       and the 29,375-cycle limit
     - 64,589
     - 2.2
   * - ``+test=resets +domain=core``
     - 24 core resets stepped through a transfer in mid-traffic, during lines,
       refills and changed registers; gates 0 and 1 read back after each; a
       gap start 10 samples after a reset, then a full line; 4 core resets
       with the input idle; 48 core resets stepped across the release of a
       beamformer reset
     - 149,526
     - 5.5
   * - ``+test=resets +domain=bf``
     - 24 beamformer resets stepped through a transfer during lines, 12 of them
       during a refill with held samples; 48 pairs of resets, the second
       stepped across the release of the first; two resolving lines
     - 121,679
     - 2.2
   * - ``+test=resets +domain=both``
     - as the core run, both resets together, without the idle and release
       steps
     - 127,621
     - 3.6
   * - ``+test=backpressure``
     - random ready, stalls of 3,000 and 5,000 cycles, a stall on the last beat,
       a line start during a line, samples arriving during a line
     - 111,787
     - 3.1
   * - ``+test=race``
     - a line 1,000 cycles after the gap start; one more sample for the odd
       gates, so half the windows are read from an odd pointer; a sample for
       each gate stepped in 2-cycle steps across its window read; a line with
       bursts of samples to one history memory during each window read
     - 125,189
     - 3.4
   * - ``+test=stepping``
     - gap start stepped against the line start in 9 steps of 64 cycles
     - 282,788
     - 5.4
   * - ``+test=numerics``
     - tones at 0, +-PRF/4, PRF/2, the 5/6 pattern, an all-zero gate, eight-tone
       gates (coefficients above 8), full-scale steps on I and on both parts,
       clipped inputs, low-level noise, eight tone sets for the step-up
       normalization; lines with the Hann window and with a rectangular
       window and LOG_OFFSET 30000
     - 97,009
     - 2.9
   * - ``+test=short_gap``
     - one-sample gap, next samples two pulses later while the last gates are
       still queued
     - 69,995
     - 1.9
   * - ``+test=configuration``
     - register widths, unknown addresses and packet types, gap lengths 0, 1,
       33 and 255, FILL_LIMIT 0, 5 and 63, a second gap start during a refill,
       register writes and merged line starts during a line
     - 133,992
     - 4.1

With the testbench of commit ``8fefb4d`` the ten runs took 34.2 s together in
the sign-off bench check of the top and 32.1 s in that of the partition, on a
machine shared with other jobs. The same check took 33.5 s with the testbench
before it. The cycles and seconds above are those of the top's check. The
workload run gives ``refill_cycles`` 778, ``spectrum_cycles`` 211, and all 128
gates committed 24,674 cycles after the last pre-gap sample. It also prints
``workload_start_ns`` and ``workload_end_ns`` around the refill and the line,
for the power window.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic at each level. The partition is tested in place by the top's
testbench, with the mutant in all four partitions. We answered the survivors
of the first draw with the stimulus below, then took a second draw (seed 2)
with the old and the new testbench to see that the tests were not fitted to
one draw.

.. list-table::
   :header-rows: 1
   :widths: 22 20 29 29

   * - level
     - draw
     - old testbench
     - new testbench
   * - ``gate_partition``
     - all, seed 1
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - ``gate_partition``
     - control, seed 1
     - 13 of 20 (65%)
     - 15 of 20 (75%)
   * - ``doppler_gapfill``
     - all, seed 1
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - ``doppler_gapfill``
     - control, seed 1
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - ``gate_partition``
     - all, seed 2
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - ``gate_partition``
     - control, seed 2
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - ``doppler_gapfill``
     - all, seed 2
     - 23 of 30 (76.7%)
     - 23 of 30 (76.7%)
   * - ``doppler_gapfill``
     - control, seed 2
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The bars are 85% and 70%. Four survivors of the first draw now fail a run:

* The prediction buffer's ready compared with 0 instead of 1. The commit then
  takes a prediction every second cycle, and the workload's gate schedule
  check sees 794 cycles between commits.
* ``refill_count`` not set at commit done. Held samples then wait for the
  whole refill, and the workload's 900-cycle gate limit sees 24,432 cycles.
* The saturation of the Q part of the b update lost. Gate 8 of the numerics
  run steps from (30000, 30000) to (-30000, -30000), which saturates all four
  error updates.
* A window read that takes the live write pointer instead of the latched one.
  This shows only when a sample write moves an odd pointer during the window,
  so the race run now reads half of its windows from an odd pointer.

The numerics run also carries eight tone sets in gates 9 to 16. In each, one
part of a[2] to a[5] is alone beyond 15 bits before some normalization of the
step-up, so that part alone decides the shift of 2. A set-up check fails the
run if a set loses that property. No mutant of the first draw needed them,
because the one drawn there tests a[8], but they cover the same test on the
other entries.

The remaining survivors change no port value that the interface note allows
to differ, so no test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - the 15-bit test of a[8] in the normalization ignores the I part
     - a[8] is loaded after the last normalization of a gate and cleared at
       the next start, so it is zero at every normalization
   * - ``norm_shift`` loaded in every phase, or in every phase but
       ``FE_NORMALIZE``
     - with two lanes the bank changes first three cycles after the first
       launch of an order, after its last launch has read the shift
   * - ``newest_q`` loaded at every history shift
     - it is used only by the first prediction, in the cycle of that load,
       and the next gate reloads it from its own samples first
   * - ``launch_kind`` set to a step outside ``FE_LAUNCH``
     - such tags carry no valid lane and are not predictions, so nothing acts
       on them
   * - ``last_operand_i`` or ``last_operand_q`` not held or not loaded
     - with two lanes the newest term always takes the bypass from the final
       stage
   * - ``order`` bit 3 toggled while the extrapolator is idle
     - ``order`` is loaded with every step and not read while idle
   * - ``tag_index``, ``window_stage1_valid`` or ``cmd_gap_q`` not reset
     - each is qualified by a register that is reset, or loads a quiet value
       at the first edge of the 3-cycle reset
   * - a history or FFT buffer enabled in idle cycles, a read data register
       loaded after writes or not held between reads
     - every consumer takes read data exactly two cycles after its own read
   * - zero-fill address bit 8 inverted for the second history memory
     - the same words are cleared in another order, and commands wait for
       ``init_done``
   * - the remainder of the reciprocal kept dividing
     - the next start reloads it, and the quotient is not affected
   * - the second open-window entry ignored for the commit hold
     - the top opens a window only after the last response of the one before;
       even so, the read hold would keep the whole window after the commit
   * - the coefficient address select inverted, or ``job_gate`` of the
       estimator never loaded
     - the write and read addresses agree at each access, and a gate reads
       back only its own coefficients
   * - ``job_start`` decoded in ``PH_DRAIN`` as well, ``job_fill`` loaded
       while idle without a start
     - no start comes while the estimator is busy, and the sequencer's fill
       count does not change during a refill
   * - ``sample_request`` raised before ``init_done``
     - the zero-fill owns the memories until then, and the top sends nothing
       before it
   * - a sample buffer entry cleared without a take
     - with two lanes the estimator takes every sample as soon as it is valid
   * - an extra error read after the last pair of a pass
     - every other pair reads in that slot too, so the pending error write
       waits one cycle as it does there, and the data read is never used
   * - the FFT's ``written`` flag decoded with the load branch in every state
     - outside ``LOAD`` that branch only holds the flag, as the other states
       do, and the second stage still clears it (the workload run gives the
       same 211-cycle spectrum interval with this mutant)

At the top the draw of seed 2 failed the all-modules bar with either testbench
on the RTL of that time. Its seven survivors are in the table above.

On the frozen RTL the draws move, because each is taken from the expressions'
text. We took three draws at the top and one in the partition, answered the
survivors that change a port, and took the same draws again:

.. list-table::
   :header-rows: 1
   :widths: 22 20 29 29

   * - level
     - draw
     - before
     - after
   * - ``doppler_gapfill``
     - all, seed 1
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - ``doppler_gapfill``
     - control, seed 1
     - 19 of 20
     - 19 of 20
   * - ``doppler_gapfill``
     - all, seed 2
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - ``doppler_gapfill``
     - control, seed 2
     - 18 of 20
     - 18 of 20
   * - ``doppler_gapfill``
     - all, seed 3
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - ``doppler_gapfill``
     - control, seed 3
     - 15 of 20 (75%)
     - 16 of 20 (80%)
   * - ``gate_partition``
     - all, seed 2
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - ``gate_partition``
     - control, seed 2
     - 17 of 20 (85%)
     - 17 of 20 (85%)

Three checks were added for survivors, the last two seen to fail on the mutants
they answer:

* A core reset alone, with the input idle and the FIFO empty, at four phases
  of ``clk_bf``. It was added for the mutant with ``rst_bf_n`` stuck at 0 in
  the FIFO's reset. Since ``s_axis_tready`` falls at once with either reset,
  that mutant changes no port value, and the reset runs print the same lines
  with and without it. ``check-reset-domains`` (Project checks) fails on it.
* A power-up reset in functional mode at the minimum overlap of both resets,
  after which ``s_axis_tready`` must open within 540 cycles (523 and 524 were
  measured). It fails with a reset synchronizer stage stuck at 1.
* A third line in the race run, with a burst of samples to the 16 gates of one
  history memory while each of them is read, so that the window requests
  queue three deep in every partition. It fails with three mutants of the
  arbiter's queue.

The survivors left on these draws change no port value that we could find:
``cmd_gap_q`` not reset (it loads with ``cmd_valid_q`` in every cycle), the
``FE_NORMALIZE`` match of ``norm_shift`` and the ``final_now`` bypass (both as
in the table above), ``sample_request`` before ``init_done`` (the zero-fill
owns the memories until then), read data loaded after a write (the memory
model changes its output only on reads), ``job_gate`` (constant during a job),
``fill_limited`` of zero (the decoder never sends a gap of zero) and the second
open-window slot (the top keeps one window open).

Of the survivors that were still open, one changes a port. With ``flush_due``
never set by a reset of one domain (survivor 99 of seed 3), a core reset that falls as the read side lowers
its flush request meets a write side that opens as soon as the core reset
ends. The read side then skips the new flush and its wait for the zero-fill,
and ``s_axis`` took a beat 63 to 69 ns after the core reset. The core reset
run now steps such a reset across the release of a beamformer reset (section
Testbench), and the mutant fails it.

The others change no port value, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - the reciprocal's ``divisor`` loaded in every cycle (seed 3, 91)
     - it is loaded from ``energy_coarse``, which changes only at a start, and
       the cycle after every start loads it anyway, so it holds the same value
       in every cycle
   * - the arbiter's ``index`` cleared by a line start in every state but
       ``IDLE``, and not in ``IDLE`` (seed 3, 97)
     - ``index`` wraps to zero with the 32nd request of every gate, so it is
       zero in ``IDLE``, and a line start comes only after the last bin of the
       line before has left, when the arbiter is idle
   * - the clock gate of bank entry a[6] on the inverted clock, so that the
       entry loads half a cycle early (seed 3, 15)
     - no step reads an entry in the cycle it is loaded, since a step-up result
       lands three cycles after the launch that read its pair and the settle
       step keeps the next order and the predictions clear of the last result
   * - ``pair`` loaded with ``order`` in every cycle of the turnaround but the
       last (seed 1, 26)
     - ``order`` is constant in the turnaround, and there ``pair`` only tags the
       sums and the quotient, whose results do not use the index

The six survivors of the partition's seed 2 are the same mutants as before the
freeze, which changed only the arbiter. Each has its row in the first table:
the coefficient address select (17), ``job_start`` decoded in ``PH_DRAIN``
(26), the second history memory enabled in idle cycles (30), a sample buffer
entry cleared without a take (94), the extra error read after the last pair
(98) and ``job_fill`` loaded while idle (104). We checked each reason again
against the frozen RTL. All of these reasons come from reading the RTL, since
the sign-off check proved none of these mutants equivalent.

With the final testbench (commit ``8fefb4d``) we took these draws again, and
the default draw of each level. The figures before are those of the testbench
of commit ``cbe8fec``, on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 20 29 29

   * - level
     - draw
     - before
     - after
   * - ``doppler_gapfill``
     - all, default
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - ``doppler_gapfill``
     - control, default
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - ``doppler_gapfill``
     - all, seed 3
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - ``doppler_gapfill``
     - control, seed 3
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - ``gate_partition``
     - all, default
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - ``gate_partition``
     - control, default
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - ``gate_partition``
     - all, seed 2
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - ``gate_partition``
     - control, seed 2
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The survivors of the default draws all have their rows in the first table. At
the top they are the ``final_now`` bypass, an FFT buffer enabled in idle cycles
and the second open-window slot. In the partition they are ``tag_index`` and
``window_stage1_valid`` not reset, the zero-fill address bit, ``launch_kind``,
the 15-bit test of a[8], the ``FE_NORMALIZE`` match of ``norm_shift``,
``newest_q`` and a history memory enabled in idle cycles.

Coverage
--------

Coverage of the frozen RTL with the testbench of commit ``8fefb4d``, from the
sign-off coverage check at each level (the same figures as with the testbench
before it):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - lines
     - branches
   * - ``gate_partition``
     - 99.4% (960 of 966)
     - 98.4% (371 of 377)
   * - ``doppler_gapfill``
     - 97.7% (1,660 of 1,699)
     - 94.8% (714 of 753)

The reset sweep at the release and the power-up in test mode were added for
coverage. What is left cannot be reached from the ports: the half-way step of
the sums and the fill counts of 0 and above 32 inside the estimator (the
sequencer never starts such a gate), an unused phase code, the busy test of
the sequencer's launch (the estimator is always idle by then) and 33 twiddle
ROM entries that no stage indexes.

Project checks
--------------

The sign-off command covers the testbench, equivalence, timing, layout and the
decks. ``make checks`` runs the checks that it leaves to the project, on the
routed databases and on the sign-off runs' netlists and parasitics. Each
prints a PASS or FAIL line of its own and fails when an input is missing.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - check
     - what is measured
     - target
   * - ``check-rules-partition``, ``check-rules-top``
     - reserved Metal5 tracks free of block wires, padding of every listed
       cell, clock nets above the leaf level on Metal4 and Metal5
     - specification, Manufacturability rules
   * - ``check-floorplan-routed-partition``, ``check-floorplan-routed-top``
     - utilization of the partition and of the strip, channels, outline,
       ratio, pin sides, chains
     - 56% within 3 points, channels at most 40 um, 1.6:1
   * - ``check-skew-partition``, ``check-skew-top``
     - clock arrival spread over every sink of a domain, flat, at both
       corners and in both modes
     - 0.6 ns
   * - ``check-flat-timing``
     - setup and hold of the top with every partition copy's netlist and
       parasitics, at both corners and in both modes
     - no negative slack
   * - ``check-tm2-top``
     - TopMetal2 lines over 5 um wide beside another for over 50 um
     - 5 um apart
   * - ``check-xprop``
     - control outputs and partition controls after reset, in four-state
       simulation
     - never unknown
   * - ``check-reset-domains``
     - the clears of the FIFO's control registers on both sides, while each
       reset falls alone 12 times at random lengths and phases
     - only while both reset pins are low
   * - ``check-scan-partition``, ``check-scan-top``
     - a pattern flushed through every chain of the final netlist
     - every bit out after the chain's length
   * - ``check-antenna-strict``
     - the kit's antenna deck on the top's merged GDS, with a diode counted
       only where the gate's own net reaches it below the metal being judged
     - no marker

The kit's antenna deck counts a gate as protected by any diode on its net,
also one that only a higher metal joins, so it can pass a long top-level wire
into a partition gate. ``check-antenna-strict`` takes that allowance out and
takes about half an hour. ``make check-antenna-strict-case``, a CI step, runs
it on a gate with 500 um of Metal1 and no diode, where it must fail with
markers (7 in the first run).

The FIFO's control registers are cleared only while both resets are low
(specification, Resets), which no port shows: a clear that a reset of one
domain alone reaches empties a FIFO that the flush would empty anyway.
``check-reset-domains`` therefore watches the clear inside the block. ``make
check-reset-domains-case``, a CI step, runs it on RTL whose FIFO reset ignores
``rst_bf_n``, where it must fail.

The SDC sets no slew limit on clock paths, so no clock-slew check of our own
is needed. The sign-off command judges the kit's slew limits on every pin.

Hand-off checks
---------------

The scanner places ``doppler_gapfill`` as a hard macro, routes its own nets
over it on the reserved Metal5 tracks and joins its supplies on TopMetal2.
``make check-handoff`` judges the views in ``build/handoff/`` (``HANDOFF``
points elsewhere) as the scanner will use them. Like the project checks, it
builds nothing, and a missing view fails it.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - check
     - what is measured
     - target
   * - ``check-abstract``
     - the LEF abstract against the tech LEF and the merged GDS: every reserved
       track open across the block, and free of Metal5 in the GDS, with the
       spacing that the kit's table asks beside a wire on the track (an
       obstruction's DESIGNRULEWIDTH or SPACING counts as the router reads
       it); all metal of the GDS under an obstruction or a pin of its layer;
       every port on its edge and layer (floorplan note, Ports) and on a GDS
       pin shape with its label; VDD and VSS pins on TopMetal2 alone and
       equal in area and place to the straps that the GDS labels trace as
       those nets
     - 1,224 tracks open, no difference
   * - ``check-trial-integration``
     - a wrapper die 20.16 um and 15.12 um larger on each side than the
       block, read from its abstract and slow timing view, with one
       feed-through from the west to the east edge on each reserved track,
       every port of the block led out to the wrapper's edge and the two
       clocks brought in on Metal2 at the south edge. The router may use
       Metal2 to TopMetal1 under the hand-off's clock layer script.
       TopMetal2 straps of the wrapper lie over every supply pin of the
       block. The feed-throughs must cross on Metal5 on the tracks alone, one
       net a track, from edge to edge of the block, and the nets into the
       block's clock pins must keep every wire but pin stubs on Metal4 and
       Metal5
     - 1,224 nets across, no router violation, supplies connected, no clock
       wire off Metal4 and Metal5
   * - ``check-liberty-timing``
     - setup and hold arcs of every ``s_axis`` and ``m_axis`` input, and the
       latest and earliest clock-to-output delays of every output, in the
       slow and fast views, against the flat design of
       ``check-flat-timing``
     - within 25 ps

The flat design is timed as the view was made: functional mode at the
functional periods, each port at zero delay against its own clock, no clock
uncertainty, and the input transitions (0 and 0.174 ns) and output load
(0.020 pF) at which the view's tables are read. The setup and hold arcs are
compared with the 5% OCV derates applied, because a check arc must carry the
block's own derate, which the scanner's derates cannot reach. The
clock-to-output arcs are compared without derates, because the scanner
derates them as cell delays.

The tolerance is 25 ps, half the 50 ps hold uncertainty of the targets. An
error in an arc goes one to one into the margin at the scanner's registers,
and at the fast corner the hold uncertainty is the only margin against it.
The tolerance leaves room for the output load, which the view reads without
the block's own wire to the port, but not for a view written from parasitics
of another RC corner. The sign-off extraction scales capacitance by 1.12 at
the slow corner and by 0.88 at the fast corner. On the partition's views of
run 12, written from the flow's nominal parasitics, the same comparison gave
at most 8.8 ps against those parasitics, and up to 173 ps against the
sign-off extraction of the slow corner (clock-to-output of ``win_rsp_data``).

``make check-handoff-cases`` shows each check failing. Every case in
``tests/cases`` edits one view of the hand-off into a folder of its own, and
passes only when its check fails with the expected line.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - case
     - edit
     - expected line
   * - ``abstract_track_blocked``
     - a Metal5 obstruction one wire wide on reserved track 600 (y =
       1008.84 um)
     - ``FAIL tracks``
   * - ``abstract_pin_east``
     - ``s_axis_tvalid`` moved to the east edge
     - ``FAIL signal pins``
   * - ``abstract_gds_track_used``
     - a 30 um Metal5 wire on reserved track 100 of the GDS
     - ``FAIL gds tracks``
   * - ``abstract_metal4_open``
     - the Metal4 obstructions taken out of the LEF
     - ``FAIL metal cover``
   * - ``trial_track_blocked``
     - the obstruction of ``abstract_track_blocked``
     - ``FAIL feed-throughs``
   * - ``trial_clock_unheld``
     - the hand-off's rules without ``net_layers.tcl``, the per-net layer
       command
     - ``FAIL clock layers``
   * - ``liberty_setup_shifted``
     - the slow setup arc of ``s_axis_tvalid`` 40 ps larger
     - ``FAIL slow setup``

A case counts only when the same check on the unedited views does not print
its expected line.

Results on the first hand-off views
-----------------------------------

We ran ``make check-handoff`` and ``make check-handoff-cases`` on the first
views of ``make handoff`` (its manifest names commit ``6d73eb6``; LEF md5
``5e8051bd``, GDS ``b6a198ca``, slow Liberty ``a4c0b367``, fast Liberty
``31c09581``), with the flat design read from the netlists and sign-off
parasitics of the run 12 layouts (``signoff run --only parasitics``).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - check
     - result
     - figures
   * - ``check-abstract``
     - pass, 9 of 9
     - 1,224 tracks open (Metal5 obstructions with DESIGNRULEWIDTH 0.2, 0.21 um
       from each track) and free in the GDS; 158 ports, 95 west and 63 east,
       on Metal3 and on labelled GDS pins; 68 VDD and 68 VSS TopMetal2 pins,
       894,858 um2 each, equal to the GDS straps
   * - ``check-trial-integration``
     - pass, 6 of 6
     - 1,224 of 1,224 feed-throughs across on their own tracks (513 over the
       south partitions, 198 over the strip, 513 over the north partitions),
       0 router violations, 158 ports routed to the wrapper's edges, 136
       TopMetal2 straps, both supply nets connected
   * - ``check-liberty-timing``
     - fail, 4 of 6 items at each corner
     - every group of arcs beyond 25 ps, in the table below

Differences of the views from flat timing, view less flat, in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - arcs
     - slow
     - fast
   * - ``s_axis`` inputs, setup
     - -14.4 to +48.7
     - +20.9 to +46.5
   * - ``s_axis`` inputs, hold
     - -56.1 to +4.2
     - -44.9 to -26.1
   * - ``s_axis_tready``, latest and earliest clock-to-output
     - -189.1 to -166.3
     - -23.0 to -16.5
   * - ``m_axis_tready``, setup
     - +141.6 to +146.7
     - +91.5 to +94.7
   * - ``m_axis_tready``, hold
     - -174.5 to -173.7
     - -79.1 to -68.4
   * - ``m_axis`` outputs, latest and earliest clock-to-output
     - -206.5 to -171.6
     - -63.7 to -45.2

The views were written from one nominal extraction for all corners (the three
SPEF files of the hand-off are the same file). The sign-off extraction scales
capacitance per corner and sets its own via resistances. With the hand-off's
nominal SPEF and the partition's flow parasitics in place of the sign-off ones,
the same comparison gives at most 9.1 ps at the slow corner and 3.1 ps at the
fast corner, and all 12 items pass. The views are optimistic on every
clock-to-output arc and on the hold of ``m_axis_tready``, so they must be
written from the sign-off extraction of their own corner.

Five of the six cases pass on these views. ``liberty_setup_shifted`` shows
nothing there, because the unedited views already fail its line. It was seen
to fail as expected on slow and fast views that we wrote from the sign-off
extraction with the partition's view method (``write_timing_model`` after the
constraints without driving cells), on which the unedited comparison passes
within 9.4 ps.

Results on the views of run 15
------------------------------

The hand-off now copies each corner's SPEF from the top's sign-off run of the
same layout and writes the timing views from it. On the views of run 15
(``make handoff RUN=15``), ``make check-handoff`` passed all three checks:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - check
     - result
     - figures
   * - ``check-abstract``
     - pass, 9 of 9
     - 1,224 tracks open and free in the GDS; 158 ports, 95 west and 63 east,
       the clocks on Metal5 and the others on Metal3; 68 VDD and 68 VSS
       TopMetal2 pins equal to the GDS straps
   * - ``check-trial-integration``
     - pass, 6 of 6
     - 1,224 of 1,224 feed-throughs across on their own tracks, 0 router
       violations, 158 ports routed to the wrapper's edges, both supply nets
       connected
   * - ``check-liberty-timing``
     - pass, 6 of 6 at each corner
     - largest difference -8.9 ps at slow (earliest clock-to-output of
       ``m_axis_tdata[2]``) and -2.3 ps at fast; setup and hold arcs within
       0.1 ps

``make check-handoff-cases`` passed 6 of 6 cases on the same views, the
Liberty case included (+40.0 ps on ``s_axis_tvalid``), and ``make
handoff-test`` 6 of 6.

Results on the views of run 18
------------------------------

The views of run 18 (``make signoff RUN=18``, commit ``f1c2035``), whose top
has a new clock tree, passed the same three checks: the abstract 9 of 9, the
trial integration 6 of 6 with 1,224 feed-throughs on their own tracks, and
the Liberty views 6 of 6 at each corner, with the largest difference -10.3 ps
at slow (earliest clock-to-output of ``m_axis_tdata[12]``) and -3.7 ps at
fast. On the same views ``make check-handoff-cases`` passed 6 of 6 cases and
``make handoff-test`` 6 of 6.

Release 2.3: wall-filter blanking
---------------------------------

Release 2.3 changes the RTL by an ECO, so the model and the testbench change
by patches too (``eco/model.patch`` and ``eco/bench.patch``), applied with the
RTL's patch to a copy in ``build/wallblank/eco/src``. The locked ``tb/`` stays
as released. The model gets ``wall_blanked(k, wall_bins)`` and a last, optional
argument of ``spectrum()``, and its own test a blanking check for N = 0 to 15,
the values 0xFFF2 and 0x10, LOG_OFFSET 0 and 20000 and the edge bins of N = 1,
2 and 15 (23 passed, 0 failed; with a wrong rule in the model it fails). With
``R14_WRAP`` the patched model's test gives 22 passed, 1 failed.

The testbench keeps ``WALL_BINS`` with each line's other registers, and on
every line with N > 0 it also checks each gate without the model's rule: the
blanked bins must be 0 and the others must equal the value of release 2.2.
The ten runs above give their release 2.2 cycle counts exactly. The new run:

.. list-table::
   :header-rows: 1
   :widths: 24 50 13 13

   * - run
     - checks
     - cycles
     - seconds
   * - ``+test=wall_bins``
     - a full line at the reset value with no write; a write of 1 during that
       line, which only the next line may use; full lines at N = 1, 2 and 15;
       a line start kept pending while a line runs, then 0xFFF2 written (N =
       2), which the pending line must use; 0x5A5F (N = 15), then writes to
       other addresses and of other packet types at address 3, which must not
       change it; random ready and 150-cycle stalls inside the blanked bins at
       both ends of a gate; core resets in mid-gate, after which nothing is
       blanked, and a line at N = 9 after one
     - 125,381
     - 2.2

Sign-off draws 30 mutants from the whole top. In its default draw one falls in
the new logic (the WALL_BINS address decode stuck at 0) and is killed by
``wall_bins``; two further draws put the bin counter's enable and the blank
flag's last stage in it, killed by ``wall_bins`` and ``workload``. Since a draw
reaches the new logic so seldom, 78 mutants of all its lines (the register,
its decode and data bits, the line-start copy, the counter's reset, enable and
bits, the comparisons and constants, the flag's pipeline and where it is
applied) were run on a scratch copy: ``wall_bins`` kills 77. The survivor is
the line-start copy without its reset, which no output can show, since the
copy is loaded at every line start before a bin is sent. These RTL variants
each made ``wall_bins`` fail: an off-by-one in the low or the high side of the
rule, no line-start sampling, a pending line taking the value of its start
packet's time, the address decoded on two bits, the flag one stage early, a
counter that counts every cycle and one that the core reset does not clear.
Line coverage stays at 97.72% and branch coverage at 94.85%, with nothing in
``log_power`` or ``config_decoder`` left uncovered.

RTL freeze
----------

The RTL is frozen at commit ``1861a41``. The last change before it came from
the top's sign-off run 10, whose RTL check could not map the history
arbiter's slot words, written through one gated clock each, as a memory. With
each slot word in a register of its own the check passes (7 of 8 items, the
eighth being the stale open item). From the freeze on, a change of the RTL is
an ECO, with its patch in ``eco/`` and a sign-off configuration of its own, and
CI runs coverage beside the bench and the mutants at both levels. The outline
froze with the RTL (floorplan note, Outline).

What is not covered
-------------------

* A tone gate read before or after its refill can give the same magnitudes, so
  lines that overlap a refill check such gates more weakly.
* Scan is held at 0, and ``test_mode`` is high only during the first half of
  the power-up reset.
