Shared units
============

The shared units sit around the lanes: the configuration ring node with the context registers, the output
arbiter, the Wi-Fi pipe, the reset synchronizers and the wrappers for SRAMs, clock gates and synchronizers.
``bdm_top`` joins them to the lanes and the context record manager. Everything runs on ``dsp_clk`` except the ring
node, which runs on ``ring_clk`` and hands the configuration to ``dsp_clk`` through the crossings listed below.

Configuration ring
------------------

Frames
~~~~~~

A frame is four bytes with ``ring_in_frame`` high on each. The node counts the bytes of a frame from the cycle
after ``ring_in_frame`` was low, so back-to-back frames are allowed and one idle cycle after power-up aligns the
count.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - byte
     - content
   * - 0
     - hop count H
   * - 1
     - bit 7 write, bit 6 read, bit 5 ack, bit 4 refused, bits 3 to 0 address bits 11 to 8
   * - 2
     - address bits 7 to 0
   * - 3
     - data

Every byte passes through three register stages without reset, so ``ring_out_data`` and ``ring_out_frame`` follow
``ring_in_data`` and ``ring_in_frame`` three ``ring_clk`` cycles later, in reset too. We need three stages because
the outcome of a write travels back in byte 1 but depends on the address in byte 2 and, for CTL, on the data in
byte 3. Byte 1 is still inside the node when byte 3 arrives.

The node changes a frame in these ways:

* Byte 0 always leaves as H - 1, modulo 256.
* A frame that arrives with H = 0 is for this node. The access takes place in the cycle where byte 3 is at
  ``ring_in_data``, provided the node's ``rst_port`` and ``rst`` are both low then. The node overwrites bits 5 and
  4 of byte 1 with ack = 1 and the refused bit, and for a read it replaces byte 3 with the register value.
* A write has bit 7 set, and a read has bit 6 set and bit 7 clear. A frame with both bits set is a write. A frame
  with neither bit gets no ack and performs nothing.
* A frame for another node, a frame for this node while it is in reset, and a frame with neither bit leave with
  bytes 1 to 3 unchanged.
* A frame cut short (fewer than four bytes) performs nothing.

Reads are never refused. A read of an unmapped address returns 0. A write is refused when it breaks a rule of the
next section, and also when its address is read-only or unmapped.

Register map
~~~~~~~~~~~~

Context c (``4 * lane + slot``, 0 to ``4 * NUM_LANES - 1``) has its block at ``32 * c``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - address
     - name
     - access
     - fields
   * - 32c + 0x00
     - CTL
     - rw
     - bit 0 enable, bits 3 to 1 mode (0 BR, 1 EDR 2M, 2 EDR 3M, 3 LE 1M, 4 LE 2M), bits 7 to 4 read 0
   * - 32c + 0x01
     - TAG
     - rw
     - bits 3 to 0 channel tag, bits 7 to 4 read 0
   * - 32c + 0x02
     - SYNC_THR
     - rw
     - least matching bits of the sync word (of 64) or access address (of 32)
   * - 32c + 0x03
     - DPSK_THR
     - rw
     - EDR sync correlation threshold, in 1/256 of the sync window's energy
   * - 32c + 0x04
     - PRE_THR
     - rw
     - LE preamble magnitude threshold, in rounded-y LSBs (detection at P >= PRE_THR^2)
   * - 32c + 0x05
     - EOP_THR
     - rw
     - end-of-packet power threshold
   * - 32c + 0x06, 0x07
     - MAXLEN_LO, MAXLEN_HI
     - rw
     - maximum packet length in symbols
   * - 32c + 0x08 to 0x0F
     - SYNC0 to SYNC7
     - rw
     - sync word, SYNC0 bit 0 first on air, LE access address in SYNC0 to SYNC3
   * - 32c + 0x10
     - STATE
     - ro
     - bit 0 stopped bit as returned from ``dsp_clk``, bit 1 enable as driven to ``dsp_clk``
   * - 0x200 + 16l
     - DROPS
     - ro
     - saturating count of samples of lane l whose tag matched no enabled context
   * - 0x300 + 32s + 2i
     - coefficient low
     - rw
     - bits 7 to 0 of tap i (0 to 8, 8 is the centre tap) of set s (0 for 1 Msym/s, 1 for LE 2M)
   * - 0x300 + 32s + 2i + 1
     - coefficient high
     - rw
     - bits 1 to 0 hold bits 9 and 8 of the tap, bits 7 to 2 read 0

Fields and coefficients have no reset. They are undefined until written and keep their values through a ring
reset, so a context must be configured before its first enable.

DROPS is read from a snapshot that the node refreshes continuously through a request and acknowledge handshake
with ``dsp_clk`` (three ``ring_clk`` cycles per round trip). A read returns a count that was captured at most six
``ring_clk`` cycles before the read's data byte reached the node.

Context phases and write rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node keeps a phase register for each context. The enable seen by ``dsp_clk`` is high in STARTING and RUNNING,
and the CTL enable bit reads back the last accepted value.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - phase
     - enable out
     - leaves when
   * - STOPPED
     - 0
     - an accepted CTL write sets enable (to STARTING)
   * - STARTING
     - 1
     - the returned stopped bit is 0 (to RUNNING, or to STOPPING if a clear was accepted meanwhile)
   * - RUNNING
     - 1
     - an accepted CTL write clears enable (to STOPPING)
   * - STOPPING
     - 0
     - the returned stopped bit is 1 (to STOPPED)

On ``dsp_clk`` the stopped bit of context c is ``!enable[c] && idle[c]``, where ``idle`` comes from the lane and
means that the lane holds none of the context's samples and is not running it. The bit is registered before it
crosses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - write
     - accepted in
   * - CTL with enable set
     - STOPPED
   * - CTL with enable clear
     - STOPPED (mode written), STARTING and RUNNING (mode bits ignored)
   * - other context fields
     - STOPPED
   * - coefficient
     - every context STOPPED
   * - STATE, DROPS, unmapped
     - never

Outcomes where requests meet:

* A field write to a context in STARTING, RUNNING or STOPPING is refused, and a read returns the old value.
* A coefficient write while any context of the block is not STOPPED is refused.
* A CTL write that sets enable while the context is STOPPING (a re-enable before stopped) is refused. So is one in
  STARTING or RUNNING, even with the same mode.
* A CTL write that clears enable in STARTING is accepted, but the enable towards ``dsp_clk`` stays high until the
  stopped bit has come back 0. Only then does the context go to STOPPING. A stopped bit seen before that could date
  from before the enable, while ``dsp_clk`` has already taken samples for the context.
* A ring reset clears every CTL enable and puts every context into STOPPING. Frames keep passing with their hop
  count decremented, and frames for this node leave without ack and change nothing. Fields and coefficients keep
  their values. For two ``ring_clk`` cycles after ``rst`` falls, the node ignores the returned stopped bits, so the
  bit it reads was sampled after ``dsp_clk`` saw the cleared enable. This needs the ``dsp_clk`` side to answer
  (three ``dsp_clk`` cycles) within three ``ring_clk`` cycles, which holds for any ``dsp_clk`` above 100 MHz.
* A frame whose data byte arrives while ``rst_port`` is high, one cycle before the node's logic resets, is treated
  as in reset.
* A ``dsp_clk`` reset leaves the ring untouched. The lanes report their contexts idle while in reset, so a STOPPING
  context goes to STOPPED, and an enabled context stays enabled.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 26 14 32

   * - from
     - to
     - scheme
     - reason
   * - ``dsp_rst_n``
     - ``u_dsp_reset.sync_meta``
     - reset
     - reset port into its two-flop synchronizer
   * - ``ring_rst_n``
     - ``u_ring_reset.sync_meta``
     - reset
     - reset port into its two-flop synchronizer
   * - ``u_cfg_ring.g_ctx*.phase_reg`` (bit 1)
     - ``u_cfg_ring.u_enable_sync.sync_meta``
     - synchronizer
     - context enables into ``dsp_clk``
   * - ``u_cfg_ring.stopped_dsp``
     - ``u_cfg_ring.u_stopped_sync.sync_meta``
     - synchronizer
     - stopped bits back to ``ring_clk``
   * - ``u_cfg_ring.drops_request``
     - ``u_cfg_ring.u_drops_request_sync.sync_meta``
     - synchronizer
     - toggle request of the drop count handshake
   * - ``u_cfg_ring.drops_ack``
     - ``u_cfg_ring.u_drops_ack_sync.sync_meta``
     - synchronizer
     - toggle acknowledge of the drop count handshake
   * - ``u_cfg_ring.drops_hold``
     - ``u_cfg_ring.drops_snapshot``
     - qualified
     - loaded only after the acknowledge, gated by ``u_cfg_ring.u_drops_ack_sync.sync_hold``
   * - ``u_cfg_ring.g_ctx*.field_reg``, ``u_cfg_ring.coef_reg``
     - lane logic
     - qualified, else static
     - written only while the contexts concerned are STOPPED, that is while their enable at ``dsp_clk`` is low and
       the lane holds none of their samples

The field crossing is qualified by ``u_cfg_ring.u_enable_sync`` where the lane's use of a field is gated by the
context's enable. Where the crossings check cannot trace that gating, the entry falls back to the static scheme,
which the check takes on its reason alone. The stability that the reason claims is then covered only by the
monitor of the ring's unit test, not by the check.

Every synchronizer is ``bdm_sync`` or the first two flip-flops of ``bdm_reset_sync``. Their stages are plain
flip-flops without reset, named ``sync_meta`` and ``sync_hold``, and are left out of the scan chains.

Resets
------

Each domain has one ``bdm_reset_sync``. The raw active-low port is sampled by two flip-flops (``rst_port`` is the
second) and one more flip-flop gives ``rst``. Both assertion and release therefore happen at clock edges, and no
asynchronous reset exists in the RTL.

Port registers load 0 while ``rst_port`` or ``rst`` is high, and the rest of the domain resets on ``rst``. A port
thus closes one edge before the logic behind it resets and opens only after that logic has left reset. A raw reset
must cover one rising edge of its clock to take effect.

The edges below count from a raw assertion between edges.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - domain
     - outcome
   * - ``dsp_clk``
     - ``rst_port`` rises at the 2nd edge and ``rst`` at the 3rd. ``chan_ready`` and ``lc_valid`` fall at the 3rd
       edge, and the lanes, FIFOs, arbiter and record manager reset at the 4th. The ring, its fields and the Wi-Fi
       pipe carry on.
   * - ``ring_clk``
     - ``rst_port`` rises at the 2nd edge, so no access is taken from the 3rd edge on, and the enables are cleared
       at the 4th. Frames pass throughout. The ``dsp_clk`` domain carries on and stops the contexts when the
       cleared enables arrive.

The release mirrors the assertion. ``rst_port`` falls at the 2nd edge and ``rst`` at the 3rd, and a port register
first loads a nonzero value at the 4th edge.

Output arbiter
--------------

``bdm_out_arb`` takes one beat per cycle from the lanes' beat FIFOs and drives the ``lc_`` port from registers. An
output register and a spare register hold at most two beats. A lane is popped only while the spare register is
empty, so ``lc_ready`` reaches no lane in the same cycle. A beat popped while ``lc_ready`` is low waits in the
spare register. Beats are never dropped or repeated, and one lane's beats leave in the order they were popped.

When several lanes offer a beat in the same cycle, the lane after the last granted one, counting upwards and
wrapping, wins. A lane that offers a beat therefore waits for at most ``NUM_LANES - 1`` grants to other lanes.
After a reset the search starts at lane 0. With ``lc_ready`` held high the port carries one beat per cycle.

Wi-Fi pipe
----------

``bdm_wifi_pipe`` has two stages, ``stage1_*`` near the south edge and ``stage2_*`` near the north edge. The valid
registers load every cycle and the data registers load only when the valid in front of them is set, so
``wifi_out_valid`` equals ``wifi_in_valid`` two cycles earlier, and ``wifi_out_data`` equals ``wifi_in_data`` two
cycles earlier whenever valid is set. The pipe has no reset and is not affected by either reset.

Wrappers and models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - wrapper
     - content
   * - ``bdm_sram_256x64``
     - ``fakeram_256x64`` with ``ce_in = ce & !scan_en``. Ports ``clk``, ``ce``, ``we``, ``addr[7:0]``,
       ``wdata[63:0]``, ``rdata[63:0]``, ``scan_en``
   * - ``bdm_sram_128x64``
     - the same on ``fakeram7_128x64`` with ``addr[6:0]``
   * - ``bdm_clock_gate``
     - ``ICGx1_ASAP7_75t_R``. Ports ``clk``, ``enable``, ``test_enable`` (``scan_en``), ``gated_clk``
   * - ``bdm_sync``
     - two flip-flops per bit, parameter ``WIDTH``. Ports ``clk``, ``async_in``, ``sync_out``
   * - ``bdm_reset_sync``
     - ports ``clk``, ``rst_n_raw``, ``rst_port``, ``rst``

Our simulation models live in ``models/``. The two SRAM models write and read in one access, return the old word
on a write, present the read word after the access edge and hold it while ``ce_in`` is low. The clock gate model
latches ``ENA | SE`` while ``CLK`` is low and gives ``GCLK = CLK & latch``. The SRAM timing and power that the
documents use come from the kit's abstract views, so every figure built on them is an estimate.

Ports
-----

.. list-table:: ``bdm_cfg_ring``
   :header-rows: 1
   :widths: 26 8 16 50

   * - port
     - dir
     - clock
     - meaning
   * - ``ring_clk``, ``ring_rst_port``, ``ring_rst``
     - in
     - ring
     - clock and synchronized resets
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ring
     - frames from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ring
     - frames to the next node
   * - ``dsp_clk``
     - in
     -
     - clock of the synchronizers and the handshake on the dsp side
   * - ``ctx_idle[4L-1:0]``
     - in
     - dsp
     - the lane holds no sample of the context and does not run it
   * - ``lane_drops[L-1:0][7:0]``
     - in
     - dsp
     - drop counters of the lanes
   * - ``ctx_enable[4L-1:0]``
     - out
     - dsp
     - synchronized enables
   * - ``ctx_cfg[4L-1:0]``
     - out
     - ring, static
     - ``bdm_pkg::ctx_cfg_t`` per context
   * - ``coef[1:0]``
     - out
     - ring, static
     - ``bdm_pkg::coef_set_t``, set 0 for 1 Msym/s, set 1 for LE 2M

.. list-table:: ``bdm_out_arb``
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_port``, ``rst``
     - in
     - ``dsp_clk`` and its synchronized resets
   * - ``lane_valid[L-1:0]``, ``lane_beat[L-1:0]``
     - in
     - head beat of each lane's FIFO (``bdm_pkg::beat_t``)
   * - ``lane_ready[L-1:0]``
     - out
     - pops the head beat, at most one lane per cycle
   * - ``lc_valid``, ``lc_tag``, ``lc_bits``, ``lc_count``, ``lc_soft``, ``lc_status``
     - out
     - registered beat of the ``lc_`` port
   * - ``lc_ready``
     - in
     - the link controller takes the beat

.. list-table:: ``bdm_wifi_pipe``
   :header-rows: 1
   :widths: 36 8 56

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``dsp_clk``
   * - ``wifi_in_data[191:0]``, ``wifi_in_valid``
     - in
     - bus from the south edge
   * - ``wifi_out_data[191:0]``, ``wifi_out_valid``
     - out
     - bus to the north edge

Unit tests
----------

``tests/unit/shared/run.sh`` builds each test with Verilator (``--binary --timing``) under ``build/shared/`` and
prints the pass and fail counts of each. Every test exits nonzero on a mismatch. The tests take a time unit of
1 ns with 1 ps precision, which the script passes to the simulator. The figures below come from that
script, run on the shared units of this document's commit. The number of checks of the random tests depends on
the simulator's random sequence.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - test
     - what it checks
     - result
   * - ``wrappers``
     - every SRAM word written and read back, read before write, read data held with the chip enable low, no access
       during scan shift, clock gate closed, open, opened by the test enable and free of glitches, synchronizer
       latency
     - 142 passed, 0 failed
   * - ``reset_sync``
     - ``rst_port`` and ``rst`` edges after assertion between edges, after release and after a pulse caught by one
       edge, and a port register that is never open while the logic is in reset
     - 18 passed, 0 failed
   * - ``wifi_pipe``
     - output against the input two cycles earlier over 400 cycles of random valid, with a domain reset running
     - 400 passed, 0 failed
   * - ``out_arb``
     - two, three and four lanes under ``lc_ready`` at 100%, 30%, 85% and 50% with a reset in mid-traffic: no loss,
       no duplicate, order per lane, one pop per cycle, wait bound, full rate, ``lc_valid`` closed before the
       logic resets, first beat after the reset
     - 22090 passed, 0 failed
   * - ``cfg_ring``
     - three nodes (2, 3 and 4 lanes) in a chain: latency, hop counting, write and read back of every field and
       coefficient, each refusal rule, a clear in STARTING and a ring reset after an enable on a slow ``dsp_clk``,
       one node in reset with frames passing and no ack, the first write after the reset, drop counts and their
       age, and 300 random writes. A monitor on the ``dsp_clk`` side fails the test if a field or coefficient
       changes while in use.
     - 4409 passed, 0 failed
   * - ``top``
     - ring access through ``bdm_top``, drop counts of two lanes, configuration and Wi-Fi traffic through a
       ``dsp_clk`` reset, ``chan_ready`` and ``lc_valid`` low while the dsp logic is in reset, a sample taken at the
       first edge where ``chan_ready`` opens, the write rules against a real lane, and a ring reset in mid-traffic
       with frames passing
     - 51 passed, 0 failed

Each test was seen to fail on a deliberately broken copy of the RTL or models (not kept):

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - test
     - fault
     - first failure
   * - ``wrappers``
     - SRAM model writes before it reads
     - write returns the old word
   * - ``wrappers``
     - chip enable not held off by ``scan_en``
     - no read during scan shift
   * - ``wrappers``
     - SRAM model reads while the chip enable is low
     - read data held
   * - ``wrappers``
     - clock gate without its latch
     - no glitch from a late enable
   * - ``reset_sync``
     - ``rst`` taken from ``rst_port`` without the extra flip-flop
     - port open while logic in reset
   * - ``wifi_pipe``
     - stage 2 data loaded on the input valid
     - held data, data
   * - ``out_arb``
     - lanes popped while the spare register is full
     - beats lost
   * - ``out_arb``
     - valid cleared by ``rst`` only
     - ``lc_valid`` high while the logic is in reset
   * - ``out_arb``
     - fixed priority instead of round robin
     - lane starved
   * - ``cfg_ring``
     - field writes accepted in every phase
     - monitor, refusal
   * - ``cfg_ring``
     - a clear in STARTING goes straight to STOPPING
     - monitor, refusal
   * - ``cfg_ring``
     - no settling after a reset
     - monitor, refusal
   * - ``cfg_ring``
     - accesses taken during reset
     - ack from a node in reset
   * - ``cfg_ring``
     - target at H = 1
     - every access
   * - ``cfg_ring``
     - holding register loaded on every second request
     - drop count age
   * - ``top``
     - Wi-Fi valid gated by the dsp reset
     - Wi-Fi output
   * - ``top``
     - drop counts of lanes 0 and 2 swapped
     - DROPS of lane 2

Limits of these tests:

* The ``wifi_pipe`` unit test cannot fail on a reset, since the pipe has no reset input. The ``top`` test covers
  the reset case.
* The settle delay after a ring reset rests on the clock ratio. The test shows it at a 200 MHz ``dsp_clk``, and
  the protection ends below about 100 MHz.
* The drop count handshake after a ring reset in mid-handshake relies on the same ratio and has no test of its
  own.
* The same tests were also run in four-state simulation. The five unit tests pass there. The ``top`` test passes
  its own 51 checks, but the run fails on an assertion inside the lane's NCO, which fires in the first two
  ``dsp_clk`` cycles while ``rst`` is still unknown.
* The pass-through stages, the byte position and the handshake flip-flops on the dsp side have no reset. They
  start unknown and resolve once an idle cycle, a frame or a request has passed.
* The ``top`` test reads only the ports of ``bdm_top`` and keeps its default ``NUM_LANES``, so it can also run
  as a bench of the top.
