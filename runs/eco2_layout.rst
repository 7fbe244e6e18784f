Release 1.3 layout
==================

The repaired function (``runs/eco2.rst``) changes registers and logic in five lane units, so it is laid out afresh
and not patched into release 1.1's database. The layout drops into release 1.1's place in the die plan: the flow
takes release 1.1's die and core as given, keeps its pins, pin order and M8 and M9 supply pins, and
``signoff/bdm_eco2.toml`` holds the ports, pins, pin order and outline to release 1.1's DEF. It uses the 900 MHz
grade's grid below M8, whose drop at every bump position lies below release 1.1's. Placement, clock tree and
routing are new. Every run used 6 threads (``make e2-gds TOOL_THREADS=6``), except T1 to T3 with 4.

The trials and L1 below were laid out at 850 MHz and missed the clock balance. The layout closed at the 900 MHz
grade's clock, E2G1, met it, and is release 1.3 at both clocks (last sections). The 850 MHz trial flow stays in
the tree as ``make e2-<target>`` (``flow/config_eco2.mk``) and ran last at f60906e. ``make signoff`` and CI no
longer build it.

Loop margin
-----------

The first trial (T1, ECO 1's function, the grade's settings) closed with +14.0 ps in the flow's final report, at
the add-compare-select recurrence of lane 0 (``path_metric[7][0]`` to ``path_metric[7][12]``), against the
specification's 25 ps for the loop paths. Its start register drove eleven loads at a slew of 120 ps. The repair
stops at zero slack, and nothing in the flow aimed it at the loop margin. ``flow/loop_margin.tcl`` now reads the
constraints for the repair after the tree and at global route and adds 30 ps of setup uncertainty at the clock pins
of the ``path_metric`` and ``nco_phase`` registers. Sign-off and the hand-off views read the committed constraints
without it. On the same function (T2) the project's target check then gave::

   PASS  loop_slack_acs         +130.7 ps over 224 endpoints (at least +25)
   PASS  loop_slack_nco         +97.0 ps over 32 endpoints (at least +25)

Clock balance
-------------

The chip's tree is balanced to release 1.1's mean ``dsp_clk`` port-register insertion, so the new layout keeps it
within 10 ps, at each interface in the project's target check and over all port registers in sign-off's goals.
T2 with the grade's buffers (BUFx16f, BUFx12f, BUFx8) gave 10.0 ps over all and 11.2 and 11.4 ps at the ``lc_`` and
``wifi_out_`` registers. Release 1.1's own list (T3) built nine levels where release 1.1 has eight (1,102 buffers,
958 at the leaves, against 968 and 820) and 13.0 ps. The path to ``u_out_arb.out_valid`` showed why the grade's
list is late: the same seven buffers as release 1.1's path, but the BUFx16f stages took 44 to 50 ps each under
their own input load. With BUFx24 allowed in the list (T5) the upper levels took BUFx24, and the mean came to 7.8 ps
at SS (4.2 to 10.0 ps by interface) and 8.5 ps at FF, where the ``wifi_out_`` registers still read 12.4 ps.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 15 15

   * - run
     - function and settings
     - WNS placed / after the tree / global route / final (ps, flow)
     - loop slack acs / nco (ps, target check)
     - port-register insertion against release 1.1 at SS (ps)
     - result
   * - T1
     - ECO 1's function, the grade's grid and buffers
     - +7.6 / -15.7 / +13.8 / +14.0
     - not run
     - not run
     - loop path under its margin in the flow
   * - T2
     - as T1 with the loop margin
     - -79.2 / -88.9 / +12.6 / +20.6 (with the margin)
     - +130.7 / +97.0
     - +10.0 (lc +11.2, wifi_out +11.4)
     - two interfaces over 10 ps
   * - T3
     - as T2 with release 1.1's tree buffers
     - -79.2 / -100.6 / +35.4 / +38.3
     - +160.2 / +157.1
     - +13.0 (all five over 10 ps)
     - nine tree levels
   * - T4
     - the timing and DPSK mends only, as T2
     - -26.1 / -41.3 / +13.2 / +12.6
     - +93.8 / +76.0
     - +9.4 (chan +10.3, lc +10.1)
     - worst path into the discriminator's ``end_phase``
   * - T5
     - T4's placement, BUFx24 in the tree's list
     - as T4 / not read / not read / +9.3
     - +137.4 / +201.3
     - +7.8 (wifi_out +12.4 at FF)
     - list taken for L1
   * - L1
     - ECO 2 at f60906e, the settings of T5
     - -48.4 / -51.4 / +12.5 / +10.3
     - +108.3 / +104.5
     - +43.4 (+40.5 to +46.0 by interface), +32.9 at FF
     - sign-off below; clock balance missed
   * - T6
     - L1's placement, the grade's tree buffers
     - as L1 / not read / not read / not read
     - not read
     - +14.1
     - nine tree levels
   * - E2G1
     - ECO 2 at f60906e at 1.111 ns, ``flow/config_900_eco2.mk``
     - -67.5 / -81.4 / +11.4 / +9.1
     - +97.6 / +94.1
     - -1.2, +2.3 at FF
     - every target check passed; not signed off

L1's synthesis gave 105,881 cells (22,371 registers), against 103,624 for ECO 1's function in the same script.
Global routing ended with 6 tracks over on 5 gcell edges, none short of tracks, and detailed routing with 0
violations. The flow's final report puts the design area at 21,135 um2, 63% of the core. The worst path of the flow
runs from the discriminator's timing sums through the phase search into ``end_phase``.

Sign-off of L1
--------------

``make signoff-1.3 SIGNOFF_RECORD=--record`` judged L1 under ``signoff/bdm_eco2.toml`` in 114 minutes with the drop
at the shifted bumps beside it (``runs/eco2_signoff_excerpt.txt``)::

   FAIL  goals        6 of 8 items passed, 0 s
           fail clock_arrival_dsp_clk_func_SS_ns/max: 0.30117 (at most 0.2696)
           fail clock_arrival_dsp_clk_func_FF_ns/max: 0.18758 (at most 0.1668)
   SIGNOFF FAIL bdm_eco2 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the frozen table (ports, pins, pin order, outline against release 1.1's DEF) among them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (E1)
     - release 1.3 (L1)
   * - setup SS / TT / FF, functional
     - +71.2 / +216.8 / +289.6 ps
     - +17.7 / +173.3 / +258.3 ps
   * - hold SS / TT / FF
     - +25.9 / +16.2 / +6.4 ps
     - +14.7 / +12.2 / +7.3 ps
   * - setup at SS, shift
     - +312.8 ps
     - +386.3 ps
   * - loop slack acs / nco (target check)
     - +137.4 / +169.9 ps
     - +108.3 / +104.5 ps
   * - mean dsp_clk port-register arrival SS / FF
     - 259.6 / 156.8 ps
     - 301.2 / 191.0 ps
   * - port-register skew, clock skew
     - 5.5 ps, not listed
     - 8.8 ps, 21.9 ps
   * - power
     - 34.3 mW
     - 34.37 mW
   * - placed cells, SLVT
     - 112,488, 7.9%
     - 115,411, 4.6%
   * - coverage lines / branches, mutants
     - 99.27 / 97.90%, 30 of 30 and 19 of 20
     - 99.38 / 97.93%, 96.7% and 90% (29 of 30, 18 of 20)

The drop at the shifted bumps passed at every position, below release 1.1's on both rails (ew_west 1.21% VDD and
1.59% VSS, ew_east 1.38% and 1.57%, ns 1.91% and 2.22%), and the scan shift simulation, the four-state run and the
floorplan check passed. The target check failed on the insertion alone, by 40.5 to 46.0 ps at SS and 29.6 to
35.8 ps at FF by interface.

Clock balance of L1
~~~~~~~~~~~~~~~~~~~

L1's tree took BUFx24 on its upper levels. The path to ``u_out_arb.out_valid`` at SS, against release 1.1's::

   release 1.1  9.4 (pin)  30.5 BUFx24  44.6 BUFx12f  44.9 BUFx12f  37.2  36.7  31.6 BUFx12f  38.2 BUFx8   at 275.5
   L1          20.9 (pin)  37.0 BUFx24  57.5 BUFx24   61.0 BUFx16f  33.7  35.2  33.7 BUFx16f  42.7 BUFx8   at 323.3

The pin's net, the root and the next two stages each drive the large input of a BUFx24 or BUFx16f, and the first
four stages take 46 ps more than release 1.1's. On T5's placement the same list had chosen smaller upper buffers.
The grade's list on L1's placement (trial T6, not routed for sign-off) built nine levels and came to +14.1 ps at
SS. The tree builder's choice of buffers and levels follows the placement, so neither list holds the arrival by
itself. The next layout needs a tree whose upper levels are fixed (root and trunk buffers chosen and placed by
the flow, the tree builder below them) and judged by the target check after the tree, before routing.

Layout E2G1
-----------

The same copy laid out as the grade (``make e2g-gds``, settings of ``flow/config_900_eco2.mk``: the grade's
buffers and the loop margin) synthesized to 107,557 cells and closed with +9.1 ps in the flow's final report, 4
tracks over on 4 gcell edges after global routing and 0 routing violations. The target check passed every item:
acs +97.6 ps, nco +94.1 ps, SLVT 6.1%, and the mean port-register arrival 1.2 ps before release 1.1's at SS and
2.3 ps after it at FF. A partial run (``signoff run signoff/bdm_900_eco2.toml --only slack,clocks,electrical -j
4``) passed all three checks, with setup +17.6 ps and hold +8.2 ps at the worst corner.

Release 1.3 at 850 MHz
----------------------

E2G1 meets release 1.1's clock balance, where the 850 MHz trials did not, and it closes at 1,111 ps, so it was
judged at 850 MHz as it stands. ``signoff/bdm_eco2.toml`` reads E2G1 with release 1.1's constraints and holds its
ports, pins, pin order and outline to release 1.1's DEF. ``make signoff-1.3 SIGNOFF_RECORD=--record
SIGNOFF_JOBS=6`` at 3fcfa42 passed in 71 minutes, with every own check and the drop at the shifted bumps beside it
(``runs/e2g1_signoff_excerpt.txt``)::

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bdm_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own target check at 850 MHz gave acs +162.6 ps, nco +159.1 ps and SLVT 6.1%, and the mean port-register
arrival 1.2 ps before release 1.1's at SS (0.1 to 5.5 ps before by interface) and 2.3 ps after it at FF. The
hand-off views at 850 MHz (``make handoff-1.3``) passed every check, the router's switching-delay cases among them
(``runs/handoff.rst``, Release 1.3).

Release 1.3 at 900 MHz
----------------------

The same database passed the whole sign-off at 900 MHz too (``make signoff-1.3-900`` at 3fcfa42, 75 minutes,
SIGNOFF PASS ``bdm_900_eco2`` with 29 checks, setup +17.6 ps at SS, hold +8.2 ps at FF), but the router's timer
with the multi-input switching delay counted and ``scan_en`` held at 0, the grade's own hand-off target, read it at
-52.95 ps at SS. As on release 1.2's grade, the worst paths start at the CORDIC's ``x_stage[0][0]`` and
``y_stage[0][0]`` in both lanes, and a second group ends at the carrier angle's ``z[2][13]`` to ``z[2][15]``. At
850 MHz the same case reads +12.05 ps.

The grade's timing ECO (``flow/eco_grade_vt.tcl``, ``make e2g-eco``, release 1.2.2's stage with a margin of 10
ps) ran on E2G1's routed database in one minute. It swapped 36 LVT and RVT logic cells on those paths to their
SLVT twins, took two back whose fast hold fell below the margin, and kept 34. No cell moved and no wire changed.
From its report::

   before: scan_en held, with switching delay: slow setup -52.95, fast hold 8.45 ps
   after: scan_en held, with switching delay: slow setup 3.35, fast hold 8.45 ps
   after: scan_en held, without switching delay: slow setup 12.11, fast hold 8.45 ps
   below margin: g_lane[1].u_lane.u_carrier.u_angle.z[2][15]$_DFF_P_/D 3.35 ps
   below margin: g_lane[1].u_lane.u_discrim.u_cordic.angle_stage[1][17]$_DFF_P_/D 6.18 ps

The two endpoints left below the 10 ps margin have no LVT or RVT logic cell left on their paths that the hold
margin allows to swap. The result (E2G1-V) is release 1.3 at 900 MHz, judged under ``signoff/bdm_900_eco2.toml``,
whose frozen table holds it to E2G1's logic, clock tree and placement and whose goals allow exactly 34 resized
cells.

``make signoff-1.3-900 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at 4be86ca passed in 77 minutes, with every own
check and the drop at the shifted bumps beside it (``runs/e2g1v_signoff_excerpt.txt``)::

   PASS  frozen       7 of 7 items passed, 800 s
   PASS  goals        18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_900_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals hold the ECO to 34 resized cells, none added, removed or moved and no net rerouted. Sign-off's setup at
SS rose from +17.6 to +19.4 ps. The hand-off views of E2G1-V passed every check (``runs/handoff.rst``, Release
1.3).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off unless named)
     - E2G1 at 850 MHz
     - E2G1 at 900 MHz
     - E2G1-V at 900 MHz
   * - setup SS / TT / FF, functional
     - +82.6 / +245.3 / +307.5 ps
     - +17.6 / +180.3 / +242.5 ps
     - +19.4 / +180.3 / +242.5 ps
   * - hold SS / TT / FF
     - +21.2 / +14.9 / +8.2 ps
     - +21.2 / +14.9 / +8.2 ps
     - +21.2 / +14.9 / +8.2 ps
   * - setup at SS, shift
     - +409.9 ps
     - +344.9 ps
     - +344.9 ps
   * - router's timer, switching delay counted, ``scan_en`` at 0 (hand-off set)
     - +12.05 ps at SS, hold +8.45 ps at FF
     - -52.95 ps at SS (ECO report, before)
     - +3.35 ps at SS, hold +8.45 ps at FF
   * - loop slack acs / nco (target check)
     - +162.6 / +159.1 ps
     - +97.6 / +94.1 ps
     - +97.6 / +94.1 ps
   * - mean dsp_clk port-register arrival SS / FF
     - 257.7 / 158.3 ps
     - 257.7 / 158.3 ps
     - 257.7 / 158.3 ps
   * - port-register skew, clock skew
     - 7.3 ps, 28.8 ps
     - 7.3 ps, 28.8 ps
     - 7.3 ps, 28.8 ps
   * - power
     - 34.63 mW
     - 36.27 mW
     - 36.27 mW
   * - static drop VDD / VSS (assumed bumps)
     - 1.35% / 2.28%
     - 1.41% / 2.38%
     - 1.41% / 2.38%
   * - worst drop at the shifted bumps VDD / VSS (ns position)
     - 1.88% / 2.22%
     - 1.96% / 2.31%
     - 1.96% / 2.31%
   * - placed cells, SLVT (target check)
     - 116,491, 6.1%
     - 116,491, 6.1%
     - 116,491, 6.2%
   * - coverage lines / branches
     - 99.38 / 97.93%
     - 99.38 / 97.93%
     - 99.38 / 97.93%
   * - mutants, all / control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The function checks do not depend on the layout, and each run judges them again. In E2G1's 900 MHz run a third
survivor appeared as number 14, ``x_q[1]`` stuck at 1 in the interpolator's rounding ``13'(x_q) + 13'sd8``. In the
850 MHz run and in E2G1-V's run number 14 is a slicer mutant, caught, so the draws of those runs differed in that
place, for a reason we did not find. By reasoning the interpolator mutant changes no output: the added constant
has zeros in bits 0 to 2, so bit 1 reaches only bits 0 to 3 of the sum, which the following shift by four drops.
The other survivors are those of L1 (``runs/eco2.rst``). The eop run's phase 8, which fails on hand-made copies of
survivors 26 and 99, came after these runs (``runs/eco2.rst``), and no sign-off mutant run has judged it.

