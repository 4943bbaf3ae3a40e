Integration notes
=================

``doppler_gapfill`` is placed in the scanner as one hard macro of 3193.92 x
1995.84 um in release 2.2, 3241.92 x 2026.08 um in releases 2.1 and 2.0
(3289.92 x 2056.32 um in release 1.1). It holds four copies of the hardened partition ``gate_partition``
in a 2x2 grid, a strip of top-level logic 332.64 um high across the full width
between the north and south rows, and 18 SRAMs. The beamformer stream and the
clocks enter on the west edge, and the spectrum leaves on the east edge. The
block routes on Metal1 to TopMetal2. The scanner routes its own nets over it
on the reserved Metal5 tracks and connects VDD and VSS on the TopMetal2
straps.

Layout figures below come from run 26 of the run table, the ``make signoff``
of release 2.0 in a fresh clone (commit ``b9cac65``, RTL ``1861a41``), read
from its routed databases and sign-off runs, with release 1.1's (run 18,
commit ``f1c2035``) beside them where they differ. Both gave SIGNOFF PASS at
both levels, and every check of the project's passed. Run 28, a plain
``make signoff`` from a clean checkout of ``8be683b``, rebuilt release 2.0's
GDS byte for byte with the same figures. Release 2.0 has the
same RTL, ports, clocks, modes and rules as release 1.1, with a smaller
outline and the partition's memories in columns (floorplan note, Derivative
outline). The items under Open items still stand.

Release 2.1 is release 2.0's block with a planned clock tree, the partition's
input registers at its pins and the partition's reset on a budget of its own
(floorplan note, Clock tree plan). Its ports, pins, outline, abstract,
modes and rules are release 2.0's. What the scanner sees change is the
block's clock insertion delay (Port budgets) and its power. Its figures come
from run 33, ``make signoff VARIANT=lowpower SIGNOFF_FLAGS=--record`` in a
clean clone of ``282dd6a``, and stand first in Results.

Release 2.2 is release 2.1's block on a smaller outline: the partition is
1586.88 x 831.60 um, the die 3193.92 x 1995.84 um (6.375 mm2 against 6.568),
with the same strip of 332.64 um, channel of 20.16 um, memory columns, ports,
clocks, modes and rules (floorplan note, Area recovery). What the scanner
sees change is the outline, the pins' heights within the strip, the number of
reserved tracks (1,188), the block's clock insertion delay and its power. Its
figures come from run 39, ``make signoff VARIANT=compact
SIGNOFF_FLAGS=--record`` in a clean clone, and are given below beside
release 2.1's where they differ.

Release 2.3 is release 2.2's block with one new register, ``WALL_BINS`` at
address 0x03, which blanks the spectrum's bins next to DC (interface note,
Registers). It was added by an ECO on release 2.2's routed top (architecture
plan, Functional ECO after release 2.2), so its outline, ports, pins,
partitions, grid, reserved tracks, abstract and rules are release 2.2's, and
the partition is release 2.2's GDS byte for byte. What the scanner sees
change is the register, one top chain 16 flops longer (Scan), and the
block's timing views. With ``WALL_BINS`` at its reset value of 0 the block's
output is release 2.2's bit for bit.

Release 2.4 is release 2.3's block with ``s_axis_tready`` cleared at once by
either reset (Resets). It was added by a second ECO on release 2.3's routed
top, one gate and one buffer, so everything the scanner places and routes
against is release 2.3's. What the scanner sees change is the port's
behaviour around a core reset, the clock layer script of ``rules/`` with the
per-net layer command beside it (Hand-off views), and the block's timing
views. Its figures come from run 50, ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone of ``eb7949d``.

Placement inside the block
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - instance
     - orientation
     - lower left corner (um), releases 2.1 and 2.0 (release 1.1); release
       2.2
     - place
   * - ``u_partition_0``
     - R0
     - 0, 1179.36 (0, 1194.48); 0, 1164.24
     - north-west
   * - ``u_partition_1``
     - MY
     - 1631.04, 1179.36 (1655.04, 1194.48); 1607.04, 1164.24
     - north-east
   * - ``u_partition_2``
     - MX
     - 0, 0
     - south-west
   * - ``u_partition_3``
     - R180
     - 1631.04, 0 (1655.04, 0); 1607.04, 0
     - south-east

The strip runs from y = 846.72 to 1179.36 um (861.84 to 1194.48 um in release
1.1, 831.60 to 1164.24 um in release 2.2), and the channel between west and east partitions is 20.16 um wide. Every partition has its pins on the edge
that faces the strip, near the vertical centre line of the die.

Pins
----

The signal pins of the block are Metal3 shapes of 0.72 x 0.20 um on the
strip's ends, but the two clocks, which are Metal5 shapes of the same size on
tracks between the reserved ones, so that the clock nets stay on Metal4 and
Metal5 from the port on. The exact shapes are in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 36

   * - ports
     - edge
     - layer
     - y of the pin centres (um)
   * - ``clk_core``, ``clk_bf``
     - west
     - Metal5
     - 1019.76, 1027.74
   * - ``rst_core_n``, ``rst_bf_n``
     - west
     - Metal3
     - 967.68, 977.76
   * - ``s_axis_tdata[31:0]``, ``s_axis_tuser[9:0]``
     - west
     - Metal3
     - 969.36 to 1065.12
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - west
     - Metal3
     - 1043.28, 1046.64, 1155.84
   * - ``scan_en``, ``test_mode``
     - west
     - Metal3
     - 1055.04, 1018.08
   * - ``scan_in[43:0]``
     - west
     - Metal3
     - 871.92 to 1184.40
   * - ``m_axis_tdata[15:0]``, ``m_axis_tlast``
     - east
     - Metal3
     - 971.04 to 1014.72
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - Metal3
     - 964.32, 966.00
   * - ``scan_out[43:0]``
     - east
     - Metal3
     - 871.92 to 1184.40
   * - ``VDD``, ``VSS``
     - full width
     - TopMetal2
     - straps, see Supplies

The pin heights above are release 1.1's; release 2.0's are in its abstract,
on the same edges and layers within the strip's stretch of y = 846.72 to
1179.36 um (``clk_core`` at 1023.12 um, ``clk_bf`` at 1058.40 um, the scan
ports from 856.80 to 1169.28 um). Release 2.2's lie within y = 831.60 to
1164.24 um: ``clk_core`` at 986.16 um and ``clk_bf`` at 994.14 um on Metal5,
``rst_core_n`` and ``rst_bf_n`` at 930.72 and 942.48 um, the stream from
934.08 to 1031.52 um, the output from 949.20 to 1006.32 um and the scan ports
from 841.68 to 1154.16 um (read from run 39's routed top). The ports and their meaning are in the
interface note. The partition has all 152 signal pins on its south edge (as
drawn for the north-west place), on Metal4, 0.20 x 0.72 um, between x =
1241.76 and 1508.16 um in releases 2.2, 2.1 and 2.0 (1240.32 and 1624.80 um
in release 1.1).
Its supply pins are TopMetal1 straps over its full height.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - clock
     - func
     - shift
     - registers
   * - ``clk_core``
     - 117.5 MHz, 8.51 ns
     - 25 MHz, 40 ns
     - everything but the input side, all four partitions
   * - ``clk_bf``
     - 80 MHz, 12.5 ns
     - 25 MHz, 40 ns
     - input registers and the write side of the input FIFO

The two clocks are asynchronous in both modes. The constraints are in
``constraints/``. ``doppler_gapfill.func.sdc`` and
``doppler_gapfill.shift.sdc`` set the mode and read the shared
``doppler_gapfill.sdc``, and the partition has the same three files. They set:

* setup uncertainty 0.26 ns and hold uncertainty 0.05 ns on both clocks
* derates of 0.95 early and 1.05 late on cells and nets
* ``scan_en`` and ``test_mode`` as constants of each mode
* a ``sg13g2_buf_2`` driving every input and 20 fF on every output
* the port budgets below
* 8.0 ns without clock latency, and no hold check, on the crossings between
  the clocks (Gray pointers, flush handshake, reset levels and FIFO words) and
  from the reset ports

Every exception has its reason beside it in the SDC. Run 18 counted 14
exceptions at the top and 4 in the partition. The skew within a domain, over
every sink including the partitions' registers and the memory clock pins, is
held to 0.6 ns at every corner.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
on the second edge of its own clock. Both clocks must run during and after a
reset. At power-up the scanner should:

#. Run both clocks, with ``scan_en`` and ``test_mode`` low.
#. Hold ``rst_core_n`` and ``rst_bf_n`` low together for at least 3
   ``clk_core`` and 2 ``clk_bf`` cycles. The FIFO's control registers are
   cleared only while both are low.
#. Release both, in either order.
#. Wait for ``s_axis_tready``. Each partition first writes zeros through both
   history memories (512 cycles), so ready rises about 524 ``clk_core``
   cycles after ``rst_core_n`` rises.
#. Send any configuration writes, then samples, gap starts and line starts.

Either reset may also be asserted alone at any time, with these minimum
lengths (specification, Resets, which also gives the outcome at the ports):

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - reset
     - minimum low time
     - ports
   * - ``rst_core_n``
     - 3 ``clk_core`` cycles (25.5 ns)
     - ``m_axis_tvalid`` and ``s_axis_tready`` low at once, ``s_axis_tready``
       high again about 524 ``clk_core`` cycles after the release
   * - ``rst_bf_n``
     - 2 ``clk_bf`` cycles (25 ns)
     - ``s_axis_tready`` low at once, high again 17 ``clk_core`` cycles after
       the release
   * - both, at power-up
     - an overlap of 3 ``clk_core`` and 2 ``clk_bf`` cycles
     - as for a core reset

A core reset clears the whole core side, the FIFO and every gate's history. A
beamformer reset clears the input registers and the FIFO, and packets still in
the FIFO are lost. No beat is taken while either reset is low, or after its
release until the FIFO has been flushed, so a beat that the block accepts is
never lost to a reset that has ended. In ``test_mode`` the reset synchronizers are bypassed and
the tester drives the resets directly, changing them only while both clocks
are stopped.

Port budgets
------------

The scanner's share of each stream period is the delay outside the block.

.. list-table::
   :header-rows: 1
   :widths: 38 12 25 25

   * - ports
     - clock
     - outside, func (max)
     - outside, shift (max)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid`` (in)
     - ``clk_bf``
     - 5.6 ns of 12.5 ns (45%)
     - 18.0 ns of 40 ns (45%)
   * - ``s_axis_tready`` (out)
     - ``clk_bf``
     - 5.6 ns
     - 16.0 ns (40%)
   * - ``m_axis_tready`` (in)
     - ``clk_core``
     - 3.4 ns of 8.51 ns (40%)
     - 18.0 ns
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (out)
     - ``clk_core``
     - 3.4 ns
     - 16.0 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_bf``
     - not timed
     - 18.0 ns in, 16.0 ns out
   * - ``scan_in[43:4]``, ``scan_out[43:4]``
     - ``clk_core``
     - not timed
     - 18.0 ns in, 16.0 ns out
   * - ``rst_core_n``, ``rst_bf_n``
     - none
     - at most 8.0 ns to every register they reach
     - as func

The minimum delay outside is 0 on every stream and scan port, so hold is
checked with the scanner's path taken as zero. The budgets count from the mean
arrival of the port's clock at the block's own registers of that clock, at
each corner, not from the clock pin. At the scanner's level the 5.6 ns and
3.4 ns therefore start at the clock edge on the block's clock pin plus the
block's mean insertion delay. Sign-off also holds the registers on port paths
within 2% of the period or 300 ps of that mean.

The block's mean insertion delay of ``clk_core`` at its own registers is
2.172 ns at the slow corner in release 2.1 (sign-off figure
``clock_latency_ns``, run 33), against 1.898 ns in release 2.0 (run 26): the
top's registers are clocked about 0.25 ns later to meet the partitions' new
tree. In release 2.2 it is 2.058 ns (run 41, on the kit's Liberty). The
scanner's budgets above count from that mean, so they do not move.

Inside the block, the partition ports are registered on the partition side,
and the side that captures a path between the levels gets 2.0 ns from the
partition pin to its register. In release 2.1 the partition's input
registers stand by their pins (at most 40.7 um away), and its reset
``rst_n`` has its own budget in both modes: 4.0 ns from the pin to the
recovery check of its registers, the top the rest of the period. The top
delivers the reset from its synchronizer in the strip; flat timing of release
2.0 had 4.18 ns to spare on those paths. The partition's clock latency, mean
over its registers at the slow corner, is 1.302 ns in release 2.1 against
1.127 ns in release 2.0, and 1.232 ns in release 2.2 (run 41, on the kit's
Liberty); its timing views carry it, and the top's tree is balanced to it.

Scan
----

Every register is a scan flop, and every clock gate is ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper, held open by ``scan_en``. The flops are
swapped after the floorplan and stitched by location after a first global
placement (``flow/common/scan_swap.tcl`` and ``scan_stitch.tcl``), and every
chain holds one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 15 15

   * - chains
     - ports
     - clock
     - flops
     - longest
   * - top, 4 chains
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_bf``
     - 1,426
     - 357
   * - top, 8 chains
     - ``scan_in[11:4]``, ``scan_out[11:4]``
     - ``clk_core``
     - 2,917 (2,933 from release 2.3)
     - 365 (381 in chain 10 from release 2.3)
   * - partition n, 8 chains each
     - ``scan_in[8n+19:8n+12]``, ``scan_out[8n+19:8n+12]``
     - ``clk_core``
     - 3,193 each
     - 400

That is 44 chains and 17,115 flops (run 18), 17,131 from release 2.3. Its 16
new flops (``WALL_BINS``, its line-start copy, the log-power stage's bin count
and blank flag) sit in chain 10, 8 ahead of
``u_config_decoder/control_log_offset[0]`` and 8 ahead of
``u_log_power/valid[0]``, so a full load still takes 400 shifts. In shift mode ``scan_en`` and
``test_mode`` are both 1 and the tester drives 25 MHz on both clock ports, so
a full load takes 400 shifts (16 us). ``test_mode`` bypasses the reset
synchronizers and has no other use. The partition's ``test_mode`` pin is not
read, since its reset comes from the top's synchronizer. In functional mode
both are 0 and the scan ports are not timed.

The scan shift simulation pushes a pattern through every chain of the final
netlists of both levels (``make check-scan-partition``, ``check-scan-top``).
The constraints time two modes, func and shift. A capture cycle (``scan_en``
low with ``test_mode`` high) has no mode of its own, and no capture pattern
has been simulated.

Supplies
--------

The block has one supply domain, VDD and VSS at 1.2 V nominal (1.08 V at the
slow corner). Its supply pins are horizontal TopMetal2 straps over the full
die width:

* 4 um wide, 67 for each net in releases 2.1 and 2.0 (68 in release 1.1, 66
  in release 2.2)
* VDD centred at y = 7.56 + 30.24 k um and VSS 15.12 um above each VDD strap
  (k = 0 to 66 in releases 2.1 and 2.0, 0 to 67 in release 1.1, 0 to 65 in
  release 2.2), so neighbouring
  straps are 11.12 um apart
* each strap a pin over its full length, which the scanner can join at
  either edge

The kit asks 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for more than 50 um (TM2.bR). A wide line of the
scanner's grid beside a strap must keep that distance. The block's own straps
stay under that width, so the rule does not arise between them.

Below TopMetal2 the strip has Metal1 rails, Metal4 and Metal5 straps and
TopMetal1 straps of its own. The Metal1 rails and Metal5 straps of the strip
end on the west and east edges between y = 850 and 1176 um (865 and 1191 um
in release 1.1, 833 and 1161 um in release 2.2), where the routed DEF shows them as VDD and VSS pins too. They
need no connection. The partitions take their supply on TopMetal1 straps
(4 um, pitch 60.48 um; 27 for VDD and 26 for VSS in releases 2.1 and 2.0,
27 for each in release 1.1, 26 for each in release 2.2), which the top's TopMetal2 straps cross and join.

The static IR drop limit is 3% per rail, shared as 2% inside a partition and
1% at the top, since the drops of the levels add. Each level was analysed at
the workload's power with ideal supplies at its own straps, TopMetal1 for the
partition and TopMetal2 for the top. The figures under Results therefore leave
out everything above the top's straps, the scanner's grid, bumps and package
included.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track across the block belongs to the scanner, partitions
included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - layer, direction
     - Metal5, horizontal
   * - track pitch, wire width
     - 0.42 um, 0.20 um (the kit's)
   * - origin
     - the block's lower left corner, tracks at y = 0.42 n um
   * - reserved tracks
     - n = 4k + 2, the third of every four, at y = 0.84 + 1.68 k um
   * - count and extent
     - releases 2.1 and 2.0: 1,206 tracks (k = 0 to 1205), each over the
       full width from x = 0 to 3241.92 um; release 1.1: 1,224 tracks (k = 0
       to 1223) to x = 3289.92 um; release 2.2: 1,188 tracks (k = 0 to 1187)
       to x = 3193.92 um
   * - in the block
     - an obstruction one wire wide on every reserved track, at both levels
       (``flow/common/rules.tcl``, on the grid of ``flow/common/tracks.tcl``)

The partitions sit on a 15.12 um grid in y (nine reserved pitches), and every
partition is a multiple of 15.12 um high. A partition's own 504 reserved
tracks (513 in release 1.1, 495 in release 2.2), counted from its own origin, therefore land on the top's in all four
copies, mirrored or not. The block's Metal5 supply straps lie midway between
two reserved tracks, and no via of the block reaches Metal5 on a reserved
track. A scanner net on a reserved track can cross the whole block from west
to east, but it cannot connect to anything inside.

Manufacturability rules
-----------------------

The rule script ``flow/common/rules.tcl`` reads the installed kit and applies
the rules at both levels at build time. ``scripts/check_routed_rules.tcl``
then checks them on the routed databases (``make check-rules-partition`` and
``make check-rules-top``, both part of ``make checks``).

.. list-table::
   :header-rows: 1
   :widths: 24 26 34 16

   * - rule
     - applied
     - checked on the routed database
     - runs 26 and 18
   * - one site of padding on each side of every flip-flop and every cell
       with five or more signal pins
     - list of 21 masters taken from the kit's Liberty, placement padding of
       0.48 um on each side
     - every listed cell has a free site on both sides (fill counts as free),
       and the list equals the one that the flow padded
     - pass at both levels
   * - every fourth Metal5 track reserved
     - an obstruction on each reserved track
     - every Metal5 wire and via of the block, signal and supply, stays
       farther from a reserved track than the kit's spacing. Each partition
       copy's tracks land on the top's
     - pass at both levels and for all four copies
   * - clock nets above the leaf level on Metal4 and Metal5 only
     - the router's clock layer range, a layer range of its own for each
       upper clock net, cells on those nets placed clear of the Metal4 straps
       and of each other's pins, those nets routed before all others, and
       double spacing on the upper half of each tree's levels only
     - nets are traced from the clock ports through buffers, inverters and
       clock gates. A net that reaches no register clock pin, or that reaches
       a partition clock pin, has no wire below Metal4 but pin stubs within
       0.5 um of a cell
     - pass at both levels

Results
-------

These are the figures that the closure runs change, apart from the size and
utilization under Size by unit. Each row names the run that made it: run 41
for release 2.2 first (2.2:, on the kit's Liberty at slow and fast), run 33
for release 2.1, then run 26 for release 2.0 (2.0:), and release 1.1's
figure of run 18 (1.1:).

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 28 10

   * - figure
     - target
     - partition
     - top or whole block
     - run
   * - setup slack, slow corner, 5% OCV
     - 0 or more
     - 2.2: +0.322 ns; +0.351 ns (sign-off), +0.172 ns on the kit's Liberty (run 36); 2.0: +0.075 ns; 1.1: +0.410 ns
     - 2.2: +0.119 ns, +0.118 ns flat; +0.484 ns (sign-off), +0.172 ns flat; 2.0: +0.957 ns, +0.293 ns flat; 1.1: +0.819 ns, +0.310 ns flat
     - 41, 33, 26, 18
   * - hold slack, slow and fast corners
     - 0 or more
     - 2.2: +0.037 ns; +0.066 ns (sign-off); 2.0: +0.090 ns; 1.1: +0.059 ns
     - 2.2: +0.052 ns, +0.037 ns flat; +0.049 ns (sign-off), +0.038 ns flat at fast; 2.0: +0.076 ns, +0.033 ns flat; 1.1: +0.041 ns, +0.028 ns flat
     - 41, 33, 26, 18
   * - skew of ``clk_core`` over all sinks, flat
     - 0.6 ns
     - 
     - 2.2: 0.193 ns slow, 0.096 ns fast (``clk_bf`` 0.073 ns slow); 0.231 ns slow, 0.111 ns fast (``clk_bf`` 0.071 ns slow); 2.0: 0.190 ns slow, 0.141 ns fast (``clk_bf`` 0.077 ns slow); 1.1: 0.284 ns, 0.127 ns (0.062 ns)
     - 33, 26, 18
   * - static IR drop, VDD
     - 2% partition, 1% top
     - 2.2: 0.071%; 0.056%; 2.0: 0.067%; 1.1: 0.062%
     - 2.2: 0.048%; 0.062%; 2.0: 0.058%; 1.1: 0.070%
     - 41, 33, 26, 18
   * - static IR drop, VSS
     - 2% partition, 1% top
     - 2.2: 0.067%; 0.052%; 2.0: 0.071%; 1.1: 0.060%
     - 2.2: 0.051%; 0.055%; 2.0: 0.060%; 1.1: 0.060%
     - 41, 33, 26, 18
   * - power on the workload, typical corner
     - 
     - 2.2: 21.7 mW; 21.7 mW; 2.0: 26.9 mW; 1.1: 23.9 mW
     - 2.2: 110.5 mW for the whole block (goal 112 mW); 110.7 mW (goal 118 mW); 2.0: 131.5 mW; 1.1: 119.7 mW
     - 41, 33, 26, 18
   * - clock wire pieces below Metal4
     - none
     - 0 (both releases)
     - 0 (both releases)
     - 26, 18
   * - global route overflow, adjusted capacity
     - none
     - 2 tracks in 2.2 and 2.1; 3 tracks in 2.0 and 1.1
     - 0
     - 41, 33, 26, 18
   * - antenna markers, diodes counted only on a gate's own net
     - none
     - 
     - 0 markers in the merged GDS (1.1: 0)
     - 26, 18's GDS
   * - DRC
     - none
     - 0
     - 0
     - 26, 18

Power is that of the testbench's workload run, from the gap start to the end
of the display line, on the final netlists with extracted parasitics. The
whole block's figure includes the four partitions.

Size by unit
------------

The plan estimated about 17,000 cells for the partition and 14,000 for the
top, and gives no estimate per unit. The flow's flat synthesis of run 12
comes out about 9,300 cells above the estimate at each level, and its report
has no units. We therefore synthesized both levels again with every unit kept
apart (``make units``, run 14). The counts include each unit's registers, its
clock gates and, for a wrapper, its memory macro. Register counts are
flip-flops before the scan swap.

.. list-table:: Partition
   :header-rows: 1
   :widths: 30 10 11 49

   * - unit
     - cells
     - registers
     - what sets the size
   * - ``mac_lane``, 2 copies
     - 8,788
     - 740
     - four signed 16x14 multipliers a lane, with operand, product and sum
       registers (370 a lane)
   * - ``forward_extrapolator``
     - 7,185
     - 812
     - its own bank of eight 16+16-bit coefficients and the newest eight
       14+14-bit samples in flip-flops, operand selection for every product of both
       lanes from any bank entry with a normalizing shift, two 38-bit
       accumulators, and a variable shift, limit and rounding of the sum in
       one stage
   * - ``burg_estimator``, its own logic
     - 4,648
     - 575
     - 36-bit correlation and energy sums, the lane operands shared with the
       extrapolator, error rounding, the limit on k, and the commit buffer
   * - ``reciprocal``
     - 1,401
     - 156
     - normalizing shifts of three 34-bit sums and a two-bit-a-cycle divider
   * - ``history_writer``
     - 3,957
     - 611
     - 32 write pointers in flip-flops read by three requesters, the window
       request queue, a two-word 64-bit buffer for the estimator's samples,
       and 64-bit data and masks arbitrated onto two memories
   * - ``partition_sequencer``
     - 88
     - 22
     - 
   * - memory wrappers, 4 (macros included)
     - 772
     - 229
     - read data registered as it leaves each macro
   * - ``gate_partition`` itself
     - 71
     - 52
     - 
   * - units kept apart (run 14)
     - 26,910
     - 3,197
     - 
   * - flat synthesis (run 12, the same netlist in run 15)
     - 26,280
     - 3,193
     - plan: about 17,000

.. list-table:: Top
   :header-rows: 1
   :widths: 30 10 11 49

   * - unit
     - cells
     - registers
     - what sets the size
   * - ``radix4_butterfly`` with its twiddle table
     - 8,627
     - 584
     - four 24+24-bit inputs, 26-bit sums, the three-product twiddle multiply
       (one 23x15 and two 22x16 products), rounding and saturation
   * - ``fft64``, its own logic
     - 3,519
     - 309
     - window multiply (two 16x17 products), stage sequencing, and the
       buffers' address and 48-bit data paths
   * - ``window_rom``
     - 189
     - 0
     - 
   * - FFT buffer wrappers, 2 (macros included)
     - 442
     - 130
     - read data registered as it leaves each macro
   * - ``log_power``
     - 3,369
     - 274
     - six 12x12 products for two 24-bit squares, a 51-bit sum, and a
       leading-one search and normalizing shift over 49 bits
   * - ``history_arbiter``
     - 2,467
     - 1,095
     - 12 slot words and 4 response registers of 64 bits, in flip-flops
   * - ``config_decoder`` with the FIFO read side
     - 2,142
     - 248
     - a 32-way selection of 42-bit FIFO words, head registers, decode,
       configuration registers and hold rules
   * - ``stream_input``
     - 1,600
     - 1,422
     - the 32 FIFO words of 42 bits in flip-flops, one clock gate a word
   * - ``spectrum_output``
     - 1,345
     - 305
     - a 16-entry queue of 17 bits and its read selection
   * - ``reset_sync``, 4
     - 16
     - 8
     - 
   * - ``doppler_gapfill`` itself, with the four partition boxes
     - 22
     - 0
     - 
   * - units kept apart (run 14)
     - 23,738
     - 4,375
     - 
   * - flat synthesis (run 12, the same netlist in run 15)
     - 23,332
     - 4,343
     - plan: about 14,000

With the units kept apart the partition has 630 more cells (2.4%) and the top
406 more (1.7%), because flat synthesis shares and removes logic across unit
borders. Flat synthesis also keeps 4 and 32 registers fewer.

In the partition the arithmetic dominates. The two MAC lanes alone are half of
the plan's estimate, and with one lane (run 04) the partition still came to
21,259 cells. The other large part is the extrapolator, whose operand
selection is built for every product of both lanes and whose sum path is 38
bits wide. At the top the FFT is 54% of the cells. Its datapath carries 24+24
bits with three wide twiddle products, and the log-power stage adds the two
24-bit squares. About 2,600 of the top's registers hold data that has no
macro of its own (1,344 in the FIFO, 1,024 in the arbiter and 272 in the
output queue).

This gives the corrected planned size: about 26,300 cells a partition and
23,300 at the top at synthesis, and about 154,000 routed cells in all once
placement, the clock trees and repair have added theirs. Both levels stay
within the cell ceilings of their limits.

.. list-table:: Size and utilization
   :header-rows: 1
   :widths: 30 22 16 20 12

   * - figure
     - target or plan
     - partition
     - top
     - run
   * - cells at synthesis, flat
     - about 17,000 and 14,000 (plan), ceilings 34,000 and 28,000
     - 26,280
     - 23,332
     - 12
   * - cells routed
     - 
     - 31,460 (1.1: 31,660)
     - 28,431 (1.1: 28,790)
     - 26 (15)
   * - routed cells of the whole block
     - 
     - 
     - 154,271 (four partitions and the top; 1.1: 155,430)
     - 26 (15)
   * - utilization, standard cells over the core less memories and halos
     - 56%; routed check 55.5% to 59% for release 2.0, 53% to 59% for 1.1
     - 56.7% routed (1.1: 53.3%)
     - strip 55.5% routed (1.1: 55.1%)
     - 26 (15)

Hand-off views
--------------

``make handoff RUN=NAME`` writes the views for the scanner to
``build/handoff/`` from the routed databases and GDS of both levels.
``MANIFEST.txt`` there lists every file with its size and MD5, the run and the
commit, and closes with notes on how each view was made. ``make handoff-test``
runs the checks of the hand-off scripts on spoiled inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``doppler_gapfill.gds``
     - the block's merged layout with the four partitions, 18 memories and
       the kit's cells, written only when every placed master is drawn in it
   * - ``doppler_gapfill.lef``
     - abstract of the block: the die as its size, the signal pins at the
       west and east edges (Pins), VDD and VSS as the TopMetal2 straps, Metal1
       to Metal4 and TopMetal1 obstructed over the die, TopMetal2 where the
       block routes signals, and Metal5 everywhere but the reserved tracks
   * - ``doppler_gapfill_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the block in func mode at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C
   * - ``doppler_gapfill_shift_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the same in shift mode
   * - ``doppler_gapfill_func.sdc``, ``doppler_gapfill_shift.sdc``
     - constraints of each mode, resolved on the routed top
   * - ``doppler_gapfill.v``, ``doppler_gapfill_phys.v``
     - routed netlist of the top without fill and antenna diodes, and with
       them and the supply connections
   * - ``doppler_gapfill_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the top's routed layout at each corner, as the top's
       sign-off run extracted them
   * - ``scan_chains.txt``
     - every chain with its ports, clock, length and flops in shift order,
       the partitions' chains included, traced on the routed databases
   * - ``partition/``
     - the partition's GDS, abstract, timing models, netlists, SPEF and
       chains as the flow made them
   * - ``rules/``
     - the padding, reserved grid and clock layer scripts for the scanner's
       level, the router's per-net layer command that the clock layer script
       takes as a hook, the padded cells of the block's run and a note on
       their inputs and outputs

The clock rule covers every clock net of the scanner's level that reaches no
register or memory clock pin, so the nets that drive ``clk_core`` and
``clk_bf`` must run on Metal4 and Metal5 as well. ``rules/clock_layers.tcl``
selects these nets, holds each one on Metal4 and Metal5 through a per-net
layer command given as a hook (``rules/net_layers.tcl`` for the router that
built the block) and defines ``check_upper_clock_layers``, which must return
0 after routing. OpenROAD's own commands give a layer range only to all
clock or all signal nets, and count a net into a hardened block's clock pin
as a leaf. With a router that has no per-net layer command the script names
the nets in a warning, and they must be routed first on Metal4 and Metal5 by
other means. This is a known gap of the hand-off.

The abstract is written only when no Metal5 shape of the merged layout, in
the partitions and memories too, comes nearer to a wire on a reserved track
than the kit's spacing for its width. Each reserved track is left open with
0.21 um on either side, and the Metal5 obstruction carries a design rule
width of 0.2 um, so a minimum-width scanner wire fits on the track.

The kit has one calibrated set of extraction rules, which is nominal. The
sign-off command takes maximum and minimum RC as its capacitance times 1.12
and 0.88, and the SPEF of each corner is its extraction of the routed top, so
``make handoff`` runs after the top's sign-off run of the same layout and
refuses one of another. The timing models were written from those files. The
SPEF holds the antenna diodes' pins, so it is read with the ``_phys.v``
netlists. The partition's own SPEF and timing models are the flow's nominal
extraction, as the top's flow read them.

Each timing model was written in a session of its own, with only its corner's
libraries and the partition's model of the same corner, from the mode's SDC
without driving cells. The constraints name a register of each clock as the
reference of the port budgets (Port budgets), so they carry no script of the
sign-off installation. Their clock crossings name pins inside the block and
apply to the netlist. In the timing models they are inside.

NWell and pSD of the strip's edge rows reach 0.24 um past the west and east
edges of the die in the GDS, from the kit's cell layouts. The scanner's own
shapes on those layers keep the kit's spacing to them.

Open items
----------

The first four items stand in ``signoff/pending`` with their figures.

* Release 2.1's partition setup is +0.172 ns at slow on the kit's Liberty,
  alone and flat (run 36), under its +0.2 ns target; its own sign-off read
  +0.351 ns on an earlier revision of the cell library. Release 2.2 reads
  +0.322 ns on the kit's.
* Release 2.1's partition routes at 55.4% against the specification's 56%:
  the clock tree chosen by power takes 5,260 um2 of buffers against release
  2.0's 15,484 um2, and the outline is release 2.0's. Its routed floorplan
  check fails on that figure.
* Global route overflow against the adjusted capacity in the partition: 2
  tracks on 2 gcell edges in releases 2.2 and 2.1, 3 tracks on 3 edges in releases
  2.0 and 1.1, each one track over with real tracks free, where the router
  stops. The top has none. The detailed router finishes with 0 violations at
  both levels.
* Cells at synthesis above the plan's estimates at both levels, within the
  ceilings (Size by unit).
* No constraint mode covers a capture cycle, and no capture pattern has been
  simulated (Scan).
* Release 2.0's partition inputs keep +0.075 ns of setup at sign-off, since
  its input registers sit by the history writer about 1 mm from the pins;
  release 2.1 places them at the pins (+0.351 ns, now set by a scan input's
  path to its chain's first flop).
