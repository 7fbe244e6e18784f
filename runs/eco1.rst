ECO 1: symmetric DPSK soft values
=================================

Release 1.1 saturates every DPSK soft value at -127 and +127 (``doc/eco_soft_range.rst``). The change was made as
an ECO on release 1.0's routed database: the model, bench and RTL changes are the patches in ``eco/``, and
``flow/eco_soft_range.tcl`` changes the layout. This record covers the tests of the patches, the ECO stage (run
E1), the sign-off of the ECO layout and the DRC draws.

Tests before and after the RTL patch
------------------------------------

With the model and bench patches applied to the frozen RTL, the bench of the patched copy failed in seven of its
twelve runs (``signoff run signoff/bdm_eco1.toml --only design,bench`` on a copy made with
``ECO_PATCHES="eco/1_model.patch eco/2_bench.patch"``). Every failure is a soft value of -128 where the model gives
-127, found both by the new range check and by the beat comparison::

   FAIL  bench        9 of 16 items passed
   fail run/test=edr: BENCH FAIL: 960 errors, after: [8419] ERROR soft value -128 on bit 1 of tag 3 beat 58, outside -127 to +127
   [8419] ERROR tag 3 beat 58: got bits 001 count 3 soft b28032 status 00001100, expected bits 001 count 3 soft b28132 status 00001100
   scoreboard: 5613 soft values checked, -128 on bits 0, 1 and 2: 238, 238, 8

The other failing runs were ``workload`` (146 errors), ``dual_switch`` (148), ``backpressure`` (888), ``resets``
(97), ``mixing`` (316) and ``eop`` (42). With all three patches every run passed (bench 16 of 16), with the bench
figures of release 1.0 (1000, 1025 and 1120), and the ``edr`` run's directed packets put the saturated values on
every DPSK soft position of both lanes::

   scoreboard: 5613 soft values checked, -128 on bits 0, 1 and 2: 0, 0, 0
   scoreboard: pi/4-DQPSK bit 0 soft values, 121 at -127 and 114 at +127
   scoreboard: pi/4-DQPSK bit 1 soft values, 110 at -127 and 67 at +127
   scoreboard:      8DPSK bit 0 soft values, 127 at -127 and 128 at +127
   scoreboard:      8DPSK bit 1 soft values, 134 at -127 and 129 at +127
   scoreboard:      8DPSK bit 2 soft values, 24 at -127 and 26 at +127

Without the directed packets no run reaches the 8DPSK bit-2 bound, which lies within about half a degree of the
midpoint between two constellation points. The frozen tree's own bench still passed unchanged (16 of 16).

The slicer unit test of the patched copy compared 132,573 vectors (every differential phase in both modes, then
1,500 random ones) with no failure. ``tests/eco/slicer_mutants.py`` made the 54 one-bit mutants of the saturation
(each bit of the two compare constants and the two saturated values inverted, each compare inverted and stuck at
0 and 1) and ran the unit test on each::

   SLICER MUTANTS PASS: 53 of 54 killed, 1 equivalent by proof, 0 survived, 0 not run

The mutant that survives the test, ``upper compare bit 0``, turns ``rounded > 127`` into ``rounded > 126``. For
``rounded`` = 127 it returns 127, which the original passes through, so no input tells it apart. A SAT miter of the
mutated ``soft_value`` against the original over every distance and width proves this. The same proof fails on a
mutant that the test kills, as it must::

   $ python3 tests/eco/slicer_mutants.py --prove 'upper compare bit 1'
   upper compare bit 1: not equivalent, distance 16064 wide 1 gives 127 instead of 126

Every mutant of the changed lower bound (its compare constant, its saturated value and its compare) is killed by
the unit test.

ECO stage (run E1)
------------------

``make eco`` copies release 1.0's ``6_final.odb``, runs ``flow/eco_soft_range.tcl`` on it in the router as a
flow variant of its own, and then the flow's own fill, final report and GDS steps. It found the six soft values
by their registers' names, made three gates for each (``doc/eco_soft_range.rst``) and placed each gate in the
nearest run of filler and decap cells that fits it:

.. list-table::
   :header-rows: 1
   :widths: 34 20 24 22

   * - cell
     - master
     - place (um)
     - from its target
   * - ``eco1_lane0_soft0_set_bit0``
     - AO31x2
     - 187.812, 83.700
     - 0.52 um
   * - ``eco1_lane0_soft0_nor_low``
     - NOR3x1
     - 189.432, 83.430
     - 0.67 um
   * - ``eco1_lane0_soft0_nor_high``
     - NOR3x1
     - 188.730, 84.510
     - 0.52 um
   * - ``eco1_lane0_soft1_set_bit0``
     - AO31x2
     - 193.698, 78.030
     - 0.54 um
   * - ``eco1_lane0_soft1_nor_low``
     - NOR3x1
     - 194.886, 77.760
     - 0.77 um
   * - ``eco1_lane0_soft1_nor_high``
     - NOR3x1
     - 194.940, 78.570
     - 0.77 um
   * - ``eco1_lane0_soft2_set_bit0``
     - AO31x2
     - 193.212, 82.620
     - 0.83 um
   * - ``eco1_lane0_soft2_nor_low``
     - NOR3x1
     - 193.536, 81.810
     - 0.42 um
   * - ``eco1_lane0_soft2_nor_high``
     - NOR3x1
     - 193.860, 82.350
     - 0.69 um
   * - ``eco1_lane1_soft0_set_bit0``
     - AO31x2
     - 193.212, 63.180
     - 0.98 um
   * - ``eco1_lane1_soft0_nor_low``
     - NOR3x1
     - 193.536, 63.720
     - 0.48 um
   * - ``eco1_lane1_soft0_nor_high``
     - NOR3x1
     - 193.482, 62.910
     - 0.18 um
   * - ``eco1_lane1_soft1_set_bit0``
     - AO31x2
     - 195.480, 65.610
     - 1.24 um
   * - ``eco1_lane1_soft1_nor_low``
     - NOR3x1
     - 195.858, 66.690
     - 0.52 um
   * - ``eco1_lane1_soft1_nor_high``
     - NOR3x1
     - 196.128, 65.340
     - 0.73 um
   * - ``eco1_lane1_soft2_set_bit0``
     - AO31x2
     - 196.128, 74.250
     - 0.16 um
   * - ``eco1_lane1_soft2_nor_low``
     - NOR3x1
     - 196.398, 73.440
     - 0.41 um
   * - ``eco1_lane1_soft2_nor_high``
     - NOR3x1
     - 196.452, 72.900
     - 0.14 um

The gates took the places of 26 filler and decap cells, and 32 new filler cells closed the gaps beside them. No
other cell moved. The stage then removed the wires of the 48 register input nets that the gates join, routed
those and the 18 new nets globally and in detail (0 violations, 0 antenna violations), and wrote the database. The
whole stage took under a minute, and the fill, final report and GDS about another. The total wire length grew
from 646,659 to 646,712 um.

A comparison of the two DEFs (release 1.0 and E1) found 18 logic cells added, 26 filler cells removed and 32
added, 48 nets changed and 18 added, and nothing else: pins, special nets and every other component and net are
the same. All the changes lie in a box from (187.7, 57.7) to (197.0, 85.4) um.

Frozen figures
--------------

Sign-off's frozen check compares the ECO layout with release 1.0's DEF, and keeps ports, pins, pin order,
outline, clock tree and placement (6 of 6 items, 0 changes each). It counted no filler cell:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - E1
     - bound
     - derived from
   * - ``cells_added``
     - 18
     - exactly 18
     - three gates for each of six soft values
   * - ``cells_removed``
     - 0
     - 0
     -
   * - ``cells_resized``
     - 0
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``nets_rerouted``
     - 66
     - at most 66
     - eight register inputs and three new nets for each value

The equivalence check proved the ECO netlist equal to the synthesized patched copy (6 of 6 items, no undecided
point).

ECO closing run
---------------

``make signoff SIGNOFF_RECORD=--record`` at 120d128 found release 1.0's flow stages up to date (DEF equal to the
released one), kept E1 and ran the whole sign-off of the ECO layout under ``signoff/bdm_eco1.toml``. It took
133 minutes beside the DRC draws and two landing-check rehearsals::

   PASS  frozen       6 of 6 items passed, 1070 s
   PASS  equiv        6 of 6 items passed, 1169 s
   PASS  bench        16 of 16 items passed, 3038 s
   PASS  slack        36 of 36 items passed, 3871 s
   PASS  drc          3 of 3 items passed, 7669 s
   PASS  mutants      2 of 2 items passed, 7938 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS bdm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole log is in ``eco1_excerpt.txt``. The record check wrote the ECO layout's 16 main figures to
``signoff.csv`` under ``bdm_eco1``. Against release 1.0's (``bdm``) they are equal, apart from synthesized cells
(103,619 against 103,437, +0.18%), cell area (17,621.3 against 17,618 um2, +0.02%), wire length (646,713 against
646,659 um) and power (34.3061 against 34.3064 mW), all within the 2% that the record allows. The mutant draw
caught 30 of 30 over all modules and 19 of 20 in control logic, with the context manager's read-stage survivor of
release 1.0.

The whole-sign-off target read every own check as failed in that call, because the loop over them in the
Makefile carried one dollar sign too many, so it ran no check and waited on no drop run. The fault is mended, the
loop was seen to run and report on a short configuration, and the own checks and the drop were judged on the same
layout:

- ``make eco-floorplan-check``, ``eco-target-check``, ``eco-scan-sim`` and ``eco-fourstate`` after the run: all
  passed (every floorplan item, 7.9% SLVT with 8,922 of 112,488 cells, +137.4 ps in ``acs`` and +169.9 ps in
  ``nco``, port registers within 8.3 ps, all 17 chains shifted, 7,815 four-state checks).
- ``make eco-ir-bumps``, started by the same call, passed at every position: 1.37% and 1.83% with the array moved
  east to west and each bump on the strap to its west, 1.63% and 1.83% on the strap to its east, and 2.20% and
  2.72% moved north to south (VDD and VSS), equal to release 1.0's.

Release 1.1 run
---------------

``make signoff SIGNOFF_RELEASE=--release`` on a clean checkout of e2ded25, with an empty build folder, took
86 minutes from the first synthesis to the last own check (``release11_excerpt.txt``). The frozen tree rebuilt
release 1.0's routed DEF, and its checksum matched the released one. The ECO stage then gave a DEF with the SHA-256
sum that E1's DEF had (90a7b1b1...). The sign-off run of the ECO layout under the release bars ended::

   PASS  frozen       6 of 6 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  slack        36 of 36 items passed, 1300 s
   PASS  bench        16 of 16 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 4037 s
   PASS  mutants      2 of 2 items passed, 4317 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bdm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure came out equal to the ECO closing run's, so the record check passed on all 18 items, and
the goals gave the same frozen figures (18 cells added, 0 removed, resized or moved, 66 nets rerouted). Every
worst slack per mode and corner equals the closing run's in the table below. The rtl check named 1,182 of its
66,971 compare points as resting on random cycles, as in the closing run. The mutant draw again caught 30 of 30
over all modules and 19 of 20 in control logic, with the same survivor. Our own checks and the drop at the shifted
bumps passed in the same call:

- floorplan check, every item; target check, 7.9% SLVT (8,922 of 112,488 cells), +137.4 ps in ``acs`` and +169.9
  ps in ``nco``, port registers within 8.3 ps at SS; scan shift of all 17 chains; four-state run, 7,815 checks
  with no unknown control output after reset.
- drop at the shifted bumps, VDD and VSS: 1.37% and 1.83% (east to west, straps to the west), 1.63% and 1.83%
  (straps to the east), 2.20% and 2.72% (north to south). The sign-off run's own drop at the assumed array was
  1.58% and 2.79%.

Timing before and after
-----------------------

Worst slack from sign-off's timing (extracted parasitics, 5% OCV, 35 and 8 ps of uncertainty), release 1.0 from
its release run and release 1.1 from the ECO closing run. The release 1.1 run gave the same figures for release
1.1:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mode, corner
     - setup 1.0 (ps)
     - setup 1.1 (ps)
     - hold 1.0 (ps)
     - hold 1.1 (ps)
   * - func, SS
     - +71.2
     - +71.2
     - +25.9
     - +25.9
   * - func, TT
     - +216.4
     - +216.8
     - +16.2
     - +16.2
   * - func, FF
     - +289.6
     - +289.6
     - +6.4
     - +6.4
   * - shift, SS
     - +312.8
     - +312.8
     - +25.9
     - +25.9
   * - shift, TT
     - +600.2
     - +600.2
     - +16.2
     - +16.2
   * - shift, FF
     - +759.0
     - +759.0
     - +6.4
     - +6.4

The worst paths are those of release 1.0. At TT the worst setup path is now ``wifi_in_valid`` into the first Wi-Fi
stage, 0.35 ps better than release 1.0's worst. Hold at FF stays positive, with its worst path into the context
SRAM's write data, an estimate on the SRAM's typical-only view.

The paths into the six bit-0 registers, from ``scripts/report_eco_paths.tcl`` on the same parasitics and the
functional constraints (worst of the six):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - corner
     - setup 1.0 (ps)
     - setup 1.1 (ps)
     - hold 1.0 (ps)
     - hold 1.1 (ps)
   * - SS
     - +485.7
     - +407.3
     - +96.7
     - +110.9
   * - TT
     - +698.8
     - +643.3
     - +61.3
     - +72.0
   * - FF
     - +816.4
     - +774.5
     - +41.6
     - +49.1

In release 1.1 the worst setup path through the new gates runs from ``s2_distance[1][5]`` of lane 0's slicer
through ``eco1_lane0_soft1_set_bit0`` into ``out_soft[8]``, and the worst hold path from ``s2_distance[0][6]``
into ``out_soft[0]``. The gates cost 42 to 78 ps of setup on paths with 400 ps or more to spare, and add hold
margin. In the shift mode ``scan_en`` selects the registers' scan inputs, so their D inputs and the new gates are
not timed there.

DRC draws
---------

Each run checks the deck on 72 of the die's 360 windows, drawn by its seed, and the report names only their
count. The ECO closing run's own draw (the default seed) found 0 judged markers and 38,620 markers in 15 rules that
stock blocks break too, against 38,618 for the same draw on release 1.0, so that draw holds a window that the ECO
changed. The release 1.1 run drew the default seed again, with the same count.

We drew 24 more seeds on the ECO layout, each with
``signoff run signoff/bdm_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN``. Seeds 13 and 14 ran
on E1's layout, three at a time beside other runs. The others ran three and four at a time beside the release 1.1
run and the hand-off build, on the ECO layout that the release 1.1 run rebuilt (its DEF equal to E1's). Seeds 15
and 16 had passed once on E1's layout, but their reports were lost before their counts were written down, so they
were drawn again. Seeds 22 to 25 ran four at a time once the 21 draws asked for were done. Every draw passed with
0 judged markers:

.. list-table::
   :header-rows: 1
   :widths: 26 12 24 18 20

   * - seed
     - judged markers
     - stock-block markers, rules
     - same seed on release 1.0
     - time
   * - default (ECO closing and release 1.1 runs)
     - 0
     - 38,620 in 15
     - 38,618
     - in the whole run
   * - 2
     - 0
     - 39,203 in 14
     - 39,203
     - 22 minutes
   * - 3
     - 0
     - 38,670 in 14
     - 38,670
     - 21 minutes
   * - 4
     - 0
     - 37,370 in 14
     - 37,370
     - 21 minutes
   * - 5
     - 0
     - 39,993 in 14
     - 39,993
     - 22 minutes
   * - 6
     - 0
     - 38,108 in 15
     - 38,108
     - 22 minutes
   * - 7
     - 0
     - 39,417 in 14
     - 39,417
     - 23 minutes
   * - 8
     - 0
     - 37,995 in 14
     - 37,995
     - 21 minutes
   * - 9
     - 0
     - 39,458 in 14
     - 39,458
     - 22 minutes
   * - 10
     - 0
     - 40,302 in 14
     - 40,302
     - 21 minutes
   * - 11
     - 0
     - 38,374 in 14
     - 38,374
     - 21 minutes
   * - 12
     - 0
     - 40,557 in 14
     - 40,557
     - 22 minutes
   * - 13
     - 0
     - 38,247
     - not drawn
     - 71 minutes (first session)
   * - 14
     - 0
     - 39,011
     - not drawn
     - 61 minutes (first session)
   * - 15
     - 0
     - 39,393 in 14
     - not drawn
     - 23 minutes
   * - 16
     - 0
     - 39,365 in 14
     - not drawn
     - 23 minutes
   * - 17
     - 0
     - 39,107 in 14
     - not drawn
     - 23 minutes
   * - 18
     - 0
     - 40,423 in 15
     - not drawn
     - 23 minutes
   * - 19
     - 0
     - 40,878 in 14
     - not drawn
     - 23 minutes
   * - 20
     - 0
     - 38,682 in 14
     - not drawn
     - 21 minutes
   * - 21
     - 0
     - 38,677 in 14
     - not drawn
     - 22 minutes
   * - 22
     - 0
     - 39,113 in 14
     - not drawn
     - 23 minutes
   * - 23
     - 0
     - 36,941 in 15
     - not drawn
     - 22 minutes
   * - 24
     - 0
     - 38,985 in 14
     - not drawn
     - 22 minutes
   * - 25
     - 0
     - 39,981 in 14
     - not drawn
     - 23 minutes

Seeds 2 to 12 repeat release 1.0's draws, and every one of them gave exactly release 1.0's count. That indicates
that a seed draws the same windows on both layouts, and that none of those eleven draws changed a count where the
ECO touched the layout.

With 25 draws on the ECO layout (the default seed and seeds 2 to 25), each window escapes every draw with
probability (1 - 72/360)^25 = 0.8^25 = 0.38%, so about 1.4 of the 360 windows are expected to be unchecked. After
the first 21 draws the figure was 0.92% (about 3.3 windows), under the 1% asked for. Release 1.0's 12 draws left
an expected 0.8^12 = 6.9% (about 25 windows). These are expectations: the report does not name its windows, so
which windows no draw checked is not known.
