=====
eco-1
=====

ECO 1 adds the frequency-limit flag, bit 1 of ``status``, to ``cpr16`` on
the routed database of release 1.1 (the specification, Frequency-limit flag).
The run was made by ``make signoff CONFIG=cpr16_eco1 THREADS=8
SIGNOFF_RUN_FLAGS="-j 8 --record"`` on the build of release 1.1 at commit
14518ad, and it wrote the record row of level ``cpr16_eco1``. Release 1.2 was
built again from a fresh clone (run record, Release 1.2) and gave the same
DEF.

Edit
====

The patched RTL synthesized to 60,630 cells, against 60,593 for release 1.1.
Synthesis built the read-back multiplexer of bit 1 anew, so its cells could
not be taken over one by one. eco/patch_netlist.py found four
changed register inputs (bit 1 of each answer slot of ``read_data_q``) and
one new register:

.. code-block:: text

   new register u_core.u_regs.freq_limit_seen_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R
   added eco1_cell_1 INVx1_ASAP7_75t_R (copy of _072013_)
   ...
   added eco1_cell_8 AO32x1_ASAP7_75t_R (copy of _105381_)
   added eco1_cell_9 INVx1_ASAP7_75t_R (inverse of eco1_net_6)
   added eco1_cell_10 AND2x2_ASAP7_75t_R (shared operands)
   added eco1_cell_11 AO31x2_ASAP7_75t_R (new terms of u_core.u_regs.read_data_q[17]$_DFFE_PP_)
   changed u_core.u_regs.read_data_q[17]$_DFFE_PP_/D now from eco1_net_11: its old data net _037896_ OR the AND of _022654_ eco1_net_10 eco1_net_9
   ...
   cells added 15
   cells removed 0
   start nets feeding the patch 19
   patch check: 12289 of 12289 endpoints of the new netlist equal after the edit, on 8192 patterns

The flag's set and clear logic is eight gates copied from the new netlist.
Each answer slot takes an AO31 whose operands are the slot decode of 0x07
from the released netlist, one shared AND2 of the read enable and the
reset, and the flag OR the limit, an inverter of a copied gate. The 19
released nets that feed the edit are the four old data nets, the limit
compare, the four slot decodes, and register outputs of ``read_address_q``,
``read_q``, ``tag_count_q`` and the reset. None of them is a net of
``freq_q`` or ``theta_q``.

A first version copied each changed register's cone until a known net, as the
plan describes. It copied 29 cells and stopped at the outputs of
``freq_q[1]``, ``freq_q[17]``, ``theta_q[1]`` and ``theta_q[17]``, because
the new netlist builds bit 1 of every slot anew. The guard against loading a
loop register stopped it, and the read-back bits then kept their data nets
and took an OR with the new term.

Layout
======

The stage put the flag's flop on chain 4 between
``u_core.u_regs.read_data_q[3]`` and ``u_core.u_regs.read_data_q[48]``, both
on ``clknet_leaf_150_clk``, 1.6 um on average from its place. It cleared 582
fill cells around the new cells, and the legalizer moved the new cells at
most 1.29 um. Hold before repair was +5.5 ps at FF on global-route wires,
so the repair added no buffer. The incremental global route rerouted 33
nets. The 37 nets whose pins changed lost their wires and were routed again
with no rule violation and no antenna net.

The stage's hold reads at FF, each mode in a session of its own on the
extracted wires, came out as follows after commit 43baa72 added the ends of
the edit to them (the new flop's data and scan inputs, the scan input of its
successor and the four changed read-back bits). That commit gave the same
DEF.

.. code-block:: text

   eco1 hold: mode func at FF, worst slack 5.7 ps, 22.5 ps at the 7 ends of the edit (at least 5.0)
   eco1 hold: mode shift at FF, worst slack 5.7 ps, 22.5 ps at the 7 ends of the edit (at least 5.0)

``make eco-faults`` fed each of the stage's own checks a bad input, and each
failed with its own line:

.. code-block:: text

   CAUGHT eco_swapped_operand: patch check: the patched netlist differs from the new one at 2 of 12289 endpoints, such as [('u_core.u_regs.read_data_q[1]$_DFFE_PP_', 'D'), ...
   CAUGHT eco_loop_load: the patch would load _001118_, an output of the loop register u_core.u_loop.freq_q[0]$_DFFE_PP_
   CAUGHT eco_wide_hold: hold at FF in mode func-wide-hold is -4.3 ps, under the 5.0 ps kept for the parent

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 402 s
   PASS  slack        42 of 42 items passed, 431 s
   PASS  frozen       7 of 7 items passed, 465 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        15 of 15 items passed, 646 s
   PASS  drc          3 of 3 items passed, 1713 s
   PASS  mutants      2 of 2 items passed, 1791 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cpr16_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 15 cells added (15 to 15), none removed (at most 0) and 38
nets rerouted (37 to 40). The 38th is ``_023579_``, the net that drives the
read-enable buffer, which the router moved while it wired its neighbours.
Coverage of the patched design read 506 of 506 lines and 216 of 216
branches, and the mutant check kept the one survivor of release 1.1
(number 16, argued in the specification's Test section). Every own check
passed, and the equivalence proof (`make equivalence`) found the ECO's netlist
equal to the patched RTL.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, moved
     -
     - 15, 0, 0
   * - Nets rerouted
     -
     - 38
   * - Cells placed, cell area
     - 66,722, 9,677.4 um2
     - 66,737, 9,679.5 um2
   * - Setup at SS (sign-off)
     - +19.4 ps
     - +19.4 ps
   * - Hold at FF, modes func and shift (sign-off)
     - +5.6 ps, +5.6 ps
     - +5.6 ps, +5.6 ps
   * - Clock insertion and skew at SS (``make clock-tree``)
     - 231.7 ps, 13.2 ps
     - 231.7 ps, 13.2 ps
   * - Mean clock latency at SS and FF (``make clock-latency``)
     - 195.4 ps, 124.9 ps
     - 195.4 ps, 124.9 ps
   * - ``theta_q``, ``freq_q``, ``acc_q`` setup (``make loop-timing``)
     - +25.4, +84.4, +13.7 ps
     - +25.4, +84.4, +13.7 ps
   * - Power at SS, TT, FF
     - 105.76, 112.94, 124.90 mW
     - 105.8, 112.95, 124.9 mW
   * - Drop at SS on VDD and VSS
     - 2.61%, 2.63%
     - 2.61%, 2.63%
   * - Scan chains
     - 1,349 and 1,350 flops, chain 4 of 1,349, inverted
     - chain 4 of 1,350, not inverted, the others unchanged

Not run or not checked
======================

* No mutant figure is claimed for the change: sign-off's draw of 30 mutants
  over the design did not reach the new logic.
* The edit's own check simulates 8,192 random patterns. The proofs are
  sign-off's equivalence check against the patched netlist and the
  project's own proof against the patched RTL.
* DRC covers the seven windows that hold a new cell or a rerouted net by two
  draws (run record, Release 1.2); the other windows are unchanged from
  release 1.1 and were not drawn again beyond the whole run's sample.
* The open items of release 1.1 stand for release 1.2.
