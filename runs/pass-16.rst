======================================
First full pass at sixteen subcarriers
======================================

The ``cpr16`` layout on its fixed outline was taken to GDS and hand-off views
with the released flow at eight threads: scan in eight chains, the clock tree
with the trunk at minimum width and double spacing, hold repair with 5 ps
kept at FF, routing, the GDS merge and the views. The router ended with no
marker and no antenna net. The sign-off command then ran whole on it in modes
``func`` and ``shift`` at SS, TT and FF, and every own check ran after it.

The whole run passed every check but the record, which failed because
runs/signoff.csv had no row for ``cpr16`` yet:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 414 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  mutants      2 of 2 items passed, 1714 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpr16: run once with --record, and commit it
   SIGNOFF FAIL cpr16 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run takes its power and drop at TT, where the drop passed. The runs
at SS and FF that ``make signoff`` adds showed the second miss:

.. code-block:: text

   fail drop/VDD: 3.0279 % (at most 3), 19.1 mV at _100130_ (83.214, 40.77)
   fail drop/VSS: 3.0479 % (at most 3), 19.2 mV at rebuffer1671 (82.728, 9.18)
   figures: power_mw=105.76

Both worst points lie beside the east SRAM of the second couple, in the
channel that its pins face. The drop map is highest over the whole south band
(15 to 19 mV at SS below y = 42 um, against 4 to 10 mV in the north half),
where the only bumps are the one VDD and one VSS bump over each couple: the
grid bumps of that band give way to the couple bumps. Even beside a bump the
cells see about 11 mV, so much of the drop builds up in the M8 and M9 mesh
between the couple bumps and the channels, whose straps are 1.6 um wide on a
10.8 um pitch at 0.40 ohm a square.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS and hold at FF, sign-off
     - +19.0 ps, +5.6 ps (both modes, SS, TT and FF met)
   * - Cells synthesized, placed
     - 60,593, 66,722 (cell area 9,677.4 um2, 48.8%)
   * - Clock insertion and skew at SS from ``clk`` (``make clock-tree``)
     - 231.2 ps, 13.1 ps
   * - Sign-off mean clock arrival at SS, TT and FF, skew, port registers from the mean
     - 196.1, 149.6 and 125.7 ps, 14.4 ps, 5.2 ps
   * - Clock slew at TT, sign-off
     - 30.0 ps
   * - Trunk on M6 and M7 under its rule, nearest other metal
     - 294.1 um, 0.096 um
   * - SLVT share of cells
     - 9.9%
   * - Loop registers ``theta_q``, ``freq_q``, ``acc_q`` (``make loop-timing``)
     - +25.4, +84.4 and +13.7 ps
   * - Power at TT and SS, sign-off
     - 112.94 mW (73.66 mW in the SRAMs), 105.76 mW
   * - Static drop at TT, VDD and VSS
     - 2.70%, 2.78%
   * - Static drop at SS, VDD and VSS
     - 3.03%, 3.05% (limit 3%)
   * - DRC, sign-off
     - 0 on 52 of 260 windows, 21,088 markers in 12 stock rules not judged
   * - Mutants in sign-off's draw
     - 27 of 30 and 20 of 20 in control logic

Every own check passed: the scan shift through all eight chains (1,349 and
1,350 flops, no bit wrong), the four-state runs, the floorplan check, the
clock tree, the trunk spacing, the Vt mix, the loop registers, the hand-off
check (35 items), the clock latency at SS and FF and the worst paths. The
FF run of power and drop was not made on this layout, because the SS run had
already failed.

The bench's three survivors were read. Two could be shown at a port and got
better tests (odd energies on every lane at both parities of D, and a
four-word read from every address). The third, in the reciprocal's divider,
cannot, as the specification's Test section shows.
