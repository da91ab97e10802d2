==============
Closure layout
==============

The closure layout rests on RTL commit eb3ddc0, whose configuration parser
takes its next state from the held value and whose answer-count select stays
within its sums, both changed because the equivalence report named them as
sources of unknowns. The layout has the clock trunk rule at a width that the
technology LEF allows and the bump map of scripts/power_sources.tcl. It was
built by ``make signoff SIGNOFF_RUN_FLAGS="-j 8 --record"`` from a fresh
clone at commit deb393a with an empty build folder, at eight threads, and
the sign-off command and every own check passed in that run. Its
``--record`` wrote runs/signoff.csv with the same figures as the file
already held, so the file is unchanged. Two earlier
builds of the same flow at eight threads, at commit ce93a7c, wrote the same
DEF byte for byte (SHA-256 9468fdf7...), and their GDS holds the same shapes
(KLayout's layout comparison), differing only in time stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-12 (RTL e580b66)
     - closure-12
   * - Setup at SS, sign-off
     - +25.3 ps
     - +23.9 ps
   * - Hold at FF, sign-off
     - +5.4 ps
     - +5.8 ps
   * - Cells placed, synthesized
     - 50,080, 45,995
     - 49,663, 45,669
   * - Clock insertion and skew at SS from ``clk`` (``make clock-tree``)
     - 229.9 ps, 18.5 ps
     - 216.0 ps, 11.3 ps
   * - Sign-off mean clock arrival at SS, and skew and port registers from the mean at the worst corner
     - 195.4 ps, 20.0 ps, 12.5 ps
     - 184.5 ps, 11.7 ps, 5.0 ps (both at FF)
   * - Clock slew at TT, sign-off
     - 29.6 ps
     - 28.8 ps
   * - Trunk on M6 and M7 under its rule
     - none (all 256.6 um drawn as taper)
     - 254.1 um, no taper
   * - SLVT share of cells
     - 13.5%
     - 8.2%
   * - Power at the workload, TT
     - 85.33 mW
     - 85.11 mW
   * - Static drop at TT, VDD and VSS
     - 2.31% and 2.37% (earlier bump map)
     - 2.39% and 2.27%
   * - DRC windows checked on the layout
     - 154 of 204
     - 204 of 204
   * - Equivalence in CI
     - unknowns of the reference taken as don't-care
     - unknowns of the reference free, none found

Excerpt of the run (sign-off at eight jobs beside other runs, so the times
are long):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 392 s
   PASS  clocks       10 of 10 items passed, 1212 s
   PASS  rtl          7 of 7 items passed, 1236 s
           note: not a full proof: 1122 of 26040 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1365 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1457 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 17629 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1529 s
           note: survivor 104 (control): rtl/cpr_config.sv:225: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_cfg.head_q
   PASS  ir           2 of 2 items passed, 1703 s
   SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   trunk_spacing: 5 items passed, 0 failed, 0 open
   HANDOFF PASS: 35 items passed
   sign-off steps failed: 0

DRC coverage
============

The sign-off drc check cuts 41 of the die's 204 windows of 10 um a run. Its
draw favours windows that hold more wire, so the sparse windows at the die's
edges are seldom drawn. The seeds were chosen by predicting each seed's draw
from the window ranking that the check states, with the wire count of each
window read from the final DEF, and taking seeds greedily until the predicted
draws covered every window. Each run was then counted from the windows it cut,
located by the median of the via centres of each window file.

Seed 0 is the whole sign-off run. The others ran as ``signoff run
signoff/cpr.toml --only drc --seed N``, each with its own ``--out``, on the
build of commit ce93a7c, whose DEF and GDS shapes equal those of the release
build. Every draw cut 41 windows and found no marker.

.. list-table:: DRC draws on the closure-12 layout
   :header-rows: 1

   * - Seed
     - New windows
     - Windows checked so far
   * - 0
     - 41
     - 41
   * - 395
     - 37
     - 78
   * - 14021
     - 30
     - 108
   * - 1334
     - 23
     - 131
   * - 5
     - 17
     - 148
   * - 8391
     - 12
     - 160
   * - 1212
     - 8
     - 168
   * - 11991
     - 6
     - 174
   * - 990
     - 4
     - 178
   * - 12260
     - 4
     - 182
   * - 3893
     - 3
     - 185
   * - 4261
     - 3
     - 188
   * - 7045
     - 3
     - 191
   * - 13702
     - 3
     - 194
   * - 439
     - 2
     - 196
   * - 888
     - 2
     - 198
   * - 3363
     - 2
     - 200
   * - 15106
     - 2
     - 202
   * - 168
     - 1
     - 203
   * - 182
     - 1
     - 204

All 204 windows were checked over the 20 draws, and none holds a marker.
Seventeen of the draws cut exactly the predicted windows, and three (seeds
990, 1334 and 15106) each cut one other window, which the later draws still
covered.

Equivalence
===========

The reference that synthesis writes from the RTL held unknowns from two
sources. The configuration parser's next state had no value in one branch,
and the answer-count select indexed a sum past its width. RTL commit eb3ddc0
gives the parser its held value and bounds the select, and the reference then
holds none. The proof in CI runs with unknowns of the reference free, and it
stops on any new unknown of the reference unless it is listed with a reason
(the tools' notes, Equivalence, give the form).

Static drop per corner
======================

Sign-off's power and ir checks were run again at SS and at FF, each in a run
of its own (``make signoff`` steps with ``-D power_corner``). The drop is
given as a share of each corner's supply.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Power
     - Drop on VDD, place
     - Drop on VSS, place
   * - SS
     - 0.63 V
     - 79.71 mW
     - 17.0 mV (2.70%), ``g_pair[2].u_column.u_line.u_sram.u_ram`` at (80.05, 25.58) um
     - 16.0 mV (2.54%), ``clkbuf_leaf_160_clk`` at (153.85, 7.02) um
   * - TT
     - 0.70 V
     - 85.11 mW
     - 16.8 mV (2.39%), ``_063031_`` at (74.41, 9.99) um
     - 15.9 mV (2.27%), ``g_pair[2].u_column.u_line.hold_q[1][13]`` at (74.01, 9.72) um
   * - FF
     - 0.77 V
     - 94.25 mW
     - 17.5 mV (2.28%), ``sram_clock_buffer_3`` at (95.69, 40.77) um
     - 16.6 mV (2.16%), ``g_pair[2].u_column.u_line.hold_q[1][13]`` at (74.01, 9.72) um

The 3% bound holds at every corner, at SS with 1.9 mV to spare on VDD. The
drop is largest in millivolts at FF, where the current is largest, but it is
the smallest share there, because the supply is highest. No strap change is
needed. The SRAMs' power is the same 55.2 mW at every corner, because their
view is typical only, so the figures are estimates.

The bump map has a VDD and a VSS bump over each SRAM couple, where the pad
covers two straps of its net, and the grid bumps on a 50 um pitch per rail.
Five grid bumps within 25 um of a couple's bump were left out, because a
16 um bump could not stand beside them, and the nearest two bumps of the map
are 17.4 um apart. An earlier map kept every grid bump and put the couple
bumps 8.5 to 17.5 um from them, which cannot be built.

Clock trunk
===========

The first trunk rule asked for twice the minimum width, 0.064 um, on M6 and
M7. The technology LEF allows those layers only 0.032, 0.160, 0.288, 0.416
and 0.544 um, and any width above 0.032 um needs bar cuts that the kit's
signal vias do not have, so the router drew every M6 and M7 trunk wire at
0.032 um without the rule's spacing and marked it as taper. The rule now
keeps twice the spacing at the minimum width, and the router holds it on
254.1 um of trunk wire with no M6 or M7 taper. The trunk's wire below M6
lies within 0.36 um of a pin. ``make trunk-spacing`` measures the drawn
spacing, since sign-off's routing check holds rule nets to the LEF spacing:
the nearest other metal is 0.096 um away on M6 and on M7.

Worst paths
===========

Ten worst setup endpoints at SS and five worst hold endpoints at FF in
mode ``func``, from sign-off's timing tables, summed up by ``make
worst-paths``:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
     - Limited by
   * - setup
     - +23.9 ps
     - ``g_pair[0].u_column.u_est0.smooth_q[10]``
     - ``g_pair[0].u_column.u_est0.shadow_q[0]``
     - logic depth (18 cells, wire 2.8 ps)
   * - setup
     - +25.3 ps
     - ``g_sub[8].u_tracker.gain_q[1]``
     - ``g_sub[8].u_tracker.low_product_q[16]``
     - logic depth (19 cells)
   * - setup
     - +25.6 ps
     - ``g_pair[4].u_column.u_est0.smooth_q[8]``
     - ``g_pair[4].u_column.u_est0.shadow_q[2]``
     - logic depth (19 cells)
   * - setup
     - +27.2 ps
     - ``u_recip.reciprocal_q[8]``
     - ``u_norm.coarse_q[10]``
     - logic depth (21 cells, wire 3.7 ps)
   * - setup
     - +28.1 ps
     - ``g_sub[11].u_tracker.go_q[0]``
     - ``g_sub[11].u_tracker.acc_q[23]``
     - logic depth (16 cells)
   * - setup
     - +28.1 ps
     - ``u_bcast_east.ge_q[1]``
     - ``g_sub[6].u_tracker.acc_q[23]``
     - logic depth (20 cells)
   * - setup
     - +28.7 ps
     - ``g_pair[2].u_column.u_est1.smooth_q[10]``
     - ``g_pair[2].u_column.u_est1.shadow_q[0]``
     - logic depth (19 cells)
   * - setup
     - +29.5 ps
     - ``g_sub[6].u_tracker.gain_q[9]``
     - ``g_sub[6].u_tracker.high_product_q[15]``
     - logic depth (19 cells)
   * - setup
     - +31.5 ps
     - ``g_pair[4].u_column.u_est1.smooth_q[12]``
     - ``g_pair[4].u_column.u_est1.shadow_q[0]``
     - logic depth (18 cells)
   * - setup
     - +31.8 ps
     - ``g_pair[3].u_column.u_est0.smooth_q[12]``
     - ``g_pair[3].u_column.u_est0.shadow_q[0]``
     - logic depth (16 cells)
   * - hold
     - +5.8 ps
     - ``u_recip.reciprocal_q[7]``
     - ``u_recip.quotient_q[6]`` (SI)
     - scan link
   * - hold
     - +5.9 ps
     - ``u_norm.error_q[4]``
     - ``u_norm.error_q[8]`` (SI)
     - scan link
   * - hold
     - +6.0 ps
     - ``g_pair[5].u_column.u_est0.shadow_q[4]``
     - ``g_pair[4].u_column.boundary_q`` (SI)
     - scan link
   * - hold
     - +6.1 ps
     - ``g_sub[3].u_tracker.gain_q[10]``
     - ``g_sub[0].u_tracker.phase_q[0]`` (SI)
     - scan link
   * - hold
     - +6.3 ps
     - ``g_sub[1].u_tracker.gain_q[11]``
     - ``g_sub[1].u_tracker.gain_q[15]`` (SI)
     - scan link

No setup path in the ten ends or starts at a port or an SRAM, and wire is at
most 1% of any of them. Every one is the depth of the estimator's shadow
weight update, a tracker's gain product or accumulator, or the normaliser
behind the reciprocal. The five hold paths are direct scan links from one
flip-flop to the next, which the hold repair held above the 5 ps margin that
the block keeps for its parent.

.. list-table:: Loop registers at SS (``make loop-timing``)
   :header-rows: 1

   * - Register
     - Worst setup slack
     - Endpoint
   * - ``theta_q``
     - +34.1 ps
     - ``u_loop.theta_q[22]``
   * - ``freq_q``
     - +106.6 ps
     - ``u_loop.freq_q[19]``
   * - ``acc_q``
     - +13.0 ps
     - ``g_sub[6].u_tracker.acc_q[23]``

Every bit of the three loop registers is kept by name, reads its own
register, and is captured one period after launch, with no exception
reaching it. The loop check times the final DEF with parasitics estimated
from placement, so its ``acc_q`` figure is 15 ps below sign-off's slack on
the same endpoint, which uses extracted wires.

.. list-table:: Global route, closure-12
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 13.4%
   * - M3
     - 20.6%
   * - M4
     - 21.5%
   * - M5
     - 10.2%
   * - M6
     - 14.2%
   * - M7
     - 8.4%
   * - Total
     - 15.1%, no overflow

The tightest area of the global route, at (83.2, 98.0) um in the centre's
north band, fills 80% of what detailed routing can fill, and no part of the
die is above 100%.

For more setup margin, the next step is gate-level work on those deep paths
rather than placement, because wire is not what limits them. The layout uses
8.2% SLVT cells against a limit of 28%, so timing repair at placement could
be run with a larger setup margin and SLVT allowed on the estimator and
tracker paths, judged at global route by the slack and the hold repair's
buffer count. Splitting the shadow weight update across two cycles would gain
most but changes the frozen RTL.

Hand-off views
==============

``make handoff-check`` read the hand-off netlist, SPEF and SDC alone at SS
and FF, timed each port group through the Liberty models, and compared the
LEF with the DEF. All 35 items passed.

.. list-table:: Port groups, worst slack of the Liberty model against the flat block
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Lanes
     - 65.39 (flat 65.15) ps
     - 52.81 (53.07) ps
     - 272.59 (272.53) ps
     - 16.19 (16.34) ps
   * - Phases
     - 123.19 (123.21) ps
     - 136.80 (136.99) ps
     - 280.27 (280.58) ps
     - 59.91 (60.00) ps
   * - Configuration
     - 30.82 (31.01) ps
     - 44.36 (44.04) ps
     - 176.54 (176.61) ps
     - 20.71 (20.28) ps
   * - Test
     - 129.74 (129.65) ps
     - 41.18 (41.22) ps
     - 302.97 (303.31) ps
     - 11.57 (11.60) ps

The largest difference between model and flat block is 0.43 ps. All 670
pins of the LEF match the DEF in layer, shape and edge. In mode ``shift``
OpenSTA leaves the 192 scan endpoints behind the 24 clock gates untimed while
``scan_en`` is held at 1, so the check times them again with ``scan_en``
free. All 192 are constrained there, with a worst hold slack of +27.7 ps at
SS and +6.6 ps at FF.

Bad inputs
----------

Every own check's bad inputs were run again on the views and layout of the
same build (``make handoff-check-fault``, ``make trunk-spacing-fault`` and
``make check-faults``), and each was caught:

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

Not run or not checked
======================

* Sign-off's rtl check compares 1,122 of 26,040 points (the estimators'
  shadow weights) on 20,000 random cycles, not by proof.
* Sign-off's drc check does not judge 17,629 markers in 13 rules that stock
  blocks also break.
* Scan capture is not simulated. The shift run checks connection, length and
  inversion of the eight chains with timing checks off.
* Paths through the SRAMs, the power and the drop rest on the SRAM's
  typical-only views and are estimates.
* The block has not been timed flat in a parent, so the 5 ps hold margin has
  not been measured against one.
