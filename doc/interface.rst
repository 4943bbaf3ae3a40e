Interface
=========

This note gives what is seen at the ports of ``doppler_gapfill`` and of its
hardened partition ``gate_partition``, and the outcome wherever two requests can
meet on one address or resource. It is written so that a testbench can be built
from it alone, together with the numerics in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 
     - core clock, 117.5 MHz (8.51 ns)
   * - ``clk_bf``
     - in
     - 
     - beamformer stream clock, 80 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_bf_n``
     - in
     - async
     - beamformer-side reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - ``clk_bf``
     - I in bits 31:16, Q in bits 15:0, two's complement; or packet payload
   * - ``s_axis_tuser[9:0]``
     - in
     - ``clk_bf``
     - packet type in bits 9:7, gate or register address in bits 6:0
   * - ``s_axis_tlast``
     - in
     - ``clk_bf``
     - accepted and ignored; every packet is one beat
   * - ``s_axis_tvalid``
     - in
     - ``clk_bf``
     - beat valid
   * - ``s_axis_tready``
     - out
     - ``clk_bf``
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata[15:0]``
     - out
     - ``clk_core``
     - one log-power bin
   * - ``m_axis_tlast``
     - out
     - ``clk_core``
     - high on the last bin of gate 127 of a display line
   * - ``m_axis_tvalid``
     - out
     - ``clk_core``
     - bin valid
   * - ``m_axis_tready``
     - in
     - ``clk_core``
     - downstream accepts the bin
   * - ``scan_en``
     - in
     - static
     - scan shift enable, which also holds every clock gate open; 0 in
       functional mode
   * - ``test_mode``
     - in
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_in[43:0]``
     - in
     - shift
     - chain inputs; 3:0 are the top's ``clk_bf`` chains, 11:4 its
       ``clk_core`` chains, and 8n+19:8n+12 those of partition n
   * - ``scan_out[43:0]``
     - out
     - shift
     - chain outputs, numbered as ``scan_in``

The AXI4-Stream handshakes follow the AXI4-Stream rules: a beat moves on a
rising edge where ``TVALID`` and ``TREADY`` are both high, and a source holds
``TVALID`` and its payload until the beat moves.

Input packets
-------------

Every beat on ``s_axis`` is one packet. Packets are decoded in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - type
     - name
     - ``tuser[6:0]``
     - ``tdata``
   * - 0
     - sample
     - gate 0 to 127
     - I (31:16) and Q (15:0) of the gate's next slow-time sample
   * - 1
     - gap start
     - ignored
     - gap length L in samples, bits 7:0 (0 to 255); bits 31:8 ignored
   * - 2
     - configuration write
     - register address
     - register value
   * - 3
     - line start
     - ignored
     - ignored
   * - 4 to 7
     - unknown
     - ignored
     - ignored; the packet is consumed and has no effect

A sample goes to partition ``gate[6:5]`` as local gate ``gate[4:0]``.

A gap start goes to all four partitions whatever its gate field holds. Each
partition then refills its 32 gates in order 0 to 31. The number of predicted
samples per gate is ``F = min(L, FILL_LIMIT, 32)``. With ``F = 0`` the gap
start has no effect. A gap longer than 32 samples is filled with 32
predictions, and the remaining missing slots are simply not written: the next
real sample follows the 32nd prediction.

A line start makes the top compute the spectra of gates 0 to 127, in order,
from each gate's 64 newest samples at the time its window is read, which
include every sample decoded before the line start.

Flow control inside the block
-----------------------------

The configuration decoder takes one packet a cycle from the head of the input
FIFO, unless one of these holds it there. A held packet blocks the packets
behind it, and the FIFO then fills and lowers ``s_axis_tready``.

* A sample for gate g is held while g's partition has a refill pending or in
  progress for g, that is until g's predictions and write pointer have been
  committed to the history memory. A real sample therefore always lands after
  the predictions of the gap that preceded it.
* A gap start, also one with ``F = 0``, is held until every partition has
  finished the previous refill. Gap starts never overlap, and none is dropped.
* Configuration writes, line starts and unknown packets are never held.

A line start that arrives while a line is being computed is kept pending (one
deep) and starts the next line as soon as the current one has sent its last
bin. A second line start while one is pending is merged with it.

Registers
---------

Registers are written by configuration packets and cannot be read back.
Writes to addresses not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - 0
     - 1
     - ``WINDOW_EN``: 1 applies the Hann window, 0 a rectangular window
   * - 0x01
     - ``LOG_OFFSET``
     - 15:0
     - 0
     - subtracted from every log-power bin, with the result floored at 0
   * - 0x02
     - ``FILL_LIMIT``
     - 5:0
     - 32
     - most predictions per gate and gap; values above 32 act as 32, and 0
       turns refilling off
   * - 0x03
     - ``WALL_BINS``
     - 3:0
     - 0
     - from release 2.3: N, the bins next to DC that are sent as 0; bin k of
       every gate is blanked when min(k, 64 - k) < N

``CONTROL``, ``LOG_OFFSET`` and ``WALL_BINS`` are sampled when a line starts
and hold for the whole line, so a write during a line takes effect at the next
line start, and a write between a pending line start and its start takes
effect at that start. ``FILL_LIMIT`` is sampled when a gap start is decoded.
Bits of a packet's value above a register's width are ignored.

``WALL_BINS`` hides the clutter that the wall filter leaves next to DC. With
N = 0 nothing is blanked and the output is that of release 2.2 bit for bit.
N = 1 blanks k = 0, N = 2 blanks k = 0, 1 and 63, and N = 15 blanks 29 bins
(k = 0 to 14 and 50 to 63). A blanked bin is sent as 0 whatever
``LOG_OFFSET`` holds, the value that a zero power gives. Blanking changes no
cycle count, ``m_axis_tlast`` or back-pressure. In releases 2.2 and earlier a
write to 0x03 is ignored.

Output stream
-------------

A line sends 128 x 64 beats: for gate 0 to 127, bins k = 0 to 63 in natural
order (k = 0 is DC, k = 32 is half the pulse repetition frequency). Each beat
carries the 16-bit log-power value of the specification. ``m_axis_tlast`` is
high on the beat of gate 127, bin 63, and low elsewhere. Back-pressure on
``m_axis_tready`` stalls the spectrum pipeline without loss; the line then
takes longer than 128 x 256 cycles.

Resets
------

Each clock domain has its own reset. Both are asserted asynchronously and
released through a two-stage synchronizer of their own domain. In
``test_mode`` the synchronizers are bypassed.

The minimum lengths, the sequence inside the FIFO and the outcome of each
reset alone are given in the specification, section Resets.

* No port accepts a transfer while the logic behind it is in reset.
  ``m_axis_tvalid`` is low while the core is in reset. ``s_axis_tready`` is a
  ``clk_bf`` register that falls at once with either reset and stays low until
  both resets have ended and every partition's zero-fill is done.
* A reset has ended when its pin is released. No beat is taken between that
  release and the end of the flush that follows, so no beat accepted after a
  reset has ended is ever flushed.
* A core reset clears all core registers, the FIFO and every gate's history
  (zero-fill of both history memories of each partition, 512 cycles) and write
  pointer. Registers return to their reset values.
* A beamformer reset clears the input registers and the FIFO. Packets already
  taken from the FIFO are unaffected; packets still in the FIFO are lost.

Partition ports
---------------

``gate_partition`` has one clock and no clock-domain crossing. Every input is
registered at the pin, and every output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``clk_core``
   * - ``rst_n``
     - in
     - synchronized core reset, active low; timed as an ordinary input
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - the partition's scan chains
   * - ``cmd_valid``
     - in
     - a command is presented; it is always taken in the cycle after it is
       registered
   * - ``cmd_gap``
     - in
     - 0: sample, 1: gap start
   * - ``cmd_gate[4:0]``
     - in
     - local gate of a sample
   * - ``cmd_data[31:0]``
     - in
     - sample (I in 31:16, Q in 15:0), or for a gap start the fill count F in
       bits 5:0 (0 to 32)
   * - ``init_done``
     - out
     - high once the zero-fill after reset has finished
   * - ``refill_busy``
     - out
     - high from the cycle a gap start with F > 0 is taken until gate 31's
       predictions and pointer are committed
   * - ``refill_count[5:0]``
     - out
     - number of gates whose refill is committed in the current refill (0 to
       32); gate g is pending while ``refill_busy`` is high and
       ``g >= refill_count``
   * - ``win_req_valid``
     - in
     - window read request
   * - ``win_req_ready``
     - out
     - request accepted when high together with ``win_req_valid``
   * - ``win_req_first``
     - in
     - first request of a window: the partition latches the gate's write
       pointer
   * - ``win_req_last``
     - in
     - last (32nd) request of a window
   * - ``win_req_gate[4:0]``
     - in
     - local gate
   * - ``win_req_word[4:0]``
     - in
     - word offset from the word that holds the oldest sample
   * - ``win_rsp_valid``
     - out
     - read data valid; responses come in request order
   * - ``win_rsp_data[63:0]``
     - out
     - the history word: even slot in 31:0, odd slot in 63:32
   * - ``win_rsp_ptr[5:0]``
     - out
     - the pointer latched at the window's first request (slot of the oldest
       sample)

Timing seen at these ports:

* ``win_req_ready`` drops for a cycle when a sample write takes the memory of
  the requested gate, and while up to three requests wait for that memory.
* A read response comes 5 cycles after its request is accepted, later when
  sample writes take the memory.
* ``refill_busy`` rises 2 cycles after the gap start reaches the pins.
* Commands before ``init_done`` rises, and gap starts while ``refill_busy`` is
  high, are ignored. A fill count above 32 counts as 32.

The top never sends a gap start while any partition has ``refill_busy`` high,
never sends a sample for a pending gate, and has at most one window open per
partition. ``win_rsp_valid`` has no back-pressure: the top takes every
response.

History ring
------------

Each gate owns 64 slots of one IQ sample each and a write pointer P, the slot
of the oldest sample and of the next write. Gates 0 to 15 are in the first
history memory and gates 16 to 31 in the second, at word address
``32 x gate[3:0] + slot / 2``, with even slots in the low half of a word.

* A sample for gate g is written at slot P, and P advances by one (mod 64).
* A refill of F samples writes predictions 0 to F-1 at slots P to P+F-1 and
  advances P by F, all in one commit.
* A window read for gate g at word offset w reads word ``(P/2 + w) mod 32``
  with P latched at the first request, so offsets 0 to 31 cover all 64 slots
  once. When P is odd, the word at offset 0 holds the newest sample in its low
  half and the oldest in its high half.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - sample write and any other access to the same history memory in one
       cycle
     - the sample write is served at once; it never waits. Fixed priority on
       each history memory: sample write, then window read, then commit write,
       then estimator read. A request that loses waits for the next cycle.
   * - window read of gate g and the commit of g's predictions
     - the window holds either the 64 samples before the gap or the samples
       with all F predictions in place, never a mix. A commit of g waits while
       a window of g is open, and a window read of g that meets g's commit
       (even in the cycle the commit is decided) waits until the commit ends.
   * - window read of gate g and a write to g of a sample decoded after the
       line start
     - the sample lands at the latched P, the slot of the oldest sample, which
       the first request reads (the oldest word is read first). The window
       keeps the sample that was oldest when the window was opened if the
       write comes after the read of its word, and gets the new sample
       otherwise. Both outcomes are allowed. A further sample for g during the
       same window read lands at the next slot in the same way, and the window
       gets the old or the new content of each slot written.
   * - estimator reads of gate g and a sample write to g
     - cannot meet: samples for a pending gate are held in the FIFO
   * - commit of gate g and a sample write to gate h of the same memory
     - the sample write goes first; the commit waits a cycle
   * - two gap starts
     - the second waits in the FIFO until all partitions are idle
   * - configuration write during a refill or a line
     - takes effect as stated under Registers; a refill or line in progress is
       unaffected
   * - line start during a line
     - kept pending, one deep, as above
   * - FFT buffers: load of gate g+1 and read-out of gate g
     - use different buffers (ping-pong); the order is fixed by the pipeline
       and the two never touch one buffer in the same cycle
   * - error memory: error updates and prediction staging
     - one gate is in work at a time in each partition, so the phases follow
       each other and never meet
