===========
Release 1.0
===========

Release 1.0 is the layout of run closure-12. ``make signoff
SIGNOFF_RUN_FLAGS="-j 8 --record"`` built it from a fresh clone at commit
deb393a with an empty build folder, ran the sign-off command with
``--record`` and every own check, and ended on ``sign-off steps failed: 0``.
``make release`` then ran the sign-off command's release run on the same
build, which compares its figures with the record. The figures and the
closure work behind them are in the run record of closure-12. Sign-off's
drc sample was drawn 20 times on this layout, and the draws covered all 204
windows without a marker.

Release 1.0 keeps a fault of the reset found after release 1.5. ``rst_n``
clears both stages of the synchroniser, and the second stage feeds, as data,
the region registers, the port copies and the configuration port registers,
which have no clear. A fall of ``rst_n`` shortly before an edge can reach some
of them in time and others not, so a port can be ready for a cycle in which
the logic behind it is in reset, and the regions can enter reset a cycle apart
(specification, Reset assertion (ECO 3)). No chip takes release 1.0, and it
gets no new layout. ``make reset-check`` fails on its netlist.

Release run
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        42 of 42 items passed, 309 s
   PASS  lvs          7 of 7 items passed, 380 s
   PASS  clocks       10 of 10 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  power        3 of 3 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
=====

``make handoff`` wrote these files under build/handoff in the same run. The
GDS holds a time stamp in each cell, so a rebuild gives a file with other
bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``README.rst``
     - ``36f3b470861f672ad86b228c0699ff9fa37c7347f6f998cb5e8e7d0fff8c4aa4``
   * - ``cpr.gds``
     - ``916c65d1fedeead3569908aaf3ac6c7c594493534231cb584b7a846f015cb9db``
   * - ``cpr.lef``
     - ``54bd195eeed2fb84f2fe24dcd48886476fd756232b79a2b56bb3e6dd9683e943``
   * - ``cpr.v``
     - ``0c84f3ccc20b89ff622e6bd06874deff12e114d7c8dd557bc9c1c5cfe8ad8ea7``
   * - ``cpr.spef``
     - ``d375a7e91608c4464a8a279ffec9bf2bc639cc25b9306bbc769ce48b2a7af103``
   * - ``cpr_ss.lib``
     - ``039154af220a1b651ee198ad15a74876ed580e070192ba92abd568c4ba94e62c``
   * - ``cpr_ff.lib``
     - ``bdef02c9fab21ad9484a3f7ff5f1e902c58b885d04b21660d87b62c1e781b9fe``
   * - ``cpr_func.sdc``
     - ``2a5fca2cd92b8feaa58c1326a16d5a6f1d6a487967b5fb2d5580877db0255ab2``
   * - ``cpr_shift.sdc``
     - ``dae141808430d29a2f9d73d56f38f569d82f55d8b62a88f5812d0f32fb3ca73e``
   * - ``cpr_func_model.sdc``
     - ``d3b72c947741e674bf0e38488ff0d339543ae107ed16854c4f008e48ab3ece85``

Bad inputs
==========

On the views and layout of the same build, every own check's bad inputs
were run again and caught:

.. code-block:: text

   CAUGHT wrong_corner: FAIL  lane_setup_ff: model 138.15 ps, flat 272.53 ps, difference -134.38 ps
   CAUGHT moved_pin: FAIL  lef_pin: lane_data[100] shapes differ: M5 (48.792 0.000) (48.816 0.084) against M5 (48.720 0.000) (48.744 0.084) (LEF agai ...
   CAUGHT sourced_sdc: FAIL  sdc_func: 14 commands, line 24 starts with 'source'; line 25 starts with 'set'; line 28 starts with 'set' and 17 more
   CAUGHT short_shift_clock: FAIL  gated_shift_ss: stand-in session with scan_en free and scan_mode at 1 for the 192 endpoints that OpenSTA left unco ...
   CAUGHT wide_shift_hold: FAIL  gated_shift_ss: stand-in session with scan_en free and scan_mode at 1 for the 192 endpoints that OpenSTA left uncons ...
   CAUGHT floating_gated_clock: FAIL  gated_shift_ss: stand-in session with scan_en free and scan_mode at 1 for the 192 endpoints that OpenSTA left u ...
   CAUGHT trunk_crowded: FAIL  spacing_M6: 151.3 um of trunk wire, 138.2 um of it beyond 2.0 um of its pins, nearest other metal 0.040 um at (127.920 ...
   CAUGHT all_slvt: vt_mix printed 'FAIL  slvt_share: SLVT 100.0% of cells (at most 28%)'
   CAUGHT flipped_sram: check_floorplan printed 'FAIL  macro_orientation: SRAM 1 is R0 with pins west'
   CAUGHT latency_no_tree: clock_latency printed 'FAIL  tree: the clock port's net has 8154 loads'
   CAUGHT latency_wrong_corner: clock_latency printed 'FAIL  corner: corner 'tt' (ss or ff)'
   CAUGHT loop_multicycle: loop_timing printed 'FAIL  exceptions: 3 exceptions read, 1 reach a loop register {set_multicycle_path u_loop.theta_q[0]$_ ...
   CAUGHT moved_outline: power_sources printed 'FAIL  straps_VDD: 10 bumps on 15 M9 straps, 4 over no strap {(175.0, 25.0)} {(175.0, 75.0)} {(225.0,  ...
   CAUGHT no_tree: clock_tree printed 'FAIL  tree: the clock port's net has 8154 loads'
   CAUGHT skewed_leaf: clock_tree printed 'FAIL  skew: 588.3 ps, from 212.9 at g_pair[3].u_column.u_multiplier_y0.product_q[5]$_DFF_P_/CLK to 801.2 a ...
   faults: 8 caught, 0 missed

Targets and results
===================

The README gives only the release that the chip instantiates, so the target
table of release 1.0 stands here. Figures are from run closure-12 (commit
deb393a, RTL eb3ddc0) and its whole sign-off run, recorded in
runs/signoff.csv, unless another source is named. Paths through the SRAMs,
the power and the drop rest on the SRAM's typical-only views and are
estimates.

.. list-table:: ``cpr``, release 1.0
   :header-rows: 1

   * - Target
     - Specified
     - Result
     - Source
   * - Core clock
     - 889 ps, setup 27 ps and hold 10 ps uncertainty, 5% OCV, SS and FF
     - setup +23.9 ps at SS, hold +5.8 ps at FF, met at SS, TT and FF in both modes
     - sign-off slack, modes func and shift
   * - Hold margin for the parent
     - 5 ps at FF
     - +5.8 ps (scan link ``u_recip.reciprocal_q[7]`` to ``u_recip.quotient_q[6]``)
     - sign-off slack, ``make worst-paths``
   * - Scan shift
     - 100 MHz, eight chains, clock gating
     - shift mode met; 8 chains of 1,038 and 1,039 flops, every bit shifted through; 24 clock gates
     - sign-off slack, ``make scan-shift``
   * - Port budgets
     - lanes 400 ps, phases 445 ps, configuration 490 ps
     - constrained from the mean clock arrival; port registers within 5.0 ps of it at every corner (limit 44)
     - sign-off sdc and clocks
   * - Clock insertion from ``clk``
     - at most 350 ps
     - 216.0 ps at SS
     - ``make clock-tree`` on extracted wires
   * - Clock skew
     - at most 80 ps
     - 11.3 ps at SS (sign-off 11.7 ps, its worst corner)
     - ``make clock-tree``, sign-off clocks
   * - Clock slew
     - at most 60 ps at TT
     - 28.8 ps
     - sign-off clocks
   * - Clock latency from ``clk``
     - the lanes' clock tree is balanced to it
     - mean 183.9 ps at SS and 116.0 ps at FF over every register and SRAM clock pin
     - ``make clock-latency``
   * - SLVT share
     - at most 28% of cells
     - 8.2%
     - ``make vt-mix``
   * - Starting utilization, outline
     - 48% on a 1.5:1 rectangle, die at most 19,091 um2
     - 47.4% at placement (48.3% routed), core 167.670 x 112.050 um, die 168.750 x 113.130 um (19,091 um2, 1.49:1)
     - ``make check-floorplan``, sign-off goals
   * - Pin sides
     - lanes south in order, phases north, configuration east beside ``clk``
     - met
     - ``make check-floorplan``, ``make handoff-check``
   * - Routing layers
     - signals M1 to M7, M8 and M9 for power
     - signals on M2 to M7
     - sign-off routing
   * - Static IR drop
     - 3% per rail at SS, 3 mW per SRAM
     - SS 2.70% VDD (17.0 mV of 0.63 V), 2.54% VSS; TT 2.39% VDD, 2.27% VSS; FF 2.28% VDD, 2.16% VSS
     - sign-off ir at each corner
   * - Power at the workload
     - no limit (the plan estimated 40 to 60 mW)
     - 85.11 mW at TT, 55.2 mW of it in the SRAMs (estimate); SS 79.7 mW, FF 94.3 mW
     - sign-off power
   * - Error-to-phase latency
     - at most 18 cycles beyond the delay
     - 16 cycles
     - testbench, sign-off bench
   * - Throughput
     - one word in and one phase out per subcarrier per cycle
     - 100%
     - testbench, sign-off bench
   * - Loop registers
     - close at 889 ps, no retiming across them
     - ``theta_q`` +34.1 ps, ``freq_q`` +106.6 ps, ``acc_q`` +13.0 ps (placement estimate of wires), every bit kept by name, single cycle, no exception
     - ``make loop-timing``
   * - Cells
     - about 50,000 placed; synthesized at most 100,000
     - 49,663 placed, 45,669 synthesized, with ``SUBCARRIERS`` = 12, six SRAMs; serves 12 of the chip's 16 lanes
     - sign-off size and placement
   * - Hand-off views
     - usable alone at the integrator's
     - netlist, SPEF and SDC read alone at SS and FF; Liberty models within 0.43 ps of the flat block per port group; 670 LEF pins match the DEF
     - ``make handoff-check``

.. image:: ../doc/layout.png
   :alt: routed layout of cpr with fill hidden

The picture is the routed ``cpr`` with fill hidden (``make picture``, run
closure-12). Lanes enter on the south edge, phases leave on the north edge,
and configuration, scan and the clock use the east edge. The SRAMs are the
three back-to-back couples near the south edge.

Closed
======

* Specification, interface, design review, reference model, RTL and a
  self-checking testbench of eleven runs, with coverage (100% of lines and
  branches) and mutants in CI. The RTL is frozen at commit eb3ddc0, which
  removed the two sources of unknowns that the equivalence report named.
* Constraints for modes ``func`` and ``shift``, synthesis, floorplan, power
  grid and bump map, scan insertion, placement, clock tree, routing, GDS and
  hand-off views, all rebuilt by ``make signoff`` from the committed files.
* Sign-off: ``make signoff SIGNOFF_RUN_FLAGS="-j 8 --record"``, from a fresh
  clone with an empty build folder at commit deb393a, ended on ``SIGNOFF PASS
  cpr: 28 passed`` (not applicable: frozen, antenna, rebuilt, levels, faults
  and record), and every own check passed in the same run (``sign-off steps
  failed: 0``). ``make release`` then ended on ``SIGNOFF PASS cpr: 29
  passed`` on the same layout, its record compared.
* After the configurations were split, ``make signoff`` from a fresh clone at
  commit 0b88cb5 rebuilt release 1.0's DEF byte for byte and ended on
  ``SIGNOFF PASS cpr: 29 passed``, its record compared, and every own check
  and the power and drop at SS and FF passed in the same run (``sign-off
  steps failed: 0``).
* Closure (run record, Closure layout): DRC on all of the die's 204 windows
  over 20 draws, all clean; the equivalence proof in CI with unknowns of the
  reference free; the drop at SS and FF; the clock trunk rule on 254.1 um of
  M6 and M7 with its double spacing measured; the worst paths, loop registers
  and congestion recorded; the surviving mutant argued in the specification's
  Test section.
* Hand-off views checked against the layout (``make handoff-check``, 35
  items), and the integration notes for the chip.

Not run or not checked
======================

The release also rests on the items that the run record of closure-12 lists
as not run or not checked.

* Sign-off's rtl comparison rests on 20,000 random cycles for 1,122 of 26,040
  compare points (the estimators' shadow weights). Sign-off's equivalence
  check of the layout's netlist against synthesis, and CI's proof of the
  placed netlist against the RTL, are full proofs.
* Mutant number 104 (the reset value of the answer queue's head pointer)
  survives, and the specification's Test section argues that no functional
  port can show it.
* Hold at FF has +5.8 ps against the 5 ps kept for the parent, every path
  through an SRAM is an estimate, and the block has not been timed flat in a
  parent.
* The clock trunk keeps double spacing at the minimum width, since a
  double-width trunk cannot be drawn on M6 and M7 in this kit (the
  specification, Clock). Sign-off's routing check holds rule nets to the LEF
  spacing, so the trunk's spacing rests on the own check ``make
  trunk-spacing``.
* Sign-off's drc check does not judge markers in rules that stock blocks also
  break (17,629 in 13 rules). Each of its runs judges a fifth of the die's
  windows, so full coverage rests on the 20 recorded draws.
* CI runs the bad inputs of the placed design (floorplan, Vt mix, power
  sources, loop timing, clock latency and tree, scan shift, four-state). Those
  of the hand-off check
  and the trunk spacing need a routed layout, and the skewed clock leaf a
  clock tree, so they run in ``make faults`` only, here on release 1.0's
  layout.
* Scan capture cycles are not simulated. The shift run proves connection and
  order with timing checks off.
* In mode ``shift``, OpenSTA times nothing behind a clock gate whose test
  enable is held at 1. The hand-off check times those 192 scan endpoints in a
  stand-in session with ``scan_en`` free, which also times paths that the mode
  does not have.
* The bump map's nearest two bumps are 17.4 um apart, close to the 16 um pad.
  The chip must run the drop again on its own bump map.
