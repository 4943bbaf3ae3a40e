Partition back end and first sign-off runs
==========================================

Runs 07 and 08 of the table: the partition at its derived outline (1719.84 x
907.20 um) through the clock tree, routing, fill and GDS, then the full
sign-off run.

Clock tree. The first tree spread the clock arrivals over 0.77 ns and clocked
the memories about 0.7 ns ahead of the registers, since the tree builder
spends skew on slack unless it is bounded. With the skew bounded at 0.2 ns the
arrivals spread over 0.157 ns (slow) and 0.056 ns (fast), the memory clock
pins among the earliest sinks but inside that spread, as the plan wants (no
intended advance).

Setup after extraction. The extracted wires read up to 0.2 ns worse than the
global route's estimate, which once left -0.044 ns at the slow corner. Setup
is now repaired at global route with 0.2 ns in hand.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - placement, ideal clock
     - 30,726
     - +0.09
     - -0.51
     - 
     - 
   * - clock tree
     - 31,243
     - +0.106
     - +0.194
     - +0.863
     - +0.100
   * - global route, after repair
     - 31,386
     - +0.288
     - +0.219
     - +1.006
     - +0.101
   * - final, extracted
     - 31,386
     - +0.316
     - +0.163
     - +1.099
     - +0.066
   * - sign-off (RC +-12%)
     - 31,386
     - +0.334
     - +0.218
     - +1.125
     - +0.063

The full sign-off run of run 08 passed 28 checks, DRC, LVS, routing,
antenna, IR, equivalence, gate simulation and mutants among them, and
failed two::

    FAIL  structure    6 of 7 items passed, 34 s
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gate_partition: run once with --record, and commit it
    SIGNOFF FAIL gate_partition (not signed off): 28 passed; failed: structure, record

Diagnosis of ``structure``: synthesis drives each scan output from a tie cell
through a buffer. The scan stitch moved the port onto its chain but left the
buffer driving a net that keeps the port's name, so the written netlist had
two drivers on each scan output. On run 07 a repair step had removed those
buffers by chance. Fix: the stitch now removes the dead path behind each scan
output. ``record`` needs a run with ``--record`` and the file committed.

Other figures of run 08: wire length 2,056,257 um, 164 hold delay cells,
power 25.7 mW on the workload, static IR drop 0.067% (VDD) and 0.070% (VSS)
against 2%, utilization 45.9% against 56% (the outline assumed 17.5% growth
after placement; the real growth was 4%), 75 tracks over the adjusted global
route capacity near the interface pins (the detailed route closed with no
violation).

Not clean: the routed-rules script finds 83 clock wires below Metal4 on 51
trunk nets, five of them 8 to 10 um runs on Metal3 (the clock port into the
root buffer and the outputs of three clock gates), the rest pin-access jogs
under 5 um. The router's standard commands do not keep these nets off the
lower layers.
