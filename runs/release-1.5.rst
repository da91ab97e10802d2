===========
Release 1.5
===========

Release 1.5 is release 1.4 with ECO 2, the frequency freeze, made in the
metal layers alone from release 1.4's spare cells, configuration and level
``cpr16_1200_eco2``: the layout of run eco-2 with its hand-off views, for the
1.2 GHz grade. ``make signoff CONFIG=cpr16_1200_eco2 THREADS=8`` built it
from a fresh clone at commit e887085, with an empty build folder, beside the
project's own checkout so that the lock check could read the locked files.
It patched the sources with both patches, synthesized release 1.3's netlist
again (SHA-256 5bccf07f...) and the patched RTL (797826dc...), built release
1.4 to GDS as its own configuration does (final DEF ``0334e9a5...``, byte for
byte release 1.4's), made the change, streamed the GDS, wrote the views, ran
the sign-off command whole with the record compared, every own check and the
power and drop at SS and FF, and ended on ``sign-off steps failed: 0``
after 62 minutes (3,731 s), with DRC draws of run eco-2's build going on beside it. The final DEF has SHA-256 ``4967ddcc1d0dab597278...``, byte for byte
that of run eco-2. ``make release CONFIG=cpr16_1200_eco2`` then ran the
release run on the same build.

Release 1.5 keeps the reset fault of releases 1.0 to 1.5: ``rst_n`` clears
both synchroniser stages, and 39 registers without a clear sample the second,
so they can take a fall of ``rst_n`` at different edges (specification, Reset
assertion (ECO 3)). Release 1.8 is release 1.5 with ECO 3, which mends it in
the metal layers, and takes its place in the chip. ``make reset-check`` fails
on release 1.5's final netlist.

A fresh clone at commit 2ed0738, with its own empty build folder, rebuilt by
``make gds`` the DEFs of releases 1.0 (``cpr``, 9468fdf7..., 159 s), 1.1
(``cpr16``, 7ab3c80e..., 253 s), 1.2 (``cpr16_eco1``, d16c78ee..., 124 s)
and 1.3 (``cpr16_1200``, 01782809..., 200 s) byte for byte. The commits from
2ed0738 to e887085 change only the ECO 2 mapping script, the level's goal
and its record, which no released level reads.

Targets and results
===================

.. list-table::
   :header-rows: 1

   * - Target
     - Specified
     - Release 1.5 (833 ps)
   * - Core clock
     - 833 ps in this grade, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF
     - setup +20.2 ps at SS, hold +5.4 ps at FF in modes func and shift, met at SS, TT and FF
   * - Hold kept for the parent
     - 5 ps at FF
     - +5.4 ps on lane input ``lane_data[130]`` to ``u_core.g_lane[4].u_capture.word_q[2]``, release 1.4's worst end; the change's 27 register ends at +54.5 ps or more in the stage's reads
   * - Scan
     - 100 MHz shift, eight chains, clock gating
     - 10,929 flops, 132 of them spare and one of those the freeze register, in chains of 1,366 and 1,367, every bit shifted through the final netlist; 32 clock gates
   * - Port budgets
     - lanes and test ports 375 ps, phases 417 ps, configuration 460 ps
     - met; port registers within 7.3 ps of the mean arrival (limit 41.65 ps)
   * - Clock insertion and skew from ``clk``
     - at most 350 ps and 80 ps
     - 248.5 ps and 16.8 ps at SS (sign-off skew 16.3 ps), the tree of release 1.4
   * - Clock slew
     - at most 60 ps at TT
     - 30.1 ps
   * - Clock latency from ``clk``
     - to match the lanes' clock latency
     - mean 205.0 ps at SS and 129.0 ps at FF
   * - Vt mix
     - SLVT at most 28% of cells
     - 26.3% LVT, 60.6% RVT, 13.1% SLVT of 69,744 cells, release 1.4's
   * - Static IR drop
     - 3% per rail at SS, 3 mW per SRAM
     - SS 2.52% VDD (15.9 mV), 2.23% VSS (14.0 mV); TT 2.36%, 2.08%; FF 2.43% (18.7 mV), 2.12% (16.3 mV), as release 1.4
   * - Power at the workload
     - no limit
     - 118.77 mW at TT (estimate); SS 111.4 mW, FF 131.6 mW
   * - Error-to-phase latency and throughput
     - at most 18 cycles beyond the delay; one word in and one phase out per subcarrier per cycle
     - 16 cycles and 100% (sign-off bench)
   * - Loop registers
     - close in one cycle with no retiming
     - ``theta_q`` +52.0 ps, ``freq_q`` +84.2 ps, ``acc_q`` +35.4 ps at 833 ps (placement estimate of wires), each bit kept by name, no exception
   * - Change in the metal layers
     - no cell added, removed, moved or resized; M8, M9 and the vias above M7 kept; nets rerouted within the connection list
     - 0, 0, 0 and 0; M8, M9, V7, V8 and V9 unchanged; 66 nets rerouted against the list's 66
   * - Spare cells
     - every standard cell within 25 um of a group that keeps a free cell of every kind; used cells connected as listed and kept
     - 25 cells of 8 groups used; 21.3 um over 65 of 66 groups; the spare check's 17 items passed with the connection list
   * - DRC
     - no marker beyond a stock block's
     - none in all 260 windows over 23 draws, the 31 windows that the change touched among them
   * - Hand-off views
     - usable alone at the integrator's
     - read alone at SS and FF at 833 ps; Liberty models within 0.53 ps of the flat block per port group; 874 LEF pins match, and the LEF equals release 1.4's

Whole run
=========

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 383 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  rtl          7 of 7 items passed, 1142 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed too. The record check found every figure within its
tolerance of the row that run eco-2 wrote: setup +20.2 ps at SS, hold
+5.4 ps at FF, 118.77 mW at TT. Every own check passed: the scan shift
through all eight chains, the four-state runs, the floorplan, tree, trunk
spacing, Vt mix and loop-register checks, the hand-off check (35 items), the
clock latency, the worst paths, the equivalence proof of the final netlist
against the patched RTL (EQUIVALENT, with ``spare_6_4_SDFHx1_0`` standing for
``u_core.u_regs.freeze_q``) and the spare check on the final layout with the
connection list (17 items). So did the power and drop at SS and FF.

Release run
===========

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 1367 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release CONFIG=cpr16_1200_eco2`` ran the release bars on the same
build in 23 minutes, with the bad inputs and the DRC draws going on beside
it, and every check passed again; nothing stands in signoff/pending or
tb/pending.

Views
=====

``make handoff CONFIG=cpr16_1200_eco2`` wrote these files under
build/cpr16_1200_eco2/handoff in the release build. The LEF equals release
1.4's byte for byte. The GDS holds a time stamp in each cell, so a rebuild
gives a file with other bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cpr16.gds``
     - ``d59ee9658674a15bacaa6a0cd6992bd7803d170c5d7828a186088c51eb520615``
   * - ``cpr16.lef``
     - ``37a23858d7cd67ea1cce46ecacd05d62641e1041d3132af3aebff13525ee98a1``
   * - ``cpr16.v``
     - ``9fc53f20575965c9405372ea45c97e97714b303133ac99f67d8453afbaa3f9da``
   * - ``cpr16.spef``
     - ``d335dfe0ad42b8bdcf6887a858bdd97993d871a3d1067b917d90a4dafcb27c11``
   * - ``cpr16_ss.lib``
     - ``4d7f2a2b9f5ac9432965f1342f2fa8d8d219673b0316f38dea1553d12d9e683d``
   * - ``cpr16_ff.lib``
     - ``4b33b3ac4d2c5c25eaca288f1b1070394c099aa28facd77595ba3584b32bbc64``
   * - ``cpr16_func.sdc``
     - ``ef0981b583d7935d7a483e35005bb8b3faba6db0931b62f3df6456c7ea1e5482``
   * - ``cpr16_shift.sdc``
     - ``6f7e8579160b34f913c2df7620d500d720eaa789e50a08c1ae4fc0fb39fa71df``

DRC coverage
============

Each sign-off drc run cuts 52 of the die's 260 windows (20 columns by 13
rows), and its draw favours the windows that hold more wire.
eco/changed_windows.py found the windows that hold a wire of a new or changed
net, 31 of them (8:6 to 15:5, about the register file and the loop filter);
no cell moved. Seed 0 is the whole sign-off run of run eco-2. The other draws
took release 1.4's seeds, those that reach the changed windows first (631,
6111, 8138 and 986, which with seed 0 reach all 31), and ran as ``signoff run
signoff/cpr16_1200_eco2.toml --only drc --seed N -j 3``, each with its own
``--out``, on the build of run eco-2, whose DEF equals the release build's
and whose GDS holds the same shapes: 631, 6111, 8138, 986, 11598, 4706,
17309, 1831, 5184, 9642, 3668, 866, 9988, 2279, 18062, 2844, 336, 1163,
1861, 2760, 124 and 3. Seed 2363, which reaches no window that the others
miss on release 1.4, was not drawn. Every draw found no judged marker; the
stock-rule markers that the check does not judge came to 21,168 to 23,773 a
draw. ``scripts/drc_windows.py`` wrote runs/drc-windows-eco2.csv from the 23
run folders and ended on ``PASS  coverage: all 260 needed windows
reached``.

Draws made on the layout of trial f of run eco-2, before the mapping
changed, count nowhere.

Bad inputs
==========

``make faults CONFIG=cpr16_1200_eco2 THREADS=8`` ran every own check's bad
inputs on the release build, beside the release run. All 25 were caught
(``bad-input steps failed: 0``, 22 minutes): the 8 of ``make check-faults``
(their placed and tree layouts are release 1.4's, since the change has no
such stage), the two of the scan shift, the four-state run's one, the
hand-off check's seven, the trunk spacing's one, the change's three and the
spare check's three.

.. code-block:: text

   CAUGHT eco2_swapped_decode: edit check: the edited netlist differs from the new one at 2 of 12290 endpoints, such as [('u_core.u_regs.read_data_q[2]$_DFFE_PP_', 'D'), ...
   CAUGHT eco2_short_reach: the mapping leaves a standard cell 21.3 um from the nearest complete group, beyond 20.0 um
   CAUGHT eco2_wide_hold: hold at FF in mode func-wide-hold is -3.8 ps, under the 5.0 ps kept for the parent
   CAUGHT spare_group_removed: FAIL  groups: 65 groups of spare cells (planned 66), 0 cells misnamed
   CAUGHT spare_input_floating: FAIL  used_pins: 70 signal pins of used spare cells, 1 off their listed nets or lines {spare_4_3_NAND2xp5_0/A on '', listed _056575_}
   CAUGHT spare_used_unlisted: FAIL  gate_outputs: 1 unused gate outputs loaded {spare_5_5_INVx1_0/Y drives eco2_freeze}
   bad-input steps failed: 0

The floated input of ``spare_input_floating`` is now a used cell's, so the
check names it under ``used_pins`` and not ``gate_inputs``. The others fail
on the same items as for release 1.4.

CI
==

``.ci/run`` on a fresh clone of commit 81ff802, with an empty HOME, ended on
``39 passed, 0 failed`` in 25 minutes (1,485 s), with two DRC draws and the
bad inputs going on beside it. Its new steps for this level are the patched
sources with the bench and coverage (35 s), the resynthesis of the patched
RTL (24 s), its equivalence proof (19 s), the early sign-off run on that
netlist (55 s), and the change's mapping, reach and edit check on release
1.4's placed database (32 s), since CI builds no routed database.

Closed
======

* Level ``cpr16_1200_eco2`` on the locked limits of ``cpr16_1200``, with a
  frozen table that keeps ports, pins, pin order, outline, base layers, the
  clock tree and M8, M9 and the vias above M7, its goals and its record.
* Bit 2 of ``loop_control``, ``freeze``, as a second patch after ECO 1's,
  with the freeze cases in the run ``loop`` of the patched bench.
* The change in the metal layers on release 1.4's database: 24 spare gates
  and one spare flop, no cell added, removed, moved or resized.
* The spare check on the changed layout with the connection list, and its
  bad input of a used spare left off the list, in ``make signoff``,
  ``make faults`` and, on the placed database, CI's mapping step.
* Releases 1.0 to 1.4 rebuilt byte for byte.

Not run or not checked
======================

* No flat timing in a parent; hold at FF keeps +5.4 ps against the 5 ps held
  for it.
* The sign-off draw of mutants does not reach the change, so no mutant
  figure is claimed for it. The rtl comparison rests on 20,000 random cycles
  for 1,635 of 33,992 compare points, and mutant 16 survives, as for
  release 1.4.
* Hold repair with spare cells has not run, since no end needed it.
* The slowest edge in the block is now a spare gate's input,
  ``spare_6_3_NOR2xp33_0/A``, at 279 ps at SS against the 320 ps limit: the
  read strobe's NAND2xp5 drives four slots over long wires.
* Power and drop rest on the SRAM's typical-only views and on the bump sites
  of ``cpr16``.
* Through the Liberty models, configuration hold and lane setup read up to
  0.33 ps more slack than the flat block, as for release 1.4.
* The project's own equivalence proof needs the spare flop named as the RTL
  register in the proof's copy; without the name the proof gives no answer.
* The items that release 1.2 lists for scan capture and the stand-in session
  in mode ``shift`` stand.
