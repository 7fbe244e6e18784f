Hand-off views of R4
====================

Chip integration receives ``bdm_top`` as a hard block: its GDS, an abstract LEF, Liberty timing views at SS, TT
and FF, the final netlist with scan, parasitics, the constraints of both modes and the pin order of the Wi-Fi
bus. ``make handoff`` writes all of them from one routed database into ``HANDOFF_DIR`` (default
``build/handoff``), with a manifest of their SHA-256 sums. The router reads the database and writes the views,
and OpenROAD then reads each view back.

The first build took the routed database of run R4 (RTL at 8631f5b), read in place from ``build/p3``:

::

   make handoff BUILD=build/p3 HANDOFF_DIR=build/handoff HANDOFF_RUN=R4

It ran at commit c258630, with 8 threads, while a sign-off run shared the machine. The whole target took 79 s.
No session went above 1.4 GB. Two builds from the same database gave the same files, byte for byte.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents and source
   * - ``bdm_top.gds``
     - A copy of the flow's merged GDS, which lies beside the database and is the file that sign-off reads.
   * - ``bdm_top.lef``
     - Abstract written with ``write_abstract_lef -bloat_occupied_layers``. It has 548 pins (546 signal pins
       with VDD and VSS on the M8 and M9 straps) and one obstruction over the whole outline on every layer in
       use, M1 to M9.
   * - ``bdm_top.v``
     - Netlist of the database with the scan chains. Taps, fillers and decaps are left out, and it has no
       supply connections.
   * - ``bdm_top.spef``
     - Extraction of the database with the platform's rules. Those rules hold a single model, so the RC is the
       same at all three corners. One file therefore serves SS, TT and FF, and no copies under corner names are made.
   * - ``bdm_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model``, one router session for each corner, run one after another. Each session loads
       only its corner's LVT, SLVT and RVT libraries and the two SRAM views, the database and the SPEF. The
       constraints are ``bdm_func.sdc`` without its ``set_driving_cell`` line, filtered at build time.
   * - ``bdm_func.sdc``, ``bdm_shift.sdc``
     - Copies of the constraints of both modes.
   * - ``wifi_pin_order.csv``
     - Copy of the committed pin order of the Wi-Fi bus.
   * - ``MANIFEST``
     - Commit, run, the database's path and sum, and each file with its sum, size and source.

Two parts of the build go against the stock flow, for reasons met before on ASAP7:

- With several corners loaded in one session, the fast view took the slow clock-to-output, which hides hold
  misses at the top. Each corner therefore gets a separate session.
- The model writer counts the ports' driving cell into every arc, the clock port's too. A top read with such a
  view saw hold about 25 ps better than flat timing did. The views are therefore written without it, and the
  top gives the ports its own drivers.

Checks of the views
-------------------

The same target runs ``flow/check_views.tcl`` in OpenROAD. These are smoke checks of the views. They are not
sign-off checks. The script reads the netlist with the SS libraries and the SPEF on top of it, then the abstract,
the pin order and the three Liberty views. It ends with ``VIEWS CHECK PASSED`` only if all its checks pass.

::

   netlist: 546 ports, 112891 instances, 22067 scan flip-flops
   parasitics: 255 drivers without parasitics, 0 partly covered, 0 with loads
   abstract: class BLOCK, 238.464 x 149.04 um, 548 pins
   routed layout: 238.464 x 149.04 um, 548 pins
   pin order: 193 rows, 0 pins away from their place in the abstract

The 255 drivers without parasitics all drive nets with no load, which have no wire: 209 carry outputs and 6 sum
outputs of adder cells, and 40 unused SRAM read bits (``rd_out[54]`` to ``rd_out[63]`` of each replay SRAM).

The Liberty figures are the first entry of each table, at 0 ps of input slew and the least load (0.398 fF).
The clock tree is the ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``dsp_clk``. The least period is its
``minimum_period``. Clock-to-output is taken on ``lc_valid`` and setup and hold on ``chan_data[0]``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (ps)
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``dsp_clk`` tree, early to late
     - 276.9 to 324.1
     - 197.8 to 233.1
     - 152.4 to 182.1
   * - ``dsp_clk`` least period
     - 1177.6
     - 844.4
     - 673.0
   * - ``lc_valid`` clock to output, early and late
     - 422.3, 446.3
     - 298.6, 314.6
     - 227.2, 238.6
   * - ``chan_data[0]`` setup
     - -69.7
     - -60.4
     - -53.5
   * - ``chan_data[0]`` hold
     - 157.9
     - 121.7
     - 100.9

The script requires the tree and both clock-to-output times to fall from SS to TT and from TT to FF, and they do.
Setup and hold shrink the same way, but the script does not require it, since an input's setup and hold are
differences of two delays and need not follow the corner. The GDS was read once outside the target, in KLayout.
It has one top cell, ``bdm_top``, with the box (0, 0) to (238.464, 149.04).

The script was seen to fail on bad inputs, each run with the good views apart from the named file:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - bad input
     - result
   * - abstract without the pin ``wifi_in_data[5]``
     - FAIL on the pin count (547 against 548) and on the pin order, exit 1
   * - SS view renamed as the FF view, as a multi-corner session gave
     - FAIL on the tree and on clock-to-output at FF, exit 1
   * - TT view cut off halfway
     - ``read_liberty`` stops with STA-1866, exit 1

Findings
--------

The router's timer reads this layout more slowly than OpenSTA does. The SS session reported a worst setup slack of
-1.6 ps (``g_lane[1].u_lane.u_discrim.u_cordic.angle_stage[1][16]``). In a one-off session, OpenROAD 26Q2 read
+29.4 ps from the same netlist, SPEF and ``bdm_func.sdc``, and +52.9 ps on that path, whose data arrive 38.8 ps earlier there.
Sign-off read +38.8 ps on R4. The SS view inherits this, so its least period for ``dsp_clk`` is 1177.6 ps, the
period less the session's slack, and 1.6 ps over 1176. A top that checks ``minimum_period`` will flag it. The
cause was not looked into.

The setup and hold arcs carry the derates of the constraints, and the clock-to-output arcs do not. In one trial
session at SS, the views were written again without the clock uncertainty and then without the derates as well.
Without the derates, the setup of ``chan_data[0]`` went from -69.7 to -93.1 ps and its hold from 157.9 to
134.2 ps, while clock-to-output stayed at 422.3 and 446.3 ps. The uncertainty is in no arc. The least period
carries both, and it fell from 1177.6 to 1142.6 ps without the uncertainty and to 1089.3 ps without the derates.
A top that derates the block's cell, or adds its uncertainty to the least period, counts them twice.

Other limits of the views:

- All views are of the functional mode. ``scan_en`` is held at 0, so it has no arc, and no view of the shift
  mode is written.
- The model writer leaves out exceptions given with ``-to`` or ``-through``. These are the
  bounds and hold false paths between ``dsp_clk`` and ``ring_clk``, so the model may be too tight there.
- The Liberty area is the cells' area (20,720.5 um2), not the outline's (35,540.7 um2).
- The constraints source ``/opt/signoff/sdc.tcl`` for the port budgets, so whoever reads them needs that file.
- The SPEF differs from the flow's extraction (``6_final.spef``) in 3,042 of its 4.7 million lines. The
  differences are node numbers on a few nets and a few values in the fourth digit.

Views of the final layout
-------------------------

``make signoff`` rebuilt R6 from a clean checkout of f6fd377, with the same DEF as R6, and ``make handoff`` then
wrote the views from that database (3 minutes 38 seconds on 4 threads, every check of the views passed)::

   netlist: 546 ports, 112475 instances, 22067 scan flip-flops
   parasitics: 285 drivers without parasitics, 0 partly covered, 0 with loads
   abstract: class BLOCK, 238.464 x 149.04 um, 548 pins
   pin order: 193 rows, 0 pins away from their place in the abstract

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``dsp_clk`` tree, early to late
     - 225.8 to 262.2
     - 170.0 to 195.0
     - 137.8 to 157.4
   * - ``dsp_clk`` least period
     - 1112.3
     - 802.2
     - 637.7
   * - ``lc_valid`` clock to output, early and late
     - 361.5, 383.2
     - 264.0, 278.1
     - 207.7, 218.0
   * - ``chan_data[0]`` setup, hold
     - -37.0, 112.4
     - -42.3, 95.0
     - -45.0, 86.1

With the planned clock tree the router's own session reads +63.8 ps of setup slack at SS, so the least period of
the SS view is 1112.3 ps, under the 1,176 ps clock, and the finding above no longer shows in the views. The tree is
about 60 ps shorter than in R4, which moves clock-to-output and the input windows by the same amount.

Not checked
-----------

- Whether a top's grid can join the supply pins, which lie under the abstract's obstruction on M8 and M9.
- The abstract against the GDS, and the netlist against the GDS (the netlist has no supplies and no physical
  cells, so it is not a netlist for LVS).
- The timing views against flat timing of the block, and their use at a top.
- The Liberty views in synthesis or in any reader other than OpenROAD.
- The netlist in simulation, and equivalence of the hand-off netlist with the RTL.
