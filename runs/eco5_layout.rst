Release 1.6 layout
==================

The fourth lane repair (``runs/eco5.rst``) changes the discriminator and the lane sequencer, so it is laid out
afresh, as releases 1.3 to 1.5 were. Layout E5G1 is made from the copy that ``make eco5-src`` makes, in release
1.1's die, core, pins, pin order and M8 and M9 supply pins, with release 1.5's settings (the grade's settings, the
loop margin, the grade's grid below M8, synthesis at high effort and one repair on global routes), closed at 1,111
ps and judged at both clocks (``make e5g-gds``). Three settings of the clock tree are new, because release 1.5's
settings put the port registers of this function 17 to 39 ps later than release 1.1's, against the 10 ps that the
chip's tree balance allows.

Clock balance
-------------

The chip's tree is balanced to release 1.1's mean port-register insertion, so our target check holds each
``dsp_clk`` port interface, and their mean, within 10 ps of release 1.1's at SS and at FF, and the sign-off
configurations hold the mean at SS between 249.6 and 269.6 ps. Release 1.5 missed the check by 0.0 to 2.1 ps at SS.

The first layout of release 1.6's function, with release 1.5's settings and the fault report's first two mends
only, put the port registers 16.7 ps late at SS (+14.5 to +21.5 ps by interface) and 13.0 ps late at FF. Its tree
was 8 to 9 levels deep, with a latency of 294.0 to 310.9 ps in the tree builder's estimate. The deepest branches
are those behind the clock gates: from the root, three buffers and a leaf buffer reach the gate, the RVT gate takes
39 ps at SS, and the four largest gates (the carrier's, 1,010 registers, the channel filter's, 973, the DPSK
correlator's, 896, and the CORDIC's, 636) drive three more levels. Every other register is balanced to them, the
port registers included. On that placement, read at the builder's estimate:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tree
     - latency (estimate)
     - port registers, SS / FF (target check)
   * - release 1.5's settings
     - 294.0 to 310.9 ps
     - +16.7 / +13.0 ps
   * - leaf slew aim 37.5 ps, or 45 ps
     - 302.8 to 315.4, 314.7 to 331.8 ps
     - not run
   * - the builder's own copies of clock gates allowed
     - the same tree
     - not run
   * - buffers at most 100 um apart
     - 303.6 to 317.7 ps
     - not run
   * - clock gates LVT (``ICGx1_ASAP7_75t_L``), same footprint
     - 266.1 to 286.6 ps, 7 to 8 levels
     - -2.8 / +1.3 ps
   * - clock gates LVT at twice the drive (``ICGx2_ASAP7_75t_L``)
     - 264.5 to 282.9 ps
     - -2.9 / +4.0 ps

The LVT gate is the tree's flavour, as the plan gives the clock buffers, and it has the RVT gate's footprint, so
``flow/pre_cts_gates.tcl`` swaps every gate before the tree is built. On the netlist with the third mend and the
first form of the second, the same settings gave a tree of 314.2 to 330.1 ps and port registers 38.8 ps late at SS:
the builder had taken a leaf slew aim of 37.5 ps from the libraries' pace where it had taken 33.1 ps before. The aim
was then pinned. On that placement:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tree, LVT gates
     - latency (estimate)
     - port registers, SS / FF (target check)
   * - builder's aim (37.5 ps)
     - 314.2 to 330.1 ps
     - +38.8 / not read
   * - aim 33 ps
     - 275.1 to 291.7 ps
     - +5.3 / +7.3 ps (``lc_`` +10.9 ps at FF, a miss)
   * - aim 33 ps, gates at twice the drive
     - 258.4 to 277.3 ps
     - -14.0 / -4.4 ps
   * - aim 32 ps and 31.5 ps
     - 258.5 to 281.4, 286.7 to 303.7 ps
     - not run
   * - aim 30 ps
     - 262.7 to 282.4 ps
     - -8.3 / -4.1 ps (Wi-Fi inputs -9.7 ps at SS)
   * - aim 30 ps, BUFx4f between the port and the root
     - the same tree
     - +5.6 / +4.2 ps
   * - aim 30 ps, BUFx6f between the port and the root
     - the same tree
     - +4.6 / +3.9 ps

The tree's latency moves by whole levels with small changes of placement and aim, and not in step with the aim,
so no aim alone centres it. A buffer between the clock port and the tree's root delays every sink alike and leaves
every skew inside the block as it was, so the settings take the 30 ps aim and one BUFx6f at the root
(``flow/post_cts_root.tcl``), inserted after the tree and before the repair. The port budgets count from the mean
clock arrival, so they move with it.

The final netlist (the second mend in its final form, ``runs/eco5.rst``) was laid out once with these settings,
as E5G1. Its tree reads 259.1 to 279.8 ps in the builder's estimate, and the target check (``make
e5g-target-check``) gives::

   PASS  insertion_chan_SS      dsp_clk mean 256.0 ps over 60 flops, reference 259.0 ps over 60, difference -3.0 ps (at most 10 either way)
   PASS  insertion_lc_SS        dsp_clk mean 256.5 ps over 84 flops, reference 255.6 ps over 84, difference +0.9 ps (at most 10 either way)
   PASS  insertion_wifi_in_SS   dsp_clk mean 258.9 ps over 193 flops, reference 258.7 ps over 193, difference +0.2 ps (at most 10 either way)
   PASS  insertion_wifi_out_SS  dsp_clk mean 257.3 ps over 193 flops, reference 257.6 ps over 193, difference -0.3 ps (at most 10 either way)
   PASS  insertion_all_SS       dsp_clk mean 257.6 ps over 530 flops, reference 257.8 ps over 530, difference -0.2 ps (at most 10 either way)
   PASS  insertion_all_FF       dsp_clk mean 159.3 ps over 530 flops, reference 158.0 ps over 530, difference +1.2 ps (at most 10 either way)

The latency still depends on the placement by whole levels, so a later netlist needs the target check again before
these settings are taken as they are.

Layout E5G1
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - E4G1 (release 1.5)
     - E5G1 (release 1.6)
   * - synthesized cells, registers
     - 106,783, 22,885
     - 107,343, 23,017
   * - flow's final report at 1,111 ps, setup
     - +11.6 ps
     - +19.9 ps
   * - hold buffers at global route
     - 1,676
     - 1,994 (33 in the setup pass, 1,961 in the hold pass)
   * - global-route overflow after repair, routing violations
     - 1 track on 1 edge, 0
     - 3 congested edges, 0
   * - clock tree, port registers at SS and FF against release 1.1's
     - +10.0 / +6.6 ps
     - -0.2 / +1.2 ps

At 900 MHz the router's timer with the multi-input switching delay counted and ``scan_en`` held at 0 reads E5G1 at
+19.91 ps (+20.16 ps without the switching delay), and fast-corner hold at +7.82 ps. The grade's timing ECO (``make
e5g-eco``) therefore swaps no cell, and E5G1-V, the database that sign-off and the hand-off read at both clocks, is
E5G1 as routed.

Release 1.6 at 900 MHz
----------------------

``make signoff-1.6-900 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at cfbfc2e ended in 68 minutes, the rebuild of
release 1.0's layout included (``runs/e5g1_900_signoff_excerpt.txt``)::

   PASS  slack        36 of 36 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 3516 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS bdm_900_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +28.3 ps at SS, +189.7 at TT and +247.6 at FF, hold +23.0, +14.9 and +7.5 ps, and the shift mode +286.1 ps
at SS. Sign-off's mean ``dsp_clk`` arrival is 258.1 ps at SS and 159.0 ps at FF, and the port-register skew 9.5 ps.
Power with the workload's traffic is 36.77 mW (release 1.5 at 900 MHz: 35.71 mW), and the drop at the assumed
bumps 1.39% on VDD and 2.21% on VSS. The target check, the scan shift through all 17 chains, the four-state run and
the drop at the assumed and the three shifted bump arrays (at most 1.97% VDD and 2.28% VSS) pass, each drop below
release 1.1's. The floorplan check fails on utilization::

   FAIL  utilization            64.3% of 33510 um2 (cells 18369, macros 3170)

A first start of this run stopped in the frozen check, whose start was E5G1 itself ("frozen.start is the final
layout itself"), because the grade's timing ECO had swapped no cell. The configuration now holds E5G1 to release
1.1's abstract, as at 850 MHz. A run of the first form of the mends on an earlier E5G layout was stopped when that
form was dropped.

Release 1.6 at 850 MHz
----------------------

``make signoff-1.6 SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` at 4e69403 judged E5G1 with release 1.1's constraints
and ended in 74 minutes (``runs/e5g1_850_signoff_excerpt.txt``)::

   PASS  mutants      2 of 2 items passed, 3354 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bdm_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +93.3 ps at SS, +254.7 at TT and +312.6 at FF, hold +23.0, +14.9 and +7.5 ps, and the shift mode +351.1 ps
at SS. Power with the workload's traffic is 35.11 mW, and the drop at the assumed bumps 1.34% on VDD and 2.12% on
VSS. Mutants are 29 of 30 and 18 of 20 in this run's draw. The target check with release 1.1's constraints passes
(``acs`` +203.7 ps, ``nco`` +231.6 ps, every interface's clock as at 900 MHz), and so do the scan shift, the
four-state run and the drop at the assumed and the three shifted bump arrays (at most 1.88% VDD and 2.19% VSS), each
below release 1.1's. The floorplan check fails on utilization as at 900 MHz. The hand-off set at 850 MHz reads
+84.91 ps in the router's timer with the switching delay.

Open and unchecked
------------------

- Utilization, 64.3% against our 64%. The clock-tree settings add buffers, and the repair at global route added
  more hold buffers than in E4G1. No layout with less area was tried.
- The tree's latency moves by whole levels with the placement, so the settings are centred for this netlist only.
- The root buffer and the pinned slew were chosen from trials on the netlist of the first form of the mends, and
  the final netlist was laid out once with them.
