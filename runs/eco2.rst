ECO 2: lane repair
==================

Release 1.3 mends seven faults of the lane, each shown on release 1.1's function with the inputs that exposed it.
Where the RTL matched the reference model bit for bit the model was wrong too, and both are changed together. The
frozen RTL, bench and ECO 1's patches stay as they are. The model, RTL and bench changes are the patches in
``eco2/``, applied after ECO 1's to a copy of the tree (``make eco2-src``), whose bench stimulus and unit vectors
are generated again from the copy's own model. The function is laid out afresh (``runs/eco2_layout.rst``).

Each test below was run on the copy without the mend and failed, and passes with it. Commands run in the copy.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - fault
     - cause
     - mend (model and RTL)
   * - clean BR and EDR packets decoded with wrong bits or one bit late
     - at each 64-sample block end the discriminator took the phase of the largest of eight timing sums, also
       when a run of equal bits had made them flat, and the tie rule moved the strobe several samples
     - ``tau_next`` moves only when the largest sum exceeds the smallest by more than 32. The RTL registers the
       extremes of phases 0 to 6 before the block end and moves ``tau_next`` one cycle later
   * - clean LE packets lost when the gain code of their first block is not the one the search depended on
     - a block after silence took gain code up to 7, so the preamble was clipped, and the search threshold
       16 PRE_THR^2 was reached only by over-gained first blocks
     - in LE contexts no sample takes a gain code under which it saturates, and the search detects at
       P >= PRE_THR^2
   * - a packet ended at MAXLEN ended a second time
     - the packet end by power was taken from the filter output while the MAXLEN decision of an earlier
       sample was still in flight, and the late end did not clear it
     - a second low block opens a pending end that is taken only once every earlier decision is out, and
       only while the packet is still open
   * - a packet that starts after a low block ended wrongly and fired ``a_window_forward`` and
       ``a_one_event``
     - the stop behind the next block end was asked for only in packet states, after the match decision had
       left the detector, so at one sample per cycle reading had already passed that block end
     - reading stops behind every block end after a low block in ``search``, ``le_access`` and the packet
       states (``a_power_stop`` asserts it); stop windows do not make a context urgent
   * - beats after a DPSK packet depended on the switch pattern
     - in ``dpsk`` the discriminator's delay line was not fed while every warm-up refilled it, and its timing
       sums, added to again by the correlation pass, passed their 11 bits in the model
     - the discriminator takes every sample in every state, and its sums saturate at 2047
   * - no DPSK_THR told basic-rate from EDR packets over the signal level
     - the correlator compared the absolute peak, which grows with the square of the level
     - ``found`` when 256 times the peak exceeds DPSK_THR times the window's energy; DPSK_THR 32
   * - ``h_in_order`` and ``a_seek_taken`` fired when a context was disabled during its rate switch or replay
     - both assertions held for a context whose enable had fallen
     - both hold only while the enable stands

Tests before and after
----------------------

Model check (``python3 tests/model/check_model.py --seeds 2 --jobs 3``), each new group::

   before: BR clean at idle_before 408: 103/120 packets as sent (the same for EDR 2M and EDR 3M)
   after:  BR clean at idle_before 408: 120/120 packets as sent, 120/120 for EDR 2M and EDR 3M
   before: LE 1M clean packet start at idle_before 0 to 63 and 400 to 431, seeds 100 to 102: 267/288 delivered intact
           LE 2M ...: 219/288 delivered intact
   after:  288/288 and 288/288
   before: EDR 2M seeds 30,31,32,33 switch every 5 reads: DIFFERENT discriminator outputs (41 of 41 cases)
           record save failed: sums[2]=2072 does not fit 11 bits
   after:  same (41 of 41)
   before: basic rate at 700 LSB: 1/20 ... 1000: 20/20 ... 1400: 1/20 ... 1900: 0/20 delivered as sent (DPSK_THR 40)
   after:  all eight level lines 20/20 delivered as sent (DPSK_THR 32)

The whole default run of the repaired copy ends ``1256 passed, 0 failed`` (the packet-end mend changes no model
line). At the four starts that first exposed the fault (idle_before 400, 408, 416 and 424, 1,440 packets) the timing sweep went from
102 failed to 2, two EDR 3M packets at idle_before 416 (seeds 4 and 17) with one wrong DPSK payload bit each,
whose sync window holds clipped filter samples. Moved by every sample from 400 to 424 (``--timing-sweep``, 9,000
packets), the sweep still fails::

   BR     2914/3000, wrong at 403 (3), 404 (7), 405 (1), 409 (16), 410 (19), 411 (20), 412 (10), 418 (2), 419 (5), 420 (3)
   EDR 2M 2916/3000, the same starts
   EDR 3M 2908/3000, the same starts and 413 to 418
   9634 passed, 262 failed

The same cases on release 1.1's model (the check's ``timing_cases`` and ``run_timing_case`` run in a scratch script
against ECO 1's model, not committed) gave 730 wrong, 1 to 35 at every start from 403 to 424, so the flat-block
rule cuts the misses by 64% and no start is worse. The phase can still walk at a block end with sums above the
spread limit before the match, and the hold still starts at k + 16. The first fault is therefore mended for the
inputs that exposed it and only partly for the sweep, and the sweep stays a listed miss outside the default check.

Bench (``signoff run signoff/bdm_eco2.toml --only design,bench``), the new phases on the old RTL::

   br, flat timing blocks:       ERROR tag 1 beat 18 ... (beats 18, 30 and 42), BENCH FAIL: 13 errors
   edr, stream beside slow copies: ERROR tag 2 beat 151: got bits 001 ... expected bits 000, BENCH FAIL: 175 errors
   edr, three levels:            no DPSK_THR from 0 to 255 handles all six packets on the old compare
   le, packet starts:            BENCH FAIL: 111 errors
   eop, MAXLEN 54 to 57:         68, 69, 70, 71 beats against 54 to 57, [6021] ERROR extra beat 54 of tag 1
   eop, weak BR and short LE:    a_window_forward; in the four-state simulator also a_one_event (14) and a_hold_ahead (11)
   resets, disables:             bdm_lane_ctrl.sv:513 [ProcAssertFail] (a_seek_taken), bdm_dpsk_sync.sv:429 [ProcAssertFail] (h_in_order)

On the repaired copy every run passes. The bench allows twelve runs, so the new cases are phases of the existing
runs ``br``, ``edr``, ``le``, ``resets`` and ``eop``.

Unit tests: the discriminator test gained a run of 30 equal bits (17 failures on the old RTL) and four replays from
inside a block (state check 8 failed); the sync correlator's vectors put DPSK_THR on each window's edge; the lane
sequencer test gained cases 9 and 10 (186 and 67 failures and ``a_sync_order`` on the old sequencer); the replay
buffer's AGC vectors have two LE slots (629 mismatches against the old vectors).

Figures and costs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.3
   * - lane rate, rate switch, two switches
     - 1,000, 1,025, 1,120
     - 1,000, 1,025, 1,234
   * - synthesized cells (two lanes, the same script)
     - 103,624
     - 105,881

The two-switch figure rises because a search over low blocks now stops at each block end until the decisions in
flight are out, and the discriminator drains in ``dpsk``. The measured-results table of the algorithm notes was
run again on the repaired model (``--seeds 8 --payload 300``).

Open and unchecked
------------------

- The timing hold still starts at k + 16. A hold from the match itself lost more packets under carrier offset in
  the model (8 of 216 at 20 dB and 75 kHz against 3), so a block end with non-flat sums in those 16 samples can
  still move the phase.
- The 262 misses of ``--timing-sweep`` above.
- The gain cap was tried in every mode (a branch of the repair, not taken). It cleared the two EDR 3M misses and
  six clean BR and EDR packets lost at idle_before 410 and 411, and every clean row stayed clean, but one noisy EDR
  2M packet at 14 dB and +75 kHz (seed 304) then fell back to basic rate: the clipped block before its window had
  lifted 256 x peak to 84,992 against 81,568, and unclipped it read 68,608 against 73,856. The measured-results run
  then fails, so BR and EDR keep the block rule.
- The 32 of DPSK_THR leaves 4% to one EDR 2M packet at 14 dB (33.3).
- In ``search`` over blocks below EOP_THR a full-rate stream is read at about half rate (estimated, not measured).
- Sign-off's mutant run of release 1.3 (``runs/eco2_layout.rst``) left two survivors in the new gain-cap logic of
  the replay buffer: ``agc_limit[10]`` stuck at 1 (survivor 26) and the update condition of ``agc_limit`` inverted
  (survivor 99, control). The replay buffer's unit test already failed on both (128 and 956 mismatches, from its
  fixed strong sample in block 0), but sign-off counts only the bench, where lane 0's slot 3 never saw a block
  whose lowest sample limit lies below the next block's code in a way that reaches a beat. The eop run's phase 8
  now sends LE 1M packets that end a few samples into a power block, so that the block's limit caps the next
  block's code and the flushed decisions at the power end read the noise at that code. On hand-made copies of the
  buffer, built into lane 0 only, the run fails with 7 wrong beats (bit 1 of slot 3's limit forced high) and 31
  (limit updated in every cycle but the context's own), and it passes on the true RTL. The margin for the first is
  thin: small soft-value changes on one context. Sign-off's own mutants were not run against the new phase, so
  whether they are caught is not known. The unit test also gained capped blocks on slot 3 alone and between other
  slots, with and without idle cycles. The third survivor (91, the context store's read stage reset value) is
  release 1.1's.
- The bench's twelve-run limit puts every new case into an existing run as a phase of its own.
