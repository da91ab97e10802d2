# Ouachita-CPR

Ouachita-CPR is the carrier phase recovery block of a 400G coherent DSP,
laid out as a flat ASAP7 hard macro with one clock, `core_clk` on port
`clk`, at 1.125 GHz (889 ps). Each subcarrier lane delivers an error word in
every cycle. The block realigns the lanes in SRAM delay lines, weights each
subcarrier by its inverse noise variance, forms a common phase error, and
tracks it with a second-order loop and a residual tracker per subcarrier. A
phase goes back to every derotator in every cycle. One SRAM
(`fakeregfile_128x64`) serves each pair of subcarriers.

The block is one design, with one RTL, specification, reference model and
testbench, built in two configurations, and `cpr16` has had one change after
release, made as an ECO on its routed database:

| Configuration | Top | Subcarriers | SRAMs | Placed cells | Status |
|---|---|---|---|---|---|
| `cpr` | `cpr` | 12 (12 of the chip's 16 lanes) | 6 | 49,663 | release 1.0, signed off |
| `cpr16` | `cpr16` | 16 (all 16 lanes) | 8 | 66,722 | release 1.1, signed off |
| `cpr16_eco1` | `cpr16` | 16 (all 16 lanes) | 8 | 66,737 | release 1.2: release 1.1 with ECO 1, the frequency-limit flag (`status` bit 1), signed off |

Release 1.0 is the `cpr` layout of run closure-12, built by `make signoff`
from a fresh clone at commit deb393a and signed off there (`SIGNOFF PASS`),
then by the sign-off command's release run on the same layout. `make signoff`
still rebuilds its DEF byte for byte (SHA-256 9468fdf7...). Release 1.1 is
the `cpr16` layout of run closure-16. `make signoff CONFIG=cpr16` from a fresh
clone at commit ccca325 rebuilt that layout's DEF byte for byte (SHA-256
7ab3c80e...) and signed it off (`SIGNOFF PASS`), and the sign-off command's
release run on the same layout passed with its record compared (run record,
Release 1.1). Release 1.2 is release 1.1 with ECO 1, which adds bit 1 of
`status`, a flag that holds every cycle in which the loop frequency was at a
limit until a read reports it. `make signoff CONFIG=cpr16_eco1` from a fresh
clone at commit 43baa72 rebuilt release 1.1, applied the ECO and signed it off
at level `cpr16_eco1` (`SIGNOFF PASS`, with its frozen check and goals), and
the release run on the same layout passed (run records eco-1 and Release
1.2). `cpr` stays at release 1.0 without the flag.

![Routed layout](doc/layout.png)

The picture is the routed `cpr` with fill hidden (`make picture`, run
closure-12). Lanes enter on the south edge, phases leave on the north edge,
and configuration, scan and the clock use the east edge. The SRAMs are the
three back-to-back couples near the south edge. The picture of `cpr16`,
with four couples, is in the closure-16 run record.

## Targets and results

### `cpr`, release 1.0

Figures are from run closure-12 (commit deb393a, RTL eb3ddc0) and its whole
sign-off run, recorded in runs/signoff.csv, unless another source is named.
Paths through the SRAMs, the power and the drop rest on the SRAM's
typical-only views and are estimates.

| Target | Specified | Result | Source |
|---|---|---|---|
| Core clock | 889 ps, setup 27 ps and hold 10 ps uncertainty, 5% OCV, SS and FF | setup +23.9 ps at SS, hold +5.8 ps at FF, met at SS, TT and FF in both modes | sign-off slack, modes func and shift |
| Hold margin for the parent | 5 ps at FF | +5.8 ps (scan link `u_recip.reciprocal_q[7]` to `u_recip.quotient_q[6]`) | sign-off slack, `make worst-paths` |
| Scan shift | 100 MHz, eight chains, clock gating | shift mode met; 8 chains of 1,038 and 1,039 flops, every bit shifted through; 24 clock gates | sign-off slack, `make scan-shift` |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | constrained from the mean clock arrival; port registers within 5.0 ps of it at every corner (limit 44) | sign-off sdc and clocks |
| Clock insertion from `clk` | at most 350 ps | 216.0 ps at SS | `make clock-tree` on extracted wires |
| Clock skew | at most 80 ps | 11.3 ps at SS (sign-off 11.7 ps, its worst corner) | `make clock-tree`, sign-off clocks |
| Clock slew | at most 60 ps at TT | 28.8 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 8.2% | `make vt-mix` |
| Starting utilization, outline | 48% on a 1.5:1 rectangle, die at most 19,091 um2 | 47.4% at placement (48.3% routed), die 168.750 x 113.130 um (19,091 um2, 1.49:1) | `make check-floorplan`, sign-off goals |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met | `make check-floorplan`, `make handoff-check` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off routing |
| Static IR drop | 3% per rail at SS, 3 mW per SRAM | SS 2.70% VDD (17.0 mV of 0.63 V), 2.54% VSS; TT 2.39% VDD, 2.27% VSS; FF 2.28% VDD, 2.16% VSS | sign-off ir at each corner |
| Power at the workload | no limit (the plan estimated 40 to 60 mW) | 85.11 mW at TT, 55.2 mW of it in the SRAMs (estimate); SS 79.7 mW, FF 94.3 mW | sign-off power |
| Error-to-phase latency | at most 18 cycles beyond the delay | 16 cycles | testbench, sign-off bench |
| Throughput | one word in and one phase out per subcarrier per cycle | 100% | testbench, sign-off bench |
| Loop registers | close at 889 ps, no retiming across them | `theta_q` +34.1 ps, `freq_q` +106.6 ps, `acc_q` +13.0 ps (placement estimate of wires), every bit kept by name, single cycle, no exception | `make loop-timing` |
| Cells | about 50,000 placed; synthesized at most 100,000 | 49,663 placed, 45,669 synthesized, with `SUBCARRIERS` = 12 | sign-off size and placement |
| Hand-off views | usable alone at the integrator's | netlist, SPEF and SDC read alone at SS and FF; Liberty models within 0.43 ps of the flat block per port group; 670 LEF pins match the DEF | `make handoff-check` |

### `cpr16`, release 1.1

Figures are from run closure-16 (commit 0b88cb5, the RTL of `cpr` under the
top `cpr16`) and its whole sign-off run, recorded in runs/signoff.csv, unless
another source is named. The same caveats on the SRAM's views apply.

| Target | Specified | Result | Source |
|---|---|---|---|
| Core clock | 889 ps, setup 27 ps and hold 10 ps uncertainty, 5% OCV, SS and FF | setup +19.4 ps at SS, hold +5.6 ps at FF, met at SS, TT and FF in both modes | sign-off slack, modes func and shift |
| Hold margin for the parent | 5 ps at FF | +5.6 ps (scan link `u_core.u_norm.error_q[7]` to `u_core.u_norm.error_q[9]`) | sign-off slack, `make worst-paths` |
| Scan shift | 100 MHz, eight chains, clock gating | shift mode met; 8 chains of 1,349 and 1,350 flops, every bit shifted through; 32 clock gates | sign-off slack, `make scan-shift` |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | constrained from the mean clock arrival; port registers within 5.4 ps of it at every corner (limit 44) | sign-off sdc and clocks |
| Clock insertion from `clk` | at most 350 ps | 231.7 ps at SS | `make clock-tree` on extracted wires |
| Clock skew | at most 80 ps | 13.2 ps at SS (sign-off 14.4 ps, its worst corner) | `make clock-tree`, sign-off clocks |
| Clock slew | at most 60 ps at TT | 30.1 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 9.9% | `make vt-mix` |
| Starting utilization, outline | 48% on a 1.5:1 rectangle | 48.0% at the floorplan (48.8% routed); die 193.752 x 129.330 um (25,058 um2, 1.498:1), fixed after run outline-16 and held by the locked die-area goal | floorplan log, sign-off goals |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met | `make check-floorplan`, `make handoff-check` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off routing |
| Static IR drop | 3% per rail at SS, 3 mW per SRAM | SS 2.61% VDD (16.4 mV of 0.63 V), 2.63% VSS; TT 2.34% VDD, 2.42% VSS; FF 2.27% VDD, 2.38% VSS (run pass-16 read 3.03% and 3.05% at SS, before the wider mesh) | sign-off ir at each corner |
| Power at the workload | no limit (the plan estimated about 106, 113 and 125 mW at SS, TT and FF) | 112.94 mW at TT, 73.66 mW of it in the SRAMs (estimate); SS 105.8 mW, FF 124.9 mW | sign-off power |
| Error-to-phase latency | at most 18 cycles beyond the delay | 16 cycles | testbench, sign-off bench |
| Throughput | one word in and one phase out per subcarrier per cycle | 100% | testbench, sign-off bench |
| Loop registers | close at 889 ps, no retiming across them | `theta_q` +25.4 ps, `freq_q` +84.4 ps, `acc_q` +13.7 ps (placement estimate of wires), every bit kept by name, single cycle, no exception | `make loop-timing` |
| Cells | about 60,000 synthesized and 65,000 placed; synthesized at most 120,000 | 66,722 placed, 60,593 synthesized | sign-off size and placement |
| Hand-off views | usable alone at the integrator's | netlist, SPEF and SDC read alone at SS and FF; Liberty models within 4.1 ps of the flat block per port group (configuration setup at SS, where the model is the more pessimistic); 874 LEF pins match the DEF | `make handoff-check` |

### `cpr16` with ECO 1, release 1.2

Figures are from the run of `make signoff CONFIG=cpr16_eco1` from a fresh
clone at commit 43baa72 and its whole sign-off run, recorded in
runs/signoff.csv, unless another source is named (run records eco-1 and
Release 1.2). Every target of release 1.1 is met as there. Only the figures
that the ECO moved or that belong to it are listed; the others are those of
release 1.1 above. The same caveats on the SRAM's views apply.

| Target | Specified | Result | Source |
|---|---|---|---|
| Frequency-limit flag | bit 1 of `status`, set in every cycle at a limit, cleared by a read that covers `status` in its snapshot cycle | run `limit_flag` passes bit-exact against the patched model, with the eleven released runs; 506 of 506 lines and 216 of 216 branches covered | sign-off bench and coverage of `cpr16_eco1` |
| Frozen design | ports, pins, pin order, outline, placement and clock tree of release 1.1 kept | no change but the flag's flop as a new clock sink, the one listed exception | sign-off frozen |
| Cells added (level goal) | 15, derived from the edit, the scan link and the hold repair | 15 (the flag's scan flop and 14 gates); synthesized 60,630 | sign-off frozen and goals |
| Cells removed (level goal) | none | 0, and 0 moved or resized | sign-off frozen and goals |
| Nets rerouted (level goal) | 37 to 40: the 37 whose pins change and up to three neighbours | 38 | sign-off frozen and goals |
| Core clock | as release 1.1 | setup +19.4 ps at SS, hold +5.6 ps at FF in both modes, met at SS, TT and FF | sign-off slack |
| Hold margin for the parent | 5 ps at FF | +5.6 ps (the scan link of release 1.1), +22.5 ps at the 7 ends of the edit | sign-off slack, ECO stage |
| Scan shift | eight chains, full scan | 10,797 flops, chains of 1,349 and 1,350; chain 4 one flop longer and no longer inverted; every bit shifted through | `make scan-shift` |
| Clock insertion and skew | at most 350 and 80 ps | 231.7 ps and 13.2 ps at SS, as release 1.1 | `make clock-tree` |
| Loop registers | no load added on `freq_q` or `theta_q` | none; `theta_q` +25.4 ps, `freq_q` +84.4 ps, `acc_q` +13.7 ps, as release 1.1 | the edit's guard, `make loop-timing` |
| Static IR drop | 3% per rail at SS | SS 2.61% VDD, 2.63% VSS; TT 2.34%, 2.42%; FF 2.27%, 2.38% | sign-off ir at each corner |
| Power at the workload | no limit | 112.95 mW at TT (estimate); SS 105.8 mW, FF 124.9 mW | sign-off power |
| Hand-off views | usable alone at the integrator's | read alone at SS and FF; Liberty models within 4.1 ps of the flat block per port group, as release 1.1; 874 LEF pins match the DEF; port slacks at FF move by up to 2.5 ps with the constraints' reference register | `make handoff-check` |
| DRC | no marker beyond a stock block's | none in the 7 windows that hold a new cell or a rerouted net, over 2 draws | sign-off drc, `scripts/drc_windows.py` |

## Status

The RTL is frozen. Its last change, commit eb3ddc0, removed the two sources
of unknowns that the equivalence report named. `cpr16` adds only its top
module, rtl/cpr16.sv. The outline of `cpr` is fixed at a core of 167.670 by
112.050 um (die 168.750 by 113.130 um), and that of `cpr16` at a core of
192.672 by 128.250 um (die 193.752 by 129.330 um). The project's limits equal
the locked limits of both configurations (`signoff lock` passes in CI), and
each outline stands there as a die-area goal.

Closed for `cpr` (release 1.0):

- specification, interface, design review, reference model, RTL and a
  self-checking testbench of eleven runs, with coverage (100% of lines and
  branches) and mutants in CI
- constraints for modes `func` and `shift`, synthesis, floorplan, power grid
  and bump map, scan insertion, placement, clock tree, routing, GDS and
  hand-off views, all rebuilt by `make signoff` from the committed files
- sign-off: `make signoff SIGNOFF_RUN_FLAGS="-j 8 --record"`, from a fresh
  clone with an empty build folder at commit deb393a, ended on `SIGNOFF PASS
  cpr: 28 passed` (not applicable: frozen, antenna, rebuilt, levels, faults
  and record), and every own check passed in the same run (`sign-off steps
  failed: 0`); `make release` then ended on `SIGNOFF PASS cpr: 29
  passed` on the same layout, its record compared (run record, Release 1.0)
- after the configurations were split, `make signoff` from a fresh clone at
  commit 0b88cb5 rebuilt release 1.0's DEF byte for byte and ended on
  `SIGNOFF PASS cpr: 29 passed`, its record compared, and every own check
  and the power and drop at SS and FF passed in the same run (`sign-off
  steps failed: 0`)
- closure (run record, Closure layout): DRC on all of the die's 204
  windows over 20 draws, all clean; the equivalence proof in CI with
  unknowns of the reference free; the drop at SS and FF; the clock trunk rule
  on 254.1 um of M6 and M7 with its double spacing measured; the worst paths,
  loop registers and congestion recorded; the surviving mutant argued in the
  specification's Test section
- hand-off views checked against the layout (`make handoff-check`, 35 items)
  and the integration notes for the chip

Closed for `cpr16` (release 1.1):

- its top, design file and sign-off configuration; all eleven testbench runs
  at 16 subcarriers, bit-exact against the model, with 100% throughput and a
  latency of 16 cycles; lock, design and bench checks of both configurations
  in CI, with `cpr16`'s flow through global placement, its equivalence proof,
  early sign-off and floorplan check
- the flow per configuration (`make CONFIG=cpr16`), with its own top,
  subcarrier count, frozen core, mesh width and build folder
- the outline, fixed after a trial placement, tree and hold repair on it
  (run record, Outline at sixteen subcarriers)
- the first full pass (run record, First full pass at sixteen subcarriers),
  which missed the drop at SS (3.03% VDD, 3.05% VSS), and its closure by a
  wider M8 and M9 mesh (run record, Closure layout at sixteen subcarriers)
- sign-off: `make signoff CONFIG=cpr16 SIGNOFF_RUN_FLAGS="-j 8 --record"`
  from a fresh clone with an empty build folder at commit 0b88cb5 ended on
  `SIGNOFF PASS cpr16: 28 passed` (not applicable: frozen, antenna, rebuilt,
  levels, faults and record), and every own check and the power and drop at SS and FF passed in the same
  run (`sign-off steps failed: 0`)
- coverage (100% of lines and branches) and mutants (29 of 30, and 20 of 20
  in control logic) in that run, after two survivors of the first draw got
  better tests; the remaining survivor is argued in the specification's Test
  section
- hand-off views under build/cpr16/handoff, checked by `make handoff-check`
  (35 items), and the integration notes
- release (run record, Release 1.1): `make signoff CONFIG=cpr16` from a fresh
  clone with an empty build folder at commit ccca325 rebuilt the DEF of run
  closure-16 byte for byte and ended on `SIGNOFF PASS cpr16: 29 passed`, its
  record compared, with every own check and the power and drop at SS and FF
  (`sign-off steps failed: 0`); `make release CONFIG=cpr16` then ended on
  `SIGNOFF PASS cpr16: 29 passed` on the same layout (not applicable: frozen,
  antenna, rebuilt, levels and faults)
- DRC on all of the die's 260 windows over 25 draws of sign-off's window
  sample, every draw clean, with the seeds and the windows each reached in the
  release record
- the own checks' bad inputs on `cpr16`'s final layout, netlist and views
  (`make faults CONFIG=cpr16`): all 18 caught; CI runs those that need no
  routed layout for both configurations

Closed for `cpr16` with ECO 1 (release 1.2):

- the flag in the specification and interface as the behaviour of `cpr16`
  from release 1.2, with `cpr` at release 1.0 without it; the review of the
  change, cases 20 to 25 of the design review, each with its test or run
- the RTL, model and testbench change as one patch, eco/freq_limit_seen.patch,
  that make applies to a copy under build/cpr16_eco1/src; rtl/, model/, tb/,
  flow/ and constraints/ unchanged, and `make signoff CONFIG=cpr16` still
  rebuilds release 1.1's DEF byte for byte
- the run `limit_flag` at 16 subcarriers and the eleven released runs on the
  patched copy, with full coverage of the patched design, in CI too
- the ECO as one scripted stage on release 1.1's routed database (eco/):
  the edit worked out from the released and the patched netlists, its own
  check and its guard on the loop registers, the flag's flop on the nearest
  chain on its neighbours' leaf net, hold read at FF in both modes, and
  three bad inputs caught by `make eco-faults`
- sign-off at level `cpr16_eco1` with its frozen table and goals, the own
  checks, the equivalence proof of the ECO's netlist against the patched
  RTL, the hand-off views and their check, and the release run (run record,
  Release 1.2): `make signoff CONFIG=cpr16_eco1` from a fresh clone with an
  empty build folder at commit 43baa72 rebuilt release 1.1's DEF byte for
  byte, gave the DEF of run eco-1 (SHA-256 d16c78ee...) and ended on
  `SIGNOFF PASS cpr16_eco1: 30 passed`, its record compared, with every own
  check and the power and drop at SS and FF (`sign-off steps failed: 0`);
  `make release CONFIG=cpr16_eco1` then ended on `SIGNOFF PASS cpr16_eco1:
  30 passed`, and `make gds` on the same clone rebuilt release 1.0's DEF
  byte for byte
- the own checks' bad inputs on release 1.2's build (`make faults
  CONFIG=cpr16_eco1`): all 21 caught, the ECO stage's three among them

Open or weak, each written down here rather than waived:

- ECO 1 has no mutant figure: sign-off's draw of 30 mutants over the design
  did not reach the new logic, which rests on the run `limit_flag` and on
  coverage. The edit's own check is a simulation of 8,192 patterns; the
  proofs are sign-off's equivalence check and the project's own proof
  (`make equivalence`) against the patched RTL.
- DRC of release 1.2 was drawn again only over the windows that the ECO
  changed (7 of 260); the others rest on release 1.1's 25 draws.
- Sign-off's RTL comparison rests on 20,000 random cycles for 1,122 of 26,040
  compare points in `cpr`, 1,636 of 33,868 in `cpr16` and 1,630 of 33,871 in
  release 1.2 (the estimators' shadow weights and the column sums).
  Sign-off's equivalence check of the layout's netlist against synthesis,
  and CI's proof of the placed netlist against the RTL, are full proofs in
  each. In release 1.2 the own proof also covers the ECO's netlist against
  the patched RTL.
- One mutant survives in each draw: number 104 in `cpr` (the reset value of
  the answer queue's head pointer) and number 16 in `cpr16`, in releases 1.1
  and 1.2 (a stuck mask bit in the reciprocal's divider). The specification's Test section argues that
  no functional port can show either.
- Hold at FF has +5.8 ps in `cpr` and +5.6 ps in `cpr16` (releases 1.1 and
  1.2), against the 5 ps kept for the parent, and every path through an SRAM
  is an estimate.
  Neither configuration has been timed flat in a parent.
- The clock trunk keeps double spacing at the minimum width. A double-width
  trunk cannot be drawn on M6 and M7 in this kit (the specification, Clock).
  Sign-off's routing check holds rule nets to the LEF spacing, so the
  trunk's spacing rests on the own check `make trunk-spacing`.
- Sign-off's drc check does not judge markers in rules that stock blocks also
  break (17,629 in 13 rules in `cpr`, 21,033 in 12 in `cpr16`). Each of its
  runs judges a fifth of the die's windows, so full coverage rests on the
  recorded draws of each release layout (20 for `cpr`, 25 for `cpr16`).
- CI runs the bad inputs of the placed design (floorplan, Vt mix, power
  sources, loop timing, clock latency and tree, scan shift, four-state) for
  both configurations; those of the hand-off check and the trunk spacing need
  a routed layout, and the skewed clock leaf a clock tree, so they run in
  `make faults` only (for `cpr` on release 1.0's layout, for `cpr16` on
  release 1.1's).
- Scan capture cycles are not simulated; the shift run proves connection and
  order with timing checks off.
- In mode `shift`, OpenSTA times nothing behind a clock gate whose test enable
  is held at 1. The hand-off check times those scan endpoints (192 in `cpr`,
  256 in `cpr16`) in a stand-in session with `scan_en` free, which also times
  paths that the mode does not have.
- The bump maps' nearest two bumps are 17.4 um apart, close to the 16 um pad.
  The chip must run the drop again on its own bump map.

## Building

The project needs the ASAP7 platform of the open flow scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, the sign-off command `signoff`, and
the four team tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and which tool runs each step. Only `SIGNOFF PASS` from
`signoff` counts as signed off. `build/` holds every result and may be a link
to a cache folder. Every target serves `cpr` by default, `cpr16` with
`CONFIG=cpr16`, whose results go under build/cpr16, and release 1.2 with
`CONFIG=cpr16_eco1`, which builds release 1.1 first and then the ECO under
build/cpr16_eco1.

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make synth` | synthesis of the configuration's RTL (design.json for `cpr`, designs/cpr16.json for `cpr16`) |
| `make place`, `cts`, `route`, `final`, `gds` | the layout, one stage after another, each restarted only when its inputs change |
| `make handoff` | the hand-off views under build/handoff |
| `make signoff` | the whole flow from the committed files to GDS and views, the sign-off command and every own check |
| `make release` | the sign-off command's release run on the layout that `make signoff` left |
| `make scan-shift`, `four-state`, `check-floorplan`, `clock-tree`, `trunk-spacing`, `vt-mix`, `loop-timing`, `handoff-check`, `clock-latency`, `worst-paths` | the own checks that the sign-off command does not make, each run by `make signoff` |
| `make own-checks` | those own checks alone, after a sign-off run on the same layout |
| `make faults` | every own check's bad inputs on the final layout, netlist and views: `check-faults`, `scan-shift-fault`, `four-state-fault`, `handoff-check-fault`, `trunk-spacing-fault`, each also a target of its own |
| `make picture` | the layout picture |
| `make eco-source`, `eco`, `eco-faults` (`CONFIG=cpr16_eco1`) | the patched copy of the sources, the ECO stage on release 1.1's database, and the bad inputs of the ECO's own checks (also run by `make faults`) |

## Hand-off

`make handoff` writes the views under build/handoff (build/cpr16/handoff for
`cpr16`, build/cpr16_eco1/handoff for release 1.2, with the same file names as
release 1.1): the GDS, the LEF
abstract, Liberty timing models at SS and FF (each written with its corner
alone), the final netlist, one SPEF and a plain SDC for each mode, with a
README that says what each file holds. The clock latency from the `clk` pin
is 183.9 ps mean at SS and 116.0 ps at FF over every register and SRAM
clock pin in `cpr`, and 195.4 ps and 124.9 ps in `cpr16` (run closure-16,
and unchanged in release 1.2),
and the lane logic's clock tree must be balanced to it. The
integration notes give the views and their checks, the
clock, port timing, outline and layers, power and bump sites, reset,
configuration and scan.

## Documents

- [Carrier phase recovery: specification](doc/spec.rst), with its floorplan, clocking and budgets
- [Carrier phase recovery: interface](doc/interface.rst): ports, registers and packet format
- [Carrier phase recovery: integration notes](doc/integration.rst) for the chip
- [Design review](doc/design_review.rst): the review of the plan and the tests that cover it
- [Runs](runs/runs.rst): the table of layout runs and a record of each run
  that decided something, with [Closure layout](runs/closure-12.rst) for the
  released layout and [Release 1.0](runs/release-1.0.rst), and for `cpr16`
  [Outline at sixteen subcarriers](runs/outline-16.rst),
  [First full pass at sixteen subcarriers](runs/pass-16.rst),
  [Closure layout at sixteen subcarriers](runs/closure-16.rst) and
  [Release 1.1](runs/release-1.1.rst), and for release 1.2
  [eco-1](runs/eco-1.rst) and [Release 1.2](runs/release-1.2.rst)
