Front end of the lane
=====================

The front end turns a context's replayed samples into GFSK bits, soft values, sync-word matches and the LE
preamble results. It is a chain of five units inside each lane:

#. ``bdm_chan_filter``: channel filter and AGC shift, giving z[k].
#. ``bdm_discrim`` with ``bdm_cordic_vec``: conjugate product H[k], phase a[k], offset-free phase a'[k] and
   the GFSK strobe.
#. ``bdm_viterbi``: eight-state detector at symbol rate, one bit and one soft value per strobe.
#. ``bdm_sync_word``: match count of the last 64 decisions against the sync word or access address.
#. ``bdm_le_search``: preamble detection, peak timing and offset estimate in the LE modes.

Every unit follows the lane's interface rule. A unit advances only on ``in_valid`` samples with ``in_warm``
low, except that the filter and the discriminator shift warm-up samples into their delay lines, because those
lines are refilled from the replay buffer and never saved. ``state_init`` loads the mode's initial state,
``state_load`` loads ``state_in``, and ``state_out`` is the saved state, which is meaningful while ``idle`` is
high. Both pulses are given only while the unit is idle. The reference model in ``model/bdm_model`` (one class
per unit) defines every value, and the RTL matches it bit for bit.

Each unit has its own clock gates through ``bdm_clock_gate``. A gate is enabled while its stage holds a sample,
while state is loaded or cleared, and during reset. The LE search gate also requires an LE mode, and the timing
sums of the discriminator stop in the LE modes. The valid bits of every pipeline stay on the free-running clock.

Channel filter
--------------

The filter works on the raw I and Q samples with nine 10-bit coefficients per set (1.0 = 256, tap 8 is the
centre). Set 0 serves BR, EDR and LE 1M, set 1 serves LE 2M. With x[k] the newest raw sample:

* acc = c8 x[k-8] + sum over i = 0..7 of c_i (x[k-i] + x[k-16+i]), exact in 27 bits.
* z = sat12(round_shift(acc, 8 - g)), where g is the sample's AGC code (left shift 0 to 7).

The gain is applied before the rounding, so a weak signal keeps the fraction bits of the filter sum. The result
equals a shift of the unrounded output followed by rounding half up and saturation to 12 bits.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - delay line (17 samples per component), loaded on every valid sample, warm-up included
   * - 1
     - eight pre-adders of 13 bits and the centre tap
   * - 2
     - nine 13 x 10 products
   * - 3
     - three sums of three products
   * - 4
     - final sum
   * - 5
     - gain shift, rounding and saturation into the output register

Latency is 6 cycles from ``in_valid`` to ``out_valid``. Warm-up samples leave with ``out_warm`` set, so that
the discriminator can refill its own delay line. There is no saved state: ``state_load`` and ``state_init`` both
clear the delay line.

Discriminator
-------------

The conjugate product uses the delay S of one symbol (8 samples, 4 in LE 2M):

* H[k] = z[k] conj(z[k-S]), each part sat16(round_shift(., 8)).
* a[k] is the angle of H[k] as a 16-bit fraction of a cycle.
* a'[k] = a[k] - S f, wrapped to 16 bits, with f the signed NCO frequency in phase units per sample.

The sequencer gives the frequency as ``f_nco`` and a new value ``f_next`` that applies from sample ``f_from`` on
while ``f_pending`` is set. The offset removal takes ``f_next`` for a sample at or after ``f_from`` and ``f_nco``
otherwise, so the result does not depend on when the new value arrives. The assertion ``a_frequency_ahead``
checks that a new ``f_from`` always lies ahead of the last sample that passed the offset removal.

H is published on the ``h_`` outputs two cycles after the input and is the input of the LE search and of the
DPSK sync correlator. Its format is two 16-bit two's complement values in units of 2^-8 of a squared sample
LSB.

The CORDIC runs 16 vectoring iterations with three guard bits on x and y (21-bit signed) and an 18-bit angle
that wraps. A quarter-turn pre-rotation first brings the vector into the right half plane. Shifts are
arithmetic, the arctangent constants are round(atan(2^-i) 2^18 / 2 pi), and the output phase is the angle
rounded half up by two bits. Two iterations share a stage, which is two 21-bit adders in series. The phase
At eight test angles the model gave the ideal angle within one LSB.

Symbol timing for BR and EDR sums ``|a - m| >> 7`` (8 bits) per phase p = k mod 8 over blocks of 64 samples, in
11-bit sums that saturate at 2047. m is the mean phase, a signed 16-bit register. Each sample is summed against m as
it stands, and then, if its product has ``|HI| + |HQ| >= 64``, m takes ``m + ((a - m + 64) >>> 7)``, with a read as
signed. m follows the carrier offset from the first samples of a packet on and needs no strobe, so the sums peak at
the symbol centres while the offset tracker is still far off. Measured against ``a'``, a tracker that strobes at the
wrong phase had pulled away flattened the sums, and the phase and the tracker could hold each other off for the
whole sync word. m runs in every BR and EDR packet state, and never in the LE modes. The free hold that comes with
the return to the search (below) also clears m, so the next packet is summed as the first packet of a context is,
and not against the offset of the packet before. The first sample of each phase in a block adds to half of that phase's sum from the
block before, so a block of equal bits, whose sums are nearly flat, keeps the shape of the blocks before it. A few
blocks of zero samples reach the saturation, because their product has a constant angle. At the last sample of a block (k mod 64 = 63) ``tau_next`` takes the phase with the
largest sum, the lowest phase on a tie, unless the largest sum exceeds the smallest by 32 or less. Such a flat block,
as a run of equal bits gives, leaves ``tau_next`` as it is. The RTL registers the largest and smallest sums of phases 0
to 6 before the block end and moves ``tau_next`` one cycle after it, and a strobe in that cycle takes the new phase.
``tau`` takes ``tau_next`` just
after each strobe. A strobe is a sample with (k - tau) mod S = 0 that lies at least S/2 samples after the last
strobe. These two rules keep a change of phase from adding or dropping a symbol.

The timing is frozen during a packet by ``hold_load`` with ``hold_value`` = 1 and ``hold_index``. The hold acts
on every block end at or after ``hold_index``, and a later ``hold_load`` with value 0 releases it the same way.
The index must lie ahead of the sample at the timing stage when the pulse arrives, so that the result does not
depend on when the pulse arrives, and the assertion ``a_hold_ahead`` checks it. The lane holds the timing from 16
samples after the matching strobe, which leaves 4 samples of margin at one sample per cycle. One request can be pending at a time. In the LE modes the sums stop and ``tau_load``
sets both phases from the preamble search.

The sequencer sends the free hold only once the lane has drained, with the index of the next sample to read, and m
is cleared as the request arrives. The assertion ``a_mean_clear_at_index`` checks that the last sample to pass the
mean is the one just before that index, so the clear falls between the same two samples as in the model.

With each sample the unit also gives the sequencer m as that sample was summed against (``out_mean``) and the hold
after that sample (``out_held``). The offset tracker uses them while the timing is free (algorithm notes, BR and EDR
access code).

.. list-table::
   :header-rows: 1

   * - output
     - latency from ``in_valid``
   * - ``h_valid`` (H)
     - 2 cycles
   * - ``out_valid`` (a, a', strobe, m, held)
     - 14 cycles (2 product, 9 CORDIC, 1 offset, 2 timing)

.. list-table:: Discriminator state (132 bits, low bit first)
   :header-rows: 1

   * - bits
     - field
   * - 87:0
     - eight timing sums, 11 bits each, phase 0 lowest
   * - 90:88
     - ``tau``
   * - 93:91
     - ``tau_next``
   * - 94
     - held
   * - 95
     - hold request pending
   * - 96
     - pending hold value
   * - 112:97
     - pending hold index
   * - 115:113
     - samples since the last strobe, saturating at 4
   * - 131:116
     - mean phase m, signed

The z delay line is not saved. A warm-up of at least 16 + S samples refills both the filter and this line. The lane
feeds every regular sample to the discriminator in every packet state, ``dpsk`` included.

Viterbi detector
----------------

The state s = (b[n-1], b[n-2], b[n-3]) holds b[n-1] in bit 2. The branch from s to s' = (b[n], b[n-1], b[n-2])
has the pattern {s', b[n-3]}. Its metric is ``|d| >> 4`` with d = a' - E[pattern] wrapped to 16 bits, where a
negative d contributes its one's complement, giving 0 to 2047 without a separate saturation. Path metrics are
14-bit modulo values. The metric spread stays below 3 x 2047 = 6141 < 2^13, so a < b is the sign bit of
(a - b) mod 2^14. The lower candidate wins, and b[n-3] = 0 on a tie.

The expected phase comes from the GFSK frequency pulse, a one-symbol rectangle filtered by a Gaussian of
bandwidth BT. With sigma = sqrt(ln 2) / (2 pi BT) symbols, the share w_j of the pulse of the symbol j symbols
later that falls inside a one-symbol window is the closed-form integral of the erf difference. The observation
at strobe n spans symbol n-1, so

  E = 65536 (h/2) (w_0 b[n-1] + w_1 (b[n] + b[n-2]) + w_2 b[n-3]),

with b = +1 for a 1 bit. For BT 0.5 we get w_0 = 0.78856, w_1 = 0.10571 and w_2 = 5.0e-6. The second neighbour
is worth less than 0.1 LSB, so patterns that differ only in b[n-3] share a value.

.. list-table:: Expected phase change, pattern {b[n], b[n-1], b[n-2], b[n-3]}
   :header-rows: 1

   * - patterns
     - BR and EDR (h 0.32)
     - LE (h 0.5)
   * - 0000, 0001
     - -10486
     - -16384
   * - 0010, 0011, 1000, 1001
     - -8269
     - -12920
   * - 1010, 1011
     - -6052
     - -9456
   * - 0100, 0101
     - 6052
     - 9456
   * - 0110, 0111, 1100, 1101
     - 8269
     - 12920
   * - 1110, 1111
     - 10486
     - 16384

Survivors are exchanged in registers of depth 16, bit 0 newest. Bits 2 to 0 of a state's survivor always equal
the state itself, so only bits 15 to 3 are stored. Each strobe gives the bit 15 symbols back: the states are
split by their survivor bit 15 and the smallest metric of each group is found. The decision is the group with
the smaller metric (0 on a tie or when group 1 is empty). The soft value is min(gap >> 5, 127) with the sign of
the decision, positive for 1, where gap is the metric difference between the two groups. It is 127 when every
survivor holds the same bit. ``flush`` at the end of a packet sends the 14 bits still held (survivor bits 14
down to 1, oldest first) with ``out_flush`` set. No strobe may arrive until the unit is idle again, and an
assertion in the RTL checks that rule.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - 16 branch metrics from ``in_corr``
   * - 2
     - add-compare-select into ``path_metric`` and ``survivor``
   * - 3
     - first two levels of both minimum trees
   * - 4
     - last level, decision and gap
   * - 5
     - soft value into the output register

Latency is 5 cycles from a strobe to ``out_valid``. A flush gives its first bit 4 cycles after the pulse and one
bit per cycle after that. The path group ``acs`` runs from ``path_metric`` and ``survivor`` through the adders,
the comparison and the selection back into the same registers, all in one cycle.

.. list-table:: Viterbi state (216 bits, low bit first)
   :header-rows: 1

   * - bits
     - field
   * - 111:0
     - path metrics of states 0 to 7, 14 bits each
   * - 215:112
     - survivor bits 15 to 3 of states 0 to 7, 13 bits each

The initial state has every metric and every stored survivor bit at zero.

Sync-word correlator
--------------------

Each decision enters bit 63 of a 64-bit register, so that after 64 decisions bit 0 holds the oldest, which
matches the first bit on air in bit 0 of the sync word. BR and EDR compare all 64 bits. LE compares the newest
32 decisions (bits 63 to 32) with the access address in bits 31 to 0 of the sync word. ``out_count`` is the
number of equal bits and ``out_found`` is set when the count is at least ``sync_thr``. The match count takes one
stage of byte counts and one stage of the sum, and the latency is 4 cycles. The saved state is the 64-bit
register, which is zero after ``state_init``.

After each decision the unit sweeps a copy of the register. For each shift n from 0 to 24 it counts the bits that
already match and counts the n bits still to come as matches. ``reach_found`` is set when any count reaches
``sync_thr``, and ``reach_index`` gives the copy's newest decision. One shift is counted per cycle. The sweep is
not saved, and a load or clear discards it.

LE preamble search
------------------

The search follows the UCLouvain thesis on a low-power software-defined BLE transceiver, Sections 5.4 to 5.6,
in our own fixed point. For each sample the unit takes H[k] and, 12 cycles later from the discriminator, a[k]:

* x = sat11(round_shift(H, 5)) for I and Q.
* y[k] = x[k] - round_shift(7 y[k-S], 3), computed as (8x - 7y + 3) >> 3 in one adder.
* m = round_shift(y, 3), P = m_I^2 + m_Q^2.
* In search, the first sample with P >= PRE_THR^2 is the detection sample d.
* With o = (k - d) mod 256, the peak search takes the sample at o = 6S and replaces it by a later sample of
  that period only when P is larger, and tau is the peak index mod S.
* The signed raw phase a[k] is summed over S <= o < 7S, and at o = 7S - 1 the unit reports
  f = round_shift(sum x 21845, 23) for S = 8, or round_shift(sum x 21845, 21) for S = 4, that is
  sum / (6 S^2).

The unit then stays done until ``state_init``, which is also the return to search. The filter y runs in every
state. The model keeps the saturations of y and m, but ``|y|`` cannot exceed 1024 + 7/8 x 16384 = 15360 from any
loaded state, so the RTL leaves them out and still matches bit for bit.

We depart from the thesis in three places:

* The threshold works on ``|y|^2`` of a rounded y and not on ``|y|``, to avoid a square root. PRE_THR is a magnitude
  in rounded-y LSBs (256 H LSBs).
* The offset estimate averages the CORDIC phase a[k] itself. The thesis averages a first-order estimate from the
  imaginary part of H. The phase is already at hand in the lane, and its mean over an even number of preamble
  periods is S times the offset per sample without a division by the cosine term and without a dependence on
  amplitude. As in the thesis, the window starts one period after detection and covers six periods, so it
  needs no timing.
* The 2M mode uses the same rules with S = 4.

.. list-table::
   :header-rows: 1

   * - result
     - latency
   * - ``detect``
     - 5 cycles after the detecting H sample
   * - ``done`` with ``done_tau``, ``done_freq`` and ``done_index`` (d + 7S - 1)
     - 3 cycles after the phase of sample d + 7S - 1

.. list-table:: LE search state (298 bits, low bit first)
   :header-rows: 1

   * - bits
     - field
   * - 239:0
     - y history, tap t (0 newest) at 30t: y_I in 15 bits, then y_Q in 15 bits
   * - 241:240
     - state (0 search, 1 detected, 2 done)
   * - 249:242
     - detection index, low 8 bits
   * - 272:250
     - peak P
   * - 275:273
     - tau
   * - 297:276
     - phase sum, signed

In LE 2M only taps 0 to 3 feed back, but all eight taps shift and are saved.

Unit tests
----------

``make -C tests/unit/front`` builds one Verilator bench per unit and runs it from the repository root. Each
bench reads stimulus and expected words from ``tests/cases/unit/front/``, which
``tests/unit/front/gen_vectors.py`` writes from the model (``make -C tests/unit/front vectors``). Stimuli come
from noisy GFSK bursts passed through the models of the earlier units, with random idle cycles between
samples, warm-up samples, full-scale inputs, state saves and reloads, and every mode. The discriminator bench
also announces new NCO frequencies for a sample 12 to 29 samples ahead and commits them later, and the model
takes for each sample the frequency that the inputs select when that sample reaches the offset removal. The
sync-word bench also feeds the first 40 bits of a word, so that a match can be reached at a shift of exactly 24 and
at no smaller one, then wrong bits until no shift reaches the threshold, with a whole sweep after each decision, so
that the look-ahead of every register on the way is checked. A sweep that starts at shift 1 fails it. The bench compares every
output and every saved state, prints ``N passed, N failed`` and exits non-zero on any mismatch. Inputs are
driven on the falling edge because the gated clocks inside the units otherwise race with the stimulus in the
simulator.

.. list-table:: Results of ``make -C tests/unit/front``
   :header-rows: 1

   * - bench
     - compared
     - failed
   * - filter
     - 1,180 samples
     - 0
   * - discrim
     - 13,648 products, phases and states
     - 0
   * - viterbi
     - 1,873 decisions and states
     - 0
   * - sync_word
     - 2,415 matches, states and look-ahead results
     - 0
   * - le_search
     - 20 events and 16 states
     - 0

Each bench was also run once with one expected word altered and reported the mismatch. The altered files were
not kept.

Trial synthesis
---------------

Each unit was synthesized on its own against the slow-corner (SS) LVT and SLVT libraries, with the RVT
sequential library for the clock gate cell, a 1087 ps clock (1176 ps less 35 ps uncertainty, less 5% for OCV)
and zero port delays. The synthesis trades spare time for area, so the slack figures only show that the
period is met. The run is a trial check of pipeline depth, not a flow step, and its scripts are not kept.

.. list-table:: Trial synthesis per unit, one lane
   :header-rows: 1

   * - unit
     - cells
     - registers
     - slack at 1087 ps
     - latest path
   * - ``bdm_chan_filter``
     - 7,856
     - 1,403
     - 2 ps
     - partial sums to final sum
   * - ``bdm_discrim`` with CORDIC
     - 7,203
     - 1,188
     - 8 ps
     - delay line to products
   * - ``bdm_viterbi``
     - 2,935
     - 454
     - 1 ps
     - ``path_metric`` to the first minimum tree
   * - ``bdm_sync_word``
     - 842
     - 179
     - 172 ps
     - mode to byte counts
   * - ``bdm_le_search``
     - 2,642
     - 459
     - 4 ps
     - phase sum
   * - total
     - 21,478
     - 3,683
     -
     -

The synthesis estimated that a build for speed would leave about 420 ps on the Viterbi's latest path, which
covers the 25 ps margin of the ``acs`` group. That margin is not yet measured on a placed design.

Known limits
------------

* The five units need about 21,500 cells per lane before scan, against about 14,500 cells for a whole lane in
  the plan's budget. The filter's 18 multipliers and the discriminator's four multipliers and CORDIC are most of
  it.

* Soft values saturate at 127 once the survivors have merged, which is most bits at moderate signal-to-noise
  ratios. The gap of the oldest bit is the only reliability measure.
* The hold index of the discriminator and the flush rule of the detector put ordering duties on the lane, as
  stated above.
* The LE search compares only the low 8 bits of the sample index, which is enough because a search ends 7S
  samples after detection.
