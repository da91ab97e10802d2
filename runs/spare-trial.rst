=========================
Spare cells, first layout
=========================

The first layout of level ``cpr16_1200_spare`` took release 1.3's netlist
(SHA-256 of build/cpr16_1200/synth/cpr16.v equal to release 1.3's, 5bccf07f...)
through the flow with the 66 groups on the plain array: 10 columns at the core
width over 10, rows 20 um apart from the middle of the lane band, and the four
sites of row 1 that fall inside a couple or its halo left out. No site was
moved to a unit. Every stage ran at eight threads, and the layout reached a
routed GDS with no route DRC marker.

The spare check passed on the placed layout, with group 5_4 inside the middle
80% of the registers of ``u_cfg``, ``u_regs`` and ``u_loop`` alike. On the
tree and final layouts it failed one item:

.. code-block:: text

   FAIL  unit_u_regs: groups none inside the region of u_regs's 127 registers, x 106.6 to 123.8, y 71.4 to 96.0 um
   check_spares: 13 items passed, 1 failed, 0 open

Group 5_4 is centred at x 106.5 um, at the west edge of the register bank's
region, and repair after the tree moved the region's 10th percentile 0.2 um
east of it. A site that only touches a unit's region at placement is no
lasting place among its registers. The insertion now takes, for each unit, a
site inside the middle half of its registers in x and y, or else moves the
nearest site not yet taken by another unit to the registers' median (run
spare-1). The check keeps the middle 80%, so that the group keeps its place
among the registers however repair moves them.

The layout was not signed off. Its figures, from the flow's reports, against
release 1.3 (run closure-1200):

.. list-table:: First layout against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Spare-trial
   * - Slack of ``theta_q``, ``freq_q``, ``acc_q``, ``shadow_q`` at placement
     - +24.8, +41.4, +27.3, +17.7 ps
     - +22.6, +34.4, +24.3, +17.7 ps
   * - The same at global route, after repair
     - +14.8, +27.7, +15.5, +8.7 ps
     - +30.1, +68.4, +32.3, +16.6 ps
   * - Setup and hold on the routed layout
     - +10.2 ps, +5.6 ps
     - +14.4 ps, +5.8 ps
   * - Utilization at placement and routed
     - 47.8%, 48.6%
     - 48.3%, 49.2%
   * - Cells routed, SLVT share
     - 67,898, 11.3%
     - 69,166, 11.8%
   * - Largest distance to a group (placed layout)
     -
     - 21.3 um
