ECO 1: symmetric DPSK soft values
=================================

Release 1.1 changes one thing in the function of release 1.0. The DPSK slicer saturated its soft values to -128
and +127, while the GFSK detector's soft values lie in -127 to +127. A strong DPSK zero therefore read -128 and a
strong one only +127, so a soft-decision decoder behind the link controller took DPSK zeros as more certain than
ones, and -128 has no negation in 8 bits. From release 1.1 every DPSK soft value saturates at -127 and +127
(pi/4-DQPSK bits 0 and 1, 8DPSK bits 0 to 2, both lanes), so every soft value on ``lc_soft`` lies in -127 to +127
in every mode. Hard bits, counts, status, beat order and latency are those of release 1.0.

The change is made as an ECO on the routed release 1.0 database, not as a new RTL freeze. The frozen tree
(``rtl/``, the model, the bench and the flow) stays as it is and still rebuilds release 1.0's routed DEF byte for
byte; ``make signoff`` checks that against ``eco/release_1.0_def.sha256`` before it applies the ECO.

Sources
-------

The source changes are patches in ``eco/``, which ``make eco-src`` applies in name order to a copy of the tree
in ``build/eco1/src``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - patch
     - change
   * - ``1_model.patch``
     - the reference model's DPSK soft values saturate at -127 and +127
   * - ``2_bench.patch``
     - the stimulus files generated from the new model, a range check of every soft value on every beat of every
       bench run, a directed case with strong zeros and ones on every DPSK soft position in both EDR modes, an
       exhaustive slicer unit test and a mutant test of the new saturation
   * - ``3_rtl.patch``
     - ``soft_value`` in ``bdm_slicer`` returns -127 for every rounded distance below -127

The ECO's sign-off configuration, ``signoff/bdm_eco1.toml``, includes the same locked limits, takes the patched
copy as its design and bench, and takes the copy's synthesized netlist as the netlist that the equivalence check
holds the ECO layout to.

Netlist change
--------------

Each soft value is held in eight slicer output registers,
``g_lane[L].u_lane.u_carrier.u_slicer.out_soft[8k+7:8k]`` for lane L and soft value k. The old saturation gives
8'h80 for -128, and the new one gives 8'h81 where the old one gave 8'h80 and the same value everywhere else. Only
the next state of bit 0 changes:

  d0' = d0 | (d7 & ~d6 & ~d5 & ~d4 & ~d3 & ~d2 & ~d1)

where d7 to d0 are the nets at the registers' D inputs. The d0 term makes ~d0 unnecessary. This takes three cells
for each soft value, at the input of its bit-0 register:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - cell (suffix of ``eco1_laneL_softK_``)
     - master
     - inputs
     - output net
   * - ``nor_low``
     - NOR3x1 (LVT)
     - d1, d2, d3
     - ``..._low_clear``
   * - ``nor_high``
     - NOR3x1 (LVT)
     - d4, d5, d6
     - ``..._high_clear``
   * - ``set_bit0``
     - AO31x2 (LVT)
     - A1 = d7, A2 and A3 the NOR outputs, B = d0
     - ``..._bit0_next``, to the bit-0 register's D

The registers, their scan connections and the clock tree are untouched. The stage ``flow/eco_soft_range.tcl``
finds the registers by name, makes the cells and nets, and places each cell in the nearest run of filler and
decap cells that fits it, near the centre of the pins it joins. Only filler and decap cells give way, and the
gaps are filled again. It then removes the wires of the touched nets, routes them globally and in detail, and
writes the ECO database, from which the flow's own fill, final report and GDS steps make the DEF and GDS.

ECO targets
-----------

The targets follow from the netlist change, and stand as goals in ``signoff/bdm_eco1.toml`` on the figures of
sign-off's frozen check:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - exactly 18
     - three cells for each of the six soft values; no repair cell is needed
   * - ``cells_removed``
     - 0
     - no logic cell goes
   * - ``cells_resized``
     - 0
     - no cell is resized
   * - ``cells_moved``
     - 0
     - the new cells go into free sites
   * - ``nets_rerouted``
     - at most 66
     - eight register input nets and three new nets for each soft value

The frozen table keeps ports, pins, pin order, outline, the clock tree and the placement of every start cell.

Figures that move
-----------------

Every recorded figure of release 1.0 stays within 2%. The patched synthesis has 182 more cells than the frozen one
(103,624 against 103,442 in the synthesis log, 0.2%), because synthesis maps the changed saturation anew. The
layout gains 18 cells and about 3.3 um2 of cell area. The new gates sit on paths with about 390 ps of setup slack at
SS and more than 40 ps of hold slack at FF in the flow's own timing after the ECO, so the worst slacks of the
design do not move.
