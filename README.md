# Ouachita-CPR

Ouachita-CPR is the carrier phase recovery block (`cpr`) of a 400G coherent
DSP, laid out as a flat ASAP7 hard macro with one clock, `core_clk`, at
1.125 GHz (889 ps). Each of its 12 subcarrier lanes delivers an error word in
every cycle. The block realigns the lanes in SRAM delay lines, weights each
subcarrier by its inverse noise variance, forms a common phase error, and
tracks it with a second-order loop and a residual tracker per subcarrier. A
phase goes back to every derotator in every cycle. The block holds six
`fakeregfile_128x64` SRAMs and about 50,000 placed cells.

![Routed layout](doc/layout.png)

The picture is the routed block with fill hidden (`make picture`, from the
database of run final-12). Lanes enter on the south edge, phases leave on the
north edge, and configuration, scan and the clock use the east edge. The SRAMs
are the three back-to-back couples near the south edge.

## Targets and results

Figures are from the layout of RTL commit e580b66 (run final-12 in runs/)
and the whole sign-off run on it, recorded in runs/signoff.csv, unless
another source is named. Paths through the SRAMs, the power and the drop rest
on the SRAM's typical-only views and are estimates.

| Target | Specified | Result | Source |
|---|---|---|---|
| Core clock | 889 ps, setup 27 ps and hold 10 ps uncertainty, 5% OCV, SS and FF | setup +25.3 ps, hold +5.4 ps, at SS, TT and FF in both modes | sign-off slack, modes func and shift |
| Scan shift | 100 MHz, eight chains, clock gating | shift mode met; 8 chains of 1,038 and 1,039 flops, every bit shifted through; 24 clock gates | sign-off slack, `make scan-shift` |
| Port budgets | lanes 400 ps, phases 445 ps, configuration 490 ps | constrained from the mean clock arrival; port registers within 12.5 ps of it (limit 44) | sign-off sdc and clocks |
| Clock insertion from `clk` | at most 350 ps | 229.9 ps at SS | `make clock-tree` on extracted wires |
| Clock skew | at most 80 ps | 18.5 ps at SS (sign-off 20.0 ps) | `make clock-tree`, sign-off clocks |
| SLVT share | at most 28% of cells | 13.5% | `make vt-mix` |
| Starting utilization, outline | 48% on a 1.5:1 rectangle | 47.4% at placement, die 168.750 x 113.130 um (1.49:1) | `make check-floorplan`, run place-12 |
| Pin sides | lanes south in order, phases north, configuration east beside `clk` | met | `make check-floorplan` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off routing |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.37% (16.6 mV) at 85.3 mW on the workload | sign-off ir |
| Error-to-phase latency | at most 18 cycles beyond the delay | 16 cycles | testbench, `FIGURE latency_cycles` |
| Throughput | one word in and one phase out per subcarrier per cycle | 100% | testbench, `FIGURE throughput_pct` |
| Loop registers | close at 889 ps, no retiming across them | `theta_q` +100.0 ps, `freq_q` +80.8 ps, `acc_q` +36.9 ps, every bit kept by name, single cycle, no exception | `make loop-timing` |
| Cells | about 50,000 placed | 50,080 placed, 45,995 synthesized, with `SUBCARRIERS` = 12 | run final-12, run sizing |
| Trial at placement | placed WNS within 44 ps of 889 ps; trial tree insertion 350 ps, skew 80 ps; trial drop 3% | +26.2 ps at placement; first tree 248.8 ps and 13.4 ps; trial drop 0.84% VDD, 0.77% VSS (flat activity) | run place-12, `make ir-trial` |

## Status

The RTL is frozen at commit e580b66 and the outline at a core of 167.670 by
112.050 um (die 168.750 by 113.130 um). Closed:

- specification, interface, design review, reference model, RTL and a
  self-checking testbench of eleven runs, with coverage (100% of lines and
  branches) and mutants in CI
- constraints for modes `func` and `shift`, synthesis, floorplan, power grid,
  scan insertion, placement, clock tree, routing, GDS and hand-off views, all
  rebuilt by `make signoff` from the committed files
- sign-off: `make signoff`, rebuilt from the committed files at commit
  2a89aa8, ended on `SIGNOFF PASS cpr: 29 passed` (not applicable:
  frozen, rebuilt, levels and faults, which the configuration does not use,
  and antenna, since the kit has no antenna rules), and every own check of
  the table above passed in the same run (`sign-off steps failed: 0`)

Open or weak, each written down here rather than waived:

- The sign-off DRC deck runs on 41 of the die's 204 windows a run, drawn at
  random with a bias to dense wiring. Ten draws on the final layout (seed 0
  and seeds 11 to 19, `signoff run ... --only drc --seed N`) covered 154
  distinct windows, all clean. The other 50, mostly sparse windows at the
  die's edges, are unchecked.
- 278 um of the clock trunk could not keep its double-width, double-spacing
  rule near pins, so those nets were held to the LEF's spacing.
- Hold at FF has +5.4 ps, and every path through an SRAM is an estimate.
- Sign-off's RTL comparison rests on 20,000 random cycles for 1,127 of 26,040
  compare points (the estimators' shadow weights); the equivalence check of
  the layout's netlist against synthesis is a full proof.
- The equivalence job of CI lets an unknown of the reference match any value,
  because the reference written from the RTL holds unknowns (from indexed
  selects and one constant).
- One mutant survives in the draw: the reset value of the answer queue's head
  pointer, which only rotates the ring and shows at no port.
- Scan capture cycles are not simulated; the shift run proves connection and
  order with timing checks off.

## Building

The project needs the ASAP7 platform of the open flow scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, the sign-off command `signoff`, and the four
team tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which tool runs each step. `build/` holds every result and
may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make synth` | synthesis of the RTL in design.json (`SUBCARRIERS=12`) |
| `make place`, `cts`, `route`, `final`, `gds` | the layout, one stage after another, each restarted only when its inputs change |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC under build/handoff |
| `make signoff` | the whole flow from a clean checkout to GDS, the sign-off command and the own checks |
| `make scan-shift`, `four-state`, `clock-tree`, `vt-mix`, `loop-timing`, `check-floorplan` | the own checks that the sign-off command does not make |

## Hand-off

`make handoff` writes the views a chip integrator needs under build/handoff:
the GDS, the LEF abstract, Liberty timing views at SS and FF (each written
with its corner alone), the final netlist, SPEF and the SDC of each mode. The
block's clock latency from the `clk` pin is 195.4 ps (sign-off mean) and
201.4 to 229.9 ps over every register and SRAM clock pin at SS, and the lane
logic's clock tree must be balanced to that latency. The Vt mix of the final layout
is 19.4% LVT, 67.1% RVT and 13.5% SLVT of 50,080 cells. The integration notes
in doc/interface.rst state the bumps that the power grid needs.

## Documents

- doc/spec.rst: the specification, with its floorplan, clocking and budgets
- doc/interface.rst: ports, registers, packet format and integration notes
- doc/design_review.rst: the review of the plan and the tests that cover it
- runs/: the table of layout runs and a record of each run that decided something
