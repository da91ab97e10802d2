===========
Release 1.1
===========

Release 1.1 is the ``cpr16`` layout of run closure-16, the configuration with
sixteen subcarriers and eight register files. ``cpr`` stays at release 1.0.

Release 1.1 keeps the reset fault of releases 1.0 to 1.5: ``rst_n`` clears
both synchroniser stages, and 39 registers without a clear sample the second,
so they can take a fall of ``rst_n`` at different edges (specification, Reset
assertion (ECO 3)). No chip takes release 1.1, and it gets no new layout.
``make reset-check`` fails on its synthesized and final netlists.

``make signoff CONFIG=cpr16 THREADS=8 SIGNOFF_RUN_FLAGS="-j 8"`` built it from
a fresh clone at commit ccca325 with an empty build folder, in 93 minutes.
The commit holds the locked limits with the outline as a die-area goal of
``cpr16`` and the bad inputs for both configurations; the RTL, constraints and
flow are those of run closure-16. The DEF equals that of closure-16 byte for
byte (SHA-256 7ab3c80e...). The whole sign-off run ended on ``SIGNOFF PASS
cpr16: 29 passed``, with its figures compared to the record of closure-16,
and every own check and the power and drop at SS and FF passed in the same
run (``sign-off steps failed: 0``). ``make release CONFIG=cpr16`` then ran
the sign-off command's release run on the same build.

Release run
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  bench        14 of 14 items passed, 416 s
   PASS  slack        42 of 42 items passed, 488 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 1063 s
   PASS  clocks       10 of 10 items passed, 1497 s
   PASS  power        3 of 3 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1678 s
   PASS  routing      6 of 6 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 1800 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are a part of the run's output; the other checks (coverage,
structure, grid, placement, parasitics, electrical, corners, crossings,
macros, exceptions, constrained, sdc and gatesim) passed too. The goals check
read the die at 25,058 um2 against the locked 25,058, and the record check
found every figure within its tolerance of the row that closure-16 wrote. The
figures are those of the closure-16 record: setup +19.4 ps at SS, hold +5.6 ps
at FF, 112.94 mW at TT, and a drop at TT of 2.34% on VDD and 2.42% on VSS. The
runs at SS and FF of the same build read 105.76 mW with 2.61% and 2.63%, and
124.90 mW with 2.27% and 2.38%.

Views
=====

``make handoff CONFIG=cpr16`` wrote these files under build/cpr16/handoff in
the same build. The GDS holds a time stamp in each cell, so a rebuild gives a
file with other bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``README.rst``
     - ``56a3d847355ac45450651bf106fa5900b71221b8ccb004e1df3746b5e47b17cc``
   * - ``cpr16.gds``
     - ``0c9af35fc3d16bc6ca2027aec680f9644e3a4acbc0413d0c8cb1f0d099dfb953``
   * - ``cpr16.lef``
     - ``886b27e7fc2e9961b925f840e05143cdeb5c81603565d4dc3766773fce27b481``
   * - ``cpr16.v``
     - ``54f3017dd29da9450fff523f6625e70251a9519294fa72ca8212f85e062cd7c1``
   * - ``cpr16.spef``
     - ``ea04bfa77af32e721d4b6405f10cf1c9c5c6c67770430dcb5e3767b578d802e6``
   * - ``cpr16_ss.lib``
     - ``c9aea332b8dcfcf6d5f1f52d114e658b9b550655cbfbae24264c7b1df3089df6``
   * - ``cpr16_ff.lib``
     - ``a8ee03b61f884d80bda1e377e1af0219c96ceacdc123eb79403bfb2afcbeb7bd``
   * - ``cpr16_func.sdc``
     - ``9f020988fedae6410f9f7daf2129aac7a1ebdafd8bc58d773de2d1e48054d910``
   * - ``cpr16_shift.sdc``
     - ``d8623e25abe3dce3cfcc0b350b805b611080897b0f7428b30c9ad2f81f3be67c``
   * - ``cpr16_func_model.sdc``
     - ``c210b957bc2318cf3714fab48d83cf12eeccfc624c797aff4a3b4a7b4afd5aeb``

DRC coverage
============

Each sign-off drc run cuts 52 of the die's 260 windows, 20 columns by 13 rows
of about 9.7 by 9.9 um, and its draw favours the windows that hold more wire.
As for release 1.0, the seeds were chosen by predicting each seed's draw from
the window ranking that the check states, with the wire count of each window
read from the final DEF, and taking seeds greedily until the predicted draws
covered every window that the earlier draws had not reached. Each run was then
counted from the windows that it cut, by ``scripts/drc_windows.py``.

Seed 0 is the whole sign-off run of this build. Seeds 1 to 3 ran during
closure-16 and the other 21 afterwards from a checkout of commit 09c490f, each
as ``signoff run signoff/cpr16.toml --only drc --seed N -j 4`` with its own
``--out``, on the build of commit 0b88cb5 from which closure-16 was signed
off. Its DEF is the
release DEF byte for byte, and its GDS holds the same cells and shapes as the
release GDS (KLayout's layout comparison of the two files; the same comparison
reported a difference once a box was added to a copy). Every draw cut 52
windows and found no marker.

.. list-table:: DRC draws on the release 1.1 layout
   :header-rows: 1

   * - Seed
     - New windows
     - Windows reached so far
   * - 0
     - 52
     - 52
   * - 1
     - 37
     - 89
   * - 2
     - 30
     - 119
   * - 3
     - 21
     - 140
   * - 2616
     - 28
     - 168
   * - 7677
     - 20
     - 188
   * - 16566
     - 14
     - 202
   * - 2597
     - 9
     - 211
   * - 6452
     - 7
     - 218
   * - 3538
     - 4
     - 222
   * - 10397
     - 4
     - 226
   * - 10520
     - 4
     - 230
   * - 15477
     - 4
     - 234
   * - 878
     - 3
     - 237
   * - 1163
     - 3
     - 240
   * - 6111
     - 3
     - 243
   * - 7843
     - 3
     - 246
   * - 20381
     - 3
     - 249
   * - 580
     - 2
     - 251
   * - 30175
     - 1
     - 252
   * - 1003
     - 2
     - 254
   * - 1562
     - 2
     - 256
   * - 10902
     - 2
     - 258
   * - 336
     - 1
     - 259
   * - 378
     - 1
     - 260

All 260 windows were reached over the 25 draws, and none holds a marker. The
windows of each draw, as column and row from the lower left corner, are in
runs/drc-windows-16.csv, which ``scripts/drc_windows.py`` wrote from the 25
run folders and which ends on ``PASS  coverage: all 260 windows reached``.
Before the last draw the script failed on the one window left, 19:9.

Seed 30175 was added after seed 3538 cut window 4:3 in place of the predicted
18:12, which lay last in its ranking; 30175 ranks it second. Of the 21 chosen
draws, 17 cut exactly the predicted windows and four (3538, 878, 6111 and 378)
each cut one other in place of one predicted; the windows that those missed
were reached by other draws, and 378 reached 19:9, the one it was chosen for.

Like each drc run, these draws do not judge the markers in the rules that
stock blocks also break: between 21,033 and 23,801 markers a draw, in 11 to 15
such rules.

Bad inputs
==========

``make faults CONFIG=cpr16 THREADS=8`` ran every own check's bad inputs on the
final layout, netlist and views of the same build, and each was caught, in 19
minutes:

.. code-block:: text

   CAUGHT all_slvt: vt_mix printed 'FAIL  slvt_share: SLVT 100.0% of cells (at most 28%)'
   CAUGHT flipped_sram: check_floorplan printed 'FAIL  macro_orientation: SRAM 1 is R0 with pins west'
   CAUGHT latency_no_tree: clock_latency printed 'FAIL  tree: the clock port's net has 10590 loads'
   CAUGHT latency_wrong_corner: clock_latency printed 'FAIL  corner: corner 'tt' (ss or ff)'
   CAUGHT loop_multicycle: loop_timing printed 'FAIL  exceptions: 3 exceptions read, 1 reach a loop register {set_multicycle_path u_core.u_loop.theta_q[0]$_DFFE_PP_/D}'
   CAUGHT moved_outline: power_sources printed 'FAIL  straps_VDD: 15 bumps on 18 M9 straps, 3 over no strap {(225.0, 25.0)} {(225.0, 75.0)} {(225.0, 125.0)}'
   CAUGHT no_tree: clock_tree printed 'FAIL  tree: the clock port's net has 10590 loads'
   CAUGHT skewed_leaf: clock_tree printed 'FAIL  skew: 493.1 ps, from 235.4 at u_core.g_lane[7].u_capture.word_q[0]$_DFF_P_/CLK to 728.5 at u_core.g_pair[2].u_colu'
   faults: 8 caught, 0 missed
   CAUGHT cut_scan_link: chain 3: length -1 (netlist -1), untraced, 0 of 0 bits wrong, FAIL, scan_out is x after the flush
   CAUGHT gate_off_in_shift: chain 2: length -1 (netlist 1349), inverted, 729 of 1479 bits wrong, FAIL, scan_out is x after the flush
   CAUGHT unreset_answer_fill: MISMATCH edge 8 cycle 1 cfg_out_valid expected 0 seen X
   CAUGHT wrong_corner: FAIL  lane_setup_ff: model 122.93 ps, flat 264.10 ps, difference -141.17 ps
   CAUGHT moved_pin: FAIL  lef_pin: lane_data[100] shapes differ: M5 (42.888 0.000) (42.912 0.084) against M5 (42.816 0.000) (42.840 0.084) (LEF against DEF)
   CAUGHT sourced_sdc: FAIL  sdc_func: 14 commands, line 24 starts with 'source'; line 25 starts with 'set'; line 28 starts with 'set' and 17 more
   CAUGHT short_shift_clock: FAIL  gated_shift_ss: stand-in session ... 256 endpoints ... behind 32 clock gates ...: 255 with negative setup slack, worst -179.93 ps at u_core.g_pair[1].u_column.u_est1.weight_q[7]$_DFF_P_/SI
   CAUGHT wide_shift_hold: FAIL  gated_shift_ss: stand-in session ... 256 endpoints ...: 230 with negative hold slack, worst -65.84 ps at u_core.g_pair[1].u_column.u_est0.weight_q[2]$_DFF_P_/SI
   CAUGHT floating_gated_clock: FAIL  gated_shift_ss: stand-in session ... 255 endpoints ...: 1 not constrained for setup (u_core.g_pair[0].u_column.u_est0.shadow_q[1]$_DFF_P_/SI), 1 not constrained for hold (...)
   CAUGHT trunk_crowded: FAIL  spacing_M6: 170.0 um of trunk wire, 158.0 um of it beyond 2.0 um of its pins, nearest other metal 0.040 um at (118.384, 6.068) on clknet_0_clk, 1 place closer than 0.064 um (twice the LEF spacing of M6)
   bad-input steps failed: 0

The three hand-off lines are cut at the dots; the full lines are in the
build's handoff_check folder. The checks read, in turn, the placed database
(4_global_place.def) and the tree's (6_cts.def), the final netlist, the RTL
with the bench of ``cpr16``, the hand-off views and the final DEF and GDS.

The scan-shift fault ties low the test enable of one weight register's clock
gate. In ``cpr`` the gate's functional enable is known after reset, so the
chain loses 126 pattern bits; in ``cpr16`` it is unknown, so the chain's
output stays unknown after the flush. The fault's expected line takes either,
and needs wrong bits in both. The instance names of the faults carry the
prefix ``u_core.`` in ``cpr16`` (``INSTANCE_PREFIX`` in the Makefile), and the
loop fault's pattern starts with a wildcard, so the same inputs serve both
configurations. CI now runs the bad inputs that need no routed layout, on the
placed design, for both.

Targets and results
===================

The README gives only the release that the chip instantiates, so the target
table of release 1.1 stands here. Figures are from run closure-16 (commit
0b88cb5, the RTL of ``cpr`` under the top ``cpr16``) and its whole sign-off
run, recorded in runs/signoff.csv, unless another source is named. The same
caveats on the SRAM's views apply as for release 1.0.

.. list-table:: ``cpr16``, release 1.1
   :header-rows: 1

   * - Target
     - Specified
     - Result
     - Source
   * - Core clock
     - 889 ps, setup 27 ps and hold 10 ps uncertainty, 5% OCV, SS and FF
     - setup +19.4 ps at SS, hold +5.6 ps at FF, met at SS, TT and FF in both modes
     - sign-off slack, modes func and shift
   * - Hold margin for the parent
     - 5 ps at FF
     - +5.6 ps (scan link ``u_core.u_norm.error_q[7]`` to ``u_core.u_norm.error_q[9]``)
     - sign-off slack, ``make worst-paths``
   * - Scan shift
     - 100 MHz, eight chains, clock gating
     - shift mode met; 8 chains of 1,349 and 1,350 flops, every bit shifted through; 32 clock gates
     - sign-off slack, ``make scan-shift``
   * - Port budgets
     - lanes 400 ps, phases 445 ps, configuration 490 ps
     - constrained from the mean clock arrival; port registers within 5.4 ps of it at every corner (limit 44)
     - sign-off sdc and clocks
   * - Clock insertion from ``clk``
     - at most 350 ps
     - 231.7 ps at SS
     - ``make clock-tree`` on extracted wires
   * - Clock skew
     - at most 80 ps
     - 13.2 ps at SS (sign-off 14.4 ps, its worst corner)
     - ``make clock-tree``, sign-off clocks
   * - Clock slew
     - at most 60 ps at TT
     - 30.1 ps
     - sign-off clocks
   * - SLVT share
     - at most 28% of cells
     - 9.9%
     - ``make vt-mix``
   * - Starting utilization, outline
     - 48% on a 1.5:1 rectangle
     - 48.0% at the floorplan (48.8% routed); die 193.752 x 129.330 um (25,058 um2, 1.498:1), fixed after run outline-16 and held by the locked die-area goal
     - floorplan log, sign-off goals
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
     - SS 2.61% VDD (16.4 mV of 0.63 V), 2.63% VSS; TT 2.34% VDD, 2.42% VSS; FF 2.27% VDD, 2.38% VSS (run pass-16 read 3.03% and 3.05% at SS, before the wider mesh)
     - sign-off ir at each corner
   * - Power at the workload
     - no limit (the plan estimated about 106, 113 and 125 mW at SS, TT and FF)
     - 112.94 mW at TT, 73.66 mW of it in the SRAMs (estimate); SS 105.8 mW, FF 124.9 mW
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
     - ``theta_q`` +25.4 ps, ``freq_q`` +84.4 ps, ``acc_q`` +13.7 ps (placement estimate of wires), every bit kept by name, single cycle, no exception
     - ``make loop-timing``
   * - Cells
     - about 60,000 synthesized and 65,000 placed; synthesized at most 120,000
     - 66,722 placed, 60,593 synthesized, eight SRAMs; serves all 16 lanes
     - sign-off size and placement
   * - Hand-off views
     - usable alone at the integrator's
     - netlist, SPEF and SDC read alone at SS and FF; Liberty models within 4.1 ps of the flat block per port group (configuration setup at SS, where the model is the more pessimistic); 874 LEF pins match the DEF
     - ``make handoff-check``

Closed
======

* Its top, design file and sign-off configuration; all eleven testbench runs
  at 16 subcarriers, bit-exact against the model, with 100% throughput and a
  latency of 16 cycles; lock, design and bench checks of both configurations
  in CI, with ``cpr16``'s flow through global placement, its equivalence
  proof, early sign-off and floorplan check.
* The flow per configuration (``make CONFIG=cpr16``), with its own top,
  subcarrier count, frozen core (192.672 by 128.250 um), mesh width and build
  folder. ``cpr16`` adds only its top module, rtl/cpr16.sv, to the frozen RTL.
* The outline, fixed after a trial placement, tree and hold repair on it
  (run record, Outline at sixteen subcarriers).
* The first full pass (run record, First full pass at sixteen subcarriers),
  which missed the drop at SS (3.03% VDD, 3.05% VSS), and its closure by a
  wider M8 and M9 mesh (run record, Closure layout at sixteen subcarriers).
* Sign-off: ``make signoff CONFIG=cpr16 SIGNOFF_RUN_FLAGS="-j 8 --record"``
  from a fresh clone with an empty build folder at commit 0b88cb5 ended on
  ``SIGNOFF PASS cpr16: 28 passed`` (not applicable: frozen, antenna, rebuilt,
  levels, faults and record), and every own check and the power and drop at
  SS and FF passed in the same run (``sign-off steps failed: 0``).
* Coverage (100% of lines and branches) and mutants (29 of 30, and 20 of 20
  in control logic) in that run, after two survivors of the first draw got
  better tests.
* Hand-off views under build/cpr16/handoff, checked by ``make handoff-check``
  (35 items), and the integration notes.
* The project's limits equal the locked limits of both configurations
  (``signoff lock`` passes in CI), and each outline stands there as a
  die-area goal.
* The release run, the 25 DRC draws and the 18 bad inputs above.

Not run or not checked
======================

* Sign-off's rtl comparison rests on 20,000 random cycles for 1,636 of 33,868
  compare points (the estimators' shadow weights and the column sums).
  Sign-off's equivalence check of the layout's netlist against synthesis, and
  CI's proof of the placed netlist against the RTL, are full proofs.
* Mutant number 16 (a stuck mask bit in the reciprocal's divider) survives,
  and the specification's Test section argues that no functional port can
  show it.
* Hold at FF has +5.6 ps against the 5 ps kept for the parent, every path
  through a register file is an estimate, and the block has not been timed
  flat in a parent.
* The outline was fixed before the sign-off drop at SS was seen (the trial's
  drop was the flow's own, at TT).
* The Liberty model's configuration setup at SS is 4.1 ps below the flat
  block, on the pessimistic side. The integration notes give the cause
  (Liberty model accuracy).
* The trunk's double spacing rests on the own check ``make trunk-spacing``,
  since sign-off's routing check holds rule nets to the LEF spacing.
* Sign-off's drc check does not judge markers in rules that stock blocks also
  break (21,033 in 12 rules in the whole run's draw).
* The bad inputs of the hand-off check and the trunk spacing need a routed
  layout, and the skewed clock leaf a clock tree, so they run in ``make
  faults`` only, here on release 1.1's layout.
* Scan capture cycles are not simulated. In mode ``shift`` the 256 endpoints
  behind clock gates are timed in a stand-in session with ``scan_en`` free,
  which also times paths that the mode does not have.
* The nearest two bumps are 17.4 um apart, and the chip must run the drop
  again on its own bump map.
