Release 1.5 layout
==================

The third lane repair (``runs/eco4.rst``) adds the mean phase to each lane's discriminator and changes the lane
controller, so it is laid out afresh, as releases 1.3 and 1.4 were. Layout E4G1 is made from the copy that ``make
eco4-src`` makes, in release 1.1's die, core, pins, pin order and M8 and M9 supply pins, with the 900 MHz grade's
settings, the loop margin and the grade's grid below M8 (``make e4g-gds``). It is closed at 1,111 ps and judged at
both clocks. Two settings are new, because release 1.4's layout filled 65.0% of the core against the 64% that our
floorplan check allows: synthesis runs at high effort, and timing is repaired once, on global routes
(``flow/config_900_eco4.mk``). Synthesis, floorplan, placement, tree and routing take about 3 minutes with 8
threads.

Utilization
-----------

Release 1.4's layout grew from 21,158 um2 placed to 21,767 um2 routed (+609 um2, 1.8 points of the core). Read
from its routed database:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - group
     - area
     - cells
   * - clock tree
     - 220 um2
     - 876 buffers, 483 of them BUFx12f
   * - hold buffers
     - 248 um2
     - 2,980 BUFx2 and BUFx4: 1,494 ahead of flop D pins, 826 on scan links straight from a flop, 463 on SRAM
       inputs
   * - setup repair behind the tree
     - +154 um2
     - 5,937 cells upsized, 1,074 buffers added and 1,171 removed, 723 cells remapped
   * - setup repair on global routes
     - -5 um2
     -

The hold repair over-fixed. All 1,690 timed endpoints behind its buffers are hold-critical at FF, and after global
routing their hold slack was at least 12.6 ps (median 28.2 ps) against a margin of 6 ps. The repair behind the
tree works on placement wires and aimed past its target, yet global routing still began at +2.5 ps of setup slack
with 83 hold misses. Most of the area is there before any repair: 16,656 inverters behind flop QN outputs (737 um2,
since the ASAP7 scan flops have only QN), the scan-enable tree (1,144 cells, 118 um2) and the taps (134 um2).

These trials were run on release 1.4's function to global route and then to the routed layout. Setup is the flow's
own at 1,111 ps, and hold is read on the routed database with the flow's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - trial
     - routed
     - setup, global route / routed
     - hold after routing
     - routing violations
   * - release 1.4 (E3G1)
     - 65.0%
     - +12.95 / +13.35 ps
     - met
     - 0
   * - no repair behind the tree; at global route setup first, then hold with the HB delay cells padding only the
       ends that miss, 6 ps margin
     - 64.1%
     - +13.95 / +17.76 ps
     - 6 misses, worst -3.46 ps
     - 0
   * - the same, 12 ps margin
     - 64.2%
     - +13.95 / +18.04 ps
     - worst +3.12 ps
     - 0
   * - the same with the repair's own padding of ends near the margin (taken)
     - 64.3%
     - +13.95 / +16.55 ps
     - worst +6.41 ps
     - 0
   * - the same without giving spare setup slack back as area
     - 64.4%
     - +18.30 / +15.60 ps
     - met
     - not read

Padding only the ends that miss looked best at global route, but from global route to the extracted routed layout
hold fell by 2.9 ps on average and up to 10.7 ps at SRAM inputs, and by up to 12 ps on scan links, so those ends need
the repair's own padding. Changes to placement (spending slack, remapping, cheaper area for speed, dropping the
placer's buffers) moved the clock tree by up to 1,241 buffers and 28 ps of latency, against the clock balance that
the grade must keep, and were dropped. The flow's power recovery stops with two corners loaded.

The repair alone leaves 64.3%. The synthesizer's high effort takes release 1.5's synthesized area from 18,968 to
18,672 um2 (110,669 to 106,783 cells), and its estimate from a miss of 6.8% of the clock to 5.6%:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - release 1.5's function
     - synthesized
     - placed
     - routed
     - flow setup, routed
   * - release 1.4's settings
     - 18,968 um2
     - 64%
     - 64.9%
     - +16.97 ps
   * - synthesis at high effort
     - 18,672 um2
     - 63%
     - 64.3%
     - +3.89 ps
   * - and the repair on global routes, hold keeping 10 ps of setup slack
     - 18,672 um2
     - 63%
     - 63.9%
     - +0.32 ps
   * - the same, hold keeping 20 ps of setup slack (E4G1)
     - 18,672 um2
     - 63%
     - 63.9%
     - +11.61 ps

With 10 ps kept, the hold pass put three delay cells (HB3, HB2 and HB1, 181 ps) behind the load-enable mux of a
Wi-Fi input stage register, and detailed routing left the path from ``wifi_in_valid`` at +0.32 ps. With 20 ps the
same area closes at +11.61 ps.

Layout E4G1
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - E3G1 (release 1.4)
     - E4G1 (release 1.5)
   * - synthesized cells, registers
     - 110,084, 22,801
     - 106,783, 22,885
   * - flow's final report at 1,111 ps, setup
     - +13.4 ps (global route +13.0 ps)
     - +11.6 ps (global route +14.4 ps)
   * - hold buffers
     - 2,980 (1,680 behind the tree, 1,300 at global route)
     - 1,676, all at global route
   * - global-route overflow after repair, routing violations
     - 1 track on 1 edge, 0
     - 1 track on 1 edge, 0
   * - utilization of the core, routed (floorplan check)
     - 65.0%
     - 63.9% (cells 18,257 um2, SRAMs 3,170 um2)

At 900 MHz the router's timer with the multi-input switching delay counted and ``scan_en`` held at 0 read E4G1 at
-72.39 ps, on the first stage of a lane CORDIC's angle adder. The grade's timing ECO (``make e4g-eco``, the script of
releases 1.2.2 to 1.4) swapped 24 logic cells to SLVT in place, most of them full adders of both lanes' CORDICs,
and the timer then read +10.04 ps (E4G1-V). Without the switching delay the timer reads +12.02 ps before and
after. Fast-corner hold stays +8.46 ps.

E4G1 at 850 MHz
---------------

The first run judged E4G1 itself at 850 MHz. ``make signoff-1.5 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at 7fc5257
ended in 64 minutes, the rebuild of release 1.0's layout and the sign-off run included
(``runs/e4g1_signoff_excerpt.txt``). Its figures were not kept in ``runs/signoff.csv``, because the hand-off then
showed that E4G1 cannot be the 850 MHz set (below)::

   PASS  slack        36 of 36 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 3052 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bdm_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +86.0 ps at SS, +219.0 at TT and +291.5 at FF, hold +21.0, +14.6 and +8.8 ps, and the shift mode +357.0 ps
at SS. Power with the workload's traffic is 34.10 mW, and the drop at the assumed bumps 1.34% on VDD and 2.26% on VSS.
The floorplan check passes at 63.9%, and so do the scan shift through all 17 chains, the four-state run and the
drop at the assumed and the three shifted bump arrays (at most 1.95% VDD and 2.30% VSS), each below release 1.1's.
The target check passes the loop paths (acs +145.9 ps, nco +133.1 ps), the SLVT share (7.7%), the port-register
skew and the Wi-Fi latency, and fails the clock balance at SS::

   FAIL  insertion_wifi_in_SS   dsp_clk mean 270.8 ps over 193 flops, reference 258.7 ps over 193, difference +12.1 ps (at most 10 either way)
   FAIL  insertion_all_SS       dsp_clk mean 267.8 ps over 530 flops, reference 257.8 ps over 530, difference +10.0 ps (at most 10 either way)

At FF every interface is within 10 ps (over all port registers +6.6 ps). Sign-off's own clock goal, the mean
arrival at SS between 249.6 and 269.6 ps, passes at 267.0 ps.

Clock balance
-------------

The chip's tree is balanced to release 1.1's mean port-register insertion (259.6 ps at SS in its sign-off), so the
drop-in holds each interface and their mean within 10 ps of it. E4G1 is 8 to 12 ps later on every interface at SS,
because the tree builder gives its placement one more level: path depth 7 to 9 with latencies of 284.2 to 299.4
ps in the tree's own estimate, against 7 to 8 and 273.3 to 292.6 ps in release 1.4's E3G1. The tree is no worse
in itself: its skew is 15.2 ps against 19.3 ps. The new repair settings act after the tree and do not change it, so
the added level comes with the placement of the high-effort netlist.

These changes of the tree were tried on E4G1's placement, read at the tree builder's estimate (minimum and maximum
latency at SS):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tree
     - latency
     - levels
   * - E4G1 (clusters as the builder sizes them, at most 64 sinks)
     - 284.2 to 299.4 ps
     - 7 to 9
   * - sink clusters of at most 60, 48, 30 and 24
     - 309.2, 305.2, 289.3 and 293.4 ps at the least
     - up to 11
   * - sink clusters at most 40 um across
     - 301.1 to 313.3 ps
     - 9
   * - BUFx24 among the tree's buffers
     - 285.8 to 304.5 ps
     - 8
   * - BUFx8 left out
     - 287.9 to 306.9 ps
     - 9
   * - skew bound of 40 ps instead of 30
     - the same tree
     -

The 30 leaf buffers that clock the 530 port registers are BUFx12f. Swapped in place to BUFx6f, BUFx8, BUFx10,
BUFx16f or BUFx24 on the tree's database, each made the port registers later by 1.4 to 7.2 ps in the placement
estimate, so the leaves are already sized for their load. No change found here brings the SS insertion back, and
the miss stands in ``signoff/pending`` with its figures.

One database for both clocks
----------------------------

The first hand-off of the 850 MHz set, from E4G1, failed its switching-delay check. The router's timer on the
set's functional constraints, with the multi-input switching delay counted and ``scan_en`` held at 0::

   FAIL held_with           -7.39 ps  g_lane[0].u_lane.u_discrim.u_cordic.angle_stage[1][17]$_DFF_P_
   SWITCHING CHECK FAILED

That is the path that read -72.39 ps at 900 MHz, 65 ps later in a period 65 ps longer. The 24 swaps of E4G1-V mend
it at both clocks, so release 1.5 is E4G1-V at 850 and at 900 MHz: ``signoff/bdm_eco4.toml``, the 850 MHz own
checks, the drop at the shifted bumps and the 850 MHz hand-off set read the ECO database, as the 900 MHz ones do.

Release 1.5 at 900 MHz
----------------------

``make signoff-1.5-900 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at 7fc5257 (E4G1-V) ended in 56 minutes
(``runs/e4g1v_signoff_excerpt.txt``)::

   PASS  slack        36 of 36 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 2908 s
   PASS  goals        18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_900_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds E4G1-V to E4G1 with 24 cells resized, none added, removed or moved, and no net rerouted.
Setup is +21.0 ps at SS, +154.0 at TT and +226.5 at FF, hold +21.0, +14.6 and +8.8 ps, and the shift mode +292.0 ps at
SS. Power is 35.71 mW, and the drop at the assumed bumps 1.40% on VDD and 2.36% on VSS. Our checks: the floorplan
check, the scan shift, the four-state run and the drop comparison pass; the target check passes the loop paths (acs
+80.9 ps, nco +68.1 ps) and the SLVT share (7.7%) and fails the clock balance at SS as above. The drop at the
shifted bumps failed to run beside the sign-off, because its three runs found their output folders in use by those
of an earlier start of the same target, stopped by hand a minute after it began. Run again on its own (``make
e4g-eco-ir-bumps``, 17 minutes), every position lies below release 1.1's, at most 2.04% on VDD and 2.40% on VSS
(the north-south shift).

Release 1.5 at 850 MHz
----------------------

``make signoff-1.5 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at 0084d75 (E4G1-V) ended in 53 minutes
(``runs/e4g1v_850_signoff_excerpt.txt``)::

   PASS  slack        36 of 36 items passed, 393 s
   PASS  mutants      2 of 2 items passed, 2737 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bdm_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds E4G1-V to release 1.1's ports, pins, pin order and outline. Timing, power and drop equal those
of E4G1's first run to the figures shown (the swaps lie on paths that the first run already met at 850 MHz), and so
does the clock balance. Our checks pass but the target check's clock balance at SS, and the drop at the three
shifted arrays passes beside the run. The 850 MHz hand-off set from E4G1-V then passed its switching-delay check at
+75.04 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - E3G1 (release 1.4, 850 MHz)
     - E4G1-V, 850 MHz
     - E4G1-V, 900 MHz
   * - setup SS / TT / FF
     - +85.9 / +242.6 / +304.5 ps
     - +86.0 / +219.0 / +291.5 ps
     - +21.0 / +154.0 / +226.5 ps
   * - hold SS / TT / FF
     - +18.3 / +13.2 / +7.5 ps
     - +21.0 / +14.6 / +8.8 ps
     - +21.0 / +14.6 / +8.8 ps
   * - ``acs`` / ``nco`` (target check)
     - +144.9 / +181.5 ps
     - +145.9 / +133.1 ps
     - +80.9 / +68.1 ps
   * - mean ``dsp_clk`` port-register clock SS / FF (target check)
     - 257.5 ps / 160.8 ps
     - 267.8 / 164.6 ps
     - 267.8 / 164.6 ps
   * - power, drop at the assumed bumps VDD / VSS
     - 34.71 mW, 1.38 / 2.25%
     - 34.10 mW, 1.34 / 2.26%
     - 35.71 mW, 1.40 / 2.36%
   * - placed cells, SLVT, utilization
     - 119,309, 11.3%, 65.0%
     - 116,689, 7.7%, 63.9%
     - 116,689, 7.7%, 63.9%
   * - coverage, mutants
     - 99.40 / 98.10%, 28 of 30 and 19 of 20
     - 99.32 / 97.92%, 28 of 30 and 18 of 20
     - 99.32 / 97.92%, 28 of 30 and 18 of 20
