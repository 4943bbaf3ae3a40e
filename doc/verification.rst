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

* the helpers ``r14``, ``rnd13``, ``sat16``, ``sat24`` and the truncated
  reciprocal ``K(C, D)`` (``reflection``)
* ``burg_fit`` (order 8 over the 32 newest samples), ``step_up`` (16-bit
  direct form with the per-gate exponent) and ``extrapolate``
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

Resets are applied at the minimum lengths of the specification, section
Resets: 3 ``clk_core`` cycles for the core, 2 ``clk_bf`` cycles for the
beamformer side, and the longer of the two together. The checks are:

* ``s_axis_tready`` is low at every ``clk_bf`` edge while ``rst_bf_n`` is low,
  and from the fifth edge of a core reset. Beats taken in the first four are
  lost with the FIFO.
* ``m_axis_tvalid`` is low at every ``clk_core`` edge while ``rst_core_n`` is
  low.
* The first beat after a core reset is taken no earlier than 512 cycles after
  the release, and the history then reads as zeros with registers at their
  reset values.
* A beamformer reset loses only packets still in the FIFO. Samples that may be
  in flight are kept as unresolved versions, settled by a later line, and the
  landed ones of each reset must come before every lost one.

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
       per gate, line after the refill; figures and the 29,375-cycle limit
     - 64,589
     - 1.7
   * - ``+test=resets +domain=core``
     - 24 core resets stepped through a transfer in mid-traffic, during lines,
       refills and changed registers; gates 0 and 1 read back after each; a
       gap start 10 samples after a reset, then a full line
     - 141,305
     - 2.8
   * - ``+test=resets +domain=bf``
     - 24 beamformer resets stepped through a transfer during lines, 12 of them
       during a refill with held samples; two resolving lines
     - 115,543
     - 1.8
   * - ``+test=resets +domain=both``
     - as the core run, both resets together
     - 112,436
     - 1.8
   * - ``+test=backpressure``
     - random ready, stalls of 3,000 and 5,000 cycles, a stall on the last beat,
       a line start during a line, samples arriving during a line
     - 111,658
     - 1.7
   * - ``+test=race``
     - a line 1,000 cycles after the gap start; a sample for each gate stepped
       in 2-cycle steps across its window read
     - 97,114
     - 3.0
   * - ``+test=stepping``
     - gap start stepped against the line start in 9 steps of 64 cycles
     - 282,785
     - 4.5
   * - ``+test=numerics``
     - tones at 0, +-PRF/4, PRF/2, the 5/6 pattern, an all-zero gate, eight-tone
       gates (coefficients above 8), full-scale step, clipped inputs,
       low-level noise; lines with the Hann window and with a rectangular
       window and LOG_OFFSET 30000
     - 97,008
     - 1.8
   * - ``+test=short_gap``
     - one-sample gap, next samples two pulses later while the last gates are
       still queued
     - 69,993
     - 1.4
   * - ``+test=configuration``
     - register widths, unknown addresses and packet types, gap lengths 0, 1,
       33 and 255, FILL_LIMIT 0, 5 and 63, a second gap start during a refill,
       register writes and merged line starts during a line
     - 133,929
     - 2.7

The ten runs take about 24 s together on one core. The workload run gives
``refill_cycles`` 779, ``spectrum_cycles`` 211, and all 128 gates committed
24,676 cycles after the last pre-gap sample. It also prints
``workload_start_ns`` and ``workload_end_ns`` around the refill and the line,
for the power window.

What is not covered
-------------------

* A tone gate read before or after its refill can give the same magnitudes, so
  lines that overlap a refill check such gates more weakly.
* Scan and ``test_mode`` are held at 0.
