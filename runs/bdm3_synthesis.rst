Three-lane derivative: first synthesis
======================================

``make bdm3-synth`` synthesized the three-lane copy (``build/bdm3/src``) with the project's synthesis script and
release 1.1's settings, with ``constraints/bdm3_func.sdc`` and 8 threads, in 12 s. It gave 153,820 cells, 32,676
of them registers, and 26,884.0 um2 of area including the seven SRAMs. This count is the derivative's planned
size, and its area fixed the outline (``make bdm3-outline``).

For a comparison by unit, release 1.1's synthesis was run again from its own target (``make eco-synth``, same
script and settings, two lanes, ``constraints/bdm_func.sdc``, 4 threads). It gave 103,624 cells, 22,109 registers
and 18,207.7 um2, five cells more than the 103,619 in sign-off's record of release 1.1 (``signoff.csv``). Every
release 1.1 figure by unit below is from that run.

The figures by unit come from ``scripts/synth_units.py``, which reads the flat netlist, in which every cell carries
its module path, and the cell report for the area of each cell type. It stops when the netlist's cells by type
differ from the report's, when an instance cannot be read, and when a register's clock pin reaches no clock port
through clock gates and buffers::

   python3 scripts/synth_units.py --netlist build/bdm3/synth/bdm_top.v \
     --cells build/bdm3/synth/reports/cells_flat.txt --rtl build/bdm3/src/rtl --chains dsp_clk=24 ring_clk=2
   python3 scripts/synth_units.py --netlist build/eco1/synth/bdm_top.v \
     --cells build/eco1/synth/reports/cells_flat.txt --rtl build/eco1/src/rtl --chains dsp_clk=16 ring_clk=1

On release 1.1's netlist it gives 20,869 ``dsp_clk`` and 1,240 ``ring_clk`` registers and 16 chains of 1,303 flops
with a ring chain of 1,219, the figures of release 1.1's integration notes and scan shift record. A netlist cut
after 20,000 instances stopped it with a count error.

Cells by unit
-------------

Area is the Liberty area, SRAM macros included (688.0 um2 for each replay SRAM, 344.0 um2 for the context SRAM).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - unit
     - cells, 1.1
     - registers, 1.1
     - area, 1.1
     - cells
     - registers
     - area
   * - lane 0 (two replay SRAMs)
     - 48,006
     - 10,037
     - 8,389.9
     - 48,024
     - 10,037
     - 8,383.5
   * - lane 1
     - 48,006
     - 10,037
     - 8,389.9
     - 48,024
     - 10,037
     - 8,383.5
   * - lane 2
     -
     -
     -
     - 48,024
     - 10,037
     - 8,383.5
   * - ``u_cfg_ring``
     - 4,159
     - 1,280
     - 682.0
     - 5,722
     - 1,804
     - 953.4
   * - ``u_ctx_mgr`` (context SRAM)
     - 690
     - 278
     - 463.4
     - 751
     - 283
     - 472.6
   * - ``u_out_arb``
     - 300
     - 85
     - 46.5
     - 307
     - 86
     - 49.2
   * - ``u_wifi_pipe``
     - 966
     - 386
     - 166.1
     - 966
     - 386
     - 166.1
   * - reset synchronizers (``u_dsp_reset``, ``u_ring_reset``)
     - 11
     - 6
     - 2.0
     - 11
     - 6
     - 2.0
   * - top glue
     - 1,486
     - 0
     - 67.9
     - 1,991
     - 0
     - 90.2
   * - all units outside the lanes
     - 7,612
     - 2,035
     - 1,427.9
     - 9,748
     - 2,565
     - 1,733.5
   * - block
     - 103,624
     - 22,109
     - 18,207.7
     - 153,820
     - 32,676
     - 26,884.0

The three lanes come out equal to the cell, 48,024 cells, 10,037 registers and 8,383.5 um2 each, so the
lane-to-lane spread of the synthesis is zero. Release 1.1's two lanes were equal in the same way. A spread can
appear only with placement, scan stitching, the clock tree and repair. A lane has 18 cells more than in release
1.1 (0.04%) and the same registers. Its parts differ by 2% at most, from mapping alone:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - part of lane 0
     - cells, 1.1
     - cells
     - registers
     - area
   * - ``u_chan_filter``
     - 8,986
     - 8,907
     - 1,407
     - 1,292.3
   * - ``u_discrim``
     - 7,818
     - 7,861
     - 1,254
     - 1,096.2
   * - ``u_carrier``
     - 4,871
     - 4,893
     - 1,010
     - 725.8
   * - ``u_out_fmt``
     - 3,775
     - 3,866
     - 1,328
     - 608.4
   * - ``u_viterbi``
     - 3,474
     - 3,515
     - 564
     - 468.7
   * - ``u_lane_seq``
     - 3,522
     - 3,508
     - 662
     - 475.3
   * - ``u_dpsk_sync``
     - 3,409
     - 3,357
     - 838
     - 500.4
   * - ``u_replay_buf`` (two SRAMs)
     - 2,831
     - 2,845
     - 909
     - 1,859.9
   * - ``u_le_search``
     - 2,625
     - 2,584
     - 514
     - 369.9
   * - ``u_lane_ctrl``
     - 2,425
     - 2,400
     - 1,008
     - 438.3
   * - ``u_sync_word``
     - 650
     - 648
     - 108
     - 93.4
   * - lane glue
     - 3,620
     - 3,640
     - 435
     - 455.0

Outside the lanes the configuration ring grew by 1,563 cells and 524 registers, because it holds the fields and
synchronizers of twelve contexts instead of eight. The top glue grew by 505 cells. It is 1,946 inverters, 26 buffers,
one on each ``scan_out`` port, which the RTL ties low until the chains are stitched, and 19 other gates. The
context manager grew by 61 cells and 5 registers and the output arbiter by 7 cells and one register with the third
lane.

Registers by clock
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - clock
     - registers, 1.1
     - registers
     - synchronizer stages
     - scan flops
     - chains
   * - ``dsp_clk``
     - 20,869
     - 30,932
     - 29
     - 30,903
     - 24, of 1,287 or 1,288
   * - ``ring_clk``
     - 1,240
     - 1,744
     - 29
     - 1,715
     - 2, of 857 or 858

The synchronizer stages are those of the context enables (24) and the drop request (2) on ``dsp_clk``, those of
the stopped bits (24) and the drop acknowledge (2) on ``ring_clk``, and the three stages of each reset
synchronizer. They stay plain flip-flops off the chains. With the 72 clock gates and seven SRAMs, ``dsp_clk`` has
31,011 sinks. The lengths assume the stitch's equal stripes and no change of the register count in layout.

Outline
-------

``make bdm3-outline`` ran the outline script on this netlist and wrote::

   export DIE_AREA = 0 0 290.304 181.440
   export CORE_AREA = 3.456 2.160 286.848 179.280
   # cells 22412.2 um2, macros 4574.6 um2, core 283.4 x 177.1 um, utilization 53.8%

The 26,986.8 um2 of cells and macros at 54% need 49,975.6 um2 of core. At 1.6 to 1 that is a height of
176.73 um, which rounds to 82 blocks of 8 rows (177.120 um), and a width of 283.392 um. With release 1.0's margins
the die is 290.304 x 181.440 um (52,672.8 um2, aspect 1.600) at 53.8% utilization. This equals the plan's
estimate, and ``signoff/bdm3.toml`` holds the die's width, height and area to it.

Clock estimate
--------------

The synthesis estimate of the layout (wires, clock tree and port buffers) says that the 1,176 ps clock is missed
by 88 ps. Its latest path runs in lane 2's discriminator from the lane's configuration register ``cfg[118]`` to
``u_discrim.product_qi[22]``. Release 1.1's synthesis of today gives a miss of 61 ps by the same estimate, on a
path inside lane 1's CORDIC (``x_stage[3][16]`` to ``x_stage[4][20]``), and release 1.1's layout closed at
+71.2 ps at SS after placement and repair. The estimate therefore does not decide the clock, and the derivative's
layout runs give its timing after placement and repair. The derivative's miss is 27 ps larger than release 1.1's.

Not checked
-----------

- The placed count and the allowance for scan, tree and repair. The plan note takes release 1.1's factor of 1.086
  (about 167,000 placed cells) until the derivative's placement measures it.
- The chain lengths, until ``make bdm3-scan-sim`` traces the routed netlist.
- Timing. The estimate above is the only timing figure, and no path of the derivative has been timed after
  placement.
- The five cells between today's synthesis of release 1.1 and sign-off's record of it were not traced.
