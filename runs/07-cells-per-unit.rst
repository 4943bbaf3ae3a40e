Cells per unit at synthesis
===========================

Run 14 of the table. The plan estimated about 17,000 cells for the partition
and 14,000 for the top, without a figure per unit, and the flat synthesis of
run 12 gave 26,280 and 23,332. The flow's cell report has no units, since it
synthesizes each level flat. ``make units`` synthesized both levels again from
the frozen RTL with the same libraries, barred cells and register settings,
but with every unit kept apart with its own ports (commit ``49bd780``, RTL
``1861a41``). Each level took about half a minute, and a second run gave the
same counts.

Lines from ``build/units/*/units.txt``::

    unit                         own   total registers units below
    burg_estimator              4648   22022      2283 1 forward_extrapolator, 2 mac_lane, 1 reciprocal
    gate_partition                71   26910      3197 1 burg_estimator, 1 history_writer, 1 partition_sequencer, ...
    whole design: 26910 cells
    fft64                       3519   12777      1023 1 radix4_butterfly, 2 sram_64x64, 1 window_rom
    doppler_gapfill               22   23738      4375 1 config_decoder, 1 fft64, 1 history_arbiter, 1 log_power, ...
    whole design: 23738 cells

The flat run of the flow was repeated in the same build folder and gave the
cells and registers of run 12 again.

.. list-table::
   :header-rows: 1

   * - figure
     - flat (run 12)
     - units kept apart (run 14)
   * - partition cells
     - 26,280
     - 26,910 (+630, 2.4%)
   * - partition registers
     - 3,193
     - 3,197
   * - top cells
     - 23,332
     - 23,738 (+406, 1.7%)
   * - top registers
     - 4,343
     - 4,375

The units add up to slightly more than the flat run, since flat synthesis
shares and removes logic across unit borders. The counts of every unit and
what sets them are in the integration notes (Size by unit). The two MAC lanes
(8,788 cells) and the extrapolator (7,185) make up 60% of the partition, and
the FFT (12,777) 54% of the top. The planned size is therefore corrected to
about 26,300 cells a partition and 23,300 at the top at synthesis, as run 12
shows, and the cell counts stay open against the plan's estimates in
``signoff/pending``.

Not checked: the netlists of this run are not written, timed or placed. They
serve the counts only.
