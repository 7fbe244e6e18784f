# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. It takes 12-bit complex samples of up to
eight channels at 8 Msps from the channelizer on the west edge and hands symbols with 8-bit soft values and status
to the link controller on the east edge. Each of its two lanes runs one channel context at a time from a replay
buffer, at one sample per cycle, through the channel filter with AGC, the GFSK discriminator and Viterbi detector,
the EDR DPSK sync correlator, the carrier and timing loops with the DPSK slicers, and the LE preamble search. A
192-bit Wi-Fi sample bus crosses the block from south to north in two cycles. The block is one flat ASAP7 layout
with five SRAMs for one place in the die plan. Release 1.4 carries the second lane repair (ECO 3, `runs/eco3.rst`)
on top of release 1.3's (ECO 2). It is laid out afresh once, as layout E3G1, and passes the whole sign-off at 850 MHz
as it stands and at 900 MHz after a timing ECO of 16 Vt swaps (E3G1-V). One of our own checks fails on both
(utilization, below), so release 1.4 is not signed off in full. Releases 1.1 (850 MHz) and 1.2.2 (900 MHz grade)
carry the function before the lane repairs.

![routed layout of release 1.4](runs/layout_e3g.png)

## Targets and results

Release 1.4's figures come from the whole sign-off runs of E3G1 at 850 MHz (`make signoff-1.4` at 784e1ab) and of
E3G1-V at 900 MHz (`make signoff-1.4-900` at c67f98e), each with our own checks of the same layout
(`runs/eco3_layout.rst`). Release 1.3's are in `runs/eco2_layout.rst`. Release 1.1's come from its closing
run (120d128, `signoff/bdm_eco1.toml`), and release 1.2.2's from the
closing run of the grade's timing ECO (7c25532, `signoff/bdm_900_eco1.toml`), each with our own checks
of the same layout. The release 1.2.2 run, `make signoff SIGNOFF_RELEASE=--release` as one call on a clean checkout of 45cd2ff with an empty build folder, gave every figure of the release 1.1 and 1.2.2 columns again, with both DEFs rebuilt byte for byte, and `make handoff` then wrote both sets from its databases (`doc/release_notes.rst`).

| target | specification | release 1.1, 850 MHz | release 1.2.2, 900 MHz | release 1.4, 850 MHz (E3G1) | release 1.4, 900 MHz (E3G1-V) |
| --- | --- | --- | --- | --- | --- |
| setup, func | 1,176 ps (grade 1,111 ps) at SS with 35 ps uncertainty and 5% OCV | +71.2 ps at SS, +216.8 at TT, +289.6 at FF | +24.7 ps at SS, +162.6 at TT, +231.9 at FF | +85.9 ps at SS, +242.6 at TT, +304.5 at FF | +20.9 ps at SS, +177.6 at TT, +239.5 at FF |
| setup in the router's timer with multi-input switching, `scan_en` at 0 | (grade's own target) at least 0 | +63.8 ps at SS (release 1.2.1 hand-off) | +10.3 ps at SS, hold +6.8 ps at FF (release 1.2.2 hand-off) | +48.67 ps at SS, hold +6.75 ps at FF (hand-off) | +13.02 ps at SS, hold +6.75 ps at FF (hand-off) |
| hold, both modes | 8 ps uncertainty, met at SS and FF | +25.9 ps at SS, +16.2 at TT, +6.4 at FF | +18.0 ps at SS, +12.6 at TT, +9.0 at FF | +18.3 ps at SS, +13.2 at TT, +7.5 at FF | +18.3 ps at SS, +13.2 at TT, +7.5 at FF |
| setup, shift | 100 MHz | +312.8 ps at SS | +306.3 ps at SS | +470.5 ps at SS | +405.5 ps at SS |
| loop paths `acs`, `nco` | at least 25 ps at SS | +137.4 and +169.9 ps | +91.1 and +58.6 ps | +144.9 and +181.5 ps | +79.9 and +116.5 ps |
| port budgets | 530, 470, 640, 590 ps and 4 ns | 21 of 21 held, port-register skew 5.5 ps | 21 of 21 held, port-register skew 9.8 ps | held, port-register skew 7.7 ps | held, port-register skew 7.7 ps |
| lane rate, rate switch, two switches | one sample per cycle (1,000 per 1,000 cycles), at most 1,900 and 4,037 cycles | 1,000 on one long packet per lane with no packet boundary or replay in the window, 1,025, 1,120 | 1,000 on one long packet per lane as for release 1.1, 1,025, 1,134 | 1,000 on one long packet per lane and on idle BR channels (silence, noise below EOP_THR), 1,029, 1,238 | 1,000 on one long packet per lane and on idle BR channels, 1,029, 1,231 |
| clock balance | grade's port-register arrival within 10 ps of release 1.1's | 259.6 ps at SS, 156.8 at FF | 263.5 ps at SS, 162.0 at FF | 259.7 ps at SS, 158.0 at FF | 259.7 ps at SS, 158.0 at FF |
| static IR drop | 3% per rail, grade no higher than release 1.1 | 1.58% VDD, 2.79% VSS; worst shifted 2.20/2.72% | 1.35% VDD, 2.33% VSS; worst shifted 2.00/2.26% | 1.38% VDD, 2.25% VSS; worst shifted 1.97/2.29% | 1.44% VDD, 2.35% VSS; worst shifted 2.05/2.39% |
| SLVT share | at most 32% of cells | 7.9% | 8.5% | 11.3% | 11.3% |
| cells | about 48,000 placed | 112,488 placed | 114,373 placed | 119,309 placed | 119,309 placed |
| outline | 1.6 to 1 from 54%, fixed | 238.464 x 149.040 um, 62.4% routed | the same die and abstract | release 1.1's die and abstract (frozen check passed); 65.0% of the core routed, over our 64% bound (a miss) | E3G1's cells, tree and wires (frozen check passed, 16 cells resized, none moved, no net rerouted); 65.0%, a miss |
| Wi-Fi bus, layers | two cycles, pin order matched; signals on M1 to M7 | both met, signals on M2 to M7 | the same | the same | the same |
| DRC | no class of error beyond a stock block's | 0 judged markers in 25 draws of 72 of 360 windows | 0 judged markers (four draws of the ECO layout, 25 of release 1.2's) | 0 judged markers in one draw of 72 of 360 windows | 0 judged markers in one draw of 72 of 360 windows |
| scan, coverage, mutants | full scan; 90% of lines and branches | 17 chains shifted; 99.27% / 97.90%; 30 of 30 and 19 of 20 | the same | 17 chains shifted; 99.40% / 98.10%; 28 of 30 and 19 of 20 | 17 chains shifted; 99.31% / 98.00%; 28 of 30 and 18 of 20 |
| sign-off | SIGNOFF PASS | `bdm_eco1`, 30 checks with the record | `bdm_900_eco1`, 30 checks with the record | `bdm_eco3`, SIGNOFF PASS, 29 checks (figures recorded); own floorplan check fails on utilization | `bdm_900_eco3`, SIGNOFF PASS, 29 checks (figures recorded); the same own miss |
| hand-off | GDS, LEF, netlist, SPEF, Liberty, SDC, pin order | every view checked, manifest written | the same, abstract equal to release 1.1's | every view checked, manifest written, abstract equal to release 1.1's | every view checked, manifest written, abstract equal to release 1.1's |

## Status

Release 1.4 (ECO 3, the second lane repair, `runs/eco3.rst`): the model, RTL and test patches in `eco3/` mend three
faults that release 1.3 left, each with a test that fails on release 1.3's function. The timing sums carry half of
the block before, so clean BR and EDR packets are decoded at every start of the model check's timing sweep (9,000
packets, 262 wrong on release 1.3); the gain cap applies in every mode, so EDR packets with nothing sent in the
guard keep every DPSK symbol (13 of 67 wrong on release 1.3); and a match look-ahead keeps an idle BR or EDR
channel at one sample per cycle (480 per 1,000 cycles on release 1.3). Layout E3G1 (release 1.3's flow and
settings, release 1.1's outline and abstract) passes the whole sign-off at 850 MHz (`bdm_eco3`, SIGNOFF PASS with
29 checks). At 900 MHz the grade's timing ECO swaps 16 of its logic cells to SLVT in place, so that the router's
timer with the multi-input switching delay reads +13.02 ps instead of -16.33 ps, and E3G1-V passes the whole
sign-off at 900 MHz (`bdm_900_eco3`, SIGNOFF PASS with 29 checks). Our floorplan check of the routed layout fails
in both runs, so release 1.4 is not signed off in full. Release 1.3 stays buildable (`make signoff-1.3`,
`make signoff-1.3-900`, last run at 4be86ca) outside `make signoff` and CI.

Three-lane derivative `bdm3` (release 2.0, first part, `doc/three_lane.rst`): it now builds on release 1.4's
function, and its bench passes every run on it (1000, 1033, 1154). Layout D3 (5949879) was laid out from release
1.1's function: 167,622 placed cells in 290.304 x 181.440 um, 0 routing violations, SIGNOFF FAIL with 27 checks
passed (`rtl` on the register pairing of the channel filter's delay line, `record` on a missing row), its own
checks and the drop at every bump position passing (`runs/bdm3_layout.rst`). It is not signed off.

Closed:

- Specification, plan review, reference model and bench (`doc/`); RTL frozen at 8631f5b, with one ECO patch in `eco/`.
- Release 1.1 (ECO 1 on release 1.0's layout) and the 900 MHz grade's layout with its timing ECO 1, each signed off in the release 1.2.2 run.
- Hand-off views of releases 1.1 and 1.2.2, each with every check passing and a manifest (`runs/handoff.rst`).
- Release 1.3 signed off at 850 MHz (E2G1, 3fcfa42) and at 900 MHz (E2G1-V, 4be86ca) (`runs/eco2_layout.rst`).
- Release 1.4's function: model, RTL and test patches, the default model check (10,089 checks, the timing sweep and
  the silent-guard EDR packets among them), unit tests, four-state run and the bench on two and three lanes
  passing; the lane rate is 1,000 per 1,000 cycles on idle BR channels as on long packets.
- Release 1.4's whole sign-off at both clocks (SIGNOFF PASS `bdm_eco3` at 784e1ab, `bdm_900_eco3` at c67f98e), with
  the target check, scan shift, four-state run and the drop at every shifted bump position passing, and both
  hand-off sets written with every check passing, the router's switching-delay cases among them
  (`runs/eco3_layout.rst`, `runs/handoff.rst`).
- Landing checks: 32 checks passed on a fresh clone of 4a9c19e with an empty home folder in 13 minutes 17 seconds
  (run C19, `runs/landing_checks.rst`).

Open:

- Release 1.4's routed layout fills 65.0% of the core, against the 64% that our floorplan check allows (54% at the
  floorplan plus 10 points for scan, tree and repair; 63.1% placed). The match look-ahead adds about 2,500
  synthesized cells in release 1.1's fixed outline. The miss stands in `signoff/pending`.
- Release 1.4 misses 56 of 1,200 BR and EDR packets at 20 dB and plus or minus 75 kHz in the model (seeds 200 to
  399), against 22 on release 1.3, because the carried timing sums slow the phase acquisition in the sync word
  (`runs/eco3.rst`). The measured-results table loses two such packets and gains four at 14 dB.
- The GFSK timing hold still takes effect from k + 16 after a sync-word match, so a non-flat block end between the
  sync word's end and k + 16 can still move the held phase.
- A clean BR packet whose sync word carries four deliberate bit errors under SYNC_THR 60 was not rebuilt as a test.
- In `le_access` the look-ahead seldom rules a match out, so that state keeps most of its reading stops for the 40 or
  48 decisions it lasts. The look-ahead's 25-half-symbol span has no test that catches a wrong bound.
- Mutants: the look-ahead mutant whose sweep starts at shift 1 survives the top-level bench (it moves only when
  reading stops are waived; the sync-word unit test fails on it), and the packet-end index mutant was left undecided
  in the 900 MHz run (proved equivalent in the 850 MHz run, and by reasoning). The interpolator and context-store
  survivors change no output, by an exhaustive comparison and by reasoning.
- Release 1.3's and 1.4's `DPSK_THR` and `PRE_THR` settings differ from those of releases 1.0 to 1.2.2
  (`doc/integration.rst`, Release 1.3).
- The three-lane derivative has not been laid out from release 1.3's or 1.4's function.
- `bdm3`: the rtl check's register pairing in the channel filter (equivalence proves the netlist), no recorded
  sign-off row, `acs` at +37.9 ps against the 25 ps target, four mutant survivors reasoned but not proved, and no
  hand-off views yet.
- The design needs about 119,000 placed cells at two lanes against the 48,000 first estimated; the plan is corrected to the measured size.
- DRC checks 72 of the 360 windows a run and does not say which; an expected 0.38% of them are unchecked.
- 1,187 of the rtl check's 66,971 compare points rest on random cycles rather than a proof (1,210 of 67,757 in release 1.3).
- The drop at the chip's own bumps is not known; we judged an assumed array moved both ways.
- OpenROAD's shift-mode reference register at FF sits 0.4 ps after the functional one, for a cause not found.
- SRAM timing, power and drop rest on typical-only views and the specification's power estimates.
- Hand-off views are compared with flat timing at the first entry of each table only; whether the router's switching delay is physical on these cells is not known.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the landing checks that CI runs (`.ci/run`), logs in `build/ci` |
| `make function`, `make unit`, `make fourstate`, `make model-check` | sign-off's function checks, unit tests, four-state simulation, reference model |
| `make synth`, `make place`, `make gds` | the frozen tree's flow (release 1.0's layout) |
| `make eco`, `make g900-gds`, `make g900-eco` | release 1.1's ECO, the grade's flow (release 1.2's layout) and its timing ECO |
| `make signoff` | `make signoff-1.1`, `make signoff-900`, then release 1.4's two (below): each layout rebuilt (DEFs checked against the released ones), the whole sign-off run, the drop at shifted bumps and our own checks; 1 h 50 min for the first two from an empty build folder (release 1.2.2 run), about 1 h for each of release 1.4's |
| `make eco3-src`, `make eco3-bench`, `make eco3-function`, `make eco3-unit`, `make eco3-model-check`, `make eco3-lane-timing` | release 1.4's patched copy (ECO 1, `eco2/` and `eco3/`) and its function checks (`flow/eco3.mk`) |
| `make signoff-1.4`, `make signoff-1.4-900` | release 1.4's layout (`make e3g-gds`, and `make e3g-eco` for 900 MHz) at either clock, the whole sign-off run, the drop at shifted bumps and our own checks; 51 and about 45 min for the sign-off runs at 6 jobs |
| `make signoff-1.3`, `make signoff-1.3-900`, `make eco2-src` | release 1.3 (`flow/eco2.mk`), outside `make signoff` and CI, last run at 4be86ca |
| `make signoff-1.2`, `make signoff-1.0` | release 1.2's and release 1.0's layouts under their own configurations |
| `make handoff` | every set of hand-off views, checked, into `build/handoff`, `build/handoff-900`, `build/handoff-1.4` and `build/handoff-1.4-900` (`make handoff-1.4` for release 1.4's two, `make handoff-1.3` for release 1.3's); 27 min for the first two in the release 1.2.2 run |
| `make signoff-bdm3` | the three-lane derivative from an empty build folder: its flow to GDS, the whole sign-off run, the drop at shifted bumps and its own checks |
| `make bdm3-gds`, `make bdm3-function` | any flow target of the derivative with `bdm3-`, and its function checks (`flow/bdm3.mk`, `flow/bdm3_bench.mk`, `scripts/bdm3_checks.mk`) |
| `make handoff-switching-delay` | one hand-off set timed in the router with and without its switching delay |

`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars.
The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator, SymbiYosys and
Python 3.11 with numpy (`.ci/run` installs numpy 2.4.6). `build/` holds every result and is never committed.
`doc/release_notes.rst` gives each release and its runs, `doc/integration.rst` the notes for the chip team, and
`runs/runs.rst` every layout run. This page describes the tree at the commit that holds it.
