Interface
=========

The block has two clock domains. Everything but the configuration ring runs on ``dsp_clk`` (850 MHz). The ring
runs on ``ring_clk`` (100 MHz), which is asynchronous to ``dsp_clk``. ``NUM_LANES`` (L) is 2 in this design and
may be set from 2 to 4.

Ports
-----

Every input lands in a flip-flop and every output comes from a flip-flop. No path runs from an input port to an
output port.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``dsp_clk``
     - in
     - 1
     -
     - demodulator clock
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock
   * - ``dsp_rst_n``
     - in
     - 1
     -
     - demodulator reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low
   * - ``chan_valid``
     - in
     - L
     - dsp
     - a sample is offered on lane l
   * - ``chan_ready``
     - out
     - L
     - dsp
     - lane l accepts a sample at this edge
   * - ``chan_data``
     - in
     - 24L
     - dsp
     - lane l in bits 24l+23 to 24l: I in the upper 12 bits, Q in the lower, two's complement
   * - ``chan_tag``
     - in
     - 4L
     - dsp
     - channel tag of lane l's sample, in bits 4l+3 to 4l
   * - ``lc_valid``
     - out
     - 1
     - dsp
     - an output beat is offered
   * - ``lc_ready``
     - in
     - 1
     - dsp
     - the link controller takes the beat at this edge
   * - ``lc_tag``
     - out
     - 4
     - dsp
     - channel tag of the beat
   * - ``lc_bits``
     - out
     - 3
     - dsp
     - hard bits, bit 0 first in time
   * - ``lc_count``
     - out
     - 2
     - dsp
     - number of valid bits (0 to 3)
   * - ``lc_soft``
     - out
     - 24
     - dsp
     - soft value of bit i in bits 8i+7 to 8i, two's complement, positive for 1, from -127 to +127 in every mode
       (DPSK values from release 1.1; release 1.0 gave -128 for a strong DPSK zero)
   * - ``lc_status``
     - out
     - 8
     - dsp
     - status of the beat (table below)
   * - ``wifi_in_data``, ``wifi_in_valid``
     - in
     - 192, 1
     - dsp
     - Wi-Fi receive sample bus from the front end
   * - ``wifi_out_data``, ``wifi_out_valid``
     - out
     - 192, 1
     - dsp
     - the same bus to the Wi-Fi baseband, exactly two cycles later
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - ring bytes and frame strobe from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - ring bytes and frame strobe to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the test enable of every clock gate, and it holds every SRAM chip enable off
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - scan chains 0 to 15 on ``dsp_clk``, chain 16 on ``ring_clk``

A transfer on a valid/ready port completes at a rising edge of ``dsp_clk`` where both are high. ``chan_ready``
does not depend on the same cycle's ``chan_valid`` or tag. Once ``lc_valid`` is high, it and the beat hold until
the beat is taken, unless a ``dsp_rst_n`` reset clears them.

Output beats
------------

A beat carries one symbol of one channel: one bit for GFSK, two for pi/4-DQPSK, three for 8DPSK. A beat with a
count of 0 carries only status. Unused bits and soft values of a beat are zero. The beats of one channel keep
their order. Beats of different channels interleave in an order that is free.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - bit
     - name
     - set on
   * - 0
     - SOP
     - the first beat of a packet, after the sync word or access address was found
   * - 1
     - EOP
     - the last beat of a packet
   * - 2
     - DPSK
     - beats that carry a DPSK payload symbol
   * - 3
     - RATE_SWITCH
     - the first DPSK beat after a successful rate switch
   * - 4
     - BASIC_RATE
     - the first beat after an EDR context found no sync sequence above its threshold; the packet goes on as GFSK
   * - 5
     - SYNC_LOSS
     - the last beat, when the packet ended because the context's power stayed below its threshold
   * - 6
     - LENGTH_END
     - the last beat, when the packet reached its maximum length
   * - 7
     - LE
     - every beat of an LE packet

Configuration ring
------------------

A frame is four consecutive bytes with ``ring_in_frame`` high on each.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - byte
     - content
   * - 0
     - hop count H
   * - 1
     - bit 7 write, bit 6 read, bit 5 acknowledge, bit 4 refused, bits 3 to 0 address bits 11 to 8
   * - 2
     - address bits 7 to 0
   * - 3
     - data

Every byte passes through three register stages without reset, so a frame leaves the block three ``ring_clk``
cycles after it arrives, also while the block's ring reset is asserted. Three stages are needed because the
acknowledge and refused bits travel in byte 1 but depend on the address and data of bytes 2 and 3. The block forwards byte 0 as H - 1, modulo 256.
A frame that arrives with H = 0 is for this block. Out of ring reset, the block performs the access, sets the
acknowledge bit and, for a read, replaces byte 3 with the register's value. A refused write sets acknowledge and
refused and changes nothing. During ring reset the block performs nothing and sets no bit.

Registers
---------

Context c is slot c mod 4 of lane c / 4. Its registers lie at 32c.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - CTL
     - rw
     - bit 0 enable, bits 3 to 1 mode (0 BR, 1 EDR 2M, 2 EDR 3M, 3 LE 1M, 4 LE 2M). Modes 5 to 7 are reserved and
       must not be enabled.
   * - 0x01
     - TAG
     - rw
     - bits 3 to 0 channel tag
   * - 0x02
     - SYNC_THR
     - rw
     - least number of matching bits of the sync word (of 64) or access address (of 32)
   * - 0x03
     - DPSK_THR
     - rw
     - EDR sync correlation threshold, in 1/256 of the sync window's energy (32 in the model check and the
       testbench)
   * - 0x04
     - PRE_THR
     - rw
     - LE preamble magnitude threshold, in rounded-y LSBs (detection at P >= PRE_THR^2)
   * - 0x05
     - EOP_THR
     - rw
     - end-of-packet power threshold
   * - 0x06, 0x07
     - MAXLEN
     - rw
     - maximum packet length in symbols, low byte first
   * - 0x08 to 0x0F
     - SYNC
     - rw
     - sync word, sent from bit 0 of SYNC0 (0x08) to bit 7 of SYNC7 (0x0F), so SYNC0 bit 0 is the first bit on
       air. The LE access address uses SYNC0 to SYNC3.
   * - 0x10
     - STATE
     - ro
     - bit 0 stopped, as returned from ``dsp_clk``, bit 1 enable, bits 7 to 2 read 0

Lane l has DROPS at 0x200 + 16l, an 8-bit saturating count of samples whose tag matched no enabled context of the
lane. The ring side refreshes a snapshot of every lane's count continuously through a request and acknowledge
handshake, so a read returns a count at most six ``ring_clk`` cycles old.
Coefficient i (0 to 8, 8 is the centre tap) of set s lies at 0x300 + 32s + 2i (bits 7 to 0) and the next address
(bits 9 and 8), as 10-bit two's complement with 1.0 = 256. Set 0 serves 1 Msym/s (BR, EDR, LE 1M) and set 1 serves
LE 2M. Context fields and coefficients have no reset. They keep their values through a ring reset, and a context
must be written before it is enabled.

Writes against running contexts
-------------------------------

The ring keeps a state for each context, from its enable and its synchronized stopped bit.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - state
     - condition
     - writes accepted
   * - STOPPED
     - enable 0, stopped 1
     - every field; CTL with enable set
   * - STARTING
     - enable 1, stopped 1
     - CTL with enable clear
   * - RUNNING
     - enable 1, stopped 0
     - CTL with enable clear
   * - STOPPING
     - enable 0, stopped 0
     - none

A coefficient write is accepted only when every context is STOPPED. A ring reset clears every enable. A context is
then STOPPING until its lane reports it stopped. On ``dsp_clk``, a context whose enable falls is stopped at the
next sample boundary, its buffered samples are dropped, its record is discarded, and its stopped bit rises once the
lane holds none of its samples.

A packet cut by a disable or a reset gets no closing beat. The stopped bit does not wait for beats already made.
They can leave the ``lc_`` port after STOPPED, ahead of every beat of a later session of the context. With
``dsp_clk`` at 850 MHz or above, a context is STOPPED at most 12 ``ring_clk`` cycles after the edge that took its
clear, and at the latest at the 15th ``ring_clk`` edge after the raw release of a ring reset. The two crossings
take up to four ``dsp_clk`` and four ``ring_clk`` cycles of this, and the bound leaves the lane 64 ``dsp_clk``
cycles. The lane took at most 50 in 6,000 disables at random points of the lane test's cases, with and without
back-pressure (``make eco5-lane-timing``). ``lc_ready`` does not delay it.

Resets
------

Each reset port feeds its own synchronizer of plain flip-flops, so assertion and release both take effect at
clock edges. The port registers of the domain (``chan_ready``, ``lc_valid``) are cleared one edge before the rest
of the domain's logic is reset, and they rise again only after the logic has left reset. Every transfer therefore
completes at an edge where the logic behind the port is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``dsp_rst_n``
     - clears the lanes, buffer pointers, FIFOs, AGC state and record valid flags. Buffered samples and pending
       beats are lost. The configuration and the Wi-Fi pipe are kept, and the ring keeps running. ``chan_ready``
       rises at the 4th ``dsp_clk`` edge after the raw release. An enabled context then starts afresh, so its next
       sample has index 0, as after an enable.
   * - ``ring_rst_n``
     - clears the enables, so every lane stops its contexts at the next sample boundary and drops their samples.
       Fields and coefficients are kept. Frames keep passing through. The demodulator keeps running. Until the 7th
       ``ring_clk`` edge after the raw release every context stays STOPPING, so field writes and enables are
       refused, although STATE may read 0x01.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - resource
     - outcome
   * - replay SRAM port (sample write against read)
     - Each SRAM is read only in its own slot, one cycle in four. A pair completed while its SRAM is being read
       waits in a one-pair write buffer and is written in the next free cycle, ahead of newer pairs. A read of a
       waiting pair takes it from the buffer. No pair is ever lost, and ``chan_ready`` never falls because of a
       collision.
   * - replay buffer space
     - A context's occupancy counts from the older of its oldest unread sample and its open sync or
       access-address window start. ``chan_ready`` of the lane falls while any of its contexts holds 220 samples
       or more from that point, so no protected sample is overwritten.
   * - lane time (contexts of one lane)
     - An urgent context (a rate switch or LE replay whose window is complete) runs next, the oldest first and, in
       the same cycle, the lower slot first. Otherwise a running context leaves when it has run dry or after 256
       samples, for a waiting context (32 unread samples, or unread samples held for 4,096 cycles), chosen round
       robin after the one running. Two contexts switching rate together therefore both finish before any other
       context of the lane runs.
   * - context SRAM port (lanes)
     - One word per cycle, granted round robin from the lane after the last one granted, so a lane waits at most
       ``NUM_LANES`` - 1 cycles for each word. The words of one lane are performed in the order granted.
   * - ``lc_`` port (lanes)
     - One beat per cycle, granted round robin from the lane after the last one granted. A lane waits for at most
       ``NUM_LANES`` - 1 grants to the others. Beats are never dropped or repeated.
   * - context fields and coefficients (ring against ``dsp_clk``)
     - As in the write table above. A refused write changes nothing, and a read returns the old value.
   * - resets
     - Each reset alone leaves the other domain running, as in the reset table above. A frame for this node
       whose data byte arrives in the cycle before the node's logic resets is treated as in reset.

The lane notes and the shared-unit notes give the mechanisms behind these rules.

Wi-Fi bus
---------

``wifi_out_data`` and ``wifi_out_valid`` equal ``wifi_in_data`` and ``wifi_in_valid`` two ``dsp_clk`` cycles
earlier. The data registers load only while valid is set. The pipe has no reset, so a demodulator reset never cuts
a Wi-Fi frame.
