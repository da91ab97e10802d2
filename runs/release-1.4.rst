===========
Release 1.4
===========

Release 1.4 is release 1.3 laid out again with 66 groups of spare cells,
configuration and level ``cpr16_1200_spare``: the layout of run spare-1 with
its hand-off views, the base of the next tape-out of the 1.2 GHz grade.
``make signoff CONFIG=cpr16_1200_spare THREADS=8`` built it from a fresh
clone at commit c0c292f, with an empty build folder, beside the project's own
checkout so that the lock check could read the locked files. It patched the
sources, synthesized them into release 1.3's netlist (SHA-256 5bccf07f...),
ran every layout stage with the spare groups, streamed the GDS, wrote the
views, ran the sign-off command whole, every own check and the power and drop
at SS and FF, and ended on ``sign-off steps failed: 0`` after 50 minutes,
with DRC draws on run spare-1's build going on beside it. The final DEF has
SHA-256 ``0334e9a5240cd72faed6...``, byte for byte that of run spare-1.
``make release CONFIG=cpr16_1200_spare`` then ran the release run on the same
build. On the same clone, ``make gds`` for ``cpr``, ``cpr16``,
``cpr16_eco1`` and ``cpr16_1200`` rebuilt the DEFs of releases 1.0
(9468fdf7...), 1.1 (7ab3c80e...), 1.2 (d16c78ee...) and 1.3 (01782809...)
byte for byte, with the spare insertion in the shared placement stage and the
spare settings in the shared flow settings.

Release 1.4 keeps the reset fault of releases 1.0 to 1.5: ``rst_n`` clears
both synchroniser stages, and 39 registers without a clear sample the second,
so they can take a fall of ``rst_n`` at different edges (specification, Reset
assertion (ECO 3)). No chip takes release 1.4, and it gets no new layout;
release 1.8 mends the fault on release 1.5, which is built on it.

Targets and results
===================

The README's target table gave these figures for release 1.4 until release
1.5 took its column. Each comes from run spare-1 or from this release build.

.. list-table::
   :header-rows: 1

   * - Target
     - Specified
     - Release 1.4 (833 ps)
   * - Core clock
     - 833 ps in this grade, 27 ps setup and 10 ps hold uncertainty, 5% OCV, SS and FF
     - setup +20.2 ps at SS, hold +5.5 ps at FF in modes func and shift, met at SS, TT and FF
   * - Hold kept for the parent
     - 5 ps at FF
     - +5.5 ps on lane input ``lane_data[130]`` to ``u_core.g_lane[4].u_capture.word_q[2]``; no spare flop among the five worst ends (+5.5 to +6.3 ps)
   * - Scan
     - 100 MHz shift, eight chains, clock gating
     - 10,929 flops, 132 of them spare, in chains of 1,366 and 1,367, every bit shifted through the final netlist; 32 clock gates
   * - Port budgets
     - lanes and test ports 375 ps, phases 417 ps, configuration 460 ps
     - met; port registers within 7.3 ps of the mean arrival (limit 41.65 ps)
   * - Clock insertion and skew from ``clk``
     - at most 350 ps and 80 ps
     - 248.5 ps and 16.8 ps at SS (sign-off skew 16.3 ps)
   * - Clock slew
     - at most 60 ps at TT
     - 30.1 ps
   * - Clock latency from ``clk``
     - to match the lanes' clock latency
     - mean 205.0 ps at SS and 129.0 ps at FF
   * - Vt mix
     - SLVT at most 28% of cells
     - 26.3% LVT, 60.6% RVT, 13.1% SLVT of 69,744 cells
   * - Utilization and outline
     - 48% at the start, 1.5:1, the outline of ``cpr16``
     - 48.1% at the floorplan, 48.2% placed with the spares, 49.3% routed; die 193.752 x 129.330 um
   * - Static IR drop
     - 3% per rail at SS, 3 mW per SRAM
     - SS 2.52% VDD, 2.23% VSS; TT 2.36%, 2.08%; FF 2.43%, 2.12%
   * - Power at the workload
     - no limit
     - 118.77 mW at TT (estimate); SS 111.4 mW, FF 131.6 mW
   * - Error-to-phase latency and throughput
     - at most 18 cycles beyond the delay; one word in and one phase out per subcarrier per cycle
     - 16 cycles and 100% (sign-off bench)
   * - Loop registers
     - close in one cycle with no retiming
     - ``theta_q`` +52.3 ps, ``freq_q`` +84.1 ps, ``acc_q`` +35.4 ps at 833 ps (placement estimate of wires), each bit kept by name, no exception
   * - Spare cells
     - groups within 25 um of every standard cell, a group among the registers of ``u_cfg``, ``u_regs`` and ``u_loop``
     - 66 groups, 1,056 cells, 111.62 um2; largest distance 21.3 um; the spare check passed on the placed, tree and final layouts
   * - DRC
     - no marker beyond a stock block's
     - none in all 260 windows over 24 draws
   * - Hand-off views
     - usable alone at the integrator's
     - read alone at SS and FF at 833 ps; Liberty models within 0.53 ps of the flat block per port group; 874 LEF pins match

Whole run
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        42 of 42 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 502 s
   PASS  drc          3 of 3 items passed, 815 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_1200_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks passed too. The record check found every figure within its
tolerance of the row that run spare-1 wrote: setup +20.2 ps at SS, hold
+5.5 ps at FF, 118.77 mW at TT. Every own check passed, among them the scan
shift through all eight chains, the hand-off check (35 items) and the spare
check on the tree and final layouts (14 items each), and so did the power and
drop at SS and FF.

Release run
===========

.. code-block:: text

   PASS  bench        15 of 15 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr16_1200_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make release CONFIG=cpr16_1200_spare`` ran the release bars on the same
build in 20 minutes, with the DRC draws going on beside it, and every check
passed again; nothing stands in signoff/pending or tb/pending.

Views
=====

``make handoff CONFIG=cpr16_1200_spare`` wrote these files under
build/cpr16_1200_spare/handoff in the release build. The LEF equals release
1.3's byte for byte. The GDS holds a time stamp in each cell, so a rebuild
gives a file with other bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cpr16.gds``
     - ``2a55ed15b6405dbb70a9f465dba634d8edef1f3e41edba2cd70afab51c429f4b``
   * - ``cpr16.lef``
     - ``37a23858d7cd67ea1cce46ecacd05d62641e1041d3132af3aebff13525ee98a1``
   * - ``cpr16.v``
     - ``1f6601b7ca6d92c8bb57e7d23347be4676e597daff36c5218fe0d0d5d3091346``
   * - ``cpr16.spef``
     - ``bdfc703d67f6b3d34323e4a6a3a2427f3a5fc31a0a71c57ce44f6fd9d1132d03``
   * - ``cpr16_ss.lib``
     - ``d168730bd7136ba1bd517774267a9cd50cc48734504f2134fbf54c568884652c``
   * - ``cpr16_ff.lib``
     - ``38228bb64e2f6585a4d42e0a77908d22b6cdd2fa65121964d6672b2e148497d4``
   * - ``cpr16_func.sdc``
     - ``60ed7a0dadbc8740a2da574484ae5899fe67b6935d4460ed8226a3f8ab045c97``
   * - ``cpr16_shift.sdc``
     - ``da97e402edda95fd7cf8399897427026dd76de0a01d005d8eadcd08f53790c72``

DRC coverage
============

Each sign-off drc run cuts 52 of the die's 260 windows (20 columns by 13
rows), and its draw favours the windows that hold more wire. Seed 0 is the
whole sign-off run of run spare-1. The other draws took release 1.3's seeds,
which cover a layout of the same outline and much the same wiring, and ran as
``signoff run signoff/cpr16_1200_spare.toml --only drc --seed N -j 3``, each
with its own ``--out``, on the build of run spare-1, whose DEF equals the
release build's and whose GDS holds the same shapes: 4706, 11598, 2363, 8138,
631, 17309, 1831, 5184, 9642, 6111, 866, 986, 2279, 2844, 3668, 9988, 18062,
336, 1163, 1861, 2760, 3 and 124. Every draw found no judged marker; the
stock-rule markers that the check does not judge came to 21,153 to 23,758 a
draw. ``scripts/drc_windows.py`` wrote runs/drc-windows-spare.csv from the 24
run folders and ended on ``PASS  coverage: all 260 needed windows reached``;
without the last draw (seed 124) it failed on window 1:3.

Before the last four draws had ended, a few more seeds were started only to
see which windows they cut, and stopped once the window files were written;
those runs count nowhere, and the 24 complete draws above reached every
window without them.

Bad inputs
==========

``make faults CONFIG=cpr16_1200_spare THREADS=4`` ran every own check's bad
inputs on the layout of run spare-1 (the same DEF). All 21 were caught
(``bad-input steps failed: 0``): the 8 of ``make check-faults``, the two of
the scan shift, the four-state run's one, the hand-off check's seven, the
trunk spacing's one and the spare check's two.

.. code-block:: text

   CAUGHT free_shift_outputs: FAIL  endpoints_shift_ss: 313 unconstrained endpoints (cfg_in_ready, cfg_out_data[0], cfg_out_data[10])
   CAUGHT spare_group_removed: FAIL  groups: 65 groups of spare cells (planned 66), 0 cells misnamed
   CAUGHT spare_input_floating: FAIL  gate_inputs: 1 gate inputs off their group's tie nets {spare_4_3_NAND2xp5_0/A on ''}
   bad-input steps failed: 0

The others fail on the same items as for release 1.3.

CI
==

``.ci/run`` on a fresh clone of commit 00ec2cd, with an empty HOME, ended
on ``34 passed, 0 failed`` in 18 minutes (1,052 s). Its new steps are the
synthesis of release 1.2's patched netlist (22 s) and its early sign-off run
(54 s), the early runs of ``cpr16_1200`` (135 s) and ``cpr16_1200_spare``
(144 s) on their placed DEFs, and for this level the flow through global
placement (10 s, on the netlist and floorplan that ``cpr16_1200``'s step
had just made), the equivalence proof of its placed netlist (22 s), the
floorplan check (8 s), the spare check on the placed database (1 s) and its
two bad inputs (2 s).

Closed
======

* Level ``cpr16_1200_spare`` on the locked limits of ``cpr16_1200``, with
  release 1.3's sources, netlist, constraints, outline, pins, bump sites and
  grid, and its record.
* 66 spare groups over the standard-cell area, the lane band and the north
  band, with one among the registers of each of ``u_cfg``, ``u_regs`` and
  ``u_loop``; every standard cell within 21.3 um of a group.
* The spare check on the placed, tree and final layouts, with its two bad
  inputs, in ``make signoff``, ``make faults`` and CI.
* Timing at 833 ps closed by the flow alone (no ECO stage), hold with the
  5 ps for the parent, the spare flops' scan links included.
* ``signoff run --early`` in CI for ``cpr16_eco1``, ``cpr16_1200`` and
  ``cpr16_1200_spare``.
* Releases 1.0 to 1.3 rebuilt byte for byte from the same commit.

Not run or not checked
======================

* No metal-only change was made with the spares, and no flat timing in a
  parent; hold at FF keeps +5.5 ps against the 5 ps held for it.
* Sign-off's rtl comparison rests on 20,000 random cycles for 1,634 of 33,990
  compare points, and mutant 16 survives, as for release 1.3.
* Power and drop rest on the SRAM's typical-only views and on the bump sites
  of ``cpr16``.
* Through the Liberty models, configuration hold and lane setup read up to
  0.33 ps more slack than the flat block.
* The drc check leaves 21,712 markers in 13 stock rules unjudged in the whole
  run's draw; LIG.LISD.S.7 is new against release 1.3 and lies inside the
  kit's tie cells.
* The items that release 1.2 lists for scan capture, the stand-in session in
  mode ``shift`` and the trunk spacing stand for release 1.4.
