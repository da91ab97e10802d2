===============================
Trial at twenty subcarriers
===============================

The ``cpr20`` netlist was synthesized at 889 ps with the released settings
(scan twins swapped in by the layout, clock gates kept, registers as written)
from the copy of the RTL patched with both ECO patches, and taken through the
released flow on an outline sized from the netlist. The outline was fixed
only after placement, the clock tree, hold repair, the global route and
sign-off's drop had been seen on it. Every run was made at eight threads from
commit 1e0ff1a, with the bump map of commit f55622c for the drop.

Synthesis
=========

Synthesis gave 73,286 cells, 2.9% under the plan's estimate of about 75,500
(45,669 at 12 and 60,593 at 16 subcarriers, about 3,730 more a subcarrier),
and far below the ceiling of 151,000:

.. code-block:: text

   Note: [FLOW-040] 73286 cells, 13297 of them registers, area 13215.3; the clock of 889 ps is met with 3 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - Logic gates
     - 46,201
   * - Registers
     - 13,297
   * - Clock gates
     - 40
   * - Buffers and inverters
     - 302 and 13,426
   * - Tie cells
     - 10
   * - SRAM macros
     - 10

The 48 loop register bits and the 480 tracker accumulator bits were kept as
written, which the synthesis script checks.

Floorplan
=========

The floorplan counts the 83 planned spare groups (1.69 um2 each, 140.4 um2)
in the cell area, since they are placed after global placement and the
netlist lacks them:

.. code-block:: text

   floorplan: 83 spare groups of 1.69 um2 counted in the cells
   floorplan: cells 11573.0 um2, taps 305.0 um2, core 214.218 x 142.830 um from 48% utilization
   floorplan: die 215.298 x 143.910 um
   floorplan: 5556 taps

The die is 30,984 um2 at 1.496:1. The five couples stand at (2q + 1)W/10,
with channels of 25.7 to 26.1 um between them and 13.5 and 13.6 um at the
ends. Each pair's 68 lane pins stand 0.144 um (three M5 tracks) apart over
the half channel beside its SRAM, and the phase pins 0.624 um apart. The grid
is release 1.4's: M8 mesh straps 2.0 um wide on a 10.8 um pitch and M9 straps
a pair every 6.0 um.

The spare array of 11 columns and rows 20 um apart from the lane band left
its last row 19.3 um below the core's top, so that the phase output registers
of the north band would have stood up to 29 um from a group. The north band
therefore gets a row of its own at y 139.86 um. The array then gives the
planned 83 groups (1,328 cells), and the spare check passed its 13 items on
the global placement with a largest distance of 20.8 um (limit 25 um) and a
group inside the placement regions of ``u_cfg``, ``u_regs`` and ``u_loop``.
``make check-floorplan`` passed all 14 items on the global placement, at 48.2%
utilization, with eight chains of 1,682 and 1,683 flops (13,461, of them 166
spare flops).

Placement, tree and global route
================================

Placement met setup with +22.9 ps at SS, within the 5% of the period that the
plan allows before the outline is fixed. The tree reached every flop from the
south-east corner within 251 ps, and the global route had no overflow, with
at most 22% of any layer's resources in use (M4).

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Placement
     - Tree and hold repair
     - Global route
   * - Setup at SS
     - +22.9 ps
     - +18.8 ps
     - +10.5 ps
   * - ``theta_q``, ``freq_q``, ``acc_q``, ``shadow_q`` setup at SS
     - +32.1, +28.4, +25.4, +25.2 ps
     - +30.5, +34.0, +22.5, +18.8 ps
     - +31.8, +36.3, +22.0, +10.5 ps
   * - Hold at FF, 5 ps kept for the parent
     - -9.0 ps (before the tree)
     - +5.3 ps
     - +6.6 ps
   * - Hold buffers
     -
     - 1,494
     - 2,432
   * - Cells, utilization
     - 80,412, 48.4%
     - 82,273, 49.0%
     - 83,211, 49.1%
   * - SLVT share
     - 10.4%
     - 10.9%
     - 10.5%
   * - Clock insertion and skew at SS
     -
     - 250.6 ps, 14.4 ps
     - 252.5 ps, 20.0 ps
   * - Overflow
     -
     -
     - 0

The worst path at global route ends on an estimator's ``shadow_q``, as in the
other configurations, and is logic depth.

Drop
====

Sign-off's ir check extracts the signal wires to take the workload's power,
and on the placed DEF it stopped at that step:

.. code-block:: text

   ERROR power        0 of 1 items passed, 435 s
           error run: extraction found no routed net; see .../parasitics/SS.log

The drop was therefore taken on this trial's own placement routed in detail
(the routed stage of the same run, 8_route and final), before the outline was
fixed, at SS and FF with the workload's activity and 3 mW added to each SRAM's
Liberty power (about 9.2 mW each). It was run with the released bump rule and
with the map for five couples, in which the four VSS grid bumps of the row
above the couples move north along their straps instead of being left out:
(50, 50) to (50, 54), (100, 50) to (100, 58), (150, 50) to (150, 59) and
(200, 50) to (200, 58) um. The map then has 13 VDD and 13 VSS bumps, four of
each over the column band (y 42.24 to 92.24 um), and 39 feed points on each
net. Under the released rule it had 9 VSS bumps and none over the band.

.. list-table::
   :header-rows: 1

   * - Sign-off ir, final layout of the trial
     - Released bump rule
     - Map for five couples
   * - VDD at SS
     - 1.87% (11.8 mV)
     - 1.87% (11.8 mV)
   * - VSS at SS
     - 2.01% (12.7 mV)
     - 1.96% (12.4 mV)
   * - VDD at FF
     - 1.77% (13.6 mV)
     - 1.77% (13.6 mV)
   * - VSS at FF
     - 1.87% (14.4 mV)
     - 1.82% (14.0 mV)
   * - Worst VSS point in the column band, SS
     - 6.7 mV at (35.0, 74.5) um
     - 5.7 mV at (35.0, 74.5) um
   * - Worst VSS point in the column band, FF
     - 8.4 mV
     - 7.3 mV
   * - Power
     - 130.1 mW at SS, 152.7 mW at FF
     - the same

.. code-block:: text

   pass drop/VDD: 1.8694 % (at most 3), 11.8 mV at hold17873 (140.616, 28.35)
   pass drop/VSS: 1.9611 % (at most 3), 12.4 mV at rebuffer3741 (183.465, 18.36)

Both worst points lie in the SRAM row, in the channels that the west macros
of couples 3 and 4 face. The column band's worst VSS
point was read from the ir check's VSS.voltage.csv by scripts/drop_band.py.
The drop is lower than that of release 1.2 (2.61% at SS), whose M9 straps
stood a pair every 10.8 um. The power and drop rest
on the SRAM's typical-only view, so they are estimates.

Outline
=======

No target was missed on the trial, so the outline was fixed as derived
(commit c92fb08): core 214.218 x 142.830 um, die 215.298 x 143.910 um,
30,984 um2. The layout rebuilt on the fixed outline wrote the same DEF files
as the trial at every stage (final DEF SHA-256 ``20d99aca...``).

Not run on the trial: the sign-off command's other checks, which ran on the
first full pass (run pass-20).
