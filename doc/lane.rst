Lane notes
==========

A lane takes the samples of its four contexts on its own ``chan_`` port, stores them in its replay buffer and runs
one context at a time through the demodulator pipeline. Three units of ours do this work:

- ``bdm_replay_buf`` accepts samples, chooses the AGC gain code of each, and keeps 256 samples of history per context
  in two ``fakeram_256x64`` SRAMs. It returns the samples of one context at one sample per cycle.
- ``bdm_lane_ctrl`` decides which context runs, reads its samples in order, and moves context records to and from the
  context manager at each switch. It also runs the warm-up after every switch and every seek.
- ``bdm_ctx_mgr`` holds the records of every context of every lane in one ``fakeram7_128x64`` and shares its single
  port between the lanes.

``bdm_lane`` joins these with the pipeline units and the beat FIFO. The arithmetic of the pipeline is in the
algorithm notes, and the ports of the block are in the interface specification.

The configuration of the running context (mode, thresholds, MAXLEN, sync word, tag) is selected by the controller's
``unit_ctx`` and registered once in ``bdm_lane`` before it reaches any unit, together with the decoded EDR and LE
flags and the channel filter's coefficient set for the mode. The fields are static while a context is enabled, and the register takes the new context's fields in the
cycle after ``unit_ctx`` changes, one cycle ahead of the record load. Before this register the context select ran
combinationally into the discriminator's products and missed 850 MHz by 133 ps in the first full synthesis.

Replay buffer
-------------

Storage
~~~~~~~

Each SRAM word holds two consecutive samples of one context, the even sample in bits 26 to 0 and the odd one in
bits 53 to 27. A sample is 27 bits: the gain code in the top 3 bits, then I (12 bits) and Q (12 bits). Bits 63 to 54
are written as zero.

Sample k of context c lies in pair p = k[7:1]. Pair p goes to SRAM p[0] at address {c, p[6:1]}, so a context owns 64
words in each SRAM and 256 samples in all, and consecutive pairs alternate between the SRAMs.

The SRAMs have no write mask, so only whole pairs are written. The even sample waits in the context's half-pair
register until its odd partner arrives, and the pair is then written in one access. The newest unpaired sample is
read straight from the half-pair register.

Write side
~~~~~~~~~~

A transfer on ``chan_valid`` and ``chan_ready`` is registered first. In the next cycle the tag is compared with the
tags of the lane's enabled contexts. A sample that matches none is dropped and counted in the lane's 8-bit drop
counter, which stops at 255 and clears only on a ``dsp_clk`` reset. When two enabled contexts carry the same tag,
the lower slot takes the sample. In the third cycle the sample gets its gain code, goes to the half-pair register or
completes a pair, and the context's write index counts it. A sample is therefore readable two cycles after its
transfer.

Gain codes
~~~~~~~~~~

The AGC runs per context on the write side. Samples 32b to 32b + 31 of a context form block b, counted from the
first sample after the context was enabled. Block b starts with the code chosen from block b - 1, and block 0 starts
with code 0. With S the sum of ``|I| + |Q|`` over the block (18 bits), the code is the largest left
shift g from 0 to 7 for which (S << g) < 65536, and 0 when no shift fits (S of 65,536 or more). A block sum of 0
gives 7.

The samples also cap the code. The limit of a sample is the largest g from 0 to 7 for which ``|I| << g`` and
``|Q| << g`` are both below 2048. Each sample carries the lower of the block's code and its limit, and a lower code
holds for the rest of the block. The next block starts with no higher code than the lowest limit of the block, so a
preamble, or an EDR sync sequence after an empty guard, is never clipped after silence or a weaker block.

The filter applies the code, and every later read of the sample sees the same code, so warm-up and replay need no
AGC state. The AGC state is not part of the record. It is cleared by a ``dsp_clk`` reset and while the
context is disabled.

Read side
~~~~~~~~~

A free-running two-bit phase gives every SRAM a fixed read slot: SRAM 0 may be read only in phase 0 and SRAM 1 only
in phase 2. The lane controller reads sample k only in a cycle whose phase equals k mod 4. A read of an even sample
fetches its pair, and the odd sample follows from the same fetch one cycle later. Reading in order therefore runs
at one sample per cycle, and a read that starts on a sample of the wrong phase waits at most three cycles.

The sample leaves the buffer three cycles after the read, with its context, index, warm-up flag and first-read flag.
Every SRAM output is registered before it is used. A fetch takes its data from the first of these that holds the
pair:

#. zero, when the index lies before the context's first sample (the index has bit 15 set and the context has not
   yet written 32,768 samples). The model reads such samples as zero with gain code 0.
#. the pair write request register, or the write buffer.
#. the context's half-pair register, for the newest unpaired sample.
#. the SRAM.

Collisions
~~~~~~~~~~

A completed pair is written in the cycle after it forms. When its SRAM is in a read slot, the pair waits in a
one-pair write buffer and is written in the next cycle that SRAM is free, ahead of any newer pair for the same SRAM.
A read of a pair that is still waiting takes it from the buffer. A pair is never lost.

The reason is this. Reads of one SRAM are at least four cycles apart, so the buffer would overflow only if five
consecutive cycles each completed a pair for the same SRAM. A context completes a pair at most every second cycle,
and its consecutive pairs alternate between the SRAMs, so five such cycles would need a context that completes twice
in the window on the same SRAM with a completion on the other SRAM between. That middle cycle has no completion for
the first SRAM, because only one sample arrives per cycle.

The assertion ``a_no_lost_pair`` in the buffer states the rule. The formal harness in ``tests/unit/lane/formal``
proves it by 12-step induction with every input free after a reset, and the simulations check it on every cycle.
With reads allowed in every even cycle instead of their own slots, the same harness finds a lost pair at step 12.

Occupancy and chan_ready
~~~~~~~~~~~~~~~~~~~~~~~~

A context must keep the 32 samples before its oldest unread sample, for the warm-up of the next switch, and the 32
samples before an open sync or access-address window start, for the warm-up of its replay. We therefore count each
context's occupancy from its base, the older of the two:

- base = window start, when the window is open and its start is older than the read index
- base = read index, otherwise
- occupancy = write index - base

A pair written at occupancy 224 overwrites the sample 256 back, which is exactly the 33rd sample before the base.
``chan_ready`` is a register that falls when any enabled context's occupancy reaches 220 and rises when every
context is below 220 again. The base is registered once and the comparison once more before ``chan_ready``, and
two samples are in the write pipeline, so up to four samples arrive after the threshold is reached. The occupancy
therefore never passes 224.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - note
   * - samples per context
     - 256
     - 128 pairs over two SRAMs
   * - protected samples before the base
     - 32
     - warm-up of the next read
   * - ``chan_ready`` threshold
     - 220
     - occupancy of any enabled context
   * - occupancy limit
     - 224
     - asserted at every pair write (``a_protected``)
   * - transfer to readable
     - 2 cycles
     -
   * - read to sample out
     - 3 cycles
     -

In case R2-1 of the plan review, an EDR context opens its window at sample 0 and the lane reads to sample 80 before
``lc_ready`` stops it. Writing stops at sample 223 or 224 instead of running on to 304, and the replay from sample 0
finds its warm-up and every sample in place. The unit test repeats this with the window at sample 100 and the read
stopped at 180: writing stops at 324, and the replay from 68 reads intact data.

``chan_ready`` is forced low while the port reset ``rst_port`` or the logic reset is high, so no transfer completes
while the buffer is in reset.

Lane controller
---------------

Running a context
~~~~~~~~~~~~~~~~~

The lane controller keeps for each context a read index (its oldest unread sample), a frontier (the next sample
never read before), its window, a record valid flag and a wait counter. The running context's samples are read in
order at one per cycle while samples are buffered. Reading stops at a sample boundary when:

- the beat FIFO is nearly full (``out_stop``),
- the context's window is open and the next sample is the window end,
- the context is disabled, a seek is pending, or the controller has decided to switch.

Every sample carries ``warm`` and its 16-bit index. The first-read flag is set on a regular read of the frontier
sample, so units that must see each sample once (the packet-end power monitor) can tell a replay from a first
read.

Switching policy
~~~~~~~~~~~~~~~~

A context is urgent from the cycle the last sample of its open window is buffered (write index at or past the
window end) until the window closes, unless the window starts where it ends. Such a window only stops reading behind
a block end that can end a packet. A context that becomes urgent is ordered behind every context urgent before it
from that cycle on. A pending rate switch or LE replay is therefore served as soon as its last sync
sample arrives, and not when 32 samples have collected. The per-context terms of the policy are registered, and so
is the decision, so at most two more samples are read after a condition arises.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition of the running context R
     - outcome
   * - R holds at its window end
     - stays until the sequencer seeks or closes the window
   * - another context is urgent, and R is neither urgent nor in the run after a seek
     - leaves for the oldest urgent context
   * - R is dry
     - leaves for a waiting context
   * - R has read 256 regular samples since it was entered or last sought, and is not urgent
     - leaves for a waiting context
   * - otherwise
     - stays

A context is waiting when it is urgent, when it holds at least 32 unread samples, or when it has held unread
samples for 4,096 cycles without running. The next context is the oldest urgent one. Two contexts that become
urgent in the same cycle are ordered by slot. Otherwise the next context is the first waiting one in round-robin
order after R. A lane with no context loaded starts the first context that holds any sample.

The wait bound of 4,096 cycles (4.8 us) is longer than the 3,400 cycles in which an 8 Msps stream collects 32
samples, so steady streams still switch by the 32-sample rule and the bound only serves a stream that has slowed
or stopped. With ``lc_ready`` held high, the first unread sample of such a stream is then read at most 4,096
cycles after its last sample plus, for each other context of the lane, one run of 256 samples and one switch (93
cycles at the longest, table below). A rate switch or LE replay of another context is served first and adds its
own length. The unit test measures 4,173 cycles for the 20 stranded samples of case R2-2 of the plan review.

Two contexts of one lane that switch rate together are served one after the other. The first holds the lane
through its correlation and replay. After the seek it is not preempted by the second, and it leaves when it runs dry
or after 256 samples, when the second, still urgent, is next ahead of every other context.

Switch sequence
~~~~~~~~~~~~~~~

#. Decision. Reading stops one cycle after the policy decides. The prefetch of the next record starts at once, if
   its valid flag is set.
#. Drain. Every sample already read leaves the pipeline: three cycles in the buffer, the pipeline latency, and two
   quiet cycles of ``pipe_idle``.
#. Save. The running context's ten words are written from the units' ``state_out`` while the units are idle. A
   disabled context writes nothing.
#. Load. When the prefetch has returned, the next context becomes the units' context and ``state_load`` (or
   ``state_init``, when its valid flag is clear) is pulsed.
#. Warm-up. The 32 samples before the read index are read with ``warm`` set, then the regular reads follow.

The lost lane time of a switch is the sum of one decision cycle, the drain, at least ten save cycles, one load
cycle, 32 warm-up cycles and up to three cycles of read alignment. The prefetch overlaps the drain, and the record
port adds at most NUM_LANES - 1 cycles per word when the other lanes also switch.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - run
     - mean switch cost
     - longest
   * - lane controller test (24-cycle stand-in pipeline), record port idle, no back-pressure
     - 66 cycles
     - 77 cycles
   * - lane controller test, two other lanes requesting the port in 60% of cycles, beat FIFO stopping the lane in
       20% of cycles
     - 133 cycles
     - 168 cycles
   * - whole lane on the lane test's cases at sample spacings of 1, 4, 16 and 50 cycles (88,853 switches,
       ``make eco5-lane-timing``), a second lane requesting the port in every cycle, no back-pressure
     - 80 to 84 cycles
     - 94 cycles

The switch cost is counted from the decision to the first regular read of the next context. It is above the plan's
64 cycles even with the stand-in pipeline, because the drain and the save come before the warm-up. Overlapping them
needs units that keep their delay lines through ``state_load``, which the channel filter does not (it clears its
taps on a load), or a 640-bit save register in each lane.

Windows and seeks from the sequencer apply to ``unit_ctx``. During the drain and the save the sequencer still
holds that context's state, so what it sends then is the context's own. From the cycle ``unit_ctx`` changes until
the load or initial-state pulse has passed, it holds the state of the context left, and the controller drops every
window and seek that it sends. Only a look-ahead waiver of the context left can arrive in those two cycles, because
the correlator's sweep is not part of ``pipe_idle`` and every other change of the window waits for a sample.
Dropping the waiver keeps that context's stop at its next block end, which costs a pause when it runs again and
changes no beat. ``a_seek_taken`` asserts that no seek arrives in those cycles. The rule adds no drain cycle.

Seeks
~~~~~

A seek replays the running context from an earlier sample. Reading has stopped at the window end, the pipeline
drains, the read index is set to the seek target, and the 32 samples before the target are read as warm-up. No
record moves. A seek from a sample still in the pipeline while a switch is draining cancels the switch. A seek at
any other time would be lost, and ``a_seek_taken`` checks that none arrives then, unless the running context is
stopping because its enable fell, when the seek is dropped with the context.

The window and the seek follow these rules, which the sequencer must keep:

- The window is opened while the read index is at or before its start, so that opening it never moves the base
  back, and an open window's start only moves forward. ``a_window_forward`` checks both at every window the
  sequencer sends. For an EDR context this means at the access code, with the start at the oldest sample any replay of the
  packet may need and the end one past the last sync window sample.
- While the window is open, a seek targets a sample at or after the window start. With the window closed, it
  targets a sample at or after the read index. ``a_seek_protected`` checks this.
- A seek that starts the final replay closes the window in the same cycle, so the base moves to the seek target
  and the replay can pass the old window end.

The sequencer also holds ``seq_atomic`` from the end of the sync window until the correlation result, and the
controller never leaves the context while it is set. The DPSK correlator is busy from its start until its result,
across the seek that feeds it its window, so its ``idle`` is not part of ``pipe_idle``.

Record traffic
~~~~~~~~~~~~~~

A record is ten 64-bit words, word w holding bits 64w + 63 to 64w of the packed record. ``bdm_lane`` packs the units'
``state_out`` into the record by mode and packet state, in the layout of the context record tables in the
algorithm notes, and unpacks ``state_in`` the same way. A switch moves twenty words through the context manager,
ten reads and ten writes.

The record valid flag of a context is cleared by a ``dsp_clk`` reset, while the context is disabled, and in the
cycle its enable rises. It is set when a write-back completes with the enable high throughout. A write-back during
which the enable fell, even for one cycle, leaves the flag clear. A context that is enabled again therefore starts
from its mode's initial state, never from an old record.

Enable and stop
~~~~~~~~~~~~~~~

When a context's enable falls, the buffer clears its write index, half-pair register and AGC state in the next
cycle, and samples of it still in the write pipeline are dropped. If the context is running, reading stops at the
next sample boundary, the samples in the pipeline drain, and the record is discarded. The stopped bit rises once
the context is disabled, holds no samples and is neither in the units nor about to be loaded. It is registered, and
the ring reads it through its synchronizer.

Resets
~~~~~~

A ``dsp_clk`` reset clears the pointers, windows, half-pair registers, AGC state, drop counter, record valid flags,
the write buffer and the lane controller's state. The SRAM contents are kept but never read before they are
written again, because every index before a context's first sample reads as zero.

Context manager
---------------

Lane l's context c = 4l + slot has its word w at SRAM address 10c + w for two and three lanes. At four lanes the
SRAM holds words 0 to 7 at address 8c + w, and words 8 and 9 of every context stay in flip-flops inside the
context manager, so the lanes see ten words whatever the lane count.

Each lane holds its request (read or write, slot, word, data) until it is granted. One request is granted per cycle,
in round-robin order starting with the lane after the last one granted, so a lane waits at most NUM_LANES - 1
cycles for each word. When several lanes request in the same cycle, the grant goes to the first of them after the
last granted lane. Requests of different lanes never name the same record, and the requests of one lane are
performed in the order they are granted, so a read after a write of the same word returns the written data. Read
data returns four cycles after the grant, registered, with the requesting lane's ``rec_rvalid``.

Ports
-----

bdm_replay_buf
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``chan_valid``, ``chan_ready``, ``chan_data``, ``chan_tag``
     - in, out
     - 1, 1, 24, 4
     - the lane's channelizer port; ``chan_ready`` is a register
   * - ``ctx_enable``, ``ctx_tag``
     - in
     - 4, 16
     - synchronized enables and tags of the four slots
   * - ``drop_count``
     - out
     - 8
     - samples whose tag matched no enabled context, saturating
   * - ``write_index``
     - out
     - 4 x 16
     - index of the next sample to arrive, per context
   * - ``read_index``, ``window_open``, ``window_start``
     - in
     - 4 x 16, 4, 4 x 16
     - oldest unread sample and open window, per context, for the occupancy
   * - ``rd_want``, ``rd_ctx``, ``rd_next``, ``rd_warm``, ``rd_first``
     - in
     - 1, 2, 16, 1, 1
     - the sample the lane controller wants next, and its flags
   * - ``rd_take``
     - out
     - 1
     - ``rd_next`` is read in this cycle
   * - ``rd_busy``
     - out
     - 1
     - a read sample has not yet left the buffer
   * - ``smp_valid``, ``smp_warm``, ``smp_first``, ``smp_ctx``, ``smp_index``, ``smp_data``, ``smp_gain``
     - out
     - 1, 1, 1, 2, 16, 24, 3
     - the sample, three cycles after ``rd_take``

bdm_lane_ctrl
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``ctx_enable``, ``ctx_stopped``
     - in, out
     - 4, 4
     - synchronized enables, and stopped bits for the ring
   * - ``write_index`` to ``rd_busy``
     - 
     -
     - the read side of the buffer ports above
   * - ``window_end``
     - out
     - 4 x 16
     - window end per context, copied by the sequencer at a record load
   * - ``seq_window_set``, ``seq_window_start``, ``seq_window_end``, ``seq_window_clear``
     - in
     - 1, 16, 16, 1
     - opens or closes the running context's window
   * - ``seq_seek``, ``seq_seek_index``
     - in
     - 1, 16
     - replays the running context from the index
   * - ``seq_atomic``
     - in
     - 1
     - the running context must not be left
   * - ``pipe_idle``
     - in
     - 1
     - no sample in any pipeline unit, the read pipeline or the sequencer
   * - ``out_stop``
     - in
     - 1
     - the beat FIFO cannot take the beats of another sample
   * - ``unit_valid``, ``unit_ctx``
     - out
     - 1, 2
     - the context whose state the units hold, for configuration and record packing
   * - ``state_load``, ``state_init``, ``state_in``, ``state_out``
     - out, out, out, in
     - 1, 1, 640, 640
     - record load pulse, initial-state pulse, loaded record, packed state of the units
   * - ``rec_req`` to ``rec_rdata``
     -
     -
     - one lane's side of the context manager ports below

bdm_ctx_mgr
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``rec_req``, ``rec_write``
     - in
     - L, L
     - request held until granted, write or read
   * - ``rec_slot``, ``rec_word``, ``rec_wdata``
     - in
     - L x 2, L x 4, L x 64
     - context slot, word 0 to 9, write data
   * - ``rec_grant``
     - out
     - L
     - the request is taken at this edge
   * - ``rec_rvalid``, ``rec_rdata``
     - out
     - L, 64
     - read data, four cycles after the grant

Tests
-----

``make -C tests/unit/lane`` builds each test with Verilator (``--binary --timing``) under ``build/lane/`` and runs
the collision proof. Each test prints its passed and failed checks and ends with a non-zero exit on a failure.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - checks
   * - ``replay_buf``
     - AGC codes and data of 2,560 samples on four interleaved tags against the AGC model; the same for 2,560 samples
       of quiet blocks that each hold one strong sample mid-block, slot 3 alone for its first eight blocks and then
       all slots interleaved, played at full rate and with idle cycles, so that each context's lowest sample limit
       must cap the strong sample and the next block below the sum-based code; interleaved tags at one
       sample per cycle with no reads (``chan_ready`` high until a context reaches 220, none above 224); one
       context streamed at one sample per cycle while read (2,000 samples in 2,000 cycles); back-pressure to the
       limit and release; the open-window case; reads at the newest sample against interleaved pair writes; drops
       and their saturation; disable, enable and zero reads before the first sample
   * - ``collision``
     - induction proof of ``a_no_lost_pair``
   * - ``ctx_mgr``
     - at two, three and four lanes: every word of every record, saturated and random requests, read latency,
       one grant per cycle, and the wait bound
   * - ``lane_ctrl``
     - buffer, controller and context manager with a 24-cycle stand-in pipeline whose state travels in the record:
       every sample processed once, in order, after exactly 32 warm-up samples; four 8 Msps contexts with a busy
       record port and back-pressure; the stranded stream end; an urgent window served ahead of a busy context, the
       hold at the window end and the replay; two windows completing together, both served before a busy
       context; disable and re-enable; an enable that falls and rises during a write-back
   * - ``lane``
     - the whole lane (buffer, controller, every pipeline unit, sequencer, beat FIFO) with the context manager,
       fed model-generated packets; every beat against the model's beats for its context, in order, every
       slicer symbol's sample index against the carrier's own strobe index, and every window that the controller
       takes against the context whose state the sequencer held when it computed it

Results of ``make -C tests/unit/lane``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - result
   * - ``replay_buf``
     - 29 passed, 0 failed. ``chan_ready`` fell at 220 samples with interleaved tags, stream 2,000 samples in 2,000
       cycles, back-pressure occupancy 224, open window writing stopped at 324
   * - ``collision``
     - proof by 12-step induction passed
   * - ``ctx_mgr``
     - 5 passed, 0 failed at each of two, three and four lanes; longest wait 1, 2 and 3 cycles
   * - ``lane_ctrl``
     - 21 passed, 0 failed. Switch cost as in the table above, stranded end served after 4,172 cycles
   * - ``lane``
     - 150 passed, 0 failed (table below)

Each check was seen to fail once on a bad input: a changed gain code in the AGC vectors, a window that is never
opened, the ``chan_ready`` threshold at 222 (``a_protected`` fires), fixed-priority arbitration, a write-back that
ignores the enable, urgent preemption switched off, a wait bound four times longer, and a changed expected beat.
The capped blocks fail on a buffer whose block limit of slot 3 reads with bit 1 forced high, and on one that updates
each context's block limit in every cycle except those of its own samples. They also fail on a buffer that caps
only LE contexts (1,734 mismatches at full rate, all in the BR and EDR slots).
With reads allowed in every even cycle the collision proof fails. One check is weak: in the two-window case the
second urgent context follows the first in round-robin order as well, so a controller that ignored the urgency
order there would still pass it.

Whole-lane cases
~~~~~~~~~~~~~~~~

``tests/unit/lane/gen_lane_cases.py`` builds each context's stream from the stimulus generator (40 payload
symbols a packet, 24 dB unless noted, carrier offsets from -30 to +30 kHz) and its expected beats from the channel
model. The samples of a case's contexts arrive in turn on the lane port, one every spacing cycles, and the output
port is stalled at random. In the ``search_switch`` cases each context has its own gap of 0 to 3 cycles between
samples, and the samples arrive in the order they fall due, one every spacing cycles. A case passes when every
context's beats equal the model's, in order, with none missing or extra. The columns give the lane's activity in the
last run.

.. list-table:: ``make -C tests/unit/lane lane``
   :header-rows: 1
   :widths: 18 30 10 10 10 8 14

   * - case
     - contexts
     - spacing (cycles)
     - output stalled
     - record loads
     - seeks
     - cycles not ready
   * - ``br_full``, ``edr2_full``, ``edr3_full``, ``le1m_full``, ``le2m_full``
     - one context of the mode, two packets
     - 1
     - never
     - 1
     - 0, 4, 4, 2, 2
     - 59, 684, 692, 59, 63
   * - ``br_8msps`` to ``le2m_8msps``
     - one context of the mode, one packet
     - 106
     - never
     - 1
     - 0, 2, 2, 1, 1
     - 0
   * - ``br_stall`` to ``le2m_stall``
     - one context of the mode, two packets, each ending at MAXLEN (70, 80, 100, 30, 30 symbols)
     - 1
     - 92% of cycles
     - 1
     - 0, 4, 4, 2, 2
     - 550, 931, 1,404, 171, 239
   * - ``mixed_8msps``
     - BR, EDR 2M, LE 1M, EDR 3M, each at 8 Msps
     - 26
     - never
     - 172
     - 6
     - 0
   * - ``mixed_full``
     - the same four contexts
     - 1
     - 50% of cycles
     - 34
     - 6
     - 3,947
   * - ``mixed_ends``
     - LE 2M; BR and EDR 2M ending at MAXLEN; LE 1M whose first packet carries another access address and times
       out ahead of two packets
     - 26
     - 70% of 400-cycle intervals
     - 217
     - 10
     - 0
   * - ``mixed_ends_full``
     - the same four contexts
     - 1
     - 92% of cycles
     - 45
     - 10
     - 6,363
   * - ``br_noisy_full``
     - BR at 13 dB, three packets
     - 1
     - never
     - 1
     - 0
     - 0
   * - ``br_weak_full``
     - BR at 400 LSB and 30 dB under EOP_THR 100, three packets whose sync words are matched in low blocks
     - 1
     - never
     - 1
     - 0
     - 747
   * - ``idle_silence``, ``idle_noise``, ``idle_noise_edr``
     - BR with 8,000 zero samples, BR and EDR 2M with noise of sigma 20 LSB, EOP_THR 40
     - 1
     - never
     - 1
     - 0
     - 0
   * - ``mixed_noisy_full``
     - BR, EDR 2M, LE 1M, LE 2M at 13 dB
     - 1
     - 50% of cycles
     - 44
     - 4
     - 3,831
   * - ``le_ends_full``
     - LE 1M ending at MAXLEN, its first packet timing out, beside LE 2M ending at MAXLEN, three packets each
     - 1
     - 80% of 300-cycle intervals
     - 13
     - 7
     - 3,795
   * - ``br_pair_full``
     - BR at the model check's settings, a packet at -75 kHz and 1,298 LSB, 1,791 zero samples, a packet at +75 kHz
       and 762 LSB
     - 1
     - never
     - 1
     - 0
     - 227
   * - ``br_pair_mixed``
     - the same beside a second BR context
     - 1
     - 50% of cycles
     - 27
     - 0
     - 2,751
   * - ``edr3_basic_full``
     - EDR 3M at the model check's settings, a basic-rate packet whose anchor strobe moved at the match
     - 1
     - never
     - 1
     - 2
     - 419
   * - ``edr3_basic_mixed``
     - the same beside an EDR 2M context
     - 1
     - 50% of cycles
     - 15
     - 4
     - 2,103
   * - ``search_switch_00_1`` to ``search_switch_39_3``
     - BR (EOP_THR 8), EDR 2M or 3M, LE 1M and LE 2M searching silence, each with one clean packet at 600 to
       1,200 LSB, the LE ones after a packet cut inside its access address; 40 sets of streams
     - 1, 2, 3 (last digit)
     - never
     - 38 to 63, 77 to 108, 135 to 195
     - 6
     - 4,327 to 6,430, 0 to 159, 0

``make -C tests/unit/lane timing`` reports the samples taken in the worst 1,000-cycle window and on average for the
idle cases, 1,000 and 1,000. With the look-ahead forced to report no match, ``br_weak_full`` fails against the
model and ``a_reach_miss`` fires.

Every case passes. Together they cover each mode alone at one sample per cycle and at 8 Msps, under back-pressure,
and mixed with other contexts at both rates. The beats of a context therefore do not depend on the spacing of its
samples, on context switches or on stalls of the output. The noisy cases are there because at 24 dB a late rule moved
by one sample rarely changes a bit. With the tracker frequency applied from k + 5 in the RTL, ``br_noisy_full`` and
``mixed_noisy_full`` fail. From k + 3 the frequency cannot reach that sample in time at one sample per cycle, and the
discriminator's assertion fails. Moving the timing hold to k + 17 or the late end to ``k + 39`` in the RTL changed no
beat of any case, and the sequencer unit test is the check that finds those.

The assertion ``a_window_forward`` was seen to fire in ``le1m_full`` with the earlier LE window rule, whose start
trailed the newest product without a floor.

On the controller of release 1.4, which took every window the sequencer sent, 5 of the 120 ``search_switch`` cases
failed. ``a_power_stop`` fired in ``search_switch_04_3`` and ``a_window_forward`` in ``search_switch_34_3``, and
the window check alone failed ``search_switch_27_2``, ``search_switch_29_1`` and ``search_switch_39_1``. In each,
a waiver of the context left became the window of the context loaded next. The window check finds such a window
even where it changes no beat, so it does not wait for the fault to reach an assertion. Which cases fail depends on
where the switches fall against the sweeps, and a change of the drain or of the record traffic can move the fault
out of these streams.

For the ``br_pair`` and ``edr3_basic`` cases the generator also holds the model's beats to the packets as sent, and
writes no case list when they differ (``make lane SENT_CHECK=off`` skips this). On release 1.5's model it refused
all four: the second BR packet was not found, and the basic-rate packet came with 26 of 118 bits wrong from symbol
59 on. These cases compare the RTL with the model on the mean phase cleared at the return to the search, the anchor
taken from the strobes and the basic-rate seek and window that follow it.

The two misses of the earlier lane test (BR at one sample per cycle ending one beat late, and three EDR header bits
after record loads) came from decisions that the model applied to the next sample while the lane had read on: the
tracker frequency, the timing hold and the return to the search after a late packet end. The model now applies each
from a fixed later sample, and both cases pass.
