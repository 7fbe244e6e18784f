900 MHz grade: layout runs
==========================

The grade is release 1.1's function (the frozen RTL with the ECO 1 patches, made by ``make eco-src``) laid out
again at 1,111 ps in release 1.1's outline (``doc/speed_grade.rst``). Every run starts from the same synthesis
of the patched copy with ``constraints/bdm_func_900.sdc`` and uses the flow targets ``g900-*`` with their own
build folder, ``build/g900``. Timing below is setup and hold at SS and FF with the constraints' 5% derates and
uncertainty. The router's figures come from its own timing after global or detailed routing, and sign-off's from
``signoff run`` with extracted parasitics.

Synthesis at 1,111 ps
---------------------

Synthesis of the patched copy at the grade's period gave 105,632 cells with 22,109 registers and 18,261 um2, against
103,619 cells at 1,176 ps. Its own estimate misses the clock by 20 ps before layout. The outline is not derived
from this figure (``flow/outline_900.mk`` gives release 1.1's die and core).

G1: release 1.1's grid and tree settings
----------------------------------------

The first layout used release 1.1's flow settings unchanged apart from the constraints. Detailed placement with
ideal clocks gave WNS -2.7 ps and TNS -6.7 ps (``acs`` +85.2 ps, ``nco`` +44.7 ps), against -34.3 ps at the same
stage of release 1.0's flow at 1,176 ps, because synthesis now sees the tighter clock. After the clock tree,
repair and global routing:

::

   stage 5_1_grt, parasitics from global routes
   setup slow worst 13.3 tns 0.0
   hold slow worst 24.1 tns 0.0
   hold fast worst 9.2 tns 0.0
   group acs slack 44.9
   group nco slack 32.7
   placed cells 115044, SLVT 9608 (8.4%)

Global routing ended with 5 tracks of overflow on 5 edges after repair (42 before), and detailed routing with 0
violations. The router's worst setup slack after routing was +12.4 ps. Sign-off's timing of this layout
(``signoff run signoff/bdm_900.toml --only slack,clocks,electrical,sdc``) passed slack and electrical, with
worst setup +20.0 ps at SS, +161.2 ps at TT and +231.9 ps at FF, worst hold +21.0, +13.9 and +8.0 ps, and the
loop groups at +58.2 ps (``acs``) and +42.4 ps (``nco``).

Two targets of the grade failed on G1, and both had a cause in the layout:

- Clock balance. The target check with release 1.1's reference put the mean ``dsp_clk`` port-register insertion
  17.2 ps later than release 1.1's at SS and 14.9 ps later at FF, against 10 ps allowed (``runs/target_checks.rst``).
  The tree builder's report shows why: 9 levels and 778 leaf buffers (release 1.1: 8 levels and 820), latency
  291.0 to 305.3 ps against 276.2 to 294.1 ps, and a largest slew at a register of 44.5 ps against 38.2 ps. The
  grade's placement gave fewer, more loaded leaves and a deeper tree.
- Drop. The drop map (``make drop-map``, ``scripts/drop_map.tcl``) of release 1.1's grid with release 1.1's cell
  power scaled by 1.06 gave 1.66% on VDD and 2.92% on VSS at the assumed bumps, above release 1.1's 1.58% and
  2.79% on both rails and at every shifted position. The map itself came within 0.4% of sign-off's figures on
  release 1.1's layout (1.0% at ew_west on VSS).

Grid below M8
-------------

The drop map puts the worst cells at the die's edges, far from a bump, where current runs east to west on M6 and
M8. Taking one layer at a time as ideal, M6 removed 2.09 and M7 1.07 of the 2.92% on VSS, so those two layers carry
the grid's change. M8, M9 and the supply pins stay as in release 1.1.

.. list-table:: Drop map of grid variants at the grade's power, VDD / VSS (%), on release 1.1's placement
   :header-rows: 1

   * - grid
     - assumed
     - ew_west
     - ew_east
     - ns
   * - release 1.1's
     - 1.663 / 2.921
     - 1.447 / 1.930
     - 1.704 / 1.921
     - 2.309 / 2.853
   * - M7 at 10.08 um pitch
     - 1.446 / 2.774
     - 1.383 / 1.729
     - 1.512 / 1.674
     - 2.100 / 2.677
   * - M6 at 0.544 um
     - 1.544 / 2.463
     - 1.340 / 1.685
     - 1.533 / 1.721
     - 2.121 / 2.424
   * - both (chosen)
     - 1.333 / 2.345
     - 1.226 / 1.556
     - 1.381 / 1.542
     - 1.946 / 2.278
   * - release 1.1's sign-off figures
     - 1.58 / 2.79
     - 1.37 / 1.83
     - 1.63 / 1.83
     - 2.20 / 2.72

The chosen grid is the cheapest tried that stays at or under 90% of release 1.1's drop everywhere (84 to 90%). It
takes 205 more M6 tracks (23.5% of the layer against 14.6%) and 230 more M7 tracks (12.8% against 6.7%), and
none below M6. Denser M7 (6.72 or 5.04 um) gained 2 to 5 points more for 230 to 480 more M7 tracks.

Clock tree trials
-----------------

Each trial ran the tree step on a saved placement and was judged by the tree builder's latency, levels and leaf
slew, then by the target check on the routed trial where one was routed.

.. list-table::
   :header-rows: 1

   * - placement
     - tree settings beyond release 1.1's
     - buffers
     - levels
     - latency (ps)
   * - G1
     - none
     - 912
     - 9
     - 291.0 to 305.3
   * - G1
     - clusters at most 30 um across
     - 839
     - 8
     - 272.8 to 295.1
   * - G1
     - clusters of at most 20 sinks
     - 1,292
     - 8
     - 272.3 to 295.3
   * - G1
     - clusters of at most 24 sinks
     - 1,114
     - 8
     - 279.8 to 302.2
   * - G2
     - clusters at most 30 um across
     - 919
     - 10
     - 301.4 to 315.9
   * - G2
     - none
     - 954
     - 7
     - 275.7 to 297.1
   * - G2
     - BUFx16f beside BUFx12f and BUFx8
     - 788
     - 8
     - 276.1 to 299.9
   * - G1
     - BUFx16f beside BUFx12f and BUFx8
     - 936
     - 8
     - 273.3 to 290.8
   * - G1
     - BUFx16f, clusters at most 30 um across
     - 870
     - 9
     - 311.8 to 326.4
   * - release 1.1
     - (its own)
     - 968
     - 8
     - 276.2 to 294.1

The 30 um cluster bound, routed on G1, put every interface within 5 ps of release 1.1's mean insertion at SS and FF
(``runs/target_checks.rst``), and was first taken into the flow. On G2, the placement of the new grid, the same
bound gave a tenth level and a latency 25 ps later, while release 1.1's own settings gave 7 levels. The number of
levels changes with the placement, by about 15 ps a level. With BUFx16f allowed as well, both placements got 8
levels and a latency within about 5 ps of release 1.1's, so that setting replaced the cluster bound.

G2: the new grid
----------------

G2 took the new grid and the 30 um cluster bound. Global routing ended with 16 tracks of overflow on 15 edges in
its last pass. Its tree had 10 levels (above), so it was not routed.

G3: the new grid and BUFx16f in the tree
----------------------------------------

G3 is G2's floorplan and placement (the same DEF) with the tree setting above, routed to GDS. After global routing::

   stage 5_1_grt, parasitics from global routes
   setup slow worst 11.8 tns 0.0
   hold slow worst 20.5 tns 0.0
   hold fast worst 8.9 tns 0.0
   group acs slack 80.2
   group nco slack 44.4
   placed cells 114373, SLVT 9675 (8.5%)

Global routing ended with 13 tracks of overflow on 13 edges (release 1.1: 6 on 6), from 3,361 on its first routes,
and detailed routing with 0 violations. The router's worst setup slack after routing was +13.0 ps, and the design
area 20,934 um2 (62%).

The target check with release 1.1's reference (``make g900-target-check``) passed every item: SLVT 8.5%, ``acs``
+91.1 ps, ``nco`` +58.6 ps, port-register skew at most 12.1 ps against the derived 41.5 ps, and a mean
``dsp_clk`` insertion 4.2 ps later than release 1.1's at SS and 6.5 ps later at FF (every interface within 8.9 ps).

Sign-off's placement, grid, frozen and drop checks on G3 (``signoff run signoff/bdm_900.toml --only
ir,frozen,placement,grid``) all passed. The frozen check found release 1.1's ports, pins, pin order and outline
unchanged, and the drop at the assumed bumps, at 35.9 mW, fell below release 1.1's on both rails::

   drop/VDD pass 1.3543 % (at most 3), 9.48 mV at clkbuf_leaf_45_dsp_clk (34.128, 146.61)
   drop/VSS pass 2.3253 % (at most 3), 16.3 mV at clkbuf_leaf_43_dsp_clk (6.588, 140.4)

.. list-table:: G3 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - G1
     - G3
   * - router's worst setup after routing (ps)
     - +53.6 at 1,176 ps
     - +12.4
     - +13.0
   * - mean port-register insertion against release 1.1's, SS / FF (ps)
     - 0 / 0
     - +17.2 / +14.9
     - +4.2 / +6.5
   * - drop at the assumed bumps, VDD / VSS (%)
     - 1.58 / 2.79
     - not run (map: 1.66 / 2.92)
     - 1.35 / 2.33
   * - overflow after global routing (tracks)
     - 6
     - 5
     - 13

Closing run
-----------

``make signoff-900 SIGNOFF_RECORD=--record`` at e1d72b1 judged G3 as built (the flow was up to date) in 61
minutes, with the drop at the shifted bumps beside it and two DRC draws for part of the time. It ended
``SIGNOFF PASS bdm_900: 29 passed`` and wrote the grade's 16 figures to ``runs/signoff.csv``; every own check
passed (``runs/g900_closing_excerpt.txt``)::

   PASS  slack        36 of 36 items passed, 1035 s
   PASS  clocks       16 of 16 items passed, 1688 s
   PASS  frozen       4 of 4 items passed, 380 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS bdm_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass g900-floorplan-check-final
   pass g900-target-check
   pass g900-scan-sim
   pass eco-fourstate
   pass g900-drop-check
   pass g900-ir-bumps

.. list-table:: Closing run of the grade against release 1.1's ECO closing run
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (G3)
   * - setup slack, func, SS / TT / FF (ps)
     - +71.2 / +216.8 / +289.6
     - +24.7 / +162.6 / +231.9
   * - hold slack, SS / TT / FF (ps)
     - +25.9 / +16.2 / +6.4
     - +18.0 / +12.6 / +9.0
   * - setup slack, shift, SS / TT / FF (ps)
     - +312.8 / +600.2 / +759.0
     - +306.3 / +562.1 / +701.1
   * - ``acs`` / ``nco`` at SS (ps, target check)
     - +137.4 / +169.9
     - +91.1 / +58.6
   * - mean ``dsp_clk`` port-register arrival, SS / FF (ps, sign-off)
     - 259.6 / 156.8
     - 263.5 / 162.0
   * - port skew (ps, sign-off)
     - 5.5
     - 9.8
   * - power at TT (mW)
     - 34.3
     - 35.9
   * - drop at the assumed bumps, VDD / VSS (%)
     - 1.58 / 2.79
     - 1.35 / 2.33
   * - drop, ew_west / ew_east / ns, VDD (%)
     - 1.37 / 1.63 / 2.20
     - 1.23 / 1.43 / 2.00
   * - drop, ew_west / ew_east / ns, VSS (%)
     - 1.83 / 1.83 / 2.72
     - 1.64 / 1.55 / 2.26
   * - cells synthesized / placed
     - 103,619 / 112,488
     - 105,627 / 114,373
   * - SLVT share
     - 7.9%
     - 8.5%
   * - wire length (um), of it on M5 / M6 / M7
     - 646,713; 84,302 / 64,297 / 23,491
     - 651,118; 93,402 / 71,526 / 31,676
   * - bench dual switch (cycles)
     - 1,120
     - 1,134

The bench runs at the first clock's period, so the dual-switch figure moved with the clock from 1,120 to 1,134
cycles, within its 4,037. The worst setup paths at SS start in the discriminator: lane 1's
``u_discrim.sums[1][5]`` to ``u_discrim.tau_next[0]`` (+24.7 ps), then ``u_discrim.out_phase[0]`` into the
sequencer's ``f_new`` in both lanes (+26.0 to +26.9 ps), one of the classes the plan note named
(``doc/speed_grade.rst``). The rtl check passed with 1,187 of its 66,971 compare points resting on
20,000 random cycles rather than a proof (1,182 in release 1.1), and the mutant draw caught 30 of 30 and 19 of 20
in control logic, with release 1.1's survivor (the reset value of a context-store read stage).

The default DRC draw found 0 judged markers and 59,881 markers in 15 rules that stock blocks break too, against
38,620 in release 1.1's. The rise lies in the via rules ``V6.M7.AUX.2`` (12,013 against 3,651), ``V5.M6.AUX.2``
(11,833 against 3,788) and ``V7.M8.AUX.2`` (9,434 against 5,346), which the denser M7 and wider M6 straps give more
vias to mark. Those rules are not judged.

Release run
-----------

``make signoff-900 SIGNOFF_RELEASE=--release`` on a clean checkout of 703d1c3 with an empty build folder rebuilt
release 1.0's DEF (its released sum), release 1.1's ECO DEF (E1's sum, 90a7b1b1...) and the grade's DEF, which
equals the closing run's byte for byte (887b8905...; the check of that sum joined ``make signoff-900`` in ed2d0f3,
after this run). The whole call took 56 minutes 3 seconds beside two DRC draws, and ended
``SIGNOFF PASS bdm_900: 30 passed`` under the release bars, with the record held on all 18 items, and with every
own check of the layout and every shifted bump position passing (``runs/release12_excerpt.txt``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pass g900-floorplan-check-final
   pass g900-target-check
   pass g900-scan-sim
   pass eco-fourstate
   pass g900-drop-check
   pass g900-ir-bumps
   signed off

Every figure of the closing run came out again. No violation was left after routing in either run, so the grade
needed no ECO stage.

Release 1.2.1 run
-----------------

Release 1.2.1 changes only the sessions that write the hand-off Liberty views (``runs/handoff.rst``), so its
release run is ``make signoff`` as one call, which judges release 1.1 and then the grade. It ran under the release
bars on a clean checkout of c456356 with an empty build folder and the locked files beside it, on 8 threads for
the flow and 4 sign-off jobs. Hand-off trial sessions (at most four of 2 or 3 threads) ran beside it during its
first 20 minutes, and nothing else after that. It exited 0 after 6,132 seconds (1 hour 42 minutes 12 seconds),
against 1 hour 55 minutes 56 seconds on an idle machine at 0180689 (``runs/release121_excerpt.txt``)::

   build/flow/final/bdm_top.def: OK
   SIGNOFF PASS bdm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pass eco-floorplan-check
   pass eco-target-check
   pass eco-scan-sim
   pass eco-fourstate
   pass eco-ir-bumps
   build/g900/final/bdm_top.def: OK
   SIGNOFF PASS bdm_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pass g900-floorplan-check-final
   pass g900-target-check
   pass g900-scan-sim
   pass eco-fourstate
   pass g900-drop-check
   pass g900-ir-bumps
   DROP CHECK PASSED
   every grade signed off

Release 1.0's DEF and the grade's DEF matched their committed sums, and the ECO DEF, which make does not check by
sum, read 90a7b1b1... by hand, E1's sum. Both sign-off runs held the record on 18 of 18 items. Every figure that
the README gives for both grades came out again: setup +71.2 and +24.7 ps at SS, hold +6.4 and +9.0 ps at FF,
power 34.3 and 35.9 mW, the worst drop at the assumed bumps (2.79% and 2.33%), the drop at the three shifted
positions equal to the closing runs' to the fourth decimal, the bench's 1,000, 1,025 and 1,120 or 1,134 cycles,
and 103,619 and 105,627 synthesized cells. The release 1.1 part took 51 minutes and the grade's part 51
minutes, with the shared release 1.0 layout built once at the start.

DRC draws
---------

Each run of the deck checks 72 of the die's 360 windows, drawn by its seed, and the report names only their
count. Beside the closing run's own draw (the default seed), the grade's GDS was drawn again with seeds 2 to 25
(``signoff run signoff/bdm_900.toml --only drc --seed N -j 2 --out build/signoff/g900-drc-seedN``), two to six
at a time, about 21 minutes each. Every draw passed with 0 judged markers, and 57,693 to 62,830 markers in the 13
to 15 rules that stock blocks break too (59,881 in the default draw). Seeds 14 and 15 were stopped once to leave the
machine idle for the landing checks and drawn again in full.

With 25 draws of 72 windows at random, a window is left unchecked with a chance of 0.8^25, so an expected 0.38% of
the windows (about 1.4 of 360) have not been checked, below the 1% aimed at. Which windows those are is not known.

Release 1.1 judged again
------------------------

The grade changed scripts that release 1.1 shares: the flow's make include takes a grade's settings, and the
target check derives its skew bound from the period (47.7 ps at 1,176 ps, against the fixed 50 ps before). In the
same clean checkout of 703d1c3, right after the release run above, ``make signoff-1.1 SIGNOFF_RELEASE=--release``
rebuilt nothing (release 1.0's DEF checked against its released sum) and judged release 1.1 again under its own
release bars in 48 minutes 28 seconds::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pass eco-floorplan-check
   pass eco-target-check
   pass eco-scan-sim
   pass eco-fourstate
   pass eco-ir-bumps
   signed off

The two parts of ``make signoff`` therefore ran one after the other in one checkout, in 56 and 48 minutes.
``make signoff`` itself runs them in the other order, as one call, and that call was not made.
