Runs
====

One row per run that decided something. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with the
constraints' 5% derates and 35 ps of uncertainty. Area is placed cells, taps and SRAMs, from the floorplan check.
The record of each run names its causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 9 10 10 10 8 11

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - P0 (placement trial)
     - working tree, not repeatable
     - detailed placement
     - -59.2
     - -4,020.5
     - not read
     - not run
     - not run
     - 21,109
   * - P1 (placement trial)
     - 3b48405
     - detailed placement
     - -43.1
     - -463.5
     - not read
     - not run
     - not run
     - 21,016
   * - P2 (placement trial)
     - 3b48405
     - detailed placement
     - -43.1
     - -477.3
     - not read
     - not run
     - not run
     - 21,018
   * - P3 (placement trial)
     - 3b48405
     - global route, after the clock tree and repair at SS only
     - +12.9 (worst slack)
     - 0
     - +16.2 at SS, FF not run
     - 18 tracks on 18 edges, 9 after repair
     - not run
     - 21,292
   * - P4 (placement trial)
     - 3b48405
     - global route, both corners, hold margin 10 ps
     - +13.6 (worst slack)
     - 0
     - +10.0 at FF
     - 16 tracks on 16 edges, 15 after repair
     - not run
     - 21,810
   * - P5 (placement trial)
     - 3b48405
     - global route, both corners, hold margin 6 ps
     - +13.5 (worst slack)
     - 0
     - +8.0 at FF
     - 15 tracks on 15 edges, 12 after repair
     - not run
     - 21,742
   * - P6 (placement trial)
     - 6753ae1
     - detailed placement, both corners
     - -23.8
     - -85.0
     - not read
     - not run
     - not run
     - 20,432
