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
