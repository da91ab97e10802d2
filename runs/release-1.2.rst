===========
Release 1.2
===========

Release 1.2 is ``cpr16`` with ECO 1, the frequency-limit flag, made on the
routed database of release 1.1 (run eco-1). ``cpr`` stays at release 1.0 and
``cpr16`` without the flag at release 1.1.

Release 1.2 keeps the reset fault of releases 1.0 to 1.5: ``rst_n`` clears
both synchroniser stages, and 39 registers without a clear sample the second,
so they can take a fall of ``rst_n`` at different edges (specification, Reset
assertion (ECO 3)). Release 1.7 is release 1.2 with ECO 3, which mends it in
the metal layers, and takes its place in the chip. ``make reset-check`` fails
on release 1.2's final netlist.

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

.. image:: ../doc/layout-cpr16-eco1.png
   :alt: routed layout of release 1.2 with fill and the supply grid hidden

The picture is the routed ``cpr16`` of release 1.2 (run eco-1), with fill and
the supply grid hidden, drawn by the rule of ``make picture
CONFIG=cpr16_eco1`` on the release 1.2 build (final DEF SHA-256
d16c78ee...) and scaled to 800 pixels wide in 128 colours by ImageMagick.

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

Hand-off check and Vt mix on the release build
==============================================

The hand-off check was run again on the views of this build, whose
checksums are those listed above, as ``make handoff-check-views
CONFIG=cpr16_eco1`` (the check alone, on the views already written). It
ended on ``HANDOFF PASS: 35 items passed`` in 118 s. The port groups agree
with the flat block within 0.46 ps, except the configuration streams:

.. code-block:: text

   PASS  cfg_setup_ss: model 38.75 ps, flat 42.85 ps, difference -4.10 ps
   PASS  cfg_hold_ss: model 53.03 ps, flat 53.58 ps, difference -0.55 ps
   PASS  cfg_setup_ff: model 179.67 ps, flat 181.87 ps, difference -2.20 ps
   PASS  cfg_hold_ff: model 18.55 ps, flat 18.39 ps, difference +0.16 ps
   FIGURE reference_arrival_ss_ps 179.61 211.07 (u_core.g_pair[1].u_column.u_multiplier_y0.partial_low_q[7]$_DFF_P_/CLK, early and late)
   FIGURE model_clock_latency_ss_ps 159.32 195.04 (least and most, from the clk pin)

The worst configuration setup path at SS runs from ``cfg_in_valid`` to
``u_core.u_cfg.remaining_q[0]`` in the flat block, and the model's worst is
the setup arc of the same port. Its terms were read in OpenSTA sessions that
read the same views and constraints as the check's flat and model sessions:

.. list-table:: Worst configuration setup path at SS (ps)
   :header-rows: 1

   * - Term
     - Flat block
     - Model
   * - Launch: reference register (late) plus the 490 ps budget
     - 701.07
     - 701.07
   * - Outside driver at ``cfg_in_valid``
     - 27.32
     - 26.30
   * - Outside driver at ``clk``, capture
     - 23.80
     - 23.34
   * - Data path to the register, less the capture clock path from ``clk``, plus the register's setup
     - 237.23 - 154.54 + 31.87 = 114.56
     - 119.23 (setup arc)
   * - Setup uncertainty
     - 27.00
     - 27.00
   * - Slack
     - 42.85
     - 38.75

The same path was then timed with the model's constraints (no outside
driver, zero slew at the ports) in OpenSTA on the hand-off netlist and SPEF,
and in the router's timer on the final database, which is the session that
writes the models. Every cell of the path agrees within 0.03 ps but the last
gate, ``_108748_`` (``AO331x1_ASAP7_75t_L``), whose inputs A1 and B1 are on
one net, ``_050224_``. The router's timer gives it 53.43 ps and OpenSTA
49.48 ps, because the router's timer counts 3.76 ps (3.95 ps derated) for the
two inputs switching together, and OpenSTA times each input alone.

The models were then written again outside the build, with the router's
joint switching turned off, and the same check script was run on a copy of
the views with those two models in place of the released ones. It also ended
on ``HANDOFF PASS: 35 items passed``:

.. code-block:: text

   PASS  cfg_setup_ss: model 42.88 ps, flat 42.85 ps, difference +0.03 ps
   PASS  cfg_hold_ss: model 53.66 ps, flat 53.58 ps, difference +0.08 ps
   PASS  cfg_setup_ff: model 181.88 ps, flat 181.87 ps, difference +0.01 ps
   PASS  cfg_hold_ff: model 18.58 ps, flat 18.39 ps, difference +0.19 ps

The view generation was then changed to write every model that way (the
timing model hook in tools/, commit 6371ec5). From that commit, ``make
handoff handoff-check CONFIG=cpr16_eco1`` rebuilt release 1.1's and 1.2's
DEFs byte for byte (7ab3c80e... and d16c78ee...), wrote the views again and
passed the check with 35 items, the configuration streams at the four figures
above and every other group within 0.46 ps. Of the views, only
``cpr16_ss.lib`` (now ``2c1495fa...``) and ``cpr16_ff.lib`` (now
``4046b632...``) differ from those listed above, the GDS aside, whose cells
carry a time stamp. The views shipped with release 1.2 keep the
joint-switching term, which errs on the safe side by up to 4.10 ps (the
integration notes, Liberty model accuracy).

``make vt-mix CONFIG=cpr16_eco1`` on the final DEF of the same build read
this mix of the 66,737 logic cells:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Cells
     - Share of cells
     - Share of cell area
   * - LVT
     - 15,632
     - 23.4%
     - 23.1%
   * - RVT
     - 44,500
     - 66.7%
     - 70.8%
   * - SLVT
     - 6,605
     - 9.9%
     - 6.1%

Closed
======

* The flag in the specification and interface as the behaviour of ``cpr16``
  from release 1.2, with ``cpr`` at release 1.0 without it, and the review of
  the change, cases 20 to 25 of the design review, each with its test or run.
* The RTL, model and testbench change as one patch,
  eco/freq_limit_seen.patch, that make applies to a copy under
  build/cpr16_eco1/src. rtl/, model/, tb/, flow/ and constraints/ are
  unchanged, and ``make signoff CONFIG=cpr16`` still rebuilds release 1.1's
  DEF byte for byte.
* The run ``limit_flag`` at 16 subcarriers and the eleven released runs on the
  patched copy, with full coverage of the patched design, in CI too.
* The ECO as one scripted stage on release 1.1's routed database (eco/): the
  edit worked out from the released and the patched netlists, its own check
  and its guard on the loop registers, the flag's flop on the nearest chain on
  its neighbours' leaf net, hold read at FF in both modes, and three bad inputs
  caught by ``make eco-faults``.
* The frozen design: ports, pins, pin order, outline, placement and clock tree
  of release 1.1 kept, with no change but the flag's flop as a new clock sink,
  the one listed exception. Cells added 15 (the flag's scan flop and 14
  gates), none removed, moved or resized, 38 nets rerouted. Chain 4 is one
  flop longer and no longer inverted.
* Port slacks at FF move by up to 2.5 ps with the constraints' reference
  register (the integration notes, Release 1.2).
* Sign-off at level ``cpr16_eco1`` with its frozen table and goals, the own
  checks, the equivalence proof of the ECO's netlist against the patched RTL,
  the hand-off views and their check, and the release run above.
* The own checks' bad inputs on this build: all 21 caught, the ECO stage's
  three among them.

Not run or not checked
======================

* No mutant figure is claimed for the change, which sign-off's draw of 30
  mutants does not reach. It rests on the run ``limit_flag`` and on coverage
  of every line and branch of the patched design. The edit's own check
  simulates 8,192 patterns, and the proofs are sign-off's equivalence check
  and the project's own proof against the patched RTL.
* The DRC draws of release 1.2 cover the seven windows that the ECO changed,
  and the rest of the die rests on the draws of release 1.1.
* Sign-off's rtl comparison rests on 20,000 random cycles for 1,630 of 33,871
  compare points (the estimators' shadow weights and the column sums).
* The items of release 1.1 stand for release 1.2 (run record, Release 1.1):
  the surviving mutant number 16, hold at FF of +5.6 ps against the 5 ps kept
  for the parent with no flat timing in a parent, the outline fixed before the
  sign-off drop at SS was seen, the shipped Liberty models' configuration
  setup 4.10 ps below the flat block at SS (models written from commit 6371ec5
  on are within 0.46 ps), the trunk spacing resting on the own
  check, the drc check's unjudged markers, the bad inputs that run only in
  ``make faults``, scan capture and the stand-in session in mode ``shift``,
  and the bump map's 17.4 um.
