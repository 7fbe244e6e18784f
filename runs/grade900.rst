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
