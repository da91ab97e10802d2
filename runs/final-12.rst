============
Final layout
============

The final layout rests on the netlist of RTL e580b66 at 12 subcarriers,
proved equal to the RTL by the equivalence check, with 5 ps of hold margin
kept at FF in both hold repairs (commit 3816dd4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Setup at SS
     - +17.9 ps
     - +25.3 ps
   * - Hold at FF
     - +5.6 ps
     - +5.4 ps
   * - Clock insertion and skew at SS, from ``clk``
     - 229.9 ps and 18.5 ps (own check, extracted)
     - latency 195.4 ps, skew 20.0 ps
   * - Port registers from the mean arrival
     -
     - 12.5 ps (limit 44)
   * - Clock slew at TT
     - 38.8 ps
     - 29.6 ps (limit 60)
   * - Loop registers (setup)
     - ``theta_q`` +103.1, ``freq_q`` +77.0, ``acc_q`` +41.4 ps
     -
   * - Cells, utilization
     - 50,080, 48.3%
     - cell area 7,286.8 um2
   * - Vt mix
     - 19.4% LVT, 67.1% RVT, 13.5% SLVT
     -
   * - Static drop (trial, flat activity)
     - VDD 0.84%, VSS 0.77%
     -

Sign-off on this database passed placement, grid, lvs, macros, electrical,
parasitics, slack, corners, routing, drc and clocks. The DRC deck runs on 41
of the die's 204 windows a run. Ten runs of the drc check alone (seed 0 and
seeds 11 to 19) found no marker and covered 154 distinct windows, counted by
the content of the window files each run cut, and the other 50 windows are
unchecked. The clock trunk
could not keep its double-width, double-spacing rule on 278 um near pins, and
those nets were held to normal spacing. The layout repairs use the smallest
cell sizes that synthesis bars.

Sign-off
--------

``make signoff`` rebuilt the layout from the committed files, byte for byte
the same DEF, and ran the sign-off command and the own checks (17 minutes).
Excerpt of its output:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 221 s
   PASS  clocks       10 of 10 items passed, 636 s
   PASS  drc          3 of 3 items passed, 519 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=85.33 period_ns=0.889 setup_slack_ns=0.025311 hold_slack_ns=0.005442
   SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS
   FOUR-STATE PASS
   check_floorplan: 13 items passed, 0 failed, 0 open
   clock_tree: 4 items passed, 0 failed, 0 open
   vt_mix: 2 items passed, 0 failed, 0 open
   loop_timing: 13 items passed, 0 failed, 0 open
   sign-off steps failed: 0

The first whole run, on a saved copy of the same layout, failed only its
record check, on a pending row that covered nothing once that run had written
runs/signoff.csv. The row was removed.
