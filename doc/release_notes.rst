Release notes
=============

Each release of the block, what it changed and the runs that signed it off. The figures of each run are in its
record under ``runs/``, and ``runs/runs.rst`` lists every layout run.

Release 1.0, 850 MHz
--------------------

The frozen RTL (8631f5b) laid out flat at 850 MHz in the outline fixed at RTL freeze (238.464 x 149.040 um).
The closing run, ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of cee54e8, rebuilt run R6's DEF
byte for byte and ended ``SIGNOFF PASS bdm: 28 passed`` with every own check passing (``runs/closure.rst``). The
release run on a clean checkout of 140af62 ended ``SIGNOFF PASS bdm: 29 passed`` with the record held on 18 of 18
items (``runs/release.rst``). ``make signoff-1.0`` judges the rebuilt layout again under ``signoff/bdm.toml``.

Release 1.1, 850 MHz
--------------------

Release 1.1 saturates every DPSK soft value at -127 and +127, so every soft value on ``lc_soft`` lies in -127 to
+127 in every mode. It is ECO 1 on release 1.0's routed database (``doc/eco_soft_range.rst``, ``runs/eco1.rst``).
The frozen RTL, model, bench and flow stay as they were. The model, bench and RTL changes are the patches in
``eco/``, applied to a copy of the tree, and ``flow/eco_soft_range.tcl`` adds three gates at each of the six DPSK
soft values' bit-0 registers. The ECO's closing run (120d128) and its release run (e2ded25, clean checkout, 86
minutes) ended ``SIGNOFF PASS bdm_eco1`` with every own check passing. ``make signoff-1.1`` judges it under
``signoff/bdm_eco1.toml``.

Release 1.2, 900 MHz
--------------------

Release 1.2 is a 900 MHz speed grade of release 1.1 for the same place in the chip's die plan
(``doc/speed_grade.rst``, ``runs/grade900.rst``). It keeps release 1.1's function, outline, pins, pin layers,
Wi-Fi pin order, M8 and M9 supply pins and abstract. The patched copy of release 1.1's sources is synthesized and
laid out again with ``dsp_clk`` at 1,111 ps. The outline is taken as given from ``flow/outline_900.mk``, the grid
below M8 is designed again from a drop map (M6 straps twice as wide, M7 straps twice as dense), and the clock tree
may use BUFx16f, which keeps the port-register clocks within 10 ps of release 1.1's. ``signoff/bdm_900.toml``
judges the grade under its own locked limits, holds its ports, pins, pin order and outline to release 1.1's DEF
and bounds its mean ``dsp_clk`` port-register arrival by release 1.1's within 10 ps.

The grade's closing run, ``make signoff-900 SIGNOFF_RECORD=--record`` at e1d72b1 on layout G3, ended
``SIGNOFF PASS bdm_900: 29 passed`` with every own check passing and the drop at the assumed and shifted bumps
below release 1.1's on both rails. Its release run on a clean checkout of 703d1c3 rebuilt G3's DEF byte for byte
and ended ``SIGNOFF PASS bdm_900: 30 passed`` with the record held on 18 of 18 items, in 56 minutes
(``runs/release12_excerpt.txt``). ``make signoff-1.2`` judges this layout again.

Release 1.2.1, hand-off views
-----------------------------

Release 1.2.1 changes only the hand-off timing views (``runs/handoff.rst``). The router's timer, which writes them,
adds a multi-input switching delay where the functional mode holds ``scan_en`` at 0, and sign-off's timer adds
none. With it the grade's functional views lay 27.1 ps above flat timing on the least ``dsp_clk`` period. The view
sessions now leave that delay out (``tools/README.rst``), and a second check beside the flat one holds every
port's tables of both data edges to flat timing at their first entry. Release 1.1's Liberty views moved by up to
15.6 ps on 18 port tables and 14.7 ps on the ``ring_clk`` least period, each to within 1 ps of flat timing. The
layouts, netlists, SPEF, GDS, abstracts and SDCs did not change.

The release run, ``make signoff SIGNOFF_RELEASE=--release`` as one call on a clean checkout of c456356 with an
empty build folder, rebuilt both layouts byte for byte and ended ``SIGNOFF PASS bdm_eco1: 30 passed`` and
``SIGNOFF PASS bdm_900: 30 passed``, each with the record held on 18 of 18 items and every own check and bump
position passing, in 1 hour 42 minutes (``runs/release121_excerpt.txt``). ``make handoff`` in the same checkout
wrote both sets with every check passing: least periods within 0.21 ps of flat timing and port tables within
0.86 ps (``runs/handoff121_excerpt.txt``).

Release 1.2.2, 900 MHz grade timing ECO
---------------------------------------

Release 1.2.2 is release 1.2's layout with seven logic cells of the lane CORDICs swapped in place to their SLVT
twins by a scripted timing ECO (``flow/eco_grade_vt.tcl``, ``runs/grade900_eco.rst``). The router's timer had read
the grade at -6.00 ps of setup at SS with ``scan_en`` held at 0 and its multi-input switching delay counted. After
the ECO it reads +10.29 ps there, at least +12.99 ps in the other three cases, and +6.75 ps of hold at FF. No cell
moved, no wire changed, and sign-off's figures are release 1.2's but for the SLVT count (9,682 cells) and the
power (+0.001 mW). ``signoff/bdm_900_eco1.toml`` judges the ECO layout with a frozen table against release 1.2's
DEF. The closing run at 7c25532 ended ``SIGNOFF PASS bdm_900_eco1: 29 passed`` with every own check passing.

The release run, ``make signoff SIGNOFF_RELEASE=--release`` as one call on a clean checkout of 45cd2ff with an
empty build folder, rebuilt release 1.0's and release 1.2's DEFs byte for byte and release 1.1's ECO DEF with
its known sum (90a7b1b1...), applied the grade's ECO, and ended ``SIGNOFF PASS bdm_eco1: 30 passed`` and
``SIGNOFF PASS bdm_900_eco1: 30 passed``, each with the record held on 18 of 18 items, the frozen table 7 of 7
and the goals 18 of 18 for the grade, and every own check and bump position passing, in 1 hour 49 minutes 38
seconds (``runs/release122_excerpt.txt``). The ECO DEF differed from release 1.2's on exactly the seven swapped
cells. ``make -j2 handoff TOOL_THREADS=3`` in the same checkout then wrote both sets in 27 minutes with every
check passing (``runs/handoff122_excerpt.txt``). The grade's set passed the switching-delay check in all five
cases, its abstract equals release 1.1's, its least ``dsp_clk`` period at SS lies 0.06 ps from flat timing and its
port tables within 0.86 ps. In release 1.1's set 14 of the 15 files equal release 1.2.1's byte for byte. Its GDS
has the same size and differs in the dates that the flow writes into it.

Release 1.3, lane repair, 850 and 900 MHz
-----------------------------------------

Release 1.3 mends seven faults of the lane (``runs/eco2.rst``): the discriminator keeps its timing phase over flat
timing sums, takes every sample and saturates its sums; in LE contexts no sample takes a gain code under which it
saturates, and the preamble search detects at P >= PRE_THR^2; a packet end by power waits for every earlier
decision, with reading stopped behind each block end that can end a packet; the sync correlator compares its peak
with the window's energy (DPSK_THR 32 in the checks); and two assertions no longer fire for a context whose enable
fell. The model, bench and RTL changes are the patches in ``eco2/``, applied after ECO 1's to a copy of the tree,
whose stimulus and unit vectors are generated from its own model. The frozen tree and ECO 1's copy are unchanged,
and releases 1.0 to 1.2.2 stay buildable from their make targets.

The function is laid out afresh in release 1.1's outline and abstract (``runs/eco2_layout.rst``). Layout E2G1,
closed at the 900 MHz grade's clock, is release 1.3 at 850 MHz: ``make signoff-1.3`` at 3fcfa42 ended ``SIGNOFF
PASS bdm_eco2: 29 passed`` with every own check passing, setup +82.6 ps and hold +8.2 ps at the worst corners and
the mean port-register clock at 257.7 ps at SS against release 1.1's 259.6 ps. At 900 MHz the grade's timing ECO
swaps 34 of E2G1's logic cells to SLVT in place (E2G1-V), so that the router's timer with the multi-input switching
delay counted reads +3.35 ps instead of -52.95 ps. ``make signoff-1.3-900`` at 4be86ca ended ``SIGNOFF PASS
bdm_900_eco2: 29 passed`` on E2G1-V, with setup +19.4 ps at SS and every own check passing. The 850 MHz trial
layouts T1 to T6 and L1 missed the clock balance and stay as ``make e2-<target>``, outside ``make signoff`` and CI.
``make signoff-1.3`` and ``make signoff-1.3-900`` rebuild and judge both, and ``make handoff-1.3`` writes their
views. The eop run's phase 8 and the replay buffer's capped-block cases (699e892) came after both sign-off runs,
which did not judge them.
Release 1.4, second lane repair, 850 and 900 MHz
------------------------------------------------

Release 1.4 mends three faults that release 1.3 left in the lane (``runs/eco3.rst``): each phase's timing sum
carries half of its value from the block before, so a block of equal bits no longer moves the strobe phase; the
sample cap on the gain code applies in BR and EDR contexts as in LE; and in ``search`` and ``le_access`` the lane
stops reading at a low block end only while a decision in flight can still complete a match, so an idle BR or EDR
channel is read at one sample per cycle. The model check's timing sweep of 9,000 clean packets and 67 EDR packets
with nothing sent in the guard now pass as part of the default check, and the bench's lane-rate figure covers
idle channels. The model, RTL and test changes are the patches in ``eco3/``, applied after those of ECO 1 and ECO
2 to a copy of the tree. Release 1.3's files stay in the tree, and ``make signoff-1.3`` and ``make
signoff-1.3-900`` still rebuild and judge it (last run at 4be86ca), outside ``make signoff`` and CI.

The function is laid out afresh as layout E3G1 by release 1.3's flow and settings (``runs/eco3_layout.rst``).
``make signoff-1.4`` at 784e1ab ended ``SIGNOFF PASS bdm_eco3: 29 passed`` (setup +85.9 ps, hold +7.5 ps at the
worst corners, mean port-register clock 259.7 ps at SS). At 900 MHz the router's timer with the multi-input
switching delay read E3G1 at -16.33 ps, and the grade's timing ECO swapped 16 logic cells to SLVT in place
(E3G1-V, +13.02 ps). ``make signoff-1.4-900`` at c67f98e ended ``SIGNOFF PASS bdm_900_eco3: 29 passed`` (setup
+20.9 ps at SS). ``make handoff-1.4`` wrote both sets with every check passing. Release 1.4 is not signed off in
full: in both runs our floorplan check fails on utilization, 65.0% of the core routed against the 64% it allows.
Release 1.4 also misses 4.7% of BR and EDR packets at 20 dB and plus or minus 75 kHz, against 1.8% on release 1.3.

Release 1.5, third lane repair, 850 and 900 MHz
-----------------------------------------------

Release 1.5 mends three faults that release 1.4 left in the lane (``runs/eco4.rst``): the GFSK timing sums measure
each sample's phase against a running mean of the phase, so the strobe phase no longer waits for the offset tracker
and clean BR and EDR packets are decoded at every start of a timing block at -75, 0 and +75 kHz; the same mend
brings the packets missed at 20 dB and plus or minus 75 kHz from 56 of 1,200 to 8; and the lane controller drops
windows and seeks that arrive while it swaps contexts, so a look-ahead waiver of the context left never becomes
the next context's window. The model check holds the whole timing block at three offsets and the 20 dB count, and
the lane test gains 120 cases of contexts searching while the lane switches among them. The model, RTL and test
changes are the patches in ``eco4/``, applied after those of the earlier ECOs to a copy of the tree. Release 1.4's
files stay in the tree, and ``make signoff-1.4`` and ``make signoff-1.4-900`` still rebuild and judge it (last run
at c67f98e), outside ``make signoff`` and CI.

The function is laid out afresh as layout E4G1 (``runs/eco4_layout.rst``). Synthesis runs at high effort, and
timing is repaired once, on global routes, so the routed layout fills 63.9% of the core, within our floorplan
check's 64% (release 1.4: 65.0%). The router's timer with the multi-input switching delay read E4G1 at -72.39 ps at
900 MHz and -7.39 ps at 850 MHz, and the grade's timing ECO swapped 24 logic cells to SLVT in place (E4G1-V, +10.04
ps at 900 MHz), which serves both clocks. ``make signoff-1.5`` at 0084d75 ended ``SIGNOFF PASS bdm_eco4: 29 passed``
(setup +86.0 ps at SS, hold +8.8 ps at FF), and ``make signoff-1.5-900`` at 7fc5257 ended ``SIGNOFF PASS
bdm_900_eco4: 29 passed`` (setup +21.0 ps at SS). ``make handoff-1.5`` wrote both sets from E4G1-V with every check passing. Release 1.5 is not signed off in full: in both runs our
target check fails on the clock balance, the mean port-register clock at SS lying 10.0 ps after release 1.1's (12.1
ps at the Wi-Fi input registers), against the 10 ps allowed.

Release 1.6, fourth lane repair, 850 and 900 MHz
------------------------------------------------

Release 1.6 mends three faults that release 1.5 left in the lane (``runs/eco5.rst``): the return to the search
clears the discriminator's mean phase, so the offset of one packet is not carried into the search for the next; the
basic-rate replay counts from the strobe that observes the last header bit, with the discriminator loaded with that
strobe's phase, so a basic-rate packet in an EDR context loses no bit at any start; and while the timing is free the
offset tracker decides each strobe against the mean phase, so the transient at the start of a packet cannot lock it
on one sign. The model check gains pairs of packets on one context, basic-rate packets at every start of a timing
block and clean packets over seeds 1000 to 1299, and finds 4 of 1,200 packets at 20 dB and plus or minus 75 kHz
missed (release 1.5: 8). The model, RTL and test changes are the patches in ``eco5/``, applied after those of the
earlier ECOs to a copy of the tree. Release 1.5's files stay in the tree, and ``make signoff-1.5`` and ``make
signoff-1.5-900`` still rebuild and judge it (last run at 0084d75 and 7fc5257), outside ``make signoff`` and CI.

The function is laid out afresh as layout E5G1 (``runs/eco5_layout.rst``). Its clock gates are made LVT, the tree's
leaf slew is pinned at 30 ps and one BUFx6f at the tree's root delays every sink alike, so the mean port-register
clock is release 1.1's within 0.2 ps at SS and 1.2 ps at FF. The grade's timing ECO swaps no cell, and E5G1 serves
both clocks. ``make signoff-1.6`` at 4e69403 ended ``SIGNOFF PASS bdm_eco5: 29 passed`` (setup +93.3 ps at SS, hold +7.5 ps at FF), and
``make signoff-1.6-900`` at cfbfc2e ended ``SIGNOFF PASS bdm_900_eco5: 29 passed`` (setup +28.3 ps at SS, hold +7.5
ps at FF). ``make handoff-1.6`` wrote both sets from E5G1 with every check passing. Release 1.6 is not signed off in full: in both
runs our floorplan check fails on utilization, 64.3% of the core routed against the 64% it allows.
