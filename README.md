# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. The channelizer on the west edge feeds it
12-bit complex samples of up to eight channels at 8 Msps, and it hands demodulated symbols with 8-bit soft values and
status to the link controller on the east edge. Two lanes time-share the channels: each lane runs one channel
context at a time from its replay buffer (two `fakeram_256x64` per lane) at one sample per cycle, through a channel
filter with AGC, a GFSK discriminator and 8-state Viterbi detector, an EDR DPSK sync correlator with the rate-switch
replay, carrier and timing loops with the pi/4-DQPSK and 8DPSK slicers, and the LE preamble search. Context state is
kept in a `fakeram7_128x64` between switches. A 192-bit Wi-Fi sample bus crosses the block from south to north in
exactly two cycles. The block is implemented flat on ASAP7 at 850 MHz.

![placed layout](runs/place_trial.png)

## Targets and results

Figures come from the runs named in the last column. "Landing flow at a0c921a" is `make ci` on a clean clone of that
commit, and `runs/runs.rst` lists the other runs with their RTL commits. The block is not signed off, because no whole
sign-off run has passed yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| dsp_clk at SS, 0.63 V, 100 C | 850 MHz (1,176 ps), 35 ps setup uncertainty, 5% OCV | -34.3 ps worst, -262.3 ps total at detailed placement with ideal clocks (within 3% of the period); +13.5 ps, TNS 0 after the clock tree and global route | landing flow at a0c921a; P5 (3b48405) |
| hold | 8 ps uncertainty, met at FF and SS | +8.0 ps at FF after global route | P5 |
| loop paths `acs`, `nco` | at least 25 ps of slack at SS with OCV | +163.5 ps and +116.5 ps at placement; +36.4 ps and +51.9 ps after global route | landing flow at a0c921a; P5 |
| carrier loop | at most 12 cycles, correction of sample k first rotates sample k + 12 | 8 cycles; both rules asserted in the RTL on every bench run | bench, every run |
| lane rate | 1,000 samples per 1,000 cycles | 1,000 | bench `workload` |
| rate switch | at most 1,900 cycles | 1,025 | bench `edr` |
| two rate switches together | at most 4,037 cycles | 1,120 | bench `dual_switch` |
| cells | about 48,000 placed cells | 103,442 synthesized (about 47,800 a lane and 7,600 shared), 109,210 placed; the plan is corrected to this size | landing flow at a0c921a |
| outline | 1.6 to 1 from 54% utilization | die 238.464 x 149.040 um, core 231.552 x 144.720 um, 54.5% at the floorplan and 61.0% placed | landing flow at a0c921a |
| SLVT share | at most 32% of cells | 3.4% of placed cells | landing flow at a0c921a |
| layers | signals on M1 to M7, M8 and M9 for power | signals M2 to M7, supply pins on M8 and M9 (floorplan check) | landing flow at a0c921a |
| scan | full scan, clock gating throughout | 17 chains (16 on dsp_clk, 1 on ring_clk), 22,067 flops, every flop but the synchronizer stages; clock gates at every lane stage | landing flow at a0c921a |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass (26 of 30 over all modules, 18 of 20 in control logic); the whole run is open | landing checks, see Status |

## Status

Closed:

- The specification (plan, interface, algorithm and unit notes) and the plan review table, with every finding tied
  to a bench run.
- The bit-exact per-channel reference model of all five lane stages, with its packet generator.
- The RTL of every unit at full size, two lanes (`NUM_LANES` = 2, chosen from the first synthesis).
- The top-level bench: twelve runs, all passing on the RTL in Verilator and in the four-state simulator. The
  four-state run shows no unknown control output after reset.
- Constraints for both modes, synthesis, the floorplan, grid, scan swap and stitching, placement, clock tree and
  global routing at both corners; the equivalence proof of the placed netlist against the RTL.
- Mutants (26 of 30 over all modules, 18 of 20 in control logic) and coverage (99.3% of lines, 97.9% of
  branches), both in the landing checks.

Open:

- Mutant survivors. The checks pass, but six mutants survive and want better tests: a rounding bit of the LE
  search input and of the interpolator, a start value of the DPSK correlator's sum, the replay buffer's
  `fetched` flag, the reset value of a context-store read stage, and a bit of the lane controller's turn
  counter (which only changes scheduling). Soft values saturate at plus or minus 127 on most clean-signal bits,
  so small datapath changes seldom show at the port.
- The early sign-off's sdc check cannot judge the scan ports in func mode, the functional ports in shift mode,
  or the clock and reset drivers, because the specification's limits have no port entry for them; those items
  stand in `signoff/pending`.
- The cell target: the design needs about 110,000 placed cells at two lanes against the 48,000 first estimated;
  the plan is corrected to the measured size.
- Detailed routing, the GDS, the whole sign-off run (timing with extracted parasitics, DRC, LVS, power and IR
  drop), RTL freeze and the hand-off views.

Sign-off is the installed `signoff` command, configured in `signoff/bdm.toml`; open items are listed in
`signoff/pending`. The tools behind each flow step are described in `tools/README.rst`. The figures above come
from the runs named in the table, and this page describes the tree at the commit that holds it.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks (this is the test command that CI runs) |
| `make unit` | unit tests of every RTL unit against the reference model |
| `make model-check` | the reference model on generated packets of every mode |
| `make function` | sign-off's lock, design and bench checks |
| `make synth`, `make place` | synthesis and the layout flow to detailed placement |
| `make floorplan-check`, `make early` | the floorplan and scan check, and sign-off's early check of the placed layout |

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator and Python 3.11. `build/`
holds every result and is never committed.

## Documents

- `doc/plan.rst`: the plan, with lane count, sizes, clocking and floorplan
- `doc/interface.rst`: ports, beats, the configuration ring, registers and resets
- `doc/algorithms.rst`, `doc/front_end.rst`, `doc/back_end.rst`, `doc/sequencer.rst`, `doc/lane.rst`,
  `doc/shared_units.rst`: the units and the reference model
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: the plan review findings and the runs that cover them
- `runs/`: the run table and records
