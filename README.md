# Ouachita-CPR

Ouachita-CPR is the carrier phase recovery block (`cpr`) of a 400G coherent
DSP, laid out as a flat ASAP7 hard macro with one clock, `core_clk` on port
`clk`, at 1.125 GHz (889 ps). Each of its 12 subcarrier lanes delivers an
error word in every cycle. The block realigns the lanes in SRAM delay lines,
weights each subcarrier by its inverse noise variance, forms a common phase
error, and tracks it with a second-order loop and a residual tracker per
subcarrier. A phase goes back to every derotator in every cycle. The block
holds six `fakeregfile_128x64` SRAMs and about 50,000 placed cells.

Release 1.0 is the layout of run closure-12, built by `make signoff` from a
fresh clone at commit deb393a and signed off there (`SIGNOFF PASS`), then
by the sign-off command's release run on the same layout.

![Routed layout](doc/layout.png)

The picture is the routed block with fill hidden (`make picture`, run
closure-12). Lanes enter on the south edge, phases leave on the north edge,
and configuration, scan and the clock use the east edge. The SRAMs are the
three back-to-back couples near the south edge.

## Targets and results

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

## Status

The RTL is frozen. Its last change, commit eb3ddc0, removed the two sources
of unknowns that the equivalence report named. The outline is fixed at a
core of 167.670 by 112.050 um (die 168.750 by 113.130 um). The project's
limits equal the locked limits (`signoff lock` passes in CI).

Closed:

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
- closure (run record, Closure layout): DRC on all of the die's 204
  windows over 20 draws, all clean; the equivalence proof in CI with
  unknowns of the reference free; the drop at SS and FF; the clock trunk rule
  on 254.1 um of M6 and M7 with its double spacing measured; the worst paths,
  loop registers and congestion recorded; the surviving mutant argued in the
  specification's Test section
- hand-off views checked against the layout (`make handoff-check`, 35 items)
  and the integration notes for the chip

Open or weak, each written down here rather than waived:

- Sign-off's RTL comparison rests on 20,000 random cycles for 1,122 of 26,040
  compare points (the estimators' shadow weights). Sign-off's equivalence
  check of the layout's netlist against synthesis, and CI's proof of the
  placed netlist against the RTL, are full proofs.
- One mutant survives in the draw (number 104): the reset value of the answer
  queue's head pointer. The specification's Test section proves that no
  functional port can show it.
- Hold at FF has +5.8 ps, against the 5 ps kept for the parent, and every path
  through an SRAM is an estimate. The block has not been timed flat in a
  parent.
- The clock trunk keeps double spacing at the minimum width. A double-width
  trunk cannot be drawn on M6 and M7 in this kit (the specification, Clock).
  Sign-off's routing check holds rule nets to the LEF spacing, so the
  trunk's spacing rests on the own check `make trunk-spacing`.
- Sign-off's drc check does not judge 17,629 markers in 13 rules that stock
  blocks also break.
- Scan capture cycles are not simulated; the shift run proves connection and
  order with timing checks off.
- In mode `shift`, OpenSTA times nothing behind a clock gate whose test enable
  is held at 1. The hand-off check times those 192 scan endpoints in a
  stand-in session with `scan_en` free, which also times paths that the mode
  does not have.
- The bump map's nearest two bumps are 17.4 um apart, close to the 16 um
  pad. The chip must run the drop again on its own bump map.

## Building

The project needs the ASAP7 platform of the open flow scripts (`$FLOW_HOME`),
OpenROAD, OpenSTA, KLayout, Verilator, the sign-off command `signoff`, and
the four team tools named in [tools/README.rst](tools/README.rst), which also
gives their versions and which tool runs each step. Only `SIGNOFF PASS` from
`signoff` counts as signed off. `build/` holds every result and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make synth` | synthesis of the RTL in design.json (`SUBCARRIERS=12`) |
| `make place`, `cts`, `route`, `final`, `gds` | the layout, one stage after another, each restarted only when its inputs change |
| `make handoff` | the hand-off views under build/handoff |
| `make signoff` | the whole flow from the committed files to GDS and views, the sign-off command and every own check |
| `make release` | the sign-off command's release run on the layout that `make signoff` left |
| `make scan-shift`, `four-state`, `check-floorplan`, `clock-tree`, `trunk-spacing`, `vt-mix`, `loop-timing`, `handoff-check`, `clock-latency`, `worst-paths` | the own checks that the sign-off command does not make, each run by `make signoff` |
| `make handoff-check-fault`, `trunk-spacing-fault`, `check-faults` | bad inputs that the own checks must catch |
| `make picture` | the layout picture |

## Hand-off

`make handoff` writes the views under build/handoff: the GDS, the LEF
abstract, Liberty timing models at SS and FF (each written with its corner
alone), the final netlist, one SPEF and a plain SDC for each mode, with a
README that says what each file holds. The clock latency from the `clk` pin
is 183.9 ps mean at SS and 116.0 ps at FF over every register and SRAM
clock pin, and the lane logic's clock tree must be balanced to it. The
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
  released layout and [Release 1.0](runs/release-1.0.rst)
