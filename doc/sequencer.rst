Packet sequencer
================

``bdm_lane_seq`` is the packet state machine of a lane. It watches the running context's samples and the lane
units' results, decides where a packet starts and ends, when the EDR rate switch and the LE replay happen, and
forms the output beats with their status bits. It follows the class ``Channel`` of the reference model, with the
same states, index rules and record fields, and it holds the model's two small units of its own: the packet-end
power monitor and the BR/EDR offset tracker. The arithmetic of both is in the algorithm notes.

The sequencer never stalls a unit. It steers samples by routing enables (``disc_enable``, ``vit_enable``,
``le_enable``, ``carrier_active``), clears units through pulses that the lane ORs into their ``state_init``, and
controls the read side through seeks and a read window on the lane controller.

States
------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - code
     - state
     - work
   * - 0
     - ``search``
     - BR and EDR sync-word search. Strobes feed the offset tracker and the Viterbi detector, and decisions after
       the first 14 feed the sync-word correlator.
   * - 1
     - ``gfsk``
     - GFSK beats, one per decision, in every mode.
   * - 2
     - ``hold``
     - EDR after the 58th header symbol. Decisions are dropped until the last sample of the sync window.
   * - 3
     - ``dpsk``
     - EDR payload. Samples go to the carrier unit only, and each slicer symbol after the ten sync steps is a beat.
   * - 4
     - ``le_search``
     - LE preamble search. Products go to the search unit, the Viterbi detector gets nothing.
   * - 5
     - ``le_access``
     - LE access-address check after the replay.

Transitions
-----------

Index arithmetic is 16 bits and wraps. k is the sample index of the event, S the samples per symbol.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - from
     - event
     - action
   * - ``search``
     - match at the decision of strobe k
     - ``gfsk`` with SOP pending, timing held from k + 1, anchor = k + 352
   * - ``le_search``
     - search done at k with phase tau and offset f
     - ``le_access``, f_nco = f, discriminator cleared and loaded with tau, detector and correlator cleared, seek
       to k - ((k - tau) mod S)
   * - ``le_access``
     - match at the decision of strobe k
     - ``gfsk`` with SOP pending, timing held from k + 1
   * - ``le_access``
     - 40 (LE 1M) or 48 (LE 2M) decisions without a match
     - back to ``le_search``
   * - ``gfsk`` (EDR)
     - 58th symbol delivered, not basic rate
     - ``hold``, window_last = anchor + 132
   * - ``hold``
     - window_last processed
     - correlator start at anchor + 44, seek to anchor + 36 (correlation pass, f_nco forced to 0)
   * - ``hold``
     - correlation peak at or above DPSK_THR
     - ``dpsk``, carrier seeded with the correlator's phase and frequency, seek to the first sync symbol
   * - ``hold``
     - peak below DPSK_THR
     - ``gfsk`` with BASIC_RATE pending, detector cleared, two decisions dropped, seek to anchor - 8
   * - ``gfsk``, ``hold``, ``dpsk``
     - second low power block in a row, at block end k
     - packet end with SYNC_LOSS, then back to the search
   * - any packet state
     - MAXLEN-th symbol delivered
     - EOP and LENGTH_END on that beat, then back to the search

The return to the search clears the detector, the correlator and the offset tracker, sets f_nco to 0, and
either releases the timing hold from k + 1 (BR, EDR) or clears the LE search.

Ordering
--------

Every sample event is taken in the model's order although the units answer at different latencies:

* Decisions are delayed by the sync-word correlator's latency, so each one is taken with its own match result.
* The rate switch, the packet end by power and the correlation result wait until no sample is in flight
  (``units_idle``, the sequencer's own decision delay empty, no unit output in the same cycle).
* After a seek, every unit output is ignored until the first warm-up sample of the seek target is read, because
  the lane controller drains the pipeline before it reads that sample.

Read window
-----------

The sequencer keeps at most one window open on the lane controller. The window start protects the samples a seek
may return to, and its end stops reading.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - condition
     - start
     - end
   * - EDR, ``gfsk`` or ``hold``, not basic rate
     - anchor - 8
     - anchor + 133
   * - packet state after a low power block
     - next stop
     - next stop
   * - ``le_search``
     - newest index - 16
     - newest index + 0x7FF0
   * - otherwise
     - closed
     -

Next stop is the sample after the next block end, ``((j + 1) | 31) + 1`` for the newest first read j. When both
EDR rows apply, the earlier end is used. Because of the power row, reading stops behind every block end that can
end the packet, so the Viterbi flush and the return to the search see no later sample. The LE row keeps the peak
and its warm-up protected until the search reports done, and its end is never reached. The window is left as it
is from a seek until the first warm-up sample of the target, and during the correlation pass. ``seq_atomic`` is
high from the last sample of the sync window until the correlation result.

Beats
-----

A beat carries one GFSK decision, one slicer symbol, or only status. The status is the pending flags (SOP or
BASIC_RATE, cleared by the beat), the event's own bits, LE in the LE modes, and EOP with LENGTH_END when the beat
carries the MAXLEN-th symbol of the packet (MAXLEN 0 sets no limit). DPSK beats carry DPSK, and the first one after
the ten sync steps also RATE_SWITCH.

At a packet end by power in ``gfsk`` the detector is flushed. Of its 14 decisions the first ``14 - min(d, 14) +
drop`` are not delivered (d = strobes since the detector's last clear), the rest are beats, and the last one carries
EOP and SYNC_LOSS. With nothing left, or in ``hold`` and ``dpsk``, the packet ends with a status-only beat
(count 0). The beat FIFO keeps room for beats in flight, and an assertion checks that it is ready for every beat.

Context record
--------------

``state_in`` and ``state_out`` hold record bits 106 to 0 in every mode. ``track_in`` and ``track_out`` hold the
offset tracker, record bits 238 to 223 in BR and EDR.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - field
     - bits
     - meaning
   * - state
     - 2:0
     - packet state code
   * - f_nco
     - 18:3
     - NCO frequency, signed
   * - anchor
     - 34:19
     - header end strobe (BR, EDR), or decisions since the replay (``le_access``)
   * - window_last
     - 50:35
     - last sample of the sync window
   * - decisions
     - 54:51
     - strobes since the detector's clear, saturating at 15
   * - drop
     - 56:55
     - decisions still to drop
   * - delivered
     - 72:57
     - symbols delivered in the packet
   * - dpsk_count
     - 76:73
     - slicer symbols since the rate switch, saturating at 11
   * - basic
     - 77
     - the EDR packet went on as basic rate
   * - flags
     - 85:78
     - status bits waiting for the next beat
   * - block_sum
     - 104:86
     - power sum of the open block
   * - low_blocks
     - 106:105
     - low blocks in a row, saturating at 2
   * - centre
     - track 15:0
     - offset tracker, signed phase per symbol

Nothing else needs saving, because the lane switches only while ``idle`` is high and ``seq_atomic`` is low: then
no decision, flush, clear, seek wait or pending packet end is open. After a load, the sequencer sends no window
until the first sample it reads gives the next stop, because the lane controller still holds the window sent
before the switch. A switch therefore acts the same way in every state. In ``le_search`` the window moves again
with the first product. In a packet state with a low block the hold at the next stop stays in place. In ``hold``
the sync window stays open, and the context is served first once its samples reach the window end.

Unit test
---------

``make -C tests/unit/seq lane_seq`` builds the testbench with Verilator and runs it twice: once with a sample
read every cycle, once with 30% random gaps and context switches. ``tests/unit/seq/gen_seq_vectors.py``
(``make -C tests/unit/seq vectors``) runs the channel model on nine generated packets at 20 dB and writes, for
every read of the model, what each unit gave for that sample, and the beats and requests that followed. The
testbench replays those outputs at fixed latencies, answers the sequencer's correlator steps and flushes, emulates
the read side (frontier, window end, drain before a seek, phantom reads after an LE detection, record save and
load with warm-up) and compares every beat, seek, timing hold, clear, strobe phase, correlator start, carrier seed,
flush, correlator step, routing enable and each f_nco update.

.. list-table:: ``make -C tests/unit/seq lane_seq``
   :header-rows: 1
   :widths: 10 20 14 14 14 14 14

   * - case
     - mode
     - MAXLEN
     - beats
     - failed, no gaps
     - failed, gaps and switches
     - phantom reads
   * - 0
     - BR
     - 0
     - 129
     - 0
     - 0
     - 0
   * - 1
     - EDR 2M
     - 0
     - 130
     - 0
     - 0
     - 0
   * - 2
     - EDR 3M
     - 0
     - 130
     - 0
     - 0
     - 0
   * - 3
     - LE 1M
     - 0
     - 68
     - 0
     - 0
     - 23 and 18
   * - 4
     - LE 2M
     - 0
     - 73
     - 0
     - 0
     - 46 and 30
   * - 5
     - EDR 2M, basic rate
     - 0
     - 128
     - 0
     - 0
     - 0
   * - 6
     - BR
     - 70
     - 70
     - 30
     - 30
     - 0
   * - 7
     - EDR 3M
     - 120
     - 120
     - 12
     - 9
     - 0
   * - 8
     - LE 1M
     - 30
     - 30
     - 24
     - 1
     - 23 and 16

The totals are 45,461 checks passed and 66 failed without gaps, and 45,467 passed and 40 failed with 432 context
switches. Every beat matches in all nine cases. The failures are all in cases 6 to 8 and come from the packet end
at MAXLEN (see below). The run was also made once with one status byte of the expected beats altered, and case 0
reported the mismatch. The altered file was not kept.

Known limits
------------

* A packet end at MAXLEN is decided at a decision or slicer symbol, about 30 samples after the lane read the
  sample. The samples read in between have already passed the discriminator, the LE search and the routing
  enables in the packet's state, while the model gives them to the search. The return to the search is therefore
  not exact, as cases 6 to 8 show. The slicer gives no sample index, so the timing hold is released from the newest
  filtered sample and not from the model's k + 1.
* The timing hold at a sync-word or access-address match is requested about 10 samples after the strobe. A block
  end in between can still move ``tau_next``, which the model forbids.
* The offset tracker updates f_nco one cycle after the discriminator's output, while the discriminator removes
  the offset two stages before that output. At one sample per cycle a new f_nco reaches the fourth sample after the
  strobe, not the next one as in the model.
* In LE 2M a decision can reach the correlator before the match of the previous decision has come back. The extra
  step only changes the correlator's register, which is cleared before it is used again, but that register is part
  of the saved record in ``gfsk``.
* A packet end by power is held exactly only when the block before was low while the context was already in a
  packet state.
* The LE window keeps 16 samples more than the replay needs, and ``chan_ready`` falls that much earlier during an
  LE search.
* Unit latencies are assumed: the LE search done comes 3 cycles after the discriminator's output of its sample,
  the correlator answers 4 cycles after a step, and the filter and discriminator products reach the sequencer less
  than 16 samples after the read.
