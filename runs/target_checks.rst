Target checks on the routed layout
==================================

The specification sets four targets that the sign-off command does not measure: the SLVT share, the slack of the
loop paths, skew and insertion delay at the port registers, and the two-cycle latency of the Wi-Fi bus.
``make target-check`` (``scripts/targets.mk``) checks them on the routed layout with OpenROAD and its timer. Each
script prints one ``PASS`` or ``FAIL`` line an item and closes with ``TARGET CHECK PASSED`` or ``TARGET CHECK
FAILED``, and the make target fails unless every script closes with a pass and exits with zero.

The figures below are from run R4 (RTL 8631f5b, the routed layout judged by the whole sign-off run in the route
trial record), read from its DEF and its routed netlist in the flow's results folder:

::

   make -f Makefile -f scripts/targets.mk target-check \
     TARGET_DEF=build/p3/flow/orfs/results/asap7/bdm/base/6_final.def \
     TARGET_NETLIST=build/p3/flow/orfs/results/asap7/bdm/base/6_final.v

The whole target took about 9 minutes on 8 threads, and each timing session peaked at 2.3 GB.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - check
     - what is measured
     - bound
   * - SLVT share
     - standard cells whose master ends in ``_SL``, over all standard cells; fillers, decaps and tap cells and the
       SRAMs are left out, and a master without a known Vt suffix fails the item
     - at most 32%, the specification's Vt mix
   * - loop paths
     - worst setup slack of the path groups ``acs`` and ``nco`` of the functional constraints at SS, with their
       5% derates, 35 ps of setup uncertainty and propagated clocks
     - at least 25 ps, the specification's loop margin
   * - port clocks
     - insertion delay and skew of the flip-flops at the far end of every port path, per interface, at SS and FF
     - skew within a ``dsp_clk`` interface at most a tenth of the tightest share, from the constraints as read
       (47.7 ps at 1,176 ps, 41.5 ps at 1,111 ps), and within the ring at most 50 ps
   * - port insertion
     - mean insertion delay of each ``dsp_clk`` interface and of all ``dsp_clk`` port flops, at SS and FF, against
       a reference table, when one is given (the 900 MHz grade against release 1.1)
     - within 10 ps of the reference either way
   * - Wi-Fi latency
     - for each of the 193 bits, the stage-1 and stage-2 registers and the output port, by logic function, on the
       routed DEF and on a netlist
     - exactly two registers from ``wifi_in_`` to ``wifi_out_``, output polarity even

Parasitics are extracted from the DEF by OpenROAD's ``extract_parasitics`` with the platform's RC rules. The
technology LEF gives the cuts no resistance, so each via takes the platform's per-cut value. ASAP7 has one set of
rules, so both corners read the same SPEF. A SPEF of another layout reads with warnings only, so each timing
session first requires every driver that has a load to be annotated. The 255 drivers without parasitics are unused
outputs (full-adder carries, SRAM data bits) with no net.

The port registers are found by the timer: the endpoints that an input port reaches and the startpoints of the
paths to an output port, whatever logic lies between. That set is wider than the registers behind buffers alone,
and it has to be, because every register on a port path takes the port budget. For ``lc_ready`` it holds the
output arbiter's beat registers, and for the ring it holds every ``ring_clk`` register, which the ring's write
decode reaches from ``ring_in_data``. Insertion delay is the arrival of the rising clock edge at the clock pin,
midway between the early and late derated values, from the clock port behind the constraints' driving cell.

Skew bound. The port budgets count from the mean clock arrival at the registers, so a port register clocked d ps
off that mean loses d ps of its setup budget, or needs d ps more input delay for hold. Within one ``dsp_clk``
interface we allow a tenth of the tightest share left inside the block. The share is the ``dsp_clk`` period less
the largest port budget on that clock (640 ps, the Wi-Fi input) and the setup uncertainty, divided by the late
derate, because the logic and wire behind the port are timed 5% slow. All four figures are read from the
constraints as the timer applied them, so the bound follows the grade's period without an edit:

- 1,176 ps: (1,176 - 640 - 35) / 1.05 = 477.1 ps, bound 47.7 ps
- 1,111 ps: (1,111 - 640 - 35) / 1.05 = 415.2 ps, bound 41.5 ps

Each port clock item prints this derivation. The first bound, 50 ps, left out the derate. The ring keeps a fixed
50 ps, because its 10 ns period leaves a share of several nanoseconds and skew there matters for hold, which does
not scale with the period. A constraint file from which any of the four figures cannot be read fails the item
``skew_bound``, and every ``dsp_clk`` port clock item then fails for want of a bound.

Insertion reference. The chip's clock tree is balanced to release 1.1's mean ``dsp_clk`` arrival at the port
registers, so a layout that replaces release 1.1 must keep that mean. ``TARGET_INSERTION_REFERENCE`` names a table
of mean insertion per corner, clock and interface, and each timing session then holds every ``dsp_clk`` interface
and the clock's mean over all its port flops within 10 ps of the table, one item each (``insertion_chan_SS`` and
so on, ``insertion_all_SS`` for the whole clock). A missing row, a missing interface or an unparsed line fails.
The ring's rows are written for information and not judged. ``make g900-target-check`` passes
``scripts/insertion_release11.csv``, which the same script wrote in its reference mode
(``TARGET_INSERTION_WRITE``) on release 1.1's layout, as its first line records:

::

   make target-check TARGET_DIR=build/targets-release11 TARGET_DEF=build/eco1/final/bdm_top.def \
     TARGET_NETLIST=build/eco1/synth/bdm_top.v TARGET_SDC=constraints/bdm_func.sdc TARGET_THREADS=4 \
     TARGET_INSERTION_WRITE=scripts/insertion_release11.csv

That run took 8 minutes and passed every item with the derived bound. A session writes its corner's rows only
when all its own items pass, and keeps the other corner's rows only when they came from the same DEF and
constraints.

.. list-table:: Mean ``dsp_clk`` insertion of release 1.1's port flops (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - ``chan_``, 60
     - ``lc_``, 84
     - ``wifi_in_``, 193
     - ``wifi_out_``, 193
   * - SS (all 530: 257.83)
     - 259.01
     - 255.62
     - 258.69
     - 257.56
   * - FF (all 530: 158.04)
     - 159.45
     - 155.83
     - 158.54
     - 158.06

These are the target check's own means, midway between the early and late arrival. Sign-off's clock arrival
figures of the same layout (259.6 ps at SS and 156.8 ps at FF) are taken another way and are judged by sign-off's
goals, not here.

Wi-Fi latency. The data registers load only while valid is set, so a load-enable mux (an AO32 with its inverters)
stands before every stage register. The check therefore asks more than buffers alone: the register's input must
equal its source whenever the enable is set, whatever its own state holds, and depend on nothing else. The enable
of stage 1 is ``wifi_in_valid`` and that of stage 2 is the stage-1 valid register. The output port must follow the
stage-2 register through buffers and inverters only, and equal it in value. The valid itself must pass two
registers with no enable. Cell functions come from the Liberty files.

Results of R4
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - SS
     - FF
   * - SLVT share
     - 7.4% (8,361 of 112,886 cells), LVT 30.0%, RVT 62.6%
     -
   * - ``acs`` slack, 224 endpoints
     - +107.8 ps, ``g_lane[1].u_lane.u_viterbi.branch[34]`` to ``path_metric[1][6]``
     -
   * - ``nco`` slack, 32 endpoints
     - +147.1 ps, ``g_lane[1].u_lane.u_carrier.first[10]`` to ``u_nco.nco_phase[14]``
     -
   * - ``chan_``, 60 flops: insertion, skew (ps)
     - 309.0 to 319.7, 10.7
     - 173.7 to 185.5, 11.8
   * - ``lc_``, 84 flops
     - 314.3 to 318.1, 3.8
     - 172.6 to 181.1, 8.4
   * - ``wifi_in_`` (stage 1), 193 flops
     - 313.3 to 317.6, 4.3
     - 172.7 to 176.6, 3.9
   * - ``wifi_out_`` (stage 2), 193 flops
     - 306.4 to 314.1, 7.7
     - 170.2 to 178.5, 8.3
   * - ``ring_`` on ``ring_clk``, 1,240 flops
     - 185.7 to 193.7, 8.0
     - 107.7 to 113.2, 5.6
   * - Wi-Fi latency
     - 193 bits pass, 193 registers in each stage, on the DEF, the routed netlist and the synthesized netlist
     -

Every item passes. The chip top must balance ``dsp_clk`` to the mean arrival at these registers, 314.3 ps at SS
and 176.6 ps at FF (all port flops from 306.4 to 319.7 ps and from 170.2 to 185.5 ps), and ``ring_clk`` to 191.1 ps
and 110.8 ps. The loop slacks equal the sign-off timing of R4 to 0.1 ps.

With the default paths, ``make target-check`` reads the main build folder, which held the rebuild of run R6 (the
planned clock tree, 112,470 cells) when these checks were written. Every item passed there too: SLVT 7.9%, ``acs``
+137.4 ps, ``nco`` +169.9 ps, the largest interface skew 8.3 ps at SS and 7.5 ps at FF, and ``dsp_clk`` port flops at
a mean of 257.8 ps at SS and 158.0 ps at FF. The Wi-Fi check read the synthesized netlist there.

Drop against release 1.1
------------------------

The chip's own grid gets what the block leaves of its supply budget, so the 900 MHz grade may not raise the static
drop above release 1.1's on either rail, at the assumed bump array or at any of the three shifted positions of
``make ir-bumps``. Sign-off judges the 3% limit. ``scripts/compare_drop.py`` reads the ``drop/VDD`` and
``drop/VSS`` items of the ir check from each report named on its command line (``position=report.json``) and holds
each figure, as the report prints it to 0.0001%, to the reference table. It prints one ``PASS`` or ``FAIL`` line a
position and rail, closes with ``DROP CHECK PASSED`` or ``DROP CHECK FAILED``, and exits non-zero on any rise, a
missing report, item or reference row, or an item or line it cannot parse. With ``--def`` every report must have
judged that DEF with its present checksum, so a report of an older layout fails.

- ``make g900-ir-bumps`` runs the three shifted positions side by side and then compares all three.
- ``make g900-drop-check`` compares the assumed array, read from the whole sign-off run's report of the grade.

The reference, ``scripts/drop_release11.csv``, was written by the same script with ``--write`` from release 1.1's
reports (the whole sign-off run of the release and its three shifted positions, all on the DEF with sha256
90a7b1b1...). Its first line gives the command.

.. list-table:: Release 1.1's static drop (%)
   :header-rows: 1
   :widths: 25 25 25 25

   * - rail
     - assumed array
     - ``ew_west``, ``ew_east``
     - ``ns``
   * - VDD
     - 1.5846
     - 1.3656, 1.6271
     - 2.1976
   * - VSS
     - 2.7884
     - 1.8259, 1.8301
     - 2.7239

Run on release 1.1's own reports, the comparison passes all eight items with no change. It was run directly and
through the ``ir-bumps`` recipe with ``IR_BUMPS_REFERENCE`` set and ``MAKE=true``, so that the recipe read the
release's reports without running the positions again. The grade's reports do not exist yet, so neither target has judged
the grade.

900 MHz grade, first routed layout
----------------------------------

We ran the grade's target check with the release 1.1 reference on a copy of the grade's first routed DEF
(sha256 f92eb394...) and its synthesized netlist, at 2 threads, with ``make target-check``, the grade's
constraints and ``TARGET_INSERTION_REFERENCE`` as ``g900-target-check`` passes them (9 minutes 43 seconds). SLVT
8.4% (9,608 of 115,044 cells), ``acs`` +58.2 ps, ``nco`` +42.4 ps, both Wi-Fi latency runs and every skew item
passed, the largest skew 6.6 ps at SS against the bound of 41.5 ps. The insertion items failed at both corners, so
the run ended ``target checks failed: 2 of 5 runs``:

.. list-table:: Mean ``dsp_clk`` insertion of the grade's first layout against release 1.1 (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - interface
     - SS
     - difference
     - FF
     - difference
   * - ``chan_``
     - 275.2
     - +16.2
     - 175.1
     - +15.6
   * - ``lc_``
     - 272.7
     - +17.1
     - 172.4
     - +16.6
   * - ``wifi_in_``
     - 276.5
     - +17.8
     - 173.5
     - +15.0
   * - ``wifi_out_``
     - 274.4
     - +16.9
     - 171.9
     - +13.9
   * - all 530 flops
     - 275.0
     - +17.2
     - 172.9
     - +14.9

The grade's tree arrives about 15 ps to 18 ps later than release 1.1's at every port interface, over the 10 ps
that the chip's clock balance allows. The figures are those of one layout and will change with the grade's later
runs.

Failing runs on bad inputs
--------------------------

Each check was run once on an input made bad on purpose, in ``build/targets/bad``, none of them committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - bad input
     - result
   * - R4's DEF with every RVT cell renamed to its SLVT twin
     - ``FAIL  slvt_share  SLVT 70.0% (78977 of 112886 cells, at most 32%), LVT 30.0%, RVT 0.0%``
   * - R4's DEF with the D pin of ``u_wifi_pipe.stage2_data[77]`` moved to the net that feeds stage 1 of that bit
     - ``FAIL  wifi_latency  1 faults: bit 77: stage 2: D of u_wifi_pipe.stage2_data\[77\]$_DFFE_PP_ also depends
       on port:wifi_in_valid``
   * - the functional constraints with ``dsp_clk`` at 1,040 ps in place of 1,176 ps
     - ``FAIL  loop_slack_acs  -28.2 ps over 224 endpoints`` and ``FAIL  loop_slack_nco  +11.1 ps over 32
       endpoints``; the port clock items pass
   * - R4's SPEF with the resistance of one ``dsp_clk`` leaf net (``clknet_leaf_47_dsp_clk``, 23 pins, among
       them channelizer input registers of lane 0) multiplied by 30, through ``make target-check
       TARGET_SPEF=...``
     - ``FAIL  port_clock_chan_FF  60 flops on dsp_clk, insertion 173.7 to 228.0 ps, mean 192.1, skew 54.2 ps``;
       at SS the same interface passes at 46.7 ps; make ends with ``target checks failed: 1 of 5 runs``
   * - R4's SPEF with that leaf net's parasitics deleted
     - ``FAIL  parasitics_FF  ...; 1 drivers with loads unannotated, such as clkbuf_leaf_47_dsp_clk/Y``
   * - R4's SPEF with the DEF of a later layout
     - ``FAIL  parasitics_FF  1238 drivers unannotated and 19215 partly annotated``

The last two rows test the parasitics item, which came from a fault found while the checks were written. The main
build folder was rebuilt with a new clock tree during a timing session, which then read R4's SPEF with a DEF of
another layout. The timer gave only warnings, and every item passed. The sessions now fail unless every driver with
a load is annotated.

A first bad input for the port clocks, R4's DEF with that leaf buffer replaced by a hold delay cell, did not give a
figure. The cell has another footprint, so the wires no longer met its pin, the extracted net had no connection
section, and the timer stopped on ``STA-1670 ... syntax error``. Both timing sessions then ended without a closing
line and make failed two of five runs, as a check that can't run must.

The derived bound and the two comparisons were made to fail on release 1.1's layout and reports. The timing
session ran at SS alone, with the inputs in ``build/targets-release11/bad``, none of them committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - bad input
     - result
   * - the functional constraints with the Wi-Fi input budget at 1,100 ps in place of 640 ps
     - ``FAIL  port_clock_chan_SS  ... skew 7.3 ps (at most 3.9 = (1176 - 1100 - 35) / 1.05 / 10)``, and the same
       for ``wifi_in_`` (8.3 ps) and ``wifi_out_`` (3.9 ps, over the bound before rounding); ``lc_`` passes at
       3.6 ps and the ring at 50 ps
   * - release 1.1's insertion reference with the SS rows of ``chan_``, ``wifi_out_`` and the whole clock moved
       20 ps later, that of ``lc_`` 20 ps earlier and that of ``wifi_in_`` deleted
     - ``FAIL  insertion_chan_SS  dsp_clk mean 259.0 ps over 60 flops, reference 279.0 ps over 60, difference
       -20.0 ps (at most 10 either way)``, the same for ``lc_`` (+20.0), ``wifi_out_`` and ``all``, and ``FAIL
       insertion_wifi_in_SS  no SS row for dsp_clk wifi_in``; the session ends ``TARGET CHECK FAILED: 8``
   * - release 1.1's drop reference with ``ns`` VSS lowered from 2.7239% to 2.7000%
     - ``FAIL  drop_ns_VSS  2.7239 % against 2.7000 % in the reference, +0.0239 (no rise allowed)``, exit 1, and
       ``make ir-bumps`` with that reference fails on the comparison line
   * - ``make g900-drop-check`` before the grade's whole sign-off run
     - ``FAIL  drop_assumed  build/signoff/bdm_900/report.json: [Errno 2] No such file or directory`` and a
       ``FAIL`` for each rail's missing item
   * - the ``ns`` report with the VSS item's text changed to ``2.7239 mV drop``
     - ``FAIL  drop_ns  ...: unparsed item drop/VSS: 2.7239 mV drop`` and ``FAIL  drop_ns_VSS  no item drop/VSS``
   * - a reference line with a unit after the figure (``ew_east,VDD,1.6271 %``)
     - ``FAIL  drop_reference  ...: line 8 unparsed``, and both ``ew_east`` rails fail for want of a row
   * - the ``ns`` report held to release 1.0's DEF with ``--def``
     - ``FAIL  drop_ns_def  ... judged build/eco1/final/bdm_top.def 90a7b1b1d997..., not
       build/flow/final/bdm_top.def as it is now``

Not checked
-----------

- Release 1.1 and release 1.0 have no insertion reference, so their insertion delay has no bound of its own. The
  chip top's balance to their figures is left to integration. Only the 900 MHz grade is held to release 1.1's.
- The ring's insertion rows are written to the reference but not judged.
- The ``skew_bound`` item, which fails when a figure of the share cannot be read from the constraints, has not been
  seen to fail on a bad input. Only the bound's value was tested, with the Wi-Fi budget raised.
- The drop comparison has read only release 1.1's reports. The grade's drop is judged once its whole sign-off run
  and its shifted positions have run.
- Hold on the port paths and the deviation of each register from the mean are the sign-off command's and are not
  judged here. The TT corner was not run.
- The Wi-Fi check does not judge the hold behaviour of the stage registers while valid is low, only the load with
  the enable set.
