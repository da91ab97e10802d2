===========
Release 1.7
===========

Release 1.7 is release 1.2 with ECO 3, the synchronised reset assertion,
made in the metal layers alone on release 1.2's routed database,
configuration and level ``cpr16_eco3``: the layout of run eco-3 with its
hand-off views, for the chip's 889 ps grade in place of release 1.2. It has
the frequency-limit flag of release 1.2 and not the freeze.

The layout is the build of run eco-3 in the project's checkout, made by
``make gds CONFIG=cpr16_eco3 THREADS=8`` from the committed files with the
build folder emptied at the start of the work. That build rebuilt release 1.1
and release 1.2 byte for byte (``7ab3c80e...``, ``d16c78ee...``), made the
change and streamed the GDS; the final DEF has SHA-256
``5427a6d0104ba2a666f5ee15faebf38cff3f632484c8aa4ad660f8414491d9c6``. A
fresh clone of commit eb91dbb with its own empty build folder rebuilt the
same DEF byte for byte with ``make gds``, and with ``make handoff`` the same
Liberty models, SDC files and LEF as the table below. The whole sign-off run with
``--record`` passed on it (``SIGNOFF PASS cpr16_eco3: 29 passed``), and
``make release CONFIG=cpr16_eco3`` then ran the release run on the same
build. Unlike releases 1.0 to 1.5, the release was not built by ``make
signoff`` in a fresh clone; its steps ran one by one in the checkout, on the
same files.

Release run
===========

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed, 1073 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=60231 cell_area_um2=9679.5 power_mw=112.95 period_ns=0.889 setup_slack_ns=0.019373 hold_slack_ns=0.005633
   SIGNOFF PASS cpr16_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands in signoff/pending or tb/pending.

Own checks and bad inputs
=========================

On the same build the scan shift through every chain, the four-state runs,
the floorplan, clock tree, trunk, Vt, loop-register, latency, worst-path and
reset checks passed, and so did the hand-off check (35 items, Liberty models
within 0.46 ps of the flat block per port group). The project's own proof of
the final netlist against the patched RTL gave no answer in its 1,800 s
(run eco-3) and is the one failed step. Power and drop at SS and FF passed
with release 1.2's figures. ``make faults CONFIG=cpr16_eco3`` ran every own
check's bad inputs on the build: all 25 were caught (``bad-input steps failed: 0``):
the 11 of ``make check-faults`` (their placed and tree layouts are release
1.1's), the two of the scan shift, the four-state run's one, the hand-off
check's seven, the trunk spacing's one, the stage's hold read with a wider
hold uncertainty, and the reset check's two on release 1.1's synthesized
netlist.

Views
=====

``make handoff CONFIG=cpr16_eco3`` wrote these files under
build/cpr16_eco3/handoff. Sign-off's frozen check found the ports, pins and
outline unchanged, and the hand-off check matched all 874 LEF pins to the
DEF. The GDS holds a time stamp in each cell, so a rebuild gives a file
with other bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cpr16.gds``
     - ``e33a4ba8cd10b94c0fdeae4bf43cdab25fb198a6b2c0500dd7957fefcdf0dae5``
   * - ``cpr16.lef``
     - ``886b27e7fc2e9961b925f840e05143cdeb5c81603565d4dc3766773fce27b481``
   * - ``cpr16.v``
     - ``42ccf514d267752ef24b3ebaaed1b8fd0e15312dcb39cbf7e36696b9e8df9040``
   * - ``cpr16.spef``
     - ``e140d4cf3f1fc6d106227d732ce10617ab63840e538c3dfe7840f1eaee3bb657``
   * - ``cpr16_ss.lib``
     - ``cfe8f79c54bf6e8f1d9647d36b2dd3fcc1f8cfd8a7e8c200924b4997156493ef``
   * - ``cpr16_ff.lib``
     - ``2735451df331d3d5fa42fa2705b54775b965634c3100dd2255cb4db2cdefe686``
   * - ``cpr16_func.sdc``
     - ``92c56107a3c35784e05bdf7a5e8ee094d6389fe127975455f839f495ed5893b0``
   * - ``cpr16_func_model.sdc``
     - ``2e9b34f125974c9a76600731bd26727b9292452801419e6adb732af2e31d2745``
   * - ``cpr16_shift.sdc``
     - ``00fa6ed055ef6a63c20a7c12e50628e89ac68df8340a9087dd230eb87130e23f``

DRC
===

eco/changed_windows.py found one window that holds a wire of a changed net,
19:3, and no moved cell. Seed 10520, which reaches it, was drawn on the
build with ``signoff run signoff/cpr16_eco3.toml --only drc --seed 10520``,
and with the whole run's seed it reached 91 of the 260 windows with no judged
marker (runs/drc-windows-eco3.csv). The other windows are unchanged from
release 1.2, and rest on the draws of release 1.1.

Open
====

The open items of release 1.2 stand, and those of ECO 3 are in run eco-3.
