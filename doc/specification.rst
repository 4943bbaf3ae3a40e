Specification
=============

The block fills the slow-time gaps that interleaved B-mode frames leave in the
Doppler ensemble of a portable scanner. Each of 128 range gates keeps a ring of
its 64 newest IQ samples. When a gap begins, every gate's 32 newest samples are
fitted by an order-8 Burg lattice, and the fitted predictor writes up to 32
samples into the ring. Once per display line the top reads each gate's 64
samples, windows them, takes a 64-point FFT and sends the log power of the 64
bins downstream.

Ports, packets, registers and the outcome of requests that meet are in the
interface note. This document gives the structure, the numerics that the
reference model repeats bit for bit, the throughput, the clocks and resets,
and the floorplan.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - unit
     - clock
     - job
   * - ``stream_input``
     - ``clk_bf``
     - port registers, handshake, write side of the 32-word Gray-pointer FIFO
   * - ``config_decoder``
     - ``clk_core``
     - FIFO read side, packet decode, registers, hold rules, samples and gap
       starts to the partitions
   * - ``history_arbiter``
     - ``clk_core``
     - window reads from the four partitions, prefetch of the next gate
   * - ``fft64``
     - ``clk_core``
     - window multiply, radix-4 decimation in frequency, two 64x64 buffers
   * - ``log_power``
     - ``clk_core``
     - squared magnitude and 16-bit base-2 logarithm
   * - ``spectrum_output``
     - ``clk_core``
     - output stream with a skid buffer, TLAST per line
   * - ``gate_partition`` (4)
     - ``clk_core``
     - ``history_writer``, ``burg_estimator``, ``forward_extrapolator``,
       ``partition_sequencer`` and four memories

Partition ``u_partition_n`` serves gates 32n to 32n+31 and sees local gate
numbers only, so one hardened layout serves all four places.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 8 30

   * - memory
     - macro
     - count
     - content
   * - history
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 per partition
     - 16 gates x 64 slots, two samples a word
   * - coefficients
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1 per partition
     - 8 reflection coefficients per gate (14-bit I and Q)
   * - errors
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1 per partition
     - forward and backward errors of the gate in work, then its staged
       predictions
   * - FFT buffers
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 at the top
     - 64 points of 24+24 bits

Every macro sits behind a wrapper (``sram_512x64``, ``sram_256x32``,
``sram_2p_256x32``, ``sram_64x64``) that ties ``A_DLY`` and ``B_DLY`` high,
ties the BIST port off, and registers the read data in the cycle it leaves the
macro. A read issued in cycle t is therefore available from a register in
cycle t+2.

Numerics
--------

All values are two's complement integers. A complex value has an I (real) and
a Q (imaginary) part, and every operation below is applied to both parts unless
it says otherwise. ``>>>`` is an arithmetic right shift (floor).

Helpers:

* ``sat16(v)`` limits v to -32768 .. 32767, ``sat24(v)`` to -2^23 .. 2^23-1.
* ``r14(v) = min((v + 2) >>> 2, 8191)`` rounds a 16-bit part to 14 bits. The
  upper limit keeps a clipped input of 32767 at 8191.
* ``rnd13(p) = (p + 4096) >>> 13``.
* ``trunc0(v / 2^n)`` divides and truncates toward zero.

Burg estimation
~~~~~~~~~~~~~~~

The input is the gate's 32 newest samples, x[0] the oldest and x[31] the
newest (slots P-32 to P-1). Errors are 16-bit complex values.
f0[n] = b0[n] = x[n]. For order m = 1 to 8:

* ``C = sum over n = m..31 of r14(f[n]) * conj(r14(b[n-1]))`` (complex,
  exact), with f and b of order m-1.
* ``D = sum over n = m..31 of |r14(f[n])|^2 + |r14(b[n-1])|^2`` (unsigned,
  exact, below 2^34).
* ``k[m] = K(C, D)``, 14-bit complex in Q1.13.
* For m < 8 and n = m..31:
  ``f'[n] = sat16(f[n] + rnd13(k[m] * b[n-1]))`` and
  ``b'[n] = sat16(b[n-1] + rnd13(conj(k[m]) * f[n]))``, giving the errors of
  order m. Order 8 needs no update.

Because both operands of all three sums are rounded the same way,
``2|C| <= D`` and the exact coefficient ``-2C/D`` has magnitude at most 1.

``K(C, D)`` is the truncated reciprocal form:

* If D = 0, k = 0.
* Otherwise s is the shift that puts D's leading one at bit 33
  (``d = D << s``), ``d15 = ceil(d / 2^19)`` (2^14 to 2^15), and
  ``R = floor(2^28 / d15)`` (2^13 to 2^14, 15 bits).
* For each part c of C: ``c14 = trunc0((c << s) / 2^20)`` (-8191 to 8191),
  ``kc = trunc0(-(c14 * R) / 2^13)``, limited to -8191 .. 8191.

Every rounding in K goes toward a smaller magnitude, so ``kI^2 + kQ^2 <= 2^26``
(|k| <= 1) and each part is below 1. The product ``c14 * R`` is a 14 x 16
product and runs on the MAC lanes.

Step-up to direct form
~~~~~~~~~~~~~~~~~~~~~~

The direct-form coefficients a[1..8] are 16-bit complex with one exponent e
per gate; a[i] stands for ``a[i] * 2^(e-13)``.

* a[1] = k[1], e = 0.
* For m = 2 to 8: first normalize. If every part of a[1..m-1] lies in
  -8192 .. 8191, s = 0; else if every part lies in -16384 .. 16383, s = 1;
  else s = 2. Then a[i] = a[i] >>> s and e = e + s. Next, for i = 1..m-1 (all
  from the normalized values of order m-1)
  ``a'[i] = a[i] + rnd13(k[m] * conj(a[m-i]))``, and
  ``a'[m] = (k[m] + 2^(e-1)) >>> e`` (k[m] itself when e = 0).

After normalizing, every part is at most 8192 in magnitude, so a sum stays
below 19,777 and fits 16 bits. e ends between 0 and 8 for any |k| <= 1.

Extrapolation
~~~~~~~~~~~~~

z[0..31] = x[0..31]. For t = 0 to F-1:

* ``acc = -(sum over i = 1..8 of a[i] * r14(z[32+t-i]))`` (complex, exact)
* ``z[32+t] = sat16((acc + 2^(sh-1)) >>> sh)`` with ``sh = 11 - e``

Predictions z[32..31+F] are written at slots P to P+F-1. A prediction is used
again, rounded by r14, for the predictions after it.

Window
~~~~~~

The window of a gate is its 64 samples from the oldest, s[0] at slot P to
s[63] at slot P-1, read at the time of the window read.

* With ``WINDOW_EN`` = 1, ``w[n] = round(65535 * 0.5 * (1 - cos(2 pi n / 64)))``
  (periodic Hann, w[0] = 0, w[32] = 65535; round is to nearest, halves away
  from zero). With ``WINDOW_EN`` = 0, w[n] = 65535.
* ``v[n] = (s[n] * w[n] + 2^14) >>> 15`` (17 bits), sign-extended to 24 bits.

FFT
~~~

Radix-4 decimation in frequency over three stages, in 24+24 bits. Stage q = 0,
1, 2 has span ``L = 16, 4, 1``. The points are in groups of 4L; within a group
with local index n = 0..L-1 and a = v[n], b = v[n+L], c = v[n+2L],
d = v[n+3L]:

* ``y0 = a + b + c + d``, ``y1 = a - jb - c + jd``, ``y2 = a - b + c - d``,
  ``y3 = a + jb - c - jd``
* ``v[n] = sat24(y0)`` and ``v[n+pL] = sat24(rnd14(y_p * W^(p n 16 / L)))`` for
  p = 1, 2, 3, where ``rnd14(u) = (u + 2^13) >>> 14`` on each part.
* ``W^m = Wr + j Wi`` with ``Wr = round(16384 cos(2 pi m / 64))`` and
  ``Wi = round(-16384 sin(2 pi m / 64))`` (Q1.14). For m = 0 the product is
  exact, so ``rnd14(y * W^0) = y``.

The butterfly sums are exact (26 bits) before rounding and saturation. After
the third stage, bin k sits at the position whose base-4 digits are those of k
reversed.

Log power
~~~~~~~~~

``p = XI^2 + XQ^2`` (unsigned, below 2^49). If p = 0 the value is 0.
Otherwise ``m = floor(log2 p)`` (0 to 48) and ``frac`` is the 10 bits just
below the leading one (``(p >> (m-10)) & 1023`` for m >= 10, and
``(p << (10-m)) & 1023`` below that). The value is ``1024 m + frac`` (at most
50,175), and the bin sent is ``max(value - LOG_OFFSET, 0)``.

Throughput
----------

A display line is 0.5 ms, 58,750 core cycles. The top computes one gate's
spectrum in at most 256 cycles (128 gates in 32,768), and a partition
re-estimates and refills one gate in at most 900 cycles (32 gates in 28,800,
inside the 29,375 cycles of 0.25 ms).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - partition step, one gate, 2 lanes
     - cycles (plan)
   * - read 32 pre-gap samples, first-order sums on the fly (188 products)
     - 24
   * - orders 1 to 7: update and next-order sums, one error pair per 2 cycles
     - 392
   * - 8 order turnarounds (drain, normalize, reciprocal, k, first update)
     - 8 x 15 = 120
   * - step-up to direct form
     - 16
   * - extrapolate 32 samples
     - 32 x 6 = 192
   * - hold for a window read of this gate at the top
     - up to 72
   * - commit, pointer update, status
     - 20
   * - total
     - 836 of 900

The order turnaround, from the last accumulation of one order to the first
error update of the next, takes at most 15 cycles, the reciprocal included.

The testbench measures both figures at the ports:

* ``refill_cycles``: after a gap start, one sample per gate is sent at once.
  Each waits in the FIFO until its gate's refill is committed, so the accepted
  beats show the commit times. The figure is the longest interval between the
  commits of consecutive gates of one partition, and the first gate's is
  counted from the gap start. The run also checks that all 128 gates are
  committed within 29,375 cycles of the last pre-gap sample.
* ``spectrum_cycles``: the longest interval between the first bins of
  consecutive gates in a line, with the output never stalled.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - clock
     - func
     - shift
     - registers
   * - ``clk_core``
     - 117.5 MHz, 8.51 ns
     - 25 MHz, 40 ns
     - everything but the input side
   * - ``clk_bf``
     - 80 MHz, 12.5 ns
     - 25 MHz, 40 ns
     - input registers and the FIFO write side

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). The two clocks stay asynchronous in shift
mode, so every scan chain holds one domain. Every register is a scan flop, and
every clock gate is ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
forced open by ``scan_en``. Chains hold at most 500 flops.
