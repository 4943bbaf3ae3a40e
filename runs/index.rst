Runs
====

One row per run that decided something. Slack is at the slow corner with 5%
derates and 0.26 ns setup uncertainty, from the flow's own timer unless the
row says sign-off. Placement figures use estimated wire parasitics. A dash
means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 9 9 9 8 7 22

   * - run
     - level, commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 01
     - partition, RTL of 00:35 (MAC_LANES 2)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,652 cells, 3,373 registers, 389,768 um2 of cells
   * - 02
     - top, RTL of 00:50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 24,169 cells, 4,238 registers
   * - 03
     - partition, ``2644370``
     - placement, no timing repair
     - -0.91
     - -114
     - 
     - 
     - 
     - 30,902 cells, 471,036 um2, 1510.08 x 952.56 um
   * - 04
     - partition, MAC_LANES 1 (trial)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,259 cells
   * - 05
     - partition, ``93da76b``
     - placement with setup repair
     - 0.00 (+0.11 worst)
     - 0
     - -0.57
     - 12 tracks (trial global route)
     - 
     - 32,831 cells, 485,405 um2, 53.4%
   * - 06
     - top, trial outline 3040.32 x 2328.48 um
     - placement
     - -0.43
     - -2.57
     - 
     - 
     - 
     - 23,900 cells at synthesis, 490,255 um2 placed

Records
-------

.. toctree::

   01-first-placement
   02-mac-lanes
