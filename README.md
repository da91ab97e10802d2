# Ouachita-CPR

Ouachita-CPR is the carrier phase recovery block of a 400G coherent DSP, a
flat ASAP7 hard macro clocked by `core_clk` on port `clk` at 1.125 GHz
(889 ps). Each of the sixteen subcarrier lanes delivers an error word in every
cycle. The block realigns the lanes in SRAM delay lines, one SRAM per pair,
weights each subcarrier by its inverse noise variance, tracks the common phase
error with a second-order loop and a residual tracker per subcarrier, and
returns a phase to every derotator in every cycle. The chip instantiates
`cpr16` as release 1.2, which is release 1.1 with ECO 1, the frequency-limit
flag (`status` bit 1), and its faster speed grade instantiates release 1.3,
the same function implemented again at 1.2 GHz (833 ps) with the same outline,
pins and bump sites.

![Routed layout of release 1.2](doc/layout-cpr16-eco1.png)

The routed `cpr16` of release 1.2 (run eco-1), with fill and the supply grid
hidden. It was drawn by the rule of `make picture CONFIG=cpr16_eco1` on the
release 1.2 build, whose figures are recorded in commit bd5b932 (final DEF
SHA-256 d16c78ee...), and scaled to 800 pixels wide in 128 colours by
ImageMagick. Lanes enter on the south edge and phases leave on the north
edge. Configuration, scan and the clock use the east edge, and the four SRAM
couples stand near the south edge.

## Targets and results

Releases 1.2 and 1.3 meet every target at sign-off, release 1.3 at 833 ps.
Where the ECO moved nothing, release 1.2's figure is release 1.1's (run
closure-16). Release 1.3's figures are those of run closure-1200, whose DEF
the release build repeated byte for byte; their commits are in the releases
table. Paths through the SRAMs, the power
and the drop rest on the SRAM's typical-only views and are estimates.

| Target | Specified | Release 1.2 | Release 1.3 (833 ps) | Run record |
|---|---|---|---|---|
| Core clock | 889 ps, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF | setup +19.4 ps at SS, hold +5.6 ps at FF in modes func and shift, met at SS, TT and FF | 833 ps (same uncertainty and OCV): setup +17.0 ps at SS, hold +5.5 ps at FF in modes func and shift, met at SS, TT and FF (closure-1200) | eco-1, Release 1.2 |
| Hold kept for the parent | 5 ps at FF | +5.6 ps (scan link `u_core.u_norm.error_q[7]` to `u_core.u_norm.error_q[9]`), +22.5 ps at the 7 ends of the edit | +5.5 ps (scan link `u_core.u_recip.reciprocal_q[9]` to `reciprocal_q[11]`) (closure-1200) | closure-16, eco-1 |
| Scan | 100 MHz shift, eight chains, clock gating | shift mode met; 10,797 flops in chains of 1,349 and 1,350, every bit shifted through; 32 clock gates | shift mode met; 10,797 flops in chains of 1,349 and 1,350, every bit shifted through; 32 clock gates (closure-1200) | eco-1, closure-16 |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | constrained from the mean clock arrival; port registers within 5.4 ps of it at every corner (limit 44 ps) | lanes and test 375 ps, phases 417 ps, configuration 460 ps; port registers within 5.1 ps of the mean (limit 41.65 ps) (closure-1200) | closure-16 |
| Clock insertion and skew from `clk` | at most 350 ps and 80 ps | 231.7 ps and 13.2 ps at SS (sign-off skew 14.4 ps at its worst corner) | 235.8 ps and 13.4 ps at SS (sign-off skew 14.5 ps) (closure-1200) | eco-1, closure-16 |
| Clock slew | at most 60 ps at TT | 30.1 ps | 30.4 ps (closure-1200) | closure-16 |
| Clock latency from `clk` | to match the lanes' clock latency | mean 195.4 ps at SS and 124.9 ps at FF, to which the chip balances its own tree | mean 201.3 ps at SS and 128.9 ps at FF (closure-1200) | closure-16, eco-1 |
| Vt mix | SLVT at most 28% of cells | 23.4% LVT, 66.7% RVT, 9.9% SLVT of 66,737 cells | 28.2% LVT, 60.5% RVT, 11.3% SLVT of 67,898 cells (closure-1200) | Release 1.2 |
| Utilization and outline | 48% at the start, 1.5:1 | 48.0% at the floorplan (48.8% routed); core 192.672 x 128.250 um, die 193.752 x 129.330 um (25,058 um2, 1.498:1) | 48.1% at the floorplan (48.6% routed); same core and die (trial-1200, closure-1200) | outline-16, closure-16 |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met, and unchanged by the ECO | met, pins equal to `cpr16`'s in the LEF (closure-1200) | closure-16, Release 1.2 |
| Routing layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 (closure-1200) | closure-16 |
| Static IR drop | 3% per rail at SS, 3 mW per SRAM | SS 2.61% VDD (16.4 mV of 0.63 V), 2.63% VSS; TT 2.34%, 2.42%; FF 2.27%, 2.38% | SS 2.78% VDD, 2.39% VSS; TT 2.62%, 2.24%; FF 2.71%, 2.32%, with M9 straps at 6.0 um a pair (closure-1200) | eco-1, Release 1.2 |
| Power at the workload | no limit | 112.95 mW at TT (estimate); SS 105.8 mW, FF 124.9 mW | 118.63 mW at TT (estimate); SS 111.2 mW, FF 131.5 mW (closure-1200) | eco-1 |
| Error-to-phase latency | at most 18 cycles beyond the delay | 16 cycles | 16 cycles (closure-1200, sign-off bench) | Release 1.2 (sign-off bench) |
| Throughput | one word in and one phase out per subcarrier per cycle | 100% | 100% (closure-1200, sign-off bench) | Release 1.2 (sign-off bench) |
| Loop registers | close at 889 ps with no retiming, no load added by the ECO | `theta_q` +25.4 ps, `freq_q` +84.4 ps, `acc_q` +13.7 ps (placement estimate of wires), each bit kept by name, no exception | at 833 ps: `theta_q` +15.8 ps, `freq_q` +36.8 ps, `acc_q` +13.7 ps, each bit kept by name, no exception (closure-1200) | eco-1 |
| Cells | about 60,000 synthesized and 65,000 placed; synthesized at most 120,000 | 60,630 synthesized, 66,737 placed | 60,962 synthesized, 67,898 placed; synthesized area 0.35% over release 1.1 after the scan swap (trial-1200) | eco-1 |
| Frequency-limit flag | `status` bit 1, set in every cycle at a limit, cleared by a read that covers `status` | run `limit_flag` bit-exact against the patched model, with the eleven released runs; 506 of 506 lines and 216 of 216 branches covered | same sources; the twelve runs bit-exact, 100% of lines and branches (closure-1200) | eco-1 |
| ECO goals | 15 cells added, none removed, 37 to 40 nets rerouted | 15, 0 and 38; only the flag's flop is a new clock sink | not applicable: a new implementation | eco-1, Release 1.2 |
| DRC | no marker beyond a stock block's | none in the 7 windows that the ECO changed, over 2 draws; the other 253 rest on release 1.1's 25 draws | none in all 260 windows over 24 draws (Release 1.3) | Release 1.2, Release 1.1 |
| Hand-off views | usable alone at the integrator's | read alone at SS and FF; shipped Liberty models within 4.1 ps of the flat block per port group (0.46 ps as written from commit 6371ec5); 874 LEF pins match the DEF | read alone at SS and FF at 833 ps; Liberty models within 0.58 ps of the flat block per port group; 874 LEF pins match (closure-1200) | Release 1.2 |

## Releases

| Release | Configuration | Sign-off | Built from | Figures recorded in | Final DEF SHA-256 | Run records |
|---|---|---|---|---|---|---|
| 1.0 | `cpr`, 12 subcarriers | `SIGNOFF PASS cpr: 29 passed` | deb393a | 1e493e2 | 9468fdf7... | Release 1.0, Closure layout |
| 1.1 | `cpr16`, 16 subcarriers | `SIGNOFF PASS cpr16: 29 passed` | ccca325 | 8aaf8dd | 7ab3c80e... | Release 1.1, Closure layout at sixteen subcarriers |
| 1.2 | `cpr16_eco1`, release 1.1 with ECO 1 | `SIGNOFF PASS cpr16_eco1: 30 passed` | 43baa72 | bd5b932 | d16c78ee... | Release 1.2, eco-1 |
| 1.3 | `cpr16_1200`, `cpr16` at 833 ps | `SIGNOFF PASS cpr16_1200: 29 passed` | 75a8da0 | 49c6898 | 01782809... | Release 1.3, closure-1200, pass-1200, trial-1200 |

Each release was built by `make signoff` from a fresh clone with an empty
build folder and passed the sign-off command's release run on the same
layout. On the clone of release 1.3, `make gds CONFIG=cpr16_eco1` and `make
gds` also rebuilt the DEFs of releases 1.1, 1.2 and 1.0 byte for byte. What
was closed and what stays open for releases 1.0 and 1.1 is in their release
records. `make handoff CONFIG=cpr16_eco1` writes the views of release 1.2
(GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) under
build/cpr16_eco1/handoff, and `make handoff CONFIG=cpr16_1200` those of
release 1.3 under build/cpr16_1200/handoff.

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

## Open for release 1.3

- Hold at FF has +5.5 ps against the 5 ps kept for the parent, on a scan
  link, and the block has not been timed flat in a parent.
- The static drop at SS is 2.78% on VDD against the 3% limit, with the M9
  straps at 6.0 um a pair over the whole die; the plan named closer straps
  over the SRAM band, and the M9 straps, which run north to south, cross it
  whole. Power and drop rest on the SRAM's typical-only views and on the bump
  sites of `cpr16`; the nearest two bumps are 16.8 um apart, and the chip
  must run the drop again on its own bump map.
- Synthesis reads bounds of 790 ps on the `theta_q` and `acc_q` sums beside
  the released 889 ps constraints; these only tighten paths, and sign-off
  times the layout at 833 ps alone (specification, Speed grade at 833 ps).
- Through the Liberty models, configuration hold at FF reads 0.58 ps more
  slack than the flat block, the one group where the model is not on the
  safe side.
- Sign-off's RTL comparison rests on 20,000 random cycles for 1,641 of 33,871
  compare points, and mutant number 16 survives, as for release 1.2.
- Scan capture, the trunk spacing, the drc check's unjudged markers (21,577
  in 12 stock rules in the whole run's draw) and the bad inputs that run only
  in `make faults` stand as for release 1.2.

## Building and testing

The project needs the ASAP7 platform of the open flow scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, the sign-off command `signoff`, and the
tools for synthesis, the router, the simulator and equivalence, whose versions
and steps are in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS`
from `signoff` counts as signed off. Targets serve `cpr` unless `CONFIG` names
`cpr16`, `cpr16_eco1` or `cpr16_1200`, each built under build/CONFIG.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing |
| `make synth` | synthesis of the configuration's RTL |
| `make place`, `cts`, `route`, `final`, `gds` | the layout, one stage after another |
| `make eco` (`CONFIG=cpr16_eco1`) | ECO 1 on the routed database of release 1.1 |
| `make handoff`, `handoff-check` | the hand-off views and their check |
| `make signoff` | the whole flow from the committed files to GDS and views, the sign-off command and every own check |
| `make release` | the sign-off command's release run on the layout that `make signoff` left |
| `make own-checks`, `faults` | the checks that the sign-off command does not make (scan shift, four-state, floorplan, clock tree and latency, trunk spacing, Vt mix, loop registers, hand-off views, worst paths), and their bad inputs |
| `make picture` | the layout picture |

## Documents

- [Carrier phase recovery: specification](doc/spec.rst), with its floorplan, clocking and budgets
- [Carrier phase recovery: interface](doc/interface.rst), with the ports, registers and packet format
- [Carrier phase recovery: integration notes](doc/integration.rst), with the views, clock latency and Liberty model accuracy
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst), with the release records [Release 1.0](runs/release-1.0.rst), [Release 1.1](runs/release-1.1.rst), [Release 1.2](runs/release-1.2.rst) and [Release 1.3](runs/release-1.3.rst)
