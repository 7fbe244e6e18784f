Runs
====

One row per run that decided something. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with the
constraints' 5% derates and 35 ps of uncertainty. Area is placed cells, taps and SRAMs, from the floorplan check,
up to P2, and the flow's design area after that. From R1 on, timing is read after global routing, overflow counts
gcell edges over their adjusted capacity before the repair at global route, and DRC is the detailed router's
violation count. The sign-off figures of the routed layout are in the route trial record.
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
   * - R1 (route trial)
     - 1acafd4
     - global route, chains in the order of the first stitch
     - +9.8 (worst slack)
     - 0
     - +7.7 at FF
     - 10 tracks on 10 edges
     - not run
     - 21,245
   * - R2 (route trial)
     - 1acafd4
     - GDS, chains ordered by clock leaf after the tree; sign-off stopped after 51 minutes
     - +14.4 (worst slack)
     - 0
     - +8.7 at FF
     - 11 tracks on 11 edges
     - 0
     - 20,963
   * - R3 (route trial)
     - 8631f5b
     - global route, 15% reserve on M4 to M7
     - +33.3 (worst slack)
     - 0
     - +8.3 at FF
     - 2 tracks on 2 edges
     - not run
     - 20,961
   * - R4 (route trial)
     - 8631f5b
     - GDS and a whole sign-off run, Viterbi detectors spaced in legalization
     - +18.6 (worst slack)
     - 0
     - +9.2 at FF
     - 1 track on 1 edge
     - 0
     - 20,929
   * - R5 (route trial)
     - 8631f5b
     - global route, Viterbi spacing kept through later legalizations; taken back
     - not read
     - not read
     - not read
     - 2 tracks on 2 edges
     - not run
     - not read
   * - R6 (clock tree trial)
     - 8631f5b
     - GDS and a whole sign-off run, planned clock tree (LVT buffers, 30 ps skew bound, M5 wire estimate)
     - +53.6 (worst slack)
     - 0
     - +9.7 at FF
     - 6 tracks on 6 edges
     - 0
     - 20,922
   * - R6 rebuilt (make signoff)
     - 8631f5b
     - GDS from a clean checkout of f6fd377, same DEF as R6; whole sign-off with the record, SIGNOFF OPEN (sdc)
     - +71.2 (sign-off, SS)
     - 0
     - +6.4 at FF (sign-off)
     - 6 tracks on 6 edges
     - 0
     - 20,922
   * - closing (make signoff)
     - 8631f5b
     - GDS from a clean checkout of cee54e8 with the corrected limits, same DEF as R6; whole sign-off with the
       record and the drop at shifted bumps, SIGNOFF PASS (``closure.rst``)
     - +71.2 (sign-off, SS)
     - 0
     - +6.4 at FF (sign-off)
     - 6 tracks on 6 edges
     - 0
     - 20,922
   * - release (make signoff)
     - 8631f5b
     - GDS from a clean checkout of 140af62, same DEF as R6; whole sign-off under the release bars with the
       record held, SIGNOFF PASS (``release.rst``)
     - +71.2 (sign-off, SS)
     - 0
     - +6.4 at FF (sign-off)
     - 6 tracks on 6 edges
     - 0
     - 20,922
   * - E1 (ECO stage, make eco)
     - 8631f5b with ``eco/3_rtl.patch``
     - release 1.0's routed database with 18 new gates and 66 nets routed again, DEF and GDS (``eco1.rst``)
     - +63.8 (the router's own timing, as before the ECO)
     - 0
     - +7.2 at FF (the router's own timing)
     - not run
     - 0
     - 20,926
   * - ECO closing (make signoff)
     - 8631f5b with ``eco/3_rtl.patch``
     - E1 at 120d128; whole sign-off of the ECO layout with the record, SIGNOFF PASS (``eco1.rst``)
     - +71.2 (sign-off, SS)
     - 0
     - +6.4 at FF (sign-off)
     - not run
     - 0
     - 20,926
   * - release 1.1 (make signoff)
     - 8631f5b with ``eco/3_rtl.patch``
     - GDS from a clean checkout of e2ded25, release 1.0's DEF rebuilt byte for byte and the ECO DEF with E1's sum; whole sign-off
       of the ECO layout under the release bars with the record held, SIGNOFF PASS (``eco1.rst``)
     - +71.2 (sign-off, SS)
     - 0
     - +6.4 at FF (sign-off)
     - not run
     - 0
     - 20,926
   * - DRC draws (signoff run --only drc)
     - 8631f5b with ``eco/3_rtl.patch``
     - the ECO layout's GDS, seeds 2 to 25, 72 of 360 windows each; every draw passed (``eco1.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 judged in each draw
     - 20,926
   * - L1 (landing flow)
     - a0c921a
     - detailed placement, as ``make ci`` runs it on a clean clone
     - -34.3
     - -262.3
     - not read
     - not run
     - not run
     - 20,443
   * - G1 (900 MHz grade)
     - 8631f5b with ``eco/3_rtl.patch``
     - GDS at 1,111 ps with release 1.1's grid and tree settings; sign-off's timing checks (``grade900.rst``)
     - +20.0 (sign-off, SS)
     - 0
     - +8.0 at FF (sign-off)
     - 5 tracks on 5 edges
     - 0
     - 21,021
   * - G2 (900 MHz grade)
     - 8631f5b with ``eco/3_rtl.patch``
     - global route, new grid below M8, 30 um sink clusters; tree of 10 levels, not routed
     - not read
     - not read
     - not read
     - 16 tracks on 15 edges
     - not run
     - not read
   * - G3 (900 MHz grade)
     - 8631f5b with ``eco/3_rtl.patch``
     - GDS, new grid, BUFx16f in the tree; target check and sign-off's drop, frozen, grid and placement checks
     - +13.0 (the router's own)
     - 0
     - +8.9 at FF (global route)
     - 13 tracks on 13 edges
     - 0
     - 20,934
   * - G3 closing (make signoff-900)
     - 8631f5b with ``eco/3_rtl.patch``
     - G3 at e1d72b1; whole sign-off of the grade with the record, SIGNOFF PASS (``grade900.rst``)
     - +24.7 (sign-off, SS)
     - 0
     - +9.0 at FF (sign-off)
     - 13 tracks on 13 edges
     - 0
     - 20,934
   * - release 1.2 (make signoff-900)
     - 8631f5b with ``eco/3_rtl.patch``
     - GDS from a clean checkout of 703d1c3, G3's DEF rebuilt byte for byte; whole sign-off under the release
       bars with the record held, SIGNOFF PASS (``grade900.rst``)
     - +24.7 (sign-off, SS)
     - 0
     - +9.0 at FF (sign-off)
     - 13 tracks on 13 edges
     - 0
     - 20,934
   * - release 1.2.1 (make signoff)
     - 8631f5b with ``eco/3_rtl.patch``
     - GDS of release 1.1 and of the grade from a clean checkout of c456356, both DEFs byte for byte; whole
       sign-off of both under the release bars with the record held, SIGNOFF PASS at ``bdm_eco1`` and
       ``bdm_900`` in one call of 1 h 42 min (``grade900.rst``)
     - +71.2 and +24.7 (sign-off, SS)
     - 0
     - +6.4 and +9.0 at FF (sign-off)
     - as E1 and G3
     - 0
     - as E1 and G3
   * - grade ECO 1 closing (make signoff-900)
     - 8631f5b with ``eco/3_rtl.patch``
     - G3's DEF rebuilt at 7c25532, seven cells swapped to SLVT in place; whole sign-off under
       ``bdm_900_eco1.toml`` with the record, SIGNOFF PASS (``grade900_eco.rst``)
     - +24.7 (sign-off, SS); +10.29 in the router with the switching delay and ``scan_en`` held
     - 0
     - +9.0 at FF (sign-off)
     - as G3
     - 0
     - 20,934
   * - release 1.2.2 (make signoff)
     - 8631f5b with ``eco/3_rtl.patch``
     - GDS of release 1.1 and of the grade's timing ECO from a clean checkout of 45cd2ff, release 1.0's, 1.1's and
       1.2's DEFs by their sums; whole sign-off of both under the release bars with the record held, SIGNOFF PASS at
       ``bdm_eco1`` and ``bdm_900_eco1`` in one call of 1 h 50 min (``grade900_eco.rst``)
     - +71.2 and +24.7 (sign-off, SS); +10.29 in the router with the switching delay and ``scan_en`` held
     - 0
     - +6.4 and +9.0 at FF (sign-off)
     - as E1 and G3
     - 0
     - as E1 and G3
   * - DRC draws of the grade ECO (signoff run --only drc)
     - 8631f5b with ``eco/3_rtl.patch``
     - the release 1.2.2 run's ECO GDS, seeds 2 to 4, 72 of 360 windows each; every draw passed
       (``grade900_eco.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 judged in each draw
     - 20,934
   * - DRC draws of G3 (signoff run --only drc)
     - 8631f5b with ``eco/3_rtl.patch``
     - the grade's GDS, seeds 2 to 25, 72 of 360 windows each; every draw passed (``grade900.rst``)
     - not read
     - not read
     - not read
     - not run
     - 0 judged in each draw
     - 20,934
   * - D1 (three-lane derivative)
     - 8631f5b with ``eco/3_rtl.patch`` and ``bdm3/1_rtl.patch``
     - GDS, release 1.1's placement density 0.62, the grade's grid; placed WNS -63.7 ps (``bdm3_layout.rst``)
     - +5.1 (global route)
     - 0
     - +8.4 at FF (global route)
     - 2 tracks on 2 edges
     - 0
     - 30,922
   * - D2 (three-lane derivative)
     - 8631f5b with ``eco/3_rtl.patch`` and ``bdm3/1_rtl.patch``
     - GDS, placement density 0.70 (placed +3.2 ps); whole sign-off killed for lack of memory after 132 min with
       every finished check passing; own checks pass but the drop at shifted bumps (ew_east VSS 3.40%)
     - +9.6 (global route)
     - 0
     - +8.9 at FF (global route)
     - 2 tracks on 2 edges
     - 0
     - 30,930
   * - D3 (three-lane derivative)
     - 8631f5b with ``eco/3_rtl.patch`` and ``bdm3/1_rtl.patch``
     - GDS, grid from the drop map (M8 pitch 6.72 um, M9 10.08 um); placed +2.2 ps
     - +14.4 (global route)
     - 0
     - +8.4 at FF (global route)
     - 3 tracks on 3 edges
     - 0
     - 30,882
   * - D3 sign-off (signoff run, 97 min)
     - 8631f5b with ``eco/3_rtl.patch`` and ``bdm3/1_rtl.patch``
     - GDS of D3; whole sign-off FAIL with 27 passed, rtl (register pairing) and record failing; own checks and
       drop at every bump position pass
     - +19.5 (sign-off, SS)
     - 0
     - +7.9 at FF (sign-off)
     - 3 tracks on 3 edges
     - 0 judged
     - 30,882
   * - L1 (release 1.3, 850 MHz)
     - 8631f5b with ``eco/*.patch`` and ``eco2/*.patch`` at f60906e
     - GDS in release 1.1's outline, the grade's grid, loop margin for repair, BUFx24 in the tree's list; trials
       T1 to T6 before it (``eco2_layout.rst``)
     - +12.5 (global route)
     - 0
     - not read
     - 6 tracks on 5 edges
     - 0
     - 21,135
   * - L1 sign-off (make signoff-1.3, 114 min)
     - as L1
     - GDS of L1; whole sign-off FAIL with 28 passed, goals failing on the mean port-register clock (301.2 ps at
       SS against at most 269.6); own checks pass but the target check's insertion
     - +17.7 (sign-off, SS)
     - 0
     - +7.3 at FF (sign-off)
     - 6 tracks on 5 edges
     - 0 judged
     - 21,135
   * - E2G1 (release 1.3, 850 MHz)
     - as L1
     - GDS at 1.111 ns with the grade's settings and the loop margin; every target check passed
     - +11.4 (global route)
     - 0
     - not read
     - 4 tracks on 4 edges
     - 0
     - not read
   * - E2G1 sign-off at 850 MHz (make signoff-1.3, 71 min)
     - 3fcfa42
     - GDS of E2G1 under release 1.1's constraints; whole sign-off PASS with 29 checks, own checks and drop at
       every bump position pass
     - +82.6 (sign-off, SS)
     - 0
     - +8.2 at FF (sign-off)
     - 4 tracks on 4 edges
     - 0 judged
     - not read
   * - E2G1 sign-off at 900 MHz (make signoff-1.3-900, 75 min)
     - 3fcfa42
     - GDS of E2G1; whole sign-off PASS with 29 checks, own checks pass; the router's timer with the switching
       delay reads -52.95 ps
     - +17.6 (sign-off, SS)
     - 0
     - +8.2 at FF (sign-off)
     - 4 tracks on 4 edges
     - 0 judged
     - not read
   * - E2G1-V (release 1.3, 900 MHz; make e2g-eco, then make signoff-1.3-900, 77 min)
     - 4be86ca
     - E2G1 with 34 logic cells swapped to SLVT in place; whole sign-off PASS with 29 checks, own checks and drop
       at every bump position pass; router's timer with the switching delay +3.35 ps
     - +19.4 (sign-off, SS)
     - 0
     - +8.2 at FF (sign-off)
     - 4 tracks on 4 edges
     - 0 judged
     - not read
   * - E3G1 (release 1.4; make e3g-gds, release 1.3's settings, 7 min at 8 threads)
     - 784e1ab
     - GDS at 1.111 ns; 65.0% of the core routed against the floorplan check's 64% (63.1% placed)
     - +13.0 (global route)
     - 0
     - not read
     - 1 track on 1 edge
     - 0
     - 32,987
   * - E3G1 sign-off at 850 MHz (make signoff-1.4, 51 min)
     - 784e1ab
     - GDS of E3G1 under release 1.1's constraints; whole sign-off PASS with 29 checks; own checks and drop at every
       bump position pass but the floorplan check's utilization
     - +85.9 (sign-off, SS)
     - 0
     - +7.5 at FF (sign-off)
     - 1 track on 1 edge
     - 0 judged
     - not read
   * - E3G1-V (release 1.4, 900 MHz; make e3g-eco, then make signoff-1.4-900, about 45 min)
     - c67f98e
     - E3G1 with 16 logic cells swapped to SLVT in place; whole sign-off PASS with 29 checks; own checks and drop
       at every bump position pass but the floorplan check's utilization; router's timer with the switching delay
       +13.02 ps (-16.33 before the ECO)
     - +20.9 (sign-off, SS)
     - 0
     - +7.5 at FF (sign-off)
     - 1 track on 1 edge
     - 0 judged
     - not read
   * - E4G trials (release 1.5; release 1.4's settings, then synthesis at high effort, then the repair on global
       routes keeping 10 ps of setup slack in hold repair; about 3 min each at 6 to 8 threads)
     - the patches of b831d64, settings of the working tree
     - GDS at 1.111 ns; 64.9%, 64.3% and 63.9% of the core routed
     - +17.0, +3.9 and +0.3 (routed)
     - 0
     - not read
     - not read
     - 0
     - 21,763, 21,551 and 21,427
   * - E4G1 (release 1.5; make e4g-gds, synthesis at high effort, repair on global routes, 3 min at 8 threads)
     - 3c6d4ae
     - GDS at 1.111 ns; 63.9% of the core routed
     - +14.4 (global route), +11.6 routed
     - 0
     - not read
     - 1 track on 1 edge
     - 0
     - 21,427
   * - E4G1 sign-off at 850 MHz (make signoff-1.5, first run, 64 min)
     - 7fc5257
     - GDS of E4G1 under release 1.1's constraints; whole sign-off PASS with 29 checks; own checks pass but the
       target check's clock balance (+10.0 ps at SS, +12.1 at the Wi-Fi inputs); hand-off switching check -7.39 ps
     - +86.0 (sign-off, SS)
     - 0
     - +8.8 at FF (sign-off)
     - 1 track on 1 edge
     - 0 judged
     - not read
   * - E4G1-V (release 1.5, 900 MHz; make e4g-eco, then make signoff-1.5-900, 56 min)
     - 7fc5257
     - E4G1 with 24 logic cells swapped to SLVT in place; whole sign-off PASS with 29 checks; own checks pass but
       the clock balance; router's timer with the switching delay +10.04 ps (-72.39 before the ECO)
     - +21.0 (sign-off, SS)
     - 0
     - +8.8 at FF (sign-off)
     - 1 track on 1 edge
     - 0 judged
     - not read
   * - E4G1-V sign-off at 850 MHz (make signoff-1.5, 53 min)
     - 0084d75
     - E4G1-V under release 1.1's constraints; whole sign-off PASS with 29 checks; own checks and drop at every bump position pass but the target check's clock balance; hand-off switching check +75.04 ps
     - +86.0 (sign-off, SS)
     - 0
     - +8.8 at FF (sign-off)
     - 1 track on 1 edge
     - 0 judged
     - not read
   * - E5G trial (release 1.6's function with the first two mends, release 1.5's settings)
     - working copy of eco5/, not repeatable
     - GDS; target check at 900 MHz: port registers +16.7 ps at SS and +13.0 ps at FF over release 1.1's, tree 8
       to 9 levels deep (``runs/eco5_layout.rst``)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - E5G clock-tree trials (LVT gates, leaf slew aims 30 to 45 ps, root buffers BUFx4f and BUFx6f)
     - working copies of eco5/, not repeatable
     - GDS each; port registers from -14.0 to +38.8 ps at SS by the target check, the table in
       ``runs/eco5_layout.rst``
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - E5G1 (release 1.6; make e5g-gds, then make e5g-eco, which swapped no cell)
     - 4e69403
     - GDS; target check at 900 MHz passes (port registers -0.2 ps at SS, +1.2 ps at FF); floorplan check fails on
       utilization, 64.3%; router's timer with the switching delay +19.91 ps at 900 MHz
     - +19.9 (flow, 1,111 ps)
     - 0
     - +7.82 at FF (router's timer)
     - 3 congested edges after repair
     - 0
     - 18,235
   * - E5G1 sign-off at 900 MHz (make signoff-1.6-900, 68 min)
     - cfbfc2e
     - whole sign-off PASS with 29 checks; own checks and the drop at every bump position pass but the floorplan
       check's utilization (64.3%)
     - +28.3 (sign-off, SS)
     - 0
     - +7.5 at FF (sign-off)
     - 3 congested edges after repair
     - 0 judged
     - 18,235
   * - E5G1 sign-off at 850 MHz (make signoff-1.6, 74 min)
     - 4e69403
     - E5G1 under release 1.1's constraints; whole sign-off PASS with 29 checks; own checks and the drop at every bump position pass but the floorplan check's utilization (64.3%); hand-off switching check +84.91 ps
     - +93.3 (sign-off, SS)
     - 0
     - +7.5 at FF (sign-off)
     - 3 congested edges after repair
     - 0 judged
     - 18,235
