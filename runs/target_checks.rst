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
     - skew at most 50 ps within an interface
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
off that mean loses d ps of its setup budget, or needs d ps more input delay for hold. We allow 50 ps within one
interface, a tenth of the tightest share left inside the block (Wi-Fi input: 1,176 - 640 - 35 = 501 ps). Hold does
not scale with the period, so the ring keeps the same bound.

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

Not checked
-----------

- The insertion delay has no bound of its own. The chip top's balance to the figures above is left to
  integration.
- Hold on the port paths and the deviation of each register from the mean are the sign-off command's and are not
  judged here. The TT corner was not run.
- The Wi-Fi check does not judge the hold behaviour of the stage registers while valid is low, only the load with
  the enable set.
