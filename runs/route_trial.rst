Route trial at two lanes
========================

These runs take ``bdm_top`` with ``NUM_LANES = 2`` through the clock tree, global and detailed routing, filler
cells and the GDS merge, and give the routed layout to a whole sign-off run. Every run used the RTL of a committed
tree, exported with ``git archive`` and given to the flow as ``RTL_DIR``, with every tool pinned at 8 threads.
Two builds of the same inputs gave the same GDS, byte for byte.

.. image:: route_trial.png

The picture is the routed layout of run R4 with the supply nets hidden (``make route-image``). The band of
vertical wires at the middle is the Wi-Fi corridor, and the replay SRAMs stand in the west half.

Scan links and hold
-------------------

In the placement trial, 4,910 of the 7,111 hold buffers sat on scan links. The chains were stitched by location
after the first global placement, before any clock tree existed, so consecutive flops of a chain were often on
different clock leaves. A link from one flop's QN straight to the next flop's SI has almost no delay, so every
link whose capturing flop is clocked a few picoseconds after the launching one failed hold at FF, with 8 ps of
uncertainty and the 6 ps margin.

The chains now keep their flops and ports, but the clock-tree hook orders each chain again before timing repair.
Flops on one clock leaf net follow each other, the leaves follow the loop of the first stitch (westward along the
upper half of the stripe, eastward along the lower half), and the flops of one leaf are taken in the direction of
the loop. A link inside one leaf sees only the skew of the leaf's own wire and meets hold at FF without a buffer,
so only the links between leaves are left to the repair. The hook prints its effect ahead of the repair (run R2):

::

   [INFO FLW-0834] scan chains ordered by clock leaf: 10008 links between leaves before, 1692 after; 2 idle buffers removed
   [INFO FLW-0835] scan inputs under the hold margin: 2351 before the new order, 393 after

Runs R1 and R2 have the same inputs (RTL at 1acafd4) and differ only in the order. Both are read after global
routing in a separate timing session with the routes rebuilt from the guides (``make stage-report``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after global routing
     - R1, order of the first stitch
     - R2, order by clock leaf
   * - hold buffers, tree step and global route
     - 4,909 and 1,440
     - 1,900 and 855
   * - hold buffers in the layout
     - 6,344
     - 2,755
   * - of them on scan links (links with one or more)
     - 4,847 (3,791)
     - 1,036 (777)
   * - worst setup slack at SS (ps)
     - +9.8
     - +14.4
   * - worst hold slack at FF and at SS (ps)
     - +7.7, +16.0
     - +8.7, +21.2
   * - ``acs``, ``nco`` slack at SS (ps)
     - +87.1, +36.5
     - +100.5, +47.9
   * - placed cells, SLVT share
     - 117,319, 7.0%
     - 113,734, 5.6%
   * - design area, utilization
     - 21,245 um2, 63%
     - 20,963 um2, 63%
   * - gcell edges over the adjusted capacity
     - 10
     - 11

The 393 scan inputs still under the margin are links between leaves whose capturing leaf is clocked later than
the launching one. Ordering the leaves of a chain by arrival as well would trade them against longer scan wires,
and was not tried.

Congestion
----------

In R2 the router left 11 gcell edges one track over their adjusted capacity, all over the Viterbi detectors of
the two lanes (about x = 138 to 150 um, y = 49 to 55 um and 101 to 105 um), each with free tracks beside it and
none over the tracks that exist. The platform keeps a quarter of every layer in reserve for detailed routing. The
edges were on M2, M4 and M6, while M4 to M7 carried at most 31% of their tracks. Counted in a 10 x 10 um window,
the cells there are the lane's Viterbi detector and the lane-level logic that synthesis merged into it.

Two changes were made for the final layout, both at the stage where the cause lies:

- M2 and M3 keep the platform's 25% reserve for pin access, and M4 to M7 keep 15% (global-route hook). With the
  RTL at 8631f5b this left 2 edges (R3).
- The detailed placer keeps one free site on each side of every Viterbi detector cell (6,849 cells), so the
  add-compare-select logic, which has the highest pin density of the die, is spread a little. This left one M4
  edge one track over its adjusted capacity (R4), in lane 0's detector at (143.6, 102.0) um.

Keeping that spacing through the later legalizations as well (R5) gave 2 edges again, so it was taken back. We
stopped there, because the remaining single edge moves from run to run and no further change had a cause behind
it. Detailed routing of R4 therefore started with one gcell edge one track over its adjusted capacity and none
over the tracks that exist. The router finished in 19 s with no violation. The router's lines are kept with the
tools notes.

Routed layout
-------------

Run R4 is the layout given to sign-off: RTL at 8631f5b, the newest commit that passed ``make function`` (lock,
design and bench) when it was built.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - R4
   * - global route: worst setup at SS, hold at FF (ps)
     - +18.6, +9.2
   * - global route: ``acs``, ``nco`` at SS (ps)
     - +101.4, +142.7
   * - hold buffers (on scan links)
     - 2,720 (883)
   * - placed cells, SLVT share
     - 112,886, 7.4%
   * - design area, utilization
     - 20,929 um2, 62%
   * - detailed routing violations
     - 0
   * - signal wire by layer (um)
     - M1 0, M2 112,996, M3 209,207, M4 151,282, M5 84,694, M6 63,567, M7 24,059
   * - vias
     - 1,098,658
   * - filler cells
     - 120,206
   * - the flow's final report: worst setup slack, SS (ps)
     - +24.1
   * - the flow's drop analysis, VDD and VSS, SS (mV)
     - 34.4 and 43.1
   * - floorplan check of the placed layout
     - passes (outline 238.464 x 149.040 um, 61.0%, 17 chains)

The flow's final report reads the extracted parasitics once for both corners, so its hold figure is not given
here. Its drop analysis uses the slow corner and the timer's default activity (170 mW in R2), not the workload.

Scan input ports
----------------

The first sign-off run (R2) failed structure on two items: ``unread_input`` (the 17 scan inputs) and ``undriven``
(the input of each scan input buffer). The DEF connects every scan input port to its buffer, but the stitch had
given that connection a net of another name (``scan_in_1`` for ``scan_in[1]``), and a netlist written from the
layout by OpenROAD turns such a net into a plain wire that no port drives. Output ports get an ``assign`` in that
case and were not affected. The stitch now keeps the port's own net, and R4's DEF has
``- scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1 A )``.

Sign-off
--------

The whole sign-off run on R4 (``signoff run signoff/bdm.toml -j 4 --out build/signoff/full``, with the netlist,
DEF and GDS of R4 copied to the paths that the configuration names) started at 19:48. Of its checks, these had
reported when this record was written:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - check
     - result
     - report line
   * - placement, size, structure, design, grid, lvs, equiv, macros
     - pass
     - ``PASS  structure    6 of 6 items passed``; lvs traced the GDS's metal to the cells' pins (no device
       extraction for ASAP7), equiv compared with ``scan_en`` at 0
   * - electrical, parasitics, corners, coverage, power, bench, routing, exceptions, constrained, clocks
     - pass
     - ``PASS  routing      5 of 5 items passed``, ``PASS  clocks       16 of 16 items passed``
   * - ir
     - pass
     - ``PASS  ir           2 of 2 items passed``, static, VDD and VSS fed over their 12 pin shapes on M9
   * - sdc
     - fail
     - 8 of 21 items fail, the same ports as in the early sign-off: no locked port entry for the scan ports in
       ``func``, for the functional ports in ``shift``, or for the drivers of the clock and reset ports
   * - slack
     - pass
     - ``PASS  slack        36 of 36 items passed``
   * - crossings
     - fail
     - ``fail unlisted/func: 4316 crossings with no [[crossing]] entry``
   * - antenna, rebuilt, frozen
     - N/A
     - no antenna rules in the kit, nothing rebuilt or frozen

Slack by mode and corner, from the sign-off timing (worst endpoint of each kind, TNS 0 everywhere):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst setup endpoint
   * - func, SS
     - +38.8
     - +22.9
     - ``g_lane[0].u_lane.u_discrim.u_cordic.y_stage[2][20]``
   * - func, TT
     - +234.1
     - +14.2
     - ``u_wifi_pipe.stage1_data[164]``
   * - func, FF
     - +296.1
     - +8.7
     - ``u_wifi_pipe.stage1_data[164]``
   * - shift, SS
     - +285.1
     - +22.9
     - ``g_lane[1].u_lane.u_replay_buf.match_sum[3]``
   * - shift, FF
     - +755.7
     - +8.7
     - ``g_lane[1].u_lane.u_replay_buf.match_sum[0]``

The Viterbi add-compare-select paths have +107.8 ps at SS (``g_lane[1].u_lane.u_viterbi.path_metric[1][6]``) and
the NCO phase update +147.1 ps (``g_lane[1].u_lane.u_carrier.u_nco.nco_phase[14]``), against the specification's
25 ps. The worst hold at FF (+8.7 ps) is a scan input, ``g_lane[0].u_lane.cfg[55]/SI``.

The crossings item fails because the sign-off configuration has no ``[[crossing]]`` entry yet. The check's drafts
name the two reset synchronizers, the synchronized enables, stopped bits and the status handshake, and the
qualified crossings of the context fields and coefficients into the lanes, as the architecture describes them.
The entries belong to the sign-off configuration, so the item stands in the open list.

The first sign-off run, on R2, was stopped after 51 minutes, when R4 was ready. It had failed structure (see
above) and crossings, and passed lvs, equiv, bench, electrical, slack, coverage, power and macros.

The eight sdc items fail on the locked limits, which have no port entry for those ports and modes, and stand in
the open list beside the early sign-off's rows. The constraints give every port a delay, driver and load in both
modes, as the placement trial explains.

When this record was written (20:52) the run had not reported gatesim, rtl, mutants, drc and goals, so its
verdict is not known, and those five checks are unchecked for R4 until the run ends.

Not run or not checked
----------------------

- The scan chains were not flushed in simulation. Their structure was checked on the routed layout by the
  floorplan script (``make floorplan-check-final``: 22,067 flops in 17 chains, one clock domain each). That check
  first failed on R4 with ``wifi_stages: registers by edge: south 0, north 193``, because hold buffers on the
  routed Wi-Fi inputs lay beyond its four-cell trace. The trace now passes up to 16 cells and the check passes.
- Detailed routing started with one gcell edge over its adjusted capacity (see Congestion).
- The supply grid is still the placement trial's. Sign-off's static drop passes on it, but no strap pitch was
  derived from a drop analysis.
- R3 and R5 were taken to global routing only.

The run was stopped at about 20:54, before gatesim, rtl, mutants, drc and goals had reported, so it gave no
verdict. The crossings entries were then added to the sign-off configuration, and a run of that check alone on
the same layout (``signoff run signoff/bdm.toml --only crossings -j 2 --out build/signoff/crossings``) passed all
seven items. The next whole run is the first work of the next pass.
