=====================
Spare cells, closure
=====================

Run spare-1 is the layout of level ``cpr16_1200_spare`` from commit f31c597:
release 1.3's netlist, constraints, outline and grid with the 66 spare
groups, each unit's group taken among its registers (run spare-trial). ``make
gds CONFIG=cpr16_1200_spare THREADS=8`` built it to GDS. ``make signoff
CONFIG=cpr16_1200_spare THREADS=8 SIGNOFF_RUN_FLAGS="-j 8 --record"`` then
wrote the views, ran the sign-off command whole, every own check and the power
and drop at SS and FF on the same layout, and ``--record`` wrote the level's 16
figures to runs/signoff.csv (commit c0c292f). No ECO stage was needed.

Placement
=========

The groups went in after global placement at the array's sites, with site
5_4 among the registers of ``u_cfg`` and sites 6_4 and 5_3 moved to the
medians of ``u_regs`` and ``u_loop``:

.. code-block:: text

   spares: site 5_4 lies among the registers of u_cfg
   spares: site 6_4 moves to the registers of u_regs
   spares: site 5_3 moves to the registers of u_loop
   spares: 66 groups, 1056 cells, 111.62 um2

The grid is release 1.3's, with M9 straps at 6.0 um a pair, and ``make
power-sources CONFIG=cpr16_1200_spare`` found the feed points of
signoff/cpr16_1200_spare.toml current for this layout's outline and straps
(12 VDD bumps on 36 points and 9 VSS bumps on 27, none over no strap).

Stitching by place then put the 132 spare flops on seven of the eight chains
(20, 12, 20, 18, 0, 22, 20 and 20 on chains 0 to 7), which grew to 1,366 and
1,367 flops. The spare check passed on the placed layout (13 items, the leaf
item not judged before the tree) and on the tree and final layouts
(14 items), with a largest distance of 21.3 um from a standard cell to a group.

The three unit groups stand in the centre among the loop filter's fan-in, and
the loop classes lost slack at placement against release 1.3. The tree's root
moved 7 um east and 5 um south (trunk end at 101.9, 47.8 um against 95.3,
52.6 um), and repair after the tree then closed the loop classes with more
margin than in release 1.3, at the cost of 1.8 points more SLVT.

.. list-table:: Per-class setup slack at SS, flow reports, against release 1.3 (run closure-1200)
   :header-rows: 1

   * - Stage
     - Release 1.3: ``theta_q``, ``freq_q``, ``acc_q``, ``shadow_q``
     - Spare-1: the same
   * - Placement
     - +24.8, +41.4, +27.3, +17.7 ps
     - +19.9, +35.2, +22.8, +7.6 ps
   * - Tree, after repair
     - +16.4, +27.6, +13.4, +4.5 ps
     - +53.0, +83.5, +33.4, +5.5 ps
   * - Global route, after repair
     - +14.8, +27.7, +15.5, +8.7 ps
     - +56.8, +72.2, +45.9, +11.0 ps
   * - Routed
     - +18.3, +34.8, +24.8, +10.2 ps
     - +51.4, +77.7, +47.2, +12.5 ps

The worst path at sign-off is still an estimator's shadow weight
(``u_core.g_pair[7].u_column.u_est1.smooth_q[9]`` to ``shadow_q[0]``, +20.2 ps
at SS, 18 cells, limited by logic depth), as in release 1.3.

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 234 s
   PASS  crossings    4 of 4 items passed, 393 s
   PASS  slack        42 of 42 items passed, 245 s
   PASS  power        3 of 3 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1119 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr16_1200_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, size, structure, design, coverage, grid, lvs, bench,
parasitics, electrical, corners, macros, rtl, routing, gatesim, exceptions,
clocks, constrained, sdc and goals) passed too. Structure, equivalence
(``scan_en`` held at 0) and crossings passed on the layout with spares and
listed nothing about them. The rtl check proved 9,284 of 10,918 registers'
next states and left 1,634 compare points to 20,000 random cycles, as for
release 1.3. The mutant draw caught 29 of 30, with survivor 16 in
``u_core.u_recip`` as for ``cpr16``. The drc check's draw found no judged
marker and 21,712 markers in 13 rules that stock blocks break too; the 13th,
LIG.LISD.S.7 (120 markers), is new against release 1.3. The flow's deck,
run on a test layout of the kit's TIELO and TIEHI cells beside each spare
cell type and the filler, abutted and one site apart, marked 4 such places
inside every tie cell in every case, so they come with the two tie cells of
each group and not from the way the groups abut.

Own checks and power
====================

Every own check passed but the hand-off check, which failed two items:

.. code-block:: text

   FAIL  endpoints_shift_ss: 1 unconstrained endpoints (scan_out[1])
   FAIL  endpoints_shift_ff: 1 unconstrained endpoints (scan_out[1])

Chain 1 now ends on ``u_core.g_pair[4].u_column.u_est0.weight_q[6]``, a
register behind a clock gate, and OpenSTA passes no rising edge through a
gate whose test enable is held at 1, so ``scan_out[1]`` had no launching
clock in mode ``shift``. The check traced such endpoints to their gate only
from a register's pin, and took the port as unexplained. It now traces an
output port from its own net (commit 6a171c8), and the stand-in session with
``scan_en`` free times ``scan_out[1]`` with 5779.48 ps of setup and
149.28 ps of hold at SS. On the same views the check then passed all 35
items, and a copy of the views whose shift constraints lack their output
delays fails it with 313 unconstrained endpoints (bad input
``free_shift_outputs``). The layout did not change.

.. list-table:: Release 1.4's layout against release 1.3 (run closure-1200)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Spare-1
   * - Setup at SS, hold at FF, sign-off
     - +17.0 ps, +5.5 ps
     - +20.2 ps, +5.5 ps (both modes; SS, TT and FF met)
   * - Worst hold end at FF
     - scan link ``reciprocal_q[9]`` to ``reciprocal_q[11]``
     - lane input ``lane_data[130]`` to ``u_core.g_lane[4].u_capture.word_q[2]``; no spare flop among the five worst ends (+5.5 to +6.3 ps)
   * - Loop registers ``theta_q``, ``freq_q``, ``acc_q`` (``make loop-timing``)
     - +15.8, +36.8, +13.7 ps
     - +52.3, +84.1, +35.4 ps
   * - LVT, RVT, SLVT share of cells
     - 28.2%, 60.5%, 11.3%
     - 26.3%, 60.6%, 13.1% (SLVT limit 28%)
   * - Cells, cell area, utilization routed
     - 67,898, 9,623.4 um2, 48.6%
     - 69,744, 9,802.3 um2, 49.3%
   * - Insertion and skew at SS (``make clock-tree``)
     - 235.8 ps, 13.4 ps
     - 248.5 ps, 16.8 ps
   * - Mean clock latency at SS and FF
     - 201.3 ps, 128.9 ps
     - 205.0 ps, 129.0 ps
   * - Clock slew at TT (sign-off)
     - 30.4 ps
     - 30.1 ps
   * - Power at SS, TT, FF (estimate)
     - 111.2, 118.63, 131.5 mW
     - 111.4, 118.77, 131.6 mW
   * - Drop on VDD and VSS at SS
     - 2.78%, 2.39%
     - 2.52%, 2.23%
   * - Drop on VDD and VSS at TT and FF
     - 2.62%, 2.24%; 2.71%, 2.32%
     - 2.36%, 2.08%; 2.43%, 2.12%
   * - Liberty models against the flat block, per port group
     - within 0.58 ps
     - within 0.53 ps

The insertion grew by 12.7 ps at an SRAM write clock pin and the mean
latency by 3.7 ps at SS, with 132 more sinks on the same tree settings. The
drop's worst point is a clock leaf buffer in the channel east of the first
couple (``clkbuf_leaf_1_clk`` at 35.1, 25.65 um), and the drop fell at every
corner against release 1.3. Power rose by 0.14 mW at TT.

Not run or not checked
======================

* No metal-only change was made with the spares, and the flat block was not
  timed in a parent.
* A unit's region is the middle 80% of its registers, a stand-in for the
  unit's placement region.
* The spare flops have no RTL counterpart. Equivalence and the rtl check hold
  ``scan_en`` at 0, and only the scan shift (make scan-shift, all eight chains
  through the final netlist) reaches them.
