===========
Release 1.1
===========

Release 1.1 is the ``cpr16`` layout of run closure-16, the configuration with
sixteen subcarriers and eight register files. ``cpr`` stays at release 1.0.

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

Not run or not checked
======================

The release rests on the items that the README lists as open or weak for
``cpr16``. In short:

* the rtl comparison rests on 20,000 random cycles for 1,636 of 33,868
  compare points (the estimators' shadow weights and the column sums);
* hold at FF has +5.6 ps against the 5 ps kept for the parent, every path
  through a register file is an estimate, and the block has not been timed
  flat in a parent;
* the outline was fixed before the sign-off drop at SS was seen (the trial's
  drop was the flow's own, at TT);
* the Liberty model's configuration setup at SS is 4.1 ps below the flat
  block, on the pessimistic side;
* scan capture cycles are not simulated, and the shift-mode endpoints behind
  clock gates are timed in a stand-in session;
* the nearest two bumps are 17.4 um apart, and the chip must run the drop
  again on its own bump map.
