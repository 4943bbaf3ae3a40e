Power of release 2.0 by group and by unit (run 31)
==================================================

Run 31 is no new layout: it reads run 28's sign-off of release 2.0
(``b9cac65``, plain ``make signoff`` in a clean clone, runs/15) with
``scripts/power_breakdown.py``, which splits the sign-off power check's own
instance table (``power/instances.tsv``, typical corner, the ``workload``
test's window) by the check's own clock and sequential groups, and gives flat
logic and clock buffers to the unit whose registers they drive. The tables are
``runs/power_2.0_partition.txt`` and ``runs/power_2.0_top.txt``, written by
that script; both add up to the check's ``power_mw`` (26.853 and 131.533 mW),
which the script requires. It stops on a design with partitions whose run is
not given, and on a table that does not add up to the check's figure: both
cases were run, on run 28's top and on a copy of its partition report with
``power_mw`` set to 25.0 (``instances add up to 26.853 mW, the check reports
25.000 mW``).

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - partition (mW)
     - top's own (mW)
   * - clock tree, upper levels
     - 2.105 (83 buffers)
     - 1.321 (166)
   * - clock tree, leaf buffers
     - 6.594 (410)
     - 3.117 (602)
   * - clock gates
     - 0.017 (9)
     - 0.061 (44)
   * - registers
     - 14.164 (3,193)
     - 12.679 (4,343)
   * - memories
     - 0.648 (4)
     - 2.739 (2)
   * - logic
     - 3.325
     - 4.202
   * - total
     - 26.853
     - 24.119, with the four partitions 131.533

The block is four partitions (107.414 mW, 82%) and the top's own 24.119 mW.

By unit, partition
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock tree (mW)
     - registers (mW)
     - logic (mW)
     - memories (mW)
     - total (mW)
   * - ``u_estimator`` (MAC lanes, reciprocal, extrapolator)
     - 5.837
     - 9.873
     - 3.101
     - 
     - 18.827
   * - ``u_history_writer``
     - 1.990
     - 2.950
     - 0.019
     - 
     - 4.958
   * - ``u_err``
     - 0.247
     - 0.339
     - 0.046
     - 0.590
     - 1.223
   * - ``u_hist_0``, ``u_hist_1``, ``u_coef``, ``u_sequencer``
     - 0.472
     - 0.781
     - 0.023
     - 0.058
     - 1.333
   * - input registers and logic to the outputs
     - 0.154
     - 0.222
     - 0.137
     - 
     - 0.512

Causes, and what each could save
--------------------------------

* **Leaf clock buffers, 6.594 mW (25% of the partition).** 191 of the 410
  leaves are ``sg13g2_buf_16`` (4.349 mW, 22.8 uW each) and 173 are
  ``buf_8`` (2.225 mW); each drives at most 8 register clock pins. The tree
  builder sized them; the worst register clock slew is 0.094 ns and the worst
  memory clock slew 0.094 ns at the slow corner (read from run 28's routed
  partition by the flow's timer with its extracted parasitics), far inside the 0.19 ns that the memory read budget assumes.
  Run 30's ``buf_4`` leaves drew 5.3 mW for the whole tree. Saving sized:
  about 3.4 mW a partition, 13.6 mW for the block, the largest item.
* **Upper clock levels, 2.105 mW.** 16 ``buf_16`` and 56 ``buf_8`` above the
  leaves. With smaller leaves the upper levels drive less: run 30's tree
  came to 5.3 mW for both levels together, so about a further 1 mW a
  partition is in reach without naming their cells.
* **Registers, 14.164 mW (53%).** 4.4 uW a register on average; the MAC
  lanes' 740 registers draw 6.4 uW each, the extrapolator's 821 gated ones
  2.1 uW, the history memories' and coefficient memory's registers 0.9 to
  1.5 uW. The spread follows data activity, not the clock pin: a register
  whose data holds (the coefficient unit's) draws 0.9 uW. Clock gating the
  rest would save at most about 0.9 uW a register where its data holds, and
  needs an RTL change. Not taken while the tree's saving covers the target.
* **Logic, 3.325 mW.** 3.101 mW of it in the estimator, the multipliers and
  adders of the MAC lanes. Operand gating of an idle lane would act here and
  on the lane registers; the lanes are busy through most of the workload
  window, so the saving is small and needs an RTL change. Not taken.
* **Memories, 0.648 mW.** Small; a memory's enable is already low while its
  unit is idle.
* **Top's own share, 24.119 mW.** Registers 12.679 mW (the FFT's 5.592 mW),
  clock tree 4.438 mW, of which 2.649 mW in 261 ``buf_4`` leaves: the top's
  builder already chose mostly ``buf_4``. Its tree will add delay to its
  registers to meet a partition with a later clock, which the budget of
  24.1 mW must absorb.

Budget from the plan's 118 mW (architecture plan, Power recovery after
release 2.0): a partition at most 23.4 mW with its tree at most 5.3 mW, the
top's own share at most 24.1 mW. The partition's tree is the cause to act on
first, then the top's balance to the new partition latency.
