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
macro. A read made in cycle t is therefore available from a register in
cycle t+2.

Numerics
--------

All values are two's complement integers. A complex value has an I (real) and
a Q (imaginary) part, and every operation below is applied to both parts unless
it says otherwise. ``>>>`` is an arithmetic right shift (floor).

Functions used below:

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
(``|k| <= 1``) and each part is below 1. The product ``c14 * R`` is a 14 x 16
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
below 19,777 and fits 16 bits. e ends between 0 and 8 for any ``|k| <= 1`` (at
most 5 was seen in simulation), and the RTL holds it below 11 so that the
extrapolation shift sh stays positive.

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

From release 2.3 the stage counts the bins of each gate (k = 0 to 63, in the
order of the output stream) and blanks bin k when min(k, 64 - k) < N, with N
the line's ``WALL_BINS``. A blanked bin is taken as p = 0, so it is sent as 0.
The flag is computed as the bin enters the stage and rides its pipeline to
the register that marks a zero power (architecture plan, Functional ECO after
release 2.2), so the stage keeps its latency.

Burg estimator
--------------

``burg_estimator`` refits one gate at a time. It takes the gate's 32 newest
samples, writes the eight reflection coefficients to the coefficient memory
as each is found, and leaves the F predictions in the error memory until the
sequencer commits them in one burst. It owns the ``MAC_LANES`` complex lanes,
the reciprocal and both ports of the error memory. ``forward_extrapolator``
sits inside it and runs the step-up and the predictions on the same lanes.

The numerics are those of the section Numerics, bit for bit. The only
multipliers are the lanes' 4 x ``MAC_LANES`` signed 16x14 multipliers. The
reciprocal is a divider and uses none.

Job interface
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - meaning
   * - ``start``, ``gate[4:0]``, ``fill[5:0]``
     - in
     - one-cycle pulse with the local gate and F (1 to 32), taken only while
       ``busy`` is low
   * - ``busy``
     - out
     - high from the cycle after ``start`` until the last prediction is taken
   * - ``sample_valid``, ``sample_data[31:0]``, ``sample_ready``
     - in, in, out
     - x[0] to x[31], oldest first, I in 31:16 and Q in 15:0; a beat moves
       when valid and ready are both high
   * - ``staged``
     - out
     - all F predictions are in the error memory
   * - ``commit``
     - in
     - one-cycle pulse while ``staged`` is high
   * - ``pred_valid``, ``pred_data[31:0]``, ``pred_last``, ``pred_ready``
     - out, out, out, in
     - predictions 0 to F-1 in order, ``pred_last`` on prediction F-1; data
       and valid are held while ``pred_ready`` is low

With two lanes ``sample_ready`` is high for all of the sample phase. With one
lane it is high at most every second cycle, since each sample's two sum
operations share lane 0.

Memories
~~~~~~~~

The coefficient memory holds k[m] of local gate g at address 8g + m - 1, with
kI in bits 29:16 and kQ in bits 13:0, each sign-extended to 16 bits. The
step-up reads every k back from there.

The error memory is split in areas of 32 words. Word n of an area holds the
error, sample or prediction with index n, I in 31:16 and Q in 15:0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - addresses
     - content
   * - 0x00 to 0x1F
     - samples x[0] to x[31], which are also f and b of order 0
   * - 0x20 to 0x3F
     - staged predictions 0 to 31
   * - 0x40 to 0x5F, 0x60 to 0x7F
     - f and b of orders 1, 3, 5 and 7
   * - 0x80 to 0x9F, 0xA0 to 0xBF
     - f and b of orders 2, 4 and 6

An order reads the areas of the order before and writes its own, so no
update overwrites an error that is still to be read. Port A carries the
sample writes, the f reads and writes and the prediction writes. Port B
carries the b reads and writes and the commit reads. A read is made two
cycles before its data is used.

Lanes
~~~~~

A lane registers its operands, forms four products in the next cycle and two
sums in the one after, so a result is ready three cycles after launch. The
sums are ``p0 + p1`` and ``p2 + p3``. For the two update kinds an addend
``v * 2^13 + 2^12`` is added as well, so bits 28:13 of the sum are
``v + rnd13(product)``. Negated operands keep every product within 16x14:
a 14-bit k or a negated r14 value fits its side, which -8192 would not.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - operation
     - result
     - use
   * - update f
     - ``f[n] + rnd13(k * b[n-1])``
     - limited to 16 bits, written to memory, r14 kept for the sums
   * - update b
     - ``b[n-1] + rnd13(conj(k) * f[n])``
     - as above
   * - correlation
     - ``r14(f[n]) * conj(r14(b[n-1]))``
     - added to C (36 bits per part)
   * - energy
     - ``|r14(f[n])|^2``, ``|r14(b[n-1])|^2``
     - both added to D (36 bits)
   * - quotient
     - ``|c14| * R`` for each part
     - k, limited and signed
   * - step-up
     - ``a[i] + rnd13(k[m] * conj(a[m-i]))``
     - written to the coefficient bank
   * - prediction
     - ``-a[i] * r14(z[32+t-i])``
     - added to the prediction sum

Each operation carries a tag (kind, pair index, last) through the lane, and
the result stage acts on the tag alone. The estimator and the extrapolator
never launch in the same cycle.

Schedule
~~~~~~~~

Samples. Each accepted sample is written to the error memory and rounded to
14 bits. From x[1] on, the pair (x[n], x[n-1]) gives one correlation and one
energy operation, so the first-order sums are complete four cycles after
x[31].

Passes. Pass m updates the error pairs n = m to 31 with k[m] and forms the
sums of order m + 1 on the way. With two lanes a pair takes two cycles: both
updates in the first and the sums of an earlier pair in the second. With one
lane it takes four. The sums of pair n use the r14 of f[n] and b[n-1] as they
leave the result stage, so the errors are never read back for them. Pair m
gives no sums, since f[m] of order m is not used again. The last
accumulation of a pass comes seven cycles after its last update with two
lanes and nine with one.

Turnaround. From the last accumulation (T0) to the first update of the next
pass takes 14 cycles, within the 15 allowed. The turnaround that finds k[m]
runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work
   * - T0
     - last sum added to C and D
   * - T1
     - magnitudes of C, energy shifts of 32, 16 and 8; the extrapolator
       reads k[m-1] from the coefficient memory
   * - T2
     - shifts of 4, 2 and 1, d15 and both c14 magnitudes; quotient bit 14 is
       set where d is exactly 2^33
   * - T3 to T9
     - radix-4 division, two quotient bits a cycle; step-up of order m - 1
       launched on the free lanes from T4
   * - T10
     - ``|c14| * R`` launched on lane 0
   * - T12
     - first error pair of the next pass read from both ports
   * - T13
     - k limited to -8191 .. 8191 and signed
   * - T14
     - k written to the coefficient memory; first update of the next pass
       launched

Step-up. Order m of the step-up needs k[m] and the coefficients of order
m - 1 only, so it runs in the turnaround after pass m, on lanes that are idle
from T1 to T9. Operations are launched in pairs (i, m - i), whose updates read
only a[i] and a[m - i], so the bank is updated in place. Only order 8 is
left for the end. The first prediction is launched 11 cycles after k[8] is
written with two lanes, and 14 cycles after with one.

Predictions. The eight terms of a prediction are launched oldest first, two
lanes at a time, so only the newest term waits for the prediction before it.
With two lanes that term is launched in the cycle the previous prediction
leaves its final stage, and a prediction takes four cycles. With one lane it
takes eight. The final stage shifts and limits the sum to the prediction and
rounds that to its r14 value in the same cycle. Predictions are written to
the staged area as they are made.

Commit. On ``commit`` the predictions are read from port B into a
four-entry buffer, which covers the two reads in flight when ``pred_ready``
drops. The first beat is valid four cycles after ``commit``.

Cycles per gate
~~~~~~~~~~~~~~~

We measured these at the unit's ports with the SRAM models attached, with F =
32, no stalls and ``commit`` given in the first cycle of ``staged``. The
sequencer's own cycles and any hold for a window read come on top.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - ``MAC_LANES`` = 2
     - ``MAC_LANES`` = 1
   * - samples in, first-order sums complete
     - 36
     - 67
   * - turnarounds, 8 x 14
     - 112
     - 112
   * - passes 1 to 7 (196 error pairs)
     - 427
     - 819
   * - step-up of order 8
     - 11
     - 14
   * - 32 predictions
     - 134
     - 262
   * - commit and 32 beats
     - 36
     - 36
   * - total, ``start`` to the last beat
     - 756
     - 1,310

With two lanes a gate takes 756 of its 900 cycles. One lane misses the 900 by
410, as expected. The plan's 24 cycles for the first-order sums cannot hold,
since the samples arrive one a cycle.

Coefficient limit
~~~~~~~~~~~~~~~~~

``floor(|c14| * R / 2^13)`` exceeds 8191 only when the normalized energy d is
exactly 2^33 and one part of C is exactly D / 2. Real samples do not reach
this at order 1, so the unit test forces the lattice sums at the first
turnaround to check the limit.

History writer and sequencer
----------------------------

The history writer owns both history memories of a partition. Every access
to them goes through it: the zero-fill after reset, sample writes, the top's
window reads, the commit of a gate's predictions and the estimator's reads of
the 32 samples before the gap. It also keeps the 32 write pointers, 6 bits
each and 0 after reset. The sequencer takes the gates of a refill in order and
starts the estimator, the sample stream and the commit for each one.

Memory arbitration
~~~~~~~~~~~~~~~~~~

Each history memory serves one access per cycle, and each is arbitrated on its
own with a fixed priority:

#. sample write
#. window read
#. commit write
#. estimator read

Every request comes from a register, so the priority logic in front of the
macro inputs stays at about ten gate levels. A sample write is made in the
cycle after the command reaches the pin register and never waits. A request
that loses keeps its place and tries again in the next cycle.

Zero-fill
~~~~~~~~~

After ``rst_n`` is released, both memories are written with zeros, one word
per cycle at addresses 0 to 511. ``init_done`` rises 512 cycles after the
release. Until then ``win_req_ready`` is low, and commands are ignored.

Sample writes
~~~~~~~~~~~~~

A sample for gate g goes to memory ``g[4]``, word ``32 x g[3:0] + P[5:1]``,
with the write mask on the half that ``P[0]`` selects. P advances in the same
cycle.

Window reads
~~~~~~~~~~~~

Requests enter a queue of three entries and are read from its head only. This
keeps the arbitration on registered inputs. ``win_req_ready`` is a register,
so it is high only while the queue has room for the request in the pin
register, for one more that may be accepted as ready falls, and for the next.
With the memory otherwise idle, a window of 32 requests streams without a
gap. A sample write that takes the memory holds the head for a cycle, and
ready can then drop for a cycle.

* The first read of a window latches the gate's pointer. Word offset w reads
  word ``(P/2 + w) mod 32``.
* Responses come in request order. The latched pointer travels with each read
  to ``win_rsp_ptr``, so windows sent back to back keep their own pointers.

Commit
~~~~~~

A commit writes the F predictions of the gate in work into slots P to
P + F - 1, two to a word. The predictions arrive through a two-entry buffer
whose ready output is a register, so the estimator can send one per cycle.
A prediction for an even slot is held until its pair arrives, unless it is the
last. When P is odd, the first word is written with the mask on its high half.
When P + F is odd, the last word is written with the mask on its low half. The
pointer moves to P + F in the cycle of the last write.

Estimator reads
~~~~~~~~~~~~~~~

The sample stream reads the words holding slots P - 32 to P - 1. That is 16
words, or 17 when P is odd. In that case only the high half of the first word
and the low half of the last word are used. Words land in a two-word buffer
and go to the estimator oldest first, one sample per beat. A read is made
only when the buffer has room for it, counting the reads still in flight.

Windows and commits of one gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window is open from the cycle its first request reaches the pin register
until its last read is made. The tail of one window and the start of the
next can both be inside the partition, so two open windows are tracked. Two
rules keep a window whole:

* The sequencer does not start the commit of a gate while a window of that
  gate is open.
* From the commit pulse until the pointer has moved, a read of the gate in
  commit waits at the head of the queue.

A window therefore holds its gate as it was either before the whole commit or
after it. A first request that reaches the pin register in the cycle the
sequencer decides to commit falls under the second rule and reads the gate
after the commit.

Sequencer
~~~~~~~~~

A gap start with F > 0 raises ``refill_busy`` and clears ``refill_count``. An F
above 32 in ``cmd_data[5:0]`` counts as 32. Then, for gate 0 to 31 in order,
the sequencer does the following:

#. When the estimator is idle, it pulses ``start`` to the estimator and to the
   sample stream together.
#. It waits for ``staged`` and for no open window of the gate.
#. It pulses ``commit`` to the estimator and to the history writer.
#. When the writer reports the commit done, it sets ``refill_count`` to g + 1.

``refill_busy`` falls when ``refill_count`` reaches 32. A gap start that
arrives while ``refill_busy`` is high is ignored. The estimator stays busy
until its last prediction has been taken, so the next gate cannot start
during a commit. Only 2 cycles pass between one gate's commit done and the
next gate's start.

Timing at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were measured in simulation of the partition with the
estimator RTL, without sample traffic or window reads unless stated.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - event
     - 2 lanes
     - 1 lane
   * - gap start at the pins to ``refill_busy`` high
     - 2
     - 2
   * - window request accepted to its response
     - 5
     - 5
   * - window of 32 requests, first accepted to last response
     - 36
     - 36
   * - start to the 32nd sample beat
     - 35
     - 65
   * - start to ``staged``, F = 32
     - 723
     - 1,277
   * - commit pulse to commit done, F = 32
     - 37
     - 37
   * - one gate, start to commit done, F = 32
     - 761
     - 1,315
   * - 32 gates, gap start to ``refill_busy`` low, F = 32
     - 24,418
     - 42,146

In the commit, the estimator delivers its first prediction 4 cycles after the
pulse and its 32nd prediction 35 cycles after the pulse. The writer's last
write follows 1 cycle later. A window of the gate in work can delay its
commit by up to one window, 36 cycles when the memory is quiet. This keeps a
gate within the 900-cycle budget with two lanes. With one lane, the refill
misses the budget, as the plan expects.

Top-level logic
---------------

The top runs the input stream in ``clk_bf`` and everything else in ``clk_core``.
Packets cross from one clock to the other through a 32-word FIFO, are decoded
one a cycle in ``config_decoder``, and leave as commands to the partitions. Once
a line has started, ``history_arbiter`` reads the windows of gates 0 to 127 in
turn, ``fft64`` windows and transforms each of them over its two buffers, and
``log_power`` and ``spectrum_output`` send the 64 bins.

Input FIFO
~~~~~~~~~~

The FIFO holds 32 words of 42 bits, ``s_axis_tuser`` in bits 41:32 and
``s_axis_tdata`` in bits 31:0. ``s_axis_tlast`` is not stored. The port
registers take the stream every ``clk_bf`` cycle together with a flag for an
accepted beat, and the word is written one cycle later. Every word has its own
clock gate, so the storage has no enable multiplexer.

* ``s_axis_tready`` is a register. It is high only while the FIFO has room for
  the word in the port register, the beat that may be accepted at the current
  edge and one more.
* The pointers are six bits in Gray code. Each crosses to the other clock
  through a two-stage synchronizer.
* The read side moves words into two head registers, from which the decoder
  takes one packet a cycle. The read side loads only on its own registered
  state, so a reset of the decoder cannot move the read pointer by itself.
* A held packet (see the interface note) stays in the head registers and blocks
  the packets behind it until the FIFO fills and ``s_axis_tready`` falls.

After a gap start with F > 0 the decoder counts every gate as pending for
8 cycles. A partition must therefore show ``refill_busy`` at its pin within
7 cycles of the ``cmd_valid`` that carries the gap start.

.. list-table:: Signals between the clocks
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - direction
     - crossing
   * - ``write_gray[5:0]``
     - ``clk_bf`` to ``clk_core``
     - Gray code, two-stage synchronizer
   * - ``read_gray[5:0]``
     - ``clk_core`` to ``clk_bf``
     - Gray code, two-stage synchronizer
   * - FIFO words
     - ``clk_bf`` to ``clk_core``
     - read only after the write pointer has passed the synchronizer, so they
       need a maximum delay of one ``clk_core`` period and no synchronizer
   * - ``flush_request``
     - ``clk_core`` to ``clk_bf``
     - single bit from a register, two-stage synchronizer
   * - ``flush_ack``, ``flush_due``
     - ``clk_bf`` to ``clk_core``
     - single bits from registers, two-stage synchronizers
   * - core reset, beamformer reset
     - both ways
     - the synchronized reset of one domain, through a two-stage synchronizer
       in the other; the core's also clears the ready register of ``s_axis``
       at once, and is released while that register's data input is held low

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released on the
second edge of its own clock. The registers that control the FIFO (pointers,
head registers and the flush handshake) are cleared asynchronously only when
both resets are low together, which is the case at power-up. A reset of one
domain alone reaches the FIFO through a flush handshake instead, so the running
domain never sees a FIFO signal change asynchronously to its clock. The core
side leads the handshake.

#. Block. Either synchronized reset clears the ready register at once, so
   ``s_axis_tready`` falls as soon as either reset is asserted. Once the write
   side sees the reset through its synchronizers, it holds the register's data
   input low and raises ``flush_due``. The read side stops loading packets as
   soon as it sees either reset or ``flush_due``.
#. Flush. The read side raises ``flush_request``. The write side answers with
   ``flush_ack`` once ``s_axis_tready`` is low and its last beat is written. The
   read side then empties the FIFO by moving its read pointer onto the
   synchronized write pointer and clears its head registers. It keeps doing so
   for at least four cycles, so that the write side sees the new read pointer
   before it opens, and for as long as ``flush_due`` is high. The write side
   lowers ``flush_due`` only once it sees ``flush_request`` with both resets
   over.
#. Release. When both resets have ended, ``flush_due`` is low and all four
   partitions show ``init_done``, the read side lowers ``flush_request``. The
   write side opens and lowers ``flush_ack``, and then the read side opens.

The write pointer only ever counts up. The core therefore sees it change one
bit at a time even across a beamformer reset, and only the read pointer jumps,
while the write side is blocked. A reset that arrives during the release leaves
``flush_due`` high, so the write side lowers ``flush_ack`` without opening and
the read side starts a new flush. A reset has ended when its pin is released.
``s_axis_tready`` stays low from the reset's assertion until both synchronized
resets are released and the flush is over, so no beat is taken in between, and
no beat accepted after a reset has ended is ever flushed.

Both clocks must run during and after a reset. The minimum lengths follow from
the synchronizers.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - reason
   * - ``rst_core_n``
     - 3 ``clk_core`` cycles (25.5 ns, 2.1 ``clk_bf`` cycles)
     - The read side closes on the third ``clk_core`` edge after the reset
       falls (the fourth if its synchronizer goes metastable). The decoder
       leaves reset two edges after the release, which is then the fifth edge
       or later. The ready register stays cleared until the same release, at
       least 34 ns after the fall. The write side's synchronizer has seen the
       reset by the third ``clk_bf`` edge after the fall, about 25 ns (the
       first stage can only go metastable when the fall meets an edge), and
       holds the register's data input low from then on.
   * - ``rst_bf_n``
     - 2 ``clk_bf`` cycles (25 ns, 3 ``clk_core`` cycles)
     - The write side blocks on the third or fourth ``clk_bf`` edge, and the
       ready register is held clear until the second edge after the release.
   * - both, at power-up
     - an overlap of 3 ``clk_core`` and 2 ``clk_bf`` cycles
     - The FIFO control registers are cleared only while both are low.

.. list-table:: Ports around a reset
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - after it falls
     - after it rises (measured, ``clk_core`` cycles)
   * - ``rst_core_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` low at once. Packets still in
       the FIFO or its head registers are lost.
     - ``s_axis_tready`` high again about 10 cycles after the last partition
       shows ``init_done``, 524 cycles after the release in simulation (2 for
       the synchronizer and 512 for the zero-fill of the history memories).
   * - ``rst_bf_n``
     - ``s_axis_tready`` low at once. Packets already taken by the decoder are
       unaffected, and packets still in the FIFO or its head registers are
       lost.
     - ``s_axis_tready`` high again after 17 cycles (about 12 ``clk_bf``
       cycles).

Window reads
~~~~~~~~~~~~

The arbiter reads one gate at a time in 32 requests, ``win_req_first`` on the
first and ``win_req_last`` on the 32nd. Request r (0 to 31) carries word offset
``8 (r mod 4) + r / 4``, so the offsets run 0, 8, 16, 24, 1, 9, 17, 25 and so
on. Every group of four words then holds the inputs of two first-stage
butterflies, and the oldest word is read first.

* The responses land in 12 words, three groups of four. A request is presented
  only against a free word, and the FFT frees a group once it has taken its
  eight samples.
* Gate 0 is requested when the line starts. The first request of every later
  gate waits for the FFT's fetch signal, given 11 cycles before the end of the
  previous gate's third stage, and for the last response of the previous
  window. At most one window is therefore open, and it stays open for about
  56 cycles (69 with 30% of the requests stalled).
* Each history bus has one register at the top. The word is taken from the bus
  of the partition that holds the gate.

FFT schedule
~~~~~~~~~~~~

A buffer word holds one complex point: I in bits 47:24 and Q in bits 23:0, two's
complement, with bits 63:48 written as zero. The address is the point's index in
the in-place order of the transform, so after the third stage bin k sits at the
address whose base-4 digits are those of k reversed.

The butterfly takes one point a cycle and gives one output a cycle. The two
buffers swap roles from gate to gate (r alternates between 0 and 1).

.. list-table:: One gate in the FFT
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - buffers
     - cycles
   * - load, window and first stage
     - history words to r
     - 64 and 9 to drain
   * - second stage
     - r to 1 - r
     - 64 and 9 to drain
   * - third stage
     - 1 - r to r
     - 64
   * - read-out to the log-power stage
     - r
     - 64, during the next gate's load

* A stage reads only after the last write of the stage before it, which comes
  9 cycles after its last read.
* The next gate's load needs no such wait, since it writes the buffer that the
  third stage has finished reading.
* The second stage writes the buffer that is being read out, so it starts only
  once the read-out has launched its last read.
* A bin is read out only against a credit for one of 17 places in the output
  stage (16 in its queue and the port register), so back-pressure on
  ``m_axis_tready`` stalls the read-out and then the next gate without loss.

That gives 210 cycles a gate. The unit bench measured 213 cycles between the
first bins of consecutive gates when the partitions take every request at once,
214 to 217 with 10% of the requests stalled and 226 with 30% stalled and a
slower response, all within 256. A line takes about 26,900 cycles from its
first to its last bin, and its first bin leaves about 240 cycles after the line
start is decoded.

The twiddle multiply uses three products, ``I = Wr (yI + yQ) - yQ (Wr + Wi)``
and ``Q = Wr (yI + yQ) + yI (Wi - Wr)``, and W^0 and W^16 = -j need none. Only
the first two stages multiply, and there the windowed input limits the
operands.

* A windowed sample lies in -65,536 to 65,534, so each part of a first-stage sum
  y stays within 2^18.
* A twiddle has ``|Wr| + |Wi|`` of at most 23,170, so a first-stage output has
  parts of at most 370,720. Each part of a second-stage y is then at most
  1,482,880 (below 2^21), and yI + yQ at most 2,965,760 (below 2^22).
* Every twiddle that is multiplied has parts of at most 16,305 (below 2^14).

The same bound gives third-stage parts of at most 8,388,264, so sat24 never
acts. The third stage and the log-power stage still keep the full 24 bits, and
sat24 is applied as the specification states.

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
The measured schedule is in the sections Burg estimator and History writer
and sequencer: 756 cycles a gate at two lanes and 1,310 at one, at the
estimator's ports.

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
