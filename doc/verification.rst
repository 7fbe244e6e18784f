Verification
============

The top-level testbench (``tb/bdm_tb.sv``, top module ``bdm_tb``) checks ``bdm_top`` at its ports against the
interface specification and the reference model. It is written from those documents alone and never looks
inside the design. Each run drives both lanes with channel samples, takes every beat on the ``lc_`` port,
talks to the configuration ring as its master, and sends Wi-Fi traffic through the block. A run ends with
``BENCH PASS`` only when every check of the run held and at least the expected number of beats was compared.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - clocks and resets
     - ``dsp_clk`` at ``+period_ns`` (default 1.176 ns) and ``ring_clk`` at 10 ns with a seed-dependent phase.
       Both resets are asserted and released between clock edges.
   * - lane drivers
     - Each lane has eight stream slots. A slot sends one channel's samples under one tag, one sample every
       interval, counted in quarter cycles so that 8 Msps is exactly one sample every 106.25 cycles. Due slots
       are served round robin, so slots at one sample per cycle interleave their tags. Idle gaps can be added
       at random, and a sample offered is held until it is taken.
   * - link controller sink
     - ``lc_ready`` always high, low at random in a given share of cycles, or held low.
   * - beat checker
     - Compares every beat taken on ``lc_`` with the model's next beat for its tag: bits, count, all three soft
       values (unused ones must be zero) and all eight status bits. Order is kept within a tag and free across
       tags. A beat for a tag with no channel, a beat past the end of the list, and a beat that is still
       missing when the run's wait runs out are errors. For a channel flagged for it, the beats between two
       beats of other tags on its lane must number one switching period of 256 samples, one per symbol.
   * - ring master
     - Sends four-byte frames with a one-cycle gap, and checks each returned frame in order: hop count less
       one, command bits and address unchanged, acknowledge and refused as the case expects, write data
       unchanged, read data equal to the bench's copy of the register under the register's field mask.
   * - Wi-Fi source and checker
     - Random data with valid in three cycles of four, from time zero. The bench keeps its own copy of the two
       stages: ``wifi_out_valid`` must equal ``wifi_in_valid`` two cycles earlier in every cycle, and
       ``wifi_out_data`` must equal the data of the last valid input that is at least two cycles old, in
       every cycle once a valid input has passed.
   * - reset monitor
     - Counts the ``dsp_clk`` edges at which ``dsp_rst_n`` was seen low. From the fourth such edge until the
       third edge after release, ``chan_ready`` and ``lc_valid`` must be low. Neither may be unknown after
       the first reset has acted.
   * - watchdog
     - Every run stops with ``BENCH FAIL`` after ``+watchdog`` cycles (default 2,000,000), and every wait in a
       run has its own limit.

The bench reads ``+test=NAME``, ``+seed=N``, ``+period_ns``, ``+watchdog=CYCLES`` and ``+data_dir=DIR`` (default
``tests/cases/bench/``). It writes no files and uses no DPI.

Stimulus and expected beats
---------------------------

``tests/cases/bench/gen_bench.py`` builds each run's channels from the model's packet generator and runs each
channel through the model's channel sequencer, which returns the beats the ``lc_`` port must deliver for that
channel whatever the timing. It writes three files per run, which the bench loads with ``$readmemh``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``NAME_chan.hex``
     - a header word, the two coefficient sets, and eight 64-bit words per channel: settings, sync word or
       access address, sample and beat windows, the rate-switch marks, a parameter, and the placement
       (lane, slot, tag, phase, interval, start delay, flags, samples to send)
   * - ``NAME_samples.hex``
     - 24-bit samples, I in the upper 12 bits
   * - ``NAME_beats.hex``
     - 37-bit beats: bits, count, soft values, status

A stream placed on several contexts is stored once. Where a case states the bits sent (LE, EDR and most BR
channels), the generator also holds the model's delivered bits to the bits sent, so a model fault shows before
the bench runs. The files take about 1.6 MB together. They are regenerated with
``python3 tests/cases/bench/gen_bench.py`` after any model change.

Every channel starts on a freshly enabled context, because an enable clears the context's record and the model
starts from the mode's initial state. A run is divided into phases. In each phase the bench stops and
reconfigures the contexts it reuses, enables them, waits until STATE reads running, starts the streams, waits
for every sample to be taken and every beat to arrive, and then waits 400 cycles in which no further beat may
come.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - run
     - traffic
     - checks besides the beats
   * - ``workload``
     - one BR and one LE 1M packet of about 12,500 samples, one per lane at one sample per cycle with
       ``lc_ready`` high. Then EDR 2M, EDR 3M and LE 2M contexts, three per lane, at 8 Msps with rate switches.
       Then one BR context per lane (EOP_THR 40) at one sample per cycle: 12,800 samples of silence, 12,800
       samples of noise at 20 LSB per component, and ten BR packets of 200 payload bits at 900 LSB, 200 to 400
       samples apart, under the same noise
     - ``lane_samples_per_kcycle``, the idle streams give no beat, ``traffic_end_ns``
   * - ``br``
     - BR packets ended by power and by maximum length, EDR contexts that receive basic-rate packets, a
       channel at -45 kHz, rates from one sample per cycle to one per three cycles; a second phase under 50%
       random stalls. A third phase of clean packets at idle_before 408 whose timing blocks are flat
     - SYNC_LOSS, LENGTH_END and BASIC_RATE beats
   * - ``edr``
     - EDR 2M and 3M packets at one sample per cycle, one with two packets back to back, and one at one
       sample per two cycles. Then four weak packets per lane (5 LSB, AGC gain code 7) at +60 and -60 kHz
       with the longest guard time, 5.25 us, so the sync sequence comes late, ended at MAXLEN. Then EDR 2M and
       basic-rate packets at 700, 1,000 and 1,900 LSB under DPSK_THR 32. Last, an EDR 3M stream at one sample
       per cycle on each lane beside a copy at 25 or 26 cycles a sample, whose packets end by power
     - every rate switch seen, ``rate_switch_cycles`` (first phase); all six level packets delivered as sent;
       the slow copies' beats equal the fast ones'
   * - ``dual_switch``
     - on each lane two EDR contexts whose sync windows close one cycle apart, interleaved with two busy BR
       contexts, all at one sample per cycle, ``lc_ready`` high
     - ``dual_switch_cycles``
   * - ``le``
     - LE 1M and 2M at +150 and -150 kHz, preamble detection in period 1 and in period 3, four contexts per
       lane interleaved at one sample per cycle, and two of them again at 8 Msps in a second phase. Two more
       phases send eight LE packets twice, at amplitudes a hair apart whose largest search power lies just
       below and just above the preamble threshold over the first three microseconds of the preamble. Two last
       phases send eight clean LE packets at 1,000 LSB that start after silence or at a context's first sample,
       at one sample per cycle and at 8 Msps
     - every access-address and payload bit (held to the bits sent by the generator); the packet below the
       threshold is detected later than the one above it
   * - ``four_ctx``
     - four LE 1M and LE 2M contexts on every lane at 8 Msps. Then on every lane a long BR packet at one
       sample per cycle beside a short one at one sample every five cycles
     - ``chan_ready`` never falls in the first phase. In the second, the busy context gives way after 256
       samples: 32 or 33 beats between beats of the slow one, at least four times
   * - ``interleave``
     - four BR contexts per lane, tags A, B, C, D at one sample per cycle
     - ``chan_ready`` high until some context has delivered 220 samples
   * - ``backpressure``
     - ``lc_ready`` held low until every busy lane has kept ``chan_ready`` low for 300 cycles, then released.
       An EDR stream whose stall starts 40 samples before the end of its sync window. A phase under 70% random
       stalls. Two phases, one lane each, of three EDR 2M packets at two samples every three cycles under 92%
       random stalls, so reading stops and restarts at the port's pace while samples arrive
     - the buffers fill
   * - ``resets``
     - ``dsp_rst_n`` alone in mid-traffic, with the next samples offered through the reset. ``ring_rst_n``
       alone in mid-traffic with frames passing. Fresh channels after each
     - port rule, ``chan_ready`` back within 8 cycles and the first offered sample taken, frames during the
       ring reset unacknowledged and unperformed, enables cleared and fields kept, DROPS counts the samples of
       the stopped contexts. Then every context disabled by CTL clears back to back or by a ring reset, 0 to
       460 cycles after the first rate switch's window end, each followed by a fresh session, which must equal
       the model, and no design assertion
   * - ``ring``
     - register access, frames for other nodes, writes against running, stopping and starting contexts, a
       disable in mid-packet and a fresh start of the same channel
     - refused writes read back unchanged, re-enable refused while STOPPING, coefficients refused while a
       context runs
   * - ``mixing``
     - one channel of each mode alone at 8 Msps, alone at one sample per cycle, with three other contexts at
       mixed rates, and the same under 60% stalls; unmatched tags on every lane
     - identical beats in every condition, DROPS exact and saturating at 255
   * - ``eop``
     - two packets back to back on one context in BR, LE 1M (maximum length), EDR 2M and LE 2M, streams that
       end shortly after the last packet. Then, on the model check's coefficients: LE 1M ended at MAXLEN 54 to
       57 with EOP_THR 8, on one context of each lane at one sample per cycle and on four contexts of a lane at
       one sample every three cycles; weak BR packets after a low block (EOP_THR 100); short and cut LE 1M
       packets whose preamble starts 10 to 13 samples into a power block; weak BR and EDR on four contexts of a
       lane; LE 1M packets at 50 to 700 LSB that end a few samples into a power block, whose lowest sample limit
       caps the next block's gain code, on the last context of each lane at one sample every three cycles and on
       lane 0 also at one sample per cycle
     - both packets found; nothing after a LENGTH_END beat until the next SOP; no design assertion; the last
       decisions before each power end read the noise at the capped code

The ``ring`` run stops ``dsp_clk`` for a while to hold a context in STOPPING or STARTING, because the ring cannot
otherwise be held in those states for a whole frame.

Figures
-------

``FIGURE lane_samples_per_kcycle N`` (run ``workload``). The run measures the lane rate in three windows: the long
packets, silence and noise. In each, after 2,000 cycles for the pipeline to fill, the bench counts the samples each
lane takes over 10,240 cycles. N is the least count over the lanes and windows times 1,000 divided by 10,240,
rounded down. The long packets' start, and for LE the replay after the preamble search, fall before their window
and their end after it, so that window holds no replay. Each idle stream lasts beyond its window at one sample per
cycle. The noise keeps every block far below EOP_THR, so no packet can start in either idle window. The bench
prints each window's count per lane and the fewest samples taken in any 1,000 cycles of it. The short BR packets
are measured the same way and printed, but do not count towards N.
An LE replay pauses intake as a rate switch does: with several short LE packets in the window we measured 9,553
samples in 10,240 cycles on the LE lane.

``FIGURE traffic_end_ns N`` (run ``workload``) is the simulation time at which the traffic phases end and the idle
channels begin. Sign-off's power analysis takes its activity from the run up to that time, so that the idle
windows do not lower the power figure.

``FIGURE rate_switch_cycles N`` (run ``edr``). For each rate switch, the number of ``dsp_clk`` cycles from the
edge at which the last sample of the DPSK sync window is taken on ``chan_`` to the edge at which the context's
first beat with RATE_SWITCH is taken on ``lc_``. The sample index is the model's (the last sample the sync
correlator reads, 88 samples after the nominal sync start). Later samples follow at the stream's rate and
``lc_ready`` stays high, so N covers correlation, replay, pipeline latency and the output port. N is the
longest switch of the run among streams at one sample per cycle. A slower stream adds the wait for its own next
samples, so its switches are printed but not counted.

``FIGURE dual_switch_cycles N`` (run ``dual_switch``). For each lane, from the earlier of the two sync-window
ends to the later of the two first RATE_SWITCH beats. N is the longest over the lanes.

Results
-------

The runs below were made by sign-off's bench check in Verilator on the frozen RTL (8631f5b), with the bench and
stimulus of 957904e. Times are wall-clock seconds of one run on one thread, and beats are the expected beats that
the scoreboard saw delivered, summed over the channels. Every run also passes in the four-state simulator
(``make bench-sim``).

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 14 48

   * - run
     - result
     - seconds
     - beats
     - figure
   * - ``workload``
     - pass
     - 2.3
     - 3,823
     - ``lane_samples_per_kcycle`` 1000
   * - ``br``
     - pass
     - 0.3
     - 920
     - 
   * - ``edr``
     - pass
     - 0.3
     - 720
     - ``rate_switch_cycles`` 1025
   * - ``dual_switch``
     - pass
     - 0.3
     - 2,370
     - ``dual_switch_cycles`` 1120
   * - ``le``
     - pass
     - 2.1
     - 319
     - 
   * - ``four_ctx``
     - pass
     - 1.2
     - 1,692
     - 
   * - ``interleave``
     - pass
     - 0.3
     - 1,270
     - 
   * - ``backpressure``
     - pass
     - 0.5
     - 2,583
     - 
   * - ``resets``
     - pass
     - 0.4
     - 672
     - 
   * - ``ring``
     - pass
     - 0.3
     - 146
     - 
   * - ``mixing``
     - pass
     - 3.3
     - 599
     - 
   * - ``eop``
     - pass
     - 0.2
     - 643
     - 

The twelve runs take about 11 seconds together. With the earlier stimulus of the ``workload`` run, which held
several short LE packets in the window, the LE lanes took 9,553 and 9,605 samples in 10,240 cycles, because each
LE replay pauses intake.

Coverage. Sign-off's coverage check measures 99.3% of the RTL's lines and 97.9% of its branches over the twelve
runs (whole sign-off run of R6), against 90%. We exclude nothing. The check itself leaves out two points in
constant functions or in code that constants switch off.

We saw every check of the bench fail once on a bad input. The beat checker failed on the stale model data of an
earlier build. On a stand-in for the top built only for this purpose, the Wi-Fi checker failed on a pipe of three
stages and the port rule failed on a ``chan_ready`` that closed one edge late. The STATE read-back and the
refused check failed on the ring node where it keeps a cleared STARTING context out of STOPPED, the case listed
below as not checked.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - finding
     - run
   * - DR-1
     - ``mixing``
   * - DR-2
     - ``mixing``, every mode
   * - DR-3
     - ``four_ctx``
   * - DR-4
     - ``mixing`` in LE modes, ``le``
   * - DR-5
     - ``backpressure``
   * - DR-6
     - ``interleave``
   * - DR-7
     - ``workload``
   * - DR-8
     - ``dual_switch``
   * - DR-9
     - ``le``
   * - DR-10
     - ``ring``, ``resets``
   * - DR-11
     - ``resets``
   * - DR-12
     - ``resets``
   * - DR-13
     - ``ring`` (disable in mid-packet, fresh start equals the model) and the four-state simulation
   * - DR-14
     - no bench run (lane count)
   * - R2-1
     - ``backpressure`` (stall inside an open sync window)
   * - R2-2
     - ``edr`` (figure from the buffering of the last sync sample), ``eop`` (stream ends)
   * - R2-3
     - ``eop``
   * - R2-4
     - ``resets``
   * - R2-5
     - ``ring``
   * - R2-6
     - ``resets``

Four-state simulation
---------------------

``tests/fourstate/fourstate_tb.sv`` runs ``bdm_top`` in four states from an unknown start. Every input is
driven from time zero. After both resets it configures one basic-rate context per lane and sends 600 samples on
every lane, so that the first switch into each context meets a record that was never written. It fails with
``$error`` if ``chan_ready``, ``lc_valid`` or ``wifi_out_valid`` is unknown at any ``dsp_clk`` edge from the
fourth on, or ``ring_out_frame`` at any ``ring_clk`` edge from the fourth on. The simulator command belongs in
``tools/``.

On the RTL above, no control output was unknown after reset (7,815 checks, seeds 1 and 2). The simulation still
ends with a failure, because the carrier's assertion ``single_hit`` in ``bdm_nco`` fires at the first two
``dsp_clk`` edges, while its reset is itself still unknown. With ``ring_in_frame`` left unknown, or with
``dsp_rst_n`` never asserted, the bench reported unknown control outputs and failed, as it must.

Release 1.1 bench
-----------------

Release 1.1 (ECO 1, ``eco_soft_range.rst``) keeps this bench and changes it through ``eco/2_bench.patch``, which
``make eco-src`` applies to a copy of the tree together with the model and RTL patches:

- Every stimulus and expected-beat file is generated again from the patched model.
- The beat checker fails any beat whose soft values hold -128 (8'h80) in any of the three positions, in every
  run, and the ``edr`` run prints how many soft values of each DPSK bit were -127 and +127.
- The ``edr`` run has a third phase of directed packets on both lanes. A pi/4-DQPSK packet of 64 symbols on whole
  steps and an 8DPSK packet of 128 symbols, whose half steps are tuned with the model, put -127 and +127 on both
  pi/4-DQPSK soft positions and on all three 8DPSK positions. The generator stops if any position lacks
  either value. The bench keeps its twelve runs.
- The slicer unit test compares all 65,536 differential phases in both modes, then 1,500 random phases.
- ``tests/eco/slicer_mutants.py`` runs that unit test on every one-bit mutant of the soft-value saturation
  (the compare constants and saturated values of both bounds, and each compare's result inverted and stuck).
  A mutant that it does not kill must be proved equivalent.

On the frozen RTL with the model and bench patches, seven of the twelve runs fail with soft values of -128 where
the model gives -127. With the RTL patch as well every run passes (``runs/eco1.rst``).

Release 1.4 bench
-----------------

Releases 1.3 and 1.4 change the bench through the patches in ``eco2/`` and ``eco3/`` (the lane repairs' run
records). Release 1.4's ``workload`` run adds the idle windows of the lane-rate figure above and prints
``traffic_end_ns``. On release 1.3's RTL the figure falls to 480 (silence 500, noise 480 per 1,000 cycles), and on
release 1.4's it is 1000 in every window.

Sign-off's function checks of release 1.4 (``make signoff-1.4`` at 784e1ab): every run passes, with
``lane_samples_per_kcycle`` 1000, ``rate_switch_cycles`` 1029 and ``dual_switch_cycles`` 1238. Coverage is 99.40%
of lines and 98.10% of branches. Mutants are 28 of 30 over all modules and 19 of 20 in control logic. Three
mutants survive, each examined by a hand-made copy mutated in lane 1 alone:

- The interpolator mutant (``x_q[1]`` stuck at 1 in ``x_q + 8``) changes no output, because that bit reaches only
  sum bit 1, which the following shift by 4 drops. All 4,096 inputs were compared.
- The context store's read stage with an inverted reset value changes no output, by reasoning (as in release 1.1).
- The look-ahead mutant (``bdm_sync_word``, sweep starting at shift 1) gives the look-ahead of the register one
  decision older over 23 decisions instead of 24. That still covers the at most 15 strobes before a waived stop,
  so no beat changes. Only the cycles at which reading stops are waived move (the ``edr`` run ends 17 cycles
  earlier and the ``eop`` run 8). No check that the bench takes from the specification sees this, so it stays a
  survivor of the top-level bench. The sync-word unit test fails on it.

A fourth, the packet-end index loaded while the pending end is cleared (``bdm_lane_seq``), survived the function
run of the same copy and the 900 MHz sign-off run, and was proved equivalent in the 850 MHz sign-off run. The index is read only while ``eop_pending``
is set, and every extra load clears it, so the two values agree whenever the index is read.

Release 1.5 bench
-----------------

Release 1.5 changes the bench through the patches in ``eco4/`` (the third lane repair's run record). The bench and
its stimulus generator are those of release 1.4, and the stimulus is generated again from release 1.5's model. The
new tests of the repair are in the model check and in the lane and discriminator unit tests, not in this bench.

Sign-off's function checks of release 1.5 (``make signoff-1.5``): every run passes, with
``lane_samples_per_kcycle`` 1000, ``rate_switch_cycles`` 1025 and ``dual_switch_cycles`` 1234. Coverage is 99.32%
of lines and 97.92% of branches. Mutants are 29 of 30 over all modules and 18 of 20 in control logic. The look-ahead
and context-store survivors are those of release 1.4 (above). The third survives the top-level bench:

- The lane controller's window start taken in every cycle in which no window clear arrives (``take_window_set``
  stuck at 1 for ``window_start``). A copy mutated by hand in both lanes fails the lane unit test: its window check
  reports windows taken from another context's state in ``mixed_8msps``, and ``a_seek_protected`` fires. In the
  top-level bench no beat changes and no assertion fires. Why its runs never reach a moved start was not traced,
  so the mutant stays a survivor of the top-level bench.

Release 1.6 bench
-----------------

Release 1.6 changes the bench through the patches in ``eco5/`` (the fourth lane repair's run record). The bench and
its stimulus generator are those of release 1.5, and the stimulus is generated again from release 1.6's model. The
new tests of the repair are in the model check and in the lane, sequencer and discriminator unit tests, not in this
bench.

Sign-off's function checks of release 1.6 (``make signoff-1.6-900``): every run passes, with
``lane_samples_per_kcycle`` 1000, ``rate_switch_cycles`` 1025 and ``dual_switch_cycles`` 1235. Coverage is 99.33%
of lines and 98.05% of branches. Mutants are 28 of 30 over all modules and 18 of 20 in control logic (29 of 30 in the
850 MHz run's draw). The survivors are those of release 1.5: the look-ahead sweep starting at shift 1, the interpolator mutant, the context store's
inverted reset value and the lane controller's window start taken in every cycle (above). The three-lane bench on
the same function passes every run (1000, 1037, 1154). Its ``dual_switch`` run failed on a first form of the
basic-rate mend, which moved the sync window with the strobes, because the lane controller then took two urgent
contexts in the wrong order (``runs/eco5.rst``).

What is not checked
-------------------

- The ring latency. The interface specification gives one ``ring_clk`` cycle per node, but the acknowledge and
  refused bits travel in byte 1, which leaves the node before byte 3 (the data that decides a CTL write) has
  arrived. The bench checks frame order and content only.
- STARTING followed by a clear. The interface table makes the context STOPPED at once, although its stopped
  bit may still date from before the enable. The bench checks only that the clear is taken and that fields
  are refused until STATE reads stopped.
- Context switches per 1,000 samples in ``four_ctx``. Switches are not visible at the ports, except for the
  256-sample period of a busy context, which shows in the order of its beats.
- Whether a beat offered while ``lc_ready`` is low is held until it is taken, as the interface specification
  asks.
- The scan ports.

Three-lane bench
----------------

The three-lane derivative (note Three-lane derivative) runs this bench on its own copy of the tree. The copy
carries ECO 1's patches and then the derivative's, among them ``bdm3/2_bench.patch`` for the bench and
``bdm3/3_generator.patch`` for the generator. The patched bench has ``L`` = 3 and 26 scan ports. The patched
generator writes the three-lane stimulus into ``tests/cases/bench3`` of the copy. ``make bdm3-design`` makes the
copy, runs the generator (about 15 seconds) and writes ``build/bdm3/design.json``, whose twelve runs read that
folder. The stimulus is generated by the build and is not committed. ``make bdm3-bench`` runs sign-off's lock,
design and bench checks on it, and ``make bdm3-function`` adds coverage and mutants.

Every check of the release bench is kept, and lane 2 carries traffic in every run:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - lane 2
   * - ``workload``
     - an LE 2M packet of 3,100 bits at one sample per cycle, so all three lanes stream at full rate through
       the window, then EDR 2M, EDR 3M and LE 2M contexts at 8 Msps like the other lanes
   * - ``br``
     - two BR packets at one sample every two cycles, an exact-match channel, and in the stall phase an EDR
       context receiving basic rate and a BR packet ended at MAXLEN
   * - ``edr``
     - EDR 2M with two packets and EDR 3M, both at one sample per cycle, which count towards
       ``rate_switch_cycles``; four weak packets and both directed packets, as on the other lanes
   * - ``dual_switch``
     - a pair of EDR contexts beside two busy BR contexts, as on the other lanes (below)
   * - ``le``
     - four contexts mixing LE 1M and LE 2M, so the lane changes coefficient set between contexts, one LE 2M
       context at 8 Msps, and the threshold packets
   * - ``four_ctx``
     - four LE contexts at 8 Msps, the switching-period phase, and a third phase with held samples (below)
   * - ``interleave``
     - four BR contexts with interleaved tags
   * - ``backpressure``
     - an LE 2M stream in the long stall, an EDR 2M stream that stalls inside its sync window together with lane
       0's, an EDR 3M stream under 70% stalls, and its own phase of a port slower than the beats
   * - ``resets``
     - BR through the demodulator reset, EDR 2M and LE 1M cut by the ring reset (with their DROPS), and a fresh
       LE 1M channel after it
   * - ``ring``
     - the channel that is written against while running, disabled in mid-packet and restarted (context 8)
   * - ``mixing``
     - LE 2M, BR and EDR 2M alone at 8 Msps and at one sample per cycle, four contexts of mixed rates, and 200
       unmatched samples, so DROPS is checked exact on lane 2 and saturated on lane 1
   * - ``eop``
     - two EDR 3M packets back to back

No two enabled contexts of one lane share a tag in the three-lane stimulus. The release stimulus has one such
case, in phase 2 of ``edr`` on lane 0, where a new context takes tag 3 while the context of the phase before still
holds it. The interface specification does not say which context takes the samples, and that run relies on the
lower slot taking them.

New checks
~~~~~~~~~~

- Output order. After the long stall of ``backpressure`` all three lanes hold beats, and for 18 beats each grant
  must go to the lane after the one granted before. A lane granted twice in a row is still reported as before.
- Pairs that meet. The two EDR contexts of each lane stop offering samples at the last sample of their sync
  windows until the pairs of all lanes have reached it, and are then released together. The first windows of
  the three lanes must close within 4 cycles of each other, so six rate switches load the context SRAM port at
  once. The run also prints ``rate_switch_cycles`` over its six single switches.
- Switch order. On every run, when a rate switch's first RATE_SWITCH beat arrives, no other switch of the same
  lane whose sync window closed earlier may still be waiting for its own.
- Held samples. In the third phase of ``four_ctx`` each lane runs a long BR stream at one sample per cycle beside
  an LE 2M stream at one sample every four cycles that stops in mid-payload. Its last 16 samples follow a pause of
  5,120 cycles and carry the packet's last beats. They may be served no earlier than 4,096 cycles after the
  first of them is taken, and all beats must have arrived 5,120 cycles after the last, while the lane still
  streams the BR channel. We measured 4,250 to 4,255 cycles after the first.

Each new check was seen to fail once. The order check failed on an arbiter that alternates between lanes 0 and 1
while lane 2 waits (``lane 0 granted after lane 1``), which passes the two-lane check. The pairs check failed at 24
cycles apart before the pairs waited for each other. The switch-order check failed on the window end of
``bdm_lane_seq`` with ``want_power`` inverted (``tag 1 switched rate ahead of tag 3, whose sync window closed 5
cycles earlier``). The held-sample check failed on the wait counter cleared while samples are held (3 beats
missing at the deadline) and, with ``WAIT_LIMIT`` set to 2,048, on samples served 2,202 cycles after the first.

Results
~~~~~~~

Sign-off's function checks (``make bdm3-function``, run B2 of the three-lane function record) on 7dbbc16, in
Verilator. Seconds are wall-clock per run, four runs at a time on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 14 48

   * - run
     - result
     - seconds
     - beats
     - figure
   * - ``workload``
     - pass
     - 1.9
     - 7,337
     - ``lane_samples_per_kcycle`` 1000 (10,240 samples on each lane)
   * - ``br``
     - pass
     - 0.3
     - 1,398
     -
   * - ``edr``
     - pass
     - 0.7
     - 2,850
     - ``rate_switch_cycles`` 1033
   * - ``dual_switch``
     - pass
     - 0.3
     - 3,555
     - ``dual_switch_cycles`` 1026, ``rate_switch_cycles`` 1025
   * - ``le``
     - pass
     - 1.3
     - 1,537
     -
   * - ``four_ctx``
     - pass
     - 1.5
     - 7,595
     -
   * - ``interleave``
     - pass
     - 0.3
     - 1,905
     -
   * - ``backpressure``
     - pass
     - 1.1
     - 3,637
     -
   * - ``resets``
     - pass
     - 0.4
     - 718 required
     -
   * - ``ring``
     - pass
     - 0.3
     - 146 required
     -
   * - ``mixing``
     - pass
     - 4.2
     - 3,028
     -
   * - ``eop``
     - pass
     - 0.2
     - 818
     -

The twelve runs take 12.7 seconds together. Every run also passes in the four-state simulator
(``make bdm3-bench-sim``, 13 seconds for the twelve). Coverage is 99.27% of lines and 97.90% of branches, with nothing
excluded. Mutants are 29 of 30 over all modules and 17 of 20 in control logic. The four survivors change no
output, as the function record explains.

Not checked on three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release list above holds for three lanes as well.
- The context SRAM port's grant order between lanes is not visible at the ports. The pairs that meet load it
  from three lanes at once, and only the switch figures show its delay.
- The switch order is checked between rate switches only, not against LE replays.
