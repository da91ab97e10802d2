===========
Release 1.8
===========

Release 1.8 is release 1.5 with ECO 3, the synchronised reset assertion,
made in the metal layers alone on release 1.5's routed database,
configuration and level ``cpr16_1200_eco3``: the layout of run eco-3 with its
hand-off views, for the chip's 1.2 GHz grade (833 ps) in place of release
1.5. It has the frequency-limit flag and the freeze of release 1.5, and the
spare cells that ECO 2 left free stay free.

The layout is the build of run eco-3 in the project's checkout, made by
``make gds CONFIG=cpr16_1200_eco3 THREADS=8`` from the committed files with
the build folder emptied at the start of the work. That build rebuilt
releases 1.4 and 1.5 byte for byte (``0334e9a5...``, ``4967ddcc...``), made
the change and streamed the GDS; the final DEF has SHA-256
``29da8130968025c8410c92d7fde4bb5405883b796dcbbfbc88651a470ffa1936``. A
fresh clone of commit eb91dbb with its own empty build folder rebuilt the
same DEF byte for byte with ``make gds``, and with ``make handoff`` the same
Liberty models, SDC files and LEF as the table below. The whole sign-off run with
``--record`` passed on it (``SIGNOFF PASS cpr16_1200_eco3: 29 passed``), and
``make release CONFIG=cpr16_1200_eco3`` then ran the release run on the same
build. Unlike releases 1.0 to 1.5, the release was not built by ``make
signoff`` in a fresh clone; its steps ran one by one in the checkout, on the
same files.

Release run
===========

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 136 s
   PASS  frozen       11 of 11 items passed, 212 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 982 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=59750 cell_area_um2=9802.3 power_mw=118.77 period_ns=0.833 setup_slack_ns=0.020216 hold_slack_ns=0.005366
   SIGNOFF PASS cpr16_1200_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing stands in signoff/pending or tb/pending.

Own checks and bad inputs
=========================

On the same build the scan shift through every chain, the four-state runs,
the floorplan, clock tree, trunk, Vt, loop-register, latency, worst-path and
reset checks passed, the spare check passed its 17 items with ECO 2's
connection list, which ECO 3 leaves true, and the hand-off check passed its
35 items (Liberty models within 0.53 ps of the flat block per port group).
The project's own proof of the final netlist against the patched RTL found
no relation between the registers in its 1,800 s (run eco-3) and is the one
failed step. Power and drop at SS and FF were not run again; no cell or
supply shape changed, and the TT figures equal release 1.5's.
``make faults CONFIG=cpr16_1200_eco3`` ran every own check's bad inputs on
the build, and all 28 were caught (``bad-input steps failed: 0``): the 11 of
``make check-faults`` (their placed and tree layouts are release 1.4's), the
two of the scan shift, the four-state run's one, the hand-off check's seven,
the trunk spacing's one, the stage's hold read with a wider hold uncertainty,
the spare check's three and the reset check's two.

Views
=====

``make handoff CONFIG=cpr16_1200_eco3`` wrote these files under
build/cpr16_1200_eco3/handoff. The LEF equals release 1.5's byte for byte.
The GDS holds a time stamp in each cell, so a rebuild gives a file with other
bytes but the same shapes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``cpr16.gds``
     - ``82a64317ee0136f15923214f4450072a6f7db5a341d2dad5247e5539272edda7``
   * - ``cpr16.lef``
     - ``37a23858d7cd67ea1cce46ecacd05d62641e1041d3132af3aebff13525ee98a1``
   * - ``cpr16.v``
     - ``c82da9664855607c17a8f592f782f4595e3b29cfaaa097fe33c30c9aa53bde65``
   * - ``cpr16.spef``
     - ``a9e0fd09735fe25e2c6c4c345d0fac74a9a4fa04bf4b8e854b344551444a04c2``
   * - ``cpr16_ss.lib``
     - ``de8e64be51a55ecaecda64f441f53658e4d7abfbcf23f59c4a3f2370c26189eb``
   * - ``cpr16_ff.lib``
     - ``99a3d8567f8c6f50ae2b5462475243694ecd5defc17fdbedbec3112d27e71c4b``
   * - ``cpr16_func.sdc``
     - ``0b02cfceca203f93b1bf5275562acec2968e40968509680df4f7230505108a6c``
   * - ``cpr16_func_model.sdc``
     - ``2e8ef58c22809bbafcb108aabc8e3dbf4c3724c4535cd286daf6565e94af72c8``
   * - ``cpr16_shift.sdc``
     - ``1a27963bfce1ef375df0bc01883ff9070078aa7dd0922a7ef2db7975d61dd26f``

DRC
===

eco/changed_windows.py found two windows that hold a wire of a changed net,
18:3 and 19:3, and no moved cell. Seeds 2279 and 6111, which reach them, were
drawn on the build with ``signoff run signoff/cpr16_1200_eco3.toml --only drc
--seed N``, and with the whole run's seed they reached 122 of the 260 windows
with no judged marker (runs/drc-windows-eco3-1200.csv). The other windows are
unchanged from release 1.5, whose 23 draws reached all 260.

Open
====

The open items of release 1.5 stand, and those of ECO 3 are in run eco-3.
