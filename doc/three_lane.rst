Three-lane derivative
=====================

Releases 1.x have two lanes, eight channels and five SRAMs. The channelizer can feed twelve channels, so a chip
that demodulates twelve at once takes release 2.0, a derivative with three lanes in a die plan of its own. It has
release 1.6's function (release 1.1's with the four lane repairs) at ``NUM_LANES`` = 3 and runs at 850 MHz like
release 1.1. Layout D3 was laid out from release 1.1's function, before the lane repairs. It is judged under its own
configuration, ``bdm3``, whose locked limits equal those of ``bdm`` except for the cell ceiling, the outline and
the aspect goal.

The lanes and the shared units were written for up to four lanes. A context record is ten words, so twelve
contexts fit the 128 words of the context SRAM. Tags are 4 bits wide, and the ring's lane select covers four
lanes. Only the top needs a change, because it defaults to two lanes and has 17 fixed scan ports.

What changes
------------

- RTL. The frozen RTL with the patches of ECO 1 to ECO 5 and one more patch, applied to a copy (``make
  bdm3-src`` writes it to ``build/bdm3/src``). The patch sets the default of ``NUM_LANES`` to 3 and sizes ``scan_in`` and ``scan_out``
  from two new parameters, ``SCAN_CHAINS_DSP`` (24) and ``SCAN_CHAINS_RING`` (2). The top keeps its name.
  Sign-off elaborates the top with its defaults, so the default itself must change, and the equivalence check
  proves the derivative's netlist against the copy.
- Bench. The locked bench and its stimulus stay as they are. The three-lane bench is the locked bench with the lane
  repairs' bench patches and a lane-count patch applied to a copy (``L`` = 3). It runs on stimulus for three lanes, which
  the locked generator writes, with the same kind of patch, into a folder of its own. No check of the bench is
  removed or weakened. The workload run streams all three lanes at once, and the independence checks place one
  channel in each lane.
- Constraints. ``constraints/bdm3_func.sdc`` and ``constraints/bdm3_shift.sdc`` have release 1.1's clocks,
  uncertainty, derates, port budgets and exceptions, with the scan ports named for 24 + 2 chains. Release 1.1's
  files name 17 scan ports and time ``scan_in[16]`` as the ring chain, and they stay as they are.
- Die plan. Outline, SRAM rows, pins, grid, scan chains and clock tree are the derivative's own (sections below).
- Sign-off. ``signoff/bdm3.toml`` with the locked limits ``signoff/bdm3.limits.toml``. The cell ceiling is
  306,000, twice the estimate of 153,000 synthesized cells, and the aspect goal (1.59 to 1.61) is locked with the
  limits. The outline joined the configuration after the first synthesis, as goals on the die's width, height
  and area.

Releases 1.0, 1.1, 1.2 and 1.2.2 stay buildable from their own make targets, and none of their files changes.

Interface
---------

These ports differ from release 1.1. All other ports, with their edges and budgets, are those of the interface
specification. Lane l's sample uses bits 24l + 23 to 24l of ``chan_data`` and bits 4l + 3 to 4l of ``chan_tag``, as
in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 7 8 8 13 12 12 12

   * - port
     - dir
     - width
     - edge
     - clock
     - func (ps)
     - shift (ps)
     - release 1.1
   * - ``chan_valid``
     - in
     - 3
     - west
     - ``dsp_clk``
     - 530
     - 530
     - 2
   * - ``chan_ready``
     - out
     - 3
     - west
     - ``dsp_clk``
     - 530
     - 530
     - 2
   * - ``chan_data``
     - in
     - 72
     - west
     - ``dsp_clk``
     - 530
     - 530
     - 48
   * - ``chan_tag``
     - in
     - 12
     - west
     - ``dsp_clk``
     - 530
     - 530
     - 8
   * - ``scan_en``
     - in
     - 1
     - east
     - ``dsp_clk``
     - 470
     - 4,000
     - 1
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24, 24
     - east
     - ``dsp_clk``
     - 470
     - 4,000
     - 16, 16
   * - ``scan_in[25:24]``, ``scan_out[25:24]``
     - in, out
     - 2, 2
     - east
     - ``ring_clk``
     - 470 (constraints: 4,000)
     - 4,000
     - 1, 1

The ``chan_`` bus has 90 pins (60 in release 1.1) and the scan access 53 (35). Scan bits 0 to 23 are the
``dsp_clk`` chains and bits 24 and 25 the ``ring_clk`` chains. As in release 1.1, the specification holds the
scan ports to the link controller's 470 ps in the functional mode, and our constraints give the ring chains the
ring's 4 ns of ``ring_clk`` there. The block has twelve contexts, so context c is slot c mod 4 of lane c / 4, and
the registers of contexts 8 to 11 and the drop counter of lane 2 lie where the interface specification's address
rules put them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - memory
     - macro
     - count
     - use
   * - replay buffer
     - ``fakeram_256x64``
     - 2 per lane, 6 in all
     - as in release 1.1
   * - context records
     - ``fakeram7_128x64``
     - 1
     - ten 64-bit words per context, 120 of the 128 words for twelve contexts

The context SRAM's one port now serves three lanes. The context manager grants one word per cycle, round robin
from the lane after the last one granted. A switch moves two records of ten words, one out and one in. When all
three lanes switch in the same cycle, the port is busy for 60 cycles and each lane waits at most two cycles for
each of its words, so every lane has its 20 words within those 60 cycles. That is inside the plan's 100 cycles of
record traffic per rate switch. Two lanes switching together hold the port for 40 cycles, as in release 1.1.

Size
----

The planned size of the derivative is its first synthesis, 153,820 cells, 32,676 of them registers
(``runs/bdm3_synthesis.rst``). A lane has 48,024 cells against 48,006 in release 1.1's synthesis run by the same
script, and the units outside the lanes grew from 7,612 to 9,748 cells, mostly in the configuration ring, which
holds the fields of twelve contexts.

Release 1.1 went from 103,619 synthesized to 112,488 placed cells (scan, clock tree, port buffers and repair), a
factor of 1.086. The derivative's layout D3 placed 167,622 cells, a factor of 1.090 (``runs/bdm3_layout.rst``).

Outline
-------

The outline is derived from the first synthesis by the rule and script of release 1.0 (``flow/outline.tcl``):
a rectangle at 1.6 to 1, long side east to west, at 54% utilization of cells and macros over the core. Cell area is
the sum of the cells' LEF outlines, before scan, clock tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells of the first synthesis (153,813 cells)
     - 22,412.2 um2
   * - six replay SRAMs, 16.72 x 42.00 um
     - 4,213.4 um2
   * - context SRAM, 16.72 x 21.60 um
     - 361.2 um2
   * - cells and macros
     - 26,986.8 um2
   * - core area at 54%
     - 49,975.6 um2
   * - core height, sqrt(49,975.6 / 1.6) = 176.73 um, rounded to 82 blocks of 8 rows (2.16 um)
     - 177.120 um
   * - core width, 1.6 x 177.120 um, a whole number of sites (0.054 um)
     - 283.392 um
   * - core area and utilization as built
     - 50,194.4 um2, 53.8%
   * - die margins (north and south, east and west)
     - 2.160 um, 3.456 um
   * - die
     - 290.304 x 181.440 um, 52,672.8 um2, aspect 1.600

The figures equal the plan's estimate. The outline is fixed at this synthesis and never grows. Sign-off holds the
die to it with goals on ``die_width_um``, ``die_height_um`` and ``die_area_um2``.

Floorplan
---------

The replay SRAMs stand in three rows at the west end, one lane's pair in each row, unrotated and mirrored (MY) so
that their pins face east. Each row starts after the 8 um strip for the input registers along the west edge, and
each SRAM has an 8 um channel on its pin side. Lane 0's pair is flush with the north core edge, lane 2's pair with
the south edge, and lane 1's pair stands in the middle band, centred on the core's middle. The three rows take
126 um of the 177 um core height.

The context SRAM stands in the middle row east of lane 1's pair, pins facing east, so that all three lanes reach
its port over about the same distance. Soft blockages over the pin-side channels keep the global placer out of
them, while repair may still place buffers there.

Each lane runs west to east in its third of the die. The ``chan_`` pins of each lane sit at the middle of its
third of the west edge, placed by release 1.1's pin script. On the east edge the ``lc_`` port sits at the middle
with ``dsp_clk`` and ``dsp_rst_n``, the ring port 18 um north of it and the scan port (``scan_en`` and the 26
pairs) 18 um south of it. The output arbiter and the ``lc_`` registers sit at the middle of the east edge.

The Wi-Fi corridor keeps release 1.1's rules: a band 28 um wide at the middle of the die, the pins in bit order at
three M5 tracks' pitch with bit i of ``wifi_out_data`` at the same x as bit i of ``wifi_in_data``, the first stage
within 10 um of the south edge, the second within 10 um of the north edge, and the wires between them on M5 and
M7. The corridor now crosses 181 um of die and all three lane bands. The Wi-Fi stage regions and the output-port
region are those of release 1.1. East and west pins are on M4, north and south pins on M5, and signals use M2 to
M7.

Power grid and assumed bumps
----------------------------

The grid has release 1.1's structure: M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps whose M8 and M9
straps carry the block's supply pins. Signals never use M8 or M9.

The six replay SRAMs stand in the west 60 um, where release 1.1 already had its worst VSS drop, and they load that
strip about 23% more per um of height than release 1.1's four. The derivative's die plan has no bump map either,
so the assumed array keeps release 1.1's pitch, 60.48 um east to west and 50 um north to south, with a column of
each rail near the west core edge.

The specification's 3% per rail stays the limit. The drop limit is shared between the block and the chip, and the
chip's share must not shrink, so the derivative's drop at the assumed array, and at the array shifted half a pitch
each way, must be no higher than release 1.1's on either rail:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - bump position
     - VDD, at most
     - VSS, at most
   * - as assumed
     - 1.58%
     - 2.79%
   * - 30.24 um east, each bump on the strap to its west (``ew_west``)
     - 1.37%
     - 1.83%
   * - 30.24 um east, each bump on the strap to its east (``ew_east``)
     - 1.63%
     - 1.83%
   * - 25 um north (``ns``)
     - 2.20%
     - 2.72%

The bounds are release 1.1's figures from its release run. We designed the grid from the drop map of the
derivative's first routed layout, with sign-off's cell power of that layout (49.1 mW). With the 900 MHz grade's
grid the drop passed as assumed (1.28% and 1.61%) but failed at the eastward shift, 1.91% on VDD and 3.41% on VSS,
in the south-west input strip: the shifted array loses the columns near the west edge, and the nearest VSS bump
stands about 60 um east of the strip. Most of that drop lies on M8 and M6, which carry the current east to west.
M6 carries signals and is at its widest, so M8 straps come every 6.72 um and M9 straps every 10.08 um, a third
and a half of the grade's pitch (``flow/bdm3/pdn.tcl``). The map then reads at most 1.08% on VDD and 1.68% on VSS
at any position. The comparison of eight candidate grids and sign-off's figures are in ``runs/bdm3_layout.rst``.

Power
-----

With the bench's activity the sign-off analysis will give about 50 mW: about 26 mW of logic and about 24 mW for
the seven SRAMs. The SRAM figure adds the specification's estimates (6 x 1.1 + 0.5 = 7.1 mW) to the 2.4 mW that
each SRAM view already gives (16.8 mW in all), so the analysis is pessimistic by those 16.8 mW. That is about
1 W/mm2 over the die, as in release 1.1, and about 71 mA from the 0.7 V supply. Both power and drop rest on the
specification's SRAM estimates.

Scan chains
-----------

Every flip-flop is a scan flip-flop except the stages of the synchronizers and reset synchronizers. The chain
lengths follow from the registers of the first synthesis by clock (``runs/bdm3_synthesis.rst``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 12 14 14

   * - clock
     - registers
     - synchronizer stages
     - scan flops
     - chains
     - length
     - release 1.1
   * - ``dsp_clk``
     - 30,932
     - 29
     - 30,903
     - 24
     - 1,287 or 1,288
     - 16 of 1,303
   * - ``ring_clk``
     - 1,744
     - 29
     - 1,715
     - 2
     - 857 or 858
     - 1 of 1,219

The ``ring_clk`` registers grow by 41% with twelve contexts, so one ring chain would be 1,715 flops long and set
the shift length. With two ring chains the longest chain is a ``dsp_clk`` chain of 1,288 flops, 15 shorter than in
release 1.1, and a full load takes 1,288 shift cycles at 100 MHz.

The ``dsp_clk`` chains are stitched after global placement in 24 stripes of equal count from north to south, each
a loop that leaves and returns on the east side. The two ``ring_clk`` chains follow in two stripes the same way.
After the clock tree, release 1.1's hook orders each chain by clock leaf and repairs hold on the scan links. Each
chain has one clock, and each scan port gets its own buffer at the core edge beside its pin.

Clock tree
----------

Each clock has one tree from its pin on the east edge, built after placement with release 1.1's settings: LVT
buffers with BUFx24 at the root, a 30 ps skew bound, double spacing on the upper levels and clock wires on M4 and
above. Each SRAM clock pin is a sink of the register tree behind a leaf buffer of its own. ``dsp_clk`` reaches about
31,000 sinks (30,932 registers, 72 clock gates and seven SRAMs), half as many again as release 1.1's 20,874, so the
trunk may also use BUFx16f beside BUFx12f and BUFx8, as in the 900 MHz grade. ``ring_clk`` reaches 1,744
registers.

The derivative is not a drop-in for release 1.1, so its insertion delay is not held to release 1.1's. The
integration notes give the chip team the mean insertion and the skew at the port registers of each interface at SS
and FF, measured on the derivative's layout.

Timing
------

The clocks, modes, uncertainty, derates and port budgets are those of release 1.1, so the port shares inside the
block are the same. The first synthesis estimates that the 1,176 ps clock is missed by 88 ps, on a path in lane 2's
discriminator from a lane configuration register to ``product_qi``. The same estimate gives 61 ps for release 1.1,
whose layout closed at +71.2 ps at SS. Placement runs at a target density of 0.70. At release 1.1's 0.62 the placer
spread each lane's channel filter and discriminator over its whole band, and their adder cones missed the clock by
64 ps at placement; at 0.70 placement meets it (``runs/bdm3_layout.rst``).

Build
-----

Every flow target has a ``bdm3-`` twin that builds in ``build/bdm3`` from the three-lane copy, with the derivative's
constraints, settings (``flow/config_bdm3.mk``) and hooks (``flow/bdm3/``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - builds
   * - ``make bdm3-src``
     - the three-lane copy of the RTL in ``build/bdm3/src``
   * - ``make bdm3-synth``
     - the synthesized netlist and its reports in ``build/bdm3/synth``
   * - ``make bdm3-outline``
     - the outline from the synthesized area
   * - ``make bdm3-floorplan``, ``bdm3-place``, ``bdm3-cts``, ``bdm3-route``, ``bdm3-gds``
     - the layout stages
   * - ``make bdm3-scan-sim``
     - the scan shift simulation through all 26 chains of the routed netlist
   * - ``make bdm3-ir-bumps``
     - the drop at every shifted bump position
   * - ``signoff run signoff/bdm3.toml``
     - sign-off of the derivative

What does not change
--------------------

- the function, the record layout, the arithmetic and the model. The add-compare-select and NCO recurrences stay
  in one cycle, and the carrier loop keeps its 8 cycles.
- ``dsp_clk`` at 1,176 ps, ``ring_clk`` and the shift clocks at 10 ns, the uncertainty (35 ps setup, 8 ps hold)
  and 5% OCV, with hold met at SS and FF
- the port budgets, the driving cell and the 4 fF load
- signals on M2 to M7, M8 and M9 for power only
- the SLVT cap, the loop margins, clock gating, utilization, coverage, mutants, throughput, DRC and LVS targets
