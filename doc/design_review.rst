Plan review
===========

The plan was reviewed twice before design work, by reading the requirements and the plan only. The first
review hunted ordinary-operation faults, faults at limits, errors and mode changes, and budget faults. The
second review worked further concrete cases through the plan. Every finding below held for the plan as it then
stood. Each row gives the fix now in the specification and the bench run or flow run that must show it. The bench
runs are described in the verification notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - The carrier loop delay was fixed in cycles, so a channel's results changed with its sample spacing, the
       other channels' traffic and the switch times, and no per-channel model could be bit-exact.
     - Every feedback delay is counted in samples of the context. A correction from sample k first rotates
       sample k + 12, the hardware path stays within 12 cycles, and loop registers advance only with the
       context's own samples. Pending corrections are saved with the context.
     - Bench run ``mixing`` (one channel alone at 8 Msps, alone at one sample per cycle, mixed, under stalls),
       and the carrier-loop assertion in the RTL.
   * - DR-2
     - serious
     - Warm-up re-derotated history with a later NCO value, and survivors were not saved, so every switch
       changed bits.
     - Only delay lines that are exact functions of the buffered raw samples and their stored gain codes are
       refilled by warm-up. Interpolator state that depends on the loops, the DPSK reference, the Viterbi
       metrics and survivors go in the record.
     - Bench run ``mixing`` in every mode.
   * - DR-3
     - serious
     - Switching whenever the running context ran dry spent most of the lane's time switching at 8 Msps.
     - A dry context is left only for one holding 32 samples, or after a bounded wait (second review case 2).
       Pending rate switches and LE replays go first.
     - Bench run ``four_ctx``: chan_ready never falls.
   * - DR-4
     - serious
     - An LE context needs about 578 bits of state, over a 512-bit record.
     - Ten words a context for three lanes, with bit tables per mode in the algorithm notes.
     - Record bit tables, and bench run ``mixing`` in LE modes.
   * - DR-5
     - serious
     - The buffer let all 256 slots fill, so warm-up and replay read overwritten samples.
     - 32 samples are protected before the oldest needed sample, chan_ready falls at 224 less the ready
       slack, and a replay covers at most 224 samples.
     - Bench run ``backpressure``.
   * - DR-6
     - serious
     - Interleaved tags never formed pairs, and the SRAM has no write mask.
     - Half-pair register per context, whole-pair writes, bypass for the newest unpaired sample.
     - Bench run ``interleave`` and the replay-buffer unit test.
   * - DR-7
     - serious
     - EDR at one sample per cycle cannot catch up after a rate switch, so the lane rate figure fell.
     - The figure is measured on GFSK and LE streams, the intake pause is specified, and EDR runs at 8 Msps in
       another window of the workload.
     - Bench run ``workload``.
   * - DR-8
     - minor
     - The rate-switch figures failed with lc_ready low or with other contexts served in between.
     - A pending rate switch is served next. The figures come from runs with lc_ready high.
     - Bench run ``dual_switch``.
   * - DR-9
     - serious
     - LE detection as late as preamble period 3 left the first access-address bit without offset and timing.
     - After the search the lane replays the context through the GFSK detector with the seeded offset and
       timing.
     - Bench run ``le`` at plus and minus 150 kHz, detection in periods 1 and 3.
   * - DR-10
     - serious
     - A ring reset and coefficient writes changed fields under running contexts.
     - A ring reset clears enables only. Field and coefficient writes are refused until the contexts concerned
       have stopped.
     - Bench runs ``ring`` and ``resets``, and the crossings check.
   * - DR-11
     - serious
     - A reset falling between edges left chan_ready high for one more edge.
     - Superseded by second review case 4: assertion is synchronized too, and the port registers close one edge
       before the logic behind them is reset.
     - Bench run ``resets``.
   * - DR-12
     - serious
     - A demodulator reset cut Wi-Fi beats, and a ring reset cut frames passing through.
     - The Wi-Fi pipe and the ring's pass-through stage have no reset.
     - Bench run ``resets``.
   * - DR-13
     - serious
     - The first switch into a context read a record never written.
     - A valid flag per context in flip-flops selects the mode's initial state.
     - Four-state simulation, and bench run ``ring`` (re-enable in mid-packet equals a fresh start).
   * - DR-14
     - minor
     - The lane count was aimed at synthesized cells, not placed cells.
     - The lane count is set from the first synthesis with a measured allowance for scan, tree and repair.
     - First synthesis and placement record in the runs.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R2-1
     - serious
     - An open sync window was overwritten during a long stall, because the ready rule counted only unread
       samples.
     - Occupancy counts from the older of the oldest unread sample and the open sync or access-address start.
     - Bench run ``backpressure`` (a stall inside an open sync window) and the replay-buffer unit test.
   * - R2-2
     - serious
     - The 32-sample rule stranded the end of a stream and delayed a rate switch by up to 3,294 cycles.
     - A context with fewer than 32 samples is served after a bounded wait, and a rate switch counts as pending
       once its last sync sample is buffered.
     - Bench runs ``eop`` and ``edr``, where the rate-switch figure starts at the buffering of the last sync
       sample.
   * - R2-3
     - serious
     - Nothing returned a context from EDR or LE reception to its search for the next packet.
     - End of packet by the context's own power below its threshold for two 32-sample blocks, or by the
       maximum length. The context returns to its initial search and the last beat carries EOP.
     - Bench run ``eop``.
   * - R2-4
     - serious
     - Asynchronous gates forced chan_ready and lc_valid low at any time within the neighbours' clock cycle.
     - Reset assertion is synchronized. The port registers are cleared one edge before the logic behind them,
       and no reset gate reaches a port.
     - Bench run ``resets``.
   * - R2-5
     - serious
     - A context enabled again before it had stopped loaded its old record.
     - The ring refuses a set of enable until the lane has acknowledged the clear with its stopped bit, and a
       context whose enable is low never writes its record back.
     - Bench run ``ring``.
   * - R2-6
     - minor
     - The plan both blocked and forwarded ring frames during a ring reset.
     - The pass-through stage forwards every frame during reset. Only the node's own access and acknowledge are
       blocked.
     - Bench run ``resets``.

Speed grade review
------------------

The plan of the 900 MHz grade was reviewed in the same way before its layout work. Every finding below held for
the grade's plan as it then stood, and the last column names the check or run of the grade that covers it
(``runs/grade900.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - SG-1
     - serious
     - The chip balances its tree to release 1.1's mean ``dsp_clk`` insertion at the port registers (259.6 ps at
       SS, 156.8 ps at FF). A new tree from the same RTL moved that mean by 56 ps at SS and 19 ps at FF between
       runs R4 and R6. A 19 ps move at FF against the worst port hold slack of +15.8 ps breaks hold at the top,
       and the arrivals in the hand-off SDCs move with it.
     - The grade keeps the tree's structure, the pins and the outline, and holds the mean within 10 ps of
       release 1.1's at SS and FF (BUFx16f was added to the tree's cells to get there). If it misses, the integration notes withdraw the drop-in claim for
       clock balance and give the grade's figures.
     - Sign-off goals on ``clock_arrival_dsp_clk_func_SS_ns`` and ``clock_arrival_dsp_clk_func_FF_ns`` in
       ``signoff/bdm_900.toml``, and the grade's target check with the insertion of each interface beside
       release 1.1's.
   * - SG-2
     - serious
     - Release 1.1 leaves the chip 0.21% of the supply on VSS at the assumed bumps. At 900 MHz the same grid
       drops about 2.93% on VSS, which still meets 3% but leaves the chip 0.07%.
     - The specification's 3% stays the limit. The grade's drop at the assumed array and at each shifted position
       must be no higher than release 1.1's on either rail. The grid below M8 is designed again from the drop
       map, and the M8 and M9 supply pins stay.
     - The grade's sign-off drop check, and the drop at the shifted bumps (``ew_west``, ``ew_east``, ``ns``),
       each beside release 1.1's figures.
   * - SG-3
     - serious
     - An outline derived again from the grade's synthesis at 54%: 0.7% more cell area rounds up to one more
       block of rows, a die of 241.92 x 151.20 um (36,578 um2), which fails the area goal and moves every pin.
     - The grade's flow takes release 1.1's die and core as given. The grade's limits fix the die's width and
       height as well as its area.
     - The outline given in ``flow/outline_900.mk``, sign-off goals on ``die_width_um``, ``die_height_um`` and
       ``die_area_um2``, and the frozen check of pins and outline against release 1.1's DEF.
   * - SG-4
     - minor
     - The constraints bound the ``dsp_rst_n`` wire and both directions of the ring crossing at 1,176 ps, as one
       ``dsp_clk`` period. At 1,111 ps a 1,150 ps wire would pass while its written reason is false.
     - Every bound derived from the period is 1,111 ps in the grade's constraints of both modes and in the
       integration notes.
     - The grade's SDCs with 1,111 ps bounds, under sign-off's sdc and exceptions checks, and the hand-off SDC
       read-back.
   * - SG-5
     - minor
     - The grade's port shares left out the 5% late derate (546 and 436 ps instead of 520 and 415 ps), the
       50 ps port skew bound was a tenth of the 850 MHz share, and the 65 ps fall was stated for every slack
       where it holds only for functional ``dsp_clk`` setup.
     - The shares are restated with the derate and the statement narrowed (Speed grade at 900 MHz, section Port
       shares). The skew bound is derived again from the period, 41.5 ps.
     - The target check of the grade, with its skew bound derived from the period of the constraints it reads.

Three-lane review
-----------------

The plan of the three-lane derivative (``bdm3``) was reviewed in the same way before its layout work, with release
1.1's documents, RTL, constraints, flow scripts and records beside the plan. The sharing of the context SRAM port,
the output arbiter, the ring's addressing of twelve contexts and the drop counters were worked through and held.
Every finding below held for the derivative's plan as it then stood, and the last column names the check or run
of the derivative that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - TL-1
     - serious
     - The top has 17 fixed scan ports, and release 1.1's constraints time ``scan_in[16]`` as the ring chain. The
       stitch finds no ``scan_in[17]`` for the 18th ``dsp_clk`` chain and stops, and the SDC would time a
       ``dsp_clk`` chain on ``ring_clk``. Keeping 17 ports gives chains of about 1,930 flops.
     - The derivative's RTL patch sizes the scan ports from the chain count (24 on ``dsp_clk``, two on
       ``ring_clk``). ``bdm3`` has constraint files and an interface table of its own, and release 1.1's files
       stay unchanged.
     - ``make bdm3-scan-sim`` through all 26 chains, and the shift-mode sdc check of
       ``signoff run signoff/bdm3.toml``.
   * - TL-2
     - serious
     - ``bdm_top`` defaults to two lanes, and sign-off elaborates the top with its defaults, so sign-off of
       ``bdm3`` would run two lanes. Lane 2 of the three-lane bench is left unconnected, and equivalence of the
       three-lane netlist fails on ``chan_valid[2]`` and the other new ports.
     - A patch on the RTL copy sets the default of ``NUM_LANES`` to 3 (with the scan ports of TL-1), and
       ``bdm3`` has its own design file listing the copy. The change is an RTL change, proved by the equivalence
       check.
     - ``signoff run signoff/bdm3.toml``: function, coverage, mutants and equivalence on the three-lane copy.
   * - TL-3
     - serious
     - The grid was planned against 3% per rail. The six replay SRAMs load the west strip about 23% more per um
       of height than in release 1.1, which already drew 2.79% on VSS there. At a shifted bump position the west
       VSS column can stand 44 um or more from the edge, so a grid strengthened only to 2.95% would pass and
       leave the chip 0.35 mV.
     - The limit stays the specification's 3%. The derivative's drop at the assumed array and at each shifted
       position must be no higher than release 1.1's on either rail (1.58% and 2.79% at the array, 2.20% and
       2.72% at the worst shifted position). The grid is designed from the drop map to that, and the integration
       notes state the chip's remainder.
     - The sign-off drop check of ``bdm3``, and ``make bdm3-ir-bumps`` at every shifted position, beside release
       1.1's figures.
   * - TL-4
     - minor
     - With twelve contexts the ``ring_clk`` registers grow to about 1,715, so one ring chain is 32% longer than
       the ``dsp_clk`` chains and sets the shift length. The ``dsp_clk`` sinks are about 31,000, not 33,000, which
       gives 24 chains, not 25.
     - Two chains on ``ring_clk`` and 24 on ``dsp_clk``, with the sink count corrected. The first synthesis gives
       1,715 and 30,903 scan flops, chains of 858 and 1,288 at most.
     - The chain lengths of the scan shift simulation.
   * - TL-5
     - minor
     - Sign-off lets the synthesized count reach 1.5 times ``cells``, so a ceiling of twice the estimate lets the
       count reach three times the estimate before the check fails.
     - None to the ceiling. It stays at twice the synthesized estimate (306,000), the allowance for synthesis
       settings alone. The planned size becomes the derivative's first synthesis count, and the target check
       compares the placed count with it.
     - The count by unit in the derivative's synthesis record (``runs/bdm3_synthesis.rst``).
   * - TL-6
     - minor
     - The seven SRAMs were given as about 24 mW by the specification's figures. The specification gives
       7.1 mW, and 24 mW is the analysis figure, which adds the SRAM views' own 16.8 mW.
     - Relabelled as the analysis figure (about 50 mW in all), pessimistic by 16.8 mW.
     - The sign-off power figure of ``bdm3``.
   * - TL-7
     - minor
     - The outline estimate (289 x 181 um, 52,000 um2) did not follow the outline script's rounding. 22,300 and
       4,575 um2 give a core of 283.392 x 177.120 um and a die of 290.304 x 181.440 um (52,673 um2).
     - Estimate corrected. The outline itself comes from the derivative's synthesis through the script.
     - The outline record of the first synthesis (``runs/bdm3_synthesis.rst``), which gave exactly that die.
