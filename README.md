# Ouachita-CPR

Ouachita-CPR is the carrier phase recovery block of a 400G coherent DSP, a
flat ASAP7 hard macro clocked by `core_clk` on port `clk` at 1.125 GHz
(889 ps). Each of the sixteen subcarrier lanes delivers an error word in every
cycle. The block realigns the lanes in SRAM delay lines, one SRAM per pair,
weights each subcarrier by its inverse noise variance, tracks the common phase
error with a second-order loop and a residual tracker per subcarrier, and
returns a phase to every derotator in every cycle. The chip instantiates
`cpr16` as release 1.7: release 1.1 with ECO 1, the frequency-limit flag
(`status` bit 1), which made release 1.2, and ECO 3, the synchronised reset
assertion. Its faster speed grade instantiates release 1.8: the same function
implemented again at 1.2 GHz (833 ps) as release 1.3, laid out again with 66
groups of spare cells as release 1.4, changed in the metal layers alone by
ECO 2, which adds the frequency freeze (`loop_control` bit 2) from those
spare cells, as release 1.5, and by ECO 3. The 889 ps grade has no spare
cells and does not have the freeze. ECO 3 makes the reset synchroniser's
second stage take the assertion of `rst_n` at a clock edge, so that every
region and port enters reset in the same cycle; releases 1.0 to 1.5 keep the
race that it mends. A second chip of the family, with twenty lanes, takes the
derivative `cpr20`: release 1.5's function with ECO 3 at twenty subcarriers
and 889 ps on an outline of its own, laid out with spare cells. It is signed
off, and its closure and release as 1.6 are still to come.

![Routed layout of release 1.5](doc/layout-cpr16-1200-eco2.png)

The routed `cpr16` of release 1.5 (run eco-2), with fill and the supply grid
hidden. It was drawn by `make picture CONFIG=cpr16_1200_eco2` on the build of
run eco-2, whose final DEF the release build repeated byte for byte, and
scaled to 800 pixels wide in 128 colours by ImageMagick. Lanes enter on the
south edge and phases leave on the north edge. Configuration, scan and the
clock use the east edge, and the four SRAM couples stand near the south
edge. Every cell stands where release 1.4 has it; the 66 nets that ECO 2
rerouted near the centre are too few to pick out at this scale. Release 1.8
is this layout with two nets at the east end rerouted by ECO 3.

## Targets and results

Releases 1.2 and 1.5 meet every target at sign-off, release 1.5 at 833 ps,
and so do releases 1.7 and 1.8, which keep their figures but for the reset
and the items of the section on ECO 3 below.
Where the ECO moved nothing, release 1.2's figure is release 1.1's (run
closure-16). Release 1.5's figures are those of run eco-2 and of its release
build, whose DEF repeated run eco-2's byte for byte; their commits are in the
releases table. The figures of releases 1.3 and 1.4 are in their release
records. Paths through the SRAMs, the power and the drop rest on the SRAM's
typical-only views and are estimates.

| Target | Specified | Release 1.2 | Release 1.5 (833 ps, ECO 2 on release 1.4) | Run record |
|---|---|---|---|---|
| Core clock | 889 ps, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF | setup +19.4 ps at SS, hold +5.6 ps at FF in modes func and shift, met at SS, TT and FF | 833 ps (same uncertainty and OCV): setup +20.2 ps at SS, hold +5.4 ps at FF in modes func and shift, met at SS, TT and FF (eco-2) | eco-1, Release 1.2, eco-2 |
| Hold kept for the parent | 5 ps at FF | +5.6 ps (scan link `u_core.u_norm.error_q[7]` to `u_core.u_norm.error_q[9]`), +22.5 ps at the 7 ends of the edit | +5.4 ps (lane input `lane_data[130]` to `u_core.g_lane[4].u_capture.word_q[2]`, release 1.4's worst end); +54.5 ps or more at the 27 register ends of the change in the stage's reads at FF (eco-2) | closure-16, eco-1, eco-2 |
| Scan | 100 MHz shift, eight chains, clock gating | shift mode met; 10,797 flops in chains of 1,349 and 1,350, every bit shifted through; 32 clock gates | shift mode met; 10,929 flops in chains of 1,366 and 1,367 as in release 1.4, every bit shifted through, the freeze register a spare flop in its chain place; 32 clock gates (Release 1.5) | eco-1, closure-16, Release 1.5 |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | constrained from the mean clock arrival; port registers within 5.4 ps of it at every corner (limit 44 ps) | lanes and test 375 ps, phases 417 ps, configuration 460 ps; port registers within 7.3 ps of the mean (limit 41.65 ps) (eco-2) | closure-16, eco-2 |
| Clock insertion and skew from `clk` | at most 350 ps and 80 ps | 231.7 ps and 13.2 ps at SS (sign-off skew 14.4 ps at its worst corner) | 248.5 ps (at an SRAM clock pin) and 16.8 ps at SS (sign-off skew 16.3 ps), the tree of release 1.4 (Release 1.5) | eco-1, closure-16, Release 1.5 |
| Clock slew | at most 60 ps at TT | 30.1 ps | 30.1 ps (eco-2) | closure-16, eco-2 |
| Clock latency from `clk` | to match the lanes' clock latency | mean 195.4 ps at SS and 124.9 ps at FF, to which the chip balances its own tree | mean 205.0 ps at SS and 129.0 ps at FF, as release 1.4 (Release 1.5) | closure-16, eco-1, Release 1.5 |
| Vt mix | SLVT at most 28% of cells | 23.4% LVT, 66.7% RVT, 9.9% SLVT of 66,737 cells | 26.3% LVT, 60.6% RVT, 13.1% SLVT of 69,744 cells, every cell release 1.4's (eco-2) | Release 1.2, eco-2 |
| Utilization and outline | 48% at the start, 1.5:1 | 48.0% at the floorplan (48.8% routed); core 192.672 x 128.250 um, die 193.752 x 129.330 um (25,058 um2, 1.498:1) | release 1.4's cells in release 1.4's places, 49.3% routed; same core and die (eco-2) | outline-16, closure-16, eco-2 |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met, and unchanged by the ECO | met, the 874 pins unchanged by the change (eco-2) | closure-16, Release 1.2, eco-2 |
| Routing layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7; the change's shapes on M1 to M7 and V1 to V6, M8, M9 and the vias above M7 unchanged (eco-2) | closure-16, eco-2 |
| Static IR drop | 3% per rail at SS, 3 mW per SRAM | SS 2.61% VDD (16.4 mV of 0.63 V), 2.63% VSS; TT 2.34%, 2.42%; FF 2.27%, 2.38% | SS 2.52% VDD (15.9 mV), 2.23% VSS; TT 2.36%, 2.08%; FF 2.43%, 2.12%, as release 1.4 (eco-2, Release 1.5) | eco-1, Release 1.2, Release 1.5 |
| Power at the workload | no limit | 112.95 mW at TT (estimate); SS 105.8 mW, FF 124.9 mW | 118.77 mW at TT (estimate); SS 111.4 mW, FF 131.6 mW, as release 1.4 (eco-2, Release 1.5) | eco-1, Release 1.5 |
| Error-to-phase latency | at most 18 cycles beyond the delay | 16 cycles | 16 cycles (eco-2, sign-off bench) | Release 1.2 (sign-off bench), eco-2 |
| Throughput | one word in and one phase out per subcarrier per cycle | 100% | 100% (eco-2, sign-off bench) | Release 1.2 (sign-off bench), eco-2 |
| Loop registers | close at 889 ps with no retiming, no load added by the ECO | `theta_q` +25.4 ps, `freq_q` +84.4 ps, `acc_q` +13.7 ps (placement estimate of wires), each bit kept by name, no exception | at 833 ps: `theta_q` +52.0 ps, `freq_q` +84.2 ps, `acc_q` +35.4 ps (placement estimate of wires), each bit kept by name, no exception (eco-2) | eco-1, eco-2 |
| Cells | about 60,000 synthesized and 65,000 placed; synthesized at most 120,000 | 60,630 synthesized, 66,737 placed | release 1.4's 69,744 placed cells, 25 of its 1,056 spares now in use; the patched RTL resynthesized for the proofs, 60,154 cells (eco-2) | eco-1, eco-2 |
| Frequency-limit flag | `status` bit 1, set in every cycle at a limit, cleared by a read that covers `status` | run `limit_flag` bit-exact against the patched model, with the eleven released runs; 506 of 506 lines and 216 of 216 branches covered | kept; the twelve runs bit-exact on both patches, 512 of 512 lines and 219 of 219 branches covered (eco-2) | eco-1, eco-2 |
| Frequency freeze | `loop_control` bit 2: f kept while theta tracks, loaded with hold by every write to 0x06, hold wins, cleared by reset | not present | the run `loop` bit-exact against the patched model with the freeze cases; the edit equal to the resynthesized netlist at 12,290 of 12,290 endpoints; sign-off equivalence over 10,918 registers, the own proof with the spare flop named as the RTL register (eco-2, Release 1.5) | eco-2, Release 1.5 |
| ECO goals | ECO 1: 15 cells added, none removed, 37 to 40 nets rerouted; ECO 2: no cell added, removed, moved or resized, nets rerouted within its connection list | 15, 0 and 38; only the flag's flop is a new clock sink | in the metal layers alone: 0 cells added, removed, moved or resized, 66 nets rerouted against the connection list's 66 (eco-2) | eco-1, Release 1.2, eco-2 |
| Spare cells | groups within 25 um of every standard cell, in the lane band and north band and among the registers of `u_cfg`, `u_regs` and `u_loop`, tied and kept, flops on the tree and the chains | not applicable | 25 cells of 8 groups used, at most one NAND2, NOR2 and INV from a group and an AND2 and OR2 from group 5_3; largest distance to a group that keeps a free cell of every kind 21.3 um over 65 of 66; the spare check's 17 items passed with the connection list (eco-2, Release 1.5) | spare-1, eco-2 |
| DRC | no marker beyond a stock block's | none in the 7 windows that the ECO changed, over 2 draws; the other 253 rest on release 1.1's 25 draws | none in all 260 windows over 23 draws on the changed layout, the 31 windows that the change touched among them (eco-2's build, whose DEF the release build repeated) | Release 1.2, Release 1.1, Release 1.5 |
| Hand-off views | usable alone at the integrator's | read alone at SS and FF; shipped Liberty models within 4.1 ps of the flat block per port group (0.46 ps as written from commit 6371ec5); 874 LEF pins match the DEF | read alone at SS and FF at 833 ps; Liberty models within 0.53 ps of the flat block per port group; 874 LEF pins match, the LEF equal to release 1.4's (Release 1.5) | Release 1.2, Release 1.5 |

## ECO 3, the synchronised reset assertion

Releases 1.0 to 1.5 clear both stages of the reset synchroniser, and 39
registers without a clear (the region registers, the port copies and the
configuration port registers) sample the second stage, so a fall of `rst_n`
shortly before an edge can reach some of them in time and others not. A port
can then be ready for a cycle in which the logic behind it is in reset. ECO 3
takes the clear off the second stage in the metal layers of releases 1.2 and
1.5 (levels `cpr16_eco3` and `cpr16_1200_eco3`): its `RESETN` moves to the
tie-high net of its `SETN`, and the two nets are rerouted. `cpr20` is
synthesized with the same patch and was laid out again (run reset-20). The
figures below come from run eco-3 (commits b559887 to eb91dbb, the same layouts); every
other figure of the table above holds for releases 1.7 and 1.8 as for 1.2 and
1.5, since their sign-off figures, cells and supply shapes are unchanged.

| Target | Specified | Release 1.7 (`cpr16_eco3`) | Release 1.8 (`cpr16_1200_eco3`) |
|---|---|---|---|
| Reset | no port accepts a transfer while the logic behind it is in reset | every region and port enters reset at one edge, two cycles after `rst_n` falls; `make reset-check`: `rst_n` clears the first stage alone, sampled by the second stage alone | the same |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS cpr16_eco3: 29 passed` with `--record` | `SIGNOFF PASS cpr16_1200_eco3: 29 passed` with `--record` |
| Core clock and hold kept for the parent | setup and hold met at SS, TT and FF in both modes, 5 ps of hold at FF | setup +19.4 ps at SS, hold +5.6 ps at FF, as release 1.2; +19.5 ps at the second stage and the 39 registers behind it | setup +20.2 ps at SS, hold +5.4 ps at FF, as release 1.5; +21.6 ps at the second stage and behind it |
| ECO goals | no cell added, removed, moved or resized; 2 to 5 nets rerouted | 0, 0, 0, 0 and 2 nets; frozen check 11 of 11 (ports, pins, pin order, outline, base layers, clock tree, M8, M9, V7 to V9) | the same |
| Bench | the twelve runs bit-exact, full coverage | twelve runs with the entry, short-pulse and scan-mode checks, 506 of 506 lines and 216 of 216 branches; mutants 29 of 30 and 20 of 20 | twelve runs, 512 of 512 lines and 219 of 219 branches; mutants 29 of 30 and 20 of 20 |
| Static IR drop and power | 3% per rail at SS | SS 2.61% VDD, 2.63% VSS at 105.76 mW; TT 2.34%, 2.42% at 112.95 mW; FF 2.27%, 2.38% at 124.90 mW, release 1.2's | TT 2.36%, 2.08% at 118.77 mW; SS and FF not run again (release 1.5's: SS 2.52%, 2.23%; FF 2.43%, 2.12%) |
| DRC | no marker beyond a stock block's | none in the one changed window (19:3), drawn by seed 10520, and none in the whole run's 52 windows | none in the two changed windows (18:3, 19:3), drawn by seeds 6111 and 2279, and none in the whole run's 52 windows |
| Hand-off views | usable alone at the integrator's | 35 of 35 items; Liberty models within 0.46 ps of the flat block per port group; 874 LEF pins match; the model's SDC bounds `rst_n` from its port | 35 of 35 items; Liberty models within 0.53 ps; 874 LEF pins match |

## Releases

| Release | Configuration | Sign-off | Built from | Figures recorded in | Final DEF SHA-256 | Run records |
|---|---|---|---|---|---|---|
| 1.0 | `cpr`, 12 subcarriers | `SIGNOFF PASS cpr: 29 passed` | deb393a | 1e493e2 | 9468fdf7... | Release 1.0, Closure layout |
| 1.1 | `cpr16`, 16 subcarriers | `SIGNOFF PASS cpr16: 29 passed` | ccca325 | 8aaf8dd | 7ab3c80e... | Release 1.1, Closure layout at sixteen subcarriers |
| 1.2 | `cpr16_eco1`, release 1.1 with ECO 1 | `SIGNOFF PASS cpr16_eco1: 30 passed` | 43baa72 | bd5b932 | d16c78ee... | Release 1.2, eco-1 |
| 1.3 | `cpr16_1200`, `cpr16` at 833 ps | `SIGNOFF PASS cpr16_1200: 29 passed` | 75a8da0 | 49c6898 | 01782809... | Release 1.3, closure-1200, pass-1200, trial-1200 |
| 1.4 | `cpr16_1200_spare`, release 1.3 with 66 spare groups | `SIGNOFF PASS cpr16_1200_spare: 29 passed` | c0c292f | ccb14a0 | 0334e9a5... | Release 1.4, spare-1, spare-trial |
| 1.5 | `cpr16_1200_eco2`, release 1.4 with ECO 2 in the metal layers | `SIGNOFF PASS cpr16_1200_eco2: 30 passed` | e887085 | ce3b7c5 | 4967ddcc... | Release 1.5, eco-2 |
| 1.7 | `cpr16_eco3`, release 1.2 with ECO 3 in the metal layers | `SIGNOFF PASS cpr16_eco3: 30 passed` | eb91dbb | 80e9718 | 5427a6d0... | Release 1.7, eco-3 |
| 1.8 | `cpr16_1200_eco3`, release 1.5 with ECO 3 in the metal layers | `SIGNOFF PASS cpr16_1200_eco3: 30 passed` | eb91dbb | 80e9718 | 29da8130... | Release 1.8, eco-3 |

Releases 1.0 to 1.5 were each built by `make signoff` from a fresh clone
with an empty build folder and passed the sign-off command's release run on
the same layout. Releases 1.7 and 1.8 were built step by step in the
project's checkout from an empty build folder (`make gds`, the whole sign-off
run with `--record`, the own checks, the views and the release run), and a
fresh clone of commit eb91dbb rebuilt their final DEFs, Liberty models, SDC
files and LEFs byte for byte with `make gds` and `make handoff`. Release 1.6 is reserved for `cpr20`. On the clone of release 1.4, `make gds` for `cpr`, `cpr16`,
`cpr16_eco1` and `cpr16_1200` also rebuilt the DEFs of releases 1.0 to 1.3
byte for byte, and from a clone of release 1.5's tree `make gds` rebuilt
those of releases 1.0 to 1.3 again and `make signoff CONFIG=cpr16_1200_eco2`
that of release 1.4. What was closed and what stays open for releases 1.0,
1.1, 1.3 and 1.4 is in their release records. `make handoff CONFIG=cpr16_eco1` writes the views of release 1.2
(GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) under
build/cpr16_eco1/handoff, `make handoff CONFIG=cpr16_1200` those of release
1.3 under build/cpr16_1200/handoff, and `make handoff
CONFIG=cpr16_1200_spare` those of release 1.4 under
build/cpr16_1200_spare/handoff, and `make handoff CONFIG=cpr16_1200_eco2`
those of release 1.5 under build/cpr16_1200_eco2/handoff, and `make handoff
CONFIG=cpr16_eco3` and `CONFIG=cpr16_1200_eco3` those of releases 1.7 and 1.8
under build/cpr16_eco3/handoff and build/cpr16_1200_eco3/handoff.

## Open for release 1.2

- Release 1.2 keeps the reset race that ECO 3 mends (`make reset-check`
  fails on its netlist); the chip takes release 1.7 in its place.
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

## Open for release 1.5

- Release 1.5 keeps the reset race that ECO 3 mends; the chip takes release
  1.8 in its place.
- Hold at FF has +5.4 ps against the 5 ps kept for the parent, on the lane
  input where release 1.4 has +5.5 ps, and the block has not been timed flat
  in a parent.
- The change has no mutant figure, since sign-off's draw of 30 mutants does
  not reach it. It rests on the run `loop`, on coverage, on the edit's own
  check of 8,192 patterns and on the equivalence proofs.
- The project's own equivalence proof needs the used spare flop named as the
  RTL register in the proof's copy of the netlist (tools/); without the name
  it gives no answer. Sign-off's equivalence pairs them by itself.
- The plan's frequency enable apart from the phase registers does not exist
  in the netlist: its three nets also feed 31 pins of the phase registers,
  which moved to an AND2 and OR2 of group 5_3, a kind that a group holds
  once. The reach stays 21.3 um over the 65 groups that keep a free cell of
  every kind.
- The mapping's order and weights were found by trials on this layout (run
  eco-2); hold repair with spare cells has not run, since no end needed it.
- The slowest edge in the block is a spare gate's input at 279 ps at SS
  against the 320 ps limit, where the read strobe's NAND2xp5 drives four
  slots.
- The drc check does not judge markers in the 13 rules that stock blocks also
  break (21,727 in the whole run's draw).
- Power and drop rest on the SRAM's typical-only views and on the bump sites
  of `cpr16`; the chip must run the drop again on its own bump map.
- Through the Liberty models, configuration hold and lane setup read up to
  0.33 ps more slack than the flat block.
- Sign-off's RTL comparison rests on 20,000 random cycles for 1,635 of 33,992
  compare points, and mutant number 16 survives, as for release 1.4.
- Release 1.4's open items are in its release record; scan capture, the
  trunk spacing and the bad inputs that run only in `make faults` stand as
  for release 1.2.

## Open for releases 1.7 and 1.8

- The testbench is zero-delay and cannot show the race that ECO 3 mends. The
  reset check reads structure and judges each gate alone, and the release's
  timing at the first stage is sign-off's recovery check. The metastability
  of the second stage, which has a cycle to settle, is not quantified.
- In scan mode the logic enters reset a cycle before the ports close, a rule
  for the tester (specification, Reset).
- ECO 3 has no mutant figure of its own, since sign-off's draw does not reach
  the synchroniser.
- The project's own proof of each final netlist against the patched RTL ends
  without an answer (104 compare points undecided in 1,800 s for release 1.7,
  no relation found for release 1.8), so `make own-checks` fails that one
  step. The final netlists rest on sign-off's equiv check against the
  resynthesized patched netlists, which the project's proof ties to the
  patched RTL, and on sign-off's rtl check.
- Power and drop at SS and FF were not run again for release 1.8; no cell or
  supply shape changed, and its TT figures equal release 1.5's.
- DRC was drawn again over the changed windows only; the other windows rest on
  the draws of releases 1.2 and 1.5.
- The open items of releases 1.2 and 1.5 above stand for releases 1.7 and 1.8.

## Twenty subcarriers (`cpr20`)

`cpr20` holds `cpr` at twenty subcarriers as `u_core`, with ten SRAMs in
five back-to-back couples, built from the sources patched with the ECO 1,
ECO 2 and ECO 3 patches, so it has `status` bit 1, `loop_control` bit 2 and
the synchronised reset assertion. Its outline was fixed from the trial (run
trial-20), its first full pass (run pass-20) kept the reset fault, and it was
laid out again on the same outline with ECO 3's patch (run reset-20). That
layout gave `SIGNOFF PASS cpr20: 28 passed` on the whole sign-off run with
`--record`, whose row replaces run pass-20's in runs/signoff.csv. The figures
below come from run reset-20, from commit b559887 with the scripts and constraints of the
commits up to 244e689 for its own checks, and the routed layout is in
[doc/layout-cpr20.png](doc/layout-cpr20.png), drawn by `make picture
CONFIG=cpr20` on that build.

| Target | Specified | `cpr20` (run reset-20) |
|---|---|---|
| Core clock | 889 ps, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF | setup +36.3 ps at SS, hold +5.6 ps at FF in modes func and shift, met at SS, TT and FF |
| Hold kept for the parent | 5 ps at FF | +5.6 ps (scan link inside the tracker of `u_core.g_sub[8]`) |
| Reset | no port accepts a transfer while the logic behind it is in reset | every region and port enters reset at one edge; `make reset-check` passes on the final netlist |
| Scan | 100 MHz shift, eight chains, clock gating | 13,462 flops (166 spare) in chains of 1,682 and 1,683, every bit shifted through; the synchroniser's first stage alone off the chains; 40 clock gates |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | met; port registers within 5.6 ps of the mean arrival (limit 44.45 ps) |
| Clock insertion and skew from `clk` | at most 350 ps and 80 ps | 262.8 ps (an SRAM clock pin) and 14.8 ps at SS |
| Clock slew | at most 60 ps at TT | 30.6 ps |
| Clock latency from `clk` | to match the lanes' clock latency | mean 222.3 ps at SS and 142.5 ps at FF |
| Vt mix | SLVT at most 28% of cells | 24.3% LVT, 65.9% RVT, 9.7% SLVT of 84,904 cells |
| Utilization and outline | 48% at the start, 1.5:1 | 49.0% routed; core 214.218 x 142.830 um, die 215.298 x 143.910 um (30,984 um2, 1.496:1), fixed from run trial-20 |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met; 680 south, 340 north, 56 east; lane pins 0.144 um (three M5 tracks) apart |
| Routing layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 |
| Static IR drop | 3% per rail at SS, 3 mW per SRAM | SS 2.01% VDD, 1.86% VSS; TT 1.93%, 1.70%; FF 1.96%, 1.67% |
| Power at the workload | no limit | 138.52 mW at TT (estimate); SS 130.16 mW, FF 152.74 mW |
| Error-to-phase latency and throughput | at most 18 cycles beyond the delay; one word in and one phase out per subcarrier per cycle | 16 cycles and 100% (sign-off bench at 20) |
| Loop registers | close at 889 ps with no retiming | `theta_q` +34.0 ps, `freq_q` +102.4 ps, `acc_q` +42.0 ps (placement estimate of wires), each bit kept by name, no exception |
| Cells | about 75,500 synthesized, at most 151,000 | 74,823 synthesized, 84,904 placed with 1,328 spare cells |
| Spare cells | every standard cell within 25 um of a group | 83 groups, largest distance 20.8 um on the final layout, a group in `u_cfg`, `u_regs` and `u_loop` |
| DRC | no marker beyond a stock block's | none in 223 of 330 windows over seven draws (runs/drc-windows-reset20.csv), 66 of them in the whole run's |
| Hand-off views | usable alone at the integrator's | read alone at SS and FF; Liberty models within 0.66 ps of the flat block per port group; 1,078 LEF pins match |

Closed for `cpr20`: the bench at 20 (twelve runs bit-exact with the reset
checks, 512 of 512 lines and 219 of 219 branches, mutants 30 of 30 and 20 of
20 with no survivor), the trial and the fixed outline, the bump map for five
couples, the reset repair, and the layout of run reset-20 with every own
check, its class timing and the hand-off check's seven bad inputs (all
caught).

## Open for `cpr20`

- Closure and release 1.6: the die area is not yet a goal of the level's
  locked limits, and no release run (`signoff run --release`) was made.
- DRC was drawn clean on 223 of the 330 windows of the new layout over seven
  draws; 107 windows are not drawn. In the seventh draw the window script
  placed two of the 66 cut files in one window, so it counts that draw as 65
  windows and flags it.
- Sign-off's ir check cannot run on a placed DEF (it stops at extraction), so
  the drop that fixed the outline was taken on the trial's routed layout.
- Sign-off's RTL comparison rests on 20,000 random cycles for 2,032 of 41,876
  compare points, and scan capture cycles are not simulated, as for the
  released levels.
- Power and drop rest on the SRAM's typical-only views and on the bump map of
  run pass-20, which the chip must confirm with its own.

## Building and testing

The project needs the ASAP7 platform of the open flow scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, the sign-off command `signoff`, and the
tools for synthesis, the router, the simulator and equivalence, whose versions
and steps are in [tools/README.rst](tools/README.rst). Only `SIGNOFF PASS`
from `signoff` counts as signed off. Targets serve `cpr` unless `CONFIG` names
`cpr16`, `cpr16_eco1`, `cpr16_1200`, `cpr16_1200_spare`, `cpr16_1200_eco2`,
`cpr16_eco3`, `cpr16_1200_eco3` or `cpr20`, each built under build/CONFIG.
`cpr16_1200_spare` shares the patched sources and the netlist of `cpr16_1200`
under build/cpr16_1200, `cpr16_1200_eco2` starts from the final database of
`cpr16_1200_spare`, and `cpr16_eco3` and `cpr16_1200_eco3` start from those of
`cpr16_eco1` and `cpr16_1200_eco2`. `cpr20` has its own
patched sources, netlist and layout under build/cpr20.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs on every landing |
| `make synth` | synthesis of the configuration's RTL |
| `make place`, `cts`, `route`, `final`, `gds` | the layout, one stage after another |
| `make eco` (`CONFIG=cpr16_eco1`) | ECO 1 on the routed database of release 1.1 |
| `make eco` (`CONFIG=cpr16_1200_eco2`) | ECO 2 in the metal layers on the routed database of release 1.4: the mapping onto spare cells and its check, the layout stage, hold at FF per mode and the connection list |
| `make eco` (`CONFIG=cpr16_eco3` or `cpr16_1200_eco3`) | ECO 3 in the metal layers on the routed database of release 1.2 or 1.5: the second synchroniser stage's clear moved to its tie-high net, the two nets routed, hold at FF per mode |
| `make eco-edit` (`CONFIG=cpr16_1200_eco2`) | the mapping and its check alone, on release 1.4's placed database (`EDIT_START`), as CI runs it |
| `make handoff`, `handoff-check` | the hand-off views and their check |
| `make signoff` | the whole flow from the committed files to GDS and views, the sign-off command and every own check |
| `make release` | the sign-off command's release run on the layout that `make signoff` left |
| `make own-checks`, `faults` | the checks that the sign-off command does not make (scan shift, four-state, floorplan, clock tree and latency, trunk spacing, Vt mix, loop registers, hand-off views, worst paths, and spare cells where the level has them), and their bad inputs |
| `make reset-check`, `reset-check-fault` | the reset check on a gate netlist (`RESET_NETLIST`, the final one by default), and its two bad inputs on release 1.1's synthesized netlist |
| `make class-timing` | setup at SS of the half sums, the configuration bus and the broadcasts along the north band, on sign-off's parasitics |
| `make power-sources` (`UPDATE=1` to rewrite) | the bump map over the block and its feed points, compared with the configuration's `[power]` sources |
| `make check-spares`, `spare-faults`, `spare-table` (`CONFIG=cpr16_1200_spare`, `cpr16_1200_eco2` or `cpr20`) | the spare check on a stage's database (`SPARE_STAGE=4_global_place`, `6_cts` or `final`; with ECO 2's connection list on its final layout), its bad inputs, and the integration notes' table of groups |
| `make picture` | the layout picture |

On a fresh clone of commit eb91dbb with an empty HOME, `.ci/run` ended on
`58 passed, 0 failed` in 32 minutes (1,919 s), beside a fresh-clone rebuild of
both ECO 3 levels and their views on the same machine (244e689 had passed the
same 58 in 33 minutes). It runs the sources, bench, coverage
and mutants of each configuration, the flow through global placement with
its equivalence proof, early sign-off run and floorplan check for `cpr`,
`cpr16`, `cpr16_1200`, `cpr16_1200_spare` and `cpr20`, the early runs of
`cpr16_eco1`, `cpr16_1200_eco2`, `cpr16_eco3` and `cpr16_1200_eco3` on their
synthesized netlists with the proofs of the last three, the spare check of
`cpr16_1200_spare` with its two bad inputs and that of `cpr20`, ECO 2's
mapping, reach and edit check on the placed database of `cpr16_1200_spare`,
the reset check on the netlists of the three levels with ECO 3 and its two
bad inputs, and the own checks' bad inputs, four-state runs and scan shift of
`cpr` and `cpr16`. The layout stages of ECO 2 and ECO 3 need the released
routed databases, which CI does not build, so their routing and hold reads
run only in `make gds` and `make signoff`.

## Documents

- [Carrier phase recovery: specification](doc/spec.rst), with its floorplan, clocking and budgets
- [Carrier phase recovery: interface](doc/interface.rst), with the ports, registers and packet format
- [Carrier phase recovery: integration notes](doc/integration.rst), with the views, clock latency and Liberty model accuracy
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst), with the release records [Release 1.0](runs/release-1.0.rst), [Release 1.1](runs/release-1.1.rst), [Release 1.2](runs/release-1.2.rst), [Release 1.3](runs/release-1.3.rst), [Release 1.4](runs/release-1.4.rst) and [Release 1.5](runs/release-1.5.rst), the record of ECO 3 on releases 1.2 and 1.5 ([eco-3](runs/eco-3.rst)) with [Release 1.7](runs/release-1.7.rst) and [Release 1.8](runs/release-1.8.rst), and the records of `cpr20`'s [trial](runs/trial-20.rst), [first full pass](runs/pass-20.rst) and [layout with ECO 3's patch](runs/reset-20.rst)
