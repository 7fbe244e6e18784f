ECO 4: third lane repair
========================

Release 1.5 mends three faults that release 1.4 left in the lane, each shown on release 1.4's function with the
inputs that exposed it. The model and the RTL change together and stay bit-exact. The frozen RTL, the bench and
the patches of ECO 1, ECO 2 and ECO 3 stay as they are. The model, RTL and test changes are the patches in
``eco4/``, applied after those of the earlier ECOs to a copy of the tree (``make eco4-src``), whose bench stimulus
and unit vectors are generated again from the copy's own model. The three-lane derivative's copy is made from this
copy. The function is laid out afresh (``runs/eco4_layout.rst``).

Each test below was run on release 1.4's copy, where it failed, and passes on the repaired copy.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - fault
     - cause
     - mend
   * - a stop waived in a search became the window of another context: ``a_protected``, ``a_window_forward``,
       ``a_power_stop`` and ``a_seek_protected`` fired on four contexts searching silence while the lane switched
     - the match look-ahead's sweep is not part of the correlator's ``idle``, so the lane controller drains and
       swaps while it runs. Its waiver reached the sequencer after ``unit_ctx`` had changed, the sequencer still
       held the old context's state, and the controller wrote the moved row into the context it now held
     - the lane controller drops every window set, window clear and seek that arrives in ``S_LOAD`` or with
       ``state_load`` or ``state_init`` (``bdm_lane_ctrl``). Before those cycles the old context still owns
       ``unit_ctx``, and after them the correlator and the sequencer have discarded the sweep. No drain cycle is
       added, and the model needs no change
   * - clean BR and EDR packets missed at some starts against the 64-sample timing blocks, most at +75 kHz
     - in ``search`` the strobe phase and the offset tracker acquire together. The timing sums measured ``|a'|``,
       the phase less the tracker's offset. Strobes at the wrong phase pull the tracker away (the first strobe of
       a packet after silence has a random angle, and the transitions of the preamble sit at the offset), a
       tracker that is off flattens the sums, and the carried half of the block before keeps the wrong phase. At
       +75 kHz the sums of a block are flat even with the tracker at zero
     - the sums measure ``|a - m|``, with m a running average of the phase over every sample whose product is
       above the floor (``discrim.py``, ``bdm_discrim``): after each sample m moves by (a - m) / 128, rounded half
       up. m follows the offset without decisions or strobes. The carry, the spread rule and the tracker are
       unchanged. The record grows by 16 bits (585 and 587 of 640)
   * - 56 of 1,200 BR and EDR packets at 20 dB and plus or minus 75 kHz missed, against 22 on release 1.3
     - the same coupled acquisition
     - the same mend: 8 missed

Tests before and after
----------------------

Model check (``python3 tests/model/check_model.py --seeds 2 --jobs 4``). The default check gains clean BR, EDR 2M and
EDR 3M packets at every start of a whole timing block (idle_before 400 to 463) at -75, 0 and +75 kHz, timing offsets
0, 0.37 and 0.75, seeds 0 to 4 (8,640 packets, of which the timing sweep already held 1,125), and the 1,200 packets at
20 dB and plus or minus 75 kHz of seeds 200 to 399, held to release 1.3's 22 missed::

   release 1.4 model: 17559 passed, 46 failed
     whole timing block:  45 of 8,640 missed, none wrong (in each mode 3 at -75 kHz, 1 at 0 Hz, 11 at +75 kHz)
     20 dB at +-75 kHz:   56 of 1,200 missed (BR 10 and 8, EDR 2M 11 and 10, EDR 3M 8 and 9)
   release 1.5 model: 17605 passed, 0 failed, 5 min 49 s at 4 jobs
     whole timing block:  0 of 8,640 missed, none wrong
     20 dB at +-75 kHz:   8 of 1,200 missed (BR 4 and 1, EDR 2M 1 and 2, EDR 3M 0 and 0)

The starts that the timing sweep leaves out at 0 Hz (idle_before 425 to 463, 900 and 1,000 LSB, seeds 0 to 19,
14,040 packets) were run once with a scratch script around the check's own case runner, not committed:
release 1.4 missed 21 (at idle_before 436, 444 and 452), release 1.5 misses none and decodes every bit.

Discriminator unit test (``make -C tests/unit/front discrim``): release 1.4's ``bdm_discrim`` against the new
vectors fails 402 of 14,065 checks, the first at the phase output of sample 312. The repaired unit passes all.

Lane test (``make -C tests/unit/lane lane``): 120 ``search_switch`` cases, 40 sets of four contexts (BR with
EOP_THR 8, EDR 2M or 3M, LE 1M, LE 2M) searching silence, each context at its own gap of 0 to 3 cycles between
samples, played at lane port spacings 1, 2 and 3. The test bench also checks every window the controller takes
against the context whose state the sequencer held when it computed it. On release 1.4's controller 5 of the 120
fail: ``a_power_stop`` in ``search_switch_04_3``, ``a_window_forward`` in ``search_switch_34_3``, and the window
check alone in ``search_switch_27_2``, ``search_switch_29_1`` and ``search_switch_39_1``. The first failure read
"context 1 took window 1 384..384 computed on the state of context 3". The repaired copy passes 146 of 146.

Lane timing (``make eco4-lane-timing``) is unchanged by the controller rule: on release 1.4's 26 cases the switch
cost and the disable figures were equal before and after it. Over all 146 cases of the final copy:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.4 (26 cases)
     - release 1.5 (146 cases)
   * - switches at sample spacings 1, 4, 16 and 50, mean and longest
     - 3,700, 79 to 85, 93 cycles
     - 88,348, 80 to 84, 94 cycles
   * - longest disable to the stopped bit, with and without back-pressure
     - 52 cycles in 1,040 disables
     - 54 and 52 cycles in 5,840 disables
   * - idle BR silence, BR and EDR noise, samples per 1,000 cycles (worst, mean)
     - 1000, 1000
     - 1000, 1000
   * - reading stops
     - 7 to 54 cycles
     - 1 to 54 cycles

The bench (``make eco4-bench``) passes every run: lane rate 1000 per 1,000 cycles, rate switch 1,025 cycles, two
switches 1,234 cycles. The three-lane derivative's bench on the same function passes too (1000, 1037, 1154).

How the timing mend was chosen
------------------------------

Each candidate was run on the model against the failing packets, then on the whole timing block, the 14,040 left-out
starts and the 1,200 packets at 20 dB, and the one taken on the whole default check. These were scratch runs of
copies of the model, not committed.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - candidate
     - result
   * - sums of ``|a[k] - a[k-8]|``, which no offset moves, restarted every block
     - 1,398 of the 8,640 block packets missed and 1,692 wrong: adjacent symbols of the same sign give nothing, and
       patterns such as 0011 peak half a symbol off
   * - the same with the carried half
     - 39 missed and 63 wrong
   * - the offset tracker skips strobes within 1/2 of a symbol's phase change of its centre
     - 30 missed, all at +75 kHz, where the first strobe after silence (product 66, angle -0.47 cycle) moved the
       centre by 2,866 at once
   * - the tracker held at zero in ``search`` until a block end confirms the phase
     - the +75 kHz packet traced was still missed: with the tracker at zero the sums of its blocks were flat
   * - a product floor of 1,024 for the tracker, and its error limited to 4,096
     - 6 of the 18 failing BR packets still missed
   * - in ``search`` the tracker follows a running mean of the phase over every sample
     - no packet missed, but 8,898 of the 22,680 block and left-out packets had wrong bits: the imbalance of the
       sync word's own bits biases the mean (by about 40 kHz in the packet traced), and the detector decodes with it
   * - timing sums against a running mean of the phase (mean shift 6)
     - no packet missed, 20 wrong
   * - the same with mean shift 7, each sample summed against the mean before its update (taken)
     - no packet missed or wrong in the block and the left-out starts, 8 of 1,200 missed at 20 dB, every other
       check passing
   * - the same, each sample summed against the mean after its update
     - no packet missed or wrong, 11 of 1,200 missed at 20 dB

The mean phase drives only the timing sums, not the decisions, so its data bias costs nothing in the detector, and
the tracker keeps its role and its record.

Noisy packets
-------------

The measured-results run of the algorithm notes (``--seeds 8 --payload 300``) passes on the repaired model. Rows that
changed, packets found and bit errors::

   row                     release 1.4    release 1.5
   BR 20 dB +75 kHz        7/8, 0         8/8, 0
   BR 14 dB 0              8/8, 6         8/8, 5
   BR 14 dB +75 kHz        7/8, 2         8/8, 2
   EDR 2M 20 dB -75 kHz    7/8, 0         8/8, 0
   EDR 2M 14 dB +75 kHz    8/8, 5         8/8, 4
   EDR 3M 14 dB -75 kHz    7/8, 192       8/8, 226

Every BR and EDR row at 20 dB now finds 8 of 8, and at 14 dB only EDR 3M at +75 kHz misses a packet (7 of 8, as in
release 1.4). The LE rows did not change.

Open and unchecked
------------------

- The lane case finds the controller fault by where switches fall against the sweeps: 5 of 120 cases failed on
  release 1.4, and a change of the drain or the record traffic can move the fault out of these streams. The window
  check makes the case fail on a wrong window before any assertion does.
- No run produced a seek in the dropped cycles, so the seek half of the controller rule and the stronger
  ``a_seek_taken`` were never seen to fail.
- The ``search_switch`` cases run with the output always ready. The stream was not run through the top-level bench
  on two, three and four lanes, whose unit bench of the top feeds random samples without model beats.
- Sign-off's mutant run on release 1.5 leaves a new survivor of the top-level bench, the controller's window start
  taken in every cycle without a clear. The lane unit test fails on it (verification notes, Release 1.5 bench).
- The timing hold still takes effect from k + 16 after a sync-word match, and the four-bit-error SYNC_THR 60 case of
  an earlier report was not rebuilt.
- The silence of the timing block is exact zeros, whose product has a constant angle and leaves the mean phase where
  it was. Real noise before a packet was run only in the noisy rows.
