Closing sign-off run
====================

The routed layout of the frozen RTL (run R6) stood SIGNOFF OPEN only on the sdc check, whose items the limits of
that time gave no port entry. The corrected limits give every functional port its budget in both modes, hold the
scan ports in the functional mode to the link controller's 470 ps, give the clock and reset ports their driver and
load, and fix the outline as a goal (die area at most 35,540.7 um2). We took them into ``signoff/bdm.limits.toml``
and emptied ``signoff/pending``. The constraints already set those ports that way. With the corrected limits, the
early run of the placed layout failed only on the eight pending rows, each with nothing left under it, and the rows
were then removed. Nothing in the RTL, the constraints or the flow changed, and nothing needed to.

The closing run is ``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of cee54e8. Its flow rebuilt the
layout with the same DEF as R6, byte for byte. The first call also asked for the release bars and stopped at the
sign-off step (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``)
after 20 minutes of flow. The second call found every stage of the flow up to date and ran the whole sign-off
run, the drop at the shifted bumps beside it and our own checks.

Verdict
-------

::

   PASS  sdc          21 of 21 items passed, 4883 s
   PASS  ir           2 of 2 items passed, 5413 s
   PASS  drc          3 of 3 items passed, 7233 s
   PASS  mutants      2 of 2 items passed, 7519 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole log is in ``closure_excerpt.txt``. The record check wrote the 16 main figures to ``signoff.csv``, and
they came out equal to those of R6, so the file did not change. The project's own checks in the same call:

::

   SIGNOFF PASS bdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass floorplan-check-final
   pass target-check
   pass scan-sim
   pass fourstate
   pass ir-bumps
   signed off

The second call took 142 minutes. In it the floorplan check of the routed layout passed every item (17 chains of
22,067 flops, signals on M2 to M7 and the supply pins on M8 and M9 among them). The target check gave 7.9% SLVT
cells (8,922 of 112,470), +137.4 ps of slack in the ``acs`` group and +169.9 ps in ``nco`` at SS, port registers
within 8.3 ps of each other in every interface at SS and 7.5 ps at FF, and 193 Wi-Fi bits through exactly two
registers. The scan shift simulation passed all 17 chains, and the four-state simulation made 7,815 checks with no
unknown control output after reset.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - R6 (clean rebuild of f6fd377)
     - closing run (cee54e8)
   * - verdict
     - SIGNOFF OPEN, 27 checks pass
     - SIGNOFF PASS, 28 checks pass
   * - sdc
     - open, 13 of 21 items
     - pass, 21 of 21 items
   * - goals
     - 3 of 3 (bench figures)
     - 4 of 4, with the die area 35,540.7 um2 against at most 35,540.7
   * - setup, func at SS, TT, FF (ps)
     - +71.2, +216.4, +289.6
     - +71.2, +216.4, +289.6
   * - hold, func at SS, TT, FF (ps)
     - +25.9, +16.2, +6.4
     - +25.9, +16.2, +6.4
   * - setup, shift at SS, TT, FF (ps)
     - +312.8, +600.2, +759.0
     - +312.8, +600.2, +759.0
   * - hold, shift at SS, TT, FF (ps)
     - +25.9, +16.2, +6.4
     - +25.9, +16.2, +6.4
   * - drop at the assumed bumps, VDD and VSS
     - 1.58%, 2.79%
     - 1.58%, 2.79%
   * - DRC
     - 0 judged, 38,618 markers of stock-block rules
     - 0 judged, 38,618 markers of stock-block rules
   * - mutants, all modules and control logic
     - 86.7% and 90% (bench of f6fd377)
     - 100% (30 of 30) and 95% (19 of 20)
   * - coverage, lines and branches
     - 99.3%, 97.9%
     - 99.27%, 97.90%
   * - power at TT
     - 34.3 mW
     - 34.3 mW
   * - placed cells, utilization
     - 112,470, 62.4%
     - 112,470, 62.4%

The worst setup path in the functional mode at SS runs in lane 0's sequencer, from ``u_lane_seq.centre[1]`` to
``u_lane_seq.f_new[11]`` (+71.2 ps). The worst hold path at FF, in both modes, runs from the context manager's
write data register into the context SRAM (``u_ctx_mgr.access_wdata[43]`` to ``u_ctx_mgr.u_sram.u_ram/wd_in[43]``,
+6.4 ps after 8 ps of uncertainty). It rests on the SRAM's typical-only view, whose 50 ps hold time sets the
margin, so it is an estimate. No closure change was made, so it stayed where R6 left it.

Drop at shifted bumps
---------------------

``make ir-bumps`` ran beside the main run on the same DEF (``ir_bumps.rst``). Every position meets 3%:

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

The grid was therefore not changed.

DRC windows
-----------

Each run checks the deck on 72 of the die's 360 windows, drawn by its seed. The report names neither the windows
nor their places, only their count, so the union of the draws cannot be worked out from it. Twelve draws have
passed on this layout with 0 judged markers: the closing run's own (the release run drew the same, with the same
38,618 markers), ``--seed`` 2, 3 and 4 on R6, and ``--seed`` 5 to 12 on the closing layout (``signoff run
signoff/bdm.toml --only drc --seed N``, 35 to 50 minutes each beside other runs). Their counts of markers in the
rules that stock blocks break too differ from draw to draw (37,370 to 40,557), so every draw checked a different
set of windows. If each draw picks its 72 windows at random, one window escapes all twelve with a chance of
(288/360)^12 = 6.9%, so the draws are expected to have covered about 335 of the 360 windows (93%). The other
windows, about 25, may hold a violation that no run has seen.

Items kept open
---------------

- One control mutant survives, the reset value of ``read_2`` in the context manager (``rtl/bdm_ctx_mgr.sv``
  line 138). By the reasoning in the function checks record it changes no output, and sign-off's proof of that
  does not finish in its time. The interpolator's rounding-bit mutant (``rtl/lane/bdm_interp.sv`` line 197) is
  drawn in some runs only. This run did not draw it. The release run (``release.rst``) and two landing runs
  (``landing_checks.rst``) drew it, and it survived.
  It changes no output for any of the 4,096 values of ``x_q``, because bit 1 never carries into the bits that are
  kept.
- The rtl check passes, but 1,172 of its 66,971 compare points rest on 20,000 random cycles rather than a proof.
- The drop at the chip's own bumps, which must be judged at integration.
- The DRC windows that no draw has checked (above).
