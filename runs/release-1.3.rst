===========
Release 1.3
===========

Release 1.3 is ``cpr16`` implemented again at 833 ps, configuration and
level ``cpr16_1200``: the layout of run closure-1200 with its hand-off views.
``make signoff CONFIG=cpr16_1200 THREADS=8`` built it from a fresh clone at
commit 75a8da0, with an empty build folder, beside the project's own checkout
so that the lock check could read the locked files. It patched the sources,
synthesized them, ran every layout stage, streamed the GDS, wrote the views,
ran the sign-off command whole, every own check and the power and drop at SS
and FF, and ended on ``sign-off steps failed: 0``. The final DEF has SHA-256
``01782809590032d9e8e8...``, byte for byte that of run closure-1200. ``make
release CONFIG=cpr16_1200`` then ran the release run on the same build. On the
same clone, ``make gds CONFIG=cpr16_eco1`` and ``make gds`` rebuilt the DEFs of
releases 1.1 (7ab3c80e...), 1.2 (d16c78ee...) and 1.0 (9468fdf7...) byte for
byte.

Release 1.3 keeps the reset fault of releases 1.0 to 1.5: ``rst_n`` clears
both synchroniser stages, and 39 registers without a clear sample the second,
so they can take a fall of ``rst_n`` at different edges (specification, Reset
assertion (ECO 3)). No chip takes release 1.3, and it gets no new layout.

Targets and results
===================

The README's target table gave these figures for release 1.3 until release
1.4 took its column. Each names the run that made it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specified
     - Release 1.3 (833 ps)
   * - Core clock
     - 889 ps, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF
     - 833 ps (same uncertainty and OCV): setup +17.0 ps at SS, hold +5.5 ps at FF in modes func and shift, met at SS, TT and FF (closure-1200)
   * - Hold kept for the parent
     - 5 ps at FF
     - +5.5 ps (scan link ``u_core.u_recip.reciprocal_q[9]`` to ``reciprocal_q[11]``) (closure-1200)
   * - Scan
     - 100 MHz shift, eight chains, clock gating
     - shift mode met; 10,797 flops in chains of 1,349 and 1,350, every bit shifted through; 32 clock gates (closure-1200)
   * - Port budgets
     - lanes 400 ps, phases 445 ps, configuration 490 ps
     - lanes and test 375 ps, phases 417 ps, configuration 460 ps; port registers within 5.1 ps of the mean (limit 41.65 ps) (closure-1200)
   * - Clock insertion and skew from ``clk``
     - at most 350 ps and 80 ps
     - 235.8 ps and 13.4 ps at SS (sign-off skew 14.5 ps) (closure-1200)
   * - Clock slew
     - at most 60 ps at TT
     - 30.4 ps (closure-1200)
   * - Clock latency from ``clk``
     - to match the lanes' clock latency
     - mean 201.3 ps at SS and 128.9 ps at FF (closure-1200)
   * - Vt mix
     - SLVT at most 28% of cells
     - 28.2% LVT, 60.5% RVT, 11.3% SLVT of 67,898 cells (closure-1200)
   * - Utilization and outline
     - 48% at the start, 1.5:1
     - 48.1% at the floorplan (48.6% routed); same core and die (trial-1200, closure-1200)
   * - Pin sides
     - lanes south in order, phases north, configuration east beside ``clk``
     - met, pins equal to ``cpr16``'s in the LEF (closure-1200)
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7 (closure-1200)
   * - Static IR drop
     - 3% per rail at SS, 3 mW per SRAM
     - SS 2.78% VDD, 2.39% VSS; TT 2.62%, 2.24%; FF 2.71%, 2.32%, with M9 straps at 6.0 um a pair (closure-1200)
   * - Power at the workload
     - no limit
     - 118.63 mW at TT (estimate); SS 111.2 mW, FF 131.5 mW (closure-1200)
   * - Error-to-phase latency
     - at most 18 cycles beyond the delay
     - 16 cycles (closure-1200, sign-off bench)
   * - Throughput
     - one word in and one phase out per subcarrier per cycle
     - 100% (closure-1200, sign-off bench)
   * - Loop registers
     - close at 889 ps with no retiming, no load added by the ECO
     - at 833 ps: ``theta_q`` +15.8 ps, ``freq_q`` +36.8 ps, ``acc_q`` +13.7 ps, each bit kept by name, no exception (closure-1200)
   * - Cells
     - about 60,000 synthesized and 65,000 placed; synthesized at most 120,000
     - 60,962 synthesized, 67,898 placed; synthesized area 0.35% over release 1.1 after the scan swap (trial-1200)
   * - Frequency-limit flag
     - ``status`` bit 1, set in every cycle at a limit, cleared by a read that covers ``status``
     - same sources; the twelve runs bit-exact, 100% of lines and branches (closure-1200)
   * - ECO goals
     - 15 cells added, none removed, 37 to 40 nets rerouted
     - not applicable: a new implementation
   * - DRC
     - no marker beyond a stock block's
     - none in all 260 windows over 24 draws (Release 1.3)
   * - Hand-off views
     - usable alone at the integrator's
     - read alone at SS and FF at 833 ps; Liberty models within 0.58 ps of the flat block per port group; 874 LEF pins match (closure-1200)

Whole run
=========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  slack        42 of 42 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 318 s
   PASS  drc          3 of 3 items passed, 571 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are a part of the run's output; the other checks (size,
structure, design, coverage, grid, macros, placement, crossings, parasitics,
electrical, corners, lvs, gatesim, power, routing, rtl, exceptions,
constrained, clocks and sdc) passed too. The record check found every figure
within its tolerance of the row that run closure-1200 wrote: setup +17.0 ps
at SS, hold +5.5 ps at FF, 118.63 mW at TT. The goals check read the die at
25,058 um2 against the locked 25,058.

The own checks of the same ``make signoff`` passed: the scan shift through
all eight chains, the four-state runs at 833 ps, the floorplan check, the
clock tree, the trunk spacing, the Vt mix (SLVT 11.3%), the loop registers
(``theta_q`` +15.8, ``freq_q`` +36.8, ``acc_q`` +13.7 ps, 13 items), the
hand-off check (35 items), the clock latency at SS and FF and the worst paths.
Power and drop at SS read 111.23 mW with 2.78% on VDD and 2.39% on VSS, and at
FF 131.52 mW with 2.71% and 2.32%, each within the 3% limit.

Release run
===========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  slack        42 of 42 items passed, 599 s
   PASS  bench        15 of 15 items passed, 726 s
   PASS  rtl          7 of 7 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1320 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 22 minutes while the power runs of the whole run and
the rebuild of the released DEFs went on beside it.

Views
=====

``make handoff CONFIG=cpr16_1200`` wrote these files under
build/cpr16_1200/handoff in the release build. Every file but the GDS equals
that of run closure-1200 byte for byte; the GDS holds a time stamp in each
cell, so a rebuild gives a file with other bytes but the same shapes. The
models are timed at 833 ps, one corner a session, without joint switching.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``README.rst``
     - ``56a3d847355ac45450651bf106fa5900b71221b8ccb004e1df3746b5e47b17cc``
   * - ``cpr16.gds``
     - ``cfae273f259a1fb7a5579727c6ef29b02f8ea88e4faff617effa4a6309884cd5``
   * - ``cpr16.lef``
     - ``37a23858d7cd67ea1cce46ecacd05d62641e1041d3132af3aebff13525ee98a1``
   * - ``cpr16.v``
     - ``a8bac71212f848dfe0105f1ca022919c315da8ea982c93ff0a0c768cdcfea933``
   * - ``cpr16.spef``
     - ``a1ec2697f781ab5de96f27f71815037a7264a0eb524b2342a3f2385347a844a5``
   * - ``cpr16_ss.lib``
     - ``bb5065ef7184b4d65e942d732ada713d81f00e33466edd32fc6af6fd406d5189``
   * - ``cpr16_ff.lib``
     - ``b78eed0c5e2eb1cc20c66c492dd5eba0d0014bb1316d1c48d69f99d772159f9e``
   * - ``cpr16_func.sdc``
     - ``cdd94e3d4615db315b0458aa69d2b5f95000de9314413fc70b2d4e2b263cef7f``
   * - ``cpr16_shift.sdc``
     - ``ef1302441a9b8861a2ba6bf4d097aaa46ea7606813cfd6dafd53b61b6496b540``
   * - ``cpr16_func_model.sdc``
     - ``642253cfa37793416c5af30fa25b77fbe6281278d025d3b418292a8377f95d3f``

The LEF differs from release 1.2's only where the closer M9 straps show in
its supply pins' shapes (a diff of the two files shows no other line); the
hand-off check matched all 874 pins to the
DEF.

DRC coverage
============

Each sign-off drc run cuts 52 of the die's 260 windows (20 columns by 13
rows), and its draw favours the windows that hold more wire. As for the
earlier releases, the seeds were chosen by predicting each seed's draw from
the window ranking that the check states, with the signal wire count of each
window read from the final DEF, and taking seeds greedily until the predicted
draws covered every window; the prediction for seed 0 matched the whole run's
draw window for window. Seed 0 is the whole sign-off run of run closure-1200.
The other 23 ran as ``signoff run signoff/cpr16_1200.toml --only drc --seed N
-j 3``, each with its own ``--out``, on the build of run closure-1200, whose
DEF and GDS shapes equal those of the release build: 4706, 11598, 2363, 8138,
631, 17309, 1831, 5184, 9642, 6111, 866, 986, 2279, 2844, 3668, 9988, 18062,
336, 1163, 1861, 2760, 3 and 124. Each draw cut exactly the 52
predicted windows and found no marker; the stock-rule markers that the check
does not judge came to 21,243 to 23,678 a draw. ``scripts/drc_windows.py``
wrote runs/drc-windows-1200.csv from the 24 run folders and ended on ``PASS
coverage: all 260 needed windows reached``; without the last draw (seed 124)
it failed on window 2:0.

Bad inputs
==========

``make faults CONFIG=cpr16_1200 THREADS=8`` ran every own check's bad inputs
on the layout of run closure-1200 (the same DEF). All 18 were caught
(``bad-input steps failed: 0``): the 8 of ``make check-faults``, the two of
the scan shift, the four-state run's one, the hand-off check's six and the
trunk spacing's one.

.. code-block:: text

   CAUGHT all_slvt: vt_mix printed 'FAIL  slvt_share: SLVT 100.0% of cells (at most 28%)'
   CAUGHT loop_multicycle: loop_timing printed 'FAIL  exceptions: 3 exceptions read, 1 reach a loop register ...
   CAUGHT moved_outline: power_sources printed 'FAIL  straps_VDD: 15 bumps on 32 M9 straps, 3 over no strap ...
   CAUGHT cut_scan_link: chain 3: length -1 (netlist -1), untraced, 0 of 0 bits wrong, FAIL, scan_out is x after the flush
   CAUGHT unreset_answer_fill: MISMATCH edge 8 cycle 1 cfg_out_valid expected 0 seen X
   CAUGHT wrong_corner: FAIL  lane_setup_ff: model 96.08 ps, flat 235.52 ps, difference -139.44 ps
   CAUGHT trunk_crowded: FAIL  spacing_M6: 191.6 um of trunk wire, 178.4 um of it beyond 2.0 um of its pins, ...
   bad-input steps failed: 0

These are a part of the lines; the others fail on the same items as for
release 1.2.

CI
==

``.ci/run`` on a fresh clone of commit 411c937, with an empty HOME, ended on
``25 passed, 0 failed`` in 14 minutes. Its steps for this level are the
locked bench on the patched sources (37 s), the flow through global
placement (38 s), the equivalence proof of the placed netlist against the
patched RTL (19 s) and the floorplan check (5 s).

Closed
======

* Level ``cpr16_1200`` with its locked limits unchanged, its constraints by
  mode and the flow's copy at 833 ps beside the released ones, its design
  file on the patched sources, and the record.
* Synthesis within the area allowance: 0.35% over release 1.1 after the scan
  swap, starting at 48.1% (run trial-1200).
* Timing at 833 ps from threshold voltage and sizing with SLVT at 11.3%, and
  the ``theta_q`` and ``acc_q`` sums built for speed; the tree kept the
  released settings; no ECO stage was needed.
* The Liberty models written without joint switching, at 833 ps, within
  0.58 ps of the flat block; the drop at SS within 3% with the M9 straps at
  6.0 um a pair.
* The locked bench at 16 subcarriers on these sources: 15 of 15 items,
  latency 16 cycles, throughput 100%, 100% of lines and branches; mutants 29
  of 30 with survivor 16 as for ``cpr16``.
* Releases 1.0, 1.1 and 1.2 rebuilt byte for byte from the same commit.

Not run or not checked
======================

* No flat timing in a parent; hold at FF keeps +5.5 ps against the 5 ps held
  for it.
* Sign-off's rtl comparison rests on 20,000 random cycles for 1,641 of 33,871
  compare points (the estimators' shadow weights and the column sums).
* Power and drop rest on the SRAM's typical-only views and on the bump sites
  of ``cpr16``. The M9 straps are closer over the whole die, not only over the
  SRAM band.
* Configuration hold at FF reads 0.58 ps more slack through the model than
  flat.
* The items that release 1.2 lists for scan capture, the stand-in session in
  mode ``shift``, the trunk spacing and the drc check's unjudged markers
  (21,577 in 12 stock rules in the whole run's draw) stand for release 1.3.
* Synthesis reads bounds of 790 ps on the ``theta_q`` and ``acc_q`` sums
  beside the released 889 ps constraints. These only tighten paths, and
  sign-off times the layout at 833 ps alone (specification, Speed grade at
  833 ps).
* The static drop at SS is 2.78% on VDD against the 3% limit. The nearest two
  bumps are 16.8 um apart, and the chip must run the drop again on its own
  bump map.
