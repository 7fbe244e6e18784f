DPSK back end of the lane
=========================

The back end receives the EDR payload of a packet. At the rate switch the sync correlator re-reads the buffered
differential products around the nominal start of the sync sequence and finds the timing and the carrier
frequency. The lane then replays the context from the first sync symbol through the carrier unit, which
interpolates, derotates, tracks carrier and timing, and slices one pi/4-DQPSK or 8DPSK symbol per strobe.

Both units follow the lane's interface rule: they advance only on ``in_valid`` samples with ``in_warm`` low,
``state_init`` and ``state_load`` are given only while ``idle`` is high, and ``state_out`` is meaningful while
``idle`` is high. The model classes ``DpskSync`` and ``Carrier`` in ``model/bdm_model`` define every value, and
the RTL matches them bit for bit. Each unit has one clock gate through ``bdm_clock_gate``. The correlator's gate
is on from ``start`` until its result is out. The carrier's gate is on while the running context receives DPSK
(``active``), while a sample is in its pipeline, while state is loaded or initialized, and during reset.

Sync correlator
---------------

``bdm_dpsk_sync`` takes the products H[k] = z[k] conj(z[k-8]) of ``bdm_discrim`` (16-bit I and Q). Let s0 be the
nominal sample of the reference symbol, given with ``start``. For each timing offset tau = -8 .. 8 the
correlator forms

  C(tau) = sum over m = 1 .. 10 of r(H[s0 + tau + 8m]) w_m

where r rounds each part by 7 bits (round half up, 10 bits) and w_m = sqrt(2) exp(-j step_m pi/4) undoes the
phase step of sync symbol m. The steps are 3, -3, 3, -3, 3, -3, -1, 3, 3, 1 (units of pi/4, the sequence that the
stimulus sends). Every step is an odd multiple of pi/4, so w_m is one of 1 - j, -1 - j, -1 + j and 1 + j, and each
term is a selection and negation of r(HI) + r(HQ) and r(HI) - r(HQ). The sums are exact in 14 bits.

The window is the 89 samples s0 .. s0 + 88, in order and without gaps (assertion ``h_in_order``, not applied from
a disable of the window's context until the next ``start``, because a cut window is never finished). Sample d = 8j + r
of the window feeds offset r (ring p, offsets 1 to 8) and offset r - 8 (ring n, offsets -8 to -1), and offset 0
when r = 0. Both rings turn by one entry per sample, so the entry at their head always belongs to the current
sample. The first term of an offset replaces what its entry held, so no clearing is needed. Offset tau is complete
at d = tau + 80, so the 17 results leave in order of tau, one per sample, through a three-stage magnitude and
peak pipeline:

* magnitude = ``max(|CI|, |CQ|) + round_shift(min(|CI|, |CQ|), 1)``;
* the first offset loads the peak, a later one replaces it only when strictly larger;
* ``found`` = 256 x peak > ``DPSK_THR`` x E, where E sums the same magnitude estimate over r(H) of the 89 window
  samples (16 bits). The product is shifted and added, one bit of ``DPSK_THR`` per cycle in the first eight CORDIC
  iterations, so it needs no multiplier and no extra cycle.

A sequential CORDIC (12 iterations, one per cycle, 15-bit x and y) gives the angle theta of the peak's C. Since
C = 10 A^2 sqrt(2) exp(j 8 w) for a carrier w per sample, the frequency is ``freq = round_shift(signed theta, 3)``
in 1/65536 cycle per sample, which covers plus and minus 500 kHz.

.. list-table::
   :header-rows: 1

   * - result
     - width
     - meaning
   * - ``found``
     - 1
     - 256 x peak above ``DPSK_THR`` x E; low means basic rate
   * - ``result_start``
     - 16
     - s0 + tau, the sample of the first sync symbol, where the DPSK replay starts
   * - ``result_offset``
     - 5
     - tau, signed
   * - ``result_peak``
     - 15
     - peak magnitude
   * - ``result_freq``
     - 16
     - carrier frequency, signed, 1/65536 cycle per sample

``done`` rises 20 cycles after the product of sample s0 + 88 entered: 5 cycles to the last peak update, one
load cycle, 12 iterations and one result cycle. A correlation with its 32-sample warm-up is therefore 141 cycles
of correlator input, within the plan's allowance of about 150 cycles. The correlator holds nothing across a
context switch, so its record is empty. The lane runs the window without switching.

Carrier unit
------------

``bdm_carrier`` holds the interpolator and timing loop (``bdm_interp``), a pipelined vectoring CORDIC
(``bdm_carrier_angle``), the NCO with its pending corrections (``bdm_nco``), the derotator and phase detector,
and the slicer (``bdm_slicer``). Its input is the filtered sample z (12-bit I and Q).

Strobes and interpolation
^^^^^^^^^^^^^^^^^^^^^^^^^

A counter of the context's samples places the strobes. With mu the 8-bit fraction of the last strobe and s the
timing step, the next strobe comes when the count reaches 8 + floor((mu + s) / 256), and its fraction is
(mu + s) mod 256. A mid sample is taken at count 4 with the current fraction. An event on sample k interpolates
between z[k-1] and z[k]:

  x = z[k-1] + round_shift(mu (z[k] - z[k-1]), 8)

z[k-1] is refilled by the warm-up and not saved. At ``state_init`` the count is 6 and mu is 0, so the first
strobe falls exactly on the first sample after the seek (the first sync symbol).

Timing loop
^^^^^^^^^^^

The Gardner detector works on samples rounded to 9 bits, n(x) = round_shift(x, 4):

  e = sum over I and Q of (n(x_n) - n(x_n-1)) n(mid_n)

and the step for the next strobe is s = clamp(-round_shift(e, 6), -64, 64) in 1/256 sample, zero after the first
strobe. The step of strobe n moves strobe n + 1, 7 to 9 samples later. In hardware it is written 5 cycles after
the strobe entered and read by the next strobe's event decision, which comes at least 7 cycles later (assertion
``strobe_spacing``).

Derotator and carrier loop
^^^^^^^^^^^^^^^^^^^^^^^^^^

The CORDIC gives the angle alpha of x (8 iterations, two per stage, 1 bit of prescale, 15-bit x and y, 16-bit
angle). The NCO holds phase theta[k] and frequency F[k] (16 bits each) of the next sample. The strobe lies
(256 - mu) / 256 of a sample before sample k, so the derotated angle is

  phi = alpha - theta[k] - round_shift((256 - mu) F[k], 8)    (mod 2^16)

The phase detector error is the distance of phi to the nearest multiple of 1/8 cycle, e = phi[12:0] read as
signed. Both pi/4-DQPSK and 8DPSK symbols lie on that grid once the reference symbol sits at phase 0. The PI
filter gives a phase correction round_shift(e, 2) (12 bits) and a frequency correction round_shift(e, 8)
(6 bits). For every sample the NCO steps theta by F, and a correction that is due adds its two parts to theta
and F (F saturates at 16 bits).

The loop rule is counted in samples of the context: the correction measured on the strobe of sample k is added by
the NCO update that produces theta[k + 12]. A pending correction holds the number of updates it still waits for.
The model creates it with 11, and every update either counts it down or, at zero, applies it. The hardware writes it when its strobe leaves
the derotator and subtracts the samples that have already passed the due check (``correction_wait`` = 10 minus
those samples). Strobes are at least 7 samples apart, so at most two corrections are pending. They take the two
slots in turn, so the record does not depend on when a slot was freed.

The first strobe after ``state_init`` acquires the carrier phase. Its phi becomes the new phase reference (zero),
it gives no symbol and no correction, and phi is added at once to the NCO phase, so the second and later strobes
are derotated relative to the first sync symbol. This is exact in samples: no strobe reaches the NCO between the
first strobe's update and the addition (assertion ``acquire_before_next_strobe``).

Loop delay
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - event decision, z[k] - z[k-1]
   * - 1 - 2
     - fraction product (two partial products), interpolated x
   * - 3 - 8
     - CORDIC quadrant and 8 iterations; timing detector in stages 3 to 5
   * - 4
     - due check of the pending corrections (``STAGE_CHECK``)
   * - 5
     - NCO update of ``nco_phase`` and ``nco_freq`` (path group ``nco``)
   * - 6 - 8
     - (256 - mu) F in two partial products, sum, rotation
   * - 9
     - derotator input: phi = alpha - rotation (``STAGE_DEROTATE``)
   * - 10
     - phase error, corrections written, phase reference
   * - 11 - 14
     - differential phase, slicer, output

At one sample per cycle, sample k + 12 reaches the derotator 12 cycles after sample k, and sample k + 11 reaches
the due check 6 cycles after sample k was at the derotator input. The correction of sample k is readable 2 cycles
after its derotator input, so the hardware loop (derotator input, phase detector, filter, slot, due check, NCO
update, rotation, derotator input) takes 2 + 5 + 1 = 8 cycles, within the 12 that the rule allows. At any slower
spacing the correction simply waits in its slot. Two assertions check both parts: ``correction_distance``
compares the index of the sample that receives a correction with the index of its strobe (it must be 12), and
``loop_cycles`` measures the cycles from the strobe's derotator input to the write and adds the fixed stages
(it must stay within 12).

Slicer
^^^^^^

The differential phase is d = phi - phi of the previous strobe. With T(x) the signed distance of x to the nearer
of 0 and 1/2 cycle (positive in the upper half cycle), the bits and their distances are:

.. list-table::
   :header-rows: 1

   * - mode
     - bit 0 (first)
     - bit 1
     - bit 2
   * - pi/4-DQPSK
     - T(-d)
     - -T(d + 1/4)
     -
   * - 8DPSK
     - T(d - 7/16)
     - T(d - 3/16)
     - T(2d - 1/8) / 2

A bit is one when its distance is positive, which is the Gray mapping of the specification's step tables. Its soft
value is round_shift(distance, 6) in 1/65536 cycle, saturated to -127 and +127, so an undisturbed pi/4-DQPSK symbol
gives 127 on both bits, and an 8DPSK one gives 64 on bit 2 and 64 or 127 on bits 0 and 1. From release 1.1 the saturation is symmetric, as for the GFSK soft values.
Release 1.0 saturated to -128 and +127 (``eco_soft_range.rst``). Unused bits and soft values are zero. The ten symbols of the sync sequence also leave the
slicer, and the lane drops them. The output comes 14 cycles after the strobe's event sample entered.

Context record
--------------

The correlator saves nothing. The carrier saves 152 bits in the EDR payload state (low bit first); in BR, LE and
the GFSK part of an EDR packet the back end needs no record space.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - note
   * - 15:0
     - ``nco_phase``
     - phase of the next sample
   * - 31:16
     - ``nco_freq``
     - signed
   * - 32, 36:33, 48:37, 54:49
     - slot 0: valid, wait, phase correction, frequency correction
     - corrections signed
   * - 55, 59:56, 71:60, 77:72
     - slot 1: valid, wait, phase correction, frequency correction
     -
   * - 78
     - next slot
     -
   * - 86:79
     - mu
     - fraction of the last strobe
   * - 94:87
     - timing step
     - signed, 1/256 sample
   * - 98:95
     - count
     - samples since the last strobe
   * - 99
     - first
     - no strobe since ``state_init``
   * - 117:100
     - last strobe, 9-bit I and Q
     - timing detector
   * - 135:118
     - last mid sample, 9-bit I and Q
     - timing detector
   * - 151:136
     - phase reference
     - phi of the last strobe

Ports
-----

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - meaning
   * - both
     - ``clk``, ``rst``, ``scan_en``
     - clock, synchronous reset, test enable of the clock gate
   * - correlator
     - ``start``, ``sync_start``, ``threshold``
     - open a window at s0 with ``DPSK_THR``
   * - correlator
     - ``stop``
     - the window's context was disabled (for ``h_in_order`` only)
   * - correlator
     - ``h_valid``, ``h_warm``, ``h_index``, ``h_i``, ``h_q``
     - products of ``bdm_discrim``
   * - correlator
     - ``done``, results, ``idle``
     - see the result table; results hold until the next ``start``
   * - carrier
     - ``active``, ``mode``
     - running context receives DPSK; 1 pi/4-DQPSK, 2 8DPSK
   * - carrier
     - ``in_valid``, ``in_warm``, ``in_index``, ``in_i``, ``in_q``
     - filtered samples; the index serves the checks only
   * - carrier
     - ``state_init``, ``init_freq``
     - start a packet at the first sync symbol with the correlator's frequency
   * - carrier
     - ``state_load``, ``state_in``, ``state_out``, ``idle``
     - context record
   * - carrier
     - ``out_valid``, ``out_bits``, ``out_count``, ``out_soft``
     - one symbol, bit 0 first in time, soft value of bit i in [8i+7:8i]

Timing and size
---------------

The path group ``nco`` ends at ``u_nco.nco_phase`` of each carrier unit: a three-input add of the phase, the
frequency and the due correction or the acquired phase. The due check one stage earlier keeps the count
comparison out of it, and an acquisition on a cycle without a sample takes a separate two-input sum, so the
sample enable only selects at the end. Every other stage holds at most one product or one add of up
to 26 bits, and the long products are split into partial products.

We synthesized each unit alone at the slow corner (SS, LVT and SLVT libraries) with a clock of 1087 ps, which is
1176 ps less the 35 ps setup uncertainty, divided by 1.05 for OCV, and 150 ps of delay at the unit's ports:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
     - synthesis estimate
     - worst slack, no wires
     - worst slack, wires by area
   * - ``bdm_carrier``
     - 4376
     - 946
     - 614
     - met, 5 ps spare
     - +106 ps
     - -47 ps
   * - ``bdm_dpsk_sync``
     - 2981
     - 855
     - 441
     - met, 2 ps spare
     - +128 ps
     - -67 ps

The ``nco`` group has +162 ps without wires and -22 ps with wires estimated from the area. The wire model of a unit
synthesized alone is coarse, so these are depth checks only. Layout timing of the lane is not yet run for these
units. Together the two units take about half of the planned 14,500 cells of a lane, which leaves the front end
and the lane control little room. Synthesized alone in the same way, the interpolator with the timing loop takes
1,732 cells, the CORDIC 1,007, the NCO 484 and the slicer 384.

Tests
-----

``make -C tests/unit/back`` builds three testbenches with the simulator and runs them from the repository root.
Their vectors come from ``tests/unit/back/gen_vectors.py`` (``make -C tests/unit/back vectors``), which passes
packets of the stimulus generator through the AGC, filter and discriminator models and takes the expected values
from the unit models.

.. list-table::
   :header-rows: 1

   * - testbench
     - stimulus
     - checks
   * - ``tb_carrier``
     - six EDR packets (2M and 3M, -150 to +150 kHz, 0.2 to 0.9 sample of timing offset, 14 to 30 dB), runs at one
       sample per cycle, runs with pauses of up to 12 cycles and runs at 8 Msps spacing, and four record round
       trips per packet with a 32-sample warm-up
     - every symbol (456) and every saved record (24) against the model, and the counts
   * - ``tb_slicer``
     - 2,796 phases per mode, among them every value within 40 of each decision boundary (release 1.1: all
       65,536 phases in both modes, then 1,500 random phases)
     - bits, count and soft values
   * - ``tb_dpsk_sync``
     - 16 windows: EDR 2M and 3M at 12 to 30 dB with every timing offset, thresholds one above the peak, two
       basic-rate packets, windows across the index wrap, pauses between samples
     - all five results of every window, and the count

The three testbenches also passed once in the team's four-state simulator, where an unknown output fails its
comparison; that run is not scripted here. Each testbench failed once on a deliberately altered expected value and
exited non-zero. The assertions
``correction_distance``, ``loop_cycles``, ``slot_free``, ``strobe_spacing`` and ``acquire_before_next_strobe``
were each seen to fail on a copy of the RTL with a fault put in on purpose (corrections waiting one update too
few, corrections written six cycles late, strobes every five samples), and ``h_in_order`` on a window with one
product left out. ``acquire_alone``, ``single_hit`` and ``load_when_idle`` have not been seen to fail.
