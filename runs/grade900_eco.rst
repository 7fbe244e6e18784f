900 MHz grade: timing ECO 1
===========================

Release 1.2's grade (layout G3) is signed off at +24.7 ps of setup slack at SS, but the router's own timer read it
at -6.00 ps in the functional mode as handed off, with ``scan_en`` held at 0 and the router's multi-input
switching delay counted (``runs/handoff.rst``, Release 1.2.1). The flow times the grade with ``scan_en`` free,
where the router finds almost none of that delay, so the flow did not see the miss. The timing ECO removes it on
the routed database and changes nothing else.

Cause
-----

The router's timing of G3 (``make handoff-switching-delay`` on release 1.2's hand-off set, functional constraints
at SS with the block's derates and uncertainty, hold at FF) found three endpoints below 0 ps, all in lane 1's
CORDIC, and three more below 10 ps in both lanes' CORDICs::

   FAIL held_with           -6.00 ps  g_lane[1].u_lane.u_discrim.u_cordic.angle_stage[1][17]$_DFF_P_
   PASS held_without        14.19 ps  g_lane[1].u_lane.u_discrim.tau_next[0]$_SDFFE_PP0P_
   PASS free_with           12.99 ps  g_lane[1].u_lane.u_discrim.tau_next[0]$_SDFFE_PP0P_
   PASS free_without        14.19 ps  g_lane[1].u_lane.u_discrim.tau_next[0]$_SDFFE_PP0P_
   PASS hold_held_with       6.75 ps  g_lane[1].u_lane.u_carrier.u_angle.z[2][4]$_DFF_P_
   SWITCHING CHECK FAILED

   g_lane[1].u_lane.u_discrim.u_cordic.angle_stage[1][17]$_DFF_P_/D   -6.00 (VIOLATED)
   g_lane[1].u_lane.u_discrim.u_cordic.y_stage[1][20]$_DFF_P_/D       -4.78 (VIOLATED)
   g_lane[1].u_lane.u_discrim.u_cordic.y_stage[1][19]$_DFF_P_/D       -3.61 (VIOLATED)

Every one of them starts at ``y_stage[0][0]`` or ``x_stage[0][0]``, which the CORDIC's first stage loads from the
same input bits. The router times the inputs of the gates that take both as switching together and adds about
54 ps along the worst path, on OR2x2, MAJx2 and FAx1 cells that are SLVT already and have no stronger size of the
same footprint. The same paths hold LVT and RVT cells of up to 62 ps each (OA332x1, AO32x1, FAx1), and every
other path of the grade has at least +12.99 ps in the router's timer in all four cases.

Fix
---

``flow/eco_grade_vt.tcl`` (``make g900-eco``) reads release 1.2's routed database, extracts it, and times it in the
router with ``scan_en`` held at 0 and the delay counted. On each path below a margin of 10 ps at the slow corner
it swaps the slowest LVT or RVT logic cell to its SLVT twin, and times again, until no path is below the margin.
The twins have the footprint and pins of the cells they replace (the LEFs differ only in the implant layers), so
no cell moves and no wire changes. Registers, clock gates and clock buffers stay LVT. A swap whose early paths
fall below 10 ps of hold at the fast corner would be taken back, and none was. The margin covers the difference
between the stage's constraints, the flow's, and the hand-off constraints'.

::

   round 1: g_lane[1].u_lane.u_discrim.u_cordic._6854_ OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL (54.7 ps on the path to ...angle_stage[1][17] at -6.00 ps)
   round 1: g_lane[1].u_lane.u_discrim.u_cordic._8528_ AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL (49.0 ps on the path to ...y_stage[1][20] at -4.78 ps)
   round 1: g_lane[1].u_lane.u_discrim.u_cordic._8579_ AO32x1_ASAP7_75t_L -> AO32x1_ASAP7_75t_SL (43.3 ps on the path to ...y_stage[1][19] at -3.61 ps)
   round 1: g_lane[0].u_lane.u_discrim.u_cordic._6854_ OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL (53.9 ps on the path to ...x_stage[1][20] at 8.11 ps)
   round 1: g_lane[1].u_lane.u_discrim.u_cordic._8518_ OA332x1_ASAP7_75t_R -> OA332x1_ASAP7_75t_SL (61.8 ps on the path to ...x_stage[1][20] at 9.53 ps)
   round 1: g_lane[0].u_lane.u_discrim.u_cordic._8518_ OA332x1_ASAP7_75t_L -> OA332x1_ASAP7_75t_SL (48.5 ps on the path to ...x_stage[1][19] at 9.53 ps)
   round 2: g_lane[1].u_lane.u_discrim.u_cordic._7230_ FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL (45.1 ps on the path to ...angle_stage[1][17] at 3.98 ps)
   cells swapped to SLVT: 7

The ECO's DEF differs from release 1.2's on exactly these seven component lines. ``signoff/bdm_900_eco1.toml``
holds it to release 1.2's DEF with ``[frozen]`` ports, logic, clock tree, pins, pin order, outline and placement,
and its goals allow no cell added, removed or moved and no net routed again, and exactly seven resized.

Before and after
----------------

Router, in the ECO stage (flow constraints, slow corner for setup, fast for hold, ps):

.. list-table::
   :header-rows: 1

   * - case
     - release 1.2 setup
     - ECO setup
     - release 1.2 hold
     - ECO hold
   * - ``scan_en`` held, delay counted
     - -6.00
     - +10.29
     - +6.75
     - +6.75
   * - ``scan_en`` held, no delay
     - +14.19
     - +14.19
     - +7.96
     - +7.96
   * - ``scan_en`` free, delay counted
     - +12.99
     - +12.99
     - +7.96
     - +7.96
   * - ``scan_en`` free, no delay
     - +14.19
     - +14.19
     - +7.96
     - +7.96

OpenROAD, the timer of sign-off, on the DEFs of both layouts with release 1.2's SPEF (the wires did not change) and
its functional hand-off SDC at SS, on the endpoints that the stage worked on (ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.2
     - ECO
   * - lane 1 ``angle_stage[1][17]``
     - +50.57
     - +66.19
   * - lane 1 ``y_stage[1][20]``
     - +36.29
     - +58.77
   * - lane 1 ``y_stage[1][19]``
     - +37.45
     - +59.94
   * - lane 0 ``x_stage[1][20]``
     - +53.93
     - +68.41
   * - lane 1 ``x_stage[1][20]``
     - +52.69
     - +78.02
   * - lane 0 ``x_stage[1][19]``
     - +55.32
     - +69.80
   * - worst of the layout (lane 1 ``tau_next[0]``)
     - +14.40
     - +14.40

Closing run
-----------

``make signoff-900 SIGNOFF_RECORD=--record`` at 7c25532 rebuilt release 1.2's DEF (its sum checked), applied the
stage, and judged the ECO layout under ``signoff/bdm_900_eco1.toml``. It wrote the configuration's 16 figures to
``runs/signoff.csv`` and passed every own check of the ECO layout, in 54 minutes with the grade's layouts built::

   PASS  frozen       7 of 7 items passed, 239 s
   PASS  slack        36 of 36 items passed, 933 s
   PASS  drc          3 of 3 items passed, 2517 s
        note: 59881 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_900_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass g900-eco-floorplan-check
   pass g900-eco-target-check
   pass g900-eco-scan-sim
   pass eco-fourstate
   pass g900-eco-drop-check
   pass g900-eco-ir-bumps
   signed off

The frozen check found 0 changes in ports, logic, clock tree, pins, pin order, outline and placement, and the goals
counted 0 cells added, removed or moved, 7 resized and 0 nets routed again. Every figure of the grade's targets
table came out as in release 1.2's closing run, except the SLVT count and the power:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (G3 closing run)
     - timing ECO 1 (closing run)
   * - sign-off setup at SS, TT, FF (ps)
     - +24.7, +162.6, +231.9
     - +24.7, +162.6, +231.9
   * - sign-off hold at SS, TT, FF, both modes (ps)
     - +18.0, +12.6, +9.0
     - +18.0, +12.6, +9.0
   * - shift setup at SS, TT, FF (ps)
     - +306.3, +562.1, +701.1
     - +306.3, +562.1, +701.1
   * - ``acs``, ``nco`` (target check, ps)
     - +91.1, +58.6
     - +91.1, +58.6
   * - SLVT cells (target check)
     - 9,675 of 114,373 (8.5%)
     - 9,682 of 114,373 (8.5%)
   * - mean port-register arrival against release 1.1's, SS and FF (target check, ps)
     - +4.2, +6.5
     - +4.2, +6.5
   * - largest port-register skew in an interface (ps)
     - 12.1 (bound 41.5)
     - 12.1 (bound 41.5)
   * - power at TT (mW)
     - 35.907
     - 35.908
   * - drop at the assumed bumps, VDD and VSS (%)
     - 1.35, 2.33
     - 1.35, 2.33
   * - drop at the shifted bumps, VDD and VSS (%)
     - 1.23/1.64, 1.43/1.55, 2.00/2.26
     - 1.23/1.64, 1.43/1.55, 2.00/2.26
   * - DRC, default draw
     - 0 judged, 59,881 in stock-block rules
     - 0 judged, 59,881 in stock-block rules

The seven SLVT cells add 0.001 mW, and the worst paths of sign-off (lane 1's ``tau_next[0]`` at SS, the carrier
to LE search scan path for hold) do not pass through them, so their slacks did not move.

Release run
-----------

The release 1.2.2 run, ``make signoff SIGNOFF_RELEASE=--release`` as one call on a clean checkout of 45cd2ff with
an empty build folder, rebuilt release 1.2's DEF with its sum, and the stage swapped the same seven cells in the
same two rounds, with the same before and after slacks (``runs/release122_excerpt.txt``). The ECO DEF differed
from release 1.2's on exactly those seven lines (sha256 ``77d9e98d...``). Sign-off under the release bars ended
``SIGNOFF PASS bdm_900_eco1: 30 passed`` with frozen 7 of 7, goals 18 of 18 and the record held on 18 of 18 items,
and every own check passed. The hand-off from that database passed the switching-delay check in all five cases
(``runs/handoff122_excerpt.txt``)::

   PASS held_with           10.29 ps  g_lane[0].u_lane.u_discrim.u_cordic.angle_stage[2][17]$_DFF_P_
   PASS held_without        14.19 ps  g_lane[1].u_lane.u_discrim.tau_next[0]$_SDFFE_PP0P_
   PASS free_with           12.99 ps  g_lane[1].u_lane.u_discrim.tau_next[0]$_SDFFE_PP0P_
   PASS free_without        14.19 ps  g_lane[1].u_lane.u_discrim.tau_next[0]$_SDFFE_PP0P_
   PASS hold_held_with       6.75 ps  g_lane[1].u_lane.u_carrier.u_angle.z[2][4]$_DFF_P_
   SWITCHING CHECK PASSED

Beside the hand-off, the ECO GDS of the release run was drawn three more times (``signoff run
signoff/bdm_900_eco1.toml --only drc --seed N -j 2``, seeds 2 to 4, about 20 minutes each). Every draw passed
with 0 judged markers, and 58,682 to 61,550 markers in 13 or 14 rules that stock blocks break too.

Not checked
-----------

- The DRC of the ECO layout was judged in four draws of 72 of the 360 windows (the default seed and seeds 2 to 4),
  not in 25. The swapped cells differ from their twins only in implant layers, and the 25 draws of release 1.2's
  layout were not repeated on it.
- Hold at SS and TT in the router's timer with the delay counted was not read; sign-off reads hold at every
  corner without it.
- Whether the router's multi-input switching delay is physical on these cells is not known.
