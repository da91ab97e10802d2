===========================
Closure of the speed grade
===========================

The layout of run pass-1200 with its two fixes, the models written without
joint switching (commit 6371ec5) and the M9 straps at 6.0 um a pair with the
bump map's feed points written again (commits 58c8ed5 and 4882ec2), was built
by ``make signoff CONFIG=cpr16_1200 THREADS=8 SIGNOFF_RUN_FLAGS="-j 8
--record"`` in the working tree at commit 853a661, whose files it equals. Only
the grid stage and the stages after it ran again; every placement, tree and
routing figure of the flow equals that of run pass-1200, and the final DEF
(SHA-256 01782809...) equals that of the trial folder in which the closer
straps were first judged. ``--record`` wrote the level's 16 figures to
runs/signoff.csv (commit 75a8da0).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr16_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed, and so did the power and drop at
SS and FF (``sign-off steps failed: 0``): the scan shift through all eight
chains, the four-state runs at 833 ps, the floorplan check (13 items), the
clock tree (4), the trunk spacing (5), the Vt mix (2), the loop registers
(13), the hand-off check (35), the clock latency at SS and FF and the worst
paths at SS and FF.

.. list-table:: Closure against release 1.2 and the first pass
   :header-rows: 1

   * - Figure
     - Release 1.2 (889 ps)
     - Pass-1200
     - Closure-1200 (833 ps)
   * - Setup at SS, hold at FF, sign-off
     - +19.4 ps, +5.6 ps
     - +17.2 ps, +5.5 ps
     - +17.0 ps, +5.5 ps (both modes, SS, TT and FF met)
   * - Loop registers ``theta_q``, ``freq_q``, ``acc_q`` (``make loop-timing``)
     - +25.4, +84.4, +13.7 ps
     - +15.8, +36.8, +13.7 ps
     - +15.8, +36.8, +13.7 ps
   * - Flow's routed slack of ``theta_q``, ``freq_q``, ``acc_q``, ``shadow_q``
     -
     - +18.3, +34.8, +24.8, +10.2 ps
     - the same
   * - LVT, RVT, SLVT share of cells
     - 23.4%, 66.7%, 9.9%
     - 28.2%, 60.5%, 11.3%
     - 28.2%, 60.5%, 11.3% (SLVT limit 28%)
   * - Cells placed, cell area, utilization
     - 66,737, 9,679 um2, 48.8%
     - 67,898, 9,623.4 um2, 48.6%
     - the same; 48.1% at the floorplan
   * - Insertion and skew at SS (``make clock-tree``)
     - 231.7 ps, 13.2 ps
     - 235.6 ps, 13.5 ps
     - 235.8 ps, 13.4 ps
   * - Hand-off check, largest model-to-flat difference
     - 4.10 ps (as shipped)
     - 7.12 ps, failed
     - 0.58 ps, 35 items passed
   * - Power at SS, TT and FF
     - 105.8, 112.95, 124.9 mW
     - 111.23, 118.63, 131.53 mW
     - 111.23, 118.63, 131.52 mW
   * - Static drop VDD and VSS at SS
     - 2.61%, 2.63%
     - 3.06% (failed), 2.99%
     - 2.78%, 2.39%
   * - Static drop VDD and VSS at TT, FF
     - 2.34%, 2.42%; 2.27%, 2.38%
     - 2.85%, 2.78%; 2.91%, 2.82%
     - 2.62%, 2.24%; 2.71%, 2.32%
   * - Mutants in sign-off's draw
     -
     - 29 of 30, 20 of 20 in control logic
     - 29 of 30, 20 of 20 in control logic

Setup at SS moved by 0.2 ps with the closer straps, through their coupling
in sign-off's extraction; the flow's own figures did not move. Hold at FF
keeps 0.5 ps over the 5 ps held for the parent, on a scan link, as in
releases 1.1 and 1.2. No ECO stage was needed, since the routed layout had
no setup or hold miss.

Not run or not checked here: the DRC draws beyond the whole run's 52 windows
and the bad inputs, which ran on the release build (run record, Release 1.3);
flat timing in a parent.
