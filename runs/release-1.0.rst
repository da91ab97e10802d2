===========
Release 1.0
===========

Release 1.0 is the layout of run closure-12. ``make signoff
SIGNOFF_RUN_FLAGS="-j 8 --record"`` built it from a fresh clone at commit
deb393a with an empty build folder, ran the sign-off command with
``--record`` and every own check, and ended on ``sign-off steps failed: 0``.
``make release`` then ran the sign-off command's release run on the same
build, which compares its figures with the record. The figures and the
closure work behind them are in the run record of closure-12. Sign-off's
drc sample was drawn 20 times on this layout, and the draws covered all 204
windows without a marker.

Release run
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        42 of 42 items passed, 309 s
   PASS  lvs          7 of 7 items passed, 380 s
   PASS  clocks       10 of 10 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  power        3 of 3 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
=====

``make handoff`` wrote these files under build/handoff in the same run. The
GDS holds a time stamp in each cell, so a rebuild gives a file with other
bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``README.rst``
     - ``36f3b470861f672ad86b228c0699ff9fa37c7347f6f998cb5e8e7d0fff8c4aa4``
   * - ``cpr.gds``
     - ``916c65d1fedeead3569908aaf3ac6c7c594493534231cb584b7a846f015cb9db``
   * - ``cpr.lef``
     - ``54bd195eeed2fb84f2fe24dcd48886476fd756232b79a2b56bb3e6dd9683e943``
   * - ``cpr.v``
     - ``0c84f3ccc20b89ff622e6bd06874deff12e114d7c8dd557bc9c1c5cfe8ad8ea7``
   * - ``cpr.spef``
     - ``d375a7e91608c4464a8a279ffec9bf2bc639cc25b9306bbc769ce48b2a7af103``
   * - ``cpr_ss.lib``
     - ``039154af220a1b651ee198ad15a74876ed580e070192ba92abd568c4ba94e62c``
   * - ``cpr_ff.lib``
     - ``bdef02c9fab21ad9484a3f7ff5f1e902c58b885d04b21660d87b62c1e781b9fe``
   * - ``cpr_func.sdc``
     - ``2a5fca2cd92b8feaa58c1326a16d5a6f1d6a487967b5fb2d5580877db0255ab2``
   * - ``cpr_shift.sdc``
     - ``dae141808430d29a2f9d73d56f38f569d82f55d8b62a88f5812d0f32fb3ca73e``
   * - ``cpr_func_model.sdc``
     - ``d3b72c947741e674bf0e38488ff0d339543ae107ed16854c4f008e48ab3ece85``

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

The release rests on the items that the run record of closure-12 lists as
not run or not checked. In short, the rtl comparison is partly random, scan
capture is not simulated, the SRAM figures are estimates, and the block has
not been timed in a parent.
