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
