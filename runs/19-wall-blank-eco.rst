Release 2.3: wall-filter blanking by an ECO (runs 43 to 47)
===========================================================

Release 2.3 (``VARIANT=wallblank``) adds the register ``WALL_BINS`` and the
blanking of the bins next to DC to release 2.2 as a late change to a closed
block (architecture plan, Functional ECO after release 2.2). Release 2.2's
RTL, bench and scripts stay as they are: ``make`` rebuilds its routed
databases in ``build/wallblank`` with release 2.2's settings, and the ECO
stage (``flow/eco/eco.mk``) works on that routed top. The RTL, model and
bench changes are the patches in ``eco/``, applied to a copy.

Run 43: the released designs by name, and releases 2.0 and 1.1 on the kit's Liberty
-------------------------------------------------------------------------------------

A clone of ``aa55fd9`` rebuilt releases 2.1, 2.0 and 1.1 from empty
folders, one after another (``make VARIANT=<v> gds-partition views-partition
gds-top``), and release 2.2 was rebuilt in another clone of ``37dab1e``. Every
GDS came out byte for byte (MD5):

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - release
     - partition GDS
     - top GDS
     - time
     - as in
   * - 2.2
     - ``4bf0b310``
     - ``232c2904``
     - about 2 min
     - run 41
   * - 2.1
     - ``c0d69f54``
     - ``2855f200``
     - 168 s
     - run 33
   * - 2.0
     - ``5d034bac``
     - ``32cbc413``
     - 186 s
     - run 26
   * - 1.1
     - ``985490c1``
     - ``2f780f1e``
     - 197 s
     - run 18

At ``f875d44``, whose build files are release 2.3's, every stage of
releases 2.2, 2.1, 2.0 and 1.1 was found up to date in those clones, since no
input of theirs changed in content, and the GDS files above stood.

Releases 2.0 and 1.1 had been timed only on the earlier revision of the cell
library that sign-off reads unless told otherwise (0.1.3, against the kit's
0.1.4; runs/18, the flat setup trace). ``make timing-kitlib VARIANT=diecost``
and ``VARIANT=release-1.1`` time them once more at slow and fast with the
kit's Liberty (``-D release=-kitlib``, timing only), on the rebuilt databases.
Every timing check passes at both levels, so nothing is added to
``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 15 15 18

   * - release, level
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - on 0.1.3 (setup, hold)
   * - 2.0 partition
     - +0.025
     - +0.351
     - +1.121
     - +0.067
     - +0.075, +0.090
   * - 2.0 top
     - +0.651
     - +0.269
     - +3.626
     - +0.067
     - +0.957, +0.076
   * - 1.1 partition
     - +0.310
     - +0.193
     - +1.228
     - +0.037
     - +0.410, +0.059
   * - 1.1 top
     - +0.561
     - +0.236
     - +3.477
     - +0.030
     - +0.819, +0.041

Release 2.0's partition figure, +0.025 ns, is an input inside its 2.0 ns port
budget (``cmd_data[9]``, whose input buffer drives 0.179 pF with 1.13 ns of
slew); the same path reads +5.07 ns flat (``make trace-setup``), so the thin
margin is the budget's. Release 1.1's worst partition path, into
``g_lane[1].u_lane/y_reg[19]``, reads +0.310 ns alone and flat.

Run 44: the ECO stage
---------------------

Run 44 is the ECO stage's development on release 2.2's routed top, rebuilt in
``build/wallblank`` to its checksums. Each try below was read at the stage's
own before-and-after report; its timing is the flow's (the router's
extraction at slow and fast), which the sign-off runs of run 45 then read
again.

**Trial cone extraction.** ``flow/eco/cones.py`` reads release 2.2's routed
netlist and the patched RTL's netlist (23,414 cells at synthesis, 82 more
than release 2.2's), takes the registers that the second has and the first
has not, and ``u_log_power/nonzero_q``, whose next state changed, and walks
their fan-in back to registers, ports and nets that an unchanged register's
D or reset pin shows to exist in the released design. Before anything was
placed it counted:

.. code-block:: text

   registers added: 16
   registers changed: 1
   cone cells: 138
   cone inputs: new_register 16, register 77, register_input 3
   cells added with the registers: 154
   trial: whole cone of u_log_power/out_value.* (16 registers): 260 cells

A mask on the output register would have copied its 260-gate cone on top of
the new register's logic, which confirms the review's finding 1. Clearing
``nonzero_q`` copies its OR and the blank flag's two stages.

**What the stage does.** One make rule each, one router session each:

* ``flow/eco/patch.tcl`` on ``build/wallblank/doppler_gapfill/final.odb``:
  the clock arrival at every register and macro clock pin and the worst paths
  (before); the 16 registers as scan flops under the patched netlist's names,
  the 138 gates under ``eco`` names, their edge nets taken from the released
  design, ``nonzero_q``'s D moved to the copied cone and the one gate that fed
  only its old input (``_38247_``) swept; the new registers of each unit ahead
  of their first sibling in chain 10 (365 to 381 flops); a new leaf buffer for
  each unit on the nearest net above the leaves with room, since every
  released leaf drives eight sinks; a buffer for the new loads of any
  released net that they would take past eight; placement on free sites;
  repair of the new cells alone; fill.
* ``flow/eco/route_changed.tcl``: the changed nets routed with every other
  net held, in a scratch session from the DEF, spliced back into the DEF.
* ``flow/eco/finish.tcl``: the database, netlist and SDC from that DEF, the
  clock arrival and worst paths again (after), and their difference.

**First route: pins shut in.** The first route stopped with 65 pins of new
cells without access (DRT-0073): held wires on Metal1 and Metal2 lay over
them. The placement now puts each new cell on the nearest stretch of free
sites that no released wire covers on those layers (283,191 wire pieces near
the targets), with the padding of the rule set.

**Second route: the copied gates too slow.** The stage routed clean, but the
flow read -0.179 ns at ``control_wall_bins[0]``: the cone comes with
synthesis's sizes, and a path from ``head_slot`` through 17 gates of size 1
had slews up to 0.97 ns. The released cells and nets are now marked
don't-touch and the new ones repaired with a slew bound of 0.3 ns (13 gates
resized, 60 buffers), and the setup repair with a 0.4 ns margin. The flow
then read +0.179 ns (+0.181 before) and hold +0.066 ns at fast (+0.077).

**Third route: FFT buffer 0's clock.** The arrival report showed 869 released
clock pins moved by over 5 ps, FFT buffer 0's by +53.5 ps, which took the
flow's hold into ``u_fft/u_buffer_0/u_macro/A_DIN[27]`` from +0.077 to
+0.066 ns (review, finding 2). The shift built up along
``clkbuf_5_0_0`` to ``clkbuf_6_0_0`` (a ``buf_2``, +22 ps), ``clkbuf_7_0_0``
(+15 ps) and ``clkbuf_8_2__f`` (+8 ps), west of the strip centre, where the
copied decode logic sits beside the FIFO's head registers: new wires ran
beside those nets and loaded them by their coupling. Holding the wires was not
enough. The routing session now gives every clock net above the leaves a copy
one track wider on each side from Metal3 up, which keeps changed nets a track
away:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arrival shift at slow (late)
     - without keep-out
     - with keep-out
     - released pins over 5 ps
   * - ``u_fft/u_buffer_0/u_macro/A_CLK``
     - +53.5 ps
     - +2.2 ps
     - 869, then 148
   * - largest anywhere
     - +60 ps (FIFO head registers)
     - +22.4 ps (``u_log_power/power_held``)
     -

The largest shift left is at the log-power registers under
``clknet_8_32__f_clk_core``, the net above the leaves that drives one of the
new leaf buffers, which is routed again with it.

Run 45: sign-off trials of release 2.3
--------------------------------------

The top's sign-off of run 44's last database (``signoff run
signoff/doppler_gapfill.toml -D build=build/wallblank -D suffix=-wallblank -D
release=-2.3 -D top=eco -D design=designs/doppler_gapfill.release-2.3.json``)
passed bench, coverage, equivalence of the ECO's netlist with the patched
netlist, structure, crossings, placement, routing, antenna, grid and
electrical, and found three faults:

* ``frozen`` could not read release 2.2's database (``incompatible database
  schema revision 0.139 > 0.129``): sign-off's reader is older than the
  router's. The table now starts from release 2.2's DEF. With it, the check
  named one change outside the list, the swept gate ``_38247_`` (removed),
  and two names that matched no change (``eco*`` and ``FILLER_*``: added
  cells and refilled fill cells are no change of placement). The list now
  holds the swept gate, the two leaf buffers and the 16 registers: cells
  added 218, removed 1, resized 0, moved 0, nets rerouted 308.
* The top's setup read +0.0667 ns against release 2.2's +0.1187 ns, on the
  same path (``u_fft/u_butterfly/sum_both[14]`` to ``product_common[36]``),
  which the ECO did not touch: its launch clock came 5.8 ps later and its
  data path 16 ps slower, spread over 30 gates west of the strip centre where
  the copied logic and its wires sit. The flow's own extraction did not show
  it (+0.178 against +0.181 ns). The patch session now lists the nets whose
  driver has under 0.35 ns of setup at slow or 0.15 ns of hold at fast in the
  flow's timing (309 nets), and the routing session keeps changed nets
  ``PROTECT_TRACKS`` tracks from their wires from Metal2 up, except within
  2 um of a changed net's cell.
* Power, IR, DRC, LVS and the check of levels had no partition run to read:
  the partition's sign-off was still running beside it.

Sign-off's setup and hold of the top on each try (``--only parasitics,slack``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO routing
     - setup slow
     - hold fast
     - limit (release 2.2 less 10 ps)
   * - held nets, clock keep-out
     - +0.0667
     - +0.0541
     - +0.109 / +0.042
   * - protected nets one track, Metal3 up
     - +0.1036
     - +0.0534
     -
   * - one track, Metal2 up away from new pins
     - +0.1048
     - +0.0534
     -
   * - two tracks
     - +0.1072
     - +0.0530
     -
   * - three tracks
     - +0.1103
     - +0.0530
     -
   * - four tracks (kept)
     - +0.1115
     - +0.0529
     -

Four tracks leave 2.5 ps of the 10 ps window on setup: the butterfly path
still loses 7 ps, from the launch clock (+5.8 ps, from ``clkbuf_4_0_0`` on)
and a data path slower by under 1 ps a gate.

Run 46: release 2.3's sign-off
------------------------------

``make signoff SIGNOFF_FLAGS=--record RUN=46`` in a clean clone of
``4a7370c``, where release 2.3 is the default, rebuilt release 2.2's
databases in ``build/wallblank`` byte for byte (partition ``4bf0b310``, top
``232c2904``) and ran the ECO. Its first sign-off signed off the default
names instead of release 2.3's: the Makefile's loop over the levels wrote
``$(signoff_vars_$$name)``, which make expands before the shell sees the
name, so both runs got no variables (every check of the layout had no file,
and the record wrote four figures under release 1.1's names, which were not
kept). The loop now picks each level's variables in the shell (``67691db``).
The same clone, pulled to ``67691db``, found every flow and ECO stage up to
date and ran the sign-off again:

* SIGNOFF PASS ``gate_partition-wallblank`` (29 checks; release 2.2's
  partition, ``4bf0b310``, setup +0.3218 ns, hold +0.0369 ns, 21.66 mW) and
  ``doppler_gapfill-wallblank`` (31 checks):

  .. code-block:: text

     PASS  equiv        6 of 6 items passed
     PASS  frozen       6 of 6 items passed
             note: placement: frozen.except allows 1 changes
             note: clock_tree: frozen.except allows 18 changes
     PASS  power        4 of 4 items passed
     PASS  drc          3 of 3 items passed
     PASS  levels       1 of 1 items passed
     PASS  goals        8 of 8 items passed
     SIGNOFF PASS doppler_gapfill-wallblank: 31 passed; not applicable: rebuilt, faults, record

* Figures of the top: cells added 218, removed 1, resized 0, moved 0, nets
  rerouted 308; setup +0.1115 ns at slow, hold +0.0529 ns at fast (shift
  mode +4.112 and +0.0529 ns); 110.66 mW on the workload; IR drop VDD
  0.049%, VSS 0.051%; 29,852 cells placed, 515,190 um2; wire 2.003 m.
* The project's checks, 12 of 12: routed rules at both levels, routed
  floorplan (strip 57.6%, 12 chains of 4,359 flops, longest 381), flat skew
  (``clk_core`` 0.193 ns at slow, 0.096 ns at fast, memory clock slew 0.064
  ns), flat timing (setup +0.111 ns at slow, hold +0.037 ns at fast),
  TopMetal2 spacing, the four-state simulation on the patched RTL (50 of
  50), the scan shift simulation through all 44 chains (chain 10 after
  exactly 381 shifts) and the stricter antenna check (0 markers over 31
  rules in the ECO's GDS).
* The hand-off views (``runs/handoff_manifest_wallblank.txt``) and their
  checks, 3 of 3: the abstract with all 1,188 reserved tracks open, the
  trial integration, and the Liberty views within 18.6 ps of flat timing.
* GDS: partition ``4bf0b310``, release 2.2's top ``232c2904``, release 2.3's
  top ``baf25214``, the last equal to the ECO's output in a second clone.

The ECO stage's own report on that run:

.. code-block:: text

   setup slow 0.1812      (before: release 2.2's routed top, the flow's extraction)
   hold fast 0.0767
   setup slow 0.1789      (after)
   hold fast 0.0779
   arrival shift at 4349 released sinks: slow late +0.0226 ns at u_log_power/power_held[12]$_DFF_P_/CLK,
     fast early +0.0085 ns at u_log_power/power_held[12]$_DFF_P_/CLK
   new clock sinks: 16, at 2.060 to 2.072 ns (slow), 0.798 to 0.801 ns (fast)

150 of the 4,349 released clock pins moved by more than 5 ps at slow, all of
them under the two nets above the leaves that drive the new leaf buffers;
FFT buffer 0's clock moved by +1.8 ps, buffer 1's by +1.6 ps, the four
partition clock pins by under 1 ps. The arrival files and the worst paths
before and after are ``build/wallblank/eco/patch/arrival_before.txt``,
``final/arrival_after.txt``, ``final/arrival_shift.txt``,
``patch/paths_before.txt`` and ``final/paths_after.txt``.

.. image:: wallblank_top_eco.png
   :width: 100%

The routed top of release 2.3: the ECO's 218 cells in red, the 307 nets that
it routed in orange. The copied decode logic sits beside the FIFO's head
registers west of the strip centre, where its inputs are; the registers and
the blank logic sit by ``log_offset`` and the log-power stage at the east
end, where 40 x 40 um windows around the targets were 38 to 62% full (the
stage's room report); the repair buffers of the long nets lie between.

Release 2.3 against release 2.2
-------------------------------

Both from their own sign-off runs and the project's checks: release 2.2 run
41, release 2.3 run 46. The partition is the same GDS in both, so its figures
(+0.322 ns setup, +0.037 ns hold, 21.66 mW, 58.9%) do not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2 (run 41)
     - release 2.3 (run 46)
   * - top cells placed, cell area
     - 29,635, 512,252 um2
     - 29,852, 515,190 um2 (218 added, 1 removed)
   * - strip utilization (routed floorplan check)
     - 57.2%
     - 57.6%
   * - top wire length
     - 1.966 m
     - 2.003 m
   * - power on the workload, typical corner
     - 110.51 mW (top's own 23.88)
     - 110.66 mW (top's own 24.02)
   * - top setup, slow (sign-off)
     - +0.1187 ns
     - +0.1115 ns (goal at least +0.109)
   * - top hold, fast (sign-off)
     - +0.0517 ns
     - +0.0529 ns (goal at least +0.042)
   * - flat setup, flat hold (fast)
     - +0.118 ns, +0.037 ns
     - +0.111 ns, +0.037 ns
   * - flat skew ``clk_core`` slow, fast; ``clk_bf``
     - 0.193, 0.096; 0.073 ns
     - 0.193, 0.096; 0.073 ns
   * - memory clock slew, slow
     - 0.064 ns
     - 0.064 ns
   * - top IR drop, VDD and VSS
     - 0.048%, 0.051%
     - 0.049%, 0.051%
   * - global route overflow
     - partition 2 tracks, top 0
     - partition 2 tracks; the ECO's route of the changed nets 0
   * - top scan chains on ``clk_core``
     - 8 chains, 2,917 flops, longest 365
     - 8 chains, 2,933 flops, chain 10 381
   * - clock nets of the top (rules check)
     - 299 above the leaves, 795 leaves
     - 299 above the leaves, 797 leaves


A plain ``make signoff`` from a clean checkout
----------------------------------------------

A plain ``make signoff`` from a clean checkout of ``23ed088``, where release 2.3
is the default (run 47, 79 minutes), rebuilt all three GDS files byte for
byte (``4bf0b310``, ``232c2904``, ``baf25214``) and gave SIGNOFF PASS with 30 and 32
checks (the record check against run 46's figures included), the project's
checks 12 of 12 and the hand-off checks 3 of 3.

Not run or not judged
---------------------

* No scan capture mode is constrained or simulated, as in release 2.2.
* The ECO stage's own timing (the router's extraction) does not show the
  coupling that sign-off reads: it read +0.178 ns of setup where sign-off
  read +0.0667 ns on the same database. The protected nets are taken from
  that timing with a threshold of 0.35 ns, which covered the paths that
  sign-off found near its limit.
* Gate-level simulation of the ECO's netlist is sign-off's (``gatesim``); no
  own simulation of the patched netlist was run beyond sign-off's and the
  scan and four-state simulations.
