==============================
ECO 2, the frequency freeze
==============================

Run eco-2 is level ``cpr16_1200_eco2`` from commit e887085: ``make eco
CONFIG=cpr16_1200_eco2 THREADS=8`` made the change on release 1.4's final
database, rebuilt by make (DEF 0334e9a5..., release 1.4's), and ``make gds``
streamed it. The whole sign-off run with ``--record`` then passed on that
layout and wrote the level's 16 figures to runs/signoff.csv. The final DEF is
SHA-256 ``4967ddcc1d0dab59...``. An earlier mapping of the same logic (trial
f below) had passed a whole sign-off run too, and failed the project's own
loop-register check in its release build.

Edit
====

The patched RTL, synthesized with release 1.3's settings, has 60,154 cells
and the new register ``u_core.u_regs.freeze_q``. The edit found every operand
in release 1.4's netlist by its function on 8,192 random patterns, and the
frequency enable with it:

.. code-block:: text

   frequency enable: _056906_, driven by _108002_ OR2x4_ASAP7_75t_R, the inverted hold on its pin A
     (net net646); the same function on net1189, its complement on _056907_, each behind an inverter of the enable
     25 _056906_: loads feeding frequency registers, kept
     4 _056906_: loads feeding phase registers, moved
     24 _056907_: loads feeding frequency registers, kept
     20 _056907_: loads feeding phase registers, moved
     22 net1189: loads feeding frequency registers, kept
     7 net1189: loads feeding phase registers, moved
   edit: 24 gates and 1 flop from 8 groups, 37 pins moved onto new nets
   reach: 21.3 um over 65 of 66 groups that keep a free cell of every kind (at most 25.0)
   edit check: 12290 of 12290 endpoints of the new netlist equal after the edit,
     spare_6_4_SDFHx1_0 standing for u_core.u_regs.freeze_q$_DFFE_PP_, on 8192 patterns

The plan had the frequency registers' enable apart from the phase registers.
It is not: the OR2x4 and its two inverters also feed 31 pins of the phase
registers, in release 1.3's synthesized netlist as well, so the freeze on the
OR2x4's input alone would have frozen ``theta`` too. Those 31 pins moved to an
OR2 and an AND2 of group 5_3 that give the phase registers their old enable.

Trials of the mapping
=====================

Eight runs of the stage came before the kept mapping, each on the same start
and each routed with no rule violation. The worst setup at SS is the flow's
final report (both corners loaded, ``scan_en`` free), unless the loop-register
check is named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapping
     - Worst setup at SS
     - Cause and next step
   * - a
     - 23 gates in 9 groups; one NAND2 and one INV for the phase enable, the late leaf of the reset tree (``net1821``), the read strobe and reset on one NAND2 for four slots
     - -166.5 ps at ``read_data_q[34]``, ``theta_q`` -9.3 ps
     - the reset arrives at 560 ps and a NAND2xp5 drove four slots over long wires (279 ps slew); take nets with more drive for each load, split the phase enable in two
   * - b
     - 27 gates in 12 groups; the register's own QN taken as the reset
     - -271.6 ps at ``read_data_q[2]``
     - NOR2xp33 cells drove wires between groups (up to 490 ps slew), and loading the reset register's QN slowed the whole reset tree; never take a register's own output, and weight each wire by its driver
   * - c
     - 25 gates in 10 groups; least weighted wire
     - -27.8 ps at ``read_data_q[18]``
     - the old read-back data (its AO331 output at 871 ps) now crossed about 40 um to its OR; place the read-back gates first, beside their registers
   * - d
     - 25 gates; read-back gates placed first
     - -49.3 ps at ``theta_q[10]``
     - the phase enable went to the edge of the centre; an AND2 and OR2 of one group beside the phase registers, with the reach checked
   * - e
     - 23 gates in 8 groups, AND2 and OR2 in group 5_3
     - -41.5 ps at the spare flop's D
     - the complement of the load select, an INVxp33, drove a wire of about 40 um (161 ps); take the keep term from the select itself
   * - f
     - 24 gates and the flop in 8 groups (commit 2ed0738, SIGNOFF PASS with ``--record``)
     - +12.5 ps; the loop-register check, wires estimated from placement: ``freq_q[15]`` -0.7 ps
     - the new flop's QN drove three gates 33 to 37 um away (17.7 fF, 208 ps) and the frequency enable's NOR2 sat 27 um from its OR2x4; place the NOR2 beside the OR2x4
   * - g
     - the flop's inverter and its loads placed first
     - -64.5 ps at ``read_data_q[50]``
     - the order matched names by their start, so the next state's NAND2 took the home group's NAND2 ahead of the read-back bits; match whole names
   * - h
     - the same, names matched whole
     - -17.2 ps at ``read_data_q[18]``
     - a slot's NOR2 and its inverter went to groups 40 um apart; a NOR2 and the inverter it alone drives take one group
   * - i (kept)
     - read-back gates, the enable's NOR2, then each slot's NOR2 and inverter pair, in 8 groups
     - +12.5 ps at an estimator's shadow weight, as release 1.4; the loop-register check ``theta_q`` +52.0, ``freq_q`` +84.2, ``acc_q`` +35.4 ps
     - no path of the change among the worst

A local search of moves and swaps after the ordered placement was tried on
the mapping alone and not routed: it lowered the weighted wire but took a
read-back gate 31 um from its register, so it was left out.

Connection list
===============

The stage wrote build/cpr16_1200_eco2/flow/eco2_connections.txt from the start
and final DEFs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
     - Reason
   * - new
     - 24
     - the outputs of the used spare gates
   * - changed
     - 24
     - start nets whose pins changed: the enable's three nets and the inverted hold, the four old read-back data nets, the freeze flop's D and QN, and the operands that now also feed a spare
   * - tie
     - 15
     - tie nets of the 8 used groups, whose spare inputs left them
   * - moved
     - 3
     - pins unchanged, wires moved by the router beside a changed net
   * - hold
     - 0
     - no net was split or lengthened for hold

Changed shapes lie on M1 to M7 and V1 to V6. The sign-off frozen check read
the same count, and M8, M9, V7, V8 and V9 unchanged:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 262 s
   PASS  goals        8 of 8 items passed, 0 s
     cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 66 (at most 66)

Timing, power and drop
======================

The stage's hold reads at FF, each mode in a session of its own on the
extracted wires:

.. code-block:: text

   eco2 hold: mode func at FF, worst slack 6.2 ps, 54.5 ps at the 27 register ends of the change (at least 5.0)
   eco2 hold: mode shift at FF, worst slack 6.2 ps, 54.5 ps at the 27 register ends of the change (at least 5.0)

.. list-table:: Release 1.5's layout against release 1.4 (run spare-1)
   :header-rows: 1

   * - Figure
     - Spare-1
     - Eco-2
   * - Setup at SS, hold at FF, sign-off
     - +20.2 ps, +5.5 ps
     - +20.2 ps, +5.4 ps (both modes; SS, TT and FF met)
   * - Worst setup and hold ends
     - ``shadow_q[0]`` of ``u_core.g_pair[7].u_column.u_est1``; lane input ``lane_data[130]``
     - the same ends
   * - Per-class setup at SS, flow report: ``theta_q``, ``freq_q``, ``acc_q``, ``shadow_q``
     - +51.4, +77.7, +47.2, +12.5 ps
     - +49.5, +77.4, +47.2, +12.5 ps
   * - Loop registers, wires estimated from placement (``make loop-timing``)
     - +52.3, +84.1, +35.4 ps
     - +52.0, +84.2, +35.4 ps
   * - Worst slew, sign-off at SS
     - (not recorded)
     - 279 ps at ``spare_6_3_NOR2xp33_0/A``, the read strobe's NAND2 driving four slots (at most 320 ps)
   * - Cells, area, SLVT share
     - 69,744, 9,802.3 um2, 13.1%
     - the same cells in the same places
   * - Signal wire, timed endpoints
     - 322,147 um, 45,419
     - 322,830 um, 45,421
   * - Power, drop at TT (estimates)
     - 118.77 mW; 2.36% VDD, 2.08% VSS
     - 118.77 mW; 2.36% VDD, 2.08% VSS
   * - Clock: mean arrival at SS, skew, slew at TT, port registers from the mean at FF (sign-off)
     - 205.0 ps, 16.3 ps, 30.1 ps, 7.3 ps
     - 205.0 ps, 16.3 ps, 30.1 ps, 7.3 ps

The sign-off run read the hold at FF 0.16 ps lower at the same lane input,
which no wire of the change reaches; the cause was not traced.

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 317 s
     10918 of 10918 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1342 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpr16_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off equivalence paired the spare flop with the new register without
a setting. The project's own proof did not: it left the new register and
the 132 spare flops without a partner and ended INCONCLUSIVE (exit 2, no
relation found). With the spare flop given the RTL register's name in the
proof's copy (the register map of the equivalence step, tools/), the same
netlist proved EQUIVALENT (trial f's layout; the kept layout's proof is in
the release record). The rtl check proved 9,283 of 10,918 registers' next
states and left 1,635 compare points to 20,000 random cycles, as for release
1.4. The mutant draw caught 29 of 30, survivor 16 as for release 1.4, and
reached no line of the change. The drc check's draw (52 windows) found no
judged marker and 21,727 markers in the 13 stock rules.

The spare check on the final layout with the connection list, its bad
inputs and the other own checks ran in the release build (Release 1.5).

Not run or not checked
======================

* Hold repair: no end of the change came under the 5 ps margin, so no spare
  buffer, inverter pair or longer route was used, and that path of the stage
  has not run.
* The mapping's order and weights were set by the trials above on this
  layout; another change would need its own trials.
* The connection list's ``load``, ``net`` and ``layer`` lines are checked by
  the spare check for their form only; the frozen check judges the count.
