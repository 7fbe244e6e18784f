Landing checks
==============

``make ci`` ran its ten checks one after another, which took 37 minutes in run C1 against an aim of 20. Most of
the checks need only the sources. Only the early sign-off, the equivalence proof, the floorplan check and
the scan shift simulation wait for the placed layout, so ``scripts/ci.sh`` now runs three streams side by side:

- ``flow-ci``, then ``early`` beside ``equiv``, ``floorplan-check`` and ``scan-sim-placed`` in turn
- ``function`` (sign-off's lock, design, bench, coverage and mutants)
- ``unit`` (ten builds, ``UNIT_JOBS`` at once), then ``bench-sim``, ``fourstate`` and ``model-check``

Every check writes its own log to ``build/ci`` and prints it whole when it ends, followed by a summary of all ten.
``make ci`` fails when any check fails, and a check whose layout was not made counts as failed.

Runs
----

All four runs started from an empty build folder, on the 15-core, 48 GB machine while a whole sign-off run and
other work went on beside them (load average 9 to 21), so every time is longer than on a machine of its own.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - run
     - commit
     - command
     - settings
   * - C1
     - 798aec7
     - each target of the old ``make ci`` alone, in its order, under ``/usr/bin/time -v``
     - the defaults then: ``JOBS=8``, ``TOOL_THREADS=8``, simulator threads not set, early sign-off cores not set
   * - C2
     - 7fa2e5a
     - a clone of the branch into a new folder, then ``env -i PATH="$PATH" HOME=$(mktemp -d) CI=true ...
       bash .ci/run`` in the clone
     - ``TOOL_THREADS=4 JOBS=4 EARLY_JOBS=4 UNIT_JOBS=2 SIM_THREADS=1``, at most 12 threads set at once
   * - C3
     - 420969a
     - as C2, with the summed memory and the running threads of the whole run sampled every 2 s
     - as C2
   * - C4
     - 85f7b16
     - as C3
     - as C2

C2, C3 and C4 passed all ten checks, in 19 minutes 43 seconds, 17 minutes 19 seconds and 19 minutes 14 seconds
(``.ci/run`` as a whole), with a load average between 9 and 21 from the other work. C1 took 37 minutes 4 seconds
in all.

C5 repeated C2's command on a fresh clone of 2eec53a, the tree with the hand-off and drop-analysis changes, with no
copy of the locked files beside it (sign-off's lock check is then not applicable). It passed all ten checks in
18 minutes 34 seconds, beside a whole sign-off run and two DRC draws (load average 18 to 30).

.. list-table::
   :header-rows: 1
   :widths: 22 13 15 13 15 22

   * - check
     - C1 (s)
     - C1 peak (MB)
     - C3 (s)
     - C3 largest process (MB)
     - note
   * - ``flow-ci``
     - 186
     - 1,584
     - 253
     - 1,563
     - 4 threads in C3
   * - ``early``
     - 566
     - 7,387
     - 782
     - 1,442
     - six timing sessions of one core each, then two audits
   * - ``equiv``
     - 102
     - 3,565
     - 170
     - 2,991
     -
   * - ``floorplan-check``
     - 55
     - 435
     - 58
     - 440
     -
   * - ``scan-sim-placed``
     - 169
     - 1,906
     - 150
     - 1,666
     -
   * - ``function``
     - 562
     - 3,614
     - 839
     - 1,601
     - mutants take nearly all of it
   * - ``unit``
     - 534
     - 528
     - 450
     - 402
     - builds, each about 12 to 90 s
   * - ``bench-sim``
     - 34
     - 405
     - 25
     - 161
     - 20 s at 2 threads, 36 s unset
   * - ``fourstate``
     - 2
     - 96
     - 1
     - 92
     -
   * - ``model-check``
     - 15
     - 104
     - 17
     - 33
     -

C1's peak is the largest sum over the check's processes, sampled every 2 s. C3's column is the largest single
process, which the summary of ``make ci`` prints for every check. The summed memory of C3 peaked at 9,760 MB, 386 s
into the run, while ``early`` and ``equiv`` ran beside ``function`` and the unit tests (C4: 9,521 MB). The
running threads had a median of 7 in both runs and were 11 or fewer in 90% of the samples. 17 of 503 samples in
C3 and 21 of 556 in C4 showed more than 12, up to 18 and 26, each in a single sample.

The longest path is ``flow-ci`` followed by ``early``: 1,035 s of C3's 1,035 s. On a machine of its own at the
default settings, that path took 186 s and 566 s in C1, so we expect ``make ci`` to take about 13 minutes there,
with ``function`` (562 s in C1) ending before it. This was not measured.

Findings
--------

- At 4 threads, synthesis and the flow to placement gave the same netlist, placed DEF and placed netlist, byte for
  byte, as at 8 threads (the flow's report: wns -34.3 ps, tns -258.7 ps at SS in both).
- Separate make calls that run at once must not judge the flow's stages again, since each would rewrite the same
  stamp file. The checks of the placed layout are called with ``-o`` on the placed database, so they read the
  layout that ``flow-ci`` made.
- The lane and sequencer unit tests wrote into their build folder before making it, which only worked because
  another bench of the folder ran first. They now make it themselves.
- With a stand-in for make that fails the checks it is told to, ``scripts/ci.sh`` exited 1 and listed them as
  failed. When the stand-in failed ``flow-ci``, the four checks of the placed layout were listed as not run, and
  five of ten failed.
- The simulator took all cores when no thread count was given. At 2 threads the bench runs took 20 s against 36 s.
- The mutant draw is not the same in every run of the same tree. C2 and C3 drew ``bdm_interp`` line 197 (bit 1 of
  ``x_q`` stuck at 1) where C1 and C4 drew line 213 (``x_live`` inverted). Line 197 survives as in run F3, so the
  mutants check passed with 29 of 30 over all modules in C2 and C3 and 30 of 30 in C1 and C4, and with 19 of 20 in
  control logic in all four. The bar is 85%. C2 to C4 ran in the same folder with the same settings, and we did not
  find the cause.

Installation
------------

``.ci/run`` sets ``FLOW_HOME`` and ``PDK_ROOT`` where the environment lacks them, installs ``make`` and ``time``
from Debian when either is missing, and installs numpy 2.4.6 with pip for the ``python3`` on ``PATH``. The model,
the unit test generators and the model check import numpy and otherwise only the standard library. The machine's
image ships both Debian packages, so C2 to C4 installed nothing from Debian, and pip found numpy 2.4.6 already
installed. The runs started with an empty home folder, in which only Yosys's command history and a rustup
setting file (from pip's query of the Rust compiler's version) appeared.

Not checked
-----------

- ``make ci`` at its default settings (``JOBS=8``, ``EARLY_JOBS=6``, ``UNIT_JOBS=4``, ``SIM_THREADS=2``,
  ``TOOL_THREADS=8``) on a machine of its own.
- ``.ci/run`` on a new machine, where pip and apt would have to fetch their packages.
