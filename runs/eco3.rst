ECO 3: second lane repair
=========================

Release 1.4 mends three faults that release 1.3 left in the lane, each shown on release 1.3's function with the
inputs that exposed it. The model and the RTL change together and stay bit-exact. The frozen RTL, bench and the
patches of ECO 1 and ECO 2 stay as they are. The model, RTL and test changes are the patches in ``eco3/``, applied
after those of ECO 1 and ECO 2 to a copy of the tree (``make eco3-src``), whose bench stimulus and unit vectors are
generated again from the copy's own model. The three-lane derivative's copy is made from this copy. The function
is laid out afresh (``runs/eco3_layout.rst``).

Each test below was run on release 1.3's copy, where it failed, and passes on the repaired copy.

Faults, causes and mends
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - fault
     - cause
     - mend (model and RTL)
   * - clean BR and EDR packets decoded with wrong bits, one bit late or not at all
     - each 64-sample block chose the strobe phase from its own eight timing sums. At 700 to 1,000 LSB a block
       of equal bits gives sums of 500 to 650 that spread by 40 to 90, above the 32 that moves the phase, so a
       near-flat block in the sync word, trailer or header moved the phase by three or four samples, and a wrong
       start phase left the offset tracker wandering until the sums went flat
     - the first sample of each phase in a block adds to half of that phase's sum from the block before
       (``discrim.py``, ``bdm_discrim``), so a flat block keeps the shape of the blocks before it and leaves
       the phase where they put it. The spread rule and its 32 are unchanged
   * - clean EDR packets with wrong DPSK symbols after a weaker guard block
     - BR and EDR samples took the gain code chosen from the block before, so the block holding the sync
       sequence after a weak or empty guard took a code up to four times too high, and its samples saturated
       in I and Q separately
     - the sample cap of LE contexts applies in every mode (``agc.py``, ``bdm_replay_buf``): each sample carries
       at most its own limit, a lower code holds for the rest of the block, and the next block starts no
       higher than the block's lowest limit
   * - an idle BR or EDR channel read at about half a sample per cycle
     - in ``search`` and ``le_access`` every block end after a low block stopped reading until the pipeline had
       drained, also when no decision in flight could complete a match
     - after each decision the sync-word correlator sweeps a copy of its register over the next 24 decisions,
       counting the bits still to come as matches, and the sequencer waives the stop when no match can be
       reached (``bdm_sync_word``, ``bdm_lane_seq``; the model, which is per channel, needs no change).
       ``a_reach_miss`` asserts that no match comes at or before a waived block end

Tests before and after
----------------------

Model check (``python3 tests/model/check_model.py --seeds 2 --jobs 4``). The timing sweep, every start from
idle_before 400 to 424 (9,000 clean packets), is now part of the default check, which takes 2 min 41 s at 4 jobs::

   release 1.3: 9806 passed, 283 failed
     timing sweep:   262 of 9,000 wrong (86 BR, 84 EDR 2M, 92 EDR 3M)
     BR at 1000 LSB, idle_before 400 to 431, timing 0/0.37/0.75, seeds 0 to 5: 536/576 as sent
     BR seed 2, phase 1.4, idle_before 409 to 412 and 419 to 420, timing 0 and 0.37: 9 of 12 wrong
       (3 wrong bits of 138 at 410 to 412, 49 at 419 and 420 at timing 0)
     EDR 2M and 3M with nothing sent in the guard (4.75 to 5.25 us, 700 to 1,900 LSB, timing 0 to 0.86)
       and the generator's EDR 3M packets of seeds 4 and 17 at idle_before 416: 13 of 67 wrong
       (eight lose the whole DPSK train; the port-level case of 885 LSB, timing 0.86, guard 5.05 us: 0/60)
   release 1.4: 10089 passed, 0 failed

Each mend alone leaves part of the first two groups wrong. The carried timing sums alone left 17 of the sweep's
9,000 wrong (nine packets at idle_before 404 and timing 0.37 not found, eight EDR 3M packets with one wrong DPSK
bit), all with a sync word or sync window whose samples the gain code of the block before had pushed into
saturation. The gain cap alone left the whole check at 267 failed, among them two silent-guard packets at
idle_before 412 with wrong header bits.

Bench (``make eco3-bench``; release 1.3's figures are those of the same bench and stimulus generator on release
1.3's RTL and model). The ``workload`` run gains three windows after its EDR
phase, one BR context per lane at one sample per cycle (EOP_THR 40): silence, noise of sigma 20 LSB, and ten short
BR packets (printed only). The figure is the least over the long-packet and the idle windows::

   release 1.3:  silence 500 and 500 per 1,000 cycles (worst 1,000 cycles 488), noise 480 and 486 (worst 460)
                 FIGURE lane_samples_per_kcycle 480
   release 1.4:  silence 1000 and 1000 (worst 1000), noise 1000 and 1000 (worst 1000)
                 short BR packets 948 and 955 (worst 820 and 812)
                 FIGURE lane_samples_per_kcycle 1000

Unit tests: the discriminator's RTL of release 1.3 fails against the new vectors (phase 253). The replay buffer of
release 1.3, driven as its lane drove it (slots 1 and 3 LE), fails the AGC vectors with 697, 1,734 and 1,729
mismatches, all in the BR and EDR slots. The lane test gained ``br_weak_full`` and three idle cases; with the
look-ahead forced to report no match, ``br_weak_full`` fails against the model (37 mismatches) and
``a_reach_miss`` fires. The sync-word test checks 185 look-ahead results, and an off-by-one in the count of bits
still to come fails 89 of them. ``make -C tests/unit/lane timing`` on release 1.3's RTL and on the repaired copy::

   idle_silence, BR, 8,000 zero samples:    worst 488, mean 515   ->  1000, 1000 per 1,000 cycles
   idle_noise, BR, sigma 20 LSB:            worst 472, mean 502   ->  1000, 1000
   idle_noise_edr, EDR 2M, sigma 20 LSB:    worst 468, mean 499   ->  1000, 1000
   longest disable to stopped bit (1,040 disables): 47          ->  52 cycles, within the interface's 64

Noisy packets
-------------

The measured-results run of the algorithm notes (``--seeds 8 --payload 300``) passes on the repaired model, with
no clean packet lost. Rows that changed, packets found and bit errors::

   row                     release 1.3    release 1.4
   BR 14 dB -75 kHz        7/8, 320       8/8, 0
   BR 14 dB 0              7/8, 3         8/8, 6
   BR 20 dB +75 kHz        8/8, 0         7/8, 0
   BR 14 dB +75 kHz        7/8, 9         7/8, 2
   EDR 2M 20 dB -75 kHz    8/8, 0         7/8, 0
   EDR 2M 14 dB 0          8/8, 3         8/8, 2
   EDR 2M 14 dB +75 kHz    7/8, 37        8/8, 5
   EDR 3M 14 dB -75 kHz    6/8, 172       7/8, 192
   EDR 3M 14 dB 0          8/8, 210       8/8, 212
   EDR 3M 14 dB +75 kHz    8/8, 228       7/8, 207

At 14 dB four packets more are found and three fewer, and the bit errors of the packets found fall from 982 to
624. Two packets at 20 dB that release 1.3 found are lost: BR at +75 kHz and EDR 2M at -75 kHz, both seed 201 at a
timing offset of 0.37. The LE rows did not change.

Eight seeds a row cannot separate a one-packet change from chance, so the 20 dB rows were run again over seeds 200
to 399 (300 payload symbols, a scratch script around the check's own case runner, not committed). Packets found
of 200 a row:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - model
     - BR -75 / 0 / +75 kHz
     - EDR 2M
     - EDR 3M
     - missed at +-75 kHz, of 1,200
   * - release 1.3
     - 198 / 199 / 196
     - 197 / 199 / 197
     - 196 / 198 / 194
     - 22
   * - gain cap alone
     - 197 / 200 / 195
     - 196 / 199 / 198
     - 193 / 198 / 198
     - 23
   * - carried timing sums alone
     - 192 / 197 / 192
     - 188 / 197 / 191
     - 190 / 198 / 191
     - 56
   * - release 1.4
     - 190 / 198 / 192
     - 189 / 196 / 190
     - 192 / 198 / 191
     - 56

So release 1.4 misses 4.7% of the BR and EDR packets at 20 dB and plus or minus 75 kHz, against 1.8% on release
1.3, and the carried timing sums cause it. At that offset the strobe phase and the offset tracker must converge
together in the first three or four blocks of the sync word. The carried half of the block before was measured
with the offset not yet removed, or on the noise before the packet, whose sums lie near the 2,047 limit, so the
right phase arrives about one block (8 symbols) later in about a fifth of the packets: over 800 BR and EDR 2M
packets at plus or minus 75 kHz, 52% were on phase 7, 0 or 1 at block end 511 and 69% at 575, against 68% and 87%
on release 1.3. In seed 201's BR packet the carried noise shape holds phase 4 until block end 767, and the sync
word collects 11 wrong bits (53 matches, 54 needed). Resetting the sums at the packet start (a test, not buildable)
brought the misses only to 48, so most of the loss comes from the carry within the packet. The gain cap changes
the rate by nothing measurable; it loses the EDR 2M packet of seed 201 by chance, through different gain codes in
the noise 270 samples before it.

Four variants of the carry were tried on the model: a quarter carried (18 sync misses of 800 against 12 on
release 1.3 and 39 on release 1.4), a one-block memory (24, and 88 more record bits, where 71 are free), the carried
half capped at 383 (16) and at 511 (22). The cap at 511 found both packets but failed 12 clean packets of the timing
sweep and lost two others at 20 dB, so none was taken.

Tried and not taken
-------------------

On the model alone, against 2,250 clean packets of which release 1.3 decoded 110 wrongly, rules that ask more of
one block before the phase moves left more wrong: a spread above 1/8 of the largest sum 34, a hysteresis against
the current phase 28, a peak at least three phases from the trough 37; a spread above 1/4 of the largest sum left
80 of the 576 BR packets wrong (40 on release 1.3). Restoring at k + 16 the phase that held at k - 112 (the sync
word's end) cut the last rule's 37 to 13 but changed nothing measurable beside the carried sums, so the hold still
takes effect from k + 16.

Open and unchecked
------------------

- Release 1.4 misses 56 of 1,200 BR and EDR packets at 20 dB and plus or minus 75 kHz, against 22 on release 1.3
  (above). A mend must speed up the phase acquisition at the start of the sync word and keep the carry's
  protection of flat blocks.
- The timing hold still takes effect from k + 16, so a block end between the sync word's end and k + 16 can still
  move the held phase when its sums are not flat.
- The report's case of a clean BR packet whose sync word carries four deliberate bit errors under SYNC_THR 60 was
  not rebuilt, because its stimulus is not given closely enough.
- In ``le_access`` the look-ahead seldom rules a match out (32 bits, up to 24 still to come), so that state keeps
  most of its stops for the 40 or 48 decisions it lasts. No 1,000-cycle window lies inside it.
- The 25-half-symbol span of the look-ahead has no test that catches a wrong bound: a span built with S instead of
  S/2 passes every case, since real strobes lie about S apart. The argument in the sequencer notes is its guard.
- The silence of the sweep is exact zeros, whose product has a constant angle that saturates the carried timing
  sums. Real noise before a packet behaves differently and was run only in the noisy rows above.
