==================================
First full pass of the speed grade
==================================

The bounded netlist of run trial-1200 was taken from its global route through
detailed routing, the final stage, the GDS merge and the hand-off views, with
the released flow at eight threads on the files of commit 360058a. The router
ended with no marker and no antenna net. ``make signoff CONFIG=cpr16_1200``
then ran the sign-off command whole on that layout, every own check, and the
power and drop at SS and FF.

The whole run passed every check but the record, which had no row for
``cpr16_1200`` yet, as a level's first run must:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 236 s
   PASS  drc          3 of 3 items passed, 616 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpr16_1200: run once with --record, and commit it
   SIGNOFF FAIL cpr16_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Two other steps of ``make signoff`` failed (``sign-off steps failed: 3``).

The hand-off check failed on one item of its 35:

.. code-block:: text

   FAIL  cfg_setup_ss: model 27.67 ps, flat 34.79 ps, difference -7.12 ps

The models were written with the layout tool's default of timing two inputs
of one gate that carry the same signal as switching together, which OpenSTA,
timing the flat block, does not do. The cause and its figures on release
1.2's layout are in the integration notes (Liberty model accuracy). With the
models written again without joint switching (commit 6371ec5), the check
passed all 35 items on this layout, every port group within 0.58 ps of the
flat block (configuration setup at SS +0.07 ps).

The power and drop at SS failed on VDD:

.. code-block:: text

   fail drop/VDD: 3.0563 % (at most 3), 19.3 mV at clkbuf_leaf_2_clk (35.1, 26.19)
   pass drop/VSS: 2.9859 % (at most 3), 18.8 mV at clkbuf_leaf_5_clk (131.76, 31.86)
   figures: power_mw=111.23

Both worst points are clock leaf buffers in the channels beside the first and
third register file couples, in the SRAM band, where the drop reads 10 to
19 mV at SS against 4 to 9 mV in the north half (the VDD and VSS drop of
each 10 um window, read from the drop's voltage files). Release 1.2 read
2.61% and 2.63% at SS: the clock, the logic and the SRAMs draw more at
833 ps, and the worst cells stand where the couple bumps feed the band through
few straps. The M8 straps already have their widest shape and stand clear of
the M6 straps' via pads, so the M9 straps were brought closer, from 10.8 to
6.0 um a pair (the least pitch at which 2.0 um straps keep the kit's 1.0 um
wide-metal spacing), and the bump map's script wrote the feed points again:
36 on VDD and 27 on VSS, in place of 22 and 15, from the same bump sites.
Rerun on this layout with only the grid changed (a folder of its own, every
placement and timing figure equal), the drop at SS read 2.78% on VDD (17.5 mV
at the same buffer) and 2.39% on VSS (commit 58c8ed5). The drop at TT and FF
had passed: 2.85% and 2.78% at TT, 2.91% and 2.82% at FF.

.. list-table:: First full pass against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (889 ps)
     - First pass (833 ps)
   * - Setup at SS and hold at FF, sign-off
     - +19.4 ps, +5.6 ps
     - +17.2 ps, +5.5 ps (both modes, SS, TT and FF met)
   * - Worst setup path at SS
     - 
     - ``u_core.g_sub[11].u_tracker.low_product_q[8]`` to ``go_q[19]``, then the estimators' ``smooth_q`` to ``shadow_q`` at +17.2 to +20.4 ps
   * - Worst hold path at FF
     - scan link in ``u_core.u_norm``, +5.6 ps
     - scan link ``u_core.u_recip.reciprocal_q[9]`` to ``reciprocal_q[11]``, +5.5 ps
   * - Loop registers ``theta_q``, ``freq_q``, ``acc_q`` (``make loop-timing``, placement estimate of wires)
     - +25.4, +84.4 and +13.7 ps
     - +15.8, +36.8 and +13.7 ps
   * - Flow's routed slack of ``theta_q``, ``freq_q``, ``acc_q``, ``shadow_q`` at SS
     - 
     - +18.3, +34.8, +24.8 and +10.2 ps
   * - Cells synthesized, placed (sign-off)
     - 60,630, 66,737
     - 60,962, 67,898
   * - Cell area, utilization (sign-off)
     - 
     - 9,623.4 um2, 48.6%
   * - LVT, RVT, SLVT share of cells
     - 23.4%, 66.7%, 9.9%
     - 28.2%, 60.5%, 11.3%
   * - Clock insertion and skew at SS from ``clk`` (``make clock-tree``)
     - 231.7 ps, 13.2 ps
     - 235.6 ps, 13.5 ps
   * - Sign-off mean clock arrival at SS, TT and FF, skew, port registers from the mean
     - 196.2, 149.7 and 125.7 ps, 14.4 ps, 5.4 ps
     - 201.7, 154.1 and 129.6 ps, 14.5 ps, 5.1 ps
   * - Clock slew at TT, sign-off
     - 30.1 ps
     - 30.4 ps
   * - Power at SS, TT and FF
     - 105.8, 112.95 and 124.9 mW
     - 111.23, 118.63 and 131.53 mW
   * - Static drop at SS, VDD and VSS
     - 2.61%, 2.63%
     - 3.06%, 2.99% (2.78%, 2.39% with the closer M9 straps)
   * - Wire length, vias
     - 321,256 um
     - 317,566 um, 622,028
   * - DRC, sign-off
     - 0 on 52 of 260 windows
     - 0 on 52 of 260 windows, 21,577 markers in 12 stock rules not judged
   * - Mutants in sign-off's draw
     - 
     - 29 of 30 and 20 of 20 in control logic; survivor 16, the reciprocal's divider, as in ``cpr16``

Every other own check passed: the scan shift through all eight chains (1,349
and 1,350 flops, no bit wrong), the four-state runs at 833 ps, the floorplan
check (13 items), the clock tree, the trunk spacing, the Vt mix (SLVT 11.3%
of 28%), the loop registers (13 items, each bit kept by name, no exception
reaching them), the clock latency at SS and FF and the worst paths. The
layout of this pass was not signed off; run closure-1200 signs off the layout
with both fixes.
