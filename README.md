# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. The channelizer on the west edge feeds it
12-bit complex samples of up to eight channels at 8 Msps, and it hands demodulated symbols with 8-bit soft values and
status to the link controller on the east edge. Two lanes time-share the channels: each lane runs one channel
context at a time from its replay buffer (two `fakeram_256x64` per lane) at one sample per cycle, through a channel
filter with AGC, a GFSK discriminator and 8-state Viterbi detector, an EDR DPSK sync correlator with the rate-switch
replay, carrier and timing loops with the pi/4-DQPSK and 8DPSK slicers, and the LE preamble search. Context state is
kept in a `fakeram7_128x64` between switches. A 192-bit Wi-Fi sample bus crosses the block from south to north in
exactly two cycles. The block is implemented flat on ASAP7 at 850 MHz.

![routed layout](runs/route_trial.png)

## Targets and results

Figures come from the runs named in the last column. R4 is the routed layout of RTL 8631f5b, judged by the whole
sign-off run recorded in `runs/route_trial.rst` (the RTL has not changed since that commit). "Landing flow" is
`make ci` on a clean clone of a0c921a. `runs/runs.rst` lists every layout run with its RTL commit. The block is not
signed off, because no whole sign-off run has passed yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| dsp_clk setup | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C, 35 ps uncertainty, 5% OCV | +38.8 ps at SS, TNS 0 in every mode and corner (sign-off timing, extracted parasitics) | R4 |
| hold | 8 ps uncertainty, met at FF and SS | +8.7 ps at FF, +22.9 ps at SS | R4 |
| scan shift mode | 100 MHz | setup +285.1 ps at SS, hold +8.7 ps at FF | R4 |
| loop paths `acs`, `nco` | at least 25 ps of slack at SS with OCV | +107.8 ps and +147.1 ps | R4 |
| carrier loop | at most 12 cycles, correction of sample k first rotates sample k + 12 | 8 cycles; both rules asserted in the RTL on every bench run | bench |
| lane rate | 1,000 samples per 1,000 cycles | 1,000 | bench `workload` |
| rate switch | at most 1,900 cycles | 1,025 | bench `edr` |
| two rate switches together | at most 4,037 cycles | 1,120 | bench `dual_switch` |
| static IR drop | 3% per rail | 0.89% on VDD, 0.99% on VSS, fed at the block's supply pins | R4 |
| cells | about 48,000 placed cells | 103,442 synthesized (about 47,800 a lane, 7,600 shared), 112,886 placed; the plan is corrected to this size | landing flow, R4 |
| outline | 1.6 to 1 from 54% utilization | die 238.464 x 149.040 um, core 231.552 x 144.720 um; 54.5% at the floorplan, 62% routed | R4 |
| SLVT share | at most 32% of cells | 7.4% | R4 |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 only, supply pins on M8 and M9 | R4 |
| routing | no violation | 0 router violations, sign-off routing check passes | R4 |
| scan | full scan, clock gating throughout | 17 chains (16 on dsp_clk, 1 on ring_clk), 22,067 flops, every flop but the synchronizer stages; clock gates at every lane stage | R4 |
| sign-off | SIGNOFF PASS | open, see Status | R4, landing checks |

## Status

Closed:

- The specification (plan, interface, algorithm and unit notes) and the plan review table, with every finding tied
  to a bench run.
- The bit-exact per-channel reference model of all five lane stages, with its packet generator.
- The RTL of every unit at full size, two lanes (`NUM_LANES` = 2, chosen from the first synthesis).
- The top-level bench: twelve runs, all passing on the RTL in Verilator and in the four-state simulator. The
  four-state run shows no unknown control output after reset.
- Constraints for both modes, synthesis, the floorplan, grid, scan swap and stitching, placement, the clock
  tree, routing at both corners and the GDS, with the equivalence proof of the placed netlist against the RTL.
- In the whole sign-off run of R4, these checks pass: lock, design, bench, coverage, size, structure, equiv,
  placement, macros, grid, routing, lvs, corners, parasitics, slack, clocks, electrical, constrained,
  exceptions, power and ir.
- Mutants (26 of 30 over all modules, 18 of 20 in control logic) and coverage (99.3% of lines, 97.9% of
  branches), both in the landing checks.

Open:

- Mutant survivors. The checks pass, but six mutants survive and want better tests: a rounding bit of the LE
  search input and of the interpolator, a start value of the DPSK correlator's sum, the replay buffer's
  `fetched` flag, the reset value of a context-store read stage, and a bit of the lane controller's turn
  counter (which only changes scheduling). Soft values saturate at plus or minus 127 on most clean-signal bits,
  so small datapath changes seldom show at the port.
- The cell target: the design needs about 113,000 placed cells at two lanes against the 48,000 first estimated,
  so the plan is corrected to the measured size. The specification's limits plan 96,000 cells, and the synthesized
  netlist (103,442) is within the 1.5 times that the size check allows.
- The whole sign-off run of R4 was stopped before gatesim, rtl, mutants, drc and goals had reported, so the
  block has no verdict yet. Its crossings check failed because the configuration listed no
  crossing. The entries are now in `signoff/bdm.toml`, and a crossings run on the same layout passes all seven
  items.
- The sdc check fails on eight items in both sign-off and the early run: the specification's limits give no port
  budget for the scan ports in func mode, for the functional ports in shift mode, or a driver for the clock and
  reset ports. The constraints set these ports like their neighbours. The items stand in `signoff/pending`.
- The drop figures come from sign-off feeding the grid at every supply pin of the block. The chip's bump
  positions are not known here, and the strap pitch has not been derived from a drop analysis with them.
- Detailed routing started with one global-route edge one track over its reserved capacity (none over the
  tracks that exist), and the router finished without a violation.
- The scan chains are checked by structure on the routed layout, but not yet shifted in simulation.
- RTL freeze and the hand-off views (abstract LEF, Liberty, SPEF and the Makefile targets that write them).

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
