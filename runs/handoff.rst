Hand-off views
==============

Chip integration receives ``bdm_top`` as a hard block: its GDS, an abstract LEF, the final netlist with scan,
parasitics, Liberty timing views of the functional mode at SS, TT and FF and of the shift mode at SS and FF,
stand-alone constraints for each of those modes and corners, and the pin order of the Wi-Fi bus. ``make
handoff-views`` writes all of them from one routed database into ``HANDOFF_DIR`` (default ``build/handoff``),
checks them and ends with a manifest of their SHA-256 sums. The router reads the database and writes the abstract,
netlist, parasitics and Liberty views. OpenROAD writes the constraints and reads every view back. ``make handoff``
writes two such sets, release 1.1's into ``build/handoff`` and the 900 MHz grade's into ``build/handoff-900``
(see Views of the 900 MHz grade). The commands quoted below for earlier builds ran ``make handoff`` when it wrote
one set, which ``make handoff-views`` does now.

The views of record are release 1.1's, written from the ECO database (see Views of release 1.1). The sections up to
there describe release 1.0's views, which came from the routed database of run R6, read in place from the clean
rebuild of f6fd377, at commit d153baa:

::

   make -j2 handoff HANDOFF_ODB=/var/cache/bdm-final/flow/orfs/results/asap7/bdm/base/6_final.odb \
        HANDOFF_DIR=build/handoff HANDOFF_RUN=R6 TOOL_THREADS=4

The whole target took 28 minutes from an empty folder, with two sessions of 4 threads at a time while the closing
sign-off run shared the machine. Each OpenROAD session took 1 to 6 minutes and at most 2.1 GB. A second build from
the same database gave the same files, byte for byte.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents and source
   * - ``bdm_top.gds``
     - A copy of the flow's merged GDS, which lies beside the database and is the file that sign-off reads.
   * - ``bdm_top.lef``
     - Abstract written with ``write_abstract_lef -bloat_occupied_layers``. It has 548 pins (546 signal pins
       with VDD and VSS on the M8 and M9 straps) and one obstruction over the whole outline on every layer in
       use, M1 to M9.
   * - ``bdm_top.v``
     - Netlist of the database with the scan chains. Taps, fillers and decaps are left out, and it has no
       supply connections.
   * - ``bdm_top.spef``
     - Extraction of the database with the platform's rules. Those rules hold a single model, so one file serves
       SS, TT and FF.
   * - ``bdm_func_ss.sdc``, ``_tt``, ``_ff``, ``bdm_shift_ss.sdc``, ``_ff``
     - Constraints of one mode at one corner, derived at build time from ``constraints/bdm_func.sdc`` and
       ``constraints/bdm_shift.sdc``, with the port budgets written as delays (see Constraints).
   * - ``bdm_top_ss.lib``, ``_tt``, ``_ff``
     - ``write_timing_model`` of the functional mode, one router session for each corner, run one after another.
       Each session loads only its corner's LVT, SLVT and RVT libraries and the two SRAM views, the database, the
       SPEF and the hand-off SDC of that mode and corner without ``set_driving_cell``, the 5% derates and the
       clock uncertainty (see Timing views).
   * - ``bdm_top_shift_ss.lib``, ``_shift_ff.lib``
     - The same for the shift mode, from ``bdm_shift_ss.sdc`` and ``bdm_shift_ff.sdc``.
   * - ``wifi_pin_order.csv``
     - Copy of the committed pin order of the Wi-Fi bus.
   * - ``MANIFEST``
     - Commit, run, the database's path and sum, and each file with its sum, size and source.

Constraints
-----------

The project's SDC files source the sign-off command's helper, whose ``at_mean_arrival`` gives each port delay a
``-reference_pin``: the register nearest the mean ``dsp_clk`` or ``ring_clk`` arrival of the built tree. A top
cannot read that, so the hand-off SDC writes each budget as a plain number counted from the clock's edge at the
block's clock pin. The number takes in the clock's arrival at that reference register, at the corner and with the
block's own derates:

- ``set_input_delay -max`` is the budget plus the late arrival, and ``-min`` is the budget plus the early arrival.
- ``set_output_delay -max`` is the budget less the late arrival, and ``-min`` is the budget less the early arrival.

This is what OpenSTA does with a reference pin, which takes the late arrival for max paths and the early one for
min paths. ``flow/handoff_sdc.tcl`` runs in OpenROAD on the DEF of the database with the hand-off SPEF and the
corner's libraries. It applies the project's SDC with ``::clock_tree_built`` set and propagated clocks, writes every
port's worst setup and hold slack, finds the reference pins in the constraints as applied (``write_sdc``), and
then copies the project's file line by line. The ``source`` line and the ``at_mean_arrival`` lines are dropped, each
budget becomes a number to 0.001 ps, ``set_propagated_clock [all_clocks]`` follows the clocks, and the
functional file's ``SCAN_EN_FREE`` block keeps its default, ``set_case_analysis 0``. Everything else
(clocks, uncertainty, derates, case analysis, driving cell, load, exceptions, path groups) is the project's text. Each
file's header names its mode, corner, run and the arrivals it folded in.

The arrivals move by more than 100 ps between SS and FF, so there is one file for each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 16 42 21 21

   * - mode, corner
     - ``dsp_clk`` reference register
     - ``dsp_clk`` late, early (ps)
     - ``ring_clk`` late, early (ps)
   * - func, SS
     - ``u_carrier.u_angle.z[2][8]`` (lane 0)
     - 278.724, 233.837
     - 162.680, 136.537
   * - func, TT
     - ``u_lane_ctrl.wait_count[50]`` (lane 0)
     - 205.810, 176.223
     - 124.001, 105.235
   * - func, FF
     - ``u_out_fmt.store[16][37]`` (lane 1)
     - 166.189, 142.421
     - 102.064, 87.409
   * - shift, SS
     - ``u_out_fmt.store[8][26]`` (lane 0)
     - 274.457, 232.235
     - 162.680, 136.537
   * - shift, FF
     - ``u_replay_buf.take_index[9]`` (lane 1)
     - 166.317, 143.076
     - 102.064, 87.409

At SS the ``chan_`` inputs therefore read ``-max 808.724`` and ``-min 233.837``, and the ``lc_`` outputs
``-max 191.276`` and ``-min -233.837``. The midpoint of the late and early arrival lies within 0.01 ps of the mean
that the helper reports (256.28 ps for ``dsp_clk`` at SS).

Scan enable in the shift mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The shift mode's file holds ``scan_en`` at 1 at its port. OpenROAD passes no rising edge through a clock gate
whose test enable is held at 1 (its unconditional CLK to GCLK arc is disabled by the constant), so in the views of
release 1.0 the registers behind the 48 clock gates were not clocked in the shift mode. The helper then took its
mean over the other registers, and the shift-mode reference for ``dsp_clk`` sat 2.9 ps before the functional one at
SS (midpoint 253.35 against 256.28 ps), with 7 ``scan_in`` and 7 ``scan_out`` ports of the ``dsp_clk`` chains
unconstrained (see Read-back).

From release 1.1, ``flow/handoff_sdc.tcl`` reads the shift mode's file with that one line replaced. It follows the
``scan_en`` network from the port through buffers and inverters and holds each load at the value that the port gives
it: the 22,067 scan flip-flops' ``SE`` at 1, by a query on the ``SDFH`` cells that must find exactly the enables the
network reaches, and the 9 SRAM enable gate inputs behind inverters at 0, by name. The 48 clock gates' test enables
stay free. The hand-off shift SDC carries the same lines, so a top reads the same case analysis. On the layout of
release 1.1 the shift-mode reference for ``dsp_clk`` at SS is then the functional one (``u_carrier.u_angle.z[2][8]``,
278.724 and 233.837 ps), every scan port is timed, and the shift views carry setup and hold arcs of ``scan_en`` at
the clock gates. At FF the shift reference still sits 0.4 ps after the functional one (``u_replay_buf.take_index[9]``
at 166.317 ps against ``u_wifi_pipe.stage2_data[32]`` at 165.961 ps), as it did before; we did not find that cause.
Sign-off, with its own extraction, named the same reference register in both modes (``u_slicer.s1_phase[1][0]`` at
SS, ``u_out_fmt.store[10][29]`` at FF, R6). We did not measure the arrival at sign-off's reference registers in our
sessions.

Read-back
^^^^^^^^^

``flow/check_handoff_sdc.tcl`` starts a fresh OpenROAD session for each file, with the same DEF, SPEF and libraries
and no setting of its own. It first fails any line outside a comment that sources a file or names
``/opt/signoff``, a helper (``at_mean_arrival``, ``mean_clock_arrival``), ``::clock_tree_built``, ``-reference_pin``
or an environment variable. It then reads the file as a top would and compares every port's worst setup and hold
slack with the project's session. Both sessions must list the same ports, a port unconstrained in one must be
unconstrained in the other, and every slack must agree within 0.01 ps, or ``make handoff`` stops. The summary
below leaves out the clock ports and ``scan_en``, which the constraints hold constant. The pin slack of
``scan_en`` in the functional mode, -748.7 ps on both sides, belongs to no timed path, since the session's worst
setup slack is +63.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 14 16 14

   * - mode, corner
     - worst port
     - project (ps)
     - hand-off (ps)
     - slacks compared
     - largest difference (ps)
   * - func, SS
     - setup ``wifi_in_valid``, hold ``scan_in[3]``
     - +78.087, +44.072
     - +78.087, +44.072
     - 1,090
     - 0.0005
   * - func, TT
     - setup ``wifi_in_valid``, hold ``scan_in[3]``
     - +214.356, +26.256
     - +214.356, +26.256
     - 1,090
     - 0.0010
   * - func, FF
     - setup ``wifi_in_valid``, hold ``scan_in[3]``
     - +287.874, +15.835
     - +287.874, +15.836
     - 1,090
     - 0.0006
   * - shift, SS
     - setup ``ring_in_frame``, hold ``scan_in[4]``
     - +4,693.792, +59.182
     - +4,693.792, +59.182
     - 1,062
     - 0.0020
   * - shift, FF
     - setup ``ring_in_frame``, hold ``lc_ready``
     - +5,355.165, +20.607
     - +5,355.166, +20.608
     - 1,062
     - 0.0005

All 548 ports are compared in every file. In the R6 build above the shift mode has 28 fewer timed slacks. OpenROAD
left 7 ``scan_in`` and 7 ``scan_out`` ports of the ``dsp_clk`` chains unconstrained there (``scan_in[0..3]``,
``[13..15]``, ``scan_out[0..2]``, ``[12..15]``), because their first or last register sits behind a clock gate, in
the project's session and in the hand-off one alike. With ``scan_en`` held at its loads (release 1.1), the shift
files time all 1,090 slacks, as the functional ones do.

Timing views
------------

Every arc of the views now treats the block's margins the same way: no arc carries the 5% OCV derates or the
clock uncertainty, and no port has a driving cell. The views are written from the hand-off SDC of their mode and
corner with ``set_driving_cell``, the four global ``set_timing_derate`` lines and ``set_clock_uncertainty``
filtered out at build time. The top applies its own OCV and its own uncertainty once. The 10% derates on the two
SRAM models stay, because they stand for the typical-only SRAM views, which a top cannot reach inside the block. They
touch only the least period, since every SRAM output is registered and no port path passes an SRAM.

Before this change the setup and hold arcs carried the derates, the clock-to-output arcs did not, and the least
period carried both. The SS view of R6 in each form:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS view of R6 (ps, um2)
     - derates in the constraints
     - without derates and uncertainty
   * - ``dsp_clk`` tree, early to late
     - 225.8 to 262.2
     - 225.8 to 262.2
   * - ``dsp_clk`` least period
     - 1112.3
     - 1013.3
   * - ``lc_valid`` clock to output, early and late
     - 361.5, 383.2
     - 361.5, 383.2
   * - ``chan_data[0]`` setup, hold
     - -37.0, 112.4
     - -56.4, 92.8
   * - area of ``bdm_top``
     - 20,713.9 (cells)
     - 35,540.7 (outline)

What the block's own margins were worth at SS, from these views and from flat timing of the same netlist: the
derates add 19.4 ps to the setup and 19.6 ps to the hold of ``chan_data[0]``, move the clock-to-output of
``lc_valid`` by +19.1 ps (late) and -18.1 ps (early), and add 63.9 ps to the least period, and the uncertainty adds
35 ps to every setup check and 8 ps to every hold check. A 5% cell-delay derate at the top reproduces the
derated clock-to-output within 0.5 ps (383.2 x 1.05 = 402.4 against 402.0, 361.5 x 0.95 = 343.5 against 343.5). The
setup and hold arcs are checks, which a cell-delay derate does not scale, so a top that wants the block's own
OCV inside its input checks must add it as margin.

The Liberty ``area`` of ``bdm_top`` is the die box of the database, 238.464 x 149.040 um = 35,540.675 um2, written
over the model writer's cell area in ``flow/write_views.tcl``.

Figures of the views, taken as the first entry of each table (0 ps of input slew, the least load):

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - figure (ps)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - ``dsp_clk`` tree, early to late
     - 225.8 to 262.2
     - 170.0 to 195.0
     - 137.8 to 157.4
     - 225.8 to 262.2
     - 137.8 to 157.4
   * - ``dsp_clk`` least period
     - 1013.3
     - 721.8
     - 566.7
     - 1013.3
     - 564.5
   * - ``lc_valid`` clock to output
     - 361.5, 383.2
     - 264.0, 278.1
     - 207.7, 218.0
     - 361.5, 383.2
     - 207.7, 218.0
   * - ``scan_out[0]`` clock to output
     - 459.8, 492.4
     - 328.8, 350.0
     - 254.1, 269.8
     - 459.8, 492.4
     - 254.1, 269.8
   * - ``chan_data[0]`` setup, hold
     - -56.4, 92.8
     - -56.5, 80.6
     - -56.2, 74.7
     - -56.4, 92.8
     - -56.2, 74.7
   * - ``scan_in[0]`` setup, hold
     - -76.7, 113.3
     - -71.5, 95.0
     - -65.6, 83.6
     - -76.7, 113.3
     - -65.6, 83.6

The shift views equal the functional ones but for the falling ``max_clock_tree_path`` table (0.4 ps) and the least
period at FF (2.2 ps). Beside the scan-input checks that depend on the scan enable, the scan flip-flops have an
unconditional one, and the model writer times ``scan_in`` and ``scan_out`` through it in both modes. ``scan_en``
has no arc in either. We hand the shift views over anyway, so that a top's shift-mode analysis loads a library of
its own mode.

Checks of the views
-------------------

``make handoff`` runs three kinds of check, all in OpenROAD. Each prints PASS or FAIL lines and stops the target
unless it ends with its own PASSED line.

- ``flow/check_handoff_sdc.tcl``, the read-back above, for all five SDC files.
- ``flow/check_view_timing.tcl`` holds each functional view to flat timing of the hand-off netlist and SPEF under
  the view's own constraints, with zero external delay, zero load and ideal slew at six probed ports. It compares
  the earliest and latest register of the ``dsp_clk`` and ``ring_clk`` trees, each clock's least period against
  its worst register-to-register setup slack, setup and hold of ``chan_data[0]``, ``scan_in[0]`` and
  ``ring_in_frame``, and early and late clock-to-output of ``lc_valid``, ``scan_out[0]`` and ``ring_out_frame``.
  A view whose arcs counted the derates or the uncertainty in some places and not in others fails here. The bound
  is 1 ps, and 20 ps for the least periods: the router's timer gives the AO32 cells on the ring's longest register
  path 4 to 5.4 ps more each than OpenROAD does, so the ``ring_clk`` least period reads 14.8 ps higher in the SS view
  (1326.0 against 1311.2 ps). The derates moved the least period at SS by 64 ps. All other figures agreed within
  0.7 ps at SS, TT and FF.
- ``flow/check_views.tcl``, as before, for the netlist, the parasitic coverage, the abstract and the pin order,
  and now also every SDC file's text, the ``area`` of every view, the corner order within each mode (tree and
  clock-to-output of ``lc_valid`` and ``scan_out[0]`` falling from SS to FF), and each shift view against the
  functional view of its corner (1 ps, least period 20 ps). From release 1.1 the flat check covers the shift views
  too. Release 1.0's shift views were not held to flat timing, because OpenROAD left the gated registers unclocked
  in that mode (see Constraints).

::

   read-back func SS: 548 ports, 1090 slacks timed, largest difference 0.0005 ps
   figure dsp_clk least period                   view   1013.33  flat   1013.21  difference   0.11 ps
   figure lc_valid clock to output, late         view    383.21  flat    382.84  difference   0.37 ps
   PASS 18 figures of bdm_top_ss.lib equal flat timing within 1.0 ps, least periods within 20 ps
   PASS func SS view: the area of bdm_top is the outline's, 35540.675 against 35540.675 um2
   PASS shift FF view: every figure within 1.0 ps of the functional view, the least period within 20 ps

Each check was run once by hand on a bad input, with the good views of this build apart from the named file:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - bad input
     - result
   * - read-back of ``bdm_func_ss.sdc`` with ``source /opt/signoff/sdc.tcl`` added
     - FAIL on the stand-alone text (line 13), while every slack still agreed, exit 1
   * - read-back of ``bdm_func_ss.sdc`` with the ``lc_ready`` ``-max`` raised by 20 ps (768.724)
     - FAIL, ``lc_ready setup 215.638 against 195.638``, largest difference 20.0004 ps, exit 1
   * - views check with the same sourcing ``bdm_func_ss.sdc``
     - FAIL ``bdm_func_ss_source.sdc stands alone``, exit 1
   * - views check with the SS view as first written for R6
     - FAIL on the area (20,713.874 against 35,540.675 um2) and on the shift SS view against it (least period,
       setup and hold of ``chan_data[0]``), exit 1
   * - shift SDC session with the scan flip-flop query narrowed to ``SDFHx1`` cells
     - stopped, ``the query finds 22008 scan flip-flop enables, the scan_en network reaches 22067``, exit 1
   * - shift SDC session run on the functional file, whose ``scan_en`` is held at 0, in a first version of the script
     - stopped, ``u_cfg_ring.g_ctx[0].field_reg[26]$_DFFE_PP_/SE would see scan_en at 0``, exit 1
   * - flat check of an SS view written with the derates and the uncertainty left in its constraints
     - FAIL on the constraints' text and on 16 of 18 figures: trees by 6 to 13 ps, clock-to-output by 20 to 59 ps,
       setup by 35 ps, hold by 8 ps. Only the least periods agreed (1112.25 against 1112.21 ps for ``dsp_clk``),
       exit 1

Exceptions the views leave out
------------------------------

The model writer leaves out every exception with ``-to`` or ``-through``. In our constraints these are the four
crossing lines between ``dsp_clk`` and ``ring_clk``: a 1,176 ps bound with ``-ignore_clock_latency`` each way and a
hold false path each way. An SS view written without those four lines was identical to the hand-off view, byte for
byte, although the router's session then read -631.9 ps of setup on the crossings. No arc of the views crosses
between the two clocks: every port relates to one clock, and the crossings are inside the block, signed off there.
The exceptions with ``-from`` a port alone stay in the views: ``dsp_rst_n`` and ``ring_rst_n`` have a setup arc
from their bound and no hold arc.

What the top must apply:

- With the Liberty views, the two clock pins must be driven by clocks that the top treats as asynchronous to each
  other, for any path of its own that runs from a port on one clock to a port on the other. The views give no
  figure for the crossings inside the block, so their bound is not checked at the top.
- With the netlist, the SPEF and the hand-off SDC (flat timing of the block inside the top), the top keeps the four
  crossing lines for the block's registers: ``set_max_delay -ignore_clock_latency`` of 1,176 ps and
  ``set_false_path -hold`` in each direction. A ``set_clock_groups -asynchronous`` between the two clocks would
  remove that bound, so it must not cover the block's registers.
- The reset ports ``dsp_rst_n`` and ``ring_rst_n`` keep their bound of one period of their clock, with no hold
  check. The views carry it as a setup arc.

Views of the release layout
---------------------------

The release run rebuilt the layout from a clean checkout of 140af62 with the same DEF as R6. ``make handoff`` then
wrote the views from that run's database, at commit 9ee2a72, in 26 minutes 35 seconds on 4 threads beside the
release sign-off run:

::

   make -j2 handoff HANDOFF_ODB=<release checkout>/build/flow/orfs/results/asap7/bdm/base/6_final.odb \
        HANDOFF_DIR=build/handoff HANDOFF_RUN=release TOOL_THREADS=4

Every check passed: the read-back of all five hand-off SDCs (each stands alone, every port within 0.01 ps of the
project's slack), the three functional views against flat timing (18 figures within 1.0 ps each), and the views
check (abstract, pin order, parasitics, areas of 35,540.675 um2, corner order, shift views within 1.0 ps of the
functional ones). The abstract, netlist, SPEF and the five Liberty views are byte for byte those of the R6 build
above. The SDCs differ only in the header line that names the run, and the GDS only in the dates that the flow
writes into it.

Views of release 1.1
--------------------

Release 1.1's views come from the ECO database of the release 1.1 run, a clean checkout of e2ded25 whose ECO DEF
equals that of run E1 byte for byte (``runs/eco1.rst``). ``make handoff`` first wrote them at commit e2ded25 in
17 minutes, with two sessions of 4 threads beside the release sign-off run and two DRC draws:

::

   make -j2 handoff HANDOFF_ODB=<release checkout>/build/flow/orfs/results/asap7/bdm/eco1/6_final.odb \
        HANDOFF_DIR=build/handoff-1.1 HANDOFF_RUN=E1 TOOL_THREADS=4

The manifest names release 1.1, run E1 and the database's sum (94542b96...). Every check passed: the read-back of
all five hand-off SDCs, the three functional views against flat timing (18 figures each within 1.0 ps, least
periods within 20 ps), and the views check (30 PASS lines). That build still held ``scan_en`` at the port in the
shift mode, so its shift files left 14 scan ports untimed (1,062 slacks).

The views of record were then written again with ``scan_en`` held at its loads (see Scan enable in the shift mode),
by the same command with ``TOOL_THREADS=2``, in 22 minutes beside four DRC draws. The manifest names commit
8fd982f, whose hand-off sources are those of c141b20, which brought the change. The abstract, netlist, SPEF, GDS,
the functional SDCs and the functional views came out byte for byte as before. The shift SDCs and views changed: both shift read-backs now time 1,090 slacks (largest difference
0.0010 ps), both shift views pass the flat check with 18 figures within 1.0 ps, and they still agree with the
functional views within 1.0 ps. The netlist has 112,493 instances, the 18 ECO gates
more than release 1.0's 112,475, and the same 22,067 scan flip-flops. The ECO gates sit between lane registers,
so no port arc moved: the SS figures quoted above for R6 came out the same.

::

   read-back func SS: 548 ports, 1090 slacks timed, largest difference 0.0005 ps
   read-back shift SS: 548 ports, 1090 slacks timed, largest difference 0.0010 ps
   PASS 18 figures of bdm_top_shift_ss.lib equal flat timing within 1.0 ps, least periods within 20 ps
   figure dsp_clk least period                   view   1013.33  flat   1013.21  difference   0.11 ps
   figure lc_valid clock to output, late         view    383.21  flat    382.84  difference   0.37 ps
   figure dsp_clk least period                   view    566.73  flat    564.39  difference   2.34 ps   (FF)
   netlist: 546 ports, 112493 instances, 22067 scan flip-flops
   VIEWS CHECK PASSED

The release 1.0 views were not written again on this machine, so the two releases' files were not compared
byte for byte.

Views of the 900 MHz grade
--------------------------

The grade's views (release 1.2) come from the same rules and scripts as release 1.1's, with the grade's routed
database and the grade's constraints, ``constraints/bdm_func_900.sdc`` and ``constraints/bdm_shift_900.sdc``.
``make handoff`` writes release 1.1's set and calls make a second time with the grade's settings
(``HANDOFF_SDC_SUFFIX=_900``, ``HANDOFF_DIR=build/handoff-900``, ``HANDOFF_RELEASE=1.2`` and the grade's
database), which ``make handoff-900`` does alone. The grade's set has one check more, its abstract against
release 1.1's.

We wrote both sets at 377f0aa with

::

   make -j2 handoff TOOL_THREADS=2 HANDOFF_RUN=E1

Two sessions of 2 threads ran at a time, so that both sets were written within 4 threads. The grade's run has no
name yet, so its SDC headers say "an unnamed run".

The first call, at 41773b7, stopped after 39 minutes in the flat check of the shift FF view of both sets:
``couldn't open "build/handoff/bdm_top_shift_ff.lib"``. The flat checks had only the functional views as
prerequisites, so under ``make -j`` a shift check could start before its view was written. From 377f0aa every
flat check waits for all five views. The commands that write the views did not change. The second call, 21
minutes, finished release 1.1's set with every check passed and its manifest. It stopped on the grade's flat
checks (see Misses of the grade), and a third call, ``make -k -j2 handoff-900 TOOL_THREADS=2``, ran the grade's
remaining checks in 5 minutes.

The grade's database was replaced by a newer routed run between the two calls, so the second call wrote the
grade's whole set again from the newer one. By their times and clock figures the two databases are G1 and G3 of
the grade's layout record. Its first set (database ``cd30926a...``) had passed the abstract check
and all five read-backs before it was stopped. The figures below are those of the newer database:

::

   database  build/g900/orfs/results/asap7/bdm/base/6_final.odb
             sha256 fb4018b738ae136a387237a67086b5221a921525b987404ae7d078ea54a9ca04

Results
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1 (E1)
     - grade (release 1.2)
   * - SDC read-back, all five files
     - PASS, 548 ports and 1,090 slacks each, largest difference 0.0010 ps
     - PASS, 548 ports and 1,090 slacks each, largest difference 0.0020 ps
   * - worst port slack in the read-back, func SS setup and FF hold
     - +78.087 ps (``wifi_in_valid``), +16.065 ps (``scan_in[3]``)
     - +32.240 ps (``wifi_in_valid``), +13.085 ps (``scan_in[16]``)
   * - views against flat timing
     - PASS for all five views, 18 figures each within 1.0 ps, least periods within 14.80 ps (``ring_clk``, SS)
     - FAIL for func SS and func TT on the ``dsp_clk`` least period (27.07 and 21.87 ps apart). PASS for func
       FF (18.10 ps), shift SS (5.46 ps) and shift FF (1.08 ps). Every other figure within 0.77 ps
   * - views check
     - PASS, 30 PASS lines, 112,493 instances, 22,067 scan flip-flops
     - FAIL, 29 PASS lines and one FAIL: the shift SS view's least period, 1006.89 against 1028.51 ps in the
       functional view. 114,378 instances, 22,067 scan flip-flops, 548 pins, pin order in place
   * - abstract against release 1.1's
     - (the reference)
     - PASS, 0 of 4,468 lines differ, on both grade databases
   * - manifest
     - release 1.1, run E1, commit 377f0aa, database ``94542b96...``
     - not written, because checks failed

Every functional hand-off SDC of the grade gives 1111 for the ``dsp_clk`` period, the ``dsp_rst_n`` bound and both
crossing bounds, and the shift files give it for both crossing bounds (10 ns for the clocks and the reset wire):

::

   bdm_func_ss.sdc:17:create_clock -name dsp_clk -period 1111 [get_ports dsp_clk]
   bdm_func_ss.sdc:88:set_max_delay -ignore_clock_latency -from [get_ports dsp_rst_n] 1111
   bdm_func_ss.sdc:101:set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks dsp_clk] 1111
   bdm_func_ss.sdc:105:set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ring_clk] 1111

Drop-in abstract
^^^^^^^^^^^^^^^^

``flow/check_abstract.tcl`` compares the grade's ``bdm_top.lef`` with release 1.1's line for line and fails on any
difference. It lists the first ten differing lines with the pin or obstruction they belong to. It leaves out only
the comment lines ahead of the first LEF statement. The writer puts one line there, a stamp with its own name,
version and source build, which changes with the writer alone and says nothing about the block. Everything from
``VERSION`` on is compared, the ``BUSBITCHARS``, ``DIVIDERCHAR`` and ``UNITS`` lines included, because a top reads
the pin names and places through them.

The check was run by hand on bad inputs, with release 1.1's abstract as the reference:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - input
     - result
   * - release 1.1's abstract with ``wifi_in_data[17]`` moved east by one pin pitch (0.144 um)
     - FAIL, ``differs: in PIN wifi_in_data[17], line 2002 of the reference '        RECT  107.856 0 107.88
       0.084 ;', line 2002 of this abstract '        RECT  108 0 108.024 0.084 ;'``, ``lines: 1 of 4468
       differ``, exit 1. Through make, the rule of ``work/abstract.log`` with that file stopped with Error 1.
   * - release 1.1's abstract with only the stamp line replaced
     - PASS, 0 of 4,468 lines differ
   * - a missing abstract
     - stopped with ``couldn't open``, exit 1, no PASSED line

The manifest is refused when a file of the database is newer than a view, and those views are removed so that the
next call writes them again. This age check was run once on a copy of release 1.1's set with a stand-in database
whose three files were touched after the views (make with ``-o`` on the database, so that no view was written
again). It named all 14 views as older than the database, removed them, printed ``the database changed while the
views were written, make handoff again`` and stopped with Error 1, without a manifest.

Clock arrival of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^

The hand-off sessions place the port budgets at the register that the sign-off helper picks near the mean
``dsp_clk`` arrival, so its arrival, midway between early and late, follows the grade's clock tree (hand-off
SPEF, OpenROAD, functional mode):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - database
     - SS (ps)
     - FF (ps)
     - against release 1.1 (ps)
   * - release 1.1 (E1)
     - 256.28
     - 154.31
     -
   * - grade, first routed database (``cd30926a...``)
     - 272.06
     - 167.76
     - +15.8, +13.5
   * - grade, newer database (``fb4018b7...``)
     - 261.69
     - 160.23
     - +5.4, +5.9

For release 1.1 this midpoint lies within 0.01 ps of the helper's mean (see Constraints). The grade must keep its
mean port-register insertion within 10 ps of release 1.1's, and the first database would have missed that by
this reading. The grade's target check found the same on G1 (17.2 ps later at SS, 14.9 ps at FF) and passed G3
(4.2 ps and 6.5 ps). These are readings of the hand-off sessions, not sign-off figures, and the grade's sign-off run
must decide the target.

Misses of the grade
^^^^^^^^^^^^^^^^^^^

The grade's hand-off fails, and ``make handoff`` stops without the grade's manifest. The functional views give a
``dsp_clk`` least period well above OpenROAD's flat figure of the same netlist, while the shift views agree with
it:

::

   figure dsp_clk least period                   view   1028.51  flat   1001.44  difference  27.07 ps   (func SS)
   figure dsp_clk least period                   view   1006.89  flat   1001.44  difference   5.46 ps   (shift SS)
   FAIL 18 figures of bdm_top_ss.lib equal flat timing within 1.0 ps, least periods within 20 ps {dsp_clk least period}
   FAIL shift SS view: every figure within 1.0 ps of the functional view, the least period within 20 ps {period 1006.89 against 1028.51}

The router's own functional session reads +82.5 ps of setup slack at SS (1111 - 82.5 = 1028.5 ps), so the model
writer takes the router's worst register path, 27 ps longer than OpenROAD's. The flat figure is the same in both
modes, so the router times a longer ``dsp_clk`` path in the functional session than in the shift one. On release
1.1 the same difference is 0.11 ps at SS, and on the grade's first database it was 12.49 ps. The 20 ps bound stays
as it is. These views are not handed off, and the check must pass on the grade's final database.

Cause of the least-period miss
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We timed the router's worst functional register path at SS in both tools, with the grade's database (G3), the
hand-off SPEF and ``views_func_ss.sdc``. The path runs from ``g_lane[1].u_lane.u_discrim.u_cordic.y_stage[0][0]`` to
``angle_stage[1][17]`` of the same unit. The clock paths, the first flop and most data arcs agree within 1.5 ps,
but seven arcs of OR2x2, MAJx2, FAx1 (``CON``) and OA332x1 cells take 5.0 to 11.9 ps more in the router, 53.8 ps in
all:

::

   slack 82.5 ps     data arrival 1264.5 ps   (router)
   slack 136.4 ps    data arrival 1210.7 ps   (OpenROAD)

``report_dcalc`` on two of those arcs shows why. For ``_6161_`` (OR2x2, A fall to Y fall) both tools read 47.1 ps
of input slew, 1.23 fF of effective load and 26.01 ps from the table, and for ``_6239_`` (MAJx2, A fall to Y fall)
14.9 against 14.3 ps, 1.59 against 1.60 fF and 25.69 against 25.54 ps. The router then adds a multi-input
switching term of 5.37 ps and 7.52 ps to these delays (and 0.65 ps to the slew of ``_6161_``, which is the slew
difference at ``_6239_``). OpenROAD adds none. The router's own report lines stand in the tools notes, under
Hand-off timing views. OpenROAD is the timer of sign-off and of the flat check, so the router's least period is the
one that is off. The clock tree and port figures of the same views stay within 0.77 ps of flat timing.

OpenROAD's model writer
^^^^^^^^^^^^^^^^^^^^^^^

We then wrote the grade's five timing views with OpenROAD's ``write_timing_model`` in place of the router's, one
session a mode and corner from the grade's DEF with the kit's LEFs, the hand-off SPEF and the views SDCs, with the
same die-box area (``flow/write_timing_view.tcl``). The call was ``make -k -j2 handoff-900 TOOL_THREADS=2`` with
the rules of 2338ef3 shortly before their commit, when the grade's writer was still fixed to ``openroad``. At
2338ef3, ``HANDOFF_900_VIEW_WRITER=openroad`` gives the same session commands. Each session took about 2 minutes.
The views do not serve:

- They hold no ``minimum_period`` and no ``min_pulse_width`` arc, and one ``rising_edge`` group for each output.
  The early clock-to-output groups, which the router writes beside the late ones with an ``sdf_cond``, are
  missing, so a top could not check hold at the block's outputs. The SS view has 825 timing groups against
  the router's 1,092.
- All five flat checks stopped with ``no timing group of dsp_clk with {{related_pin : "dsp_clk"} {timing_type :
  minimum_period}}``, after the two ``dsp_clk`` tree figures, which equal flat timing within 0.005 ps (229.29 and
  276.03 ps at SS).
- The views check stopped on the SS view with ``has no operating point``. OpenROAD writes ``nom_voltage`` and
  ``nom_temperature`` with the values aligned in a column, and the check's pattern expects a single space before
  the colon. This is a limit of the check on another writer's layout, not a missing value. We left the check as
  it is, because the views failed the flat check in any case.
- OpenROAD writes the cell area without its closing semicolon. ``flow/write_timing_view.tcl`` writes the line
  again with one. Its first run did not match that line and stopped with ``no area of bdm_top``, as intended.

We removed those views and wrote the router's again with the commands of record (HANDOFF_900_VIEW_WRITER
defaults to ``router``). Release 1.1's view commands are unchanged: ``make -n`` into an empty folder, before and
after the change, differs only in the manifest's commit line, which now lists ``flow/write_timing_view.tcl``, and
a new manifest line that names the view writer.

The router's five views came out byte for byte as those of the call at 377f0aa, and every check gave the same
figures. The SDCs, read-backs and abstract check were not run again, since their inputs had not changed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check of the grade
     - router's views, 377f0aa
     - OpenROAD's views, rules of 2338ef3
     - router's views, 2338ef3
   * - flat check, func SS
     - FAIL, least period 27.07 ps apart
     - FAIL, no least period in the view
     - FAIL, 27.07 ps apart
   * - flat check, func TT
     - FAIL, 21.87 ps apart
     - FAIL, no least period
     - FAIL, 21.87 ps apart
   * - flat check, func FF
     - PASS, 18.10 ps apart
     - FAIL, no least period
     - PASS, 18.10 ps apart
   * - flat check, shift SS and FF
     - PASS, 5.46 and 1.08 ps apart
     - FAIL, no least period
     - PASS, 5.46 and 1.08 ps apart
   * - views check
     - FAIL, shift SS least period 1006.89 against 1028.51 ps
     - FAIL, stopped on the operating point
     - FAIL, 1006.89 against 1028.51 ps, 29 PASS lines
   * - read-backs, abstract
     - PASS
     - not run again
     - not run again

The grade's hand-off therefore still fails, and no manifest is written. The router's help names no setting that
leaves the switching term out, and OpenROAD's writer lacks the arcs, so neither tool gives a view that passes as
the checks stand.

Release 1.1 in this run
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1's abstract, netlist, SPEF and GDS were written at 19:32 by a first call with the rules of e24a1da,
which was stopped after them and then replaced by the calls above. Those rules and the rules of 377f0aa give the
same commands for release 1.1: ``make -n`` into an empty folder differs only in the manifest's new check of the
database's age. The database is E1's (``94542b96...``). The SS and FF references, every read-back figure quoted in
Views of release 1.1, the 30 views-check PASS lines, the 112,493 instances and the least periods above came out as
recorded there. The views of record were written on another machine, so the files were not compared byte for
byte with them.

One figure moved. The shift FF reference is now the functional one (``u_wifi_pipe.stage2_data[32]``, 165.961 and
142.650 ps) where the views of record named ``u_replay_buf.take_index[9]`` at 166.317 ps, so
``bdm_shift_ff.sdc`` and its view differ from those of record. The hand-off sources have not changed since
c141b20, so the cause lies outside the repository, and we did not find it.

Not checked for the grade
^^^^^^^^^^^^^^^^^^^^^^^^^

- The grade's sign-off: its timing, power, drop and clock arrival figures. The hand-off uses none of them.
- The grade's GDS and its layout below M8 against release 1.1's. The abstract check covers what the abstract
  holds: the outline, the signal pins, the M8 and M9 supply straps and the obstructions.
- The grade's first database beyond its read-backs, its abstract check and four flat checks (func SS, TT and FF
  and shift SS, passed with the ``dsp_clk`` least periods 12.49, 14.70, 15.77 and 0.51 ps apart), since its set
  was replaced before the other checks ran on it.
- The grade's manifest and its commit line, which no passing run has written yet.
- Why the router's least period in the shift SS session (5.46 ps above flat timing) is closer to flat timing than
  in the functional one (27.07 ps). The flat figure is the same in both modes. We did not trace the shift session's
  worst path.
- How far the switching term reaches beyond the one path that was traced. Only that path and two of its arcs
  were compared in both tools.
- Everything listed under Not checked below holds for the grade too.

Earlier builds
--------------

The first build took R4 at commit c258630, and the first build of R6 followed in ``make signoff`` at f6fd377.
Both wrote functional views only, copied the project's SDC files unchanged, and gave the cells' area. In R4 the
router's timer read the layout more slowly than OpenSTA did (-1.6 ps of setup in its session against +29.4 ps in
OpenROAD), so its SS least period was 1177.6 ps. With the planned clock tree of R6 its session read +63.8 ps, and
the SS least period fell to 1112.3 ps. The timer difference still shows on the ring's longest path (14.8 ps
above).

The parasitics check finds 285 drivers without parasitics in R6, none of them with a load. In R4 the 255 such
drivers were open adder outputs and the unused SRAM read bits (``rd_out[54]`` to ``rd_out[63]`` of each replay
SRAM). In R4 the hand-off SPEF differed from the flow's own extraction in 3,042 of its 4.7 million lines, in node
numbers on a few nets and in a few values in the fourth digit.

Not checked
-----------

- In release 1.0's views, the shift timing of the ``dsp_clk`` scan chains through OpenROAD, which left 14 of their
  ports unconstrained in that mode, and the shift views against flat timing for the same reason. Release 1.1's
  views cover both.
- The cause of the 0.4 ps between the shift and functional references at FF.
- The hand-off budgets against sign-off's own reference registers and extraction. They are checked against
  OpenROAD's reading of the project's constraints with the hand-off SPEF.
- The views at a real top, and whether a top's OCV and uncertainty applied to them give the block's sign-off
  figures. Only the arithmetic above on clock-to-output was done.
- Whether a top's grid can join the supply pins, which lie under the abstract's obstruction on M8 and M9.
- The abstract against the GDS, and the netlist against the GDS (the netlist has no supplies and no physical
  cells, so it is not a netlist for LVS).
- The Liberty views in synthesis or in any reader other than OpenROAD.
- The netlist in simulation, and equivalence of the hand-off netlist with the RTL.
