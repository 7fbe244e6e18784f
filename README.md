# Gnatcatcher-BDM

Gnatcatcher-BDM is the Bluetooth BR/EDR/LE demodulator of a combo chip. It takes 12-bit complex samples of up to
eight channels at 8 Msps from the channelizer on the west edge and hands symbols with 8-bit soft values and status
to the link controller on the east edge. Each of its two lanes runs one channel context at a time from a replay
buffer, at one sample per cycle, through the channel filter with AGC, the GFSK discriminator and Viterbi detector,
the EDR DPSK sync correlator, the carrier and timing loops with the DPSK slicers, and the LE preamble search. A
192-bit Wi-Fi sample bus crosses the block from south to north in two cycles. The block is one flat ASAP7 layout
with five SRAMs for one place in the die plan. Release 1.5 carries the third lane repair (ECO 4, `runs/eco4.rst`)
on top of the first two (ECO 2 and ECO 3). It is laid out afresh once, as layout E4G1, closed at the 900 MHz clock,
and the grade's timing ECO of 24 Vt swaps makes E4G1-V, which passes the whole sign-off at 850 MHz and at 900 MHz.
One of our own checks fails at both clocks (the clock balance at the port registers, below), so release 1.5 is not
signed off in full. Releases 1.1 (850 MHz) and 1.2.2 (900 MHz grade) carry the function before the lane repairs.

![routed layout of release 1.5](runs/layout_e4g.png)

## Targets and results

Release 1.5's figures come from the whole sign-off runs of E4G1-V at 850 MHz (`make signoff-1.5` at 0084d75) and at
900 MHz (`make signoff-1.5-900` at 7fc5257), each with our own checks of the same layout, and from `make handoff-1.5`
(at ec5734d) (`runs/eco4_layout.rst`, `runs/handoff.rst`). Release 1.4's are in `runs/eco3_layout.rst` and release
1.3's in `runs/eco2_layout.rst`. Release 1.1's come from its closing run (120d128, `signoff/bdm_eco1.toml`), and
release 1.2.2's from the closing run of the grade's timing ECO (7c25532, `signoff/bdm_900_eco1.toml`), each with our
own checks of the same layout. The release 1.2.2 run, `make signoff SIGNOFF_RELEASE=--release` as one call on a
clean checkout of 45cd2ff with an empty build folder, gave every figure of the release 1.1 and 1.2.2 columns again,
with both DEFs rebuilt byte for byte, and `make handoff` then wrote both sets from its databases
(`doc/release_notes.rst`).

| target | specification | release 1.1, 850 MHz | release 1.2.2, 900 MHz | release 1.5, 850 MHz (E4G1-V) | release 1.5, 900 MHz (E4G1-V) |
| --- | --- | --- | --- | --- | --- |
| setup, func | 1,176 ps (grade 1,111 ps) at SS with 35 ps uncertainty and 5% OCV | +71.2 ps at SS, +216.8 at TT, +289.6 at FF | +24.7 ps at SS, +162.6 at TT, +231.9 at FF | +86.0 ps at SS, +219.0 at TT, +291.5 at FF | +21.0 ps at SS, +154.0 at TT, +226.5 at FF |
| setup in the router's timer with multi-input switching, `scan_en` at 0 | (grade's own target) at least 0 | +63.8 ps at SS (release 1.2.1 hand-off) | +10.3 ps at SS, hold +6.8 ps at FF (release 1.2.2 hand-off) | +75.04 ps at SS, hold +8.46 ps at FF (hand-off) | +10.04 ps at SS, hold +8.46 ps at FF (hand-off) |
| hold, both modes | 8 ps uncertainty, met at SS and FF | +25.9 ps at SS, +16.2 at TT, +6.4 at FF | +18.0 ps at SS, +12.6 at TT, +9.0 at FF | +21.0 ps at SS, +14.6 at TT, +8.8 at FF | +21.0 ps at SS, +14.6 at TT, +8.8 at FF |
| setup, shift | 100 MHz | +312.8 ps at SS | +306.3 ps at SS | +357.0 ps at SS | +292.0 ps at SS |
| loop paths `acs`, `nco` | at least 25 ps at SS | +137.4 and +169.9 ps | +91.1 and +58.6 ps | +145.9 and +133.1 ps | +80.9 and +68.1 ps |
| port budgets | 530, 470, 640, 590 ps and 4 ns | 21 of 21 held, port-register skew 5.5 ps | 21 of 21 held, port-register skew 9.8 ps | held, port-register skew 8.8 ps | held, port-register skew 8.8 ps |
| lane rate, rate switch, two switches | one sample per cycle (1,000 per 1,000 cycles), at most 1,900 and 4,037 cycles | 1,000 on one long packet per lane with no packet boundary or replay in the window, 1,025, 1,120 | 1,000 on one long packet per lane as for release 1.1, 1,025, 1,134 | 1,000 on one long packet per lane and on idle BR channels (silence, noise below EOP_THR), 1,025, 1,234 | 1,000 on one long packet per lane and on idle BR channels, 1,025, 1,235 |
| clock balance | port-register arrival within 10 ps of release 1.1's on every interface | 259.6 ps at SS, 156.8 at FF | 263.5 ps at SS, 162.0 at FF | 267.8 ps at SS (+10.0 ps over release 1.1's, Wi-Fi inputs +12.1 ps: a miss), 164.6 at FF (+6.6) | the same tree: the same miss |
| static IR drop | 3% per rail, grade no higher than release 1.1 | 1.58% VDD, 2.79% VSS; worst shifted 2.20/2.72% | 1.35% VDD, 2.33% VSS; worst shifted 2.00/2.26% | 1.34% VDD, 2.26% VSS; worst shifted 1.95/2.30% | 1.40% VDD, 2.36% VSS; worst shifted 2.04/2.40% |
| SLVT share | at most 32% of cells | 7.9% | 8.5% | 7.7% | 7.7% |
| cells | about 48,000 placed | 112,488 placed | 114,373 placed | 116,689 placed | 116,689 placed |
| outline | 1.6 to 1 from 54%, fixed | 238.464 x 149.040 um, 62.4% routed | the same die and abstract | release 1.1's die and abstract (frozen check passed); 63.9% of the core routed, within our 64% bound | E4G1's cells, tree and wires with 24 cells resized, none moved, no net rerouted (frozen check passed); 63.9% |
| Wi-Fi bus, layers | two cycles, pin order matched; signals on M1 to M7 | both met, signals on M2 to M7 | the same | the same | the same |
| DRC | no class of error beyond a stock block's | 0 judged markers in 25 draws of 72 of 360 windows | 0 judged markers (four draws of the ECO layout, 25 of release 1.2's) | 0 judged markers in one draw of 72 of 360 windows | 0 judged markers in one draw of 72 of 360 windows |
| scan, coverage, mutants | full scan; 90% of lines and branches | 17 chains shifted; 99.27% / 97.90%; 30 of 30 and 19 of 20 | the same | 17 chains shifted; 99.32% / 97.92%; 28 of 30 and 18 of 20 | 17 chains shifted; 99.32% / 97.92%; 28 of 30 and 18 of 20 |
| sign-off | SIGNOFF PASS | `bdm_eco1`, 30 checks with the record | `bdm_900_eco1`, 30 checks with the record | `bdm_eco4`, SIGNOFF PASS, 29 checks (figures recorded); own target check fails on the clock balance | `bdm_900_eco4`, SIGNOFF PASS, 29 checks (figures recorded); the same own miss |
| hand-off | GDS, LEF, netlist, SPEF, Liberty, SDC, pin order | every view checked, manifest written | the same, abstract equal to release 1.1's | every view checked, manifest written, abstract equal to release 1.1's | every view checked, manifest written, abstract equal to release 1.1's |

## Status

Release 1.5 (ECO 4, the third lane repair, `runs/eco4.rst`): the model, RTL and test patches in `eco4/` mend three
faults that release 1.4 left, each with a test that fails on release 1.4's function. The timing sums measure each
phase against a running mean of the phase instead of the offset tracker's, so clean BR, EDR 2M and EDR 3M packets are
decoded at every start of a whole timing block at -75, 0 and +75 kHz (8,640 packets, 45 missed on release 1.4),
and 8 of 1,200 packets at 20 dB and plus or minus 75 kHz are missed (56 on release 1.4, 22 on release 1.3). The lane
controller drops windows and seeks that arrive between the change of its unit context and the record load, so a
look-ahead waiver of the context left never becomes the next context's window (5 of 120 new lane cases failed on
release 1.4). Layout E4G1 keeps release 1.1's outline and abstract and now fills 63.9% of the core (release 1.4:
65.0%): synthesis runs at high effort, and timing is repaired once, on global routes, where hold repair may use the
kit's delay cells. The router's timer with the multi-input switching delay reads E4G1 at -7.39 ps even at 850 MHz,
so the grade's timing ECO (24 Vt swaps in place) makes E4G1-V, which serves both clocks. E4G1-V passes the whole
sign-off at 850 MHz (`bdm_eco4`) and at 900 MHz (`bdm_900_eco4`), each SIGNOFF PASS with 29 checks. Our target check
fails at both clocks: the mean port-register clock at SS is 267.8 ps, 10.0 ps over release 1.1's, and at the Wi-Fi
input registers 12.1 ps over, against the 10 ps that the drop-in allows (`signoff/pending`). Release 1.4 stays
buildable (`make signoff-1.4`, `make signoff-1.4-900`, last run at c67f98e) outside `make signoff` and CI, and so does
release 1.3 (`make signoff-1.3`, `make signoff-1.3-900`, last run at 4be86ca).

Three-lane derivative `bdm3` (release 2.0, first part, `doc/three_lane.rst`): it builds on release 1.5's function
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
- Release 1.5's function: model, RTL and test patches, the default model check (17,605 checks, the whole timing
  block at three offsets and the 20 dB packets held to 22 missed among them), unit tests (the 120 lane cases of
  contexts searching while the lane switches among them), four-state run and the bench on two and three lanes
  passing; the lane rate is 1,000 per 1,000 cycles on idle BR channels as on long packets, and a context is STOPPED
  at most 54 cycles after its disable.
- Release 1.5's whole sign-off at both clocks (SIGNOFF PASS `bdm_eco4` at 0084d75, `bdm_900_eco4` at 7fc5257), with
  the floorplan check (63.9%), scan shift, four-state run and the drop at every shifted bump position passing, and both hand-off sets written from E4G1-V with every check passing, the router's switching-delay cases among them (`runs/handoff.rst`).
- Landing checks: 32 checks passed on a fresh clone with an empty home folder (run C21, 32 checks in 16 minutes 19 seconds on ec5734d, `runs/landing_checks.rst`).

Open:

- The mean `dsp_clk` clock at release 1.5's port registers is 10.0 ps later at SS than release 1.1's (12.1 ps at the
  Wi-Fi inputs), over the 10 ps that our target check allows for the chip's balanced tree. The tree builder gives
  E4G1's placement one more level. Six other tree settings and four leaf-buffer sizes did not bring it back
  (`runs/eco4_layout.rst`). The miss stands in `signoff/pending`; at FF the port registers are within 10 ps.
- The GFSK timing hold still takes effect from k + 16 after a sync-word match, so a non-flat block end between the
  sync word's end and k + 16 can still move the held phase.
- A clean BR packet whose sync word carries four deliberate bit errors under SYNC_THR 60 was not rebuilt as a test.
- The lane cases that find the controller fault depend on where switches fall against the look-ahead sweeps (5 of
  120 failed on release 1.4), no run produced a seek in the dropped cycles, and the stream was not run through the
  top-level bench on two to four lanes.
- In `le_access` the look-ahead seldom rules a match out, so that state keeps most of its reading stops for the 40 or
  48 decisions it lasts. The look-ahead's 25-half-symbol span has no test that catches a wrong bound.
- Mutants surviving the top-level bench: the look-ahead sweep starting at shift 1 and the lane controller's window
  start taken in every cycle without a clear (the sync-word and lane unit tests fail on them), the interpolator
  mutant and the context store's inverted reset value (no output changes, by an exhaustive comparison and by
  reasoning).
- Release 1.3's to 1.5's `DPSK_THR` and `PRE_THR` settings differ from those of releases 1.0 to 1.2.2
  (`doc/integration.rst`, Release 1.3).
- `bdm3`: not laid out from any lane repair; the rtl check's register pairing in the channel filter (equivalence
  proves the netlist), no recorded sign-off row, `acs` at +37.9 ps against the 25 ps target, four mutant survivors
  reasoned but not proved, and no hand-off views yet.
- The design needs about 117,000 placed cells at two lanes against the 48,000 first estimated; the plan is corrected to the measured size.
- DRC checks 72 of the 360 windows a run and does not say which; an expected 0.38% of them are unchecked.
- 1,186 of the rtl check's 69,299 compare points rest on random cycles rather than a proof (900 MHz run of release 1.5).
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
| `make signoff` | `make signoff-1.1`, `make signoff-900`, then release 1.5's two (below): each layout rebuilt (DEFs checked against the released ones), the whole sign-off run, the drop at shifted bumps and our own checks; 1 h 50 min for the first two from an empty build folder (release 1.2.2 run), about 1 h for each of release 1.5's |
| `make eco4-src`, `make eco4-bench`, `make eco4-function`, `make eco4-unit`, `make eco4-model-check`, `make eco4-lane-timing` | release 1.5's patched copy (ECO 1, `eco2/`, `eco3/` and `eco4/`) and its function checks (`flow/eco4.mk`) |
| `make signoff-1.5`, `make signoff-1.5-900` | release 1.5's layout (`make e4g-gds`, then `make e4g-eco`) at either clock, the whole sign-off run, the drop at shifted bumps and our own checks; 53 min and 56 min at 6 jobs |
| `make signoff-1.4`, `make signoff-1.4-900`, `make eco3-src` | release 1.4 (`flow/eco3.mk`), outside `make signoff` and CI, last run at c67f98e |
| `make signoff-1.3`, `make signoff-1.3-900`, `make eco2-src` | release 1.3 (`flow/eco2.mk`), outside `make signoff` and CI, last run at 4be86ca |
| `make signoff-1.2`, `make signoff-1.0` | release 1.2's and release 1.0's layouts under their own configurations |
| `make handoff` | every set of hand-off views, checked, into `build/handoff`, `build/handoff-900`, `build/handoff-1.5` and `build/handoff-1.5-900` (`make handoff-1.5` for release 1.5's two, `make handoff-1.4` and `make handoff-1.3` for the earlier lane repairs); 27 min for the first two in the release 1.2.2 run |
| `make signoff-bdm3` | the three-lane derivative from an empty build folder: its flow to GDS, the whole sign-off run, the drop at shifted bumps and its own checks |
| `make bdm3-src`, `make bdm3-bench`, `make bdm3-gds`, `make bdm3-function` | the derivative's copy, bench, any flow target with `bdm3-`, and its function checks (`flow/bdm3.mk`, `flow/bdm3_bench.mk`, `scripts/bdm3_checks.mk`) |
| `make handoff-switching-delay` | one hand-off set timed in the router with and without its switching delay |

`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, and `SIGNOFF_RELEASE=--release` applies the release bars.
The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator, SymbiYosys and
Python 3.11 with numpy (`.ci/run` installs numpy 2.4.6). `build/` holds every result and is never committed.
`doc/release_notes.rst` gives each release and its runs, `doc/integration.rst` the notes for the chip team, and
`runs/runs.rst` every layout run. This page describes the tree at the commit that holds it.
