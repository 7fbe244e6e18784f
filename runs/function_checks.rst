Function checks
===============

These runs of the sign-off function group decided changes to the RTL and the bench. Each ran on the committed
tree named in its row, with the twelve bench runs of the design file.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - run
     - tree
     - result
   * - F1
     - bc3ac1f
     - lock, design and bench pass. Mutants stop before the draw: the bench fails on the RTL as the mutant
       tool reads it (1,472 beat errors in ``workload``).
   * - F2
     - bb7a48a
     - mutants 80% over all modules (24 of 30), 90% in control logic (18 of 20)
   * - F3
     - a0c921a
     - mutants 86.7% (26 of 30) and 90% (18 of 20), coverage 99.3% of lines and 97.9% of branches; both pass
   * - F4
     - fea4dba
     - bench 12 of 12 runs pass, mutants 96.7% (29 of 30) and 95% (19 of 20), coverage 99.27% of lines and
       97.90% of branches

F1. The mutant check stopped with::

   error run: with no mutant on, run test=workload of bdm_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: 1472 errors, after: [3523] ERROR tag 1 beat 0: got bits 001 count 1 soft 00007f ...

The ring node wrote a sync-word byte with a variable base (``sync_word[8*offset +: 8]``). The netlist that the
reader writes expresses it as a part select from a negative offset, which Verilator evaluates as zero past byte
0, so every sync word kept only its first byte and the sync correlator never matched. The byte and coefficient
writes now use constant slices in a loop, and reads that could pass the end of a vector in the context store,
the lane controller and the DPSK correlator now use constant indexes. All twelve runs then passed on the reader's
netlist, and the synthesis tool's lint reports no index warning at two, three or four lanes.

F2. Six mutants survived over all modules. Two of them pointed at weak bench checks:

- ``bdm_sync_word``, decision bit 51 stuck at 1: no channel required an exact sync-word match, so one wrong
  bit was always tolerated.
- ``bdm_out_arb``, the round-robin compare stuck at 1: nothing checked the order of grants between lanes.

The bench now has two BR channels on lane 1 whose sync words are each other's complement and must match in all
64 bits, and it holds the output port to round-robin order for twelve beats after the long stall of the
``backpressure`` run, when both lanes hold queued beats. With the arbiter mutant put in by hand, the
``backpressure`` run fails with ``lane 1 granted twice in a row while both lanes held beats``.

F3. The survivors that remain want better tests:

- ``bdm_le_search`` line 113, a rounding input bit of the Q product stuck at 0
- ``bdm_interp`` line 197, a rounding input bit stuck at 1
- ``bdm_dpsk_sync`` line 186, a bit of the correlation sum's start value inverted
- ``bdm_replay_buf`` line 246, ``fetched`` stuck at 1
- ``bdm_ctx_mgr`` line 138, the reset value of ``read_2`` inverted (control draw)
- ``bdm_lane_ctrl`` line 303, bit 5 of ``run_count`` stuck at 1 (control draw); this changes only when a
  context gives way, which by design never changes a channel's beats

Most of the datapath survivors change a low-order bit that moves no decision. Clean-signal soft values sit at
plus or minus 127, so such changes seldom show at the port. Runs at lower signal-to-noise ratio would make the
soft values informative.

F4. Each survivor of F3 was first put into a copy of the RTL by hand, in its own lane, and run against the
twelve bench runs, which all passed. Four of them change what the ports show, and each now has a test:

- ``bdm_le_search`` line 113 (lane 1). Clearing bit 6 of H's Q part lowers the filter input by 2 in about
  half the samples, which moves the preamble power by about one percent. That decides a detection only on
  the threshold. The ``le`` run gains two phases of LE 1M and 2M packets, each sent twice at amplitudes a hair
  apart, with the largest search power just below and just above the threshold. The generator finds the
  edge by bisecting the amplitude within AGC gain code 0 against the model's search power. The mutant
  finds a packet that the model misses (``extra beat 0 of tag 5``).
- ``bdm_dpsk_sync`` line 186 (lane 0). The start value 2 adds to the I sum of every hypothesis with a
  positive timing offset, which moves the angle of the peak only when the peak lies there and the sums are
  small. The ``edr`` run gains a phase of weak EDR 2M and 3M packets (5 LSB, AGC gain code 7) at +60 and
  -60 kHz with the longest guard time, 5.25 us, so that the sync sequence lands one to three samples late.
  They end at MAXLEN, because the packet-end level cannot follow a signal this weak, and DPSK_THR is 16.
  The changed frequency estimate shows in the DPSK soft values (``tag 3 beat 60: got ... soft 007780,
  expected ... soft 007680``).
- ``bdm_replay_buf`` line 246 (lane 0). With ``fetched`` stuck at 1, a lane that stops reading before the
  odd sample of a pair and restarts in that sample's own slot takes it without a new fetch, from an SRAM
  output that a write has since changed. The ``backpressure`` run gains two phases, one lane each, of three
  EDR 2M packets at two samples every three cycles into a port that is ready in 8% of cycles, so reading
  stops and restarts at the port's pace while samples keep arriving. Two such stale reads in the lane 0
  phase change 21 beats.
- ``bdm_lane_ctrl`` line 303 (lane 1). Every cycle of a run without a take sets bit 5 of ``run_count``, so a run
  that starts with a wait for its read slot ends after 224 regular samples. The ``four_ctx`` run gains a phase
  with a BR context at one sample per cycle beside a slow BR context at one sample every five cycles on each lane.
  The busy context never runs dry and the slow one always waits, so by the switching policy the busy one leaves
  after 256 regular samples (one or two more are read after the decision). The bench now counts the beats of such
  a context between two beats of other tags on its lane and requires 32 or 33 of them, and at least four such
  runs. The mutant gives 28 (``tag 3 ran for 28 beats between other tags on lane 1, expected 32 or 33``).

The two others change no output, and remain as survivors because the sign-off proof does not finish within
its time:

- ``bdm_interp`` line 197, bit 1 of ``x_q`` stuck at 1 in ``x_q + 8``. Only bits 12 to 4 of the sum are used
  (``x_narrow_q`` is the sum shifted right by 4). Bits 0 to 2 of the constant are zero, so bit 1 of ``x_q``
  produces no carry and reaches only bit 1 of the sum, which the shift drops.
- ``bdm_ctx_mgr`` line 138, reset value of ``read_2`` inverted. During reset ``rec_rvalid`` is held low by
  its own reset, so the change shows only as one ``rec_rvalid`` pulse to lane ``lane_2`` in the second cycle
  after the reset ends, with stale ``rec_rdata``. Every lane controller leaves the same reset in S_IDLE, with
  the lane's write and read indices cleared, so it cannot pick a context before the fourth edge. The pulse only
  advances ``load_returned``, which the pick sets back to zero, and loads record word 0 with stale data.
  Every unit loads ``state_in`` only on ``state_load``, which follows a switch whose ten reads have all
  returned, so word 0 is rewritten before any use.

Both were run in their hand-made copies against the new bench as well, and all twelve runs passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F3 (a0c921a)
     - F4 (fea4dba)
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%)
   * - mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - coverage, lines and branches
     - 99.3%, 97.9%
     - 99.27%, 97.90%
   * - bench figures
     - not recorded
     - 1000, 1025, 1120

The bench figures are ``lane_samples_per_kcycle``, ``rate_switch_cycles`` and ``dual_switch_cycles``. The new
phases come after the phases that measure them, so they cannot move them. F4 was made with ``signoff run
signoff/bdm.toml --only bench,coverage,mutants -j 4``, and ``make bench-sim`` passes all twelve runs in the
four-state simulator. Run one at a time on one thread, the twelve runs took 11.1 s together against 9.3 s
before: ``edr`` 0.4 s (0.1 s), ``four_ctx`` 1.3 s (0.8 s), ``backpressure`` 0.6 s (0.3 s), ``le`` 1.4 s (1.5 s),
and ``mixing`` is still the longest at 3 to 4 s.

Two of the kills rest on few events, which the committed stimulus fixes. The DPSK mutant changes two soft
values of one lane 0 packet in ``edr``, and the ``fetched`` mutant meets two stale reads in ``backpressure``.
With the DPSK change made in a copy of the model, all four lane 1 packets of the new ``edr`` phase differ too,
so the same mutant in lane 1 would be caught with more margin.
