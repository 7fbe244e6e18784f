Three-lane derivative: layout runs
==================================

The derivative ``bdm3`` is release 1.1's function at three lanes, laid out from the three-lane copy's own synthesis
(``runs/bdm3_synthesis.rst``) in its own die of 290.304 x 181.440 um (``doc/three_lane.rst``). Every run uses the
flow twin ``make bdm3-*`` in ``build/bdm3`` with ``constraints/bdm3_func.sdc``, ``flow/config_bdm3.mk`` and the
hooks in ``flow/bdm3``. Timing is setup and hold at SS and FF with the constraints' 5% derates and uncertainty.
The router's figures come from its own timing after placement (ideal clocks) or global routing, and sign-off's
from ``signoff run signoff/bdm3.toml`` with extracted parasitics. The whole flow, synthesis to GDS, takes about
3 minutes on 8 threads.

D1: release 1.1's placement density
-----------------------------------

The first pass used release 1.1's settings with the derivative's SRAM rows, 26 chains and the 900 MHz grade's
grid. The SRAM rows, the corridor and the output region placed as planned, and the congestion map (RUDY) showed
hot spots only inside the lane datapaths. Detailed placement missed the clock:

::

   wns max -63.7
   tns max -1281.2
   g_lane[1].u_lane.u_discrim.sums[2][3] -> g_lane[1].u_lane.u_discrim.tau_next[1]   -63.7 (VIOLATED)

The target at placement is 5% of the period (-59 ps). OpenROAD's timer on the placed DEF put the misses in the
channel filter (up to -50.7 ps) and the discriminator (up to -48.0 ps) of all three lanes alike, so the cause is
not the middle lane's band. Both units' cones are adder chains behind high-fanout coefficient and configuration
registers, and at a density of 0.62 the placer had spread each unit over its whole band: the discriminator over
100 to 170 um east to west. After the tree and repair, global routing read +5.1 ps at SS and +8.4 ps of hold at
FF, with 2 gcell edges over the 15% routing reserve (free tracks on each) and detailed routing clean.

D2: placement density 0.70
--------------------------

At a target density of 0.70 the placer keeps each unit 10 to 20% closer (the 90% spread of the discriminators
went from 167, 101 and 131 um to 138, 82 and 107 um), and placement meets the clock (worst +3.2 ps, ``acs``
+79.0 ps, ``nco`` +51.6 ps). After the tree and repair:

::

   stage 5_1_grt, parasitics from global routes
   setup slow worst 9.6 tns 0.0
   hold slow worst 20.6 tns 0.0
   setup fast worst 243.3 tns 0.0
   hold fast worst 8.9 tns 0.0
   group acs slack 61.9
   group nco slack 35.8
   placed cells 168018, SLVT 9879 (5.9%)

Global routing again ended with 2 gcell edges over the reserve and none short of tracks; detailed routing left
0 violations. The tree builder gave ``dsp_clk`` 1,217 buffers, latency 356.1 to 372.4 ps and 16.2 ps of skew, and
``ring_clk`` 3.9 ps.

The whole sign-off run of D2 (``-j 2``) passed every check that it finished, among them slack (36 of 36), clocks,
electrical, sdc, constrained, exceptions, equivalence, rtl, crossings, gatesim (24 of 24), bench, coverage, power,
ir, routing, placement, macros and LVS. It was killed by the kernel for lack of memory after 132 minutes, during
the mutants and DRC checks, while a landing check run and the shifted-bump runs went beside it, so it wrote no
report and no verdict. The own checks of D2 passed (target check: ``acs`` +79.6 ps, ``nco`` +50.5 ps, SLVT 5.9%,
``runs/bdm3_own_checks.rst``) except the drop at the shifted bumps.

Grid from the drop map
----------------------

With sign-off's cell power of D2 (49.06 mW), the drop map (``make drop-map`` with ``DROP_MAP_GRID`` and the
derivative's files, ``scripts/drop_map.tcl``) read the grade's grid as below. ``make bdm3-ir-bumps`` on D2 gave
the same figures within 0.02% (ew_west VSS 2.31%, ew_east 1.89% and 3.40%, ns 2.08% and 1.63%).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - grid
     - assumed
     - ew_west
     - ew_east
     - ns
     - worst VSS
     - against 1.1
   * - release 1.1's drop
     - 1.58 / 2.79
     - 1.37 / 1.83
     - 1.63 / 1.83
     - 2.20 / 2.72
     -
     -
   * - the grade's grid (D2)
     - 1.28 / 1.61
     - 1.27 / 2.32
     - 1.91 / 3.41
     - 2.08 / 1.63
     - 3.41
     - fails 3 of 8
   * - M8 pitch 10.08 um
     - 0.94 / 1.06
     - 0.93 / 1.34
     - 1.30 / 2.17
     - not run
     - 2.17
     - fails
   * - M8 2.0 um wide, pitch 10.08 um
     - 0.89 / 0.98
     - 0.85 / 1.23
     - 1.20 / 1.98
     - 1.17 / 1.04
     - 1.98
     - fails 1
   * - M8 and M9 pitch 10.08 um
     - 0.93 / 0.98
     - 0.87 / 1.30
     - 1.24 / 2.11
     - 1.19 / 1.06
     - 2.11
     - fails 1
   * - M8 and M9 2.0 um wide, pitch 10.08 um
     - 0.86 / 0.87
     - 0.77 / 1.15
     - 1.14 / 1.84
     - 1.09 / 0.97
     - 1.84
     - fails 1 by 0.01
   * - M8 pitch 6.72 um
     - 0.81 / 0.89
     - 0.86 / 1.09
     - 1.09 / 1.73
     - 1.12 / 1.03
     - 1.73
     - passes
   * - M8 pitch 6.72 um, M9 pitch 10.08 um (D3)
     - 0.80 / 0.82
     - 0.80 / 1.05
     - 1.04 / 1.68
     - 1.08 / 0.95
     - 1.68
     - passes

Figures are % of 0.7 V, VDD / VSS. The worst cell at the eastward shift is a clock buffer in the south-west input
strip (8.1, 17.3 um): the shifted array's nearest VSS column stands at 67.9 um, and the column that the assumed
array has near the west edge is gone. Taking one layer at a time as ideal, that point's 3.41% fell by 2.66 points
for M8, 2.58 for M6, 1.66 for M1 and M2, 1.10 for M9, 0.95 for M7 and 0.41 for M5. M6 carries signals and is at
its widest already, so the change went to M8 and M9, which carry none: M8 at a third of the grade's pitch and M9
at half of it. M8 at 2.0 um and a pitch of 6.72 um is below the layer's least pitch for that width, so it was not
a candidate. The map rebuilds the grid on D2's placement and feeds the shifted arrays at D2's straps, so the
figures for D3 are estimates until sign-off and ``make bdm3-ir-bumps`` judge D3.

D3: the grid from the drop map
------------------------------

D3 is D2's flow with the new grid (5949879). The grid changes the floorplan stage, so every later stage ran again
and the placement moved:

::

   wns max 0.0            (placement: worst +2.2 ps)
   stage 5_1_grt, parasitics from global routes
   setup slow worst 14.4 tns 0.0
   hold slow worst 26.5 tns 0.0
   setup fast worst 261.8 tns 0.0
   hold fast worst 8.4 tns 0.0
   group acs slack 16.6
   group nco slack 29.6
   placed cells 167622, SLVT 13205 (7.9%)

Global routing ended with 3 gcell edges over the reserve, none short of tracks, and detailed routing with 0
violations. The tree builder gave ``dsp_clk`` 1,117 buffers, latency 319.7 to 340.5 ps and 20.8 ps of skew. The
router's ``acs`` slack fell to +16.6 ps on this placement, while our target check with extracted parasitics reads
+37.9 ps (``nco`` +51.8 ps), above the 25 ps target. On D2 too the router's figure after global routing lay
below the target check's (+61.9 against +79.6 ps). The margin of 12.9 ps is thin for a placement that moves this
much with an unrelated change, so the loop groups are the first item for closure.

Own checks of D3, run with ``BDM3_HOLD_LAYOUT=1`` beside D3's sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``bdm3-floorplan-check-final``
     - FLOORPLAN CHECK PASSED, 15 of 15 items (utilization 61.5%, three SRAM rows, 26 chains of 1,287 to 1,288
       and 857 to 858 flops, signals on M2 to M7)
   * - ``bdm3-scan-sim``
     - SCAN SHIFT PASSED, 32,618 flops on 26 chains, 19 s of simulation
   * - ``bdm3-fourstate``
     - FOURSTATE PASS, 8,623 checks
   * - ``bdm3-target-check``
     - passed: SLVT 7.9% (13,205 of 167,622); ``acs`` +37.9 ps, ``nco`` +51.8 ps; port-register skew at most
       11.0 ps at SS and 10.1 ps at FF; mean ``dsp_clk`` port-register insertion 301.3 to 306.2 ps at SS and
       191.4 to 195.4 ps at FF by interface, ``ring_clk`` 181.2 and 115.0 ps
   * - ``bdm3-ir-bumps``, ew_east
     - VDD 0.82%, VSS 1.34% (release 1.1: 1.63% and 1.83%). With M9 every 10.08 um, the shifted bumps stand on
       straps of their own net, so ew_west and ew_east feed the same straps.
   * - ``bdm3-ir-bumps``, ew_west and ns
     - ew_west as ew_east; ns VDD 1.08% and VSS 0.92% (release 1.1: 2.20% and 2.72%). The comparison with
       release 1.1 passes at every position (DROP CHECK PASSED), and ``bdm3-drop-check`` passes at the assumed
       array with sign-off's figures below.

Sign-off of D3
--------------

``signoff run signoff/bdm3.toml -j 3`` on D3, nothing else large beside it, took 97 minutes and gave
``SIGNOFF FAIL bdm3 (not signed off): 27 passed; failed: rtl, record`` (``runs/bdm3_signoff_excerpt.txt``, the
layout picture ``runs/layout_bdm3.png``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - D3
     - release 1.1
   * - setup, func SS / TT / FF
     - +19.5 / +184.2 / +260.6 ps
     - +71.2 / +216.8 / +289.6 ps
   * - hold, SS / TT / FF
     - +22.1 / +14.1 / +7.9 ps
     - +25.9 / +16.2 / +6.4 ps
   * - setup, shift SS
     - +269.7 ps
     - +312.8 ps
   * - port-register skew, clock skew, latency
     - 9.2 ps, 25.7 ps, 305 ps
     - 5.5 ps (port)
   * - power (bench workload, TT)
     - 48.74 mW, of which SRAMs 24.03 mW
     - 34.3 mW
   * - drop as assumed, VDD / VSS
     - 0.80% / 0.82%
     - 1.58% / 2.79%
   * - cells, synthesized / placed
     - 153,813 / 167,622
     - 103,619 / 112,488
   * - bench figures
     - 1000, 1033, 1026 cycles
     - 1000, 1025, 1120
   * - coverage, mutants
     - passed; 96.7% of all, 85% of control
     - 99.27% / 97.90%; 30 of 30, 19 of 20

Every outline goal passed (290.304 x 181.440 um, aspect 1.600, 52,673 um2), as did slack in both modes at every
corner, clocks, electrical, equivalence, crossings, LVS, DRC (0 judged markers in the default draw), power, ir,
routing, placement, macros, gatesim (24 of 24 runs on both netlists) and the bench. The two failing items, by
cause:

- ``record``: procedure. ``runs/signoff.csv`` has no row for ``bdm3``, because no run of the derivative has been
  recorded yet. A run with ``--record`` on the layout that is handed off closes it.
- ``rtl``, registers: the check's pairing of registers. 3,798 registers of each lane's channel filter delay line
  found no partner between the RTL (``u_chan_filter.line[1][202]``) and the netlist
  (``u_chan_filter.line[0][0][0]``), and the 195 registers whose next states it could not match (the filter's
  accumulators) all read those registers. The ports, outputs (247 of 247), clocks, resets and macro inputs passed,
  and the equivalence check proved the same netlist equal to the RTL (6 of 6). D2's run, on a netlist from the
  same synthesis, passed this check. Not yet done: keeping the delay line's names through synthesis, or listing
  the filter under ``[[retimed]]`` with a proof, and finding why the pairing differs between D2 and D3.

Four mutants survive: ``bdm_interp.sv:197`` and ``bdm_ctx_mgr.sv:138``, as in release 1.1, and
``bdm_lane_seq.sv:237`` and ``bdm_lane_ctrl.sv:452``, which the bench's record (``runs/bdm3_function.rst``)
reasons change no output; none is proved. Not run on D3: the DRC draws beyond the default seed, hand-off views and
a whole ``make signoff-bdm3`` from an empty build folder (its parts were run one by one as above).
