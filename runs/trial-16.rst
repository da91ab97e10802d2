=======================
Trial at 16 subcarriers
=======================

The first full-size netlists (16 subcarriers) were placed and given a trial
clock tree before the count was chosen.

Keep-outs. The first placement (63,400 cells, setup +4.0 ps) left 209 cells
inside the SRAM halos, and the floorplan check failed on them. Placement
blockages over the halos, and legalization before the global placement
database is written, cleared them, and setup at placement rose to +19.5 ps.

Configuration input. After the trial tree the worst path ran from
``cfg_in_valid`` to ``u_cfg.ready_q``, ``total_q`` and ``pointer_q`` through
11 levels of adders, at -22.5 ps (TNS -152 ps). The answer-word counts for
every read length, with and without a transfer on ``cfg_out``, are now formed
from ``total_q`` alone, so the port only selects among them (commit 02a7730).
The estimator path ``u_est0.smooth_q`` to ``shadow_q`` (about 11 levels) lost
about 30 ps to skew and was left to repair.

.. list-table::
   :header-rows: 1

   * - Figure (netlist of 06:55, 59,714 cells)
     - Value
   * - Setup at placement
     - +9.1 ps
   * - Setup after the tree, before repair
     - -22.5 ps, TNS -152 ps
   * - Setup and hold after repair
     - +9.5 ps, +4.1 ps (1,782 hold buffers)
   * - Insertion and skew at SS, tree skew bound 50 ps
     - 255.0 ps and 38.8 ps
   * - Static drop, flat activity 0.2 and 3 mW per SRAM
     - VDD 0.57%, VSS 0.81%

Without a skew bound the tree builder gave 231.6 ps and 26.2 ps but spent skew
on timing, and setup after repair was -8.2 ps, so the bound was kept.
