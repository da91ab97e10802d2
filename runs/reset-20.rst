=====================================================
Twenty subcarriers laid out again with ECO 3's patch
=====================================================

Run reset-20 is ``cpr20`` synthesized from the sources with the three
patches (ECO 1's, ECO 2's and ECO 3's) and laid out again on the outline
that run trial-20 fixed, with the released flow at eight threads, from
commit b559887 (constraints cpr_sync_flow.sdc). The layout of run pass-20
kept the reset fault of releases 1.0 to 1.5 and is replaced by this one. The
final DEF has SHA-256 ``7e967cf9f4184d89...``; the router ended with no
marker and no antenna net. The whole sign-off run with ``--record`` then
passed and rewrote the level's row of runs/signoff.csv, and every own check
passed after the two fixes below.

Sign-off
========

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 134 s
           reset/rst_n pass 1 crossings
           other/rst_n pass 5 crossings
   PASS  slack        42 of 42 items passed
           setup/func/SS pass 0.036276 ns, u_core.g_pair[7].u_column.u_est1.smooth_q[8]$_DFF_P_/QN to
                                          u_core.g_pair[7].u_column.u_est1.shadow_q[2]$_DFF_P_/D
           hold/func/FF pass 0.00556 ns, u_core.g_sub[8].u_tracker.error_delay_q[65]$_DFF_P_/QN to
                                          u_core.g_sub[8].u_tracker.error_delay_q[59]$_DFF_P_/SI
   PASS  drc          3 of 3 items passed, 1274 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 27756 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1340 s
   figures: synth_cells=74813 cell_area_um2=12030 power_mw=138.52 setup_slack_ns=0.036276 hold_slack_ns=0.00556
   SIGNOFF PASS cpr20: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is again an estimator's ``smooth_q`` to its
``shadow_q``, logic depth as in every configuration, and the worst hold at FF
is a scan link inside a tracker, in both modes. The reset crossing has one
receiver, the synchroniser's first stage, and the second entry covers the
five region registers' bypass gates (specification, Reset assertion (ECO 3)).

Fixes on the way
================

The own checks first failed twice on this layout, both in the project's
scripts:

* The scan trace stopped at the end of chain 7, whose scan-out buffer now
  reaches its port through two ``CKINVDCx20`` that timing repair placed, and
  the floorplan check's chain count stopped there too. Both now count
  ``CKINVDC`` cells as inverters. The shift simulation then agreed bit for
  bit with the trace's inversion of every chain.
* The hand-off check's model session read the reset bound from the flat
  block's SDC, which in the levels with ECO 3 ends at the first stage's clear
  pin, a pin that the Liberty model does not have. The hand-off scripts now
  write the model's SDC with the bound from the port alone, and the check
  reads that file.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run reset-20
     - Run pass-20
   * - Setup at SS and hold at FF, sign-off
     - +36.3 ps, +5.6 ps (both modes)
     - +23.3 ps, +6.5 ps
   * - Cells synthesized, placed
     - 74,823 (sign-off counts 74,813), 84,904 with 1,328 spare cells in 83 groups
     - 73,286, 83,211
   * - Cell area and utilization
     - 12,030.0 um2, 49.0%
     - 12,065.0 um2, 49.1%
   * - Clock insertion and skew at SS (``make clock-tree``)
     - 262.8 ps (an SRAM clock pin), 14.8 ps
     - 243.7 ps, 16.3 ps
   * - Mean clock arrival at SS and FF (``make clock-latency``)
     - 222.3 ps and 142.5 ps
     - 210.3 ps and 136.4 ps
   * - Port registers from the mean arrival, sign-off
     - 5.6 ps at SS (limit 44.45 ps)
     - 6.7 ps
   * - Clock slew at TT, sign-off
     - 30.6 ps
     - 31.8 ps
   * - Vt mix
     - 24.3% LVT, 65.9% RVT, 9.7% SLVT
     - 20.1%, 69.3%, 10.5%
   * - Loop registers at SS (``make loop-timing``, wires from placement)
     - ``theta_q`` +34.0 ps, ``freq_q`` +102.4 ps, ``acc_q`` +42.0 ps
     - +31.4, +40.2, +25.5 ps
   * - Power at SS, TT and FF, sign-off
     - 130.16, 138.52 and 152.74 mW
     - 130.1, 138.6 and 152.7 mW
   * - Static drop, VDD and VSS
     - SS 2.01%, 1.86%; TT 1.93%, 1.70%; FF 1.96%, 1.67%
     - SS 1.87%, 1.96%; TT 1.74%, 1.83%; FF 1.77%, 1.82%
   * - Scan chains
     - 13,462 flops in chains of 1,682 and 1,683, the second synchroniser stage among them; the first stage alone off the chains
     - 13,461 flops, both stages off the chains
   * - Spare groups, largest distance to a group
     - 83, 20.8 um
     - 83, 20.7 um
   * - Liberty models against the flat block, per port group
     - within 0.66 ps at SS and FF
     - within 0.54 ps
   * - Reset check
     - ``rst_n`` clears one register, sampled by the second stage alone
     - 39 registers sample the cleared second stage

The power and drop at SS and FF come from sign-off's power and ir checks on
the same final DEF (``-D power_corner=SS`` and ``FF``) and rest on the SRAM's
typical-only view. The worst points lie at ``clkbuf_leaf_5_clk`` for VDD and
at ``rebuffer2246`` near the east edge for VSS. The twelve bench runs at 20
pass with the entry, short-pulse and scan-mode checks, 512 of 512 lines and
219 of 219 branches, and mutants 30 of 30 and 20 of 20.

Path classes
============

``make class-timing`` on sign-off's SS parasitics of this layout: half sums
+46.0 ps (``column_sum_q`` of pair 6 into ``east_q``), configuration bus
+126.3 ps, broadcasts into the quarter points +497.6 ps and into the trackers
+56.5 ps (``u_bcast_west.ge_q`` into ``g_sub[6]``'s ``acc_q``), against
+46.8, +74.7, +460.5 and +40.5 ps in run pass-20. No class is short of
889 ps, and the worst path stays an estimator's logic depth.

Not checked or open
===================

* DRC: beside the whole run's draw, seeds 1 to 6 were drawn with ``signoff
  run signoff/cpr20.toml --only drc --seed N``, each with its own ``--out``.
  Every draw passed with no judged marker (27,408 to 28,722 markers in 13
  stock rules a draw), and scripts/drc_windows.py counted 223 of the 330
  windows reached (runs/drc-windows-reset20.csv); 107 are not drawn. The
  script placed two of seed 6's 66 cut files in one window and flags that
  draw for it. The windows that run pass-20 reached belong to the layout
  that this one replaces (runs/drc-windows-20.csv).
* The hand-off check's seven bad inputs ran on this layout's views and were
  all caught.
* The outline's die-area goal is not yet in the locked limits, and no release
  run was made.
