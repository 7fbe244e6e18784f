Clock tree trial
================

Run R4 took the stock settings of the tree builder. It picked RVT buffers of eleven sizes (BUFx2 to BUFx24),
estimated the clock wires with the platform's figure of 51 mohm/um and had no skew bound. The plan asks for LVT
clock buffers, and the port budgets count from the mean arrival at the registers, so the tree is now built to
a plan (``flow/config.mk``, ``flow/pre_cts.tcl``):

- one tree for each clock from its pin on the east edge
- LVT buffers only: BUFx24 at the root, BUFx12f in the trunk, BUFx8 at the leaves
- clock wires sized with M5's resistance (19 mohm/um), since the tree's upper levels run on M5 to M7
- a skew bound of 30 ps, and double spacing on the upper half of the levels
- the SRAM clock pins stay sinks of the register tree, each behind a leaf buffer of its own

Run R6 takes the same RTL (8631f5b) and the same flow with only these settings changed. Both are read at the
final stage with parasitics from the global routes (``make stage-report STAGE=6_final``), and the tree figures come
from the tree builder's log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R4, stock tree
     - R6, planned tree
   * - ``dsp_clk`` buffers
     - 999, RVT, eleven sizes
     - 968, LVT, three sizes
   * - ``dsp_clk`` insertion and skew (ps)
     - 334.7 to 357.4, 22.7
     - 276.2 to 294.1, 17.9
   * - ``ring_clk`` insertion and skew (ps)
     - 208.4 to 212.5, 4.2
     - 164.5 to 172.0, 7.5
   * - hold buffers in the layout
     - 2,720
     - 2,033
   * - worst setup slack at SS, at FF (ps)
     - +18.6, +291.7
     - +53.6, +276.7
   * - worst hold slack at SS, at FF (ps)
     - +26.5, +9.2
     - +29.5, +9.7
   * - ``acs``, ``nco`` slack at SS (ps)
     - +101.4, +142.7
     - +126.9, +159.8
   * - placed cells, SLVT share
     - 112,886, 7.4%
     - 112,470, 7.9%
   * - global route overflow, router violations
     - 1 track on 1 edge, 0
     - 6 tracks on 6 edges, 0

The planned tree takes about 60 ps off the insertion delay and 5 ps off the skew, and the worst setup slack at SS
rises by 35 ps. The worst paths were not compared one by one. Hold repair needs a quarter fewer buffers. The tree
builder reports that the sinks of ``dsp_clk`` lie 63 ps apart by the timer, with derates and over every edge, which
passes its bound with the reserve that it keeps for routing.

Global routing ended with six gcell edges one track over their reserved capacity, against one in R4. None is over
the tracks that exist, and the detailed router finished without a violation. The flow ran from synthesis to the
GDS in 4 minutes 20 seconds on 8 threads.

The flow in the repository now builds this tree. A rebuild in the main build folder gave the same DEF, and a GDS
that differs from R6's only in its date stamps.

Not checked here: the sign-off figures of R6 are in the sign-off record, and the tree's behaviour under the chip
top's own clock latency is left to integration.
