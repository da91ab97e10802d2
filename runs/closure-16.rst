=====================================
Closure layout at sixteen subcarriers
=====================================

The first full pass (pass-16) missed only the static drop at SS, by 0.05%
on each rail, beside the east SRAM of the second couple. Over the SRAM band
the grid bumps give way to the couple bumps, so the one VDD and one VSS bump
over each couple feed the macros and the channels beside them on their own,
through M8 and M9 straps of 1.6 um on a 10.8 um pitch at 0.40 ohm a square.
The couples of ``cpr16`` stand 48 um apart against 56 um in ``cpr``, so each
bump carries more current into the band.

The straps of ``cpr16`` now take M8's widest shape, 2.0 um, at the same pitch
and offsets (commit b891172). The via stacks and the spacing to the M6 pairs
below are unchanged, and the bump feed points were written again for the
wider straps. On the pass-16 layout with only the mesh changed, sign-off's ir
at SS read 2.61% on VDD and 2.63% on VSS, from 3.03% and 3.05%, with the worst
points where they were. ``cpr`` keeps its 1.6 um mesh, and its DEF is
unchanged.

The closure layout was built by ``make signoff CONFIG=cpr16
SIGNOFF_RUN_FLAGS="-j 8 --record"`` from a fresh clone at commit 0b88cb5 with
an empty build folder, at eight threads. Its DEF (SHA-256 7ab3c80e...) equals
the one built in the working tree from the same commit. The ``--record``
wrote ``cpr16``'s rows of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS cpr16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off steps failed: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-16
     - closure-16
   * - Setup at SS and hold at FF, sign-off
     - +19.0 ps, +5.6 ps
     - +19.4 ps, +5.6 ps
   * - Static drop at SS, VDD and VSS
     - 3.03%, 3.05%
     - 2.61%, 2.63%
   * - Static drop at TT, VDD and VSS
     - 2.70%, 2.78%
     - 2.34%, 2.42%
   * - Static drop at FF, VDD and VSS
     - not run
     - 2.27%, 2.38%
   * - Power at SS, TT and FF
     - 105.76 mW, 112.94 mW, not run
     - 105.76 mW, 112.94 mW, 124.90 mW
   * - Clock insertion and skew at SS from ``clk`` (``make clock-tree``)
     - 231.2 ps, 13.1 ps
     - 231.7 ps, 13.2 ps
   * - Mean clock latency from ``clk`` at SS and FF (``make clock-latency``)
     - 195.1 ps, 124.7 ps
     - 195.4 ps, 124.9 ps
   * - Sign-off skew, port registers from the mean, clock slew at TT
     - 14.4 ps, 5.2 ps, 30.0 ps
     - 14.4 ps, 5.4 ps, 30.1 ps
   * - Cells placed, cell area, utilization
     - 66,722, 9,677.4 um2, 48.8%
     - 66,722, 9,677.4 um2, 48.8%
   * - Wire length
     - 321,161 um
     - 321,132 um
   * - Mutants caught (all, control)
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20

Every own check passed in the same run: the scan shift through all eight
chains, the four-state runs, the floorplan check, the clock tree, the trunk
spacing (170.0 um on M6 and 124.1 um on M7 under the rule, nearest other
metal 0.096 um), the Vt mix (9.9% SLVT), the loop registers, the hand-off
check (35 items) and the worst paths. The worst setup path still runs from an
estimator's ``smooth_q`` to its ``shadow_q`` through 17 cells, and the worst
hold path is a scan link at +5.6 ps.

The drc check judges a draw of 52 of the die's 260 windows. Three more draws
(seeds 1 to 3) were run on the same layout, and each was clean; counted by their centres, the four draws reach about 140
distinct windows. The windows that no
draw reached were not checked. The own checks' bad inputs were not run on the
``cpr16`` layout. Both were done later on this layout for release 1.1: 25
draws reached all 260 windows without a marker, and every bad input was caught
(run record, Release 1.1).

.. image:: ../doc/layout-cpr16.png
   :alt: routed layout of cpr16 with fill hidden

The picture is the routed ``cpr16`` with fill hidden (``make picture
CONFIG=cpr16``). The four couples stand on the SRAM row near the south edge.
