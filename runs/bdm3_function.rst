Three-lane function checks
==========================

These runs of ``make bdm3-function`` (sign-off's lock, design, bench, coverage and mutant checks under
``signoff/bdm3.toml``, four jobs) judged the three-lane bench on the derivative's copy. Each made the copy and its
stimulus afresh from the committed tree named in its row.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - run
     - tree
     - result
   * - B1
     - 27e3cf0
     - every check passes. Mutants 28 of 30 over all modules and 16 of 20 in control logic, six survivors
   * - B2
     - 7dbbc16
     - every check passes. Mutants 29 of 30 and 17 of 20, four survivors, none of which changes an output

Both runs ended ``SIGNOFF PARTIAL bdm3 (not signed off): 5 passed``, with gate-level simulation and every layout
check left out by ``--only``. B2 took 11 min 56 s, of which the mutants took 696 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 696 s
   figures: bench_lane_samples_per_kcycle=1000 bench_rate_switch_cycles=1033 bench_dual_switch_cycles=1026

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - goal
     - B1
     - B2
   * - ``lane_samples_per_kcycle`` (least of three lanes)
     - at least 1000
     - 1000
     - 1000
   * - ``rate_switch_cycles``, longest of the runs
     - at most 1900
     - 1033 (``edr``)
     - 1033 (``edr``)
   * - ``dual_switch_cycles``
     - at most 4037
     - 1026
     - 1026
   * - bench runs together (``rtl_simulation_s``)
     - under 40 s
     - 11.6 s
     - 12.7 s
   * - lines covered
     - at least 90%
     - 99.27%
     - 99.27%
   * - branches covered
     - at least 90%
     - 97.90%
     - 97.90%
   * - mutants, all modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 14 of 20
     - 16 of 20
     - 17 of 20

The ``dual_switch`` run also prints ``rate_switch_cycles 1025`` over its six switches, whose sync windows closed in
the same cycle on all three lanes. Each lane took 10,240 samples in the 10,240 cycles of the workload window.

Survivors of B1 and their tests
-------------------------------

Each survivor was put by hand into a copy of the RTL, in every lane, and run against the twelve runs.

- ``bdm_lane_seq`` line 975 (lane 2), ``want_power`` inverted in the window end of an EDR header. Every run
  passed, with the rate switches of ``edr`` finishing in another order. The mutant ends the window at the next
  32-sample stop instead of the sync window's end, so a context becomes urgent before its window is complete
  and runs ahead of an older one. The bench now holds rate switches of one lane to the order in which their sync
  windows closed. The mutant fails ``edr`` with ``tag 1 switched rate ahead of tag 3, whose sync window closed 5
  cycles earlier``, and B2 catches it in ``edr``.
- ``bdm_lane_ctrl`` line 449 (lane 2), the wait counter's clear condition inverted. The counter is then cleared
  while samples are held, so fewer than 32 samples are never served while another context keeps the lane busy.
  No run had such samples. The ``four_ctx`` run gains a phase in which each lane's last 16 samples of a slow
  LE 2M stream follow a pause beside a long BR stream, and their beats must arrive between 4,096 cycles after
  the first of them and 5,120 cycles after the last. The mutant delivers 24 of 27 beats by the deadline, and B2
  catches it in ``four_ctx``. With ``WAIT_LIMIT`` set to 2,048 the same phase fails on the lower bound (2,202
  cycles).
- ``bdm_lane_ctrl`` line 452 (lane 2), bit 7 of the wait counter's increment inverted. The counter then runs
  0, 129, 2, 131, 4 and so on (the count with bit 7 inverted at every odd count), so it reaches 4,096 at the
  same count as the RTL and holds it. The
  new phase gives the same 4,250 to 4,255 cycles as the RTL, and all runs pass. It changes no output.
- ``bdm_lane_seq`` line 237 (lane 2), ``!z_warm`` stuck at 1 in ``z_first``. The first-read table is written
  with ``in_first && !in_warm``, and ``in_first`` is already low for a warm-up read. The filter latency is below
  16 samples, so the entry that ``z_index`` selects is the one written for the same sample. The term is
  redundant, and all runs pass.
- ``bdm_interp`` line 197 and ``bdm_ctx_mgr`` line 138. These are the two survivors of run F4 of the function
  checks, and that record's reasons hold at three lanes. Both pass all twelve runs here.

Sign-off's proof did not finish for the last four within its time, so they stay survivors in B2 (numbers 104,
99, 14 and 91 of its draw). We did not prove them formally.

Four-state simulator
--------------------

``make bdm3-bench-sim`` ran the twelve runs of the tree of B2 in the four-state simulator: all passed, in 13 s
together, with the same figures as in Verilator.

Not checked
-----------

- Gate-level simulation of the bench on the derivative's netlists was not run here.
- The survivors above are judged by reasoning and hand-made runs, not by a proof.
- The grant order of the context SRAM port between lanes is not visible at the ports.
