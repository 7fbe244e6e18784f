Synthesis cell counts
=====================

The first counts come from synthesizing each unit on its own, because ``bdm_top`` and ``bdm_lane`` were not
written yet. Every unit present in ``rtl/`` was built as the top of its own run with the project's synthesis
script (SS Liberty of LVT, SLVT and RVT, register policy ``keep``, LVT DFFHQN flip-flops only). Each run had a
1,176 ps clock on ``clk``, 35 ps of uncertainty and 400 ps at every other port, in place of the block's
constraints. The figures are the synthesis tool's cell counts, SRAM macros included, and its area in um2
(Liberty area, SRAMs left out).

Lane units
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - registers
     - area
   * - ``bdm_replay_buf`` (two SRAMs)
     - 3,014
     - 897
     - 491
   * - ``bdm_chan_filter``
     - 8,325
     - 1,407
     - 1,232
   * - ``bdm_discrim`` (with the CORDIC)
     - 7,567
     - 1,254
     - 1,064
   * - ``bdm_viterbi``
     - 3,370
     - 564
     - 452
   * - ``bdm_sync_word``
     - 817
     - 179
     - 119
   * - ``bdm_le_search``
     - 2,410
     - 466
     - 343
   * - ``bdm_dpsk_sync``
     - 5,006
     - 1,306
     - 765
   * - ``bdm_carrier`` (interpolator, NCO, slicers)
     - 6,160
     - 1,280
     - 904
   * - ``bdm_lane_ctrl``
     - 4,617
     - 1,065
     - 645
   * - ``bdm_out_fmt``
     - 4,793
     - 1,328
     - 702
   * - one lane
     - 46,079
     - 9,746
     - 6,718

Shared units
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - registers
     - area
   * - ``bdm_cfg_ring``
     - 7,371
     - 1,804
     - 1,020
   * - ``bdm_wifi_pipe``
     - 1,158
     - 386
     - 174
   * - ``bdm_ctx_mgr`` (context SRAM)
     - 810
     - 283
     - 132
   * - ``bdm_out_arb``
     - 364
     - 86
     - 53
   * - shared
     - 9,703
     - 2,559
     - 1,379

Placed-cell allowance
---------------------

A trial placement of a private top with the three replay buffers, the Wi-Fi pipe and the context SRAM (not
part of the project) went from 8,502 synthesized cells to 9,928 placed cells, taps left out. Of the 1,426 added
cells, 540 are the port buffers, one for each switching port, and the rest came from design repair and the
``scan_en`` tree. The scan swap adds no cells. Clock tree and hold repair were not run, so we take the plan's
10% for scan, tree and repair on top of the port buffers until the first clock tree run measures it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_LANES``
     - synthesized cells
     - placed cells (estimate)
     - against 48,000
   * - 2
     - 101,900
     - 112,600
     - 2.3 times
   * - 3
     - 148,000
     - 163,300
     - 3.4 times
   * - 4
     - 194,000
     - 214,000
     - 4.5 times

Placed cells are estimated as 1.1 times the synthesized cells plus 540 port buffers.

Findings
--------

- A lane synthesizes to about 46,000 cells, three times the plan's 14,500. The channel filter, the
  discriminator and the carrier loop are half of it, and every unit keeps a per-context copy of its state in
  flip-flops (9,700 registers a lane).
- ``NUM_LANES = 2`` comes nearest 48,000 placed cells, and still misses it by a factor of 2.3. At three lanes the
  netlist (148,000 cells) would also exceed 1.5 times the specification's planned size of 96,000 cells.
- The core of the trial floorplan follows from the netlist at 54% utilization. At two lanes, about
  14,800 um2 of cells and 3,170 um2 of macros (four replay SRAMs and the context SRAM) give a core near
  231 x 144 um; at three lanes, 21,500 um2 and 4,570 um2 give 278 x 174 um. Both are larger than the plan's
  186 x 116 um, and the SRAM rows were planned for three lanes.

Not yet done
------------

- The full-size synthesis of ``bdm_top`` at 2, 3 and 4 lanes, with hierarchical counts from one run, waits for
  the top and the lane module.
- Counts of units built alone include the logic behind every output port; inside the lane, outputs that
  nothing reads are removed, so the lane may come out somewhat smaller.
- The allowance for tree and hold repair is the plan's figure, not a measurement.
