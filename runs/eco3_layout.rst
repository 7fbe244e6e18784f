Release 1.4 layout
==================

The second lane repair (``runs/eco3.rst``) changes registers and logic in the discriminator, the replay buffer,
the sync-word correlator and the sequencer, so it is laid out afresh, as release 1.3 was. Layout E3G1 is made by
release 1.3's flow and settings unchanged (``make e3g-gds``: the 900 MHz grade's settings with the loop margin,
release 1.1's die, core, pins, pin order and M8 and M9 supply pins, the grade's grid below M8), from the copy that
``make eco3-src`` makes. It is closed at 1,111 ps and judged at both clocks. Synthesis, floorplan, placement, tree
and routing ran with 8 threads in about 7 minutes.

Layout E3G1
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - E2G1 (release 1.3)
     - E3G1 (release 1.4)
   * - synthesized cells, registers
     - 107,557, 22,371
     - 110,084, 22,801
   * - flow's final report at 1,111 ps, setup
     - +9.1 ps
     - +13.4 ps (global route +13.0 ps)
   * - global-route overflow after repair, routing violations
     - 4 tracks on 4 edges, 0
     - 1 track on 1 edge, 0
   * - utilization of the core, placed and routed (floorplan check)
     - at most 64%
     - 63.1% placed, 65.0% routed
   * - placed cells, SLVT (target check)
     - 116,491, 6.1%
     - 119,309, 11.3%

The repair adds 2,527 synthesized cells, most of them the look-ahead's 64-bit register copy, its population count
and step counter in each lane's correlator, and 430 registers. In release 1.1's fixed outline that takes the
routed layout to 65.0% of the core, against the 64% that our floorplan check allows (54% at the floorplan and 10
points for scan, tree and repair). The placed layout reads 63.1%, so CI's check of the placed layout passes, and
the check of the routed layout fails in both sign-off runs. It stands in ``signoff/pending``. Routing closed with
no violation and DRC found no marker, so the crowding costs no routability here. The outline cannot grow, so
meeting the bound takes less logic: a look-ahead that shares the correlator's own count, or fewer shifts a cycle.

Release 1.4 at 850 MHz
----------------------

``make signoff-1.4 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at 784e1ab passed in 51 minutes
(``runs/e3g1_signoff_excerpt.txt``)::

   PASS  slack        36 of 36 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 2658 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bdm_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks passed except the floorplan check's utilization: the target check (acs +144.9 ps, nco +181.5 ps,
SLVT 11.3%, mean port-register arrival 0.3 ps before release 1.1's at SS), the scan shift through all 17 chains,
the four-state run, and the drop at the assumed and the three shifted bump arrays, each below release 1.1's.

Release 1.4 at 900 MHz
----------------------

The router's timer, with the multi-input switching delay counted and ``scan_en`` held at 0 (the grade's own
hand-off target), read E3G1 at -16.33 ps at SS, at the CORDIC's ``angle_stage[1][17]`` and ``x_stage[1][20]`` as on
release 1.3, against +13.36 ps without the delay. The grade's timing ECO (``make e3g-eco``, release 1.3's stage
with a margin of 10 ps) ran on E3G1's routed database in one minute and swapped 16 logic cells to their SLVT
twins, 15 in the two CORDICs and one in lane 1's carrier angle. No cell moved and no wire changed. From its
report::

   before: scan_en held, with switching delay: slow setup -16.33, fast hold 6.75 ps
   after: scan_en held, with switching delay: slow setup 13.02, fast hold 6.75 ps
   after: scan_en held, without switching delay: slow setup 13.36, fast hold 7.79 ps

Every endpoint now lies above the ECO's 10 ps margin. The result (E3G1-V) is release 1.4 at 900 MHz, judged under
``signoff/bdm_900_eco3.toml``, whose frozen table holds it to E3G1's logic, clock tree and placement and whose
goals allow exactly 16 resized cells. A first whole sign-off run at 900 MHz on E3G1 as it stands was stopped
after ten minutes once the ECO's reading was known.

``make signoff-1.4-900 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at c67f98e passed in about 45 minutes
(``runs/e3g1v_signoff_excerpt.txt``)::

   PASS  frozen       7 of 7 items passed, 292 s
   PASS  goals        18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_900_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks passed except the floorplan check's utilization (65.0%, as at 850 MHz): the target check (acs
+79.9 ps, nco +116.5 ps, SLVT 11.3%, mean port-register arrival 0.3 ps before release 1.1's at SS and 2.8 ps
after it at FF), the scan shift, the four-state run and the drop at every bump position. The hand-off views of
both sets passed every check (``runs/handoff.rst``, Release 1.4).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off unless named)
     - E3G1 at 850 MHz
     - E3G1-V at 900 MHz
   * - setup SS / TT / FF, functional
     - +85.9 / +242.6 / +304.5 ps
     - +20.9 / +177.6 / +239.5 ps
   * - hold SS / TT / FF
     - +18.3 / +13.2 / +7.5 ps
     - +18.3 / +13.2 / +7.5 ps
   * - setup at SS, shift
     - +470.5 ps
     - +405.5 ps
   * - router's timer with the switching delay: setup at SS, hold at FF (hand-off)
     - +48.67 / +6.75 ps
     - +13.02 / +6.75 ps
   * - ``acs``, ``nco`` (target check)
     - +144.9, +181.5 ps
     - +79.9, +116.5 ps
   * - mean ``dsp_clk`` port-register arrival SS / FF, port-register skew
     - 259.7 / 158.0 ps, 7.7 ps at SS
     - 259.7 / 158.0 ps, 7.7 ps at SS
   * - power at TT with the workload's traffic
     - 34.71 mW
     - 36.35 mW
   * - drop at the assumed bumps VDD / VSS, worst shifted
     - 1.38 / 2.25%, 1.97 / 2.29%
     - 1.44 / 2.35%, 2.05 / 2.39%
   * - placed cells, SLVT, utilization
     - 119,309, 11.3%, 65.0%
     - 119,309, 11.3%, 65.0%
   * - lane rate, rate switch, two switches (bench)
     - 1000, 1029, 1238
     - 1000, 1029, 1231
   * - coverage lines / branches, mutants
     - 99.40 / 98.10%, 28 of 30 and 19 of 20
     - 99.31 / 98.00%, 28 of 30 and 18 of 20

The power figure takes its activity from the workload run up to ``traffic_end_ns``, before the idle windows that
release 1.4's bench adds, so it compares with release 1.3's 34.63 and 36.27 mW. The mutant draws differ by one
control survivor: the packet-end index mutant was proved equivalent in the 850 MHz run and left undecided in the
900 MHz run (the verification notes give the argument). DRC drew 72 of the 360 windows once in each run and found
no judged marker.
