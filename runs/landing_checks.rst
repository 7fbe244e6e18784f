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

From run C6, ``make ci`` also judges the function of release 1.1. It first makes the patched copy of ECO 1
(``eco-src``), then runs ``eco-function`` (sign-off's function checks of the copy under its own configuration) as a
fourth stream, and ``eco-slicer-mutants`` (the copy's mutant test of the new saturation, two unit tests at once)
after ``model-check``. The summary then counts 13 checks, and neither check of the copy runs when the copy fails.

Runs
----

Every run started from an empty build folder, on the 15-core, 48 GB machine while a whole sign-off run and
other work went on beside it (load average 9 to 21 in C1 to C4), so every time is longer than on a machine of its
own.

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
   * - C6
     - 203557c
     - as C5, with ``build`` a link to a new folder in ``/var/cache``, under ``/usr/bin/time -v``, and with the load
       average, the memory available, the summed memory and the running threads sampled every 2 s
     - as C2; ``eco-slicer-mutants`` at its own 2 unit tests of 2 threads
   * - C7
     - 203557c
     - as C6
     - as C6, with ``EARLY_JOBS=6``
   * - C8
     - d8a2ff2
     - as C6, without the sampling; the tree adds only the atomic ECO copy and documents to 203557c
     - the defaults of ``.ci/run`` (``TOOL_THREADS=8 JOBS=8 EARLY_JOBS=6 UNIT_JOBS=4 SIM_THREADS=2``)
   * - C9
     - 32d54f5
     - a fresh clone, then ``HOME=<new empty folder> bash .ci/run`` in it; the tree adds the shift-mode hand-off
       change and documents to d8a2ff2
     - as C8
   * - C10
     - a65772e
     - a fresh clone, then ``env -i PATH="$PATH" HOME=<new empty folder> CI=true bash .ci/run`` in it, on an
       otherwise idle machine; the tree adds the 900 MHz grade's stream
     - as C8
   * - C11
     - 9d9d11b
     - as C10; the tree adds release 1.2.1's hand-off view settings and checks, which ``make ci`` does not run
     - as C8
   * - C13
     - eade906
     - as C10; the tree adds the grade's timing ECO, its sign-off configuration, the switching-delay check and
       release 1.2.2's records, none of which ``make ci`` runs
     - as C8
   * - C14
     - 5949879
     - as C10, beside a whole sign-off run of the derivative; the tree adds the derivative's stream
       (``bdm3-design``, ``bdm3-bench``, ``bdm3-flow-ci``, ``bdm3-early``, ``bdm3-equiv``, ``bdm3-floorplan-check``)
     - as C8
   * - C15
     - 3d5a8bd
     - as C10, on an otherwise idle machine; the tree adds the derivative's pin order file and records
     - as C8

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

Release 1.1 checks
------------------

C6 and C7 ran ``.ci/run`` on a fresh clone of 203557c with an empty home folder, each started only while at least
14 GB of memory was available and set to be the first process that the kernel ends on a lack of memory. Both
passed all 13 checks and missed the 20 minutes. ``.ci/run`` took 22 minutes 36 seconds in C6 and 22 minutes
31 seconds in C7, of which ``make ci`` counted 1,349 s in both. A whole sign-off run of the ECO layout, its drop
runs at shifted bumps and DRC draws ran beside them. The load average, which counts the run's own threads too,
was 11.5 and 12.5 when they started, and rose to 29.6 in C6 and 30.7 in C7, with a median of 25 in both.

.. list-table::
   :header-rows: 1
   :widths: 20 8 9 8 8 9 8 8 22

   * - check
     - C6 (s)
     - C6 largest process (MB)
     - C6 load
     - C7 (s)
     - C7 largest process (MB)
     - C7 load
     - C3 (s)
     - note
   * - ``eco-src``
     - 1
     - 13
     - 11.6
     - 1
     - 13
     - 12.5
     -
     - new in C6
   * - ``flow-ci``
     - 239
     - 1,563
     - 18.2
     - 258
     - 1,565
     - 20.2
     - 253
     -
   * - ``early``
     - 1,109
     - 1,442
     - 26.2
     - 1,089
     - 1,441
     - 27.6
     - 782
     - six timing sessions, then two audits
   * - ``equiv``
     - 158
     - 2,883
     - 27.0
     - 198
     - 2,987
     - 28.4
     - 170
     -
   * - ``floorplan-check``
     - 80
     - 440
     - 28.1
     - 109
     - 440
     - 29.0
     - 58
     -
   * - ``scan-sim-placed``
     - 336
     - 1,649
     - 28.6
     - 312
     - 1,625
     - 28.8
     - 150
     -
   * - ``function``
     - 1,113
     - 1,594
     - 26.2
     - 1,230
     - 1,600
     - 26.5
     - 839
     -
   * - ``eco-function``
     - 1,115
     - 1,612
     - 26.2
     - 1,259
     - 1,618
     - 26.1
     -
     - new in C6; mutants take nearly all of it
   * - ``unit``
     - 473
     - 402
     - 24.0
     - 537
     - 403
     - 25.5
     - 450
     -
   * - ``bench-sim``
     - 40
     - 172
     - 26.3
     - 47
     - 155
     - 28.8
     - 25
     -
   * - ``fourstate``
     - 2
     - 102
     - 26.3
     - 2
     - 104
     - 28.4
     - 1
     -
   * - ``model-check``
     - 23
     - 33
     - 27.0
     - 28
     - 33
     - 28.4
     - 17
     -
   * - ``eco-slicer-mutants``
     - 572
     - 291
     - 27.9
     - 652
     - 290
     - 25.8
     -
     - new in C6; 54 mutants and the unmutated slicer

The load column is the median load average over the check's own time. The layout stream is still the longest
path, ``flow-ci`` and then ``early``: 1,348 s in C6 against 1,035 s in C3. The early check's folder shows where the
time went:

- In C6 its six timing sessions ran four and then two at a time (360 s and 313 s), and its two audits took 412 s
  after them.
- With ``EARLY_JOBS=6`` in C7 the six sessions ran together in 431 s, but the audits then ran beside the function
  checks and took 626 s, so ``early`` gained only 20 s.

The other streams slowed as much. The function checks took 1,113 and 1,115 s in C6 and 1,230 and 1,259 s in C7,
against 839 s in C3, and in C7 all four streams ended between 1,234 s and 1,352 s. Moving checks between the
streams cannot bring the run under 20 minutes at this load.

The run is limited by the processor time that it gets. ``.ci/run`` used 8,697 core seconds in C6 and 9,402 in C7,
on average 6.4 and 7.0 cores, while its own running threads had a median of 14 and 15 (90% of the samples at 18
and 19 or fewer). Twenty minutes needs 7.3 to 7.8 cores throughout, which the machine did not give beside the
other work. The summed memory peaked at 12,837 MB 297 s into C6 and at 13,215 MB 369 s into C7, while ``early``,
``equiv``, both function checks and the unit tests ran at once. The memory available to the whole machine fell to
1.2 GB during C6.

C8 ran ``.ci/run`` with its default thread counts on a fresh clone of d8a2ff2, with an empty home folder, while
the last hour of the ECO layout's sign-off run (its DRC and mutants checks) and three DRC draws of four threads
each shared the machine. The load average rose from 13 to 40. It passed all 13 checks in 18 minutes 5 seconds,
of which ``make ci`` counted 1,081 s, and used 8,815 s of user time (8.4 cores on average). The layout stream
ended last: ``flow-ci`` 236 s, then ``early`` 844 s.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - check
     - C8 (s)
     - largest process (MB)
     - stream
   * - ``eco-src``
     - 1
     - 13
     - alone, first
   * - ``flow-ci``
     - 236
     - 1,581
     - layout
   * - ``early``
     - 844
     - 1,442
     - layout, after ``flow-ci``
   * - ``equiv``
     - 181
     - 3,261
     - layout, after ``flow-ci``
   * - ``floorplan-check``
     - 121
     - 440
     - layout, after ``equiv``
   * - ``scan-sim-placed``
     - 284
     - 1,711
     - layout, after ``floorplan-check``
   * - ``function``
     - 791
     - 1,599
     - function
   * - ``eco-function``
     - 819
     - 1,617
     - patched copy
   * - ``unit``
     - 246
     - 403
     - simulation
   * - ``bench-sim``
     - 28
     - 210
     - simulation
   * - ``fourstate``
     - 2
     - 139
     - simulation
   * - ``model-check``
     - 35
     - 33
     - simulation
   * - ``eco-slicer-mutants``
     - 580
     - 291
     - simulation, last

C9 ran on a fresh clone of 32d54f5 with an empty home folder, on a machine with one DRC draw of 3 threads for its
first two minutes and nothing else beside it. It passed all 13 checks in 9 minutes 29 seconds (``make ci`` counted
566 s). The function checks set the time: ``function`` 490 s and ``eco-function`` 496 s, beside ``early`` 450 s
after ``flow-ci`` 115 s.

::

   == landing checks in 566 s
   check                result    seconds largest MB
   eco-src              pass         0.56         13
   flow-ci              pass       115.45       1577
   unit                 pass       131.82        402
   equiv                pass       106.76       3324
   scan-sim-placed      pass       154.30       1647
   function             pass       490.39       1600
   eco-slicer-mutants   pass       333.07        291
   eco-function         pass       496.04       1605
   early                pass       449.89       1442
   13 passed, 0 failed

C8 and C9 are the landing runs of record for release 1.1: the checks that CI runs end within the 20 minutes at the
defaults, in 18 minutes 5 seconds with other work beside them and in 9 minutes 29 seconds without.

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
- Two make calls that each make the ECO's patched copy at once remove and patch it over each other. One such pair
  applied the model patch twice and left a reject file in the copy, and a later ``make eco-src`` did not notice,
  because the copy's stamp sums only the sources and patches. ``scripts/ci.sh`` therefore makes the copy once,
  before the streams start, and calls both checks of the copy with ``-o`` on its ``design.json``.
- With the stand-in for make, failing ``eco-src`` listed ``eco-function`` and ``eco-slicer-mutants`` as not run
  (10 of 13 passed), failing both of them gave 11 of 13, and failing ``flow-ci`` gave 8 of 13.
- ``eco-slicer-mutants`` fails on the release 1.0 slicer. With the model and bench patches alone it ended
  ``SLICER MUTANTS FAIL: the unmutated slicer does not pass its unit test`` and make exited 2.
- The slicer test killed 53 of its 54 mutants in C6 and C7 and proved the upper compare's bit 0 mutant
  equivalent. Before the test proved equivalent mutants (at 120d128), the same target failed with that mutant
  surviving.
- The mutant draw differed again. ``bdm_interp`` line 197 survived in the frozen tree's draw in C6 and in the
  copy's draw in C7, which passed with 29 of 30, and the other two draws gave 30 of 30. The control logic gave 19 of
  20 in all four, the survivor being the reset value of the context-store read stage.
- The clones have no locked files beside them, so sign-off's lock check was not applicable in C6 and C7, as in C5.
  In a checkout with the locked files beside it, the copy's lock check passed.

900 MHz grade's stream (C10)
----------------------------

From a65772e ``make ci`` also lays out the 900 MHz grade to placement from the patched copy (``g900-flow-ci``),
then runs its early sign-off under ``signoff/bdm_900.toml`` (``g900-early``) beside the equivalence proof of its
placed netlist (``g900-equiv``) and its floorplan check (``g900-floorplan-check``), as a fifth stream. The
summary then counts 17 checks. C10 passed all 17 in 6 minutes 54 seconds (``make ci`` counted 412 s) on a fresh
clone with an empty home folder and nothing else running, within the 20 minutes; the function checks and the two
early sign-off runs set the time::

   == landing checks in 412 s
   g900-flow-ci         pass        73.13       1621
   g900-equiv           pass       109.30       3237
   g900-floorplan-check pass        30.68        446
   function             pass       406.29       1599
   g900-early           pass       339.18       1454
   17 passed, 0 failed

C11 passed all 17 in 6 minutes 29 seconds (``make ci`` counted 388 s) on a fresh clone of the release 1.2.1 tree
with an empty home folder and nothing else running::

   == landing checks in 388 s
   function             pass       371.17       1599
   early                pass       318.07       1442
   g900-early           pass       315.29       1454
   17 passed, 0 failed

C13 passed all 17 in 8 minutes 5 seconds (``make ci`` counted 484 s) on a fresh clone of eade906 with an empty
home folder and nothing else running::

   == landing checks in 484 s
   function             pass       457.72       1602
   early                pass       389.88       1442
   g900-early           pass       392.33       1454
   17 passed, 0 failed

C14 ran 23 checks in 11 minutes 42 seconds (``make ci`` counted 701 s) on a fresh clone of 5949879 with an empty
home folder, beside a whole sign-off run of the derivative. 22 passed and ``bdm3-floorplan-check`` failed, because
the derivative's Wi-Fi pin order file was not committed yet::

   == landing checks in 701 s
   bdm3-design          pass        23.98         51
   bdm3-bench           pass        68.86       1459
   bdm3-flow-ci         pass       177.43       2014
   bdm3-equiv           pass       216.30       4476
   bdm3-floorplan-check FAIL        86.59        556
   bdm3-early           pass       498.92       1957
   22 passed, 1 failed

   FAIL  wifi_order_file        flow/bdm3/wifi_pin_order.csv is missing

The file was then generated and committed (3c364ed). In the same clone, brought to e9ad13e, ``make
bdm3-floorplan-check BDM3_HOLD_LAYOUT=1`` with the environment of ``.ci/run`` passed on C14's placed layout. The
whole landing run was not repeated. C14 also took memory that the sign-off run beside it needed: the kernel
stopped that run for lack of memory (``runs/bdm3_layout.rst``, D2), so landing runs and whole sign-off runs are not
started together any more.

C15 passed all 23 in 11 minutes 33 seconds (``make ci`` counted 691 s) on a fresh clone of 3d5a8bd with an empty
home folder and nothing else running::

   == landing checks in 691 s
   bdm3-flow-ci         pass       160.79       2049
   bdm3-equiv           pass       208.73       4521
   bdm3-floorplan-check pass        81.79        556
   function             pass       541.93       1600
   bdm3-early           pass       505.61       1957
   23 passed, 0 failed

C16 passed all 32 in 25 minutes 30 seconds (``make ci`` counted 1,527 s) on a fresh clone of 56100c1 with an empty
home folder, beside the last hour of release 1.3's whole sign-off run, so that both shared the cores and the
memory (at least 2.3 GB stayed free). The nine new checks are the lane repair's copy and its 850 MHz layout::

   == landing checks in 1527 s
   eco2-design          pass        49.04         61
   eco2-bench           pass       196.14       2151
   e2-flow-ci           pass       243.90       1595
   e2-equiv             pass       301.43       3350
   e2-floorplan-check   pass       146.14        441
   eco2-unit            pass       927.96        403
   eco2-model-check     pass        94.64         50
   eco2-fourstate       pass         0.87        137
   e2-early             pass      1005.89       1460
   32 passed, 0 failed

The unit tests of the copy run one after the other and take the longest of the new checks. The time of C16 is not
that of an idle machine.

C17 passed all 32 in 25 minutes 11 seconds (``make ci`` counted 1,508 s) on a fresh clone of 699e892 with an empty
home folder, with nothing else running but the end of a sign-off run's own checks. The lane repair's stream now
lays out the release layout's settings (``e2g-``) in place of the 850 MHz trial's, and the copy's bench holds the
eop run's phase 8::

   == landing checks in 1508 s
   eco2-design          pass        43.37         61
   eco2-bench           pass       195.79       2194
   e2g-flow-ci          pass       243.07       1595
   e2g-equiv            pass       280.63       3220
   e2g-floorplan-check  pass       143.31        445
   eco2-unit            pass       908.35        402
   eco2-model-check     pass        92.71         50
   eco2-fourstate       pass         0.83        126
   e2g-early            pass       957.75       1457
   32 passed, 0 failed

C18, on a fresh clone of 644ca4c with an empty home folder and nothing else running, passed 31 of 32 in 13 minutes
18 seconds (``make ci`` counted 797 s). Release 1.4's stream replaces release 1.3's (``eco3-`` and ``e3g-``), and
its model check runs the timing sweep. ``bdm3-floorplan-check`` failed::

   FAIL  wifi_order_file        bit 0: file wifi_in_data[0] wifi_out_data[0] at 131.340 M5, layout ... at 133.068 M5

The derivative's flow derived its outline from its own synthesis, and release 1.4's function rounded to one more
block of rows (293.760 x 183.600 um against D3's 290.304 x 181.440 um), so every pin moved off the committed Wi-Fi
pin order. The outline is fixed at the derivative's first synthesis, so its flow now takes D3's die and core as
given (``flow/bdm3/outline.mk``). On that outline the placed layout fills 61.9% and every floorplan item passes.

C19 passed all 32 in 13 minutes 17 seconds (``make ci`` counted 795 s) on a fresh clone of 4a9c19e with an empty home
folder and nothing else running. The checks of release 1.4's stream and of the derivative::

   == landing checks in 795 s
   eco3-design          pass        23.59         62
   bdm3-design          pass        35.18         71
   eco3-bench           pass        89.99       2385
   e3g-flow-ci          pass       105.13       1621
   bdm3-bench           pass       145.91       2708
   bdm3-flow-ci         pass       185.46       2120
   e3g-equiv            pass       182.12       3320
   e3g-floorplan-check  pass        66.32        457
   bdm3-equiv           pass       240.73       4761
   bdm3-floorplan-check pass       102.11        580
   eco3-unit            pass       525.60        403
   e3g-early            pass       529.51       1467
   eco3-model-check     pass       142.52         49
   eco3-fourstate       pass         0.47        126
   bdm3-early           pass       550.62       2018
   32 passed, 0 failed

C20 passed all 32 in 18 minutes 10 seconds (``make ci`` counted 1,089 s) on a fresh clone of 9a9dd93 with an empty
home folder, while trial layouts of the clock tree ran beside it. Release 1.5's stream replaces release 1.4's, and
the derivative now builds on release 1.5. Those checks::

   == landing checks in 1089 s
   eco4-design          pass        25.85         63
   bdm3-design          pass        44.23         72
   eco4-bench           pass       126.03       2385
   e4g-flow-ci          pass       169.92       1625
   bdm3-bench           pass       174.92       2708
   bdm3-flow-ci         pass       206.37       2143
   e4g-equiv            pass       228.05       3269
   e4g-floorplan-check  pass        67.73        454
   bdm3-equiv           pass       321.08       4562
   bdm3-floorplan-check pass       143.14        588
   eco4-unit            pass       694.75        403
   e4g-early            pass       661.23       1471
   bdm3-early           pass       729.01       2027
   eco4-model-check     pass       240.37         50
   eco4-fourstate       pass         0.69        126
   32 passed, 0 failed

C21 passed all 32 in 16 minutes 19 seconds (``make ci`` counted 977 s) on a fresh clone of ec5734d with an empty
home folder, while the 900 MHz hand-off set of release 1.5 was written beside it.

C22 passed all 32 in 21 minutes 8 seconds (``make ci`` counted 1,266 s) on a fresh clone of 5f0027b with an empty
home folder, beside the own checks of release 1.6's 850 MHz sign-off run. Release 1.6's stream replaces release
1.5's, and the derivative now builds on release 1.6. Those checks::

   eco5-design          pass        24.58         64
   bdm3-design          pass        46.77         72
   eco5-bench           pass       140.93       2385
   e5g-flow-ci          pass       177.76       1624
   bdm3-bench           pass       205.64       2706
   bdm3-flow-ci         pass       247.70       2139
   e5g-equiv            pass       260.44       3355
   e5g-floorplan-check  pass        78.01        452
   bdm3-equiv           pass       326.07       4800
   bdm3-floorplan-check pass       128.37        588
   eco5-unit            pass       703.11        402
   e5g-early            pass       688.10       1477
   bdm3-early           pass       722.26       2036
   eco5-model-check     pass       395.69         53
   eco5-fourstate       pass         0.82        143
   32 passed, 0 failed

Installation
------------

``.ci/run`` sets ``FLOW_HOME`` and ``PDK_ROOT`` where the environment lacks them, installs ``make`` and ``time``
from Debian when either is missing, and installs numpy 2.4.6 with pip for the ``python3`` on ``PATH``. The model,
the unit test generators and the model check import numpy and otherwise only the standard library. The machine's
image ships both Debian packages, so C2 to C4, C6 and C7 installed nothing from Debian, and pip found numpy 2.4.6 already
installed. The runs started with an empty home folder, in which only Yosys's command history and a rustup
setting file (from pip's query of the Rust compiler's version) appeared.

Not checked
-----------

- ``.ci/run`` on a new machine, where pip and apt would have to fetch their packages.
- The landing checks on a new machine of this kind with nothing cached. C9 and C10 ran at the defaults on a machine
  of their own, but with the tools' and the kit's files already read once.
