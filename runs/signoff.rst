Whole sign-off runs
===================

Run R6 is the routed layout of the frozen RTL (8631f5b) with the planned clock tree (see the clock tree trial).
It was judged by a whole sign-off run in both modes, at SS, TT and FF with extracted parasitics, with the power
workload from the bench's sustained run and the SRAM powers of the limits (``signoff run signoff/bdm.toml -j 4``,
4,595 s on 4 jobs, at most about 24 GB). The lines of the report are in ``signoff_excerpt.txt``.

The run passed 27 checks. The sdc check stands open on its eight listed items, and the record check failed because
``runs/signoff.csv`` did not exist yet, so the verdict was SIGNOFF FAIL.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - output setup (ps)
     - worst setup path
   * - func, SS
     - +71.2
     - +25.9
     - +339.8
     - ``u_lane_seq.centre[1]`` to ``u_lane_seq.f_new[11]`` (lane 0)
   * - func, TT
     - +216.4
     - +16.2
     - +426.9
     - ``wifi_in_valid`` to ``u_wifi_pipe.stage1_data[63]``
   * - func, FF
     - +289.6
     - +6.4
     - +474.3
     - ``wifi_in_valid`` to ``u_wifi_pipe.stage1_data[63]``
   * - shift, SS
     - +312.8
     - +25.9
     - +5,646.7
     - a context field register of the ring to ``u_replay_buf.match_sum[13]``
   * - shift, FF
     - +759.0
     - +6.4
     - +5,816.3
     - as at SS

The worst hold path at FF in both modes runs from the context manager's write data register into the context SRAM
(``access_wdata[43]`` to ``wd_in[43]``), which the SRAM's typical-only view makes an estimate. The flow repaired
hold with 6 ps to spare, and sign-off reads 6.4 ps.

Other figures of the run: 112,470 placed cells, 62.4% utilization, 646,659 um of signal wire on M2 to M7, 0 router
violations, 34.3 mW at TT (24.0 internal, 4.6 switching, 0.8 leakage and 17.0 in the SRAM figures, which include
the 4.9 mW of the limits), a static drop of 0.88% on VDD and 0.90% on VSS fed along every M9 strap, clock skew
20.4 ps, port-register skew 5.5 ps at most against a bound of 58.8 ps, coverage 99.3% of lines and 97.9% of
branches, 26 of 30 mutants killed (18 of 20 in control logic), and the three bench figures at 1,000, 1,025 and
1,120.

Drop at bumps
-------------

The same layout was judged by sign-off's drop check alone, fed at the assumed bump array of the plan
(``signoff run ... --only ir`` with the ``[power]`` sources that now stand in ``signoff/bdm.toml``): 1.58% on VDD
(11.1 mV) and 2.79% on VSS (19.5 mV), against 3%. From this run on, sign-off judges the drop at those bumps.

What it left out
----------------

- DRC ran the deck on 72 of the die's 360 windows. 38,618 markers fall in 15 rules that stock blocks break too,
  and are not judged.
- The rtl check compares the netlist with the RTL with ``scan_en`` at 0. 1,172 of its 66,971 compare points rest
  on 20,000 random cycles, not on a proof.
- Crossings were searched in func mode only. Their Gray coding, pulse widths and data stability are left to the
  bench.
- Timing paths through the SRAMs and the drop are estimates, because the SRAMs have typical-only views and no
  characterized power.
- The power workload runs without cell delays, so glitch power is left out.
