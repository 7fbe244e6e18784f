Placement trial at two lanes
============================

This is the first placement of the whole ``bdm_top`` netlist with ``NUM_LANES = 2``: four replay SRAMs, the
context SRAM, the Wi-Fi corridor, pins by edge, the supply grid to M9, scan swap and stitching, and the clock
gates as synthesized. The landing flow stops after detailed placement, where timing is read at the slow corner
(SS, 0.63 V, 100 C) with the constraints' 5% derates and 35 ps of setup uncertainty, clocks still ideal. Runs P3
to P5 went on through the clock tree to global routing.

.. image:: place_trial.png

The picture is run P2 (cells grey, SRAMs outlined, the fenced Wi-Fi stages at the middle of the north and south
edges and the output port fence at the middle of the east edge). It was made by ``make layout-images``.

Setup
-----

The RTL of every decisive run is the committed tree at 3b48405, exported with ``git archive`` and given to the
flow as ``RTL_DIR``. The working tree was being edited by the lane and back-end work at the time, and the next
commits did not elaborate (the lane still named ports of the DPSK correlator that had been removed), so a
committed tree was the only way to make the runs repeat. Run P0 used the working tree of that hour and cannot be
repeated.

Threads were pinned at 8, and the second build of P2 from an empty build folder gave the same slack to 0.1 ps.

Outline
~~~~~~~

The outline follows from the synthesized netlist at 54% utilization and 1.6 to 1. The core height is rounded to
whole blocks of eight rows (2.16 um), which also keeps the SRAMs flush with the north edge on the M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value (RTL 3b48405)
   * - synthesized cells, registers
     - 108,067, 22,499
   * - standard-cell area (LEF)
     - 15,629.7 um2
   * - SRAM area (4 x 702.2 + 361.2)
     - 3,170.1 um2
   * - core at 54%, unrounded
     - 34,814 um2, 147.5 um high
   * - core as built
     - 235.008 x 146.880 um (68 x 2.16 um high), 34,518 um2, 54.5%
   * - die
     - 241.920 x 151.200 um, margins 3.456 um and 2.160 um
   * - Wi-Fi corridor
     - x 106.96 to 134.96 um, pins from 107.148 to 134.796 um

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - ``acs`` slack (ps)
     - ``nco`` slack (ps)
   * - P0, working tree, 108,352 synthesized cells
     - not counted
     - 61%
     - -59.2
     - -4,020.5
     - +110.9
     - +138.7
   * - P1, 3b48405
     - 113,889
     - 60.9%
     - -43.1
     - -463.5
     - +107.5
     - +191.0
   * - P2, 3b48405, scan port buffers
     - 113,921
     - 60.9%
     - -43.1
     - -477.3
     - +110.7
     - +188.3

Placed cells leave out taps and end caps (4,653) and the SRAMs. SLVT cells are 4,679 of them (4.1%). Of the 45
failing endpoints of P1, 24 are in the discriminator's CORDIC, 10 in the channel filter products, 8 in the
discriminator products, 2 in the carrier's angle unit and 1 in the interpolator. The worst path of P2:

::

   Startpoint: g_lane[1].u_lane.u_discrim.u_cordic.x_stage[1][2]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_discrim.u_cordic.y_stage[2][20]$_DFF_P_
   ...  one CORDIC stage of cells, fanout 1 to 4, largest load 3.3 fF
        1159.9   data arrival time
        1116.8   data required time
         -43.1   slack (VIOLATED)

Every failing path is logic depth with short wires. The placement adds almost nothing to them, so they are for the
RTL, and for the timing repair after the clock tree (runs P3 to P5). Both loop groups meet the
specification's 25 ps margin with ideal clocks. The worst path of each failing unit in P2:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - slack (ps)
     - startpoint
     - endpoint
   * - -43.1
     - ``g_lane[1].u_lane.u_discrim.u_cordic.x_stage[1][2]``
     - ``g_lane[1].u_lane.u_discrim.u_cordic.y_stage[2][20]``
   * - -19.4
     - ``g_lane[1].u_lane.u_chan_filter.part[1][0][0]``
     - ``g_lane[1].u_lane.u_chan_filter.acc[1][26]``
   * - -18.1
     - ``g_lane[1].u_lane.u_lane_ctrl.unit_ctx[0]``
     - ``g_lane[1].u_lane.u_discrim.product_iq[21]``
   * - -16.1
     - ``g_lane[1].u_lane.u_carrier.u_angle.x[3][8]``
     - ``g_lane[1].u_lane.u_carrier.u_angle.z[4][15]``
   * - -3.2
     - ``g_lane[1].u_lane.u_carrier.u_interp.s4_mid_q[5]``
     - ``g_lane[1].u_lane.u_carrier.u_interp.s5_product_q[24]``

The third is the running context's configuration multiplexer feeding the discriminator's products, the path that
synthesis also named as its worst; registering the selected configuration removes it.

The crossings from the configuration ring into the lanes (``path delay`` group, bounded to one ``dsp_clk``
period) have +29.5 ps in P2. In P0 the same bound failed by 16 ps, from ``u_cfg_ring.g_ctx[0].field_reg[117]``
through the running context's configuration multiplexer into ``u_chan_filter.product[1][6][22]``.

Clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P3 took the database of P2 through the clock tree, the repair after it and global routing, still at the slow
corner alone (``make cts groute``, 75 s and 25 s). The tree reached the ``dsp_clk`` registers after 236.4 to
250.1 ps (13.7 ps of skew) and the ``ring_clk`` registers after 159.0 to 160.9 ps. The repair after the tree took
the worst setup slack from -54.0 ps to +20.0 ps, and inserted 150 hold buffers.

The first routes overflowed 3,846 tracks on 2,613 gcell edges. After the router's extra passes 18 edges were over
their adjusted capacity by one track each, all with free tracks beside them, and 9 after the repair. The tightest
area, (133.4, 93.5) to (135.7, 95.8) um, was at 102% of what detailed routing can fill, and no measurable part of the
die was over 100%. The router's own lines are kept with the tools notes.

After global routing and its repair the flow's report gives a worst setup slack of +12.9 ps, no setup or hold
violation at SS (hold +16.2 ps, after 1,693 more hold buffers) and 116,018 placed cells, 6.4% of them SLVT. A
separate timing session on the same database, with the routes rebuilt from the guides, gave +48.2 ps for ``acs`` and
+134.8 ps for ``nco``. The tightest area is the warm spot of lane 0's Viterbi detector (below), and the usage of
every layer stays under 31%.

Both corners
~~~~~~~~~~~~

P3 repaired hold at SS only, while the specification asks for hold at FF too. From P4 on the flow loads the fast
corner beside the slow one (``CORNERS = slow fast``) and repairs hold at both. P4 kept 10 ps of hold margin and P5
6 ps, which covers the 4 to 6 ps by which hold inside a block can read worse in flat timing at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after global routing
     - P3, SS only
     - P4, both, 10 ps
     - P5, both, 6 ps
   * - worst setup slack (ps)
     - +12.9
     - +13.6
     - +13.5
   * - worst hold slack (ps)
     - +16.2 at SS
     - +10.0 at FF
     - +8.0 at FF
   * - ``acs``, ``nco`` slack (ps)
     - +48.2, +134.8
     - +47.4, +53.0
     - +36.4, +51.9
   * - ``dsp_clk`` latency, skew (ps)
     - 236.4 to 250.1, 13.7
     - 345.9 to 367.4, 21.5
     - 345.9 to 367.4, 21.5
   * - hold buffers
     - 1,843
     - 7,983
     - 7,111
   * - placed cells, SLVT share
     - 116,018, 6.4%
     - 122,450, 7.7%
     - 121,606, 7.7%
   * - design area, utilization
     - 21,292 um2, 62%
     - 21,810 um2, 63%
     - 21,742 um2, 63%

Of the 7,111 hold buffers of P5, 4,910 lead to a scan input (SI), because each link of a chain runs straight from
one flip-flop's QN to the next one's SI, which is too fast at FF. The chains are stitched by location before the
tree exists. The loop slacks (and the worst setup slack) come from a separate timing session on the global-routed
database with the routes rebuilt from the guides, the other figures from the flow's own reports.

Loading both corners also changed the placement itself. With both corners the timing-driven global placement ended
at +4.5 ps of worst slack, against -53.7 ps with the slow corner alone, and detailed placement at -2.8 ps of WNS and
-4.9 ps of TNS, with ``acs`` at +81.6 ps and ``nco`` at +80.7 ps. We have not found the cause, and the failing
paths of P2 listed above are still the ones that the RTL should shorten.

Congestion
~~~~~~~~~~

The global placer's last routing estimate for P2 put the top 1% of tiles at 0.967 of the target and the top 5% at
0.813 horizontal and 0.698 vertical. The RUDY map of P2 shows the SRAM pin edges and two warm areas just east of
the corridor, at about x = 135 to 150 um and y = 57 um and 96 um, with no tile at its limit. They are the Viterbi
detectors of lane 1 and lane 0, which hold about half the cells there. Global
routing in P3 confirms that only a few gcell edges there are full.

The lanes are not fenced, and they still keep to their halves: the mean y of lane 0's 50,137 cells is 111.8 um, with
2.4% of them south of the middle, and that of lane 1's 50,130 cells is 39.8 um, with 4.3% north of it.

Causes and fixes
----------------

Scan swap and the path groups. The scan swap replaces each flip-flop by a new instance, and the timer then dropped
``group_path -name acs`` and ``-name nco``, whose ``-to`` lists named the old pins. The floorplan's
``write_sdc`` still wrote them by name, so later stages had the groups, but only by that accident. The floorplan
hook now reads the constraints again after the swap, with object queries that stop the flow when one matches
nothing, and checks that both groups exist.

Unconstrained endpoints. The timer's own check listed the two reset synchronizers' first stages
(``u_dsp_reset.sync_meta`` and ``u_ring_reset.sync_meta``) as unconstrained, though their only paths are timed by
``set_max_delay`` from the reset ports (1,119.8 ps of slack). The check after detailed placement now looks up the
setup slack of each listed endpoint and fails only on those with none, or on an unclocked register.

Scan ports. The chains are stitched after the ports are buffered, so 14 scan outputs of P1 were driven straight
from the last flip-flop of their chain (292 ps of slew at ``scan_out[2]``) and the scan inputs had no
buffer. The stitch now puts a ``BUFx2`` at the core edge beside each of the 34 scan ports (P2).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check of the flow was run once on a deliberately broken input, which was not committed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - broken input
     - result
   * - illegal macro
     - context SRAM moved to (115, 60) um
     - ``FLW-0843 2 illegal macro placements`` (off the site grid, in the Wi-Fi corridor)
   * - unconnected supply
     - the global connection of ``VSS`` removed
     - ``FLW-0852 112932 supply pins unconnected``
   * - constraint that matches nothing
     - ``set_false_path -to [get_pins u_nowhere.hold_reg/D]`` added
     - ``FLW-0861 get_pins u_nowhere.hold_reg/D matches nothing``
   * - unconstrained endpoint
     - output delays of the ``lc_`` port removed
     - ``FLW-0873 42 endpoints unconstrained or unclocked``
   * - Wi-Fi pin order file
     - the file of P0's outline against P1
     - ``FAIL wifi_order_file bit 0: file ... at 108.876 M5, layout ... at 107.148 M5``

Latest RTL
~~~~~~~~~~

Run P6 placed the RTL of 6753ae1, the first later commit that elaborates, with both corners. It has 103,788
synthesized cells and 22,109 registers, and its outline is 238.464 x 149.040 um (core 231.552 x 144.720 um). The
lane now registers the running configuration. After detailed placement the WNS is -23.8 ps and the TNS -85.0 ps,
on 5 endpoints, all in the discriminator's CORDIC, the worst from ``g_lane[0].u_lane.u_discrim.u_cordic.y_stage[5][0]``
to ``g_lane[0].u_lane.u_discrim.u_cordic.angle_stage[6][17]``. ``acs`` has +98.6 ps and ``nco`` +74.6 ps, and
109,687 cells are placed at 61.0%. The longest path by synthesis' own estimate still runs from the registered
configuration ``g_lane[1].u_lane.cfg[116]`` into ``g_lane[1].u_lane.u_discrim.product_qq[22]``, 98 ps short of
the period before layout. The committed Wi-Fi pin order is this run's.

Early sign-off
--------------

``make early`` on the DEF of P2 passes lock, placement (taps), exceptions and constrained, and fails sdc on eight
items. Each port without an entry in the locked limits for the mode fails, whatever the constraints say:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - ports
   * - ``input_delay/func``, ``output_delay/func``
     - ``scan_in[0..16]``, ``scan_out[0..16]``: no ``[[timing.port]]`` gives input_ns or output_ns in ``func``
   * - ``driver/func``
     - 21 ports, named in part (``dsp_clk``, ``dsp_rst_n``, ``ring_clk`` and 18 more): the clock and reset ports
       and the scan inputs, for which no entry gives the driver
   * - ``load/func``
     - ``scan_out[0..16]``: no entry gives load_ff
   * - ``input_delay/shift``, ``output_delay/shift``
     - every ``chan_``, ``lc_``, ``wifi_`` and ``ring_`` port: no entry in ``shift``
   * - ``driver/shift``, ``load/shift``
     - the same ports, with the clocks and resets for the driver

We tried two forms of the constraints. The committed one (A) gives every port a delay, driver and load in both
modes. Form B gave them only to the ports that the limits name for the mode; it failed constrained on four items
(17 scan inputs and 17 scan outputs with no delay in ``func``, 261 inputs and 246 outputs with no delay in
``shift``) and sdc on four (no driving cell on the clocks, resets and the ports left out, no load on the outputs left
out). Form A is kept, since it fails only where the limits have no entry. The fix is an entry in the limits for the
scan ports in ``func``, for the functional ports in ``shift`` and for the clock and reset ports, which the flow
cannot make.

Landing checks
--------------

From an empty build folder, on 8 threads, with the slow corner alone (P2): ``make flow-ci`` 93 s (synthesis,
floorplan, placement through detailed placement), ``make equiv`` 84 s (EQUIVALENT), ``make early`` 531 s (fails as
above), ``make floorplan-check`` 34 s (passes), 12.4 minutes in all. With both corners (P5) the same chain took 105 s,
82 s, 485 s and 43 s, 11.9 minutes, with the same results. Most of it is the early sign-off's timing audit.

Not run or not checked
----------------------

- Detailed routing, extraction, DRC and the sign-off's own timing at either corner.
- Hold at FF costs about 7,100 buffers, two thirds of them on scan links. Stitching the chains after the tree, or a
  delay cell in each short link, should take most of them away; neither was tried.
- The repair after the tree rebuilt logic (337 cones in P3), and the equivalence check has only been run on the
  placed netlist, not on that of P3 to P5.
- The output port fence (20 x 30 um) holds 303 cells at 9% use. It is larger than it needs to be.
- The supply grid still has the previous sparse M7 straps and a strap pitch that no drop analysis has set.
- Placed cells are 2.4 times the specification's 48,000.
