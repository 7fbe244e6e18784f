Gnatcatcher-BDM plan
====================

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of the combo chip. The wideband channelizer on the west
side hands it complex samples of up to eight channels at 8 Msps each. Two lanes time-share the channels, each
lane running one channel context at a time from its replay buffer at one sample per cycle. Demodulated symbols,
with 8-bit soft values and status, leave on the east side for the link controller. A 192-bit Wi-Fi sample bus
crosses the block from south to north through two register stages. The block is signed off flat on ASAP7 at
850 MHz.

The ports, registers and the rules where requests meet are in the interface specification. The exact arithmetic
of every stage is in the algorithm notes and the reference model, which is the definition of every output value.
The lane's memories and scheduling are in the lane notes.

Speed grade. Release 1.2, the 900 MHz grade of the same block, is planned in the note Speed grade at 900 MHz.
Three lanes. Release 2.0, with three lanes for twelve channels, is planned in the note Three-lane derivative.

Lane
----

Each lane has four context slots. Samples arrive on the lane's ``chan_`` port with a 4-bit channel tag. A sample
whose tag matches an enabled context is written into that context's part of the replay buffer. Any other sample is
accepted, dropped and counted. The lane then reads one context at a time back out of the buffer and runs it through
five stages:

#. AGC and channel filter. A 17-tap symmetric filter with one coefficient set for 1 Msym/s and one for 2 Msym/s.
   The AGC gain of each sample is chosen on the write side from the power of the context's previous 32-sample block,
   lowered so that no sample saturates, and stored with the sample, so every later re-read of the sample sees the same gain.
#. GFSK detector. The conjugate product of filtered samples one symbol apart goes through a CORDIC arctangent to a
   16-bit phase, the NCO frequency is removed in the phase domain, and an 8-state Viterbi detector decides the bits.
   A correlator compares the decisions with the context's sync word or access address.
#. DPSK sync correlator. After an EDR header and its guard time, the correlator searches the sync sequence in the
   buffered samples over a timing window and estimates timing, frequency and phase. Below its threshold the packet
   is basic rate and stays on GFSK.
#. Carrier and timing loops with the pi/4-DQPSK and 8DPSK slicers. At the rate switch the lane replays every
   buffered sample from the sync start through the interpolator, derotator, loops and slicers.
#. LE preamble search, as in the UCLouvain thesis on a low-power software-defined BLE transceiver (Sections 5.4 to
   5.6). The one-pole filter with feedback 7/8 on the conjugate product, a magnitude threshold, the peak in the
   targeted preamble period for timing, and a preamble-aided offset estimate that seeds the NCO. The lane then
   replays the context through the GFSK detector from just before the access address.

A context's output depends on its own samples alone. Every feedback delay is counted in samples of the context
(the carrier loop's is 12), loop registers advance only with the context's own samples, and all state that is not
an exact function of the last 32 buffered samples is saved in the context record at a switch. The model is
therefore a per-channel model, and the bench holds each channel's beats to it whatever the traffic.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - memory
     - macro
     - count
     - use
   * - replay buffer
     - ``fakeram_256x64``
     - 2 per lane, 4 in all
     - 256 samples of history per context, two samples and their gain codes per word
   * - context records
     - ``fakeram7_128x64``
     - 1
     - ten 64-bit words per context, 80 words for two lanes

Each single-port replay SRAM is busy at most half the time, because writes and reads each need half a word per
cycle. A one-pair write buffer absorbs collisions. The context SRAM is shared by the lanes through the context
manager. A switch moves 20 words (one record out, one in). The lane notes give the measured switch cost, which is
above the 64 cycles first planned.

Sizes and budgets
-----------------

Rate switch. From the read of the last sample of the sync window, the lane spends about 150 cycles on the
correlation, 224 on the replay, 100 on pipeline latency and 100 on record traffic, 574 in all against the budget
of 1,900. Two contexts of one lane switching together are served one after the other, ahead of every other
context, and finish within 1,148 cycles against 4,037.

Intake pause. A lane cannot replay faster than one sample per cycle. A context streamed at one sample per cycle
therefore takes no new samples for about the length of its replay and correlation, about 400 cycles a rate switch.
Reading also stops for a short drain at each block end that can end a packet, until the power decision is out
(algorithm notes, Rate-switch and replay budgets). At 8 Msps a sample arrives every 106 cycles, so nothing is lost
there.

Lane load. Eight channels at 8 Msps give 64 Msps, against 2 x 850 Msps of lane capacity. The switch policy leaves
a context only for one holding 32 samples, or after a bounded wait, which keeps switching near a tenth of the lane's
time.

Lane count. The first synthesis of the whole block gave about 46,000 cells a lane and about 9,700 shared cells,
three times the first estimate of 14,500 a lane. The channel filter, the discriminator and the carrier loop are
half of a lane. With the allowance for scan, tree and repair (about 10% of the synthesized cells and one buffer a
switching port), two lanes give about 112,000 placed cells, three lanes 163,000 and four 214,000. Two lanes come
nearest the target of 48,000 placed cells, so ``NUM_LANES`` is 2 and the planned size of the block is corrected to
about 112,000 placed cells. The counts are in the synthesis record of the runs.

Clocking
--------

``dsp_clk`` clocks everything but the configuration ring. ``ring_clk`` clocks the ring node and its registers.
Each context's enable crosses into ``dsp_clk`` through a two-flop synchronizer, and its stopped bit crosses back the
same way. Fields are read across the boundary only while the context is held off, so they are a qualified crossing.
Status counters cross through a request and acknowledge handshake.

Clock gates (the kit's integrated clock gate behind ``bdm_clock_gate``) sit at every stage of every lane, so the
DPSK path, the LE search and the Viterbi detector stop while the running context does not use them. Their test
enable is ``scan_en``.

Every flip-flop is a scan flip-flop except the synchronizer stages. The flip-flops have no reset pin, so each
domain's reset is synchronized and used as a synchronous reset. Chains are stitched by location after the first
global placement, 16 on ``dsp_clk`` and one on ``ring_clk``.

Timing budget. The period is 1,176 ps. Less 35 ps of setup uncertainty and 5% of on-chip variation, a stage holds
about 1,080 ps of logic and wire, about one 12-bit multiply and one add. The Viterbi add-compare-select and the NCO
phase update are single-cycle recurrences, reported in their own path groups (``acs`` and ``nco``) and held to at
least 25 ps of slack.

Clock tree. Each clock has one tree from its pin on the east edge, built after placement. ``dsp_clk`` reaches
20,874 sinks (the lanes' and shared registers, 48 clock gates and the five SRAMs) and ``ring_clk`` 1,240. The
buffers are LVT, as are the flip-flops: BUFx24 at the root, BUFx12f in the trunk and BUFx8 at the leaves. Clock
wires run on M4 to M7, the upper half of the levels with double spacing, and the tree is sized with M5's wire
resistance, a third of the platform's estimate for clock wires. Each SRAM clock pin is a sink of the register tree
behind a leaf buffer of its own, so an SRAM is clocked with the registers that drive its inputs and capture its
registered outputs, and no separate macro tree clocks it early. Skew is bounded at 30 ps, because the port budgets
count from the mean clock arrival at the registers and every picosecond of skew at a port register comes out of
the budget or the hold margin. The constraints are read again once the tree exists, before timing repair, so the
port delays count from the real mean arrival. In run R6 the ``dsp_clk`` tree has 276 to 294 ps of insertion and
17.9 ps of skew, and the ``ring_clk`` tree 164 to 172 ps and 7.5 ps.

Floorplan
---------

The outline is a rectangle at 1.6 to 1, long side east to west, sized at RTL freeze from 54% utilization of cells
and macros over the core. The flow computes it from the synthesized netlist (``flow/outline.tcl``), and the
figures below are those of the frozen RTL. Cell area is the sum of the cells' LEF outlines, before scan, clock
tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - standard cells of the frozen RTL's synthesis (103,442 cells)
     - 15,088.7 um2
   * - four replay SRAMs, 16.72 x 42.00 um
     - 2,809.0 um2
   * - context SRAM, 16.72 x 21.60 um
     - 361.2 um2
   * - cells and macros
     - 18,258.8 um2
   * - core area at 54%
     - 33,812.6 um2
   * - core height, sqrt(33,812.6 / 1.6) = 145.37 um, rounded to 67 blocks of 8 rows (2.16 um)
     - 144.720 um
   * - core width, 1.6 x 144.720 um, a whole number of sites (0.054 um)
     - 231.552 um
   * - core area and utilization as built
     - 33,510.2 um2, 54.5%
   * - die margins (north and south, east and west)
     - 2.160 um, 3.456 um
   * - die
     - 238.464 x 149.040 um, 35,540.7 um2, aspect 1.600

The core height is a whole number of 8-row blocks so that SRAMs flush with the north core edge stay on the M4
tracks, and the margins keep the die at 1.6 to 1 with the core's corner on the row grid. The outline never grows
after freeze. Scan, the clock tree and repair take the routed layout to 62% (run R4).

The replay SRAMs stand in two rows in the west half, unrotated and mirrored so that their pins face east. Lane 0's
pair is flush with the north core edge and lane 1's pair with the south edge. With an 8 um strip for the input
registers on the west edge and an 8 um channel east of each SRAM, a row ends 57 um from the west core edge. The two
rows take 84 um of the core height, and the context SRAM (21.6 um tall) stands in the band between them near the
west edge.

The Wi-Fi corridor is a band about 28 um wide at the middle of the die. Its 193 pins per edge at three M5 tracks'
pitch (0.144 um) take 27.8 um. Bit i of ``wifi_out_data`` lies at the same x as bit i of ``wifi_in_data``. The first
stage sits within 10 um of the south edge and the second within 10 um of the north edge, and the wires between them
run on M5 and M7. No macro stands in the corridor.

Lane 0 lies in the north half and lane 1 in the south half, each running from west to east. The output arbiter and
the ``lc_`` registers sit at the middle of the east edge. East and west pins are on M4, north and south pins on M5.
Signals use M2 to M7.

Power grid
----------

M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7, M8 and M9 straps at a 20.16 um pitch for each rail,
whose M8 and M9 straps carry the block's supply pins. M7 is the only way from the horizontal M6 to the
horizontal M8, so it gets narrow straps under the M9 ones. Signals never use M8 or M9.

The drop budget is 3% of 0.7 V, 21 mV on each rail. With the activity of sign-off's workload, the Liberty views
give 29.4 mW at the typical corner (run R6), 12.1 mW of it from the SRAM views, and the specification adds
4 x 1.1 + 0.5 = 4.9 mW for the SRAMs. The SRAM figures are estimates, because the macros have no characterized
power. The sign-off command adds the specified figures to the 2.4 mW that each SRAM view already gives, so each
SRAM counts 3.5 mW (256x64) or 2.9 mW (128x64) and the analysis is pessimistic by 12.1 mW. The block draws
34.3 mW in it, about 49 mA, or 1.0 W/mm2 over the die.

- Each rail has 12 M9 straps, 1.6 um wide, so each carries about 4.1 mA over the 145 um of the core height, or
  28 uA/um. At 0.25 ohm/um (0.401 ohm a square) a strap between two feeds 50 um apart drops
  28 uA/um x 0.25 ohm/um x (50 um)^2 / 8 = 2.2 mV, about 0.3%.
- Fed along the whole length of every M9 strap, so that only the layers below count, the grid drops 0.88% on VDD
  and 0.90% on VSS (sign-off, run R6).
- The chip's bump plan is not known here, so we also feed each rail at an assumed array of 12 bumps, 60.48 um
  apart east to west and 50 um north to south, in rows at 25, 75 and 125 um, with VDD and VSS bumps on alternate
  strap pairs. Each bump feeds its strap at three points 6 um apart. The drop is then 1.58% on VDD and 2.79% on VSS.
  VSS is worse because its westmost bump stands 48 um from the west edge, where the four replay SRAMs draw 4.4 mW.

The 20.16 um pitch therefore meets 3% with about 0.2% to spare on VSS under the assumed bumps. The sign-off
configuration uses that bump array, so the drop check runs against the stricter feed. A bump plan with a VSS
bump nearer the west edge lowers the figure, and the chip's own plan must be checked at integration.

Sign-off
--------

The block is one flat level, so its own timing is the flat timing, and no partition views enter it. Sign-off is the
installed sign-off command, run on the routed layout in both modes (``make signoff``), together with our own checks
of the targets that the command does not measure: utilization, pin sides, macro rows and keep-outs, routing layers,
the Wi-Fi pin order and stage places (floorplan check), the SLVT share, the slack of the ``acs`` and ``nco`` groups,
skew and insertion at the port registers, the Wi-Fi latency (target check), the scan shift simulation and the
four-state simulation.

RTL freeze
----------

The RTL is frozen at commit 8631f5b. The files under ``rtl/`` and ``models/`` have not changed since, and the
outline above follows from that commit's synthesis (103,442 cells, 15,088.7 um2). After freeze an RTL change
needs a reason from a report, a review finding or a failing test, and the reason is recorded with the change in the
run records.

