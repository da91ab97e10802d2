===========================
Placement at 12 subcarriers
===========================

The floorplan, SRAM couples and pin groups were made to follow
``SUBCARRIERS`` (commit b65fe38), and the 12-subcarrier netlist of RTL
02a7730 was placed: 47,877 cells at 47.2% utilization, setup +29.5 ps at SS.
The SRAMs stand as three couples, back to back, at x = (2q + 1) W/6.

The netlist of RTL e580b66, on which the final layout rests, placed at 48,535
cells on a die of 168.750 by 113.130 um (47.4%), setup +26.2 ps, with
``theta_q`` +26.2 ps, ``freq_q`` +93.0 ps and ``acc_q`` +28.8 ps. The Vt mix at
placement was 24.9% LVT, 67.1% RVT and 8.0% SLVT.

The first full clock tree on this placement (commit 6b1f093), with the SRAM
clock pins on buffers of their own beside the macros and the port budgets
read again behind the tree, gave 248.8 ps of insertion and 13.4 ps of skew at
SS, a clock slew of 38 ps, setup +16.2 ps and hold +4.6 ps after repair.
