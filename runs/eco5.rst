ECO 5: fourth lane repair
=========================

Release 1.6 mends three faults that release 1.5 left in the lane, each shown on release 1.5's function with the
inputs that exposed it. The model and the RTL change together and stay bit-exact. The frozen RTL, the bench and
the patches of ECO 1 to ECO 4 stay as they are. The model, RTL and test changes are the patches in ``eco5/``,
applied after those of the earlier ECOs to a copy of the tree (``make eco5-src``), whose bench stimulus and unit
vectors are generated again from the copy's own model. The three-lane derivative's copy is made from this copy.
The function is laid out afresh (``runs/eco5_layout.rst``).

Each model test below was run on release 1.5's copy, where it failed, and passes on the repaired copy.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - fault
     - cause
     - mend
   * - a packet after another on the same context was missed, because the mean phase of the first was carried
       into the search for the second (packet B of the named pair: m was -6,422 when B started)
     - m was cleared only by a reset or the initial state, and zero samples leave it as it is. The return to the
       search restarted the tracker, the detector and the correlator and freed the timing, but kept m
     - the free hold that comes with the return to the search clears m (``discrim.py`` ``hold``,
       ``bdm_discrim`` ``mean_clear``), between the same two samples in both: the sequencer sends it only once
       the lane has drained, and ``a_mean_clear_at_index`` checks that the last sample to pass the mean is the one
       before the hold's index. The sums' clock gate opens for the clear
   * - a basic-rate packet in an EDR context lost its first payload bit at some starts (128 of 1,536 packets at
       idle_before 400 to 463)
     - the header end was computed as ``k_det + 352``, but tau takes ``tau_next`` at every strobe until the hold
       acts, the match strobe included, so a block end just before the match or in the 16 samples after it moved
       the strobes that the anchor counts on. The basic-rate seek then met the last header bit as its first strobe
     - the basic-rate replay counts from ``header_end``, the index of the 44th strobe after the match, the one that
       observes the last header bit (``channel.py``, ``bdm_lane_seq``; a new 16-bit sequencer field, 601 and 603
       of 640 record bits). The discriminator takes that strobe's phase with a free strobe gap before the replay
       (``set_timing``, ``tau_load``), because the correlation pass leaves the gap of the window's last sample,
       which dropped the strobe at ``header_end - 8`` in 4 of the 1,536 packets. The sync window still counts from
       ``k_det + 352``, and the protected window starts 8 samples earlier than before, which covers two changes of
       the strobe phase (-4 to +3 samples each)
   * - clean BR and EDR packets still missed at some starts (the named cases, 9 of 8,100 at idle_before 454 over
       seeds 1000 to 1299)
     - the first products after silence come from the channel filter's transient, small and far off in angle.
       In the packet traced (seed 1228, BR, +75 kHz) the strobe at sample 464 read a = -30,579 and moved the
       tracker's centre to -2,798, the wrong way. The strobe phase was still wrong (tau 0 until block 639, 6 is
       right), the eye about the offset of +4,915 was small, and every strobe lay above the centre, so the
       decision-directed tracker locked near (mean - D) and the sync word reached 53 of 64 bits
     - while the discriminator's timing is free, a strobe counts as a one when a exceeds m, which needs no
       decision, instead of the centre (``channel.py`` ``OffsetTracker``, ``bdm_lane_seq`` ``track_above``). The
       error, gain, floor and limit stay. The discriminator gives m as the strobe sample was summed against and
       the hold after it with each sample (``out_mean``, ``out_held``), so the choice follows the sample and not
       the sequencer's state. In the traced packet the centre now reads 4,465 at sample 766 and the sync word
       61 of 64

Tests before and after
----------------------

Model check (``python3 tests/model/check_model.py --seeds 2 --jobs 6``). The default check gains three sets: two
named pairs of packets on one context and 800 random pairs (700 to 1,900 LSB, -75, 0 or +75 kHz each, timing
offsets 0, 0.37 or 0.75, 40 to 160 payload symbols, 400 to 2,500 zero samples between, both packets as sent),
basic-rate packets in EDR 2M and EDR 3M contexts at every idle_before from 400 to 463 (1,536 packets), and the
named late cases with clean packets at -75, 0 and +75 kHz over seeds 1000 to 1299 at idle_before 454 (8,100)::

   release 1.5 model: 27904 passed, 142 failed
     named pairs:           the second packet of each not found
     800 random pairs:      none wrong (the set does not catch the fault on release 1.5)
     basic rate in EDR:     128 of 1,536 wrong, 26 or 27 of 118 bits each
     named late cases:      12 of 12 not found
     seeds 1000 to 1299:    9 of 8,100 not found
     20 dB at +-75 kHz:     8 of 1,200 missed
   release 1.6 model: 28046 passed, 0 failed, 5 min 4 s at 6 jobs
     every set above:       none wrong
     20 dB at +-75 kHz:     4 of 1,200 missed

Runs outside the default check, each once with a scratch script around the check's own case runners, not
committed:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - set
     - release 1.5
     - release 1.6
   * - 4,000 random pairs (``--pairs 4000``) and the two named pairs
     - 1 second packet wrong (and the named ones)
     - 1 second packet missed, also missed alone at its start
   * - seeds 1300 to 1599, idle_before 400 + (seed - 1300) mod 64, three modes, three offsets, three timing
       offsets (8,100 packets, never used to choose the mend)
     - 3 missed (release 1.5 with the first mend only)
     - none wrong
   * - 6,000 random clean BR and EDR packets (700 to 1,900 LSB, -75, 0 or +75 kHz, idle_before 400 to 463,
       random phase and seed, 40 to 160 payload symbols)
     - 2 missed
     - none wrong

The packet that release 1.6 still misses is EDR 2M at 761 LSB, -75 kHz, timing offset 0.37, 43 payload symbols,
seed 50349, at idle_before 3123. It is found one sample earlier or later. Its strobe phase moves from 3 to 7 and
back inside the sync word, and the tracker first moves by about +2,000 before it settles near the offset of
-4,915. Release 1.5 misses it too. It stands as a miss in the algorithm notes.

The measured-results run of the algorithm notes (``--seeds 8 --payload 300``) passes on the repaired model, 28,316
checks. One row changed: EDR 3M at 14 dB and +75 kHz finds 8 of 8 (227 errors in 7,664 bits), where release 1.5
found 7 of 8.

Discriminator unit test (``make -C tests/unit/front discrim``): the vectors now give the free hold as the
sequencer does, after the unit has drained and with the next sample's index, and compare ``out_mean`` and
``out_held`` with every phase output. With the clear removed from the RTL, 1,283 of 14,065 checks fail, the first at
phase output 1,169.

Sequencer unit test (``make -C tests/unit/seq``): the vectors carry m and the hold with each discriminator output.
With the tracker deciding against its centre as in release 1.5, 466 checks fail.

Lane test (``make -C tests/unit/lane lane``): four new cases feed the named BR pair and a basic-rate packet to an
EDR 3M context, each alone and beside a second context with the output stalled in half of the cycles. Their
generator holds the model's beats to the packets as sent, and on release 1.5's model it refused all four. The
repaired copy passes 150 of 150.

Lane timing (``make eco5-lane-timing``) over the 150 cases:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.5 (146 cases)
     - release 1.6 (150 cases)
   * - switches at sample spacings 1, 4, 16 and 50, mean and longest
     - 88,348, 80 to 84, 94 cycles
     - 88,853, 80 to 84, 94 cycles
   * - longest disable to the stopped bit, with and without back-pressure
     - 54 and 52 cycles in 5,840 disables
     - 50 and 49 cycles in 6,000 disables
   * - idle BR silence, BR and EDR noise, samples per 1,000 cycles (worst, mean)
     - 1000, 1000
     - 1000, 1000

The disable bound of the interface (64 cycles) holds. The bench (``make eco5-bench``) and the three-lane
derivative's bench on the same function are run by the landing checks (``runs/landing_checks.rst``).

The first form of the second mend moved the anchor itself to the 44th strobe, and the sync window with it. It
passed every model and unit test, but the three-lane bench's ``dual_switch`` run failed on all three lanes: "tag 2
switched rate ahead of tag 1, whose sync window closed 1 cycles earlier". A context switched out before its 44th
strobe left the lane controller a window end computed from the estimate, up to 8 samples off, so the controller
took the urgent contexts in the wrong order. With the window counted from the match again, the controller knows
every window end from the match on.

How the tracker rule was chosen
-------------------------------

Each candidate was run on the model against the named cases, the 8,100 packets at idle_before 454 and the 1,200
packets at 20 dB, and the one kept on the whole default check and the untuned set. These were scratch runs of
copies of the model, not committed.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - candidate
     - result
   * - a faster mean (1/32 or 1/16 of each difference), or one that starts fast and slows down
     - 6 and 3 of the 12 named cases still missed
   * - timing sums that leave out low products, or zero samples adding nothing
     - 3 and 6 of 12 missed
   * - tracker floor raised to 1,024, or its error clipped to 8,192
     - named cases and the 8,100 found, but 9 of 1,200 missed at 20 dB
   * - decisions against m while the sequencer is in ``search``
     - every set passes, 4 of 1,200 at 20 dB. The state changes at the match decision, which reaches the
       sequencer several strobes after the strobe it belongs to, so the RTL could not follow the model
   * - decisions against m while the discriminator's timing is free (taken)
     - the same figures. The hold is known at the sample in the discriminator, so the choice is exact at one
       sample per cycle and after any switch

Open and unchecked
------------------

- The missed packet above. The claim of decoding at every start holds for the sets that were run: seeds 0 to 4
  over a whole timing block, seeds 1000 to 1299 at idle_before 454, seeds 1300 to 1599 over the block, and 6,000
  random packets.
- The 250 to 450 zero samples between packets of the fault report's second pair set were not run as a set.
- The fault report's port examples on two to four lanes were not rebuilt as top-level bench runs; the lane cases
  stand in for them at one lane.
- The timing hold still takes effect from k + 16 after a sync-word match. The anchor now follows a change in those
  samples, but the change itself still happens.
