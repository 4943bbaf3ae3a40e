Number of MAC lanes
===================

Runs 01 and 04 of the table. The plan sets ``MAC_LANES`` to 2 and accepts 1
to 2 after trial synthesis. We synthesized the partition at both values with
the same script and constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - MAC_LANES = 2
     - MAC_LANES = 1
   * - partition cells at synthesis
     - 28,091
     - 21,259
   * - estimator alone (cells)
     - 20,828
     - 14,506
   * - cycles a gate, start to commit done
     - 761
     - 1,315
   * - 32 gates, gap start to refill done
     - 24,418
     - 42,146
   * - against the 900-cycle and 29,375-cycle limits
     - met
     - missed by 46% and 43%

One lane comes nearer the 17,000-cell estimate, but it misses the refill
throughput of the requirements (a partition refills a gate in at most 900
cycles, all 32 within 0.25 ms). The testbench is written from that throughput:
a refill commit is taken as written once its limit has passed, so a one-lane
partition would also fail the functional runs that read windows near a
refill. We kept two lanes. The partition is therefore 65% over its estimate,
within the 34,000-cell ceiling of its limits, and the die grows to match
(floorplan note, Outline).
