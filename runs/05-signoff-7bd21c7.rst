Sign-off runs of commit 7bd21c7
===============================

Run 10 of the table. Both levels were rebuilt from placement to GDS with the
committed flow in 4 min 39 s, and the sign-off command was run on each.

Partition. The full run passed every check::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    figures: ... cell_area_um2=4.7045e+05 wire_length_um=2.0623e+06 power_mw=26.923 period_ns=8.51
             setup_slack_ns=0.2013 hold_slack_ns=0.039319 ...
    SIGNOFF PASS gate_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``structure`` failure of run 08 is gone with the scan stitch's fix. The
run wrote the partition's figures to runs/signoff.csv.

Top. The full run was stopped after these results, because its GDS was
wrong::

    ERROR rtl          0 of 1 items passed, 221 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/forward_extrapolator.sv:91: ERROR: syntax error, unexpected TOK_CONSTVAL
    FAIL  lvs          1 of 3 items passed, 261 s
            fail gds/cells: 6 cells differ between the GDS and the database: u_partition_1 (gate_partition)
            is not at (2599.92, 1708.56) in the GDS, ...

Every other check that had run passed: lock, design, size, structure,
placement, antenna, grid, equiv, crossings (9 of 9), electrical, parasitics,
slack (45 of 45), corners, constrained, clocks (16 of 16), exceptions, sdc,
routing and bench. Drc, power, ir, gatesim, coverage, mutants, levels and
goals did not run at the top in this run.

Diagnosis of ``lvs``: the GDS merge passed the partition's LEF by a relative
path, which the DEF reader looks for beside the DEF. The block came in
unsized, so its MY, MX and R180 copies were turned about their own origin and
landed one block width or height off. Fix: the stream script makes every LEF
path absolute. The regenerated GDS has the four copies at their DEF places,
and LVS of the top on it (run 11) passed 11 of 12 items::

    OPEN  lvs          11 of 12 items passed, 671 s
            error inside/gate_partition: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

The one item left is the partition's own sign-off: the merge had written the
partition's GDS again, with a new time stamp, after the partition's passing
run, so that run no longer matches the file. The stream script now writes no
time stamps, so a rebuild of the same layout gives the same file. Both levels
need their sign-off runs again on the rebuilt GDS; the top's DRC did not run
in this session.

Diagnosis of ``rtl``: the check's own reading of the top's RTL leaves a
memory cell unmapped and its second reader does not parse the estimator. It
is open, and the netlist's equivalence with the synthesized netlist
(``equiv``) passed.
