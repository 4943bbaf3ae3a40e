Timing, hold and sign-off (runs 15 to 18)
=========================================

Run 15 of the table: both levels rebuilt from placement on the frozen RTL
(``1861a41``) and outline, with the flow of commit ``4461755``, and signed
off. This record reads the worst hold and setup paths of both levels and of
flat timing, and gives the sign-off of run 15.

Hold
----

The ten worst hold endpoints of the top's sign-off at the fast corner are all
data inputs of FFT buffer 0 (``A_DIN``), launched by the butterfly's output
registers. The memory needs 0.39 ns of hold there and its clock arrives
0.07 ns after the launching register's, so each path carries two or three of
the repair's buffers. The worst, ``A_DIN[9]``, has +0.028 ns over
``rebuffer1729``, ``rebuffer1726`` and ``hold7604``::

    0.8415 ^ u_fft/u_butterfly/out_data[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.1075 ^ u_fft/u_butterfly/out_data[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1.2214 ^ rebuffer1729/X (sg13g2_buf_1)
    1.2664 ^ rebuffer1726/X (sg13g2_buf_1)
    1.3108 ^ hold7604/X (sg13g2_buf_1)
    1.3110 ^ u_fft/u_buffer_0/u_macro/A_DIN[9] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    ...
    0.3936    1.2830   library hold time

The margin rests on those buffers. An ECO that reroutes the butterfly's
output nets or moves buffer 0 would disturb it, so such an ECO must repeat
hold repair with the 0.1 ns margin of the flow. In the partition the ten
worst are likewise memory inputs (error memory ``B_DIN`` and ``A_DIN``,
history memory 1 ``A_DIN``, coefficient memory ``A_ADDR``), from +0.059 ns.
No scan path and no crossing is among the ten at either level.

Flat timing of the whole block (both netlists with the sign-off extraction of
each level) gives +0.019 ns at fast, on the same FFT buffer input, 9 ps below
the top's sign-off figure. The list also holds the spectrum outputs' hold
against their port budget and the partitions' history memory 1 inputs, which
read 20 ps worse flat than in the partition alone::

    u_fft/u_buffer_0/u_macro/A_DIN[9] (RM_IHPSG13_1P_64x64_c2_bm_bist)    1.27    1.29    0.02 (MET)
    u_fft/u_buffer_0/u_macro/A_DIN[18] (RM_IHPSG13_1P_64x64_c2_bm_bist)    1.27    1.29    0.02 (MET)
    u_fft/u_buffer_0/u_macro/A_DIN[11] (RM_IHPSG13_1P_64x64_c2_bm_bist)    1.26    1.29    0.03 (MET)
    m_axis_tdata[12] (output)               0.99    1.03    0.03 (MET)
    m_axis_tdata[1] (output)                0.99    1.03    0.03 (MET)
    u_partition_1/u_hist_1/u_macro/A_DIN[46] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.27    1.31    0.04 (MET)

The partition's own ten worst, from +0.059 ns::

    0.058697  u_err/u_macro/B_DIN[9]     from u_estimator/write_b_data[9]
    0.059812  u_hist_1/u_macro/A_DIN[46]  from cmd_data_q[14]
    0.064346  u_coef/u_macro/A_ADDR[3]   from u_estimator/k_write_addr[3]
    0.075095  u_err/u_macro/A_DIN[3]     from u_estimator/write_f_data[3]

Setup is limited by the memories' read paths: the partition's worst is
``u_hist_0`` ``A_DOUT[9]`` into its read register (+0.481 ns after a
recovery check at +0.410 ns from ``rst_n``), the top's ``u_fft/u_buffer_0``
``A_DOUT[22]`` (+0.809 ns), flat +0.310 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 15
   * - partition setup / hold, sign-off
     - +0.288 / +0.050 ns
     - +0.410 / +0.059 ns
   * - top setup / hold, sign-off
     - +1.161 / +0.022 ns
     - +0.809 / +0.028 ns
   * - flat setup slow / hold fast
     - +0.117 / +0.012 ns
     - +0.310 / +0.019 ns
   * - flat skew, ``clk_core`` slow / ``clk_bf``
     - 0.266 / 0.063 ns
     - 0.288 / 0.074 ns
   * - partition cells routed, cell area
     - 31,354, 463,576 um2
     - 31,660, 464,978 um2
   * - partition utilization, routed
     - 53.1%
     - 53.3%
   * - strip utilization, routed
     - 55.0%
     - 55.1%
   * - partition IR drop VDD / VSS
     - 0.061% / 0.058%
     - 0.062% / 0.060%
   * - partition power, workload
     - 23.9 mW
     - 23.9 mW
   * - partition wire length
     - 2,063,110 um
     - 2,120,857 um
   * - top IR drop VDD / VSS
     - 0.052% / 0.057%
     - 0.071% / 0.059%
   * - whole block power, workload
     - 119.9 mW
     - 119.6 mW
   * - top cells routed, cell area
     - 28,895, 508,948 um2
     - 28,790, 509,866 um2
   * - top mutants, all / control
     - 28/30, 19/20
     - 28/30, 19/20

Sign-off
--------

The partition's run passed 28 checks and failed only the record check, on
wire length (2.121 against 2.063 m recorded, 2.8%), since the spread
placement draws longer wires. It was recorded again with ``--only
routing,record --record``. The top's run, with ``--record``, passed 28 checks
and failed levels, which read the partition's verdict of that first run::

    PASS  ir           2 of 2 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 3001 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail gate_partition: build/signoff/gate_partition/report.json says FAIL
    figures: ... cell_area_um2=5.0987e+05 wire_length_um=1.9678e+06 power_mw=119.63
             setup_slack_ns=0.80892 hold_slack_ns=0.027947 ...

The top's IR drop is 0.071% on VDD (at the root buffer of ``clk_core`` by
the west edge) and 0.059% on VSS, against its 1% share. A rebuild of both
levels from synthesis after the later merges gave the same GDS (MD5
``985490c1`` partition, ``eec111f9`` top).

The project's checks on run 15 passed but the top's clock trunks: flat
timing in both modes, flat skew, routed floorplan at both levels, TopMetal2
spacing, the four-state and scan shift simulations, and the routed rules but
for those nine pieces. The hand-off views made from run 15 passed all three
hand-off checks (verification note, Hand-off checks).

Clean rebuild (run 16)
----------------------

``make signoff RUN=16`` in a fresh clone of commit ``0cf5910`` (release 1.0),
with an empty build folder, rebuilt both levels from synthesis to GDS files
byte for byte equal to run 15's (MD5 ``985490c1`` partition, ``eec111f9``
top), then::

    SIGNOFF PASS gate_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS doppler_gapfill: 31 passed; not applicable: frozen, rebuilt, faults
    checks: 10 passed, 1 failed
    FAIL clock-trunks     clocks from clk_bf, clk_core: 210 trunk nets (210 routed), 585 leaf nets; 9 trunk wires below Metal4 on 7 nets, 2174 pin stubs inside cells or ports
    hand-off checks: 3 passed, 0 failed

Every figure equals run 15's. The lock check passed in this run, and the
record check passed at both levels on the figures recorded in run 15. The
whole run took 78 minutes. Its hand-off manifest is
``runs/handoff_manifest.txt``.


Closure build (run 18)
----------------------

``make signoff RUN=18`` in a fresh clone of commit ``f1c2035``, the flow of
run 15 with the top's tree built with double spacing on the upper half of its
levels (``08-clock-trunks.rst``), took 72 minutes. The partition's GDS is byte
for byte run 15's (MD5 ``985490c1``), the top's is new (``2f780f1e``)::

    SIGNOFF PASS gate_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS doppler_gapfill: 31 passed; not applicable: frozen, rebuilt, faults
    PASS check-rules-top 1 s
    PASS check-skew-top 15 s
    PASS check-flat-timing 14 s
    checks: 11 passed, 0 failed
    hand-off checks: 3 passed, 0 failed

The record check passed at both levels on the figures recorded in run 15.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 18
   * - top setup, sign-off, slow
     - +0.809 ns
     - +0.819 ns
   * - top hold, sign-off, fast
     - +0.028 ns
     - +0.041 ns
   * - flat setup, slow
     - +0.310 ns
     - +0.310 ns
   * - flat hold, fast
     - +0.019 ns
     - +0.028 ns
   * - ``clk_core`` spread over all sinks, flat, slow / fast
     - 0.288 / 0.129 ns
     - 0.284 / 0.127 ns
   * - ``clk_bf`` spread, flat, slow
     - 0.074 ns
     - 0.062 ns
   * - top IR drop, VDD / VSS
     - 0.071% / 0.059%
     - 0.070% / 0.060%
   * - power of the whole block, workload, typical
     - 119.6 mW
     - 119.7 mW
   * - top placed cells, cell area
     - 28,790, 509,866 um2
     - 28,806, 509,999 um2

The top's worst hold is again an input of FFT buffer 0, now ``A_DIN[8]`` at
+0.041 ns over two repair buffers, and its worst setup the buffer's read
register ``rdata[22]`` (+0.819 ns). Flat hold at fast is +0.028 ns on
``A_DIN[18]`` and ``A_DIN[8]``, then the partitions' history memory 1
``A_DIN[46]`` at +0.04 ns::

    0.0406  u_fft/u_buffer_0/u_macro/A_DIN[8]  from u_fft/u_butterfly/out_data[8]
            over rebuffer1724 (sg13g2_buf_1) and rebuffer1723 (sg13g2_buf_2)
            0.3586 library hold time, 0.0707 clock reconvergence pessimism

The stricter antenna check (``make check-antenna-strict``, commit
``79b858a``), which counts no diode that only a higher metal joins to a gate,
found 0 markers over 31 rules in run 18's top GDS in 31 minutes; on its bad
input, a gate on 500 um of Metal1, it reports 7 markers and fails. The check
came after commit ``f1c2035``, so it is not in run 18's ``make signoff``.
