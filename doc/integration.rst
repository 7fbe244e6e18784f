Integration notes
=================

``bdm_top`` is the Gnatcatcher-BDM demodulator, the Bluetooth BR/EDR/LE demodulator of the combo chip. It takes
channel samples from the channelizer on its west edge and hands demodulated symbols to the link controller on its
east edge. The 192-bit Wi-Fi receive bus enters on the south edge from the front end and leaves on the north edge
for the Wi-Fi baseband, exactly two ``dsp_clk`` cycles later. The chip takes the block as a flat ASAP7 hard block
with a die of 238.464 x 149.040 um (core 231.552 x 144.720 um) and two asynchronous clocks, ``dsp_clk`` at
850 MHz and ``ring_clk`` at 100 MHz.

Release 1.1 is the layout of record. It is release 1.0's layout, run R6 (RTL 8631f5b), with ECO 1, which adds
three gates at the bit-0 register of each of the six DPSK soft values and changes nothing else
(``doc/eco_soft_range.rst``, ``runs/eco1.rst``). Its pins, pin order, outline, supply straps, clock tree and the
place of every release 1.0 cell are those of R6, and its timing, drop and clock figures equal R6's within 0.4 ps
and 0.01%, so the R6 figures below hold for release 1.1. From release 1.1 every soft value on ``lc_soft`` lies in
-127 to +127 in every mode, where release 1.0 gave -128 for a strong DPSK zero. The views for release 1.1 come
from the ECO database. The closing run rebuilt R6 with the same DEF from a clean checkout of cee54e8 and signed it
off (SIGNOFF PASS, ``runs/closure.rst``), so the figures of R6 and of the closing run are figures of the same
layout. Every figure below names its run:

- R6: the whole sign-off runs of R6 and of the closing run, or one of our own checks of that layout (floorplan
  check, target check, scan shift simulation, views check).
- R6, integration figures: ``make integration-figures TARGET_DEF=<R6 DEF>`` at commit 0ae83f0. It reads the pins
  and supply straps of the DEF and times the layout with the functional constraints at SS, TT and FF. Its
  parasitics come from our own extraction (``scripts/extract_parasitics.tcl``), whose output is identical to
  sign-off's, so its mean clock arrivals equal sign-off's to 0.1 ps.

Pins
----

Signal pins lie on M4 on the east and west edges and on M5 on the north and south edges. Each pin is one track
wide (0.024 um) and reaches 0.084 um into the block from the die edge. Places are pin centres in um from the
die's lower left corner (R6, integration figures).

.. list-table::
   :header-rows: 1
   :widths: 8 7 45 7 20 13

   * - edge
     - layer
     - ports
     - pins
     - extent (um)
     - pitch (um)
   * - west
     - M4
     - lane 0: ``chan_valid[0]``, ``chan_ready[0]``, ``chan_tag[3:0]``, ``chan_data[23:0]``
     - 30
     - y 109.020 to 114.588
     - 0.192
   * - west
     - M4
     - lane 1: ``chan_valid[1]``, ``chan_ready[1]``, ``chan_tag[7:4]``, ``chan_data[47:24]``
     - 30
     - y 34.476 to 40.044
     - 0.192
   * - east
     - M4
     - ``ring_clk`` (y 90.684), ``ring_rst_n`` (y 90.876) and 18 ``ring_`` ports
     - 20
     - y 90.684 to 94.332
     - 0.192
   * - east
     - M4
     - 43 ``lc_`` ports with ``dsp_clk`` (y 74.508) and ``dsp_rst_n`` (y 74.700) among them
     - 45
     - y 70.284 to 78.732
     - 0.192
   * - east
     - M4
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 35
     - y 53.244 to 59.772
     - 0.192
   * - south
     - M5
     - ``wifi_in_data[191:0]``, ``wifi_in_valid``
     - 193
     - x 105.420 to 133.068
     - 0.144
   * - north
     - M5
     - ``wifi_out_data[191:0]``, ``wifi_out_valid``
     - 193
     - x 105.420 to 133.068
     - 0.144

That makes 546 signal pins. With ``VDD`` and ``VSS`` the abstract has 548. Within each column the ports run from
south to north in this order, every bus from its highest bit:

- a lane's channelizer column: ``chan_valid``, ``chan_ready``, ``chan_tag``, ``chan_data``, so ``chan_data[0]``
  is the northmost pin of lane 0
- the link column: ``lc_valid``, ``lc_ready``, ``lc_tag``, ``lc_bits``, ``lc_count``, ``lc_soft[23:13]``,
  ``dsp_clk``, ``dsp_rst_n``, ``lc_soft[12:0]``, ``lc_status``
- the ring column: ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``, ``ring_out_frame``,
  ``ring_out_data``
- the scan column: ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 16

``flow/pins.tcl`` places the pins, and the abstract gives every exact place.

Wi-Fi pin order
~~~~~~~~~~~~~~~

Bit i of ``wifi_out_data`` lies at the same x as bit i of ``wifi_in_data``, so the bus runs straight through the
block. The bits go from west to east in order at 0.144 um, three M5 tracks. Bit 0 is at x = 105.420 um, bit 191
at 132.924 um and the two valids at 133.068 um. The front end and the Wi-Fi baseband should place their ports in
the same order, so that the chip's wires to the corridor stay straight.

``wifi_pin_order.csv`` gives, for each bit, the south and north port, their common x, the y of both pins and the
layer. ``flow/wifi_pin_order.tcl`` writes it from the placed layout. On R6 the floorplan check found 193 matched
pairs at 0.144 um and all 193 rows of the file in agreement with the layout, and the views check found no pin of
the abstract away from its place in the file.

Supply
------

The supply pins are the block's M8 and M9 straps. Each rail has 12 vertical straps on M9 across the core's height
and 7 horizontal straps on M8 across its width. Every strap is 1.6 um wide, the pitch is 20.16 um on both layers,
and each VDD strap lies 3.2 um east (M9) or north (M8) of a VSS strap (R6, integration figures).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 35 35

   * - layer
     - net
     - straps
     - centres (um)
     - length (um)
   * - M9
     - VSS
     - 12
     - x 7.456 to 229.216
     - y 2.151 to 146.889
   * - M9
     - VDD
     - 12
     - x 10.656 to 232.416
     - y 2.151 to 146.889
   * - M8
     - VSS
     - 7
     - y 6.160 to 127.120
     - x 3.456 to 235.008
   * - M8
     - VDD
     - 7
     - y 9.360 to 130.320
     - x 3.456 to 235.008

On both layers the straps alternate VSS, VDD, VSS and so on, starting with VSS at the west edge (M9) and at the
south edge (M8). Below them lie the block's own M7 straps under the M9 ones, M5 and M6 straps at 5.4 um and the
M1 and M2 rails. None of these is a pin.

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 3% on each rail, 21 mV of 0.7 V. In a hierarchy that limit is shared
out between the levels, because their drops add. The chip's bumps and grid use part of it before the supply
reaches our straps, and the block uses the rest. The block's own share depends on how the chip feeds its M9
straps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - feed of the M9 straps
     - VDD
     - VSS
     - run
   * - every M9 strap held at the supply along its length, the least the block can drop
     - 0.88%
     - 0.90%
     - R6
   * - the assumed bump array below, with ideal bumps
     - 1.58% (11.1 mV)
     - 2.79% (19.5 mV)
     - R6
   * - left for the chip's bumps, package and grid with the assumed array (3% less the row above)
     - 1.42%
     - 0.21%
     - from R6

The chip must hold the sum of its own drop to our M9 straps and the block's drop for that feed within 3% on each
rail. Our figures cover only the two feeds above, so the chip's bump plan must be analysed together with our grid
at integration. With the assumed array the worst points are a replay SRAM of lane 0 in the north-west for VDD,
at (19.862, 126.048), and a clock leaf buffer in the north-west corner for VSS, at (6.858, 145.260). VSS is the
worse rail because its westmost bump stands 48 um from the west edge, where the four replay SRAMs draw 4.4 mW.
A bump plan with a VSS bump nearer the west edge lowers it. Both analyses rest on the SRAM power estimates (see
Estimates).

Assumed bump array
~~~~~~~~~~~~~~~~~~

The chip's bump plan was not known, so sign-off judges the drop at an assumed array of 12 bumps a rail, 60.48 um
apart east to west and 50 um north to south. Each bump sits on an M9 strap of its rail and feeds it at three
points 6 um apart (y - 6, y and y + 6 um). VDD and VSS bumps stand on alternate strap pairs.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - rail
     - bump x, on the M9 strap of that rail (um)
     - bump rows y (um)
   * - VDD
     - 30.816, 91.296, 151.776, 212.256
     - 25, 75, 125
   * - VSS
     - 47.776, 108.256, 168.736, 229.216
     - 25, 75, 125

Drop at shifted bumps
~~~~~~~~~~~~~~~~~~~~~

We judged the same layout with the assumed array moved by half its pitch east to west (each bump then lies
midway between two straps of its net, and feeds only one of them) and north to south (``make ir-bumps``, closing
run, same DEF as R6). Every position meets 3%, and the assumed array stays the worst. The record of that analysis
is ``runs/ir_bumps.rst``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - bump position
     - VDD
     - VSS
   * - as assumed
     - 1.58%
     - 2.79%
   * - 30.24 um east, each bump on the strap to its west
     - 1.37%
     - 1.83%
   * - 30.24 um east, each bump on the strap to its east
     - 1.63%
     - 1.83%
   * - 25 um north
     - 2.20%
     - 2.72%

The VSS figure is lowest when a VSS bump feeds one of the two westmost VSS straps (x = 7.456 or 27.616 um). The
chip's bump plan should therefore put a VSS feed within about 40 um of the block's west edge, or analyse the drop
with the block's grid and current itself.

Clocks
------

The block's clock pins are ``dsp_clk`` and ``ring_clk`` on the east edge. Each clock has one tree of LVT buffers
from its pin. The five SRAM clock pins are sinks of the ``dsp_clk`` register tree, each behind a leaf buffer of
its own. The table gives the insertion delay of each clock at the registers (20,869 on ``dsp_clk``, 1,240 on
``ring_clk``, clock gates left out) and at the SRAM clock pins. Insertion is the arrival of the rising edge at the
clock pin, midway between its early and late derated values, counted from the clock port driven by
``BUFx2_ASAP7_75t_L`` as the constraints set it. That is the measure that sign-off uses, and the means equal
sign-off's clock arrival figures.

.. list-table::
   :header-rows: 1
   :widths: 14 10 32 12 32

   * - clock
     - corner
     - registers, min / mean / max (ps)
     - skew (ps)
     - SRAM clock pins, min / mean / max (ps)
   * - ``dsp_clk``
     - SS
     - 250.7 / 259.6 / 271.1
     - 20.4
     - 253.7 / 255.7 / 257.3
   * - ``dsp_clk``
     - TT
     - 188.0 / 193.8 / 202.0
     - 14.0
     - 191.6 / 192.9 / 194.6
   * - ``dsp_clk``
     - FF
     - 151.2 / 156.8 / 163.2
     - 12.0
     - 155.7 / 157.2 / 159.7
   * - ``ring_clk``
     - SS
     - 147.6 / 151.3 / 155.6
     - 7.9
     -
   * - ``ring_clk``
     - TT
     - 112.8 / 116.3 / 120.4
     - 7.6
     -
   * - ``ring_clk``
     - FF
     - 93.0 / 96.3 / 100.5
     - 7.5
     -

R6, integration figures. The SRAM columns are estimates, since the SRAM pin loads come from typical-only views.

The derated arrivals spread wider than the midway values. From the earliest early arrival to the latest late
arrival at the registers, ``dsp_clk`` spans 230.0 to 294.4 ps at SS, 172.6 to 218.4 ps at TT and 139.4 to
176.1 ps at FF, and ``ring_clk`` 136.1 to 169.3 ps, 104.4 to 130.4 ps and 86.2 to 108.3 ps (R6, integration
figures).

The driver at the clock pin moves these figures. With an ideal edge at the pin, that is the constraints without
their ``set_driving_cell`` line as the timing views are written, the mean ``dsp_clk`` insertion is 246.0, 184.4
and 150.0 ps at SS, TT and FF, and that of ``ring_clk`` 138.3, 107.2 and 89.8 ps. These come from the same script
run by hand on R6 with that copy of the constraints
(``scripts/report_clock_insertion.tcl`` with ``SDC`` set to ``constraints/bdm_func.sdc`` less its
``set_driving_cell`` line, at each corner).
The top's own driver and slew at the pin put the insertion between the two sets.

Two other sets of figures for the same tree appear elsewhere. The plan quotes the tree builder's log (276 to 294 ps on
``dsp_clk``, with parasitics from the global routes), and the timing views carry the model writer's own minimum
and maximum clock tree path (225.8 to 262.2 ps for ``dsp_clk`` at SS, R6 views). We have not reconciled them with
the table above, which is the timer's on the routed parasitics and the one that sign-off counts the budgets from.

Balancing at the top
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers (next section). The top must
therefore clock its own registers that talk to our ports at that mean. The top's latency to such a register
should equal its latency to our clock pin plus our mean insertion, 259.6 ps at SS, 193.8 ps at TT and 156.8 ps
at FF for ``dsp_clk``. Our insertion scales with the corner in its own way, and the top's tree need not follow it,
so the balance has to be checked at each corner.

A top register that is off the mean by d ps moves the budget by d:

- An input launched from a register clocked d ps late loses d ps of setup budget. Launched d ps early, it needs
  d ps more delay on the top's side for hold, because the minimum input delay is 0.
- An output captured by a register clocked d ps early loses d ps of setup budget. Captured d ps late, it needs
  d ps more delay on the top's side for hold, because the minimum output delay is 0.

The registers behind our ports sit close to the mean. Sign-off holds each of them within 5% of the period of the
mean (58.8 ps on ``dsp_clk``, 500 ps on ``ring_clk``), and on R6 the largest distance is 5.5 ps at SS. Our target
check gives them by interface at SS and FF (R6, TT was not run):

.. list-table::
   :header-rows: 1
   :widths: 26 10 32 32

   * - interface
     - flops
     - SS, range and mean (ps)
     - FF, range and mean (ps)
   * - ``chan_``
     - 60
     - 255.2 to 262.4, 259.0
     - 154.6 to 161.8, 159.4
   * - ``lc_``
     - 84
     - 254.1 to 257.7, 255.6
     - 154.3 to 158.7, 155.8
   * - ``wifi_in_`` (stage 1)
     - 193
     - 255.2 to 263.5, 258.7
     - 155.5 to 161.0, 158.5
   * - ``wifi_out_`` (stage 2)
     - 193
     - 255.5 to 259.5, 257.6
     - 156.3 to 159.6, 158.1
   * - ``ring_`` on ``ring_clk``
     - 1,240
     - 147.6 to 155.6, 151.3
     - 93.0 to 100.5, 96.3

Port budgets
------------

These are the specification's external delays. Each is the share of the cycle that lies outside the block, the
maximum delay of the port's constraint. Every minimum delay is 0. Every input, the clock and reset ports
included, is driven by ``BUFx2_ASAP7_75t_L``, and every output drives 4 fF. Both clocks carry 35 ps of setup and
8 ps of hold uncertainty, with 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 15 15

   * - ports
     - edge
     - clock
     - func (ps)
     - shift (ps)
   * - ``chan_valid``, ``chan_data`` and ``chan_tag`` in, ``chan_ready`` out
     - west
     - ``dsp_clk``
     - 530
     - 530
   * - ``lc_ready`` in, the other ``lc_`` ports out
     - east
     - ``dsp_clk``
     - 470
     - 470
   * - ``wifi_in_data``, ``wifi_in_valid`` in
     - south
     - ``dsp_clk``
     - 640
     - 640
   * - ``wifi_out_data``, ``wifi_out_valid`` out
     - north
     - ``dsp_clk``
     - 590
     - 590
   * - ``ring_in_data`` and ``ring_in_frame`` in, ``ring_out_data`` and ``ring_out_frame`` out
     - east
     - ``ring_clk``
     - 4,000
     - 4,000
   * - ``scan_en`` and ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - east
     - ``dsp_clk``
     - 470
     - 4,000
   * - ``scan_in[16]`` in, ``scan_out[16]`` out
     - east
     - ``ring_clk``
     - 470 (constraints: 4,000)
     - 4,000

In the functional mode ``dsp_clk`` runs at 1,176 ps and ``ring_clk`` at 10 ns. In the shift mode both run at
10 ns and the functional ports keep their functional budgets. The scan ports carry data only in the shift mode.
In the functional mode the specification holds them to the link controller's 470 ps, so that no endpoint is left
unconstrained. Our constraints give chain 16 the ring's 4 ns of ``ring_clk`` there, which leaves the top more
time than the specification asks.

The resets are asynchronous inputs. The wire from ``dsp_rst_n`` to its synchronizer is bounded to one period of
``dsp_clk`` (1,176 ps in the functional mode, 10 ns in the shift mode) and that from ``ring_rst_n`` to 10 ns,
without clock latency and with no hold check.

Sign-off counts each budget from the mean clock arrival at the registers of the port's clock, clock gates and
SRAMs left out. An input budget is the time from that mean edge to the data at our pin, and an output budget the
time from the data at our pin to the next such edge.

The hand-off SDCs (one for each mode and corner, ``bdm_func_ss.sdc`` and so on) read without any other file and
give these budgets as plain delays, counted from the clock edge at the block's clock pin. Each delay takes in the
block's own clock arrival at the reference register at that corner: an input's ``-max`` is the budget plus the
late arrival and its ``-min`` the budget plus the early arrival, and an output's ``-max`` and ``-min`` are the
budget less the late and the early arrival. At func SS the ``dsp_clk`` arrivals are 278.7 ps late and 233.8 ps
early, so the ``chan_`` inputs read ``-max 808.724``. The arrivals move by more than 100 ps from SS to FF, so a
top must use the file of the corner it analyses. Read back into the routed database, every port's worst setup
and hold slack under these files equals that under the project's constraints within 0.002 ps at SS, TT and FF
(R6 views, ``runs/handoff.rst``).

On R6 the worst output setup slack at SS is +339.8 ps (``chan_ready[1]``), and the worst setup and hold slacks of
the functional mode are +71.2 ps at SS and +6.4 ps at FF, both inside the block.

Resets
------

Each clock domain has its own reset, active low, and a reset of one domain alone leaves the other running. Each
reset port feeds a two-flop synchronizer of plain flip-flops, and a third flip-flop gives the domain's logic
reset. Assertion and release therefore both take effect at edges of the domain's clock, and the RTL has no
asynchronous reset, because the kit's scan flip-flops have no reset pin. A raw reset must cover one rising edge
of its clock to take effect.

The port registers of a domain load 0 one edge before the rest of the domain resets and open only after that
logic has left reset, so no transfer completes at an edge where the logic behind the port is in reset. The edges
below count from a raw assertion between edges.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset
     - clears
     - keeps
   * - ``dsp_rst_n``
     - ``chan_ready`` and ``lc_valid`` fall at the 3rd edge. The lanes, buffer pointers, FIFOs, AGC state, output
       arbiter, record manager and record valid flags reset at the 4th. Buffered samples and pending beats are
       lost.
     - the ring, the context fields and coefficients, the Wi-Fi pipe
   * - ``ring_rst_n``
     - No ring access is taken from the 3rd edge, and every context enable is cleared at the 4th. The lanes then
       stop those contexts at the next sample boundary and drop their samples.
     - the context fields and coefficients, the ring's pass-through. The demodulator keeps running.

The release mirrors the assertion. A port register first loads a nonzero value at the 4th edge after the raw
release, so ``chan_ready`` and ``lc_valid`` stay low from the 3rd edge after assertion to the 4th edge after
release. The first sample offered once ``chan_ready`` is high is taken.

The ring's pass-through has no reset. During a ring reset ``ring_out_data`` and ``ring_out_frame`` still follow
``ring_in_data`` and ``ring_in_frame`` three ``ring_clk`` cycles later, with the hop count decremented, so the
outgoing frame strobe is not held low. A frame for this node leaves unacknowledged and changes nothing, and the
ring master must send it again after the reset.

The Wi-Fi pipe has no reset either, and neither reset touches it. Its valid registers load every cycle, so
``wifi_out_valid`` is known two ``dsp_clk`` cycles after ``wifi_in_valid`` is, and the top should drive
``wifi_in_valid`` from power-up. Context fields and coefficients have no reset and must be written before a
context is enabled.

Scan
----

The block has 17 scan chains, each on one clock, stitched by location after the first global placement.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - chains
     - clock
     - flops per chain
     - ports
   * - 0 to 15
     - ``dsp_clk``
     - 1,303
     - ``scan_in[k]``, ``scan_out[k]``
   * - 16
     - ``ring_clk``
     - 1,219
     - ``scan_in[16]``, ``scan_out[16]``

That is 22,067 scan flip-flops. The 42 synchronizer stages and the five SRAMs are off the chains. The scan shift
simulation of the routed R6 netlist, without delays, shifted every chain at 100 MHz and found each marker after
exactly the chain's length. The scan flip-flop (``SDFH``) has only a QN output, and every chain's links hold an
even number of inverters, so every chain inverts. ``scan_out[k]`` gives the complement of the bit shifted into
``scan_in[k]`` 1,303 cycles earlier (1,219 for chain 16).

``scan_en`` is the shift enable of every flip-flop and the test enable of every clock gate, and it holds every
SRAM chip enable off. To shift, the tester:

- sets ``scan_en`` high and runs both clocks at 100 MHz. The two clocks need no relation to each other, since no
  chain crosses a domain.
- drives ``scan_in[k]`` and samples ``scan_out[k]`` within the shift-mode budgets above, counted from the clock of
  chain k (``ring_clk`` for chain 16).

In functional operation ``scan_en`` must stay low. The functional timing and the timing views take it as 0, and
the views have no arc for it. The shift mode on R6 has +312.8 ps of setup slack at SS and +25.9 ps and +6.4 ps of
hold slack at SS and FF. ``scan_en`` is constant in both modes, so its own transitions are not timed, and capture
and fault coverage have not been simulated.

Routing over the block
----------------------

Inside the block, signals use M2 to M7 and clock wires M4 to M7. M8 and M9 carry only the supply straps. On R6 no
net is routed above M7, and M1, M8 and M9 carry no signal wire.

The abstract has one obstruction over the whole outline on every layer from M1 to M9 (and on the Vt layers). A
top can therefore route nothing over the block, signal or supply, and reaches it only at the pins on its edges.
The Wi-Fi bus crosses inside the block, so the top needs no channel for it. The supply pins lie under that
obstruction on M8 and M9, and how a top grid joins them has not been tried.

Views
-----

``make handoff`` writes the views from one routed database, with a manifest of their SHA-256 sums, and reads each
one back in OpenROAD. It writes release 1.1's views from the ECO database, and its manifest names the release.
It then writes the 900 MHz grade's views into a folder of their own (see 900 MHz grade).
Release 1.1's views were written from the ECO database of the release 1.1 run and release 1.0's from the R6
database (``runs/handoff.rst``), and every check of the views passed for both.
These are our own checks of the views, not sign-off checks.

Release 1.2.1 wrote the Liberty views of both releases again with the router's multi-input switching delay left
out, which sign-off's timer does not count. Every other view is unchanged. In release 1.1's views the
``ring_clk`` least period fell by 14.7 ps, and 18 setup or hold tables of ``ring_in_data``, ``chan_valid`` and
``wifi_in_valid`` moved by 5.5 to 15.6 ps, each to within 1 ps of flat timing in OpenROAD. A top that compares
release 1.1's views with those it had before will see these changes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - view
     - made by
     - checked
     - leaves out
   * - GDS, ``bdm_top.gds``
     - a copy of the flow's merged GDS, the file that sign-off reads
     - sign-off's drc and lvs, and one top cell (``bdm_top``) read in KLayout
     - the SRAMs' layout. The five SRAM cells are empty, because the kit has no SRAM layout
   * - abstract, ``bdm_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - size and 548 pins against the routed DEF, pin order
     - everything inside, under one obstruction on M1 to M9
   * - netlist, ``bdm_top.v``
     - the database, with the scan chains
     - read with the SS libraries and the SPEF: 546 ports, 112,493 instances in release 1.1 (112,475 in 1.0), 22,067 scan flip-flops
     - taps, fillers, decaps and supply connections, so it is no netlist for LVS. It was not simulated or proved
       equal to the RTL
   * - parasitics, ``bdm_top.spef``
     - extraction of the database with the platform's rules, one file for every corner
     - every driver with a load annotated
     - the via resistance that sign-off's extraction sets. With it left out, the mean ``dsp_clk`` insertion at SS
       reads 256.3 ps against 259.6 ps (R6, the clock insertion script by hand on this SPEF)
   * - timing, ``bdm_top_ss.lib``, ``_tt.lib``, ``_ff.lib`` (func), ``bdm_top_shift_ss.lib``, ``_shift_ff.lib``
     - ``write_timing_model``, one session a mode and corner, from the hand-off SDC without driving cell, derates
       and uncertainty, with the router's multi-input switching delay left out as in sign-off's timer. The cell
       area is the outline's, 35,540.7 um2
     - read back, held to flat timing of the block in each mode and corner (trees, least periods, and every
       port's tables of both data edges at their first entry), tree and clock-to-output falling from SS to FF
     - the crossings between the clocks (see below), OCV and uncertainty (see below). Release 1.0's shift views
       could not be held to flat timing (see ``runs/handoff.rst``)
   * - constraints, ``bdm_func_ss.sdc``, ``_tt``, ``_ff``, ``bdm_shift_ss.sdc``, ``_ff``
     - the project's constraints with the port budgets written as delays from the clock pin at that corner
     - no ``source`` line and no sign-off helper; every port's slack read back equal to the project's
     - in the shift mode ``scan_en`` is held at its loads, with the clock gates' test enable free, so that
       OpenROAD clocks the registers behind the gates. In release 1.0's shift files 14 scan ports were untimed
   * - pin order, ``wifi_pin_order.csv``
     - ``flow/wifi_pin_order.tcl`` from the placed layout, copied
     - floorplan check and views check (R6)
     -

Derates and uncertainty. The Liberty views carry neither the block's 5% OCV derates nor its clock uncertainty,
in any arc, so the top applies its own OCV and its own uncertainty once. A 5% cell-delay derate on the block
reproduces the block's derated clock-to-output within 0.5 ps. The setup and hold arcs are checks, which a
cell-delay derate does not scale, so a top that wants the block's internal OCV there adds it as margin: at SS it
is 19.4 ps on setup and 19.6 ps on hold for ``chan_data[0]`` (R6 views). The 10% derate on the typical-only SRAM
models stays inside the views and affects only the least period. The hand-off SDCs keep the project's derates and
uncertainty, because they describe the block's own sign-off.

Exceptions. The views hold no path between ``dsp_clk`` and ``ring_clk``: every port relates to one clock, and the
crossings inside the block are signed off there. With the views, the top treats the two clocks as asynchronous
for its own paths between the block's ports. When it times the block flat (netlist, SPEF and hand-off SDC), the
top keeps the block's crossing constraints for the block's registers, ``set_max_delay -ignore_clock_latency
1176`` with ``set_false_path -hold`` in each direction, and must not cover the block's registers with
``set_clock_groups -asynchronous``, which would remove that bound. The reset ports keep a bound of one period of
their clock with no hold check, which the views carry as a setup arc.

900 MHz grade
-------------

Release 1.2 is a speed grade of the same block. It has release 1.1's function and is laid out again from the
same patched sources with ``dsp_clk`` at 1,111 ps (900 MHz), in release 1.1's outline and with release 1.1's pins.
The chip can take either release in the same place of its die plan without changing its abstract of the block.
Release 1.2.2 is release 1.2's layout with seven logic cells of the lane CORDICs swapped to SLVT in place by a
timing ECO (``runs/grade900_eco.rst``). No cell moved and no wire changed, so every figure below is release 1.2's
unless it says otherwise.

The grade differs from release 1.1 in these points:

- ``dsp_clk`` has a period of 1,111 ps in the functional mode. ``ring_clk`` and both clocks of the shift mode stay
  at 10 ns.
- Every bound derived from the functional ``dsp_clk`` period is 1,111 ps: the wire from ``dsp_rst_n`` to its
  synchronizer in the functional mode (10 ns in the shift mode, as before) and both directions of the ring
  crossing in both modes. A top that times the grade flat keeps the crossing lines as
  ``set_max_delay -ignore_clock_latency 1111`` with ``set_false_path -hold`` in each direction.
- The placement, clock tree, routing and the grid below M8 are the grade's own. Its GDS, netlist, SPEF, Liberty
  views and hand-off SDCs are therefore new files, and the hand-off SDCs fold in the grade's own clock arrivals
  at each corner.
- The port budgets keep their values in ps, so the share left inside the block shrinks with the period. With the
  5% late derate the block has (1111 - 530 - 35) / 1.05 = 520 ps behind the ``chan_`` inputs and 415 ps behind
  the Wi-Fi inputs, and about 577 ps and 463 ps less its clock-to-output ahead of the ``lc_`` and Wi-Fi outputs.
- The timing margins, the power and the static drop are the grade's own. The grade's drop must be no higher than
  release 1.1's on either rail at the assumed bump array and at every shifted position, so that the share left
  to the chip (see Drop budget) does not shrink.

The grade's figures come from the closing run of its timing ECO (``runs/grade900_eco.rst``), which gave those
of release 1.2's closing run (layout G3, ``runs/grade900.rst``) again, beside release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2.2
   * - functional setup slack at SS, TT, FF (ps)
     - +71.2, +216.8, +289.6
     - +24.7, +162.6, +231.9
   * - hold slack at SS, TT, FF, both modes (ps)
     - +25.9, +16.2, +6.4
     - +18.0, +12.6, +9.0
   * - shift setup slack at SS, TT, FF (ps)
     - +312.8, +600.2, +759.0
     - +306.3, +562.1, +701.1
   * - power at TT with the workload's activity (mW)
     - 34.3
     - 35.9
   * - drop at the assumed bumps, VDD and VSS (%)
     - 1.58, 2.79
     - 1.35, 2.33
   * - drop with the bumps moved east to west, west straps (%)
     - 1.37, 1.83
     - 1.23, 1.64
   * - drop with the bumps moved east to west, east straps (%)
     - 1.63, 1.83
     - 1.43, 1.55
   * - drop with the bumps moved north to south (%)
     - 2.20, 2.72
     - 2.00, 2.26
   * - mean ``dsp_clk`` arrival at the port registers, SS and FF (ps)
     - 259.6, 156.8
     - 263.5, 162.0

The grade leaves the chip more of the drop budget than release 1.1 on both rails at every bump position. Its
port-register clocks arrive 3.9 ps later at SS and 5.2 ps later at FF, inside the 10 ps window, so a top tree
balanced for release 1.1 stays balanced. The worst port hold slack then shrinks by at most that much at the top.

These stay as in release 1.1:

- the outline, 238.464 x 149.040 um with the core of 231.552 x 144.720 um. The grade's flow takes it as given and
  does not derive it again from the grade's synthesis.
- every signal pin with its layer (M4 on the east and west edges, M5 on the north and south edges) and its place,
  and with them the Wi-Fi pin order and ``wifi_pin_order.csv``
- the M8 and M9 straps that form the supply pins
- the abstract LEF, which ``make handoff`` holds to release 1.1's line for line
- the port budgets in ps, the driving cell and the load (see Port budgets)
- scan: the same ports, the same number of chains and the same shift procedure. Which flip-flops each chain holds
  follows the grade's placement.
- resets: the same behaviour and edge counts (see Resets)
- the clock insertion target. The grade keeps its mean ``dsp_clk`` insertion at the port registers within 10 ps
  of release 1.1's 259.6 ps at SS and 156.8 ps at FF, so a top tree balanced for release 1.1 stays balanced. If
  the grade misses that window, these notes will withdraw the drop-in claim for clock balance and give the
  grade's figures.

Views of each release
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes both sets of views. Both folders use the same file names, and each manifest names its
release and the sum of its database.

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - release
     - ``dsp_clk``
     - database
     - folder
   * - 1.1
     - 1,176 ps
     - ECO 1 on release 1.0's routed layout
     - ``build/handoff``
   * - 1.2.2, 900 MHz grade
     - 1,111 ps
     - timing ECO 1 on the grade's routed layout
     - ``build/handoff-900``

The grade's views can be taken only from a ``make handoff`` whose checks all passed on the grade's final
database, which the grade's manifest then records. The abstract equals release 1.1's below the writer's stamp on
its first line, and the grade's hand-off fails on any other difference. The pin order file is the same file in
both folders. Every other view belongs to its own release, and a top must take the netlist, SPEF, Liberty views
and SDCs of one folder together. The grade's hand-off SDCs are derived from the grade's own constraints, so the
functional files give 1111 for the ``dsp_clk`` period, the ``dsp_rst_n`` bound and both crossing bounds, and the
shift files give it for both crossing bounds.

From release 1.2.1 the grade's hand-off passes every check and writes its manifest. Its least ``dsp_clk`` period
equals flat timing within 0.06 ps at SS, and every port table within 0.86 ps at its first entry
(``runs/handoff.rst``). In release 1.2 its functional views had carried the router's multi-input switching delay
and lay 27.1 ps (SS) above flat timing on that period, so release 1.2 had no checked views of the grade.

Multi-input switching. The views, like sign-off, leave out the delay that some timers add where two inputs of a
gate switch together. The router's timer counts it in the functional mode, where ``scan_en`` is held at 0. With it
release 1.2 read -6.0 ps of setup at SS on lane 1's CORDIC path (``u_discrim.u_cordic.angle_stage[1][17]``).
Release 1.2.2 meets the clock in that timer too. The grade's set of views is released only when the router's
worst slacks of these cases are at least 0 (``make handoff-switching-delay``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - router's timer, hand-off constraints (ps)
     - release 1.1
     - release 1.2
     - release 1.2.2
   * - setup at SS, ``scan_en`` held at 0, delay counted
     - +63.8
     - -6.00
     - +10.29
   * - setup at SS, ``scan_en`` held at 0, no delay
     - +63.8
     - +14.19
     - +14.19
   * - setup at SS, ``scan_en`` free, delay counted
     - +63.8
     - +12.99
     - +12.99
   * - setup at SS, ``scan_en`` free, no delay
     - +63.8
     - +14.19
     - +14.19
   * - hold at FF, ``scan_en`` held at 0, delay counted
     - not run
     - +6.75
     - +6.75

Sign-off, whose timer does not count the delay, reads the grade at +24.7 ps of setup at SS in both releases. The
release 1.2.2 figures come from the hand-off of the release 1.2.2 run, and release 1.1's from release 1.2.1's.

Release 1.3
-----------

Release 1.3 carries the lane repair (``runs/eco2.rst``), and the chip sees these changes of function:

- ``DPSK_THR`` is a ratio. The EDR rate switch is taken when 256 times the sync correlation peak exceeds
  ``DPSK_THR`` times the sync window's energy, so the setting no longer follows the signal level. Firmware that
  wrote a value for releases 1.0 to 1.2.2 must write a new one (32 in the model check and the testbench).
- LE preambles are detected at P >= PRE_THR^2, where releases 1.0 to 1.2.2 detected at P >= 16 PRE_THR^2, so a
  ``PRE_THR`` setting must be taken four times larger for the same threshold. In LE contexts no sample takes a
  gain code under which it saturates.
- A packet ended by power now ends exactly where the model ends it, and no packet is ended a second time.
- Ports, field addresses, status bits and timing budgets are those of release 1.1.

The layout is new (``runs/eco2_layout.rst``). It is one layout, E2G1, closed at 1,111 ps. Release 1.3 at 850 MHz is
E2G1 as it stands. Release 1.3 at 900 MHz is E2G1 with 34 logic cells swapped to SLVT in place by the grade's
timing ECO (E2G1-V), so both share every cell place and wire. Both keep release 1.1's die, pins, pin order and
supply pins, and ``make handoff-1.3`` holds each abstract to release 1.1's line for line, so the chip takes
either in release 1.1's place without changing its abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.3, 850 MHz (E2G1)
     - release 1.3, 900 MHz (E2G1-V)
   * - mean ``dsp_clk`` port-register arrival SS / FF (sign-off)
     - 259.6 / 156.8 ps
     - 257.7 / 158.3 ps
     - 257.7 / 158.3 ps
   * - port-register skew (sign-off)
     - 5.5 ps
     - 7.3 ps
     - 7.3 ps
   * - worst drop at the shifted bumps VDD / VSS
     - 2.20 / 2.72%
     - 1.88 / 2.22%
     - 1.96 / 2.31%
   * - power at TT with the workload's activity (sign-off)
     - 34.3 mW
     - 34.63 mW
     - 36.27 mW
   * - router's timer, switching delay counted, ``scan_en`` at 0: setup at SS, hold at FF
     - +63.8 ps, not run
     - +12.05 ps, +8.45 ps
     - +3.35 ps, +8.45 ps

A top tree balanced for release 1.1 stays balanced for either clock of release 1.3. The views are in their own
folders:

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - release
     - ``dsp_clk``
     - database
     - folder
   * - 1.3
     - 1,176 ps
     - E2G1
     - ``build/handoff-1.3``
   * - 1.3, 900 MHz
     - 1,111 ps
     - E2G1-V, the timing ECO on E2G1
     - ``build/handoff-1.3-900``

Release 1.4
-----------

Release 1.4 carries the second lane repair (``runs/eco3.rst``). Its settings are those of release 1.3
(``DPSK_THR`` as a ratio, ``PRE_THR`` as above), and the chip sees these changes of function:

- In every mode no sample takes a gain code under which it saturates, so an EDR sync sequence after a weak or
  empty guard is not clipped.
- The GFSK timing carries half of each phase's sum into the next block. Clean BR and EDR packets are decoded at
  every start and timing offset of the model check. At 20 dB and plus or minus 75 kHz, 4.7% of BR and EDR packets
  are missed, against 1.8% in release 1.3 (seeds 200 to 399 of the model).
- A BR or EDR context that receives silence or noise below EOP_THR is read at one sample per cycle, so its backlog
  and ``chan_ready`` no longer fall behind on an idle channel. A context is STOPPED at most 52 ``dsp_clk`` cycles
  after its disable reaches the lane in the lane test, within the interface's 64.
- Ports, field addresses, status bits and timing budgets are those of release 1.1.

The layout is new (``runs/eco3_layout.rst``): one layout, E3G1, closed at 1,111 ps, taken as it stands at 850 MHz
and with 16 logic cells swapped to SLVT in place at 900 MHz (E3G1-V). Both keep release 1.1's die, pins, pin order
and supply pins, and ``make handoff-1.4`` holds each abstract to release 1.1's line for line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.4, 850 MHz (E3G1)
     - release 1.4, 900 MHz (E3G1-V)
   * - mean ``dsp_clk`` port-register arrival SS / FF (sign-off)
     - 259.6 / 156.8 ps
     - 259.7 / 158.0 ps
     - 259.7 / 158.0 ps
   * - port-register skew (sign-off)
     - 5.5 ps
     - 7.7 ps
     - 7.7 ps
   * - worst drop at the shifted bumps VDD / VSS
     - 2.20 / 2.72%
     - 1.97 / 2.29%
     - 2.05 / 2.39%
   * - power at TT with the workload's traffic (sign-off)
     - 34.3 mW
     - 34.71 mW
     - 36.35 mW
   * - router's timer, switching delay counted, ``scan_en`` at 0: setup at SS, hold at FF
     - +63.8 ps, not run
     - +48.67 ps, +6.75 ps
     - +13.02 ps, +6.75 ps

A top tree balanced for release 1.1 stays balanced for either clock of release 1.4. The views are in
``build/handoff-1.4`` (1,176 ps, E3G1) and ``build/handoff-1.4-900`` (1,111 ps, E3G1-V).

Release 1.5
-----------

Release 1.5 carries the third lane repair (``runs/eco4.rst``). Its settings are those of releases 1.3 and 1.4, and
the chip sees these changes of function:

- The GFSK timing sums measure each sample's phase against a running mean of the phase. Clean BR, EDR 2M and EDR 3M
  packets are decoded at every start of a timing block at -75, 0 and +75 kHz in the model, and at 20 dB and plus or
  minus 75 kHz 0.7% of BR and EDR packets are missed (seeds 200 to 399), against 4.7% in release 1.4 and 1.8% in
  release 1.3.
- A window or seek that the sequencer sends while the lane swaps contexts is never applied to the next context.
  Switch cost and reading stops are those of release 1.4, and a context is STOPPED at most 54 ``dsp_clk`` cycles
  after its disable reaches the lane in the lane test, within the interface's 64.
- Ports, field addresses, status bits and timing budgets are those of release 1.1.

The layout is new (``runs/eco4_layout.rst``): one layout, E4G1, closed at 1,111 ps, with 24 logic cells swapped to
SLVT in place (E4G1-V). E4G1-V serves both clocks, because without the swaps the router's timer with the switching
delay reads E4G1 at -7.39 ps even at 1,176 ps. It keeps release 1.1's die, pins, pin order and supply pins, and
``make handoff-1.5`` holds each abstract to release 1.1's line for line.

The clock at the port registers is later than release 1.1's. At SS the mean over all 530 ``dsp_clk`` port
registers is 267.8 ps, 10.0 ps over release 1.1's 257.8 ps, and the Wi-Fi input registers arrive at 270.8 ps,
12.1 ps over. At FF the mean is 164.6 ps (+6.6 ps). A top tree balanced for release 1.1 therefore sees the
block's port registers up to 12 ps late at SS: paths from the top into the block gain that much setup margin and
lose as much hold margin, and paths out of the block the other way round. The drop-in claim for clock balance is
withdrawn for release 1.5, and these figures stand in its place (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.5, 850 MHz (E4G1-V)
     - release 1.5, 900 MHz (E4G1-V)
   * - mean ``dsp_clk`` port-register arrival SS / FF (target check)
     - 257.8 / 158.0 ps
     - 267.8 / 164.6 ps
     - 267.8 / 164.6 ps
   * - port-register skew (sign-off)
     - 5.5 ps
     - 8.8 ps
     - 8.8 ps
   * - worst drop at the shifted bumps VDD / VSS
     - 2.20 / 2.72%
     - 1.95 / 2.30%
     - 2.04/2.40%
   * - power at TT with the workload's traffic (sign-off)
     - 34.3 mW
     - 34.10 mW
     - 35.71 mW
   * - router's timer, switching delay counted, ``scan_en`` at 0: setup at SS, hold at FF
     - +63.8 ps, not run
     - +75.04 ps, +8.46 ps
     - +10.04 ps, +8.46 ps

The views are in ``build/handoff-1.5`` (1,176 ps) and ``build/handoff-1.5-900`` (1,111 ps), both from E4G1-V.

Release 1.6
-----------

Release 1.6 carries the fourth lane repair (``runs/eco5.rst``). Its settings are those of releases 1.3 to 1.5, and
the chip sees these changes of function:

- A packet after another on the same context is searched for as the first packet of a context is, because the
  return to the search clears the discriminator's mean phase.
- A basic-rate packet sent to an EDR context loses no payload bit at any start. The replay counts from the strobe
  that observes the last header bit.
- While the GFSK timing is free, the offset tracker decides each strobe against the discriminator's mean phase.
  Clean BR, EDR 2M and EDR 3M packets are decoded at every start of a timing block at -75, 0 and +75 kHz for the
  seeds run (``runs/eco5.rst``), and at 20 dB and plus or minus 75 kHz 0.3% of BR and EDR packets are missed
  (seeds 200 to 399), against 0.7% in release 1.5. One clean EDR 2M packet in the 4,001 pairs run is missed at one
  start, as in release 1.5.
- Switch cost and reading stops are those of release 1.5, and a context is STOPPED at most 50 ``dsp_clk`` cycles
  after its disable reaches the lane in the lane test, within the interface's 64.
- Ports, field addresses, status bits and timing budgets are those of release 1.1.

The layout is new (``runs/eco5_layout.rst``): one layout, E5G1, closed at 1,111 ps. The grade's timing ECO swaps no
cell in it, so E5G1 as routed serves both clocks. It keeps release 1.1's die, pins, pin order and supply pins, and
``make handoff-1.6`` holds each abstract to release 1.1's line for line. The clock gates are LVT and one buffer
delays the whole tree at its root, so the clock at the port registers is release 1.1's again, and the drop-in
claim for clock balance holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.6, 850 MHz (E5G1)
     - release 1.6, 900 MHz (E5G1)
   * - mean ``dsp_clk`` port-register arrival SS / FF (target check)
     - 257.8 / 158.0 ps
     - 257.6 / 159.3 ps
     - 257.6 / 159.3 ps
   * - port-register skew (sign-off)
     - 5.5 ps
     - 9.5 ps
     - 9.5 ps
   * - worst drop at the shifted bumps VDD / VSS
     - 2.20 / 2.72%
     - 1.88 / 2.19%
     - 1.97 / 2.28%
   * - power at TT with the workload's traffic (sign-off)
     - 34.3 mW
     - 35.11 mW
     - 36.77 mW
   * - router's timer, switching delay counted, ``scan_en`` at 0: setup at SS, hold at FF
     - +63.8 ps, not run
     - +84.91 ps, +7.82 ps
     - +19.91 ps, +7.82 ps

Every interface lies within 3.0 ps of release 1.1's at SS and within 2.5 ps at FF. The views are in
``build/handoff-1.6`` (1,176 ps) and ``build/handoff-1.6-900`` (1,111 ps), both from E5G1. Release 1.5's notes
above still hold for its own layout.

The figures in the sections above are release 1.1's unless a section names another release.

Estimates
---------

The kit's SRAMs have typical-only views and no characterized power. Every figure that rests on them is an
estimate:

- SRAM timing. The constraints derate the SRAM arcs by 10% each way at every corner. Every path into or out of an
  SRAM is an estimate, among them the worst hold path at FF (+6.4 ps, context manager write data into the context
  SRAM, R6).
- SRAM clock pins. Their insertion in the clock table rests on the pin loads of the typical-only views.
- SRAM power. The specification gives 1.1 mW for each 256x64 and 0.5 mW for the 128x64. Sign-off adds these to
  the 2.4 mW that each SRAM view gives, so the power (34.3 mW at TT with the workload's activity, R6) and both
  drop analyses are estimates, pessimistic by 12.1 mW.

Not checked
-----------

- The drop with the chip's own bumps and grid, and the joining of a top grid to our supply pins.
- The views at a chip top.
- The balance of a top clock tree against our insertion. The port-register insertion at TT was not measured by
  interface.
- The clock figures with an ideal edge at the pin and on the hand-off SPEF came from the script run by hand, not
  from the make target.
- Scan capture, the transitions of ``scan_en`` and fault coverage.
