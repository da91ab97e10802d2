===========
Release 1.2
===========

Release 1.2 is ``cpr16`` with ECO 1, the frequency-limit flag, made on the
routed database of release 1.1 (run eco-1). ``cpr`` stays at release 1.0 and
``cpr16`` without the flag at release 1.1.

``make signoff CONFIG=cpr16_eco1 THREADS=8 SIGNOFF_RUN_FLAGS="-j 8"`` built
it from a fresh clone at commit 43baa72 with an empty build folder, in
95 minutes (CI of the same commit and the extra DRC draw ran beside it). The run first rebuilt release 1.1 as its own
configuration does, and that DEF equals release 1.1's byte for byte (SHA-256
7ab3c80e...). It then synthesized the patched copy of the sources, made the
edit, ran the ECO stage and streamed the GDS. The ECO's DEF equals that of
run eco-1 byte for byte (SHA-256 d16c78ee...). The whole sign-off run at
level ``cpr16_eco1`` ended on ``SIGNOFF PASS cpr16_eco1: 30 passed``, with
its frozen check, its goals and its figures compared to the record of run
eco-1, and every own check, the equivalence proof of the ECO's netlist
against the patched RTL, and the power and drop at SS and FF passed in the
same run (``sign-off steps failed: 0``). ``make release CONFIG=cpr16_eco1``
then ran the sign-off command's release run on the same build, and ``make
gds`` on the same clone rebuilt release 1.0's ``cpr`` DEF byte for byte
(SHA-256 9468fdf7...).

Whole run
=========

.. code-block:: text

   patch: cells added 15
   patch: cells removed 0
   patch check: 12289 of 12289 endpoints of the new netlist equal after the edit, on 8192 patterns
   eco1 hold: mode func at FF, worst slack 5.7 ps, 22.5 ps at the 7 ends of the edit (at least 5.0)
   eco1 hold: mode shift at FF, worst slack 5.7 ps, 22.5 ps at the 7 ends of the edit (at least 5.0)
   PASS  frozen       7 of 7 items passed, 574 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release run
===========

``make release CONFIG=cpr16_eco1`` took 30 minutes on the same build, while
the power runs of the whole run went on beside it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 422 s
   PASS  bench        15 of 15 items passed, 439 s
   PASS  slack        42 of 42 items passed, 475 s
   PASS  frozen       7 of 7 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 723 s
   PASS  power        3 of 3 items passed, 1119 s
   PASS  routing      6 of 6 items passed, 1265 s
   PASS  rtl          7 of 7 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines above are a part of the run's output; the other checks (lock, size,
structure, design, coverage, grid, parasitics, electrical, placement,
corners, crossings, macros, gatesim, exceptions, constrained, clocks and sdc)
passed too. The goals check read 15 cells added, none removed and 38 nets
rerouted, within the goals of the level, and the die at 25,058 um2 against
the locked 25,058. The record check found every figure within its tolerance
of the row that run eco-1 wrote: setup +19.4 ps at SS, hold +5.6 ps at FF,
112.95 mW at TT.

Views
=====

``make handoff CONFIG=cpr16_eco1`` wrote these files under
build/cpr16_eco1/handoff in the same build. The LEF abstract is the same file
as release 1.1's byte for byte. The GDS holds a time stamp in each cell, so a
rebuild gives a file with other bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``README.rst``
     - ``56a3d847355ac45450651bf106fa5900b71221b8ccb004e1df3746b5e47b17cc``
   * - ``cpr16.gds``
     - ``5e9feca56d6cbed875669b2e83b594ae3bea3aacd5f914cdcab7d9c0927ad730``
   * - ``cpr16.lef``
     - ``886b27e7fc2e9961b925f840e05143cdeb5c81603565d4dc3766773fce27b481``
   * - ``cpr16.v``
     - ``c712afacf522e7a8d01d223468337afc36b5543d9841282f041a7442414977a2``
   * - ``cpr16.spef``
     - ``f5b21a48f5fa9a6bcd1da760b3a3167eeb000b931e82a5dd9f65067c3cf98b13``
   * - ``cpr16_ss.lib``
     - ``e482cb114aa2ae948b3f0a980ae4e0a3080c609b9003434d6de92e3a700d971a``
   * - ``cpr16_ff.lib``
     - ``7365792a2e077e294275b4fb3236415c2f2a68fc19ad3d79c061fd302316fcec``
   * - ``cpr16_func.sdc``
     - ``fa9281e8f0eb74df90ff996d017290a6b1e3b937941b054aaf49b29bad88b7c3``
   * - ``cpr16_shift.sdc``
     - ``3d4f9fe43ed22bc3832c6c978d02b49cdb99248340e1d833efcef6278fbfac1b``
   * - ``cpr16_func_model.sdc``
     - ``6ac981df11ace77e28a0b6ae2b4abada41fe95139e7bb352419b9d26fca2943c``

DRC coverage
============

``eco/changed_windows.py`` compared the ECO's DEF with release 1.1's and
found 38 cells new or moved (the 15 of the edit and 23 fill cells) and 38
nets new or changed, in 7 of the die's 260 windows: 10:7, 10:8, 10:9, 11:7,
12:7, 13:6 and 13:7 (column and row from the lower left corner). The draw of
the whole run (seed 0) reached two of them. Seed 70 was chosen, as for the
earlier releases, by predicting its draw from the window ranking that the
check states, and it ran as ``signoff run signoff/cpr16_eco1.toml --only drc
--seed 70 -j 4`` with its own ``--out`` on the same build. It cut exactly the
predicted windows, among them the other five.

.. list-table:: DRC draws on the release 1.2 layout
   :header-rows: 1

   * - Seed
     - Changed windows reached
     - Stock-rule markers, not judged
   * - 0
     - 12:7, 13:6
     - 21,033 in 12 rules
   * - 70
     - 10:7, 10:8, 10:9, 11:7, 13:7
     - 22,478 in 13 rules

Every draw cut 52 windows and found no marker. ``scripts/drc_windows.py``,
given the seven windows as those needed, wrote runs/drc-windows-eco1.csv
from the two run folders and ended on ``PASS  coverage: all 7 needed windows
reached``; with the draw of seed 0 alone it failed on the five others. The
other 253 windows hold the same cells and wires as in release 1.1, whose 25
draws reached every window.

Bad inputs
==========

``make faults CONFIG=cpr16_eco1 THREADS=8`` ran every own check's bad inputs
on the same build, from commit cdc746e, which takes the bad inputs of the
floorplan and tree checks from the start's placed and tree databases, since
the ECO has no such stage of its own. All 21 were caught, in 28 minutes
(``bad-input steps failed: 0``): the 18 of release 1.1, now on the ECO's
netlist, RTL, views and GDS, and the ECO stage's own three.

.. code-block:: text

   CAUGHT cut_scan_link: chain 3: length -1 (netlist -1), untraced, 0 of 0 bits wrong, FAIL, scan_out is x after the flush
   CAUGHT unreset_answer_fill: MISMATCH edge 8 cycle 1 cfg_out_valid expected 0 seen X
   CAUGHT wrong_corner: FAIL  lane_setup_ff: model 125.42 ps, flat 266.59 ps, difference -141.17 ps
   CAUGHT trunk_crowded: FAIL  spacing_M6: 170.0 um of trunk wire, 158.0 um of it beyond 2.0 um of its pins, nearest other metal 0.040 um ...
   CAUGHT eco_swapped_operand: patch check: the patched netlist differs from the new one at 2 of 12289 endpoints, such as ...
   CAUGHT eco_loop_load: the patch would load _001118_, an output of the loop register u_core.u_loop.freq_q[0]$_DFFE_PP_
   CAUGHT eco_wide_hold: hold at FF in mode func-wide-hold is -4.3 ps, under the 5.0 ps kept for the parent
   bad-input steps failed: 0

These are a part of the lines; the others fail on the same items as for
release 1.1.

Not run or not checked
======================

The release rests on the items that the README lists as open or weak for
``cpr16``, and on two more of its own:

* no mutant figure is claimed for the change, which sign-off's draw of 30
  mutants does not reach; it rests on the run ``limit_flag`` and on coverage
  of every line and branch of the patched design;
* the DRC draws of release 1.2 cover the seven windows that the ECO changed,
  and the rest of the die rests on the draws of release 1.1.
