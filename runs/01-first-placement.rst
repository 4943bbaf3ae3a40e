First placement of the partition
================================

Runs 03 and 05 of the table. The first placement of the full partition
(30,902 cells, 1510.08 x 952.56 um) gave WNS -0.91 ns and TNS -114 ns at the
slow corner, before any timing repair.

Worst paths::

    clk_core  -0.814 depth 34  u_estimator/g_lane[0].u_lane/result_q[3] -> u_estimator/u_extrapolator/sum_rounded_q[37]
    clk_core  -0.480 depth 14  scan_en -> u_estimator/correlation_q[15]/SCE
    clk_core  -0.451 depth 38  u_estimator/g_lane[0].u_lane/result_i[1] -> u_estimator/u_extrapolator/sum_rounded_i[35]
    clk_core  -0.399 depth 37  u_estimator/g_lane[0].u_lane/result_i[0] -> u_estimator/correlation_i[33]
    clk_core  -0.183 depth 43  u_estimator/u_reciprocal/iteration[1] -> u_estimator/u_reciprocal/remainder[2]

Diagnosis:

* ``rst_n`` and ``scan_en`` are partition inputs with 6.51 ns of input delay
  (the top's share), which leaves 2.0 ns for a tree of about 3,400 sinks. Both
  got only the placer's buffering.
* The lane results feed the prediction and correlation sums through 34 to 39
  gate levels, above the 20 to 25 that a cycle holds at the slow corner.

Fix: setup repair after global placement (buffer trees on the two
high-fanout inputs, sizing on the data paths). Run 05 then met setup with
0.11 ns to spare on the worst path. The margin is thin once routing adds
wire, so the lane result paths are still candidates for another register.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 05
   * - WNS (ns)
     - -0.91
     - 0.00
   * - TNS (ns)
     - -114
     - 0
   * - placed cells
     - 30,902
     - 32,831
   * - utilization (cells over core less memories and halos)
     - 52%
     - 53.4%

Not checked: hold (-0.57 ns on the memory data inputs, left to repair after
the clock tree) and routing; the global route of run 05 was a trial outside
the flow, with 12 overflowed tracks at the pin gap.
