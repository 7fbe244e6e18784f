Packet sequencer
================

``bdm_lane_seq`` is the packet state machine of a lane. It watches the running context's samples and the lane
units' results, decides where a packet starts and ends, when the EDR rate switch and the LE replay happen, and
forms the output beats with their status bits. It follows the class ``Channel`` of the reference model, with the
same states, index rules and record fields, and it holds the model's two small units of its own: the packet-end
power monitor and the BR/EDR offset tracker. The arithmetic of both is in the algorithm notes.

The sequencer never stalls a unit. It steers samples by routing enables (``vit_enable``, ``le_enable``,
``carrier_active``), clears units through pulses that the lane ORs into their ``state_init``, and
controls the read side through seeks and a read window on the lane controller. The discriminator takes every sample
in every state, so that its delay line and timing sums follow the reads alone.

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
     - ``gfsk`` with SOP pending, timing held from k + 16, anchor = k + 352
   * - ``le_search``
     - search done at k with phase tau and offset f
     - ``le_access``, f_nco = f, discriminator cleared and loaded with tau, detector and correlator cleared, seek
       to k - ((k - tau) mod S)
   * - ``le_access``
     - match at the decision of strobe k
     - ``gfsk`` with SOP pending, timing held from k + 16
   * - ``le_access``
     - 40 (LE 1M) or 48 (LE 2M) decisions without a match, the last at strobe k
     - late end at k
   * - ``gfsk`` (BR, EDR)
     - 44th symbol delivered, not basic rate, at the decision of strobe k
     - header_end = k, the strobe that observes the last header bit
   * - ``gfsk`` (EDR)
     - 58th symbol delivered, not basic rate
     - ``hold``, window_last = anchor + 132
   * - ``hold``
     - window_last processed
     - correlator start at anchor + 44, seek to anchor + 44 (correlation pass, f_nco forced to 0)
   * - ``hold``
     - 256 x correlation peak above DPSK_THR x window energy
     - ``dpsk``, carrier seeded with the correlator's frequency, seek to the first sync symbol
   * - ``hold``
     - otherwise
     - ``gfsk`` with BASIC_RATE pending, detector cleared, two decisions dropped, discriminator loaded with the
       strobe phase of header_end and a free strobe gap, seek to header_end - 8
   * - ``gfsk``, ``hold``, ``dpsk``
     - second low power block in a row, at block end k
     - packet end with SYNC_LOSS, then back to the search
   * - any packet state
     - MAXLEN-th symbol delivered by a flushed decision at block end k
     - EOP and LENGTH_END on that beat, then back to the search
   * - any packet state
     - MAXLEN-th symbol delivered by a decision or slicer symbol of sample k
     - EOP and LENGTH_END on that beat, late end at k
   * - late end at k
     - sample resume - 1 processed, resume = ((k + 47) | 31) + 1
     - back to the search

The return to the search after sample k clears the detector, the correlator and the offset tracker, sets f_nco to
0, and either releases the timing hold from k + 1 and clears the discriminator's mean phase (BR, EDR) or clears the
LE search. During a late end the
context keeps its state and routing, and the sequencer drops every decision and slicer symbol and ignores the power
monitor's packet end.

The offset tracker's new frequency, computed at strobe k, is held in ``f_next`` with ``f_from`` = k + 4 and
``f_pending`` set. The discriminator uses ``f_next`` for every sample at or after ``f_from`` and the old
``f_nco`` before it. The sequencer makes ``f_next`` its ``f_nco`` when a sample at or after ``f_from`` leaves
the discriminator. The tracker takes the mean phase and the hold that the discriminator gives with each strobe, and
decides against the mean phase while the timing is free (algorithm notes, BR and EDR access code).

Ordering
--------

Every sample event is taken in the model's order although the units answer at different latencies:

* Decisions are delayed by the sync-word correlator's latency, so each one is taken with its own match result.
* The rate switch, the packet end by power, the return after a late end and the correlation result wait until no
  sample is in flight (``units_idle``, the sequencer's own decision delay empty, no unit output in the same cycle).
* A second low power block read in ``search``, ``le_access`` or a packet state opens a packet end by power at its
  block end, unless the stop at that block end was waived in a search. Once no sample is in flight, it is taken if the decisions and slicer symbols of the samples up to that
  block end left a packet open without a late end, and dropped otherwise.
* After a seek, every unit output is ignored until the first warm-up sample of the seek target is read, because
  the lane controller drains the pipeline before it reads that sample.

Read window
-----------

The sequencer keeps at most one window open on the lane controller. The window start protects the samples a seek
may return to, and its end stops reading.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - condition
     - start
     - end
   * - late end
     - resume
     - resume
   * - EDR, ``gfsk`` or ``hold``, not basic rate
     - anchor - 16
     - anchor + 133
   * - ``search``, ``le_access`` or a packet state after a low power block
     - next stop
     - next stop
   * - ``search`` or ``le_access`` after a low power block, stop waived
     - next stop + 32
     - next stop + 32
   * - ``le_search``
     - newest index - 16, not before the previous start or the next sample to read
     - newest index + 0x7FF0
   * - otherwise
     - closed
     -

The basic-rate seek returns to header_end - 8. The strobes can still move after the match, by a change of the
strobe phase taken at the match strobe and by one from a block end before the hold, each by -4 to +3 samples, so
header_end lies at most 8 samples before the anchor, and the window starts 16 samples before it. The window itself
counts from the anchor, which is known at the match, so the lane controller sees a context's sync window end from
the match on, also while the context is switched out.

Next stop is the sample after the next block end, ``((j + 1) | 31) + 1`` for the newest first read j. The late end
row applies alone. When both EDR rows apply, the earlier end is used. Because of the power row, reading stops behind every block end that can
end a packet, also one that a decision still in flight may start, so the Viterbi flush and the return to the search
see no later sample. The sequencer asserts this at every such block end (``a_power_stop``). A power row starts where
it ends, so the lane controller takes it as a stop only.

In a search, a block end k can only end a packet if a decision of a strobe up to k still completes a match. After
each decision the correlator sweeps a copy of its register and reports whether any register from the copy's
through 24 more decisions can reach SYNC_THR, counting the bits still to come as matches. The sequencer waives the
stop at k when that result says no match, every decision up to the copy's newest (index r) has been taken in a
search state, and k - r is less than 25 half symbols. The waived power row moves to the next block end. No match
can then be missed:

* A register at a decision up to r was taken before the waiver, and the state is still a search, so none of them
  matched.
* Strobes lie at least half a symbol apart, so at most 24 strobes fall in r + 1 to k, and the sweep covers every
  register they leave.
* In the model a power end outside a packet state does nothing, so dropping it at a waived block end gives the
  same beats.

The test is registered with the stop it was made for, and a clear, a load, an LE detection or a return to the
search discards it. The moved row itself marks the block end as waived, so a record load keeps the mark through
the window copy. The sequencer asserts that no match comes at or before a waived block end (``a_reach_miss``).

The sweep is not part of ``idle``, so its result can come after the lane controller has decided to leave the
context. Such a waiver still moves the row of the context left until the controller names the next context, and
the controller drops it after that (lane notes, section Switch sequence).

 The LE row keeps the peak
and its warm-up protected until the search reports done, and its end is never reached. Its start never lies
before the start of the window it replaces, nor before the next sample to read when the window opens, because the
samples behind the lane's protected base may already be overwritten. The lane controller asserts this for every
window (``a_window_forward``). Without the rule a search that began after some samples had been read moved the base
back by about 36 samples, and the top bench's replay buffer protection assertion fired. The window is left as it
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

``state_in`` and ``state_out`` hold record bits 156 to 0 in every mode. ``track_in`` and ``track_out`` hold the
offset tracker, record bits 288 to 273 in BR and EDR.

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
     - match strobe + 352 (BR, EDR), or decisions since the replay (``le_access``)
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
   * - f_next
     - 101:86
     - tracker frequency for samples from f_from on, signed
   * - f_from
     - 117:102
     - first sample that uses f_next
   * - f_pending
     - 118
     - f_next is waiting
   * - ending
     - 119
     - late end in progress
   * - resume
     - 135:120
     - first sample of the search after the late end
   * - header_end
     - 151:136
     - strobe of the last header bit (BR, EDR), from the 44th symbol on
   * - block_sum
     - 170:152
     - power sum of the open block
   * - low_blocks
     - 172:171
     - low blocks in a row, saturating at 2
   * - centre
     - track 15:0
     - offset tracker, signed phase per symbol

At a load the sequencer also copies the controller's window of the context (``ctl_window_open``,
``ctl_window_start``, ``ctl_window_end``), which is the window it sent before the switch. The copy tells the
sequencer whether the window it wants is already in place.

Nothing else needs saving, because the lane switches only while ``idle`` is high and ``seq_atomic`` is low: then
no decision, flush, clear, seek wait or pending packet end is open. After a load, the sequencer sends no window
until the first sample it reads gives the next stop, because the lane controller still holds the window sent
before the switch. A switch therefore acts the same way in every state. In ``le_search`` the window moves again
with the first product. In ``search``, ``le_access`` and the packet states with a low block, the stop at the next block end,
or the row moved past a waived one, stays in place. In ``hold``
the sync window stays open, and the context is served first once its samples reach the window end.

Unit test
---------

``make -C tests/unit/seq lane_seq`` builds the testbench with Verilator and runs it twice: once with a sample
read every cycle, once with 30% random gaps and context switches. ``tests/unit/seq/gen_seq_vectors.py``
(``make -C tests/unit/seq vectors``) runs the channel model on nine generated packets at 20 dB and on two noiseless packets on the model check's
settings whose packet end falls at a block end that reading reaches before the deciding decisions (BR at 400 LSB
with EOP_THR 100, LE 1M at 900 LSB with EOP_THR 8 and MAXLEN 55), and writes, for
every read of the model, what each unit gave for that sample, and the beats and requests that followed. The
testbench replays those outputs at fixed latencies, answers the sequencer's correlator steps and flushes, emulates
the read side (frontier, window end, drain before a seek, phantom reads after an LE detection, record save and
load with warm-up) and compares every beat, seek, timing hold, clear, strobe phase, correlator start, carrier seed,
flush, correlator step, routing enable, each new f_nco with the sample it applies from, and the LE search and
slicer indices that the late rules use.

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
     - 128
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
     - 23 and 15
   * - 4
     - LE 2M
     - 0
     - 73
     - 0
     - 0
     - 46 and 28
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
     - 0
     - 0
     - 0
   * - 7
     - EDR 3M
     - 120
     - 120
     - 0
     - 0
     - 0
   * - 8
     - LE 1M
     - 30
     - 30
     - 0
     - 0
     - 23 and 17
   * - 9
     - BR
     - 0
     - 14
     - 0
     - 0
     - 0
   * - 10
     - LE 1M
     - 55
     - 55
     - 0
     - 0
     - 23 and 10

The run without gaps passed 53,509 checks and the run with gaps passed 53,489 with 503 context switches, none
failed. On the sequencer that took the packet end from the filter output, cases 9 and 10 failed 186 and 67 checks
and fired ``a_sync_order``. The test was seen to fail with each late rule moved by a few samples in the RTL: a tracker frequency
from k + 5 (the f_nco checks), a timing hold from k + 17 (the hold requests) and a late end from ``k + 39``
(the hold release and f_nco checks of case 6). Those runs were not kept.

The testbench does not replay the correlator's look-ahead and holds it invalid, so every stop in a search stays in
place. The whole-lane test runs the real look-ahead.

Before the sequencer took its copy of the window from the controller at a load, two of twenty random switch
patterns (seeds 7 and 18) ended the EDR basic-rate packet of case 5 early: a switch just before a block end left the
copy closed, so the packet end by power at that block end was taken as if reading had not stopped behind it. With
the copy taken at the load, 41 more seeds (30 to 70) pass.

Known limits
------------

* The slicer gives no sample index. The lane takes the index of a slicer symbol as the filtered sample index a
  fixed 14 cycles earlier, which is the carrier's latency today. The lane test checks each symbol's index against
  the carrier's own strobe index, so a change of that latency fails the test and does not go unseen.
* The tracker's new frequency reaches the discriminator exactly in time for sample k + 4 at one sample per
  cycle. The discriminator asserts that a new frequency always arrives before the first sample it applies to.
* In LE 2M a decision can reach the correlator before the match of the previous decision has come back. The extra
  step only changes the correlator's register, which is cleared before it is used again, but that register is part
  of the saved record in ``gfsk``.
* In ``le_access`` the look-ahead seldom rules a match out, because the access address has 32 bits and up to 24
  of them are still to come. In LE 2M its 50 samples never cover the pipeline. That state keeps most of its stops
  for the 40 or 48 decisions it lasts.
* The LE window keeps 16 samples more than the replay needs, and ``chan_ready`` falls that much earlier during an
  LE search.
* Unit latencies are assumed by the unit test: the LE search done comes 3 cycles after the discriminator's output
  of its sample, the correlator answers 4 cycles after a step, and the filter and discriminator products reach the
  sequencer less than 16 samples after the read. The whole-lane test runs with the real units.
