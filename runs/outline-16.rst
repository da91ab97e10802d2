==============================
Outline at sixteen subcarriers
==============================

The ``cpr16`` netlist of the frozen RTL was taken through the released flow
on an outline sized from the netlist itself, and the outline was fixed only
after placement, the clock tree, hold repair and the drop had been seen on it.
Synthesis gave 60,601 cells with 10,798 registers and 32 clock gates. The
floorplan printed the core it derived:

.. code-block:: text

   floorplan: cells 9380.5 um2, taps 233.5 um2, core 192.672 x 128.250 um from 48% utilization
   floorplan: die 193.752 x 129.330 um
   floorplan: 4807 taps

That is 475 rows and 3,568 sites, a core of 1.502:1 and a die of 25,058 um2.
The four couples stand at (2q + 1)W/8 with channels of 30.9, 31.3 and 30.9 um
between them and 16.3 and 16.2 um from the end couples to the die edges.
``make check-floorplan`` passed all 13 items on the global placement (48.3%).

Placement met setup with +24.2 ps at SS, within the 5% of the period that the
plan allows before the outline is fixed, so no path needed work first. The
worst paths after the tree run from an estimator's ``smooth_q`` to its
``shadow_q`` through 14 to 20 cells, as at 12 subcarriers. The trial route
had no overflow. Its tightest spot, at (107, 107) um in the north band, is
filled to 99% of what detailed routing can take.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports unless named)
     - Placement
     - Tree and hold repair
     - Global route
   * - Setup at SS
     - +24.2 ps
     - +12.8 ps
     - +9.9 ps
   * - Hold at FF, 5 ps kept for the parent
     - -9.2 ps (before the tree)
     - +5.2 ps (1,070 hold buffers)
     - +5.5 ps
   * - Cells, utilization
     - 64,721, 48.1%
     - 66,053, 48.7%
     - 66,722, 48.8%
   * - Clock insertion and skew at SS
     -
     - 227.8 ps, 11.8 ps
     - 227.1 ps, 13.5 ps
   * - Overflow
     - 0
     -
     - 0

The flow's own drop analysis on the placement (TT, flat activity 0.2, 3 mW in
each SRAM) read 0.65% on VDD and 0.92% on VSS. The sign-off command's ir
check needs a routed layout, and the routed layout of this outline was ready
minutes later, so the drop at SS as sign-off counts it (the workload's
activity and 9.2 mW in each SRAM) was taken on that layout (run pass-16). It
read 3.03% on VDD and 3.05% on VSS, over the 3% limit. The cause lies in the
power grid and the bump map over the SRAM band, not in the outline, so the
outline was fixed as derived (commit d240718), and the drop was closed on it.

The rebuilt layout with the outline fixed in flow/settings.tcl wrote the same
DEF files as the trial at every stage.
