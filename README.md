# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. It takes 12-bit complex samples of up to
eight channels at 8 Msps from the channelizer on the west edge and hands symbols with 8-bit soft values and status
to the link controller on the east edge. Each of its two lanes runs one channel context at a time from a replay
buffer, at one sample per cycle, through the channel filter with AGC, the GFSK discriminator and Viterbi detector,
the EDR DPSK sync correlator, the carrier and timing loops with the DPSK slicers, and the LE preamble search. A
192-bit Wi-Fi sample bus crosses the block from south to north in two cycles. The block is one flat ASAP7 layout
with five SRAMs for one place in the die plan. Release 1.6 carries the fourth lane repair (ECO 5, `runs/eco5.rst`)
on top of the first three (ECO 2 to ECO 4). It is laid out afresh once, as layout E5G1, closed at the 900 MHz clock,
and E5G1 passes the whole sign-off at 850 MHz and at 900 MHz. One of our own checks fails at both clocks (the
routed utilization, 64.3% against our 64%, below), so release 1.6 is not signed off in full. Releases 1.1 (850 MHz)
and 1.2.2 (900 MHz grade) carry the function before the lane repairs.

![routed layout of release 1.6](runs/layout_e5g.png)

## Targets and results

Release 1.6's figures come from the whole sign-off runs of E5G1 at 850 MHz (`make signoff-1.6` at 4e69403) and at
900 MHz (`make signoff-1.6-900` at cfbfc2e), each with our own checks of the same layout, and from `make handoff-1.6`
(at 4e69403) (`runs/eco5_layout.rst`, `runs/handoff.rst`). Release 1.5's are in `runs/eco4_layout.rst`, release 1.4's in `runs/eco3_layout.rst` and release
1.3's in `runs/eco2_layout.rst`. Release 1.1's come from its closing run (120d128, `signoff/bdm_eco1.toml`), and
release 1.2.2's from the closing run of the grade's timing ECO (7c25532, `signoff/bdm_900_eco1.toml`), each with our
own checks of the same layout. The release 1.2.2 run, `make signoff SIGNOFF_RELEASE=--release` as one call on a
clean checkout of 45cd2ff with an empty build folder, gave every figure of the release 1.1 and 1.2.2 columns again,
with both DEFs rebuilt byte for byte, and `make handoff` then wrote both sets from its databases
(`doc/release_notes.rst`).

| target | specification | release 1.1, 850 MHz | release 1.2.2, 900 MHz | release 1.6, 850 MHz (E5G1) | release 1.6, 900 MHz (E5G1) |
| --- | --- | --- | --- | --- | --- |
| setup, func | 1,176 ps (grade 1,111 ps) at SS with 35 ps uncertainty and 5% OCV | +71.2 ps at SS, +216.8 at TT, +289.6 at FF | +24.7 ps at SS, +162.6 at TT, +231.9 at FF | +93.3 ps at SS, +254.7 at TT, +312.6 at FF | +28.3 ps at SS, +189.7 at TT, +247.6 at FF |
| setup in the router's timer with multi-input switching, `scan_en` at 0 | (grade's own target) at least 0 | +63.8 ps at SS (release 1.2.1 hand-off) | +10.3 ps at SS, hold +6.8 ps at FF (release 1.2.2 hand-off) | +84.91 ps at SS, hold +7.82 ps at FF (hand-off) | +19.91 ps at SS, hold +7.82 ps at FF (hand-off) |
| hold, both modes | 8 ps uncertainty, met at SS and FF | +25.9 ps at SS, +16.2 at TT, +6.4 at FF | +18.0 ps at SS, +12.6 at TT, +9.0 at FF | +23.0 ps at SS, +14.9 at TT, +7.5 at FF | +23.0 ps at SS, +14.9 at TT, +7.5 at FF |
| setup, shift | 100 MHz | +312.8 ps at SS | +306.3 ps at SS | +351.1 ps at SS | +286.1 ps at SS |
| loop paths `acs`, `nco` | at least 25 ps at SS | +137.4 and +169.9 ps | +91.1 and +58.6 ps | +203.7 and +231.6 ps | +138.7 and +166.6 ps |
| port budgets | 530, 470, 640, 590 ps and 4 ns | 21 of 21 held, port-register skew 5.5 ps | 21 of 21 held, port-register skew 9.8 ps | held, port-register skew 9.5 ps | held, port-register skew 9.5 ps |
| lane rate, rate switch, two switches | one sample per cycle (1,000 per 1,000 cycles), at most 1,900 and 4,037 cycles | 1,000 on one long packet per lane with no packet boundary or replay in the window, 1,025, 1,120 | 1,000 on one long packet per lane as for release 1.1, 1,025, 1,134 | 1,000 on one long packet per lane and on idle BR channels, 1,025, 1,234 | 1,000 on one long packet per lane and on idle BR channels, 1,025, 1,235 |
| clock balance | port-register arrival within 10 ps of release 1.1's on every interface | 259.6 ps at SS, 156.8 at FF | 263.5 ps at SS, 162.0 at FF | 257.6 ps at SS (-0.2 ps against release 1.1's), 159.3 at FF (+1.2) | 257.6 ps at SS (-0.2 ps against release 1.1's), 159.3 at FF (+1.2) |
| static IR drop | 3% per rail, grade no higher than release 1.1 | 1.58% VDD, 2.79% VSS; worst shifted 2.20/2.72% | 1.35% VDD, 2.33% VSS; worst shifted 2.00/2.26% | 1.34% VDD, 2.12% VSS; worst shifted 1.88/2.19% | 1.39% VDD, 2.21% VSS; worst shifted 1.97/2.28% |
| SLVT share | at most 32% of cells | 7.9% | 8.5% | 10.5% | 10.5% |
| cells | about 48,000 placed | 112,488 placed | 114,373 placed | 116,192 placed | 116,192 placed |
| outline | 1.6 to 1 from 54%, fixed | 238.464 x 149.040 um, 62.4% routed | the same die and abstract | release 1.1's die and abstract (frozen check passed); 64.3% of the core routed, over our 64% bound (a miss) | the same database |
| Wi-Fi bus, layers | two cycles, pin order matched; signals on M1 to M7 | both met, signals on M2 to M7 | the same | the same | the same |
| DRC | no class of error beyond a stock block's | 0 judged markers in 25 draws of 72 of 360 windows | 0 judged markers (four draws of the ECO layout, 25 of release 1.2's) | 0 judged markers in one draw of 72 of 360 windows | 0 judged markers in one draw of 72 of 360 windows |
| scan, coverage, mutants | full scan; 90% of lines and branches | 17 chains shifted; 99.27% / 97.90%; 30 of 30 and 19 of 20 | the same | 17 chains shifted; 99.33% / 98.05%; 29 of 30 and 18 of 20 | 17 chains shifted; 99.33% / 98.05%; 28 of 30 and 18 of 20 |
| sign-off | SIGNOFF PASS | `bdm_eco1`, 30 checks with the record | `bdm_900_eco1`, 30 checks with the record | `bdm_eco5`, SIGNOFF PASS with 29 checks; own floorplan check fails on utilization | `bdm_900_eco5`, SIGNOFF PASS, 29 checks (figures recorded); the same own miss |
| hand-off | GDS, LEF, netlist, SPEF, Liberty, SDC, pin order | every view checked, manifest written | the same, abstract equal to release 1.1's | every view checked, manifest written, abstract equal to release 1.1's | every view checked, manifest written, abstract equal to release 1.1's |

## Status

Release 1.6 (ECO 5, the fourth lane repair, `runs/eco5.rst`): the model, RTL and test patches in `eco5/` mend three
faults that release 1.5 left, each with a test that fails on release 1.5's function. The return to the search clears
the discriminator's mean phase, so a packet after another on one context is searched for as on a fresh context (the
named pairs and 800 random pairs of the model check). The basic-rate replay counts from the strobe that observes the
last header bit, and the discriminator takes that strobe's phase before it, so basic-rate packets in EDR contexts
lose no bit at any start (1,536 packets, 128 wrong on release 1.5). While the timing is free, the offset tracker
decides each strobe against the mean phase, so the transient at a packet's start cannot lock it on one sign: clean
BR and EDR packets are decoded at every start of a timing block at -75, 0 and +75 kHz for seeds 0 to 4, at
idle_before 454 for seeds 1000 to 1299 (9 of 8,100 missed on release 1.5) and over the block for seeds 1300 to 1599,
and 4 of 1,200 packets at 20 dB and plus or minus 75 kHz are missed (8 on release 1.5). One clean packet in 4,001
pairs is still missed, at one start (below). Layout E5G1 keeps release 1.1's outline and abstract. Its clock gates
are LVT, its tree's leaf slew is pinned and one buffer at the root delays every sink alike, so the port registers
arrive 0.2 ps early at SS and 1.2 ps late at FF against release 1.1's (release 1.5: +10.0 and +6.6 ps). The router's
timer with the switching delay reads E5G1 at +19.91 ps at 900 MHz, so the grade's timing ECO swaps no cell, and the
one database serves both clocks. E5G1 passes the whole sign-off at 850 MHz (`bdm_eco5`, SIGNOFF PASS with 29 checks) and at 900 MHz
(`bdm_900_eco5`, SIGNOFF PASS with 29 checks). Our floorplan check fails at both clocks: the routed layout fills
64.3% of the core against the 64% it allows (`signoff/pending`). Release 1.5 stays buildable (`make signoff-1.5`,
`make signoff-1.5-900`, with its timing ECO, last run at 0084d75 and 7fc5257) outside `make signoff` and CI, and
so do releases 1.4 (`make signoff-1.4`, last run at c67f98e) and 1.3 (`make signoff-1.3`, last run at 4be86ca).

Three-lane derivative `bdm3` (release 2.0, first part, `doc/three_lane.rst`): it builds on release 1.6's function
(`make bdm3-src`, `make bdm3-bench`), and its bench passes every run on it (lane rate 1000, rate switch 1037, two
switches 1154). Layout D3 (5949879, `make bdm3-gds`, `make signoff-bdm3`) was laid out from release 1.1's function:
167,622 placed cells in 290.304 x 181.440 um, 0 routing violations, SIGNOFF FAIL with 27 checks passed (`rtl` on
the register pairing of the channel filter's delay line, `record` on a missing row), its own checks and the drop at
every bump position passing (`runs/bdm3_layout.rst`). It is not laid out from any lane repair and not signed off.

Closed:

- Specification, plan review, reference model and bench (`doc/`); RTL frozen at 8631f5b, with one ECO patch in `eco/`.
- Release 1.1 (ECO 1 on release 1.0's layout) and the 900 MHz grade's layout with its timing ECO 1, each signed off in the release 1.2.2 run.
- Hand-off views of releases 1.1 and 1.2.2, each with every check passing and a manifest (`runs/handoff.rst`).
- Release 1.3 signed off at 850 MHz (E2G1, 3fcfa42) and at 900 MHz (E2G1-V, 4be86ca) (`runs/eco2_layout.rst`).
- Release 1.6's function: model, RTL and test patches, the default model check (28,046 checks, among them the pairs
  of packets on one context, basic rate in EDR contexts at every start of a timing block, seeds 1000 to 1299 at
  idle_before 454 and the 20 dB packets held to 22 missed), unit tests (150 lane cases), four-state run and the
  bench on two and three lanes passing; the lane rate is 1,000 per 1,000 cycles on idle BR channels as on long
  packets, and a context is STOPPED at most 50 cycles after its disable.
- Release 1.6's whole sign-off at both clocks (`bdm_eco5` SIGNOFF PASS with 29 checks at 4e69403, SIGNOFF PASS `bdm_900_eco5` at
  cfbfc2e), with the target check (clock balance at every interface within 3.0 ps at SS and 2.5 ps at FF), scan
  shift, four-state run and the drop at every shifted bump position passing, and both hand-off sets written from
  E5G1 with every check passing (`runs/handoff.rst`).
- Landing checks: 32 checks passed on a fresh clone with an empty home folder (run C22, 32 checks in 21 minutes 8 seconds on 5f0027b, `runs/landing_checks.rst`).

Open:

- Routed utilization of E5G1 is 64.3% of the core against the 64% that our floorplan check allows (release 1.5:
  63.9%). The tree settings that bring the port-register clock back to release 1.1's add clock buffers, and the
  repair at global route added more hold buffers; no layout with less area was tried. The miss stands in
  `signoff/pending`.
- One clean packet is still missed at one start: the second packet of one of 4,001 pairs (EDR 2M, 761 LSB,
  -75 kHz), also missed alone at that start and found one sample either side, as on release 1.5. The claim of
  decoding at every start holds for the sets run (`runs/eco5.rst`).
- The GFSK timing hold still takes effect from k + 16 after a sync-word match, so a non-flat block end between the
  sync word's end and k + 16 can still move the held phase. The basic-rate replay now follows such a move; the sync
  window does not.
- A clean BR packet whose sync word carries four deliberate bit errors under SYNC_THR 60 was not rebuilt as a test.
- The lane cases that find the controller fault depend on where switches fall against the look-ahead sweeps (5 of
  120 failed on release 1.4), no run produced a seek in the dropped cycles, and the stream was not run through the
  top-level bench on two to four lanes. The streams at the ports on which release 1.5 lost packets on two to four
  lanes were not rebuilt as top-level bench runs either; lane cases stand in for them.
- In `le_access` the look-ahead seldom rules a match out, so that state keeps most of its reading stops for the 40 or
  48 decisions it lasts. The look-ahead's 25-half-symbol span has no test that catches a wrong bound.
- Mutants surviving the top-level bench: the look-ahead sweep starting at shift 1 and the lane controller's window
  start taken in every cycle without a clear (the sync-word and lane unit tests fail on them), the interpolator
  mutant and the context store's inverted reset value (no output changes, by an exhaustive comparison and by
  reasoning).
- Release 1.3's to 1.6's `DPSK_THR` and `PRE_THR` settings differ from those of releases 1.0 to 1.2.2
  (`doc/integration.rst`, Release 1.3).
- `bdm3`: not laid out from any lane repair; the rtl check's register pairing in the channel filter (equivalence
  proves the netlist), no recorded sign-off row, `acs` at +37.9 ps against the 25 ps target, four mutant survivors
  reasoned but not proved, and no hand-off views yet.
- The design needs about 117,000 placed cells at two lanes against the 48,000 first estimated; the plan is corrected to the measured size.
- DRC checks 72 of the 360 windows a run and does not say which; an expected 0.38% of them are unchecked.
- 1,200 of the rtl check's 69,695 compare points rest on random cycles rather than a proof (900 MHz run of release 1.6).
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
| `make signoff` | `make signoff-1.1`, `make signoff-900`, then release 1.6's two (below): each layout rebuilt (DEFs checked against the released ones), the whole sign-off run, the drop at shifted bumps and our own checks; 1 h 50 min for the first two from an empty build folder (release 1.2.2 run), about 70 min for each of release 1.6's |
| `make eco5-src`, `make eco5-bench`, `make eco5-function`, `make eco5-unit`, `make eco5-model-check`, `make eco5-lane-timing` | release 1.6's patched copy (ECO 1 and `eco2/` to `eco5/`) and its function checks (`flow/eco5.mk`) |
| `make signoff-1.6`, `make signoff-1.6-900` | release 1.6's layout (`make e5g-gds`, then `make e5g-eco`, which swaps no cell in E5G1) at either clock, the whole sign-off run, the drop at shifted bumps and our own checks; 74 min and 68 min at 6 jobs |
| `make signoff-1.5`, `make signoff-1.5-900`, `make eco4-src` | release 1.5 (`flow/eco4.mk`, layout E4G1 and its timing ECO), outside `make signoff` and CI, last run at 0084d75 and 7fc5257 |
| `make signoff-1.4`, `make signoff-1.4-900`, `make eco3-src` | release 1.4 (`flow/eco3.mk`), outside `make signoff` and CI, last run at c67f98e |
| `make signoff-1.3`, `make signoff-1.3-900`, `make eco2-src` | release 1.3 (`flow/eco2.mk`), outside `make signoff` and CI, last run at 4be86ca |
| `make signoff-1.2`, `make signoff-1.0` | release 1.2's and release 1.0's layouts under their own configurations |
| `make handoff` | every set of hand-off views, checked, into `build/handoff`, `build/handoff-900`, `build/handoff-1.6` and `build/handoff-1.6-900` (`make handoff-1.6` for release 1.6's two, `make handoff-1.5`, `make handoff-1.4` and `make handoff-1.3` for the earlier lane repairs); 27 min for the first two in the release 1.2.2 run |
| `make signoff-bdm3` | the three-lane derivative from an empty build folder: its flow to GDS, the whole sign-off run, the drop at shifted bumps and its own checks |
| `make bdm3-src`, `make bdm3-bench`, `make bdm3-gds`, `make bdm3-function` | the derivative's copy, bench, any flow target with `bdm3-`, and its function checks (`flow/bdm3.mk`, `flow/bdm3_bench.mk`, `scripts/bdm3_checks.mk`) |
| `make handoff-switching-delay` | one hand-off set timed in the router with and without its switching delay |

`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars.
The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator, SymbiYosys and
Python 3.11 with numpy (`.ci/run` installs numpy 2.4.6). `build/` holds every result and is never committed.
`doc/release_notes.rst` gives each release and its runs, `doc/integration.rst` the notes for the chip team, and
`runs/runs.rst` every layout run. This page describes the tree at the commit that holds it.
