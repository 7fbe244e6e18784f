Three-lane derivative: own checks
=================================

The derivative ``bdm3`` is judged by release 1.1's own checks, run with its sizes: seven SRAMs in three rows, three
lanes and 26 scan chains (24 on ``dsp_clk``, then two on ``ring_clk``). The targets stand in
``scripts/bdm3_checks.mk`` and write below ``build/bdm3``, so release runs keep their folders. Release 1.1's scripts
are used unchanged wherever they do not assume two lanes.

Each target first brings its layout up to date through the derivative's flow. With ``BDM3_HOLD_LAYOUT=1`` it takes
the files as they stand (``BDM3_PLACED_DEF``, ``BDM3_ROUTED_DEF``, ``BDM3_ROUTED_NETLIST``), which is how every run
below was made, beside the layout and sign-off runs of the derivative.

Checks and bounds
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target
     - what is judged, and the bound
     - where the bound comes from
   * - ``bdm3-floorplan-check``, ``bdm3-floorplan-check-final``
     - Release 1.1's floorplan script judges outline (1.6 to 1), utilization (50 to 64%), placement, 8 um channels
       and keep-outs of all seven SRAMs, pin edges and layers, the Wi-Fi pin order against
       ``flow/bdm3/wifi_pin_order.csv`` and the Wi-Fi stages. Its SRAM rows, chains and routing layers assume two
       lanes and 17 chains, so ``scripts/check_floorplan_bdm3.tcl`` judges those items instead. Lane 0's pair must
       be flush with the north core edge and lane 2's with the south edge. Lane 1's pair and the context SRAM are
       centred on the core middle (within 0.27 um), with the context SRAM east of lane 1's channel and closer to
       it than one SRAM width (16.72 um). Every SRAM is mirrored, east of the input strip and outside the
       corridor. Each lane's 30 ``chan_`` pins lie in its third of the west edge, and the ``lc_`` pins in the
       middle third of the east edge. The 26 chains must each run from ``scan_in[k]`` to ``scan_out[k]`` on the
       clock that ``dsp_clk=0-23 ring_clk=24-25`` gives them, with every scan flop on a chain. Signals must be on
       M2 to M7, as make resolves ``flow/config_bdm3.mk``.
     - The plan, Three-lane derivative (floorplan, clock tree and scan); the RTL patch's port order; the
       specification's outline and layers.
   * - ``bdm3-target-check``
     - SLVT share at most 32%. Wi-Fi latency of exactly two registers, on the routed DEF and the synthesized
       netlist. Loop slack of ``acs`` and ``nco`` at least 25 ps at SS. Port-register skew at SS and FF with
       ``constraints/bdm3_func.sdc``, at most 47.7 ps on ``dsp_clk`` and 50 ps on ``ring_clk``. The insertion is
       reported only, because the derivative's die plan is its own and no other layout's insertion applies.
     - The specification's targets, and the skew bounds that ``scripts/check_timing_targets.tcl`` derives from
       the applied constraints.
   * - ``bdm3-scan-sim`` (``bdm3-scan-sim-placed`` on the placed netlist)
     - Trace and shift of all 26 chains of the routed netlist with ``SCAN_CLOCKS="dsp_clk=0-23 ring_clk=24-25"``,
       in ``build/bdm3/scan-sim``.
     - As for the floorplan check.
   * - ``bdm3-fourstate``
     - No control output unknown after reset, with the bench of the patched copy (``bdm3/4_fourstate.patch``
       sets three lanes and 26 scan ports).
     - Release 1.1's four-state run.
   * - ``bdm3-ir-bumps``, ``bdm3-drop-check``
     - The drop at the three shifted positions of the derivative's assumed array, and at the array itself from the
       whole sign-off run's report, no higher than release 1.1's on either rail (``scripts/drop_release11.csv``).
     - The plan, Three-lane derivative (power and drop); design review TL-3.

``scripts/scan.mk`` sets ``SCAN_BUILD`` with ``:=``, but a value given on make's command line overrides it, so
the derivative's targets pass their own folder to the release target. The release folder ``build/scan-sim`` was
not touched by any run below.

Runs
----

The first placed layout (placement density 0.62) was checked as soon as it was written. The figures below are
from the layout of placement density 0.70 (41e7008): placed DEF ``b01516e3726dcb3d...`` and routed DEF
``51e5b037fbd5a44d...`` (sha256), both unchanged from the start to the end of the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - target
     - input
     - result
   * - ``bdm3-floorplan-check``
     - placed DEF
     - 14 of 15 items pass (utilization 60.0%); ``wifi_order_file`` fails, since
       ``flow/bdm3/wifi_pin_order.csv`` does not exist yet
   * - ``bdm3-floorplan-check-final``
     - routed DEF
     - 14 of 15 items pass (utilization 61.6%), the same miss
   * - ``bdm3-floorplan-check``
     - placed DEF, with a pin order written by ``make bdm3-wifi-pin-order`` into ``build``
     - FLOORPLAN CHECK PASSED (the same on the density 0.62 layout)
   * - ``bdm3-scan-sim-placed``, ``bdm3-scan-sim``
     - placed netlist, routed netlist
     - SCAN SHIFT PASSED, 32,618 scan flops on 26 chains, about 20 s of simulation and 2.3 GB each
   * - ``bdm3-target-check``
     - routed DEF and SPEF, synthesized netlist
     - target checks passed, on 2 threads in about 10 minutes
   * - ``bdm3-target-check``
     - placed DEF
     - SLVT 4.2% and both Wi-Fi items pass; the timing runs fail, because a placed DEF has no wires to extract
   * - ``bdm3-fourstate``
     - patched copy
     - FOURSTATE PASS, 8,623 checks

Target figures of the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - SS
     - FF
   * - SLVT share
     - 5.9% (9,879 of 168,018 cells)
     -
   * - ``acs`` worst slack
     - +79.6 ps
     -
   * - ``nco`` worst slack
     - +50.5 ps
     -
   * - ``dsp_clk`` port flops, insertion and mean
     - 329.2 to 335.2 ps, mean 331.9 ps
     - 206.1 to 213.7 ps, mean 210.0 ps
   * - largest ``dsp_clk`` interface skew
     - 6.0 ps (``chan``)
     - 6.3 ps (``chan``)
   * - ``ring_clk`` port flops (1,744), insertion and mean
     - 185.7 to 190.1 ps, mean 187.7 ps
     - 119.0 to 122.7 ps, mean 121.2 ps

The mean ``dsp_clk`` insertion at SS is 74 ps above release 1.1's (257.8 ps), from the larger die and tree. The
integration notes must give the derivative's own figures.

Chain lengths (TL-4)
--------------------

The placed and routed layouts have the same chains: 24 ``dsp_clk`` chains of 1,287 or 1,288 flops and two
``ring_clk`` chains of 857 and 858. The ring registers (1,715 in the chains) are split over two chains, so the
``dsp_clk`` chains set the shift length. Each shift run took 2,688 cycles a clock.

Shifted bump positions
----------------------

``scripts/bump_configs.py`` handles the derivative's array, so no new script was written. It takes five columns a
rail at 60.48 um and four rows at 50 um from ``signoff/bdm3.toml``, repeats them over the die and keeps only the
rows and columns within the die and the feed points on a strap. On the placed DEF, whose M9 straps are those of
the routed one, it gave:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - position
     - VDD feed points, strap x (um)
     - VSS feed points, strap x (um)
   * - ``ew_west``
     - 60, at 30.816 to 272.736
     - 48, at 47.776 to 229.216
   * - ``ew_east``
     - 60, at 50.976 to 272.736
     - 48, at 67.936 to 249.376
   * - ``ns``
     - 45, three rows
     - 45, three rows

Moved east by 30.24 um, the west VSS column falls off the die (x = -2.6 um), so the westmost VSS feed stands 44 um
(``ew_west``) or 64 um (``ew_east``) from the west core edge, beside the six replay SRAMs. Moved north by 25 um, the
fourth row falls off the die.

``make bdm3-ir-bumps BDM3_HOLD_LAYOUT=1 IR_BUMPS_JOBS=1`` then judged the routed layout at the three positions
(``ns`` first on its own, the two others side by side, about 27 minutes each). ``scripts/compare_drop.py`` holds
them to release 1.1's figures:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - position
     - VDD
     - release 1.1
     - VSS
     - release 1.1
     - worst point
   * - ``ew_west``
     - 1.2664%
     - 1.3656%
     - 2.3133%
     - 1.8259%
     - VSS at ``clkbuf_leaf_41_dsp_clk`` (7.776, 14.04)
   * - ``ew_east``
     - 1.8921%
     - 1.6271%
     - 3.3979%
     - 1.8301%
     - VSS at ``clkbuf_leaf_41_dsp_clk`` (7.776, 14.04)
   * - ``ns``
     - 2.0801%
     - 2.1976%
     - 1.6273%
     - 2.7239%
     - VDD at ``clkbuf_5_5__f_dsp_clk`` (33.318, 2.43)

DROP CHECK FAILED: 3. Both east-west positions exceed release 1.1 on VSS, and ``ew_east`` on VDD as well. At
``ew_east`` the VSS drop is also above the specification's 3% limit. The worst point lies in the input strip at the
south-west corner, 64 um from the nearest VSS feed, which is the case of design review TL-3. The grid must be
strengthened along the west edge before the derivative's drop can be held to release 1.1's.

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - bad input
     - result
   * - ``bdm3-floorplan-check``
     - placed DEF edited: lane 1's second SRAM 20 um south, lane 2's first SRAM unmirrored, the context SRAM
       30 um east, ``chan_data[5]`` and ``chan_data[53]`` swapped, ``scan_out[0]`` and ``scan_out[24]`` swapped
     - FAILED: 7, with ``sram_rows``, ``sram_places``, ``chan_bands`` and ``scan_chains`` naming each edit, and the
       channels and keep-outs of the moved SRAMs
   * - ``scripts/check_floorplan_bdm3.tcl``
     - good DEF with ``dsp_clk=0-22 ring_clk=23-25`` and layers ``M1 M7``, then with no layers
     - ``scan_chains`` fails on chain 23's clock, ``routing_layers`` on M1 and on the missing value
   * - ``bdm3-target-check``
     - placed DEF with every LVT cell renamed to SLVT
     - ``slvt_share`` fails at 38.3%
   * - ``bdm3-target-check``
     - the flow rewrote the routed DEF between the SS and FF sessions of an earlier run
     - ``parasitics_FF`` fails (5,289 drivers unannotated, 49,309 partly), since the SPEF was of the older DEF
   * - ``bdm3-scan-sim``
     - placed netlist with ``scan_out[0]`` and ``scan_out[24]`` swapped
     - SCAN SHIFT FAILED at the trace (chain 0 ends at ``scan_out[24]``)
   * - ``bdm3-fourstate``
     - copy with lane 2's ``chan_ready`` unknown at the port
     - FOURSTATE FAIL (7,719 unknown in 8,623 checks); release 1.1's bench on the same copy passes, because it
       leaves lane 2 idle and unread, which is why the bench patch exists
   * - ``bdm3-fourstate``
     - copy with lane 2's reset tied off
     - fails on the lanes' own assertions
   * - ``bdm3-ir-bumps``
     - no routed DEF yet
     - each position ends in SIGNOFF FAIL (``files.def``: no file)
   * - ``bdm3-drop-check``
     - no routed DEF and no sign-off report yet
     - DROP CHECK FAILED: 4

Not run yet
-----------

- The Wi-Fi pin order file of the derivative. ``make bdm3-wifi-pin-order`` writes it from the placed layout, and
  until it is committed every floorplan check of the derivative fails on ``wifi_order_file``.
- ``bdm3-drop-check``, the drop at the assumed array itself. The whole sign-off run of the derivative that would
  have given it was stopped by the kernel for lack of memory after 132 minutes and wrote no report. Its ir
  logs give 1.28% on VDD and 1.60% on VSS at the assumed array, which is not a judged figure.

The two east-west positions ran beside that whole run and an equivalence run. Each ``--only ir`` run builds the
workload in the simulator on its own (about 4 GB for the compiler and 2.6 GB for the command), while the whole run
held 15 GB and the equivalence run about 18 GB, so the machine's 47 GB ran out. Beside a whole run of this size
the three positions must not meet another large job, or must run one after the other.
