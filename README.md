# Ouachita-CPR

Ouachita-CPR is the carrier phase recovery block of a 400G coherent DSP, a
flat ASAP7 hard macro clocked by `core_clk` on port `clk` at 1.125 GHz
(889 ps). Each of the sixteen subcarrier lanes delivers an error word in every
cycle. The block realigns the lanes in SRAM delay lines, one SRAM per pair,
weights each subcarrier by its inverse noise variance, tracks the common phase
error with a second-order loop and a residual tracker per subcarrier, and
returns a phase to every derotator in every cycle. The chip instantiates
`cpr16` as release 1.2, which is release 1.1 with ECO 1, the frequency-limit
flag (`status` bit 1). Its faster speed grade instantiates release 1.3, the
same function implemented again at 1.2 GHz (833 ps) with the same outline,
pins and bump sites, and release 1.4 is release 1.3 laid out again with 66
groups of spare cells, the base for changes in the metal layers alone after
the next tape-out of that grade.

![Routed layout of release 1.4](doc/layout-cpr16-1200-spare.png)

The routed `cpr16` of release 1.4 (run spare-1), with fill and the supply
grid hidden. It was drawn by `make picture CONFIG=cpr16_1200_spare` on the
build of run spare-1, whose final DEF the release build repeated byte for
byte, and scaled to 800 pixels wide in 128 colours by ImageMagick. Lanes
enter on the south edge and phases leave on the north edge. Configuration,
scan and the clock use the east edge, and the four SRAM couples stand near
the south edge. The spare groups, each one row of cells 6.3 um long, are too
small to pick out at this scale; the integration notes list their places.

## Targets and results

Releases 1.2 and 1.4 meet every target at sign-off, release 1.4 at 833 ps.
Where the ECO moved nothing, release 1.2's figure is release 1.1's (run
closure-16). Release 1.4's figures are those of run spare-1, whose DEF the
release build repeated byte for byte; their commits are in the releases
table. Release 1.3's figures are in its release record. Paths through the
SRAMs, the power and the drop rest on the SRAM's typical-only views and are
estimates.

| Target | Specified | Release 1.2 | Release 1.4 (833 ps, spare cells) | Run record |
|---|---|---|---|---|
| Core clock | 889 ps, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF | setup +19.4 ps at SS, hold +5.6 ps at FF in modes func and shift, met at SS, TT and FF | 833 ps (same uncertainty and OCV): setup +20.2 ps at SS, hold +5.5 ps at FF in modes func and shift, met at SS, TT and FF (spare-1) | eco-1, Release 1.2, spare-1 |
| Hold kept for the parent | 5 ps at FF | +5.6 ps (scan link `u_core.u_norm.error_q[7]` to `u_core.u_norm.error_q[9]`), +22.5 ps at the 7 ends of the edit | +5.5 ps (lane input `lane_data[130]` to `u_core.g_lane[4].u_capture.word_q[2]`); no spare flop's scan link among the five worst ends, all above +6.3 ps (spare-1) | closure-16, eco-1, spare-1 |
| Scan | 100 MHz shift, eight chains, clock gating | shift mode met; 10,797 flops in chains of 1,349 and 1,350, every bit shifted through; 32 clock gates | shift mode met; 10,929 flops, 132 of them spare, in chains of 1,366 and 1,367, every bit shifted through; 32 clock gates (spare-1) | eco-1, closure-16, spare-1 |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | constrained from the mean clock arrival; port registers within 5.4 ps of it at every corner (limit 44 ps) | lanes and test 375 ps, phases 417 ps, configuration 460 ps; port registers within 7.3 ps of the mean (limit 41.65 ps) (spare-1) | closure-16, spare-1 |
| Clock insertion and skew from `clk` | at most 350 ps and 80 ps | 231.7 ps and 13.2 ps at SS (sign-off skew 14.4 ps at its worst corner) | 248.5 ps (at an SRAM clock pin) and 16.8 ps at SS (sign-off skew 16.3 ps) (spare-1) | eco-1, closure-16, spare-1 |
| Clock slew | at most 60 ps at TT | 30.1 ps | 30.1 ps (spare-1) | closure-16, spare-1 |
| Clock latency from `clk` | to match the lanes' clock latency | mean 195.4 ps at SS and 124.9 ps at FF, to which the chip balances its own tree | mean 205.0 ps at SS and 129.0 ps at FF (spare-1) | closure-16, eco-1, spare-1 |
| Vt mix | SLVT at most 28% of cells | 23.4% LVT, 66.7% RVT, 9.9% SLVT of 66,737 cells | 26.3% LVT, 60.6% RVT, 13.1% SLVT of 69,744 cells (spare-1) | Release 1.2, spare-1 |
| Utilization and outline | 48% at the start, 1.5:1 | 48.0% at the floorplan (48.8% routed); core 192.672 x 128.250 um, die 193.752 x 129.330 um (25,058 um2, 1.498:1) | 48.1% at the floorplan as release 1.3, 48.2% placed with the spares (49.3% routed); same core and die (spare-1) | outline-16, closure-16, spare-1 |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met, and unchanged by the ECO | met, the 874 pins equal to release 1.3's in the DEF and LEF (spare-1) | closure-16, Release 1.2, spare-1 |
| Routing layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 (spare-1) | closure-16, spare-1 |
| Static IR drop | 3% per rail at SS, 3 mW per SRAM | SS 2.61% VDD (16.4 mV of 0.63 V), 2.63% VSS; TT 2.34%, 2.42%; FF 2.27%, 2.38% | SS 2.52% VDD (15.9 mV), 2.23% VSS; TT 2.36%, 2.08%; FF 2.43%, 2.12%, with M9 straps at 6.0 um a pair (spare-1) | eco-1, Release 1.2, spare-1 |
| Power at the workload | no limit | 112.95 mW at TT (estimate); SS 105.8 mW, FF 124.9 mW | 118.77 mW at TT (estimate); SS 111.4 mW, FF 131.6 mW (spare-1) | eco-1, spare-1 |
| Error-to-phase latency | at most 18 cycles beyond the delay | 16 cycles | 16 cycles (spare-1, sign-off bench) | Release 1.2 (sign-off bench), spare-1 |
| Throughput | one word in and one phase out per subcarrier per cycle | 100% | 100% (spare-1, sign-off bench) | Release 1.2 (sign-off bench), spare-1 |
| Loop registers | close at 889 ps with no retiming, no load added by the ECO | `theta_q` +25.4 ps, `freq_q` +84.4 ps, `acc_q` +13.7 ps (placement estimate of wires), each bit kept by name, no exception | at 833 ps: `theta_q` +52.3 ps, `freq_q` +84.1 ps, `acc_q` +35.4 ps (placement estimate of wires), each bit kept by name, no exception (spare-1) | eco-1, spare-1 |
| Cells | about 60,000 synthesized and 65,000 placed; synthesized at most 120,000 | 60,630 synthesized, 66,737 placed | release 1.3's netlist of 60,962 cells; 69,744 placed, 1,056 of them spare (spare-1) | eco-1, spare-1 |
| Frequency-limit flag | `status` bit 1, set in every cycle at a limit, cleared by a read that covers `status` | run `limit_flag` bit-exact against the patched model, with the eleven released runs; 506 of 506 lines and 216 of 216 branches covered | release 1.3's sources; the twelve runs bit-exact, 506 of 506 lines and 216 of 216 branches covered (spare-1) | eco-1, spare-1 |
| ECO goals | 15 cells added, none removed, 37 to 40 nets rerouted | 15, 0 and 38; only the flag's flop is a new clock sink | not applicable: a new layout | eco-1, Release 1.2 |
| Spare cells | groups within 25 um of every standard cell, in the lane band and north band and among the registers of `u_cfg`, `u_regs` and `u_loop`, tied and kept, flops on the tree and the chains | not applicable | 66 groups, 1,056 cells, 111.6 um2; largest distance 21.3 um; the spare check's 14 items passed on the tree and final layouts (spare-1) | spare-1, spare-trial |
| DRC | no marker beyond a stock block's | none in the 7 windows that the ECO changed, over 2 draws; the other 253 rest on release 1.1's 25 draws | none in all 260 windows over 24 draws (spare-1's build, whose DEF the release build repeated) | Release 1.2, Release 1.1, Release 1.4 |
| Hand-off views | usable alone at the integrator's | read alone at SS and FF; shipped Liberty models within 4.1 ps of the flat block per port group (0.46 ps as written from commit 6371ec5); 874 LEF pins match the DEF | read alone at SS and FF at 833 ps; Liberty models within 0.53 ps of the flat block per port group; 874 LEF pins match (spare-1) | Release 1.2, spare-1 |

## Releases

| Release | Configuration | Sign-off | Built from | Figures recorded in | Final DEF SHA-256 | Run records |
|---|---|---|---|---|---|---|
| 1.0 | `cpr`, 12 subcarriers | `SIGNOFF PASS cpr: 29 passed` | deb393a | 1e493e2 | 9468fdf7... | Release 1.0, Closure layout |
| 1.1 | `cpr16`, 16 subcarriers | `SIGNOFF PASS cpr16: 29 passed` | ccca325 | 8aaf8dd | 7ab3c80e... | Release 1.1, Closure layout at sixteen subcarriers |
| 1.2 | `cpr16_eco1`, release 1.1 with ECO 1 | `SIGNOFF PASS cpr16_eco1: 30 passed` | 43baa72 | bd5b932 | d16c78ee... | Release 1.2, eco-1 |
| 1.3 | `cpr16_1200`, `cpr16` at 833 ps | `SIGNOFF PASS cpr16_1200: 29 passed` | 75a8da0 | 49c6898 | 01782809... | Release 1.3, closure-1200, pass-1200, trial-1200 |
| 1.4 | `cpr16_1200_spare`, release 1.3 with 66 spare groups | `SIGNOFF PASS cpr16_1200_spare: 29 passed` | c0c292f | ccb14a0 | 0334e9a5... | Release 1.4, spare-1, spare-trial |

Each release was built by `make signoff` from a fresh clone with an empty
build folder and passed the sign-off command's release run on the same
layout. On the clone of release 1.4, `make gds` for `cpr`, `cpr16`,
`cpr16_eco1` and `cpr16_1200` also rebuilt the DEFs of releases 1.0 to 1.3
byte for byte. What was closed and what stays open for releases 1.0, 1.1
and 1.3 is in their release records. `make handoff CONFIG=cpr16_eco1` writes the views of release 1.2
(GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) under
build/cpr16_eco1/handoff, `make handoff CONFIG=cpr16_1200` those of release
1.3 under build/cpr16_1200/handoff, and `make handoff
CONFIG=cpr16_1200_spare` those of release 1.4 under
build/cpr16_1200_spare/handoff.

## Open for release 1.2

- The flag has no mutant figure, since sign-off's draw of 30 mutants does
  not reach it. It rests on the run `limit_flag`, on coverage, on the edit's
  own check of 8,192 patterns and on the equivalence proofs.
- DRC was drawn again only over the 7 windows that the ECO changed. Sign-off's
  drc check does not judge markers in rules that stock blocks also break
  (21,033 in 12 rules in the whole run's draw).
- Sign-off's RTL comparison rests on 20,000 random cycles for 1,630 of 33,871
  compare points (the estimators' shadow weights and the column sums).
- Mutant number 16 (a stuck mask bit in the reciprocal's divider) survives,
  argued in the specification's Test section.
- Hold at FF has +5.6 ps against the 5 ps kept for the parent, and the block
  has not been timed flat in a parent.
- The Liberty models shipped with release 1.2 read the configuration inputs'
  setup at SS 4.10 ps below the flat block, on the safe side, because the
  layout tool counted two gate inputs on one signal as switching together.
  Views written from commit 6371ec5 on time them one at a time and agree
  within 0.46 ps (integration notes, Liberty model accuracy).
- The trunk's double spacing rests on the own check `make trunk-spacing`.
  Its bad inputs and the hand-off check's need a routed layout, so they run
  in `make faults` and not in CI.
- Scan capture cycles are not simulated. In mode `shift` the 256 scan
  endpoints behind clock gates are timed in a stand-in session with `scan_en`
  free, which also times paths that the mode does not have.
- The nearest two bumps are 17.4 um apart, and the chip must run the drop
  again on its own bump map.

## Open for release 1.4

- Hold at FF has +5.5 ps against the 5 ps kept for the parent, on a lane
  input, and the block has not been timed flat in a parent.
- The spare groups are placed, tied and checked, and no metal-only change has
  used one yet. Such a change keeps every cell of release 1.4 in its place
  and is judged as `base_layers` in its own sign-off configuration. The use
  of this layout at 889 ps is not claimed without a sign-off run at 889 ps.
- A unit's region is taken as the middle 80% of its registers in x and y,
  which stands in for the unit's placement region.
- Power and drop rest on the SRAM's typical-only views and on the bump sites
  of `cpr16` (feed points checked on this layout by `make power-sources`);
  the nearest two bumps are 16.8 um apart, and the chip must run the drop
  again on its own bump map.
- The netlist is release 1.3's, synthesized with bounds of 790 ps on the
  `theta_q` and `acc_q` sums beside the released 889 ps constraints.
- Through the Liberty models, configuration hold at SS and FF and lane setup
  at SS and FF read up to 0.33 ps more slack than the flat block.
- Sign-off's RTL comparison rests on 20,000 random cycles for 1,634 of 33,990
  compare points, and mutant number 16 survives, as for release 1.3. The
  spare flops have no RTL counterpart; equivalence holds `scan_en` at 0, and
  only the scan shift reaches them.
- The drc check's unjudged markers come to 21,712 in 13 stock rules in the
  whole run's draw. The 13th, LIG.LISD.S.7, is new against release 1.3: the
  flow's deck marks it 4 times inside each of the kit's TIELO and TIEHI
  cells, and each spare group has one of each.
- Scan capture, the trunk spacing and the bad inputs that run only in `make
  faults` stand as for release 1.2.

## Building and testing

The project needs the ASAP7 platform of the open flow scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, the sign-off command `signoff`, and the
tools for synthesis, the router, the simulator and equivalence, whose versions
and steps are in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS`
from `signoff` counts as signed off. Targets serve `cpr` unless `CONFIG` names
`cpr16`, `cpr16_eco1`, `cpr16_1200` or `cpr16_1200_spare`, each built under
build/CONFIG. `cpr16_1200_spare` shares the patched sources and the netlist of
`cpr16_1200` under build/cpr16_1200.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing |
| `make synth` | synthesis of the configuration's RTL |
| `make place`, `cts`, `route`, `final`, `gds` | the layout, one stage after another |
| `make eco` (`CONFIG=cpr16_eco1`) | ECO 1 on the routed database of release 1.1 |
| `make handoff`, `handoff-check` | the hand-off views and their check |
| `make signoff` | the whole flow from the committed files to GDS and views, the sign-off command and every own check |
| `make release` | the sign-off command's release run on the layout that `make signoff` left |
| `make own-checks`, `faults` | the checks that the sign-off command does not make (scan shift, four-state, floorplan, clock tree and latency, trunk spacing, Vt mix, loop registers, hand-off views, worst paths, and spare cells where the level has them), and their bad inputs |
| `make check-spares`, `spare-faults`, `spare-table` (`CONFIG=cpr16_1200_spare`) | the spare check on a stage's database (`SPARE_STAGE=4_global_place`, `6_cts` or `final`), its two bad inputs, and the integration notes' table of groups |
| `make picture` | the layout picture |

On a fresh clone of commit 00ec2cd with an empty HOME, `.ci/run` ended on
`34 passed, 0 failed` in 18 minutes: the sources, bench, coverage and mutants
of each configuration, the flow through global placement with its
equivalence proof, early sign-off run and floorplan check for `cpr`, `cpr16`,
`cpr16_1200` and `cpr16_1200_spare`, the early run of `cpr16_eco1` on its
synthesized netlist, the spare check with its two bad inputs, and the own
checks' bad inputs, four-state runs and scan shift of `cpr` and `cpr16`.

## Documents

- [Carrier phase recovery: specification](doc/spec.rst), with its floorplan, clocking and budgets
- [Carrier phase recovery: interface](doc/interface.rst), with the ports, registers and packet format
- [Carrier phase recovery: integration notes](doc/integration.rst), with the views, clock latency and Liberty model accuracy
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst), with the release records [Release 1.0](runs/release-1.0.rst), [Release 1.1](runs/release-1.1.rst), [Release 1.2](runs/release-1.2.rst), [Release 1.3](runs/release-1.3.rst) and [Release 1.4](runs/release-1.4.rst)
