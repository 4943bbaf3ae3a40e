Top back end
============

Run 09 of the table: the top at the derived outline (3459.84 x 2162.16 um)
with the four routed partitions as hard macros, through the clock tree,
routing, fill and the merged GDS.

Constraints. The first placement on the new outline read WNS -10.9 ns. Two
faults of the top's flow SDC caused it: each clock's input delay on the test
inputs was paired with the other clock's registers, and the crossing bounds
named synchronizers that the RTL does not have, so the core reset's crossing
into ``clk_bf`` was timed as a synchronous path::

    Startpoint: u_core_reset_sync/stage[1] (clk_core)
    Endpoint: u_stream_input/u_core_reset_seen/stage (clk_bf)
    -4.59   slack (VIOLATED)

Both were fixed in the SDC (commit ``79cf052``), and the placement then read
-0.33 ns before any repair.

Partition clock balance. The tree builder aims the top's registers at each
partition's latest internal register, which left the top's registers 0.11 to
0.19 ns late against the partitions' registers. One buffer in front of each
partition clock pin brings the balance within 0.04 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - strip utilization
     - slow setup
     - slow hold
     - fast hold
     - overflow
   * - placement
     - 27,125
     - 47.3%
     - -0.33 (TNS -2.56)
     - -0.01
     - 
     - 0
   * - clock tree
     - 27,664
     - 48.1%
     - +0.102
     - +0.245
     - +0.100
     - 
   * - global route, after repair
     - 28,438
     - 49.0%
     - +0.847
     - +0.270
     - +0.100
     - 1 track
   * - final
     - 28,447
     - 49.0%
     - +0.828
     - +0.153
     - +0.047
     - 0 router violations

A sign-off run of slack, electrical, clocks, parasitics, antenna and routing
on the final DEF passed every check: setup +0.936 ns (func, slow), hold
+0.038 ns (fast), clock skew 0.105 ns, clock slew 68 ps. The spread over all
``clk_core`` sinks, partition registers included, was 0.216 ns (slow) and
0.093 ns (fast), against 0.6 ns. The stricter antenna deck found nothing in
the merged GDS.

Open: the strip is at 49.0%, since the outline assumed more growth after
placement than came; 133 clock wire pieces below Metal4 remain, each 0.3 to
3.8 um, at pin access and minimum-area patches; the fast-corner hold margin
is small (+0.038 ns at sign-off).
