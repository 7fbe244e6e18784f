Speed grade at 900 MHz
======================

Release 1.2 is a 900 MHz grade of the block. It has release 1.1's function, the frozen RTL with the ECO 1 patches
applied to a copy, and it is laid out again from that copy with ``dsp_clk`` at 1,111 ps, in release 1.1's outline
and with release 1.1's pins. The chip can take either release in the same place of its die plan. The grade is
judged at level ``bdm`` under its own configuration, ``bdm_900``, whose limits equal those of ``bdm`` except that
``dsp_clk`` has a period of 1.111 ns and the die's width and height are fixed at release 1.1's.

The add-compare-select and NCO recurrences stay in one cycle and the carrier loop keeps its 8 cycles, so the
grade has to be won by implementation alone.

Setup slack at 1,111 ps
-----------------------

At SS the shorter period moves every capture edge of ``dsp_clk`` 65 ps earlier, while uncertainty and derates
stay. Every functional ``dsp_clk`` setup slack of release 1.1 therefore falls by 65 ps before anything is laid
out again. The ``dsp_rst_n`` wire and both directions of the ring crossing fall by the same amount, because
their bounds are derived from the period (see Bounds derived from the period). Apart from those three bounds,
shift-mode, ``ring_clk`` and hold slacks do not move.

We classed every functional ``dsp_clk`` setup endpoint under 100 ps of slack on release 1.1's routed layout (the
ECO layout) at SS, with parasitics extracted by the project's own script, once with the release 1.1 constraints
and once with the grade's (``make slack-classes``, which runs ``scripts/report_slack_classes.tcl``). A path takes
the first class that fits, in this order: the ``acs`` or ``nco`` path group, an SRAM at its start (read) or end
(write data, address or enable), the Wi-Fi bus (``u_wifi_pipe`` or a ``wifi_`` port), another port, and then the
unit of its endpoint, where ``u_lane_seq`` is the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 16 10 11 10 11 42

   * - class
     - under 100 ps at 1,176 ps
     - worst at 1,176 ps
     - under 100 ps at 1,111 ps
     - worst at 1,111 ps
     - worst path at 1,111 ps
   * - sequencer
     - 12
     - +71.2
     - 167
     - +6.2
     - ``u_lane_seq.centre[1]`` to ``u_lane_seq.f_new[11]``, lane 0
   * - channel filter
     - 5
     - +73.4
     - 137
     - +8.4
     - lane coefficient ``coef[56]`` to ``u_chan_filter.product[1][5][21]``, lane 0
   * - LE search
     - 2
     - +81.7
     - 31
     - +16.7
     - ``u_discrim.out_phase[0]`` to ``u_le_search.sum[21]``, lane 1
   * - Wi-Fi
     - 35
     - +81.7
     - 189
     - +16.7
     - ``wifi_in_valid`` to ``u_wifi_pipe.stage1_data[63]``
   * - carrier loop
     - 0
     -
     - 48
     - +43.7
     - ``u_carrier.u_angle.y[4][14]`` to ``u_carrier.u_angle.z[6][14]``, lane 1
   * - discriminator
     - 0
     -
     - 177
     - +48.8
     - ``u_discrim.u_cordic.y_stage[5][20]`` to ``y_stage[6][16]``, lane 0
   * - DPSK sync
     - 0
     -
     - 17
     - +58.7
     - ``u_dpsk_sync.iteration[2]`` to ``u_dpsk_sync.cordic_y[13]``, lane 0
   * - replay buffer
     - 0
     -
     - 3
     - +70.2
     - ``u_replay_buf.wr_index[50]`` to ``u_replay_buf.full[3]``, lane 0
   * - ``acs``
     - 0
     -
     - 43
     - +72.4
     - ``u_viterbi.path_metric[3][0]`` to ``path_metric[5][10]``, lane 1
   * - ports
     - 0
     -
     - 21
     - +76.4
     - ``chan_valid[0]`` to ``u_replay_buf.in_data[18]``, lane 0
   * - Viterbi
     - 0
     -
     - 94
     - +77.2
     - ``u_viterbi.path_metric[3][0]`` to ``u_viterbi.survivor[5][4]``, lane 1
   * - sync word
     - 0
     -
     - 1
     - +98.4
     - lane configuration ``cfg[116]`` to ``u_sync_word.group_count[30]``, lane 1
   * - all classes
     - 54
     - +71.2
     - 928
     - +6.2
     -

Release 1.1's layout, ``make slack-classes`` with ``constraints/bdm_func.sdc`` and with
``constraints/bdm_func_900.sdc``. The ``nco`` group's worst slack is +169.9 ps and +104.9 ps, above the list.
No SRAM read or write and no other unit comes within 100 ps at either period. Each of the 54 endpoints of the
first list is exactly 65.0 ps worse in the second, and every endpoint of the second under +35 ps is one of them.

The script stops with an error when the DEF, SPEF or SDC cannot be read, when the SDC has no ``dsp_clk`` and
when a driver with a load has no parasitics. A SPEF cut to 56,906 of the layout's 120,507 nets stopped it with
63,353 such drivers.

At 1,111 ps every endpoint still meets setup, but the sequencer and the channel filter keep under 10 ps and
``acs`` keeps 47 ps above its 25 ps margin. That is too thin to carry a new placement, clock tree and route, and
the 928 endpoints under 100 ps are 17 times release 1.1's 54, so the grade is synthesized and laid out again at
the new period rather than patched.

What each class needs
---------------------

We aim for at least 25 ps of setup slack at SS on every class after routing, the margin that the specification
asks of the loop groups. The slack comes from these places, in this order:

- Synthesis at 1,111 ps. The patched copy is synthesized again with the grade's constraints, so the sequencer's
  arithmetic, the channel filter's products and the discriminator's CORDIC stages are mapped against the tighter
  clock. These three classes hold 481 of the 928 endpoints.
- SLVT within the 32% cap. Release 1.1 used 7.9% (8,922 of 112,488 cells), so about 27,000 more cells can be
  SLVT. They are spent by repair on the failing paths, first on the sequencer, the channel filter and the LE
  search, and the target check holds the share.
- Sizing and repair. As in release 1.1, setup and hold repair run after the clock tree, with the grade's
  constraints read again once the tree exists. If the first run leaves a class under about 20 ps, we give setup
  repair a slack margin (``SETUP_SLACK_MARGIN``) before changing anything else. Hold repair keeps its 6 ps margin
  at both corners.
- Placement. Timing-driven placement sees the new period. The Wi-Fi class needs the valid fanout of stage 1
  (``wifi_in_valid`` into 192 load enables) kept within the 10 um band at the south edge, with its buffer tree
  placed there, because the share behind the Wi-Fi inputs falls to 415 ps.
- Clock tree. The tree keeps release 1.1's structure and settings (see Clock tree), so it gives no useful skew
  and the slack must come from the data paths.
- ``acs`` and ``nco``. At +72.4 and +104.9 ps they already clear the 25 ps margin, and they need only to survive
  the new layout. They stay in their own path groups so that repair and the target check see them.

The ports class (``chan_`` inputs into the replay buffer's input registers) and the Viterbi survivors have more
than 75 ps, so no action is planned beyond the flow's own.

The grade's closing run (layout G3, ``runs/grade900.rst``) ended with +24.7 ps of setup slack at SS, ``acs`` at
+91.1 ps and ``nco`` at +58.6 ps, with 8.5% of the cells SLVT. Synthesis at the new period and the flow's own
repair were enough, so no setup margin was given to repair.

The router's timer adds a multi-input switching delay where the inputs of a gate carry one signal, and it finds
such inputs only with ``scan_en`` held at 0, as the functional mode holds it. The flow leaves ``scan_en`` free, so
repair did not see that G3 reads -6.0 ps in that timer on the CORDIC paths whose first gates take
``x_stage[0][0]`` and ``y_stage[0][0]``. Release 1.2.2 closes it with a timing ECO on G3 that swaps seven LVT and
RVT cells of those paths to SLVT in place (``runs/grade900_eco.rst``). The swaps need no new placement or
routing, and the sign-off figures of G3 stay as they were.

Port shares
-----------

The port budgets stay in picoseconds, because they are the neighbors' logic and wire delays, which do not shrink
with the period. The share left inside the block is the period less the budget and the setup uncertainty, divided
by the 5% late derate. For an output it must also hold the register's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - ports
     - budget (ps)
     - share at 1,176 ps (ps)
     - share at 1,111 ps (ps)
     - direction
   * - ``chan_`` (channelizer)
     - 530
     - 581.9
     - 520.0
     - in and out
   * - ``lc_`` (link controller)
     - 470
     - 639.0
     - 577.1
     - in and out
   * - ``wifi_in_`` (front end)
     - 640
     - 477.1
     - 415.2
     - in
   * - ``wifi_out_`` (Wi-Fi baseband)
     - 590
     - 524.8
     - 462.9
     - out

For example, the Wi-Fi inputs get (1111 - 640 - 35) / 1.05 = 415 ps behind them. The ring keeps its 4 ns of
``ring_clk``.

The port budgets count from the mean clock arrival at the registers, so a port register clocked d ps off that
mean loses d ps of its share. Our target check bounds that skew within each interface at a tenth of the tightest
share. At 850 MHz the bound was 50 ps, from 1176 - 640 - 35 = 501 ps without the derate. For the grade it is
derived again with the derate, 415.2 / 10 = 41.5 ps, and the target check derives it from the period, budget,
uncertainty and derate of the constraints it reads rather than holding a fixed value. The ring keeps 50 ps,
because hold does not scale with the period. Release 1.1's port registers lay within 8.3 ps of each other in every
interface at SS.

Power and drop
--------------

Dynamic power grows with frequency, by 1176 / 1111 = 1.059, about 6%. Of release 1.1's 34.3 mW at TT, 4.9 mW
is the specification's fixed SRAM estimate and the other 29.4 mW comes from the Liberty views, all of which we
count as dynamic. The grade therefore draws about 29.4 x 1.059 + 4.9 = 36.0 mW, 5% more in all. With the grid
of release 1.1 the static drop grows in proportion, to about 2.93% on VSS at the assumed bump array. That still
meets the specification's 3%, but it leaves the chip's bumps and grid 0.07% of the supply on VSS instead of 0.21%.

The drop limit of the specification is shared between the block and the chip, so the grade must leave the chip at
least as much as release 1.1 did. Its drop must therefore be no higher than release 1.1's on either rail at the
assumed array and at each shifted position:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - bump position
     - VDD, at most
     - VSS, at most
     - release 1.1 grid at 36.0 mW (estimate)
   * - as assumed
     - 1.58%
     - 2.79%
     - 1.66%, 2.93%
   * - 30.24 um east, each bump on the strap to its west (``ew_west``)
     - 1.37%
     - 1.83%
     - 1.44%, 1.92%
   * - 30.24 um east, each bump on the strap to its east (``ew_east``)
     - 1.63%
     - 1.83%
     - 1.71%, 1.92%
   * - 25 um north (``ns``)
     - 2.20%
     - 2.72%
     - 2.31%, 2.86%

The bounds are release 1.1's figures from its release run. The last column scales them by 36.0 / 34.3, which
holds for a fixed grid and a current map that grows evenly, and is only an estimate.

The grid below M8 is therefore designed again from the drop map of the grade's layout before the grade is routed.
VSS is the tighter rail, and its worst point lies in the north-west corner, where the four replay SRAMs draw
4.4 mW about 48 um from the westmost VSS bump. The M7 straps under the M9 ones and the M5 and M6 mesh over the
west half are where the drop map decides. The M8 and M9 straps stay as in release 1.1 (1.6 um wide at a
20.16 um pitch, 12 M9 and 7 M8 straps a rail), because they are the block's supply pins. The bump array stays as
assumed, and both power and drop rest on the specification's SRAM estimates.

The drop map (``make drop-map``) put most of the drop below M8 on M6 and M7, so the grade's grid widens the M6
straps from 0.288 to 0.544 um and adds an M7 strap between each two M9 straps (10.08 um pitch). The closing run
measured 1.35% on VDD and 2.33% on VSS at the assumed bumps, at 35.9 mW, and every shifted position came out below
release 1.1's on both rails (``runs/grade900.rst``). The new straps take 205 more M6 tracks and 230 more M7 tracks,
and the deck's via rules that stock blocks also break (``V5.M6.AUX.2``, ``V6.M7.AUX.2``, ``V7.M8.AUX.2``) mark
about three times as many vias as in release 1.1. Those rules are not judged.

Clock tree
----------

The chip balances its own tree to the block's mean ``dsp_clk`` insertion at the registers, 259.6 ps at SS and
156.8 ps at FF in release 1.1 (integration notes, section Balancing at the top). The grade keeps both within
10 ps, so that a top tree balanced for release 1.1 stays balanced. A different tree built from the same RTL
moved that mean by 56 ps at SS and 19 ps at FF between runs R4 and R6, and 19 ps at FF is more than the worst
port hold slack of +15.8 ps.

We keep what sets the insertion:

- the same tree structure and settings: one tree a clock from the east-edge pin, LVT buffers with BUFx24 at the
  root and BUFx12f and BUFx8 below it (BUFx16f too, see below), the 30 ps skew bound, double spacing on the upper
  levels, clock wires on M4 and above, and each SRAM clock pin behind a leaf buffer of its own
- the same clock pins and outline, so the root sits where it did and the tree spans the same die
- the same sinks, since the function and the scan swap are unchanged

The placement of the sinks moves, so the mean can still move. It is judged by sign-off's goals on
``clock_arrival_dsp_clk_func_SS_ns`` (0.2496 to 0.2696 ns) and ``clock_arrival_dsp_clk_func_FF_ns``
(0.1468 to 0.1668 ns) in the grade's configuration, and by the target check, which gives the insertion of each
interface's port registers at SS and FF beside release 1.1's. If the grade misses the window, the integration
notes withdraw the drop-in claim for clock balance and give the grade's figures.

On the grade's placements the tree builder took 7 to 10 levels with release 1.1's settings, and each level moved
the insertion by about 15 ps: the first layout came out 17 ps late at SS. With BUFx16f allowed beside BUFx12f and
BUFx8 the tree keeps 8 levels, and the closing run's mean arrival at the port registers came within +3.9 ps at SS
and +5.2 ps at FF of release 1.1's by sign-off's figures (``runs/grade900.rst``). The clock tree trials are listed
there.

Drop-in abstract
----------------

The chip's abstract of the block does not change. The grade takes release 1.1's outline as given, a die of
238.464 x 149.040 um with a core of 231.552 x 144.720 um, and never derives it again from its own synthesis. A
synthesized area only 0.7% larger would otherwise round to one more block of rows and a die of
241.92 x 151.20 um. These stay release 1.1's:

- every signal pin with its place and layer (M4 on the east and west edges, M5 on the north and south edges)
- the Wi-Fi pin order, bit i of ``wifi_out_data`` at the same x as bit i of ``wifi_in_data``
- the M8 and M9 supply pins

Sign-off's frozen check holds ports, pins, pin order and outline to release 1.1's DEF, and the grade's limits hold
the die's width, height and area as goals. The hand-off requires the grade's abstract LEF to equal release 1.1's
apart from its header line.

Bounds derived from the period
------------------------------

Three bounds in the constraints are one ``dsp_clk`` period with a written reason. In the grade's constraints each
is 1,111 ps, so that the reason still holds:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - bound
     - release 1.1 (ps)
     - grade (ps)
     - modes
   * - wire from ``dsp_rst_n`` to its synchronizer (``set_max_delay``)
     - 1,176
     - 1,111
     - func (shift: 10,000, its own ``dsp_clk``)
   * - crossing from ``ring_clk`` to ``dsp_clk``
     - 1,176
     - 1,111
     - func and shift
   * - crossing from ``dsp_clk`` to ``ring_clk``
     - 1,176
     - 1,111
     - func and shift

Sign-off's sdc and exceptions checks read the grade's constraints, and the hand-off reads its stand-alone SDCs
back and compares every port's slack with the project's constraints. The integration notes give the top the
1,111 ps crossing bound for flat timing.

What does not change
--------------------

- the function, the bench and its stimulus, and the ECO patches. Releases 1.0 and 1.1 stay buildable from their
  own make targets.
- ``ring_clk`` and the shift clocks at 10 ns, the uncertainty (35 ps setup, 8 ps hold) and the 5% OCV, with hold
  met at SS and FF
- the port budgets in picoseconds, the driving cell and the 4 fF load
- the outline, pins, pin layers, Wi-Fi pin order and supply pins
- signals on M2 to M7, M8 and M9 for power only
- the SLVT cap, the loop margins, the scan chains and their ports, clock gating, utilization, coverage,
  mutants, throughput, DRC and LVS targets
