========================================
First full pass at twenty subcarriers
========================================

The ``cpr20`` layout on its fixed outline was taken to GDS and hand-off views
with the released flow at eight threads, from commit c92fb08: scan in eight
chains, the clock tree from the south-east entry with the trunk rule, hold
repair at FF with 5 ps kept for the parent in both modes, detailed routing,
fill and the GDS merge. The layout is the trial's (run trial-20), since the
fixed outline rebuilt the same DEF at every stage (final DEF SHA-256
``20d99aca...``). The router ended with no marker and no antenna net. The
sign-off command then ran whole on it in modes ``func`` and ``shift`` at SS,
TT and FF, and every own check ran after it.

Sign-off
========

The first whole run passed every check but the record, which failed because
runs/signoff.csv had no row for ``cpr20`` yet. A second whole run with
``--record`` on the same layout wrote that row (commit e4e86f2) and ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 874 s
   PASS  rtl          7 of 7 items passed, 1278 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  gatesim      24 of 24 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 2291 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 28334 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2378 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr20: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from an estimator's ``smooth_q`` to its
``shadow_q`` through 18 cells, with 3.7 ps of its 666.7 ps in wires, so it is
logic depth, as in the other configurations. The worst hold at FF is a scan
link from ``u_core.u_recip.reciprocal_q[2]`` to ``u_core.u_combine.root_q[13]``
at +6.5 ps, in both modes.

.. code-block:: text

   setup/func/SS pass 0.023255 ns (at least 0), u_core.g_pair[3].u_column.u_est1.smooth_q[11]$_DFF_P_/QN to u_core.g_pair[3].u_column.u_est1.shadow_q[1]$_DFF_P_/D
   hold/func/FF pass 0.00653 ns (at least 0), u_core.u_recip.reciprocal_q[2]$_DFFE_PP_/QN to u_core.u_combine.root_q[13]$_DFF_P_/SI
   port_skew/func/SS/core_clk pass 0.006718 ns (at most 0.04445), u_core.g_lane[19].u_capture.word_q[1]$_DFF_P_/CLK at 0.2193, mean 0.2126; 0 of 1084 port registers over
   drop/VDD pass 1.7381 % (at most 3), 12.2 mV at hold17873 (140.616, 28.35)
   drop/VSS pass 1.8326 % (at most 3), 12.8 mV at rebuffer3741 (183.465, 18.36)

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS and hold at FF, sign-off
     - +23.3 ps, +6.5 ps (both modes; SS, TT and FF met)
   * - Cells synthesized, placed (spare cells, SRAMs)
     - 73,286 (sign-off counts 72,964 without buffers and ties), 83,211 with 1,328 spare cells in 83 groups; 10 SRAMs
   * - Cell area and utilization
     - 12,065.0 um2, 49.1% (48.0% at the floorplan)
   * - Clock insertion and skew at SS from ``clk`` (``make clock-tree``)
     - 243.7 ps (an SRAM clock pin), 16.3 ps
   * - Mean clock arrival at SS and FF (``make clock-latency``)
     - 210.3 ps and 136.4 ps
   * - Port registers from the mean arrival, sign-off
     - 6.7 ps at SS (limit 44.45 ps)
   * - Clock slew at TT, sign-off
     - 31.8 ps
   * - Trunk on M6 and M7 under its rule, nearest other metal
     - 212.8 and 178.2 um (391.0 um), 0.075 um on M6
   * - Vt mix
     - 20.1% LVT, 69.3% RVT, 10.5% SLVT of 83,211 cells
   * - Power at SS, TT and FF, sign-off
     - 130.1, 138.6 and 152.7 mW (92.1 mW in the SRAMs at TT)
   * - Static drop, VDD and VSS
     - SS 1.87%, 1.96%; TT 1.74%, 1.83%; FF 1.77%, 1.82%
   * - Worst VSS point in the column band (y 42.24 to 92.24 um)
     - 5.7 mV at SS and 7.3 mV at FF, at (35.0, 74.5) um
   * - Scan chains
     - 1,682 and 1,683 flops, chains 1, 3, 4, 6 and 7 inverted, every bit shifted through the final netlist
   * - DRC, sign-off
     - 0 in 66 of 330 windows, 28,334 markers in 13 stock rules not judged; 0 in 196 of 330 windows over five draws
   * - Mutants in sign-off's draw
     - 30 of 30 and 20 of 20 in control logic, no survivor

The power and drop at SS and FF come from sign-off's power and ir checks on
the same final DEF (``-D power_corner=SS`` and ``FF``, run trial-20), and
rest on the SRAM's typical-only view, so they are estimates. The worst point
of each rail lies in the channels that the west macros of couples 3 and 4
face.

Path classes
============

Each class is given at SS on the routed layout. The loop registers come from
``make loop-timing``, which estimates wires from placement as for the
released levels, the other classes from ``make class-timing`` on sign-off's
extracted parasitics, and the estimator from sign-off's worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - What limits it
   * - ``theta_q`` to ``theta_q``
     - +31.4 ps
     - an adder-only stage, wires from placement
   * - ``freq_q`` to ``freq_q``
     - +40.2 ps
     - an adder-only stage with saturation, wires from placement
   * - Tracker ``acc_q``
     - +25.5 ps
     - the adder-only stage of ``r(k)`` in ``u_core.g_sub[2]``, wires from placement
   * - Estimator ``shadow_q``
     - +23.3 ps
     - logic depth, 18 cells, 1% wire
   * - Half sums of five columns
     - +46.8 ps
     - ``column_sum_q`` of pair 0 into ``west_q``, the farthest column of the west half
   * - Configuration bus
     - +74.7 ps
     - ``u_cfg.bus_address_q`` into pair 1's read address
   * - Broadcasts into the quarter points
     - +460.5 ps
     - a register copied into a register, no logic between
   * - Broadcasts into the trackers
     - +40.5 ps
     - ``u_bcast_east.ge_q`` through the adder of ``g_sub[10]``'s ``acc_q``

No class is short of 889 ps. The five-column half sum and the 215 um north
band leave more than 40 ps in every class that crosses them, so the worst
paths of the block stay the estimators' logic depth.

Hold buffers per channel
========================

``scripts/hold_channels.py`` counts the hold buffers of the final DEF by the
channel in which they stand, within the SRAM row (y up to 43.32 um):

.. list-table::
   :header-rows: 1

   * - Place
     - Hold buffers
   * - West end
     - 207
   * - Between couples 0 and 1, 1 and 2, 2 and 3, 3 and 4
     - 386, 375, 413, 368
   * - East end
     - 232
   * - Under the couples, in the lane band
     - 209
   * - North of the SRAM row
     - 242
   * - All
     - 2,432 (1,494 after the tree, the rest at global route)

An inner channel, which faces the pin edges of two SRAMs, holds about 370 to
410, about half the plan's estimate of 800 (five buffers for each of the 80
live inputs of two macros). The end channels hold a little over half that.

Own checks and bad inputs
=========================

``make own-checks CONFIG=cpr20`` ended on ``sign-off steps failed: 0``: the
scan shift through all eight chains, the four-state runs, the floorplan
check (14 items, lane pins 0.144 um and phase pins 0.624 um apart), the
clock tree, the trunk spacing, the Vt mix, the loop registers, the hand-off
check (35 items, Liberty models within 0.54 ps of the flat block), the clock
latency at SS and FF, the worst paths and the spare check on the tree and
final layouts (14 items each, largest distance to a group 20.7 um).

``make check-faults CONFIG=cpr20`` caught all 10 bad inputs on the placed and
tree layouts of ``cpr20``, the new ones among them:

.. code-block:: text

   CAUGHT bare_column_band: power_sources printed 'FAIL  column_band_VSS: 0 of 9 VSS bumps over the column band, y 49.26 to 99.26 um'
   CAUGHT crowded_lane_pin: check_floorplan printed 'FAIL  pin_pitch: lane_data[4] and lane_data[5] 0.096 um apart'
   faults: 10 caught, 0 missed

``make spare-faults CONFIG=cpr20 SPARE_STAGE=final`` first missed
``spare_group_removed``, because its expected line named the 65 groups of
``cpr16``. The check itself failed as it should (``FAIL  groups: 82 groups of
spare cells (planned 83)``), and the expected line now reads one group short
of any plan (commit 06d291e); both spare bad inputs were then caught.
``make trunk-spacing-fault`` caught ``trunk_crowded``. The bad input of
``make class-timing``, ``class_unconstrained``, was caught on the placed
layout. The hand-off check's seven bad inputs were not run on ``cpr20``,
since that check did not change for it.

Released levels rebuilt
=======================

The flow settings, the floorplan and the spare scripts changed for
``cpr20``. A fresh clone at commit c92fb08, with its own empty build folder,
rebuilt by ``make gds CONFIG=X THREADS=8`` the final DEFs of every released
level byte for byte:

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Time
     - Final DEF SHA-256
   * - 1.0
     - ``cpr``
     - 198 s
     - ``9468fdf7...``
   * - 1.1
     - ``cpr16``
     - 183 s
     - ``7ab3c80e...``
   * - 1.2
     - ``cpr16_eco1``
     - 136 s
     - ``d16c78ee...``
   * - 1.3
     - ``cpr16_1200``
     - 181 s
     - ``01782809...``
   * - 1.4
     - ``cpr16_1200_spare``
     - 180 s
     - ``0334e9a5...``
   * - 1.5
     - ``cpr16_1200_eco2``
     - 192 s
     - ``4967ddcc...``

In the same clone, ``signoff run --only frozen`` passed on both ECO levels
(``cpr16_eco1`` 7 of 7 items, ``cpr16_1200_eco2`` 11 of 11). The bump map
script and the floorplan check also changed, and every released
configuration's sources and floorplan verdicts were found unchanged on its
grid and placed layouts.

Not run
=======

- DRC was drawn on 66 of the die's 330 windows in the whole runs, and on
  four more draws with ``--seed 1`` to ``--seed 4`` (``signoff run
  --only drc``), each passing with no marker beyond the rules that stock
  blocks break too (13 rules, and 15 in the draw of seed 4). The five draws
  reached 196 of the 330 windows (66, 50, 28, 30 and 22 new), as
  runs/drc-windows-20.csv lists (written by scripts/drc_windows.py). The
  other 134 windows are not drawn.
- The release run (``signoff run --release``) and the hand-off check's bad
  inputs were not run: release 1.6 follows at closure.
- The die-area goal is not yet in the level's locked limits.
- Scan capture cycles are not simulated, as for the released levels.
