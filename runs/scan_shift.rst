Scan shift simulation
=====================

The routed netlist of run R4 holds 22,067 scan flip-flops (SDFH, which has only QN) on 17 chains, 16 on
``dsp_clk`` and one on ``ring_clk``. ``make scan-sim`` checks them in two steps. ``scripts/scan_chains.py`` first
traces each chain from its ``scan_in`` port through buffers and inverters to the SI pin of a scan flop, from that
flop's QN to the next SI, and on to ``scan_out``. It reads the netlist alone, not the stitch scripts, and fails on
an unparsed statement, a chain that branches, stops or ends on another port, a scan flop on no chain, a chain on
two clocks, a scan enable that does not come from ``scan_en`` and a net with two drivers. The testbench
``scripts/scan_shift_tb.sv`` then shifts every chain at once in the four-state simulator and compares each
``scan_out`` with the traced length and polarity.

We ran it on the R4 netlist, which the flow leaves in ``results/asap7/bdm/base/6_final.v`` of that build::

   make scan-sim SCAN_NETLIST=build/p3/flow/orfs/results/asap7/bdm/base/6_final.v

Set-up
------

- Cells are modelled from the SS Liberty of the kit (LVT, RVT and SLVT) by Yosys's Liberty reader at build time.
  The kit's own Verilog models cover RVT cells only, and the netlist uses all three. The reader leaves out the
  clock gate, so ``ICGx1_ASAP7_75t_R`` and the SRAMs take the project's models in ``models/``.
- A flip-flop whose clock rises to X loads X, so that a clock gate with an unknown enable makes the chain's output
  unknown instead of passing edges.
- ``scan_en`` is set at 1 ns and stays high. ``dsp_rst_n`` and ``ring_rst_n`` stay high, so the reset
  synchronizers, which are plain flops off the chains, release the logic. All other inputs are held low.
- Both clocks run at 10 ns, with ``ring_clk`` 3 ns behind ``dsp_clk``. A flop clocked from the wrong port would
  then take its neighbour's new bit.
- Each chain gets a 24-bit marker and then a 32-bit LFSR sequence with a seed of its own, for 2,718 cycles of its
  clock (twice the longest chain plus 112). The bench drives and reads each chain 2.5 ns before its clock rises.
- Every bit that leaves a chain after it has filled is compared, with X counted as a failure. The bench also
  looks for the marker at ``scan_out`` and reports where it first appears and in which polarity, which measures
  the length without the trace.

Results
-------

The trace found all 22,067 scan flops on the 17 chains and 47 sequential cells off them: the 42 stages of the
synchronizers and reset synchronizers and the five SRAMs. Every chain inverts, since each flop inverts once and
every chain has an even number of inverters on its links. All chains passed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 16 14 10 10

   * - chain
     - clock
     - length
     - inversions
     - link inverters
     - marker at
     - bits checked
     - result
   * - 0
     - ``dsp_clk``
     - 1,303
     - 1,309
     - 6
     - 1,303, inverted
     - 1,415
     - pass
   * - 1
     - ``dsp_clk``
     - 1,303
     - 1,319
     - 16
     - 1,303, inverted
     - 1,415
     - pass
   * - 2
     - ``dsp_clk``
     - 1,303
     - 1,313
     - 10
     - 1,303, inverted
     - 1,415
     - pass
   * - 3
     - ``dsp_clk``
     - 1,303
     - 1,311
     - 8
     - 1,303, inverted
     - 1,415
     - pass
   * - 4
     - ``dsp_clk``
     - 1,303
     - 1,311
     - 8
     - 1,303, inverted
     - 1,415
     - pass
   * - 5
     - ``dsp_clk``
     - 1,303
     - 1,305
     - 2
     - 1,303, inverted
     - 1,415
     - pass
   * - 6
     - ``dsp_clk``
     - 1,303
     - 1,311
     - 8
     - 1,303, inverted
     - 1,415
     - pass
   * - 7
     - ``dsp_clk``
     - 1,303
     - 1,325
     - 22
     - 1,303, inverted
     - 1,415
     - pass
   * - 8
     - ``dsp_clk``
     - 1,303
     - 1,345
     - 42
     - 1,303, inverted
     - 1,415
     - pass
   * - 9
     - ``dsp_clk``
     - 1,303
     - 1,311
     - 8
     - 1,303, inverted
     - 1,415
     - pass
   * - 10
     - ``dsp_clk``
     - 1,303
     - 1,325
     - 22
     - 1,303, inverted
     - 1,415
     - pass
   * - 11
     - ``dsp_clk``
     - 1,303
     - 1,307
     - 4
     - 1,303, inverted
     - 1,415
     - pass
   * - 12
     - ``dsp_clk``
     - 1,303
     - 1,313
     - 10
     - 1,303, inverted
     - 1,415
     - pass
   * - 13
     - ``dsp_clk``
     - 1,303
     - 1,305
     - 2
     - 1,303, inverted
     - 1,415
     - pass
   * - 14
     - ``dsp_clk``
     - 1,303
     - 1,303
     - 0
     - 1,303, inverted
     - 1,415
     - pass
   * - 15
     - ``dsp_clk``
     - 1,303
     - 1,315
     - 12
     - 1,303, inverted
     - 1,415
     - pass
   * - 16
     - ``ring_clk``
     - 1,219
     - 1,223
     - 4
     - 1,219, inverted
     - 1,499
     - pass

The whole target took 30 s while another large job was loading the machine: 2 s for the cell models, about 10 s
for the trace (0.2 GB) and 20 s for the simulation. The simulator ran with two threads. Its largest process
held 1.7 GB, and its processes together peaked at 5.6 GB (proportional set size, sampled every half second).
Four threads took 11 s and 8.6 GB, so the command in ``tools/scan_sim.mk`` stays at two. The simulator served at
this size, so Verilator was not needed and was not run.

Failing inputs
--------------

Three inputs that must fail were run through the same target. None of them is kept in the repository.

Skipped flop. In a copy of the netlist, the SI of ``g_lane[0].u_lane.u_replay_buf.rdata_reg[54]`` was moved from
the QN net of the flop before it to the net that feeds that flop's SI, so chain 5 skips one flop. The trace
stopped the target::

       5 dsp_clk       601        601              0  FAULT
   FAULT chain 5 branches after 601 flops at net \g_lane[0].u_lane.u_replay_buf._0154_
   FAULT 702 scan flip-flops on no chain, such as \g_lane[0].u_lane.cfg[11]$_DFF_P_, ...
   SCAN CHAIN TRACE FAILED
   SCAN SHIFT FAILED: chain trace

To see that the bench fails on its own, it was also run on the same copy with the chain table of the good
netlist. Chain 5 gave the marker one cycle early and without the lost inversion, and 713 of 1,415 bits wrong::

   chain 5 cycle 1303: scan_out 1, expected 0 (bit 0 in)
       5  dsp_clk   1303       1305     1302     1415    713       0  FAIL
   FATAL: scripts/scan_shift_tb.sv:186: SCAN SHIFT FAILED: 1 of 17 chains

Clock gate without its test enable. In a second copy, the SE pin of the clock gate of lane 0's carrier loop
(``g_lane[0].u_lane.u_carrier.u_cg.u_icg``) was tied low. The trace passes this copy, because it follows clocks
through a clock gate without reading its enables. The simulation fails on the seven chains that hold the gate's
flops, whose outputs stay unknown::

   SCAN CHAIN TRACE PASSED
       1  dsp_clk   1303       1319     none     1415      0    1415  FAIL
   FATAL: scripts/scan_shift_tb.sv:186: SCAN SHIFT FAILED: 7 of 17 chains
   SCAN SHIFT FAILED: simulation exit 1 (see build/scan-sim/sim.log)

With the first form of the cell models, which followed the Liberty function alone, this copy passed. The gate's
own enable was unknown for the first 324 cycles and high after that, and the flops behind it took each rise of
the clock to X as an edge. The flops now load X on such a rise, as described above.

Synthesized netlist. ``build/flow/synth/bdm_top.v`` is the synthesized netlist that sign-off reads as ``synth``,
not the routed one. It holds no scan flop, and every chain fails at its port::

   103442 cells, 0 scan flip-flops, 22114 other sequential cells
   FAULT chain 0 stops after 0 flops at net scan_in[0]
   SCAN CHAIN TRACE FAILED

Not checked
-----------

- The simulation has no delays, so hold and setup on the shift paths are left to the shift mode of sign-off.
- Capture (``scan_en`` low for one cycle) and fault coverage were not simulated.
- The trace does not read the test enables of the clock gates. A gate whose own enable happens to stay high
  through the shift would pass with its test enable broken, as the carrier gate did before the model change.
- The SRAMs' chip enables in shift mode were not checked. Their models only hold their outputs while disabled.
- ``make scan-sim`` is not yet part of the Makefile's targets or of the landing checks.
