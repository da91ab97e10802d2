===========
Release 1.0
===========

Release 1.0 is the layout of run closure-12. ``make signoff
SIGNOFF_RUN_FLAGS="-j 8 --record"`` built it from a fresh clone at commit
deb393a with an empty build folder, ran the sign-off command with
``--record`` and every own check, and ended on ``sign-off steps failed: 0``.
``make release`` then ran the sign-off command's release run on the same
build, which compares its figures with the record. The figures and the
closure work behind them are in the run record of closure-12.

Release run
===========

.. code-block:: text

@RELEASE@

Views
=====

``make handoff`` wrote these files under build/handoff in the same run. The
GDS holds a time stamp in each cell, so a rebuild gives a file with other
bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
@VIEWS@

Bad inputs
==========

On the views and layout of the same build, every own check's bad inputs
were run again and caught:

.. code-block:: text

   CAUGHT wrong_corner: FAIL  lane_setup_ff: model 138.15 ps, flat 272.53 ps, difference -134.38 ps
   CAUGHT moved_pin: FAIL  lef_pin: lane_data[100] shapes differ: M5 (48.792 0.000) (48.816 0.084) against M5 (48.720 0.000) (48.744 0.084) (LEF agai ...
   CAUGHT sourced_sdc: FAIL  sdc_func: 14 commands, line 24 starts with 'source'; line 25 starts with 'set'; line 28 starts with 'set' and 17 more
   CAUGHT short_shift_clock: FAIL  gated_shift_ss: stand-in session with scan_en free and scan_mode at 1 for the 192 endpoints that OpenSTA left unco ...
   CAUGHT wide_shift_hold: FAIL  gated_shift_ss: stand-in session with scan_en free and scan_mode at 1 for the 192 endpoints that OpenSTA left uncons ...
   CAUGHT floating_gated_clock: FAIL  gated_shift_ss: stand-in session with scan_en free and scan_mode at 1 for the 192 endpoints that OpenSTA left u ...
   CAUGHT trunk_crowded: FAIL  spacing_M6: 151.3 um of trunk wire, 138.2 um of it beyond 2.0 um of its pins, nearest other metal 0.040 um at (127.920 ...
   CAUGHT all_slvt: vt_mix printed 'FAIL  slvt_share: SLVT 100.0% of cells (at most 28%)'
   CAUGHT flipped_sram: check_floorplan printed 'FAIL  macro_orientation: SRAM 1 is R0 with pins west'
   CAUGHT latency_no_tree: clock_latency printed 'FAIL  tree: the clock port's net has 8154 loads'
   CAUGHT latency_wrong_corner: clock_latency printed 'FAIL  corner: corner 'tt' (ss or ff)'
   CAUGHT loop_multicycle: loop_timing printed 'FAIL  exceptions: 3 exceptions read, 1 reach a loop register {set_multicycle_path u_loop.theta_q[0]$_ ...
   CAUGHT moved_outline: power_sources printed 'FAIL  straps_VDD: 10 bumps on 15 M9 straps, 4 over no strap {(175.0, 25.0)} {(175.0, 75.0)} {(225.0,  ...
   CAUGHT no_tree: clock_tree printed 'FAIL  tree: the clock port's net has 8154 loads'
   CAUGHT skewed_leaf: clock_tree printed 'FAIL  skew: 588.3 ps, from 212.9 at g_pair[3].u_column.u_multiplier_y0.product_q[5]$_DFF_P_/CLK to 801.2 a ...
   faults: 8 caught, 0 missed

Not run or not checked
======================

The release rests on the items that runs/closure-12.rst lists as not run or
not checked. In short, the rtl comparison is partly random, scan capture is
not simulated, the SRAM figures are estimates, and the block has not been
timed in a parent.
