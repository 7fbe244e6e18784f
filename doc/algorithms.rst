Algorithm notes
===============

The reference model in ``model/bdm_model`` defines every value the lane delivers. It is a per-channel model: one
context runs over its own raw samples, and the beats it returns are the beats the ``lc_`` port must carry for that
channel, whatever the traffic of other channels, back-pressure or the times of context switches. The RTL matches it
bit for bit.

Each lane unit has its own model class with its own arithmetic, written next to its RTL. These notes cover what
joins them: the number formats, the packet sequencer, replays and warm-up, the context record, the stimulus and the
measured results. The sequencer is the class ``Channel``, and it also holds two small units of its own, the
packet-end power monitor and the BR/EDR offset tracker.

Number formats
--------------

Samples are 12-bit two's complement I and Q. Phase is a 16-bit unsigned fraction of a cycle and wraps. Every stage
output is rounded half up and saturated:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - helper
     - definition
   * - ``round_shift(x, n)``
     - ``floor(x + 2**(n-1)) >> n`` for n > 0, x for n = 0 (arithmetic shift)
   * - ``sat(x, w)``
     - x limited to ``-2**(w-1) .. 2**(w-1) - 1``
   * - ``wrap(x, w)``
     - ``x mod 2**w``, read as unsigned
   * - ``to_signed(x, w)``
     - the low w bits of x read as two's complement

Sample index k is the context's own 16-bit wrapping count of its samples, 0 for the first sample after enable.
Every block rule (AGC, timing, packet-end power) is aligned to k, so it does not depend on when the lane reads.

Late decisions
~~~~~~~~~~~~~~

Some decisions are known only at a decision or slicer symbol, which leaves the lane's pipeline 20 to 40 samples
after the lane read the sample it belongs to. At one sample per cycle the lane has read on by then, at 8 Msps it has
not. The model therefore never applies such a decision to the next sample. Each one acts from a fixed later sample
index that the lane can meet at one sample per cycle, and the lane stops reading where it has to wait:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - decision at sample k
     - acts from
     - lane
   * - offset tracker update at a strobe
     - k + 4
     - the discriminator takes the new f_nco with the index it applies from
   * - sync-word or access-address match
     - block ends at or after k + 16
     - timing hold request carries the index
   * - packet end at MAXLEN, LE access-address timeout
     - ``((k + 47) | 31) + 1``
     - reading stops at that sample until the return to the search

Decisions that the lane takes with no later sample read keep the next sample: the packet end by power at a block end
(the lane stops reading behind every block end that can end the packet), the LE search result (a seek follows) and
the EDR rate switch (taken at the end of the sync window, where reading stops).

Packet sequencer
----------------

The sequencer reads the context's samples in order. Each read passes the sample through the channel filter (with
the gain code stored beside it) and then to the units that the packet state uses:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - state
     - modes
     - work per sample
   * - ``search``
     - BR, EDR
     - discriminator with timing free, offset tracker and Viterbi detector at the strobes, sync word correlator on
       the decisions
   * - ``gfsk``
     - all
     - as ``search`` with the timing held (from the match on, see below), decisions delivered as GFSK beats
   * - ``hold``
     - EDR
     - as ``gfsk``, decisions dropped, until the last sample of the sync window
   * - ``dpsk``
     - EDR
     - carrier and timing loops and the slicer, symbols delivered as DPSK beats, and the discriminator with its
       outputs unused
   * - ``le_search``
     - LE
     - discriminator (f_nco = 0) and the preamble search
   * - ``le_access``
     - LE
     - discriminator with the seeded timing and offset, Viterbi detector, access-address correlator

The Viterbi detector delivers the decision for the symbol observed at strobe j at strobe j + 14. After every
restart of the detector the sequencer drops the first 14 outputs, so the first decision it uses belongs to the first
strobe after the restart. The flush at a packet end returns the 14 decisions still held, and the sequencer keeps the
last ``min(strobes since restart, 14)`` of them.

BR and EDR access code
~~~~~~~~~~~~~~~~~~~~~~

In ``search`` the discriminator chooses the strobe phase every 64 samples and keeps it over a block whose timing sums
are flat, and the offset tracker sets the NCO frequency that the discriminator removes. The timing sums measure
each sample's phase against the discriminator's mean phase, a running average that needs no decision (front-end
notes, section Discriminator), so the strobe phase is found before the tracker has converged. When the correlator reaches ``SYNC_THR`` matching bits at strobe
``k_det``, the packet starts: the next decision is the first trailer bit and carries SOP, and the timing is held for
every block end at or after sample ``k_det + 16``. The header end is ``k_a = k_det + (58 - 14) * 8``, 58 trailer
and header bits less the detector's 14 strobes of delay. The strobe that actually observes the last header bit,
``k_h``, is the 44th strobe after the match. It equals ``k_a`` when the strobe phase stays, but a block end just
before the match or in the 16 samples after it can still move the phase, by -4 to +3 samples each time, so ``k_h``
lies between ``k_a - 8`` and ``k_a + 6``. The sync window counts from ``k_a``, which is known at the match, and the
basic-rate replay from ``k_h``.

The offset tracker keeps one signed 16-bit register c, the offset as a phase change per symbol. At each strobe with
``|HI| + |HQ| >= 64`` it takes the raw phase a and updates

``e = a - c - 8192`` if ``a > c``, else ``e = a - c + 8192``; ``c = clamp(c + round_shift(e, 3), -6144, 6144)``,

and the lane uses ``f_nco = round_shift(c, 3)`` from sample ``k + 4`` on, k being the strobe. The tracker itself uses
the new c at once. While the discriminator's timing is free, that is in ``search`` and up to the first block end at or
after ``k_det + 16``, a strobe counts as a one when ``a > m``, the discriminator's mean phase as that sample was summed
against, and not when ``a > c``. The error and the update stay as above. The first products after silence come from
the channel filter's transient, with a small level and a phase that can be far off, and one of them can throw c
thousands of LSB the wrong way. While the strobe phase is still wrong, the eye is then too small for c to come back,
and every strobe is decided the same way. m needs no decision, so it cannot lock like that. 8192 (1/8 cycle) is the mean phase change
of a symbol at modulation index 0.32, and the clamp (94 kHz) keeps noise between packets from leaving c where the
first symbols of a packet would be decided wrongly. The tracker runs on every GFSK strobe of a BR or EDR context,
in the packet too, and restarts at zero with every search. The return to the search also clears m.

BR packets deliver every GFSK decision until the packet ends. EDR contexts deliver the 4 trailer and 54 header bits,
then enter ``hold``.

EDR rate switch
~~~~~~~~~~~~~~~

The nominal reference symbol of the sync sequence lies at ``s0 = k_a + 44``: 5 us of guard plus half a symbol, since
the product ``H[k] = z[k] conj(z[k-8])`` peaks at the centre of a DPSK symbol and at the end of a GFSK symbol. The
sync window runs from ``s0`` to ``s0 + 88``. When the lane has read ``s0 + 88`` in ``hold``, the rate switch
runs without a context switch in between, because the correlator keeps no record:

#. Correlation pass: a seek to ``s0`` with warm-up, then the 89 window samples through the filter and the
   discriminator into the sync correlator, with f_nco at 0. The discriminator's timing sums see these samples,
   nothing else advances.
#. EDR, when 256 times the peak exceeds ``DPSK_THR`` times the window energy (the sum of the same magnitude
   estimate over the 89 rounded products): the carrier unit is seeded with the correlator's frequency and acquires its
   phase on the reference symbol. The lane seeks to the reference symbol ``s0 + tau`` and runs from there in
   ``dpsk``. The carrier delivers one
   symbol per differential step; the ten sync steps are dropped and the first payload symbol carries RATE_SWITCH.
#. Otherwise the packet is basic rate. The Viterbi detector restarts, the discriminator takes the strobe phase of
   ``k_h`` with a free strobe gap, the lane seeks to ``k_h - 8`` (two symbols before the first payload bit), drops
   the two header decisions that come out first, and delivers the rest as GFSK with BASIC_RATE on the first beat.
   The correlation pass leaves the strobe gap of the window's last sample, which could otherwise drop the strobe at
   ``k_h - 8``.

Because the compare takes the peak's share of the window energy, the decision follows the modulation and not the
level. At 700 to 1,900 LSB, clean EDR 2M packets reach 54 to 64 and basic-rate packets 11 to 28 in units of
``DPSK_THR`` (model check), and the check and the testbench use 32.

The sync sequence that the stimulus sends and the correlator expects is the reference symbol followed by ten phase
steps:

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 8 8

   * - symbol
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - step (pi/4)
     - +3
     - -3
     - +3
     - -3
     - +3
     - -3
     - -1
     - +3
     - +3
     - +1
   * - bits, 2M
     - 01
     - 11
     - 01
     - 11
     - 01
     - 11
     - 10
     - 01
     - 01
     - 00
   * - bits, 3M
     - 010
     - 111
     - 010
     - 111
     - 010
     - 111
     - 100
     - 010
     - 010
     - 001

Bits are listed first bit in time first. The Gray maps are, for pi/4-DQPSK, 00 +1, 01 +3, 11 -3, 10 -1, and for
8DPSK, 000 0, 001 +1, 011 +2, 010 +3, 110 +4, 111 -3, 101 -2, 100 -1 (steps in units of pi/4).

LE preamble search and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The preamble search follows the UCLouvain thesis on a low-power software-defined BLE transceiver (Sections 5.4 to
5.6): the one-pole filter with feedback 7/8 on H, a magnitude threshold, the local maximum over the seventh period
for timing and the mean phase over six periods for the offset. Its fixed-point form is in the unit's own model.

When the search reports done at sample k with timing tau, the peak sample is ``p = k - ((k - tau) mod S)``. The lane
sets ``f_nco`` to the estimate, loads tau into the discriminator (after clearing it, so that no strobe of the search
pass suppresses the first replayed one), restarts the Viterbi detector and the correlator, and seeks to p. The first
strobe of the replay is p itself, which for a peak in period 7 of LE 1M is the last preamble symbol but one, two
symbols before the access address. LE 2M uses the same rule and replays ten preamble symbols.

In ``le_access`` the correlator compares the newest 32 decisions with the access address. A match at or above
``SYNC_THR`` (of 32) starts the packet, and the next decision carries SOP. If no match comes within ``P + 32``
decisions after the restart (P = 8 or 16 preamble symbols), the packet search has failed at the decision's strobe k.
The context returns to ``le_search`` late, from sample ``((k + 47) | 31) + 1``, and decisions up to there are dropped.
That bound covers a peak found in any preamble period.

Packet end and status
~~~~~~~~~~~~~~~~~~~~~

The power monitor sums ``|zI| + |zQ|`` over 32-sample blocks (k mod 32 = 31 ends a block) and takes the level
``min(sum >> (g + 8), 255)``, g being the gain code of the block's last sample, the lowest of the block, so that the level does not follow the AGC. A block is
low when its level is below ``EOP_THR``. The second low block in a row ends a packet in ``gfsk``, ``hold`` or
``dpsk`` with SYNC_LOSS. The monitor sees each sample once, on its first read, so replays do not count twice.

At SYNC_LOSS a GFSK packet flushes the Viterbi detector, and the last flushed beat carries EOP. A flush delivers
every decision it keeps, also past an EDR context's 58th symbol. A DPSK packet, a packet in ``hold`` or a flush
with nothing left ends with a status-only beat (count 0). After that end the context returns to its search from the
next sample.

A packet also ends at the beat that carries its ``MAXLEN``-th symbol, with EOP and LENGTH_END, and nothing is
flushed then. ``MAXLEN = 0`` sets no limit. That beat comes from a decision or a slicer symbol at sample k, so the
end is late: the context keeps its state and runs its units as before, drops every decision, symbol and low power
block, and returns to its search from sample ``((k + 47) | 31) + 1``, the first sample of the first power block that
starts at least 48 samples after k. A flushed beat that reaches MAXLEN ends the packet at once. It carries EOP and
LENGTH_END, and SYNC_LOSS only when it is the last flushed beat, and the decisions after it are not delivered.

The return to the search resets the detector, correlator, offset tracker (and f_nco) and preamble search to their
initial state, and releases the timing hold from the first sample of the search.

Every beat of an LE packet carries LE. DPSK beats carry DPSK. Beats of one packet after SOP count as its symbols,
including the trailer and header bits of BR and EDR.

Replays and warm-up
-------------------

A replay is a seek of the read position to an earlier sample of the same context. Before the first sample read
after the seek, the lane reads the 32 samples ahead of it as warm-up. Warm-up samples only refill delay lines that
are an exact function of the buffered raw samples and their gain codes: the channel filter taps, the discriminator's
eight filtered samples and the interpolator's previous sample. They advance nothing else and produce no output. A
context switch does exactly the same warm-up ahead of the next unread sample, so the model runs without modelling
switches. Samples before the first sample of a context read as zero with gain code 0.

A replay reaches back at most 224 samples behind the newest sample read. The model raises an error when a replay
would go further, and none of the replays below comes near it.

Context record
--------------

The record is ten 64-bit words (640 bits), word 0 at the lowest address, bit 0 of the record in bit 0 of word 0. It
is built from the units' ``state_bits()`` in the order of the tables below, low bits first. Units that are never live
together share one region: in EDR the GFSK detector and correlator share with the carrier unit, and in LE the
preamble search shares with the GFSK detector and correlator. The packet state tells which is live. The channel
filter and the sync correlator have empty records. ``python3 -m bdm_model.record`` prints these tables from the
model.

.. list-table:: BR
   :header-rows: 1
   :widths: 25 25 25 25

   * - region
     - unit
     - low bit
     - width
   * - common
     - sequencer
     - 0
     - 152
   * - common
     - power monitor
     - 152
     - 21
   * - common
     - discriminator
     - 173
     - 132
   * - common
     - offset tracker
     - 305
     - 16
   * - common
     - Viterbi detector
     - 321
     - 216
   * - common
     - sync word correlator
     - 537
     - 64

.. list-table:: EDR 2M and EDR 3M
   :header-rows: 1
   :widths: 25 25 25 25

   * - region
     - unit
     - low bit
     - width
   * - common
     - sequencer, power monitor, discriminator, offset tracker
     - 0
     - 321
   * - gfsk (states ``search``, ``gfsk``, ``hold``)
     - Viterbi detector
     - 321
     - 216
   * - gfsk
     - sync word correlator
     - 537
     - 64
   * - dpsk (state ``dpsk``)
     - carrier unit
     - 321
     - 152

.. list-table:: LE 1M and LE 2M
   :header-rows: 1
   :widths: 25 25 25 25

   * - region
     - unit
     - low bit
     - width
   * - common
     - sequencer, power monitor, discriminator
     - 0
     - 305
   * - le_search (state ``le_search``)
     - preamble search
     - 305
     - 298
   * - gfsk (states ``le_access``, ``gfsk``)
     - Viterbi detector
     - 305
     - 216
   * - gfsk
     - access-address correlator
     - 521
     - 64

The records take 601 bits (BR, EDR 2M, EDR 3M) and 603 bits (LE 1M, LE 2M) of the 640. Without the shared regions
EDR would need 753 bits and LE 883. At four lanes the record shrinks to eight words (512 bits), so 89 to 91 bits of
each mode must then stay in per-context flip-flops. The sequencer's own 152 bits are:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - state
     - 3
     - packet state
   * - f_nco
     - 16
     - NCO frequency removed by the discriminator, signed, 1/65536 cycle per sample
   * - anchor
     - 16
     - ``k_a`` (BR, EDR), or decisions since the replay (``le_access``)
   * - window_last
     - 16
     - last sample of the sync window
   * - decisions
     - 4
     - strobes since the detector's restart, saturating at 15
   * - drop
     - 2
     - decisions still to drop after a basic-rate restart
   * - delivered
     - 16
     - symbols delivered in the packet
   * - dpsk_count
     - 4
     - carrier symbols since the rate switch, saturating at 11
   * - basic
     - 1
     - the EDR packet went on as basic rate
   * - flags
     - 8
     - status bits waiting for the next beat (SOP, BASIC_RATE)
   * - f_next
     - 16
     - tracker frequency waiting for sample f_from, signed
   * - f_from
     - 16
     - first sample that uses f_next
   * - f_pending
     - 1
     - f_next is waiting
   * - ending
     - 1
     - the packet has ended late, decisions and symbols are dropped
   * - resume
     - 16
     - first sample of the search after a late end
   * - header_end
     - 16
     - ``k_h``, the 44th strobe after the match (BR, EDR)

The model check saves the record, clears every unit, restores the record and warms up after every 7th and every
37th read, and requires the same beats as a run without switches in every mode, with and without a MAXLEN end
inside the payload.

Rate-switch and replay budgets
------------------------------

Counted in sample reads, a rate switch from the read of ``s0 + 88`` until the replay has caught up with it takes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - reads
     - derivation
   * - correlation pass
     - 121
     - 32 warm-up, 89 window samples
   * - DPSK replay
     - 113 to 129
     - 32 warm-up, ``89 - tau`` samples from ``s0 + tau`` to ``s0 + 88``
   * - basic-rate replay instead
     - 167 to 181
     - 32 warm-up, 135 to 149 samples from ``k_h - 8`` to ``k_a + 132``
   * - LE replay
     - 33 to 40
     - 32 warm-up, 1 to S samples from the peak to the done sample

A DPSK rate switch is therefore at most 250 reads and a basic-rate fallback 294. With the plan's allowance of 100
cycles of pipeline latency and 100 of record traffic, the longest rate switch is about 500 cycles against the
specification's 1,900, and two on one lane about 1,000 against 4,037.

Intake pause. A lane reads one sample per cycle, so while a context's rate switch runs the lane takes none of that
context's new samples into processing. A context streamed at one sample per cycle falls behind by the length of
the switch, up to about 500 samples, and cannot catch up while the stream stays at full rate. Its backlog passes
224 samples and ``chan_ready`` falls for about the length of each rate switch. At 8 Msps a sample arrives every 106
cycles, so the pause costs nothing there.

The lane also stops reading at a block end that can end a packet, until the decisions of the samples before it are
out. This happens after a low block in the packet states, and in ``search`` and ``le_access`` only while a decision
in flight could still complete a match (see the sequencer notes). The stop lasts the pipeline's drain, 7 to 54
cycles on the lane test's cases (``make eco5-lane-timing``), the longest at a GFSK end, whose detector is flushed.
A BR or EDR search over silence or noise below EOP_THR is read at one sample per cycle.

Stimulus
--------

``stimulus.generate`` builds one packet at 8 Msps from a seed. GFSK uses BT 0.5 with modulation index 0.32 (BR, EDR)
or 0.5 (LE), computed from the closed-form phase pulse. BR and EDR packets send a 4-bit preamble, a 64-bit sync word,
a 4-bit trailer and a 54-bit header (18 bits sent three times), then a GFSK payload (BR) or the guard, the sync
sequence above, the payload and two trailer symbols (EDR), with root-raised-cosine pulses (roll-off 0.4, four symbols
each side) scaled to the GFSK power. LE packets send an 8-bit (1M) or 16-bit (2M) alternating preamble, the 32-bit
access address and the payload bits. Preambles and trailers alternate from the neighbouring word, as the standard
sets them. There is no whitening, CRC or FEC, because the lane delivers raw bits. By default the GFSK phase is held
through a 5 us guard and ramped out ahead of the DPSK pulses. With a silent guard the generator sends nothing from
1.5 symbols after the header until the DPSK train, whose reference symbol lies 126 + guard + 0.5 symbols after the
packet start.

The channel applies a carrier offset (Hz), a timing offset (a fraction of a sample that delays the packet), a phase,
an amplitude and AWGN, and rounds to 12 bits. SNR is Es/N0: the noise power in a bandwidth equal to the symbol rate.

Measured results
----------------

The figures below come from ``python3 tests/model/check_model.py --seeds 8 --payload 300``, run on the model of
release 1.6 (the copy that ``make eco5-src`` makes) with the late decision rules above (tracker frequency from k + 4,
timing hold from k + 16, late ends). Each row is 8 packets (9 for the clean zero-offset rows) of 300 payload
symbols, with timing offsets of 0, 0.37 and 0.75 sample in turn, amplitude 1000 LSB and 400 samples of idle channel
(zero samples, with the row's noise where it has one) before and after. The channel filter runs coefficient sets
0 = (-1, -1, -1, 2, 9, 20, 33, 43, 47) and 1 = (1, 2, 0, -5, -11, -1, 30, 69, 87), taps 0 to 8. Bits are counted
over the trailer, header and payload of packets that were found. The check fails when a clean packet is missed,
has a bit error or wrong status, or when a record save and restore changes the beats.

The same check also decodes clean BR, EDR 2M and EDR 3M packets of 80 payload symbols at every idle_before from 400
to 424 (timing offsets 0, 0.37 and 0.75, 900 and 1,000 LSB, seeds 0 to 19, 9,000 packets), clean BR packets at
1,000 LSB at every idle_before from 400 to 431 (seeds 0 to 5, 576 packets), clean LE 1M and LE 2M packets of seeds
100 to 102 at every idle_before from 0 to 63 and 400 to 431, EDR 2M and basic-rate packets at 700 to 1,900 LSB
under one DPSK_THR, and EDR packets that end by power in ``dpsk`` switched every 3 to 26 reads, whose beats and
discriminator outputs must equal the plain run's. It also requires every DPSK payload symbol as sent of 65 EDR 2M
and 3M packets with nothing sent in the guard (4.75, 5.0, 5.05 and 5.25 us, 700 to 1,900 LSB, timing offsets 0,
0.37 and 0.86) and of the generator's EDR 3M packets of seeds 4 and 17 at idle_before 416. Clean BR, EDR 2M and
EDR 3M packets at 1,000 LSB start at every idle_before from 400 to 463, a whole timing block, at -75, 0 and +75 kHz
(timing offsets 0, 0.37 and 0.75, seeds 0 to 4, phase 0.7 times the seed, 8,640 packets), and at idle_before 454 for
seeds 1000 to 1299 (8,100 packets). Basic-rate packets in EDR 2M and EDR 3M contexts start at every idle_before from
400 to 463 (payload 60, timing offsets 0, 0.37 and 0.75, 700 and 1,000 LSB, seeds 0 and 1, 1,536 packets). Two
named pairs and 800 random pairs of packets on one context (700 to 1,900 LSB, -75, 0 or +75 kHz each, timing
offsets 0, 0.37 or 0.75, 40 to 160 payload symbols, 400 to 2,500 zero samples between) must deliver both packets as
sent. Every one of them passes. The check also runs the 1,200 BR, EDR 2M and EDR 3M packets at 20 dB and plus or
minus 75 kHz of seeds 200 to 399 (300 payload symbols, timing offsets in turn) and fails when more than 22 are
missed, the count of release 1.3; 4 are missed. At ``--seeds 2`` the check makes 28,046 checks in 5 min 4 s at 6
jobs.

Offsets are 75 kHz for BR and EDR and 150 kHz for LE. Each cell gives packets found and bit errors in the bits
counted.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - mode
     - scenario
     - negative offset
     - no offset
     - positive offset
   * - BR
     - clean
     - 8/8 found, 0 in 2864
     - 9/9 found, 0 in 3222
     - 8/8 found, 0 in 2864
   * - BR
     - 20 dB
     - 8/8 found, 0 in 2864
     - 8/8 found, 0 in 2864
     - 8/8 found, 0 in 2864
   * - BR
     - 14 dB
     - 8/8 found, 0 in 2864
     - 8/8 found, 5 in 2864
     - 8/8 found, 2 in 2864
   * - EDR 2M
     - clean
     - 8/8 found, 0 in 5264
     - 9/9 found, 0 in 5922
     - 8/8 found, 0 in 5264
   * - EDR 2M
     - 20 dB
     - 8/8 found, 0 in 5264
     - 8/8 found, 0 in 5264
     - 8/8 found, 0 in 5264
   * - EDR 2M
     - 14 dB
     - 8/8 found, 6 in 5264
     - 8/8 found, 2 in 5264
     - 8/8 found, 4 in 5264
   * - EDR 3M
     - clean
     - 8/8 found, 0 in 7664
     - 9/9 found, 0 in 8622
     - 8/8 found, 0 in 7664
   * - EDR 3M
     - 20 dB
     - 8/8 found, 3 in 7664
     - 8/8 found, 2 in 7664
     - 8/8 found, 4 in 7664
   * - EDR 3M
     - 14 dB
     - 8/8 found, 226 in 7664
     - 8/8 found, 212 in 7664
     - 8/8 found, 227 in 7664
   * - LE 1M
     - clean
     - 8/8 found, 0 in 2400
     - 9/9 found, 0 in 2700
     - 8/8 found, 0 in 2400
   * - LE 1M
     - 20 dB
     - 8/8 found, 0 in 2400
     - 8/8 found, 0 in 2400
     - 8/8 found, 0 in 2400
   * - LE 1M
     - 14 dB
     - 7/8 found, 0 in 2100
     - 7/8 found, 0 in 2100
     - 7/8 found, 0 in 2100
   * - LE 2M
     - clean
     - 8/8 found, 0 in 2400
     - 9/9 found, 0 in 2700
     - 8/8 found, 0 in 2400
   * - LE 2M
     - 20 dB
     - 7/8 found, 0 in 2100
     - 7/8 found, 0 in 2100
     - 7/8 found, 0 in 2100
   * - LE 2M
     - 14 dB
     - 8/8 found, 0 in 2400
     - 8/8 found, 0 in 2400
     - 8/8 found, 0 in 2400
   * - EDR 2M
     - basic rate
     -
     - 1/1 found, 0 in 358
     -
   * - EDR 2M
     - basic rate 20 dB
     -
     -
     - 1/1 found, 0 in 358
   * - EDR 3M
     - basic rate
     -
     - 1/1 found, 0 in 358
     -
   * - EDR 3M
     - basic rate 20 dB
     -
     -
     - 1/1 found, 0 in 358

Known weaknesses
----------------

- Clean packets can still be missed at a rare start. Of 4,001 pairs of packets on one context (the pair set of the
  model check at 4,000, run once), the second packet of one is missed: EDR 2M at 761 LSB, -75 kHz, timing offset
  0.37, 43 payload symbols, seed 50349, idle_before 3123 when sent alone. It is missed alone at that start too, and
  found one sample earlier or later. Over the sync word the strobe phase moves from 3 to 7 and back, and the offset
  tracker first moves by about +2,000 before it settles near the offset of -4,915. Release 1.5 missed it as well.
  Among 6,000 random clean BR and EDR packets (700 to 1,900 LSB, -75, 0 or +75 kHz, starts 400 to 463) none is
  missed, against 2 on release 1.5.

- At 14 dB the GFSK timing may move by more than one phase at a block end inside the sync word. The strobe then
  repeats or skips a symbol, and a match at the wrong position delivers a packet whose bits are shifted by one.
- Zero samples before a packet have a product of constant angle, which saturates the carried timing sums. The
  timing sweep runs on such silence, and real noise before a packet was run only in the noisy rows.
- A preamble detection on noise just before an LE packet spends the access-address window on noise, and the packet
  is lost. The check uses ``PRE_THR`` 18 for LE 1M and 24 for LE 2M. LE 1M loses packets at 14 dB. The return to the
  search after the timeout is late by up to 79 samples, which widens that window: the LE 2M packet of seed 201 at 20
  dB is lost at every offset, while with a return from the next sample it was found.
- The timing can still change at a block end in the 16 samples after a sync-word match, because the hold takes
  effect from k + 16, though a flat block does not move it. The basic-rate replay counts from the strobes, so it
  follows such a change, while the sync window stays at ``k_a``. A hold from the match itself would need every block
  end's phase to wait 16 samples, which in the model lost 8 of 216 packets at 20 dB and plus or minus 75 kHz against
  3. With the hold from k + 32, one BR packet at 20 dB and +75 kHz (seed 202) slipped by a bit. At
  k + 16 it decodes without error, but the window is narrower, not closed.
- The offset tracker was measured only with a constant offset. Frequency drift, sample-clock drift, modulation index
  error and adjacent-channel signals are not in the stimulus.
- GFSK timing is held for the whole packet, so a long packet with sample-clock drift is not covered.
- The packets of the measured-results table keep a guard of 5 us in which the GFSK is ramped out. Guards of 4.75 to
  5.25 us with nothing sent were run on clean packets only.
