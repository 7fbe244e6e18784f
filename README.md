# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. The channelizer on the west edge feeds it
12-bit complex samples of up to eight channels at 8 Msps, and it hands demodulated symbols with 8-bit soft values (-127 to +127) and
status to the link controller on the east edge. Two lanes time-share the channels: each lane runs one channel
context at a time from its replay buffer (two `fakeram_256x64` per lane) at one sample per cycle, through a channel
filter with AGC, a GFSK discriminator and 8-state Viterbi detector, an EDR DPSK sync correlator with the rate-switch
replay, carrier and timing loops with the pi/4-DQPSK and 8DPSK slicers, and the LE preamble search. Context state is
kept in a `fakeram7_128x64` between switches. A 192-bit Wi-Fi sample bus crosses the block from south to north in
exactly two cycles. The block is implemented flat on ASAP7 at 850 MHz.

![routed layout](runs/layout.png)

## Release 1.1

This is release 1.1. It has the function of release 1.0 with one change: every DPSK soft value now saturates at
-127 and +127, as the GFSK soft values do, so every soft value on `lc_soft` lies in -127 to +127 in every mode.
Release 1.0 gave -128 for a strong DPSK zero, which a soft-decision decoder takes as more certain than a strong
one and which has no negation in 8 bits. Hard bits, counts, status, beat order and latency are unchanged.

The change is an ECO on release 1.0's routed database (`doc/eco_soft_range.rst`, `runs/eco1.rst`). The frozen
RTL (8631f5b), model, bench and flow stay as they were, and `make signoff` first rebuilds release 1.0's routed
layout from them and checks its DEF against the released one. The model, bench and RTL changes are the patches
in `eco/`, applied to a copy of the tree, and `flow/eco_soft_range.tcl` adds three gates at the bit-0 register of
each of the six DPSK soft values in free sites, with no other cell moved, and routes the 66 nets it touches.
`signoff/bdm_eco1.toml` judges the ECO layout with the same limits, proves it equal to the patched copy's
synthesized netlist and holds it to release 1.0's layout in its `[frozen]` table.

The ECO closing run, `make signoff SIGNOFF_RECORD=--record` at 120d128 on the layout of run E1, ended
`SIGNOFF PASS bdm_eco1: 29 passed` and recorded its figures, all within 2% of release 1.0's. Our own checks of
the ECO layout and the drop at the shifted bumps passed on the same layout (`runs/eco1.rst`). The release 1.1
run, `make signoff SIGNOFF_RELEASE=--release` on a clean checkout of e2ded25 with an empty build folder, rebuilt
release 1.0's DEF and the ECO layout, ended `SIGNOFF PASS bdm_eco1: 30 passed` with the record held on all 18
figures, and passed every own check and every shifted bump position, in 86 minutes (`runs/eco1.rst`,
`runs/release11_excerpt.txt`). The views for chip integration come from the ECO database by `make handoff`
(`runs/handoff.rst`), and the integration notes are in `doc/integration.rst`. `make signoff-1.0` still judges
the rebuilt release 1.0 layout under `signoff/bdm.toml`.

## Targets and results

The figures come from the ECO closing run (120d128), the whole sign-off run of the ECO layout under
`signoff/bdm_eco1.toml`, and our own checks of that layout, unless the last column names another run. The release
1.1 run (e2ded25) gave every one of them again. Release
1.0's figures are in `runs/closure.rst`; only those named below moved. `runs/runs.rst` lists every layout run
with its RTL commit. The block is one flat level, so its own timing is the flat timing.

| target | specification | measured | run |
| --- | --- | --- | --- |
| dsp_clk setup, func | 850 MHz (1,176 ps) at SS, 0.63 V, 100 C, 35 ps uncertainty, 5% OCV | +71.2 ps at SS, +216.8 at TT (+216.4 in release 1.0), +289.6 at FF, TNS 0 (sign-off timing, extracted parasitics) | ECO closing |
| hold, func | 8 ps uncertainty, met at FF and SS | +25.9 ps at SS, +16.2 at TT, +6.4 at FF | ECO closing |
| scan shift mode | 100 MHz | setup +312.8 ps at SS, +600.2 at TT, +759.0 at FF; hold +25.9, +16.2, +6.4 | ECO closing |
| soft values | -127 to +127 on every position in every mode (release 1.1) | no -128 on any beat of any bench run; the directed packets put -127 and +127 on all five DPSK positions; 53 of the 54 saturation mutants killed by the exhaustive slicer test, the other proved equivalent | ECO closing, `eco-slicer-mutants` |
| ECO gates | three a soft value, no cell moved (ECO note) | 18 added, 0 removed, resized or moved, 66 nets rerouted; worst setup through them +407.3 ps at SS, worst hold +49.1 ps at FF | E1, ECO closing |
| port budgets | 530, 470, 640, 590 ps and 4 ns, in both modes | every port held to them in both modes (sign-off's sdc check, 21 of 21 items); port-register skew 5.5 ps | ECO closing |
| loop paths `acs`, `nco` | at least 25 ps of slack at SS with OCV | +137.4 ps and +169.9 ps | ECO closing, target check |
| carrier loop | at most 12 cycles, correction of sample k first rotates sample k + 12 | 8 cycles; both rules asserted in the RTL on every bench run | bench |
| lane rate | 1,000 samples per 1,000 cycles | 1,000 | ECO closing, bench `workload` |
| rate switch | at most 1,900 cycles | 1,025 | ECO closing, bench `edr` |
| two rate switches together | at most 4,037 cycles | 1,120 | ECO closing, bench `dual_switch` |
| static IR drop | 3% per rail | 1.58% on VDD, 2.79% on VSS at an assumed bump array; at most 2.20% and 2.72% with the array moved by half its pitch either way | ECO closing, `make eco-ir-bumps` |
| power | (for the drop analysis) | 34.3 mW at TT with the workload's activity, 4.9 mW of it the SRAM estimates | ECO closing |
| cells | about 48,000 placed cells | 103,619 synthesized (patched copy), 112,488 placed (about 47,800 a lane); the plan is corrected to this size | ECO closing |
| outline | 1.6 to 1 from 54% utilization, fixed at RTL freeze | die 238.464 x 149.040 um (35,540.7 um2, the goal's bound), core 231.552 x 144.720 um; 54.5% at the floorplan, 62.4% routed | freeze, ECO closing |
| SLVT share | at most 32% of cells | 7.9% (8,922 of 112,488) | ECO closing, target check |
| port registers | skew within the port budgets | dsp_clk insertion 254.1 to 263.5 ps at SS and 154.3 to 161.8 ps at FF, skew at most 8.3 ps within an interface; sign-off's port skew 5.5 ps | ECO closing, target check |
| Wi-Fi bus | two cycles, pin order matched north and south | 193 bits through exactly two registers; pin order file matches the layout | ECO closing, target and floorplan checks |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 only, supply pins on M8 and M9 | ECO closing |
| DRC | no class of error beyond a stock block's | 0 router violations; 0 judged markers in each of 25 draws of 72 of the 360 windows (the default seed and seeds 2 to 25), 36,941 to 40,878 markers in the 14 or 15 rules that stock blocks also break (38,620 in the default draw); an expected 0.38% of the windows unchecked | ECO closing, DRC draws (`runs/eco1.rst`) |
| scan | full scan, clock gating throughout | 17 chains (16 of 1,303 flops on dsp_clk, 1,219 on ring_clk), every chain shifted in simulation; clock gates at every lane stage | ECO closing, scan shift simulation |
| coverage | 90% of lines and branches | 99.27% of lines, 97.90% of branches, no exclusion | ECO closing |
| mutants | survivors get better tests | 30 of 30 killed, 19 of 20 in control logic; the survivor changes no output | ECO closing |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, the frozen check and the goals on its figures among them | ECO closing |

## Status

Closed:

- The specification (plan, interface, algorithm and unit notes) and the plan review table, with every finding tied
  to a bench run. From release 1.1 the interface gives `lc_soft` the range -127 to +127 in every mode.
- The bit-exact per-channel reference model of all five lane stages, with its packet generator.
- The RTL of every unit at full size, two lanes (`NUM_LANES` = 2, chosen from the first synthesis), frozen at
  8631f5b. The plan derives the outline from that commit's synthesis. Release 1.1's only change is the patch
  `eco/3_rtl.patch`.
- The top-level bench: twelve runs, all passing on the RTL in Verilator and in the four-state simulator. The
  four-state run shows no unknown control output after reset. Release 1.1's bench (`eco/2_bench.patch`) adds a
  range check of every soft value on every beat and directed DPSK packets that saturate every soft position.
- Constraints for both modes, synthesis, the floorplan, the grid, the scan swap and stitching, placement, the
  planned clock tree, routing at both corners and the GDS, with the equivalence proof of the placed netlist.
- ECO 1 on the routed release 1.0 database, as a scripted stage with its own sign-off configuration, frozen table
  and targets (`doc/eco_soft_range.rst`, `runs/eco1.rst`).
- Sign-off: SIGNOFF PASS at `bdm_eco1` in the ECO closing run and in the release 1.1 run under the release bars
  from a clean checkout, each with every own check of the ECO layout passing
  (floorplan, targets, scan shift of all 17 chains, four-state) and the drop judged at the assumed bumps and at
  three shifted positions. Release 1.0 signed off at `bdm` (`runs/closure.rst`, `runs/release.rst`).
  `signoff/pending` is empty.
- The hand-off views (`runs/handoff.rst`): the hand-off SDC of each mode and corner stands alone and gives every
  port the slack of the project's constraints within 0.002 ps in OpenROAD; the Liberty views carry neither OCV
  derates nor clock uncertainty, give the outline's area, and in both modes equal flat timing within 1 ps. From
  release 1.1 the shift sessions hold `scan_en` at its loads rather than at the port, so the registers behind the
  clock gates are clocked and every scan port is timed.
- The landing checks, which judge the function of release 1.1 too, run in four streams side by side: 9 minutes
  29 seconds in run C9 (32d54f5, a fresh clone with an empty home folder) on an otherwise idle machine, and
  18 minutes 5 seconds in run C8 beside other work (`runs/landing_checks.rst`).

Open:

- The cell target: the design needs about 112,000 placed cells at two lanes against the 48,000 first estimated,
  so the plan is corrected to the measured size. The limits plan 96,000 cells, and the synthesized netlist is
  within the 1.5 times that the size check allows.
- One control mutant survives, the reset value of a context-store read stage, and the interpolator's rounding-bit
  mutant survives in the draws that pick it. By reasoning in the function checks record neither changes an output,
  but sign-off's proof of the first does not finish in its time.
- The rtl check passes, but 1,182 of its 66,971 compare points (1,172 in release 1.0) rest on 20,000 random cycles
  rather than a proof.
- DRC checks 72 of the die's 360 windows a run, and the report does not say which. The 25 draws on the ECO layout
  leave an expected 0.38% of the windows (about 1.4 of 360) unchecked, and which ones is not known
  (`runs/eco1.rst`).
- The drop at the chip's own bumps: we assumed a bump array and judged it moved both ways, and the chip's plan
  must be checked at integration.
- The hand-off budgets against sign-off's own reference registers: OpenROAD's shift-mode reference at FF sits
  0.4 ps after its functional one, for a cause not found (`runs/handoff.rst`).
- The worst hold path at FF (+6.4 ps, into the context SRAM) and every path through the SRAMs rest on their
  typical-only views, and the power and drop on the specification's SRAM estimates.

Sign-off is the installed `signoff` command, configured in `signoff/bdm_eco1.toml` for release 1.1 and in
`signoff/bdm.toml` for release 1.0; open items would be listed in `signoff/pending`. The tools behind each flow
step are described in `tools/README.rst`. This page describes the tree at the commit that holds it.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks that CI runs (`.ci/run`), with every log in `build/ci`: the patched copy of ECO 1, then four streams side by side (the layout and its checks, the function checks, those of the patched copy, and the unit tests and simulations followed by the slicer's mutant test). 9 minutes 29 seconds in run C9 on an otherwise idle machine and 18 minutes 5 seconds in run C8 beside a sign-off run and DRC draws; C6 and C7, at reduced thread counts, took 22.5 minutes (`runs/landing_checks.rst`) |
| `make flow-ci` | synthesis, floorplan and placement, which the flow's own checks stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `make early`, `make equiv` | sign-off's early check of the placed layout, and the equivalence proof of its netlist |
| `make floorplan-check`, `make scan-sim-placed` | the floorplan and scan check, and the scan shift simulation of the placed layout |
| `make function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make unit` | unit tests of every RTL unit against the reference model (`make -j N unit` runs N at once) |
| `make fourstate`, `make bench-sim` | the four-state simulation after reset, and the bench's runs in the four-state simulator |
| `make model-check` | the reference model on generated packets of every mode |
| `make synth`, `make place`, `make gds` | synthesis, and the layout flow to detailed placement or to the GDS |
| `make signoff` | release 1.1: the flow to release 1.0's GDS (its DEF checked against the released one), the ECO, the whole sign-off run of the ECO layout under `signoff/bdm_eco1.toml` with the drop at shifted bumps beside it, and our own checks of that layout (about two and a half hours); `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=--release` applies the release bars |
| `make signoff-1.0` | the same for the rebuilt release 1.0 layout under `signoff/bdm.toml` |
| `make eco-src`, `make eco-synth`, `make eco` | the patched copy of the sources in `build/eco1/src`, its synthesis, and the ECO stage with its fill, final report, DEF and GDS |
| `make eco-function`, `make eco-slicer-mutants` | sign-off's function checks of the patched copy, and the mutant test of the new saturation |
| `make ir-bumps`, `make eco-ir-bumps` | sign-off's drop check with the assumed bump array moved by half its pitch east to west and north to south, on the release 1.0 or the ECO layout |
| `make target-check`, `make scan-sim`, `make floorplan-check-final` | our own checks of the release 1.0 layout; `eco-target-check`, `eco-scan-sim`, `eco-floorplan-check` and `eco-fourstate` check the ECO layout and the patched sources |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, Liberty and stand-alone SDC of the functional mode at SS, TT and FF and of the shift mode at SS and FF, and the Wi-Fi pin order, checked, into `build/handoff`; from the ECO database for release 1.1 |

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator, SymbiYosys and
Python 3.11 with numpy. `.ci/run` installs numpy 2.4.6 with pip, and `make` and `time` from Debian where they are
missing. `build/` holds every result and is never committed.

The thread counts suit a 15-core machine that runs `make ci` alone: `JOBS=8` for each of the two function checks,
`EARLY_JOBS=6` for the early check, `UNIT_JOBS=4` unit builds at once, `SIM_THREADS=2` for the simulations and
`TOOL_THREADS=8` for synthesis, layout and equivalence. Any of them can be set on the command line or in the
environment, for example `make ci JOBS=4 EARLY_JOBS=4 UNIT_JOBS=2 SIM_THREADS=1 TOOL_THREADS=4` on a shared
machine (run C3).

## Documents

- `doc/plan.rst`: the plan, with lane count, sizes, clocking, clock tree, floorplan, power grid and RTL freeze
- `doc/interface.rst`: ports, beats, the configuration ring, registers and resets
- `doc/integration.rst`: integration notes for the chip team: pins, supply straps and drop budget, clock insertion,
  port budgets, resets, scan, routing over the block and the hand-off views
- `doc/algorithms.rst`, `doc/front_end.rst`, `doc/back_end.rst`, `doc/sequencer.rst`, `doc/lane.rst`,
  `doc/shared_units.rst`: the units and the reference model
- `doc/verification.rst`: the testbench and its runs
- `doc/eco_soft_range.rst`: ECO 1, the symmetric DPSK soft values of release 1.1, with its netlist change and targets
- `doc/design_review.rst`: the plan review findings and the runs that cover them
- `runs/`: the run table and records
