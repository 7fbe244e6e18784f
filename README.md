# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. The channelizer on the west edge feeds it
12-bit complex samples of up to eight channels at 8 Msps, and it hands demodulated symbols with 8-bit soft values (-127 to +127) and
status to the link controller on the east edge. Two lanes time-share the channels: each lane runs one channel
context at a time from its replay buffer (two `fakeram_256x64` per lane) at one sample per cycle, through a channel
filter with AGC, a GFSK discriminator and 8-state Viterbi detector, an EDR DPSK sync correlator with the rate-switch
replay, carrier and timing loops with the pi/4-DQPSK and 8DPSK slicers, and the LE preamble search. Context state is
kept in a `fakeram7_128x64` between switches. A 192-bit Wi-Fi sample bus crosses the block from south to north in
exactly two cycles. The block is implemented flat on ASAP7 at 850 MHz (release 1.1) and again at 900 MHz as a speed
grade for the same place in the die plan (release 1.2). Release 1.2.1 brings checked hand-off views of both.

![routed layout of the 900 MHz grade](runs/layout_900.png)

## Releases

Release 1.2 is a 900 MHz speed grade of release 1.1, for the same place in the chip's die plan. It has release
1.1's function and the same outline, pins, pin layers, Wi-Fi pin order, M8 and M9 supply pins and abstract. Only
the layout inside is new: the patched copy of release 1.1's sources is synthesized and laid out again with
`dsp_clk` at 1,111 ps (`doc/speed_grade.rst`, `runs/grade900.rst`). The outline is taken as given from
`flow/outline_900.mk`, the grid below M8 is designed again from a drop map (M6 straps twice as wide, M7 straps
twice as dense), and the clock tree may use BUFx16f, which keeps the port-register clocks within 10 ps of
release 1.1's, to which the chip's tree is balanced. `signoff/bdm_900.toml` judges the grade under its own locked
limits, holds its ports, pins, pin order and outline to release 1.1's DEF in a `[frozen]` table, and bounds its
mean `dsp_clk` arrival at the port registers by release 1.1's within 10 ps.

The grade's closing run, `make signoff-900 SIGNOFF_RECORD=--record` at e1d72b1 on layout G3, ended
`SIGNOFF PASS bdm_900: 29 passed`, recorded its figures and passed every own check of the layout and the drop at
the shifted bumps, each below release 1.1's on both rails (`runs/grade900.rst`, `runs/g900_closing_excerpt.txt`).
Its release run, `make signoff-900 SIGNOFF_RELEASE=--release` on a clean checkout of 703d1c3 with an empty build
folder, rebuilt the grade's DEF byte for byte and ended `SIGNOFF PASS bdm_900: 30 passed` with the record held
on all 18 items and every own check passing, in 56 minutes (`runs/release12_excerpt.txt`). This is release 1.2.
The integration notes (`doc/integration.rst`) say what differs between the grades.

Release 1.2.1 changes only the hand-off timing views. The router's timer, which writes them, adds a multi-input
switching delay where the functional mode holds `scan_en` at 0, and sign-off's timer adds none. With it the
grade's functional views lay 27.1 ps above flat timing on the least `dsp_clk` period, so release 1.2 had no
checked views of the grade. The view sessions now leave that delay out (`tools/README.rst`), and `make handoff`
writes both releases' views with every check passing and a manifest for each: the least periods equal flat timing
within 0.21 ps, and every port's tables of both data edges within 0.86 ps at their first entry, a check added
beside the flat one (`runs/handoff.rst`). The layouts, netlists, SPEF, GDS, abstracts and SDCs are unchanged.
Release 1.1's Liberty views moved by up to 15.6 ps on 18 port tables and 14.7 ps on the `ring_clk` least period,
each to within 1 ps of flat timing.

The release 1.2.1 run, `make signoff SIGNOFF_RELEASE=--release` as one call on a clean checkout of c456356 with an
empty build folder, rebuilt both layouts byte for byte and ended `SIGNOFF PASS bdm_eco1: 30 passed` and
`SIGNOFF PASS bdm_900: 30 passed`, each with the record held on 18 of 18 items and every own check and bump
position passing, in 1 hour 42 minutes (`runs/grade900.rst`, `runs/release121_excerpt.txt`). `make handoff` in
the same checkout then wrote both sets of views from those databases with every check passing
(`runs/handoff121_excerpt.txt`). This is release 1.2.1.

Release 1.1 (850 MHz) saturates every DPSK soft value at -127 and +127, so every soft value on `lc_soft` lies in
-127 to +127 in every mode. It is an ECO on release 1.0's routed database (`doc/eco_soft_range.rst`,
`runs/eco1.rst`): the frozen RTL (8631f5b), model, bench and flow stay as they were, the model, bench and RTL
changes are the patches in `eco/`, applied to a copy of the tree, and `flow/eco_soft_range.tcl` adds three gates
at each of the six DPSK soft values' bit-0 registers. Its closing run (120d128) and release run (e2ded25, clean
checkout, 86 minutes) ended `SIGNOFF PASS bdm_eco1` with every own check passing. `make signoff-1.1` judges it
again, and `make signoff-1.0` judges the rebuilt release 1.0 layout under `signoff/bdm.toml`.

## Targets and results

Release 1.1's figures come from its ECO closing run (120d128) under `signoff/bdm_eco1.toml`, and release 1.2's
from the grade's closing run (e1d72b1, layout G3) under `signoff/bdm_900.toml`, each with our own checks of the
same layout, unless a cell names another run. The release 1.2.1 run (c456356, `make signoff` as one call) gave
every sign-off figure of both columns again. Release 1.0's figures are in `runs/closure.rst`. `runs/runs.rst`
lists every layout run. The block is one flat level, so its own timing is the flat timing.

| target | specification | release 1.1, 850 MHz | release 1.2, 900 MHz |
| --- | --- | --- | --- |
| dsp_clk setup, func | 850 MHz (1,176 ps), grade 900 MHz (1,111 ps), at SS, 0.63 V, 100 C, 35 ps uncertainty, 5% OCV | +71.2 ps at SS, +216.8 at TT, +289.6 at FF, TNS 0 (sign-off timing, extracted parasitics) | +24.7 ps at SS, +162.6 at TT, +231.9 at FF, TNS 0 |
| hold, func | 8 ps uncertainty, met at FF and SS | +25.9 ps at SS, +16.2 at TT, +6.4 at FF | +18.0 ps at SS, +12.6 at TT, +9.0 at FF |
| scan shift mode | 100 MHz | setup +312.8 ps at SS, +600.2 at TT, +759.0 at FF; hold as in func | setup +306.3 ps at SS, +562.1 at TT, +701.1 at FF; hold as in func |
| soft values | -127 to +127 on every position in every mode | no -128 on any beat of any bench run; 53 of the 54 saturation mutants killed by the exhaustive slicer test, the other proved equivalent (`eco-slicer-mutants`) | the same function and bench (bench 16 of 16) |
| port budgets | 530, 470, 640, 590 ps and 4 ns, in both modes | every port held to them (sign-off's sdc check, 21 of 21 items); port-register skew 5.5 ps | the same budgets in ps (sdc 21 of 21); port-register skew 9.8 ps, at most 12.1 ps in an interface against 41.5 ps derived from the period |
| period-derived bounds | one `dsp_clk` period for the reset wire and the ring crossing | 1,176 ps | 1,111 ps in the grade's SDCs and hand-off SDCs |
| loop paths `acs`, `nco` | at least 25 ps of slack at SS with OCV | +137.4 ps and +169.9 ps (target check) | +91.1 ps and +58.6 ps (target check) |
| carrier loop | at most 12 cycles, correction of sample k first rotates sample k + 12 | 8 cycles; both rules asserted in the RTL on every bench run | the same RTL |
| lane rate | 1,000 samples per 1,000 cycles | 1,000 (bench `workload`) | 1,000 |
| rate switch | at most 1,900 cycles | 1,025 (bench `edr`) | 1,025 |
| two rate switches together | at most 4,037 cycles | 1,120 (bench `dual_switch`) | 1,134 (the bench at the grade's clock) |
| clock balance | release 1.2: mean dsp_clk port-register arrival within 10 ps of release 1.1's | 259.6 ps at SS, 156.8 ps at FF (sign-off) | 263.5 ps at SS (+3.9), 162.0 ps at FF (+5.2) by sign-off's goals; +4.2 and +6.5 ps by the target check, every interface within 8.9 ps |
| static IR drop | 3% per rail; release 1.2 no higher than release 1.1 on either rail at any bump position | 1.58% VDD, 2.79% VSS at the assumed bumps; shifted: 1.37/1.83, 1.63/1.83, 2.20/2.72% | 1.35% VDD, 2.33% VSS at the assumed bumps; shifted: 1.23/1.64, 1.43/1.55, 2.00/2.26% (drop checks against release 1.1's, all passed) |
| power | (for the drop analysis) | 34.3 mW at TT with the workload's activity | 35.9 mW |
| cells | about 48,000 placed cells | 103,619 synthesized, 112,488 placed; the plan is corrected to this size | 105,627 synthesized, 114,373 placed |
| outline | 1.6 to 1 from 54% utilization, fixed at RTL freeze; release 1.2 keeps release 1.1's | die 238.464 x 149.040 um (35,540.7 um2), core 231.552 x 144.720 um, 62.4% routed | the same die and core (goals on width, height and area; frozen check of ports, pins, pin order and outline), 62.5% routed |
| SLVT share | at most 32% of cells | 7.9% (8,922 of 112,488) | 8.5% (9,675 of 114,373) |
| Wi-Fi bus | two cycles, pin order matched north and south | 193 bits through exactly two registers; pin order file matches the layout | the same, on the grade's DEF and netlist |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 only, supply pins on M8 and M9 | the same |
| DRC | no class of error beyond a stock block's | 0 router violations; 0 judged markers in 25 draws of 72 of the 360 windows, an expected 0.38% unchecked (`runs/eco1.rst`) | 0 router violations; 0 judged markers in each of 25 draws of 72 of the 360 windows (the default seed and seeds 2 to 25), 57,693 to 62,830 markers in the 13 to 15 rules that stock blocks also break (59,881 in the default draw); an expected 0.38% of the windows unchecked (`runs/grade900.rst`) |
| scan | full scan, clock gating throughout | 17 chains, every chain shifted in simulation | 17 chains, every chain shifted in simulation |
| coverage | 90% of lines and branches | 99.27% of lines, 97.90% of branches | 99.27%, 97.90% |
| mutants | survivors get better tests | 30 of 30, 19 of 20 in control logic; the survivor changes no output | 30 of 30, 19 of 20 (the same survivor) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS bdm_eco1 (29 checks); again in the release 1.2.1 run (30 checks, record 18 of 18) | SIGNOFF PASS bdm_900 (29 checks, goals 12 of 12, frozen 4 of 4); again in the release 1.2.1 run (30 checks, record 18 of 18) |
| hand-off | GDS, abstract LEF, netlist, constraints and the Wi-Fi pin order | every view written from the signed-off database and checked, manifest written (release 1.2.1 run, `runs/handoff121_excerpt.txt`) | the same, with the abstract equal to release 1.1's line for line |

## Status

Closed:

- The specification (plan, interface, algorithm and unit notes), the plan review table with every finding tied to
  a test or run, and the plan note of the 900 MHz grade with its review findings SG-1 to SG-5 (`doc/speed_grade.rst`,
  `doc/design_review.rst`). From release 1.1 the interface gives `lc_soft` the range -127 to +127 in every mode.
- The bit-exact per-channel reference model of all five lane stages, with its packet generator.
- The RTL of every unit at full size, two lanes (`NUM_LANES` = 2), frozen at 8631f5b. Release 1.1's and 1.2's only
  change is the patch `eco/3_rtl.patch`.
- The top-level bench: twelve runs, all passing on the RTL in Verilator and in the four-state simulator, and from
  release 1.1 a range check of every soft value and directed DPSK packets that saturate every soft position.
- Constraints for both modes, synthesis, the floorplan, the grid, the scan swap and stitching, placement, the
  planned clock tree, routing at both corners and the GDS, with the equivalence proof of the placed netlist, for
  the frozen tree and for the 900 MHz grade (`constraints/*_900.sdc`, `flow/config_900.mk`, `flow/pdn_900.tcl`,
  `flow/outline_900.mk`, `flow/grade900.mk`).
- ECO 1 on the routed release 1.0 database (`doc/eco_soft_range.rst`, `runs/eco1.rst`).
- Sign-off of release 1.1: SIGNOFF PASS at `bdm_eco1` in its closing run and its release run, each with every own
  check passing, and again under the release bars with the grade's shared scripts (703d1c3, `runs/grade900.rst`). Release 1.0 signed off at `bdm` (`runs/closure.rst`, `runs/release.rst`).
- Sign-off of the 900 MHz grade: SIGNOFF PASS at `bdm_900` in its closing run, with every own check of its layout
  passing (floorplan, targets with release 1.1's clock reference, scan shift of all 17 chains, four-state) and its
  drop below release 1.1's on both rails at the assumed and at three shifted bump positions, and again in its
  release run under the release bars from a clean checkout.
  `signoff/pending` is empty.
- `make signoff` as one call, both grades under the release bars from a clean checkout with an empty build folder:
  SIGNOFF PASS at `bdm_eco1` and `bdm_900` with every own check passing in 1 hour 42 minutes (release 1.2.1,
  c456356).
- The hand-off views of both releases (`runs/handoff.rst`): every SDC reads back within 0.002 ps of the project's
  constraints in OpenROAD, the grade's abstract equals release 1.1's, and the Liberty views carry neither OCV
  derates nor clock uncertainty nor the router's multi-input switching delay, give the outline's area, and equal
  flat timing within 1 ps on 2,164 port tables and within 0.21 ps on the least periods (release 1.2.1).
- The landing checks, which judge the function of release 1.1 too and now lay out the 900 MHz grade to placement
  with its early sign-off and equivalence proof: 17 checks in five streams passed in 6 minutes 29 seconds in run C11 (9d9d11b, a fresh clone with an empty home
  folder, nothing else running; `runs/landing_checks.rst`).

Open:

- Multi-input switching: the router's timer, which counts it in the functional mode, reads the grade's worst
  setup slack at SS as -6.0 ps on lane 1's CORDIC path (+14.2 ps without it, +24.7 ps at sign-off, which does
  not count it; `make handoff-switching-delay`). The grade is signed off, and its views written, without that
  delay. A top whose timer counts it will see that path fail by about 6 ps (`doc/integration.rst`).
- DRC checks 72 of the die's 360 windows a run, and the report does not say which. The 25 draws on each
  release's layout leave an expected 0.38% of the windows (about 1.4 of 360) unchecked, and which ones is not
  known (`runs/eco1.rst`, `runs/grade900.rst`).
- The cell target: the design needs about 112,000 placed cells at two lanes against the 48,000 first estimated,
  so the plan is corrected to the measured size. The limits plan 96,000 cells, and the synthesized netlist is
  within the 1.5 times that the size check allows.
- One control mutant survives in both releases, the reset value of a context-store read stage, and the
  interpolator's rounding-bit mutant survives in the draws that pick it. By reasoning in the function checks
  record neither changes an output, but sign-off's proof of the first does not finish in its time.
- The rtl check passes, but 1,182 (release 1.1) and 1,187 (release 1.2) of its 66,971 compare points rest on
  20,000 random cycles rather than a proof.
- The drop at the chip's own bumps: we assumed a bump array and judged it moved both ways, and the chip's plan
  must be checked at integration.
- The hand-off budgets against sign-off's own reference registers: OpenROAD's shift-mode reference at FF sits
  0.4 ps after its functional one in release 1.1, for a cause not found (`runs/handoff.rst`).
- The worst hold paths at FF and every path through the SRAMs rest on their typical-only views, and the power and
  drop on the specification's SRAM estimates. The grade's grid and its unjudged via markers (about 60,000 against
  39,000) were judged by sign-off's deck in sampled windows only.

Sign-off is the installed `signoff` command, configured in `signoff/bdm_900.toml` for release 1.2, in
`signoff/bdm_eco1.toml` for release 1.1 and in `signoff/bdm.toml` for release 1.0; open items would be listed in
`signoff/pending`. The tools behind each flow step are described in `tools/README.rst`. This page describes the
tree at the commit that holds it.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks that CI runs (`.ci/run`), with every log in `build/ci`: the patched copy of ECO 1, then five streams side by side (the layout and its checks, the 900 MHz grade to placement with its early sign-off, equivalence proof and floorplan check, the function checks, those of the patched copy, and the unit tests and simulations followed by the slicer's mutant test). 6 minutes 29 seconds in run C11 on a fresh clone on an otherwise idle machine (`runs/landing_checks.rst`) |
| `make flow-ci` | synthesis, floorplan and placement, which the flow's own checks stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `make early`, `make equiv` | sign-off's early check of the placed layout, and the equivalence proof of its netlist |
| `make floorplan-check`, `make scan-sim-placed` | the floorplan and scan check, and the scan shift simulation of the placed layout |
| `make function` | sign-off's lock, design, bench, coverage and mutants checks |
| `make unit` | unit tests of every RTL unit against the reference model (`make -j N unit` runs N at once) |
| `make fourstate`, `make bench-sim` | the four-state simulation after reset, and the bench's runs in the four-state simulator |
| `make model-check` | the reference model on generated packets of every mode |
| `make synth`, `make place`, `make gds` | synthesis, and the layout flow to detailed placement or to the GDS |
| `make signoff` | every grade, one after the other: `make signoff-1.1`, then `make signoff-900`; it fails if either fails. 1 hour 42 minutes from an empty build folder in the release 1.2.1 run (c456356) |
| `make signoff-1.1` | release 1.1: the flow to release 1.0's GDS (its DEF checked against the released one), the ECO, the whole sign-off run of the ECO layout under `signoff/bdm_eco1.toml` with the drop at shifted bumps beside it, and our own checks of that layout; 86 minutes from an empty build folder in release 1.1's release run. `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=--release` applies the release bars |
| `make signoff-900` | release 1.2: release 1.1's layout (the frozen check's start), the grade's flow to GDS, the whole sign-off run under `signoff/bdm_900.toml` with the drop at shifted bumps and its comparison with release 1.1's beside it, and our own checks of the grade's layout; 61 minutes with the layouts built (closing run) and 56 minutes from an empty build folder (release run) |
| `make signoff-1.0` | the same for the rebuilt release 1.0 layout under `signoff/bdm.toml` |
| `make eco-src`, `make eco-synth`, `make eco` | the patched copy of the sources in `build/eco1/src`, its synthesis, and the ECO stage with its fill, final report, DEF and GDS |
| `make eco-function`, `make eco-slicer-mutants` | sign-off's function checks of the patched copy, and the mutant test of the new saturation |
| `make ir-bumps`, `make eco-ir-bumps` | sign-off's drop check with the assumed bump array moved by half its pitch east to west and north to south, on the release 1.0 or the ECO layout |
| `make target-check`, `make scan-sim`, `make floorplan-check-final` | our own checks of the release 1.0 layout; `eco-target-check`, `eco-scan-sim`, `eco-floorplan-check` and `eco-fourstate` check the ECO layout and the patched sources |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, Liberty and stand-alone SDC of the functional mode at SS, TT and FF and of the shift mode at SS and FF, and the Wi-Fi pin order, checked: release 1.1's from the ECO database into `build/handoff`, and the 900 MHz grade's into `build/handoff-900` with its abstract held to release 1.1's |
| `make handoff-switching-delay` | the worst setup slack of one hand-off set at SS in the router's timer, with and without its multi-input switching delay, with `scan_en` held at 0 and free (`HANDOFF_DIR` and the other variables of `make handoff-views` choose the set) |
| `make g900-synth`, `g900-place`, `g900-gds`, `g900-early`, `g900-equiv`, `g900-floorplan-check` | the 900 MHz grade's flow and checks in `build/g900`: any flow target of the frozen tree with `g900-` before it; `g900-target-check`, `g900-scan-sim`, `g900-ir-bumps` and `g900-drop-check` are its own checks |
| `make drop-map`, `make slack-classes` | the drop map of a candidate grid at the assumed and shifted bumps, and the setup endpoints under 100 ps by path class, which planned the grade |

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
- `doc/speed_grade.rst`: the 900 MHz grade (release 1.2): slack classes, port shares, power and drop, clock tree, drop-in
  abstract and the bounds derived from the period
- `doc/design_review.rst`: the plan review findings and the runs that cover them
- `runs/`: the run table and records, among them `runs/grade900.rst` for the grade's layouts and closing run; the
  routed pictures `runs/layout_900.png` and `runs/layout.png` (release 1.1) are written by `make g900-route-image`
  and `make route-image`
