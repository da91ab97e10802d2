=========================================
Carrier phase recovery: integration notes
=========================================

The carrier phase recovery block is one flat ASAP7 hard macro with a single
clock, ``core_clk`` on port ``clk``, at 889 ps. The chip holds one instance,
between the subcarrier equalizer lanes on its south edge and their derotators
on its north edge. These notes give what the chip needs to place, power, clock
and time the block. Ports, registers and the packet format are specified in
the interface specification, and the block's behaviour in the specification.

The block comes in three configurations of the same RTL. ``cpr`` has 12
subcarriers and six register files and is release 1.0. ``cpr16`` has 16
subcarriers and eight register files, serves all sixteen lanes and is release
1.1, and release 1.2 is ``cpr16`` with ECO 1, the frequency-limit flag (see
`Release 1.2`_). Its top
module ``cpr16`` holds ``cpr`` as ``u_core``, so every instance name inside
it starts with ``u_core.``, and its views carry ``cpr16`` in their file names.
Releases 1.7 and 1.8 are releases 1.2 and 1.5 with ECO 3, which
synchronises the assertion of the reset (see `Releases 1.7 and 1.8`_), and
take their places in the chip. ``cpr20`` has 20 subcarriers and ten register
files, for a chip with twenty lanes, and is to be release 1.6 (see `Twenty
subcarriers (cpr20)`_).

Figures for ``cpr`` come from the layout of run closure-12 (RTL eb3ddc0) and
its whole sign-off run, and figures for ``cpr16`` from the layout of run
closure-16 (commit 0b88cb5, the same RTL with the ``cpr16`` top) and its
whole sign-off run, unless another source is named. Figures that rest on the
register file's typical-only views are marked as estimates.

``cpr16`` passed sign-off in run closure-16. Its whole sign-off run ended on
``SIGNOFF PASS cpr16: 28 passed``, and the own checks of ``make signoff`` and
the reruns of power and drop at SS and FF all passed (``sign-off steps
failed: 0``). The record check did not apply, because that run wrote its
figures to the record instead of comparing them. Release 1.1 is that layout:
a fresh build at commit ccca325 gave the same DEF byte for byte, passed the
same runs, and passed the sign-off command's release run with its figures
compared to the record (run record, Release 1.1). The first full pass on the
same outline, run pass-16, had exceeded the 3% drop limit at SS on both rails
with a narrower M8 and M9 mesh (see `Static drop`_).

Release 1.2
===========

Release 1.2 is ``cpr16`` with ECO 1, made on the routed database of release
1.1 (run eco-1). It adds bit 1 of ``status``, ``freq_limit_seen``, which
holds every cycle in which ``f`` was at a limit until a read of ``status``
reports it (the interface specification, Registers). ``cpr`` stays at release
1.0 without it. ``make handoff CONFIG=cpr16_eco1`` writes the views of release
1.2 under build/cpr16_eco1/handoff, by the same scripts and with the same file
names as those of release 1.1 (``cpr16.gds``, ``cpr16.lef``,
``cpr16_ss.lib`` and so on), so the chip replaces the files of release 1.1
with them.

.. list-table:: What changes for the chip from release 1.1 to 1.2
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Ports, pins, pin order, outline, LEF abstract
     - unchanged: sign-off's frozen check found no change, and the hand-off check matched all 874 LEF pins to the DEF
   * - Cells
     - 15 added (the flag's scan flop and 14 gates), none removed or moved, 38 nets rerouted
   * - Register map
     - ``status`` bit 1, read-only; a read that covers ``status`` clears it
   * - Scan
     - chain 4 is one flop longer (1,350) and no longer inverts; the other seven chains are unchanged (see `Scan`_)
   * - Clock latency from ``clk``
     - unchanged: mean 195.4 ps at SS and 124.9 ps at FF; insertion 231.7 ps and skew 13.2 ps at SS. The flag's flop is a new sink of an existing leaf net, and no other cell of the tree changed
   * - Port timing
     - The budgets are unchanged, but the register that the constraints take at the mean clock arrival is now ``u_core.g_pair[1].u_column.u_multiplier_y0.partial_low_q[7]$_DFF_P_`` in place of ``u_core.g_pair[1].u_column.own_error_q[3]$_DFF_P_``. It arrives within 0.02 ps of the old one at SS and 2.5 ps earlier at FF, so the port slacks at FF move by up to 2.5 ps (lane hold 12.06 ps in place of 14.01 ps, in the hand-off check's flat session). The Liberty models agree with the flat block as closely as in release 1.1 (within 4.10 ps at SS and 2.20 ps at FF per port group).
   * - Hold kept for the parent
     - +5.6 ps at FF in both modes, on the same scan link as release 1.1
   * - Power at TT
     - 112.95 mW, against 112.94 mW

Release 1.3
===========

Release 1.3 is ``cpr16`` implemented again at 833 ps (1.2 GHz), configuration
``cpr16_1200``, with release 1.2's function, outline, pins, pin order, bump
sites and register files (specification, Speed grade at 833 ps). ``make
handoff CONFIG=cpr16_1200`` writes its views under build/cpr16_1200/handoff
with the same file names as those of releases 1.1 and 1.2 (``cpr16.gds``,
``cpr16.lef``, ``cpr16_ss.lib``, ``cpr16_ff.lib``, ``cpr16.v``,
``cpr16.spef``, ``cpr16_func.sdc``, ``cpr16_shift.sdc``), so the chip of the
faster grade takes these files in place of release 1.2's. The Liberty models
are timed at 833 ps and written without joint switching (`Liberty model
accuracy`_). The figures below come from run closure-1200, whose final DEF the
release build repeats byte for byte (run record, Release 1.3).

.. list-table:: What changes for the chip from release 1.2 to 1.3
   :header-rows: 1

   * - Item
     - Release 1.3
   * - Ports, pins, pin order, outline, LEF abstract
     - unchanged in name, layer, place and shape: the hand-off check matched all 874 LEF pins to the DEF, on the same die of 193.752 x 129.330 um
   * - Clock
     - 833 ps in mode ``func``, 27 ps setup and 10 ps hold uncertainty, 5% OCV; 10 ns in mode ``shift``
   * - Port budgets from the mean clock arrival
     - lanes and test ports 375 ps, phases 417 ps, configuration 460 ps, ``rst_n`` bounded at 833 ps (constraints/cpr_1200_func.sdc and cpr_1200_shift.sdc, and the views' SDC)
   * - Register map, behaviour, latency
     - unchanged from release 1.2: phase at ``a + D + 16``
   * - Power mesh
     - M9 straps at 6.0 um a pair in place of 10.8 um; the bump sites are those of ``cpr16``, and each bump covers more straps (36 VDD and 27 VSS feed points)

.. list-table:: Clock from the ``clk`` pin (``make clock-latency``), run closure-1200
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Transition at the ``clk`` pin
     - 61.3 ps
     - 27.9 ps
   * - Latency, minimum, mean and maximum over all sinks
     - 195.3, 201.3 and 219.8 ps
     - 121.2, 128.9 and 140.9 ps
   * - Registers (10,799)
     - 195.3 to 206.6 ps, mean 201.2 ps
     - 121.2 to 135.7 ps, mean 128.8 ps
   * - Register file clock pins (16, estimates)
     - 210.5 to 219.8 ps
     - 135.1 to 140.9 ps
   * - Earliest early arrival and latest late arrival, with 5% OCV
     - 180.1 and 235.8 ps
     - 112.3 and 151.4 ps
   * - Clock transition at the sinks, mean and maximum
     - 33.4 and 49.0 ps
     - 21.3 and 28.0 ps
   * - Sign-off mean clock arrival
     - 201.7 ps
     - 129.6 ps (154.1 ps at TT)

The lane logic's tree, and those of the derotators and the configuration
master, must be balanced beyond the ``clk`` pin to 201.3 ps at SS and
128.9 ps at FF for release 1.3, about 6 ps and 4 ps later than for release
1.2. Insertion at SS is 235.8 ps with 13.4 ps of skew (``make clock-tree``),
sign-off's skew over the registers 14.5 ps, the port registers lie within
5.1 ps of the mean arrival (limit 41.65 ps), and the clock slew at TT is
30.4 ps (limit 60 ps).

.. list-table:: Port timing of release 1.3 in the hand-off check's flat session, mode func (ps of slack)
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Lane links
     - 21.24
     - 51.64
     - 235.52
     - 11.49
   * - Phase returns
     - 113.04
     - 143.58
     - 257.39
     - 68.18
   * - Configuration streams
     - 34.34
     - 52.59
     - 160.58
     - 21.74
   * - Test ports
     - 131.15
     - 58.37
     - 276.15
     - 20.79

Through the Liberty models every group reads within 0.58 ps of these
figures; the largest difference is configuration hold at FF, where the model
shows 0.58 ps more slack than the flat block. The constraints take
``u_core.u_bcast_east.ge_q[16]$_DFF_P_`` as the register at the mean clock
arrival. Inside the block sign-off reads setup +17.0 ps at SS (a tracker's
``low_product_q`` to ``go_q``) and hold +5.5 ps at FF in both modes (the scan
link ``u_core.u_recip.reciprocal_q[9]`` to ``reciprocal_q[11]``), so the
5 ps kept for the parent holds with 0.5 ps to spare.

.. list-table:: Power and static drop per rail at the workload, run closure-1200 (estimates, 3 mW per register file for the drop)
   :header-rows: 1

   * - Corner
     - Power
     - Drop on VDD
     - Drop on VSS
   * - SS
     - 111.2 mW
     - 2.78% (17.5 mV)
     - 2.39% (15.1 mV)
   * - TT
     - 118.6 mW
     - 2.62% (18.4 mV)
     - 2.24% (15.7 mV)
   * - FF
     - 131.5 mW
     - 2.71% (20.9 mV)
     - 2.32% (17.8 mV)

The worst points lie at clock leaf buffers beside the first and third
register file couples. VDD and VSS carry the same current; the power is the
sum over both. Scan has the same eight chains of 1,349 and 1,350
flops, stitched again by placement: chains 0, 2 and 5 invert, the others do
not, and 2 flops of the reset synchroniser stay out of the chains. The chip's
test program takes the chain order and inversion from the hand-off netlist,
as for the earlier releases.

Release 1.4
===========

Release 1.4 is release 1.3 laid out again with spare cells for changes in
the metal layers alone, configuration ``cpr16_1200_spare``, for the chip's
1.2 GHz grade (specification, Spare cells (release 1.4)). Its function,
sources, synthesized netlist, constraints, outline, pins, bump sites and
power grid are those of release 1.3. Its use at 889 ps is not claimed without
a sign-off run of the same layout at 889 ps. ``make handoff
CONFIG=cpr16_1200_spare`` writes its views under
build/cpr16_1200_spare/handoff with the same file names as those of
release 1.3. The figures below come from run spare-1.

.. list-table:: What changes for the chip from release 1.3 to 1.4
   :header-rows: 1

   * - Item
     - Release 1.4
   * - Ports, pins, pin order, outline
     - unchanged: the final DEF's 874 pins are those of release 1.3 in name, layer, place and shape, on the same die of 193.752 x 129.330 um
   * - Constraints and port budgets
     - unchanged (constraints/cpr_1200_func.sdc and cpr_1200_shift.sdc); the views' SDC count the port delays from ``u_core.g_pair[7].u_column.column_sum_q[17]$_DFF_P_/CLK``, the register nearest the mean clock arrival in this layout, in place of release 1.3's ``u_core.u_bcast_east.ge_q[16]$_DFF_P_/CLK``
   * - LEF abstract
     - equal to release 1.3's byte for byte (874 pins)
   * - Register map, behaviour, latency
     - unchanged from release 1.3
   * - Power mesh and bump sites
     - unchanged: the final DEF's power and ground wiring is that of release 1.3, fed at the same 36 VDD and 27 VSS points under the bumps
   * - Cells
     - 66 spare groups added, 1,056 cells and 111.62 um2; utilization 49.3% on the routed layout against 48.6%
   * - Clock sinks
     - 132 spare flops added to release 1.3's 10,799 registers, each a leaf sink of the tree
   * - Scan
     - the same eight chains, stitched again by place with the spare flops, of 1,366 and 1,367 flops

.. list-table:: Clock from the ``clk`` pin (``make clock-latency``), run spare-1
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Transition at the ``clk`` pin
     - 54.5 ps
     - 24.8 ps
   * - Latency, minimum, mean and maximum over all sinks
     - 197.1, 205.0 and 231.6 ps
     - 121.0, 129.0 and 144.1 ps
   * - Registers (10,931, of them 132 spare flops)
     - 197.1 to 211.7 ps, mean 205.0 ps
     - 121.0 to 136.7 ps, mean 129.0 ps
   * - Register file clock pins (16, estimates)
     - 212.3 to 231.6 ps
     - 134.0 to 144.1 ps
   * - Earliest early arrival and latest late arrival, with 5% OCV
     - 181.8 and 248.5 ps
     - 112.1 and 154.2 ps
   * - Clock transition at the sinks, mean and maximum
     - 34.1 and 59.7 ps
     - 21.4 and 33.9 ps
   * - Sign-off mean clock arrival
     - 205.0 ps
     - 129.2 ps (155.2 ps at TT)

The lane logic's tree, and those of the derotators and the configuration
master, must be balanced beyond the ``clk`` pin to 205.0 ps at SS and
129.0 ps at FF for release 1.4, about 4 ps and 0.1 ps later than for release
1.3. Insertion at SS is 248.5 ps, at an SRAM write clock pin, with 16.8 ps of
skew (``make clock-tree``), sign-off's skew over the registers is 16.3 ps,
the port registers lie within 7.3 ps of the mean arrival (limit 41.65 ps),
and the clock slew at TT is 30.1 ps (limit 60 ps).

.. list-table:: Power and static drop of release 1.4 at the workload, run spare-1 (estimates)
   :header-rows: 1

   * - Corner
     - Power
     - Drop on VDD
     - Drop on VSS
   * - SS
     - 111.4 mW
     - 2.52% (15.9 mV)
     - 2.23% (14.0 mV)
   * - TT
     - 118.77 mW
     - 2.36% (16.5 mV)
     - 2.08% (14.6 mV)
   * - FF
     - 131.6 mW
     - 2.43% (18.7 mV)
     - 2.12% (16.3 mV)

The worst point of both rails at every corner is the clock leaf buffer
``clkbuf_leaf_1_clk``, at (35.1, 25.65) um on VDD and (35.1, 25.38) um on
VSS, in the channel east of the first register file couple. The drop is the block's own, fed at the bump sites of ``cpr16``, and
the chip adds its own share (Static drop).

Each spare group is one run of 16 RVT cells in one row, 6.264 um long, of two
``SDFHx1``, a ``TIELOx1``, two ``INVx1``, a ``BUFx2``, two ``NOR2xp33``, an
``OR2x2``, an ``OAI22xp5``, two ``NAND2xp5``, an ``AND2x2``, an
``AOI22xp5``, an ``XOR2xp5`` and a ``TIEHIx1`` (specification, Spare cells
(release 1.4), Group). The table gives the lower-left corner of each group
and the orientation of its row, and its last column names the cells that
ECO 2 uses in release 1.5 (see `Release 1.5`_). It is generated from release
1.5's final DEF and the ECO's connection list by scripts/spare_groups.py
(``make spare-table CONFIG=cpr16_1200_eco2``); the groups' places are those
of release 1.4.

.. include:: spare_groups.rst

In each group the inputs of the ``INVx1``, ``BUFx2``, ``NOR2xp33``,
``OR2x2`` and ``OAI22xp5`` cells and the D of both flops sit on net
``spare_<column>_<row>_tie_low`` from the group's ``TIELOx1``, and those of
the ``NAND2xp5``, ``AND2x2``, ``AOI22xp5`` and ``XOR2xp5`` cells on
``spare_<column>_<row>_tie_high`` from its ``TIEHIx1``. Gate outputs are
open. The spare flops take ``scan_en`` on their scan enable and ``clk`` on
their clock pin, as leaf sinks of the tree, and each has a place on a scan
chain. The chip's test program takes the chain order and inversion from the
hand-off netlist, as for the earlier releases.

A metal-only change of this base keeps every cell of release 1.4, fill
included, of the same type in the same place, and changes only wires and
vias. The change's own sign-off configuration judges this with the frozen
check, keeping ``base_layers`` with release 1.4's layout as its start.

Release 1.5
===========

Release 1.5 is release 1.4 with ECO 2, the frequency freeze, made in the
metal layers alone on release 1.4's routed database with its spare cells,
configuration ``cpr16_1200_eco2``, for the chip's 1.2 GHz grade (run eco-2;
specification, Frequency freeze (ECO 2)). It adds bit 2 of ``loop_control``,
``freeze``, which keeps ``f`` while ``theta`` goes on tracking (the interface
specification, Frequency freeze). Release 1.2 at 889 ps does not have the bit.
``make handoff CONFIG=cpr16_1200_eco2`` writes its views under
build/cpr16_1200_eco2/handoff with the same file names as those of release
1.4. The figures below come from run eco-2 and its views.

.. list-table:: What changes for the chip from release 1.4 to 1.5
   :header-rows: 1

   * - Item
     - Release 1.5
   * - Ports, pins, pin order, outline, LEF abstract
     - unchanged: sign-off's frozen check found no change in ports, pins, pin order or outline, and the hand-off check matched all 874 LEF pins to the DEF
   * - Cells
     - none added, removed, moved or resized, fill included; 25 spare cells of 8 groups now carry the change (the last column of the table of groups below), and 66 nets were rerouted on M1 to M7
   * - Layers
     - M8, M9 and the vias above M7 are unchanged, and so are the supply grid and the feed points under the bumps
   * - Register map
     - ``loop_control`` bit 2, ``freeze``, read/write, 0 after reset
   * - Scan
     - unchanged: the used spare flop ``spare_6_4_SDFHx1_0`` keeps its place on its chain, which neither grows nor changes its inversion
   * - Clock
     - unchanged: no cell of the tree changed, and the latency from ``clk`` is release 1.4's (mean 205.0 ps at SS and 129.0 ps at FF, insertion 248.5 ps and skew 16.8 ps at SS)
   * - Port timing
     - the budgets and constraints are release 1.4's. The Liberty models agree with the flat block within 0.53 ps per port group at SS and FF; through the models, lane setup and configuration hold at SS and FF read up to 0.33 ps more slack than flat, as for release 1.4
   * - Hold kept for the parent
     - +5.4 ps at FF in both modes, at lane input ``lane_data[130]`` as in release 1.4 (+5.5 ps there)
   * - Power and static drop at the workload (estimates)
     - as release 1.4: SS 111.4 mW, 2.52% on VDD (15.9 mV) and 2.23% on VSS; TT 118.77 mW, 2.36% and 2.08%; FF 131.6 mW, 2.43% and 2.12%, each rail's worst point at ``clkbuf_leaf_1_clk`` as in release 1.4 (release build of release 1.5)

Releases 1.7 and 1.8
====================

Releases 1.2 and 1.5 clear both stages of the reset synchroniser, and the
registers behind the second stage can take a fall of ``rst_n`` at different
edges, so a port can be ready for a cycle in which the logic behind it is in
reset (specification, Reset assertion (ECO 3)). Release 1.7 is release 1.2
with ECO 3, level ``cpr16_eco3``, and release 1.8 is release 1.5 with ECO 3,
level ``cpr16_1200_eco3``. ECO 3 ties the second stage's clear inactive in
the metal layers, so ``rst_n`` clears the first stage alone and every region
and port enters reset at the same edge, two cycles after ``rst_n`` falls.
``make handoff CONFIG=cpr16_eco3`` and ``make handoff CONFIG=cpr16_1200_eco3``
write their views under build/cpr16_eco3/handoff and
build/cpr16_1200_eco3/handoff with the file names of releases 1.2 and 1.5.

.. list-table:: What changes for the chip from release 1.2 to 1.7 and from 1.5 to 1.8
   :header-rows: 1

   * - Item
     - Releases 1.7 and 1.8
   * - Reset
     - in reset from cycle ``c + 2`` when ``rst_n`` is low in cycle ``c``, one cycle later than before; a pulse with no rising edge gives one cycle in reset, not two; the release is unchanged (`Reset`_)
   * - Ports, pins, pin order, outline, LEF abstract
     - unchanged: sign-off's frozen check found no change in ports, pins, pin order or outline
   * - Cells and layers
     - none added, removed, moved or resized, fill included; the clear pin of ``u_core.u_reset.u_sync.second_q$_DFF_PN0_`` moved from the reset net to the tie-high net of its set, and the two nets were rerouted on M1 to M7; M8, M9, the vias above M7 and the supply grid are unchanged
   * - Scan
     - unchanged: both synchroniser flip-flops stay off the chains
   * - Clock
     - unchanged: no cell of the tree changed
   * - Port timing and constraints
     - the budgets of releases 1.2 and 1.5; in mode ``func`` the bound on ``rst_n`` ends at the first stage's clear (cpr_sync_func.sdc, cpr_1200_sync_func.sdc, and the views' SDC)
   * - Hold kept for the parent
     - release 1.2's +5.6 ps and release 1.5's +5.4 ps at FF in both modes (sign-off); at the second stage and the registers behind it +19.5 ps and +21.6 ps
   * - Power and static drop
     - unchanged: 112.95 mW at TT with 2.34% on VDD and 2.42% on VSS for release 1.7 (SS 2.61% and 2.63%, FF 2.27% and 2.38%), 118.77 mW with 2.36% and 2.08% for release 1.8, the figures of releases 1.2 and 1.5

Twenty subcarriers (``cpr20``)
==============================

Configuration ``cpr20`` is the block for a chip with twenty subcarrier
equalizer lanes, at 889 ps, and is to be release 1.6 (specification, Twenty
subcarriers (release 1.6)). It has the function of release 1.5 with ECO 3, so
``status`` bit 1, ``loop_control`` bit 2 and the synchronised reset
assertion are in it from its synthesis (interface specification, Levels). Its
per-subcarrier registers run from 0x40 to 0x8F, and ``subcarriers`` (0x01)
reads 20. The top module ``cpr20`` holds ``cpr`` as ``u_core``, so every
instance name inside it starts with ``u_core.``.

Release 1.6 is not released yet, and the die area is not yet a goal of the
level's locked limits. The level was laid out first without ECO 3 (run
pass-20) and then again with it on the same outline (run reset-20), whose
layout it has now. Run reset-20 gave ``SIGNOFF PASS cpr20: 28 passed`` and
passed every own check, and has not been through a release run. Its final
DEF has SHA-256 ``7e967cf9...``. The tables below that name run pass-20 are
that layout's. Of them, the outline, pins, pin groups, bump sites and feed
points hold for run reset-20 too. The figures that follow the cells and wires
differ as this table gives, and the chip takes them from the views of run
reset-20:

.. list-table:: What run reset-20 changes for the chip from run pass-20
   :header-rows: 1

   * - Item
     - Run reset-20
   * - Reset
     - in reset from cycle ``c + 2`` when ``rst_n`` is low in cycle ``c`` (`Reset`_)
   * - Reference register of the port delays
     - ``u_core.g_pair[6].u_column.delay_q[13]$_DFF_P_``
   * - Clock latency from ``clk`` (``make clock-latency``)
     - mean 222.3 ps at SS and 142.5 ps at FF; insertion 262.8 ps at an SRAM clock pin and skew 14.8 ps at SS
   * - Port timing through the Liberty models
     - within 0.66 ps of the flat block per port group at SS and FF
   * - Scan
     - 13,462 flip-flops in chains of 1,682 (chains 0 and 4) and 1,683; chains 0 and 4 do not invert, the others do
   * - Power and drop (sign-off, estimates)
     - SS 130.16 mW, 2.01% on VDD and 1.86% on VSS; TT 138.52 mW, 1.93% and 1.70%; FF 152.74 mW, 1.96% and 1.67%
   * - Hold kept for the parent
     - +5.6 ps at FF in both modes

Views of the first full pass
----------------------------

``make handoff CONFIG=cpr20`` writes the views from the final layout under
build/cpr20/handoff with the scripts of the other configurations, named after
the top. The timing models are written from ``cpr20_func_model.sdc``, the
functional constraints without the outside driver, which stands beside
them. Every port delay of the SDC files counts from the clock pin of
``u_core.g_sub[12].u_tracker.acc_q[10]$_DFFE_PP_``, the register nearest the
mean clock arrival at SS in this layout (see `Views`_).

.. list-table:: Views of ``cpr20`` (run pass-20)
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``cpr20.gds``
     - the final DEF streamed with the kit's cell layouts, the ten register
       files as empty cells ``fakeregfile_128x64``
   * - LEF abstract
     - ``cpr20.lef``
     - 215.298 x 143.910 um with M1 to M9 blocked over the whole outline,
       1,078 pins: 56 on M4 on the east edge, 1,020 on M5 on the south and
       north edges, and the two supply pins on M9
   * - Liberty
     - ``cpr20_ss.lib``, ``cpr20_ff.lib``
     - timing models of mode ``func`` at SS and FF, 889 ps, one corner a
       session, inputs that share one signal timed one at a time
   * - Netlist
     - ``cpr20.v``
     - the netlist of the final database, without taps and fill
   * - SPEF
     - ``cpr20.spef``
     - one extraction of the final layout, read at SS and FF alike
   * - SDC
     - ``cpr20_func.sdc``, ``cpr20_shift.sdc``
     - plain SDC of modes ``func`` and ``shift``

The hand-off check read these views alone and passed all 35 items
(``HANDOFF PASS: 35 items passed``). Its ``lef_die`` and ``lef_pins`` items
found the LEF outline equal to the DEF die and all 1,078 pins alike in
layer, shapes and edge. In mode ``shift`` it found 320 endpoints behind the
40 clock gates, all constrained in its stand-in session, with the worst hold
slack +37.12 ps at SS (``u_core.g_pair[8].u_column.u_est0.weight_q[4]``,
scan input) and +9.28 ps at FF
(``u_core.g_pair[6].u_column.u_line.g_window[1].word_q[4]``, scan input).
The hand-off check's bad views were not run on ``cpr20``.

.. list-table:: Ports of ``cpr20`` whose width depends on the subcarrier count
   :header-rows: 1

   * - Port
     - Width
     - Edge
   * - ``lane_valid``, ``lane_ready``
     - 20, 20
     - south
   * - ``lane_data``
     - 640
     - south
   * - ``phase_valid``
     - 20
     - north
   * - ``phase_data``
     - 320
     - north

The other ports are those of ``cpr`` and ``cpr16``: ``clk``, ``rst_n``, the
18 pins of each configuration stream, ``scan_mode``, ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]``.

Outline and pins
----------------

.. list-table:: Outline of ``cpr20`` (run pass-20)
   :header-rows: 1

   * - Item
     - ``cpr20``
   * - Die
     - 215.298 x 143.910 um (30,984 um2, 1.496:1)
   * - Core
     - 214.218 x 142.830 um, 0.54 um inside the die on every side
   * - Rows
     - 529 rows of 0.27 um, 3,967 sites of 0.054 um
   * - Register files
     - ten ``fakeregfile_128x64``, back to back in five couples from
       y = 8.64 to 42.24 um (x 13.554 to 30.338, 56.430 to 73.484,
       99.198 to 116.252, 141.966 to 159.020 and 184.734 to 201.788 um)

.. list-table:: Signal pins of ``cpr20`` (LEF abstract of run pass-20)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Arrangement
   * - South
     - M5
     - 680
     - 34 a lane, lane 0 at the west end. The 68 pins of a pair stand
       0.144 um apart (three M5 tracks) in one row of 9.672 um over the
       half channel beside its register file.
   * - North
     - M5
     - 340
     - 17 a subcarrier, subcarrier 0 at the west end, 0.624 um apart
   * - East
     - M4
     - 56
     - the order and places of ``cpr`` and ``cpr16``, from ``clk``
       (y = 1.008 um) to ``scan_out[7]`` (y = 53.808 um) on a 0.96 um pitch

The lane pins stand closer than in ``cpr16``, where they are 0.192 um apart,
because the five couples leave 11.8 to 12.5 um for a pair's row. Each pin is
a 0.024 um wide shape that reaches 0.084 um into the die, so neighbouring
lane pins leave 0.120 um between them. The table gives the x position (um)
of the westmost and eastmost pin of each group, read from the LEF abstract
as for ``cpr`` and ``cpr16``.

.. list-table:: Pin groups by subcarrier, ``cpr20`` (LEF abstract of run pass-20)
   :header-rows: 1

   * - Subcarrier
     - South (lane)
     - North (phase)
   * - 0
     - 1.392 to 6.144
     - 0.384 to 10.368
   * - 1
     - 6.288 to 11.040
     - 11.136 to 21.120
   * - 2
     - 32.544 to 37.296
     - 21.888 to 31.872
   * - 3
     - 37.440 to 42.192
     - 32.688 to 42.672
   * - 4
     - 44.544 to 49.296
     - 43.440 to 53.424
   * - 5
     - 49.440 to 54.192
     - 54.192 to 64.176
   * - 6
     - 75.600 to 80.352
     - 64.944 to 74.928
   * - 7
     - 80.496 to 85.248
     - 75.744 to 85.728
   * - 8
     - 87.408 to 92.160
     - 86.496 to 96.480
   * - 9
     - 92.304 to 97.056
     - 97.248 to 107.232
   * - 10
     - 118.368 to 123.120
     - 108.048 to 118.032
   * - 11
     - 123.264 to 128.016
     - 118.800 to 128.784
   * - 12
     - 130.176 to 134.928
     - 129.552 to 139.536
   * - 13
     - 135.072 to 139.824
     - 140.304 to 150.288
   * - 14
     - 161.136 to 165.888
     - 151.104 to 161.088
   * - 15
     - 166.032 to 170.784
     - 161.856 to 171.840
   * - 16
     - 172.944 to 177.696
     - 172.608 to 182.592
   * - 17
     - 177.840 to 182.592
     - 183.360 to 193.344
   * - 18
     - 204.240 to 208.992
     - 194.160 to 204.144
   * - 19
     - 209.136 to 213.888
     - 204.912 to 214.896

Signals are routed on M2 to M7, as in the other configurations. The supply
grid is that of release 1.4: an M8 mesh of 2.0 um straps on a 10.8 um pitch,
and M9 straps 2.0 um wide with a VDD and a VSS strap every 6.0 um. The M9
straps are the block's supply pins and run north to south from y = 0.531 um
to 143.379 um, 35 of VDD with west edges at 4.54 + 6.0 k um (k = 0 to 34)
and 36 of VSS at 1.54 + 6.0 k um (k = 0 to 35).

Clock and port timing
---------------------

.. list-table:: Clock of ``cpr20`` from the ``clk`` pin (``make clock-latency``), run pass-20
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Transition at the ``clk`` pin
     - 59.4 ps
     - 27.0 ps
   * - Latency, minimum, mean and maximum over all sinks
     - 204.8, 210.3 and 227.9 ps
     - 130.2, 136.4 and 146.7 ps
   * - Registers (13,463, of them 166 spare flops)
     - 204.8 to 220.0 ps, mean 210.3 ps
     - 130.2 to 143.4 ps, mean 136.3 ps
   * - Register file clock pins (20, estimates)
     - 218.5 to 227.9 ps
     - 139.3 to 146.7 ps
   * - Earliest early arrival and latest late arrival, with 5% OCV
     - 189.0 and 243.7 ps
     - 120.9 and 157.0 ps
   * - Clock transition at the sinks, mean and maximum
     - 35.9 and 47.9 ps
     - 23.2 and 29.5 ps
   * - Sign-off mean clock arrival
     - 212.6 ps
     - 138.4 ps (163.6 ps at TT)

The lane logic's tree, and those of the derotators and the configuration
master, must be balanced beyond the ``clk`` pin to 210.3 ps at SS and
136.4 ps at FF for ``cpr20``, about 15 ps and 11.5 ps later than for
``cpr16`` in release 1.2. Insertion at SS is 243.7 ps, at the clock pin of
the register file of pair 8, with 16.3 ps of skew (``make clock-tree``),
sign-off's skew over the registers is 16.0 ps, the port registers lie within
6.7, 6.5 and 6.6 ps of the mean arrival at SS, TT and FF (limit 44.45 ps),
and the clock slew at TT is 31.8 ps (limit 60 ps). In the hand-off check the
reference register arrives at 194.12 ps early and 226.50 ps late at SS and
at 127.13 and 147.02 ps at FF, and the models present a clock latency from
the ``clk`` pin of 173.83 to 206.18 ps at SS and 115.98 to 138.01 ps at FF.

The port budgets and constraints are those of ``cpr`` and ``cpr16`` at
889 ps (`Port timing`_).

.. list-table:: Port timing of ``cpr20`` in mode func, slack of the model (flat block in parentheses), run pass-20
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Lane links
     - 67.06 (67.01) ps
     - 70.37 (70.45) ps
     - 269.69 (269.74) ps
     - 21.42 (21.50) ps
   * - Phase returns
     - 157.91 (158.32) ps
     - 123.32 (123.40) ps
     - 286.66 (286.90) ps
     - 61.48 (61.52) ps
   * - Configuration streams
     - 36.51 (36.44) ps
     - 46.56 (46.27) ps
     - 179.15 (179.19) ps
     - 21.41 (21.22) ps
   * - Test ports
     - 138.91 (139.43) ps
     - 70.12 (70.04) ps
     - 287.47 (288.01) ps
     - 27.59 (27.53) ps

Every group reads within 0.54 ps of the flat block through the Liberty
models. The largest differences are on the test ports' setup, where the
model shows 0.52 ps less slack at SS and 0.54 ps less at FF. Inside the
block sign-off reads setup +23.3 ps at SS (an estimator's ``smooth_q`` to
``shadow_q``) and hold +6.5 ps at FF in both modes (the scan link
``u_core.u_recip.reciprocal_q[2]`` to ``u_core.u_combine.root_q[13]``), so
the 5 ps kept for the parent holds with 1.5 ps to spare. The five worst hold
paths at FF are scan links from +6.5 to +7.7 ps (``make worst-paths``).

Power and drop
--------------

.. list-table:: Power of ``cpr20`` at the workload (run pass-20 at TT; SS and FF from run trial-20 on the same final DEF)
   :header-rows: 1

   * - Group
     - TT
     - SS
     - FF
   * - Clock network
     - 7.97 mW
     - 6.59 mW
     - 10.73 mW
   * - Registers
     - 24.29 mW
     - 19.32 mW
     - 31.10 mW
   * - Combinational logic
     - 14.26 mW
     - 12.12 mW
     - 18.77 mW
   * - Register files (estimate)
     - 92.09 mW
     - 92.08 mW
     - 92.10 mW
   * - Total
     - 138.60 mW
     - 130.11 mW
     - 152.71 mW
   * - Leakage, within the groups above
     - 1.39 mW
     - 2.05 mW
     - 1.35 mW

The ten register files draw 9.2 mW each as sign-off counts them, the
specification's 3 mW included.

.. list-table:: Static drop of ``cpr20`` at the workload (sign-off ir at TT, run pass-20; SS and FF from run trial-20 on the same final DEF)
   :header-rows: 1

   * - Corner
     - Net
     - Worst drop
     - Place of the worst drop
     - Mean drop
   * - SS, 0.63 V
     - VDD
     - 11.8 mV (1.87%)
     - ``hold17873`` at (140.62, 28.35) um
     - 4.3 mV
   * - SS, 0.63 V
     - VSS
     - 12.4 mV (1.96%)
     - ``rebuffer3741`` at (183.47, 18.36) um
     - 3.9 mV
   * - TT, 0.7 V
     - VDD
     - 12.2 mV (1.74%)
     - ``hold17873`` at (140.62, 28.35) um
     - 4.4 mV
   * - TT, 0.7 V
     - VSS
     - 12.8 mV (1.83%)
     - ``rebuffer3741`` at (183.47, 18.36) um
     - 4.1 mV
   * - FF, 0.77 V
     - VDD
     - 13.6 mV (1.77%)
     - ``hold17873`` at (140.62, 28.35) um
     - 4.7 mV
   * - FF, 0.77 V
     - VSS
     - 14.0 mV (1.82%)
     - ``rebuffer3741`` at (183.47, 18.36) um
     - 4.5 mV

Every drop is within 3%, and the largest share is on VSS at SS. Both worst
points lie in the register file row, in the channels that the west register
files of couples 3 and 4 face. Over the column band (y = 42.24 to 92.24 um)
the worst VSS drop is 5.7 mV at SS and 7.3 mV at FF, at (35.0, 74.5) um. The
drop is the block's own, fed at the bump sites below, and the chip adds its
own share (`Static drop`_). Every figure is an estimate, because it rests on
the register files' power.

Bump map
~~~~~~~~

The grid of ``cpr20`` needs the chip's bumps over the block at the sites
below, which ``make power-sources CONFIG=cpr20`` takes from the layout and
which stand as ``power.sources`` in the level's sign-off configuration. The
rule is that of `Bumps`_, with one addition. The five couples stand about
43 um apart, so the 25 um clearance around the couples' bumps takes all four
VSS grid bumps of y = 50 um, and no VSS bump would be left over the column
band. Those four bumps are moved north along their M9 strap columns, in 1 um
steps, to the first site that clears every other bump by 25 um and whose pad
still covers a VSS strap. The four VDD grid bumps of y = 25 um, (25, 25),
(75, 25), (125, 25) and (175, 25), lie over the register file row and are
left out, as in ``cpr16``.

.. list-table:: Bump sites of ``cpr20`` (centre, um from the block's origin, run pass-20)
   :header-rows: 1

   * - Net
     - Purpose
     - Sites
   * - VDD
     - 50 um grid
     - (25, 75), (25, 125), (75, 75), (75, 125), (125, 75), (125, 125),
       (175, 75), (175, 125)
   * - VSS
     - 50 um grid
     - (50, 100), (100, 100), (150, 100), (200, 100)
   * - VSS
     - 50 um grid, moved north over the column band
     - (50, 54) in place of (50, 50), (100, 58) in place of (100, 50),
       (150, 59) in place of (150, 50), (200, 58) in place of (200, 50)
   * - VDD
     - register file couples
     - (21.95, 17.04), (64.96, 17.04), (107.72, 17.04), (150.49, 17.04),
       (193.26, 17.04)
   * - VSS
     - register file couples
     - (21.95, 33.84), (64.96, 33.84), (107.72, 33.84), (150.49, 33.84),
       (193.26, 33.84)

The map has 13 VDD and 13 VSS bumps, four of each over the column band. The
nearest two are the VDD and the VSS bump over a couple, 16.8 um apart, and
each moved bump stands 25.1 to 25.4 um from its nearest neighbour. The chip
must provide these bumps, the four moved VSS bumps included, or run the
static drop again on its own bump map with the block's limit of 3%. Under
the rule of ``cpr16`` alone the map would have 9 VSS bumps and none over the
column band, and the worst VSS point of the band on the routed trial read
6.7 mV at SS against 5.7 mV with the moved bumps (run trial-20).

With a VDD and a VSS strap every 6.0 um, each pad covers three M9 straps of
its net, so sign-off feeds each rail at 39 points.

.. list-table:: Feed points of sign-off for ``cpr20`` (um from the block's origin, on M9)
   :header-rows: 1

   * - Net
     - Points
   * - VDD
     - (28.54, 75), (24.54, 75), (18.54, 75), (28.54, 125), (24.54, 125),
       (18.54, 125), (82.54, 75), (76.54, 75), (72.54, 75), (82.54, 125),
       (76.54, 125), (72.54, 125), (130.54, 75), (125, 75), (120.54, 75),
       (130.54, 125), (125, 125), (120.54, 125), (178.54, 75), (174.54, 75),
       (168.54, 75), (178.54, 125), (174.54, 125), (168.54, 125),
       (28.54, 17.04), (22.54, 17.04), (18.54, 17.04), (70.54, 17.04),
       (64.96, 17.04), (60.54, 17.04), (112.54, 17.04), (107.72, 17.04),
       (102.54, 17.04), (154.54, 17.04), (150.49, 17.04), (144.54, 17.04),
       (196.54, 17.04), (192.54, 17.04), (186.54, 17.04)
   * - VSS
     - (55.54, 54), (50, 54), (45.54, 54), (55.54, 100), (50, 100),
       (45.54, 100), (103.54, 58), (99.54, 58), (93.54, 58), (103.54, 100),
       (99.54, 100), (93.54, 100), (157.54, 59), (151.54, 59), (147.54, 59),
       (157.54, 100), (151.54, 100), (147.54, 100), (205.54, 58), (200, 58),
       (195.54, 58), (205.54, 100), (200, 100), (195.54, 100),
       (25.54, 33.84), (21.54, 33.84), (15.54, 33.84), (67.54, 33.84),
       (63.54, 33.84), (57.54, 33.84), (115.54, 33.84), (109.54, 33.84),
       (105.54, 33.84), (157.54, 33.84), (151.54, 33.84), (147.54, 33.84),
       (199.54, 33.84), (193.54, 33.84), (189.54, 33.84)

Spare cells, scan and threshold voltages
----------------------------------------

The layout carries 83 spare groups, 1,328 cells and 140.38 um2, each the
group of release 1.4 with its tie scheme (see `Release 1.4`_), on an array
of its own (specification, Twenty subcarriers (release 1.6), Spare cells).
On the final layout every standard cell lies within 20.7 um of a group
(limit 25 um), groups stand among the registers of ``u_cfg``, ``u_regs`` and
``u_loop``, and the spare check passed its 14 items on the tree and final
layouts (run pass-20). The 166 spare flops are leaf sinks of the tree and
have places on the chains. A later metal-only change of ``cpr20`` keeps every
cell in place, as for release 1.4. The groups' places are in the final DEF
and the hand-off netlist, and they are not yet tabulated in these notes.

The clock gates, 40 in ``cpr20``, take ``scan_en`` on their test enable. The
synchroniser's second stage has no clear in ``cpr20`` and is a scan
flip-flop on a chain, so the first stage alone is on no chain (`Scan`_). The constraints of the two modes are
``cpr20_func.sdc`` and ``cpr20_shift.sdc``.

.. list-table:: Scan chains of ``cpr20``, run pass-20
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Spare flops among them
     - Inverters between them
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,682
     - 22
     - 20
     - not inverted
   * - 1
     - 1,683
     - 26
     - 64
     - inverted
   * - 2
     - 1,682
     - 12
     - 50
     - not inverted
   * - 3
     - 1,683
     - 18
     - 14
     - inverted
   * - 4
     - 1,683
     - 20
     - 44
     - inverted
   * - 5
     - 1,682
     - 15
     - 54
     - not inverted
   * - 6
     - 1,683
     - 24
     - 54
     - inverted
   * - 7
     - 1,683
     - 29
     - 42
     - inverted

The scan shift run of run pass-20 shifted 1,811 or 1,812 bits through every
chain of the final netlist, none wrong, and read back each length and
polarity of the table. The chip's test program takes the chain order and
inversion from the hand-off netlist, as for the earlier releases.

.. list-table:: Threshold voltage mix of ``cpr20`` (``make vt-mix``, run pass-20)
   :header-rows: 1

   * - Threshold
     - Cells
     - Share of cells
     - Share of cell area
   * - LVT
     - 16,767
     - 20.1%
     - 18.7%
   * - RVT
     - 57,687
     - 69.3%
     - 75.0%
   * - SLVT
     - 8,757
     - 10.5%
     - 6.3%

The 83,211 cells of the final layout are all of a known threshold, and SLVT
stays well under its limit of 28% of cells.


Views
=====

``make handoff`` writes the views of ``cpr`` under build/handoff, and
``make handoff CONFIG=cpr16`` those of ``cpr16`` under build/cpr16/handoff,
from the final database. Each timing model is written in a session that has
only its own corner loaded, because a second corner in the same session gives
the fast view the slow clock-to-output delays. The SPEF is one extraction,
made in the SS session and read at SS and FF alike, because the kit's
extraction rules have a single corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What checked it
   * - GDS
     - ``cpr.gds``, ``cpr16.gds``
     - the final DEF streamed with the kit's cell layouts, the file that
       sign-off read
     - sign-off lvs, which traces metal to the cells' pins as the kit has no
       LVS deck, and found every wire, via, pin and cell of the database in
       the GDS, in both configurations

       sign-off drc, which found no marker on any of the die's 204 windows
       of ``cpr`` over 20 draws of its window sample (the run record of
       closure-12 lists the seeds), nor on any of the 260 windows of
       ``cpr16`` over 25 draws (the record of release 1.1 lists them)
   * - LEF abstract
     - ``cpr.lef``, ``cpr16.lef``
     - written from the final database in the SS session, with M1 to M9
       blocked over the whole outline
     - ``make handoff-check`` items ``lef_die`` and ``lef_pins`` (see
       `Outline, pins and layers`_)
   * - Liberty
     - ``cpr_ss.lib``, ``cpr_ff.lib``, ``cpr16_ss.lib``, ``cpr16_ff.lib``
     - timing models of mode ``func``, one corner a session, with the
       hand-off SPEF and the functional constraints less the outside driver
     - ``make handoff-check`` items ``model``, ``endpoints_model`` and the
       port groups, at SS and FF
   * - Netlist
     - ``cpr.v``, ``cpr16.v``
     - the netlist of the final database, without taps and fill
     - sign-off equiv (a full proof against the synthesized netlist with
       ``scan_en`` at 0) and gatesim (the eleven testbench runs), on the
       netlist that sign-off writes from the same final DEF, the scan shift
       run on this file, and the ``load`` items of ``make handoff-check``
   * - SPEF
     - ``cpr.spef``, ``cpr16.spef``
     - one extraction of the final database with the kit's extraction rules
       and the via resistances that the database carries
     - ``make handoff-check`` items ``load`` and ``endpoints``, in both
       modes at SS and FF
   * - SDC
     - ``cpr_func.sdc``, ``cpr_shift.sdc``, ``cpr16_func.sdc``,
       ``cpr16_shift.sdc``
     - plain SDC of modes ``func`` and ``shift``, written from the project's
       constraints on the final layout with the clock reference resolved
     - ``make handoff-check`` items ``sdc_func``, ``sdc_shift``, ``load``,
       ``endpoints`` and ``gated_shift``, and sign-off sdc and slack on the
       project's constraints that they are written from, in both modes at
       SS, TT and FF

The timing models are written from a copy of the functional constraints
without ``set_driving_cell`` (``cpr_func_model.sdc`` or
``cpr16_func_model.sdc``, beside the views),
because the model writer would count the outside driver into every arc. The
chip adds its own drivers and loads at the ports.

The port budgets count from the mean clock arrival at the block's registers.
The project's constraints find that arrival with a helper of the sign-off
installation, so the hand-off session resolves it on the final layout at SS
and writes plain SDC. Every port delay carries ``-reference_pin`` on the
clock pin of the register nearest the mean arrival at SS
(``u_cfg.bus_address_q[5]$_DFFE_PP_/CLK`` in ``cpr``,
``u_core.g_pair[1].u_column.own_error_q[3]$_DFF_P_/CLK`` in ``cpr16``),
and the same pin serves at FF.
The SDC files source no file and hold no Tcl variable or procedure.

The register files, six in ``cpr`` and eight in ``cpr16``, appear in the GDS
as empty cells named ``fakeregfile_128x64``, because the kit ships no layout
for them. The chip's GDS merge must supply their layout. Sign-off drc and lvs
took them as black boxes with their LEF pins.

View check
----------

``make handoff-check`` reads the hand-off views alone, as an integrator reads
them, in fresh OpenSTA sessions at SS and FF. It has 35 items, and all passed
in run closure-12 and in run closure-16 (``HANDOFF PASS: 35 items passed``).

.. list-table:: Items of the view check
   :header-rows: 1

   * - Items
     - Check
     - ``cpr``, run closure-12
     - ``cpr16``, run closure-16
   * - ``files``
     - the eight views are present and not empty
     - 8 of 8
     - 8 of 8
   * - ``sdc_func``, ``sdc_shift``
     - every line is an SDC command or a comment, with no Tcl variable and no
       command but an object query
     - 29 and 19 commands
     - 29 and 19 commands
   * - ``lef_die``, ``lef_pins``
     - the LEF outline equals the DEF die, and every pin has the same layer,
       shapes and edge in both
     - 168.750 x 113.130 um, 670 of 670 pins
     - 193.752 x 129.330 um, 874 of 874 pins
   * - ``load``, ``endpoints`` (each mode at SS and FF)
     - the netlist, the SPEF and the mode's SDC are read alone, every
       endpoint is constrained and every port has its delay (``rst_n`` its
       bound)
     - passed, in mode ``shift`` but for the 192 endpoints below
     - passed, in mode ``shift`` but for the 256 endpoints below
   * - ``gated_shift`` (SS and FF)
     - the stand-in session below
     - 192 of 192 constrained, worst hold slack +27.66 ps at SS and
       +6.58 ps at FF
     - 256 of 256 constrained, worst hold slack +24.16 ps at SS and
       +7.21 ps at FF
   * - ``model``, ``endpoints_model`` (SS and FF)
     - the Liberty model is read alone under one instance, and every
       endpoint is constrained
     - passed
     - passed
   * - port groups, setup and hold (SS and FF, 16 items)
     - the worst slack of each port group through the model agrees with the
       flat block within 5 ps
     - largest difference 0.43 ps
     - largest difference 4.10 ps (configuration setup at SS)

The model is timed from its own ``clk`` pin, so each budget is moved by the
arrival of the flat session's reference register, late for the maximum delays
and early for the minimum ones. That register arrives at 169.41 ps early and
198.48 ps late at SS, and at 108.30 and 125.94 ps at FF. The models, written
without the outside driver, present the block's clock latency as clock tree
paths from the ``clk`` pin of 149.34 to 180.06 ps at SS and 95.97 to
117.49 ps at FF. In ``cpr16`` (run closure-16) the reference register arrives
at 179.60 ps early and 211.09 ps late at SS and at 116.78 and 136.03 ps at FF,
and the models present a clock latency of 159.3 to 195.0 ps at SS and 103.6 to
127.2 ps at FF.

.. list-table:: Port groups in mode ``func``, worst slack of the model (flat block in parentheses), run closure-12
   :header-rows: 1

   * - Group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Lanes
     - 65.39 (65.15) ps
     - 52.81 (53.07) ps
     - 272.59 (272.53) ps
     - 16.19 (16.34) ps
   * - Phases
     - 123.19 (123.21) ps
     - 136.80 (136.99) ps
     - 280.27 (280.58) ps
     - 59.91 (60.00) ps
   * - Configuration
     - 30.82 (31.01) ps
     - 44.36 (44.04) ps
     - 176.54 (176.61) ps
     - 20.71 (20.28) ps
   * - Test
     - 129.74 (129.65) ps
     - 41.18 (41.22) ps
     - 302.97 (303.31) ps
     - 11.57 (11.60) ps

.. list-table:: Port groups of ``cpr16`` in mode ``func``, worst slack of the model (flat block in parentheses), run closure-16
   :header-rows: 1

   * - Group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Lanes
     - 49.59 (49.54) ps
     - 50.87 (51.00) ps
     - 264.07 (264.10) ps
     - 13.93 (14.01) ps
   * - Phases
     - 96.96 (97.42) ps
     - 133.24 (133.42) ps
     - 269.45 (269.60) ps
     - 66.29 (66.35) ps
   * - Configuration
     - 38.71 (42.81) ps
     - 53.04 (53.58) ps
     - 177.18 (179.38) ps
     - 20.50 (20.34) ps
   * - Test
     - 151.01 (151.25) ps
     - 61.80 (61.96) ps
     - 298.59 (298.80) ps
     - 16.77 (16.94) ps

The configuration setup at SS is 4.10 ps worse through the ``cpr16`` model
than in the flat block, close to the check's 5 ps, for the reason given in
`Liberty model accuracy`_.

In mode ``shift``, the shift SDC holds ``scan_en`` at 1 by case analysis,
and with it the test enable (SE) of each clock gate, 24 in ``cpr`` and 32 in
``cpr16``. OpenSTA passes no rising clock edge through a gate whose SE is held
at 1, so it leaves the registers behind the gates untimed, and reports their
scan inputs and the scan inputs that they launch into as unconstrained
endpoints, 192 in ``cpr`` and 256 in ``cpr16``. Sign-off takes the clock
through such gates and finds no unconstrained endpoint in mode ``shift``. The
check therefore times these endpoints again in a stand-in session at SS and
FF, with the shift SDC less its case analysis on ``scan_en`` and with
``scan_mode`` still at 1. It passes only when every one of them is
constrained there with no negative setup or hold slack, and no other endpoint
is unconstrained. The worst hold slack is at
``g_pair[0].u_column.u_est1.weight_q[3]`` at SS and at
``g_pair[4].u_column.boundary_q`` at FF in ``cpr``, and at
``u_core.g_pair[1].u_column.u_est0.weight_q[2]`` at both corners in
``cpr16``, all scan inputs. Note that the stand-in also times the functional
data inputs of those registers at the shift clock, because the scan
multiplexers are no longer held, so it checks more paths than the mode has.

``make handoff-check-fault`` writes six bad copies of the views, and passes
only when the check ends on ``HANDOFF FAIL`` with the line below for each. On
the views of run closure-12 all six were caught, and so were all six made from
the ``cpr16`` views of release 1.1 (``make faults CONFIG=cpr16``; the record of
release 1.1 gives what each printed). The file names carry the top's name.

.. list-table:: Bad views for the view check
   :header-rows: 1

   * - Fault
     - Bad view
     - Line that must appear
   * - ``wrong_corner``
     - the SS model offered as ``cpr_ff.lib``
     - ``FAIL  lane_setup_ff: model``
   * - ``moved_pin``
     - ``lane_data[100]`` moved 0.072 um along its edge in the LEF
     - ``FAIL  lef_pin: lane_data[100] shapes differ``
   * - ``sourced_sdc``
     - the project's own ``cpr_func.sdc`` handed over
     - ``FAIL  sdc_func:`` naming a line that starts with ``source``
   * - ``short_shift_clock``
     - a shift clock of 100 ps in ``cpr_shift.sdc``
     - ``FAIL  gated_shift_ss:`` with negative setup slack
   * - ``wide_shift_hold``
     - a hold uncertainty of 100 ps in ``cpr_shift.sdc``
     - ``FAIL  gated_shift_ss:`` with negative hold slack
   * - ``floating_gated_clock``
     - the clock pin of ``g_pair[0].u_column.u_est0.shadow_q[1]``, a register
       behind a clock gate, left open in ``cpr.v`` (the same register under
       ``u_core.`` in ``cpr16.v``)
     - ``FAIL  gated_shift_ss:`` with endpoints not constrained for setup

Liberty model accuracy
----------------------

In the views of releases 1.1 and 1.2 as shipped, every port group timed
within 0.5 ps of the flat block through the Liberty models, but for the
configuration streams of ``cpr16``. There the model showed 4.10 ps less setup
slack at SS, 2.20 ps less at FF and 0.55 ps less hold slack at SS (release
1.2, whose hand-off check was run again on its views, run record Release
1.2). Release 1.1 read 4.10, 2.20 and 0.54 ps (run closure-16). In ``cpr``
the largest difference is 0.43 ps, and its views were not examined for this
term. The cause lay in the view generation, and the models are now written
without it (see the end of this section).

The difference comes from the timer that writes the models. The models are
written by the router's timer, which times two inputs of one gate that carry
the same signal as switching together and adds the delay of that joint
switching to the gate. OpenSTA, which times the flat block in the view check,
times each input alone. The worst configuration setup path at SS runs from
``cfg_in_valid`` to ``u_core.u_cfg.remaining_q[0]``. Its last gate,
``_108748_`` (``AO331x1_ASAP7_75t_L``), has its inputs A1 and B1 on one net.
The router's timer gives that gate 53.43 ps and OpenSTA 49.48 ps, which is
3.76 ps of joint switching with the 5% late derate. Every other gate of the
path agrees within 0.03 ps.

.. list-table:: Worst configuration setup path of release 1.2 at SS (ps)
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

The other terms were ruled out. Both sessions launch at the same time,
because the check moves the budget by the flat session's reference register,
so the model's clock latency spread of 159.3 to 195.0 ps does not enter an
input's setup arc. The router's timer finds the worst path of the port at the
same register as OpenSTA, and the registers behind the configuration inputs
arrive within 5 ps of each other. The setup arc holds 4.67 ps more than the
flat path's own terms at the check's slews, and 4.14 ps of it is the joint
switching of ``_108748_``. The other 0.53 ps is nearly cancelled by the
outside drivers, which leave the model 1.02 ps ahead at the data pin and
0.46 ps behind at the clock pin. Models written again without joint switching, in a
trial outside the release, came within 0.03 ps of the flat block in setup at
SS, 0.01 ps at FF and 0.08 ps in hold at SS. The lane, phase and test groups
read the same differences with and without it, so the term does not reach
their worst paths.

The view generation now writes every model with inputs that share one signal
timed one at a time, as OpenSTA times the flat block (the timing model hook
in tools/, from commit 6371ec5). Release 1.2's views written again that way
from its rebuilt layout (final DEF d16c78ee..., byte for byte the release)
passed the hand-off check with every port group within 0.46 ps of the flat
block:

.. list-table:: Model against flat block, release 1.2's layout, models without joint switching (ps)
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Configuration streams
     - +0.03 (was -4.10)
     - +0.08 (was -0.55)
     - +0.01 (was -2.20)
     - +0.19
   * - Lane links
     - +0.05
     - -0.13
     - -0.03
     - -0.08
   * - Phase returns
     - -0.46
     - -0.16
     - -0.16
     - -0.06
   * - Test ports
     - -0.24
     - -0.17
     - -0.22
     - -0.17

A positive figure is a model with more slack than the flat block. Only the
two Liberty files change: the GDS aside, whose cells carry a time stamp,
the LEF, netlist, SPEF and SDC files equal those of release 1.2 as shipped.
The shipped models of releases 1.1 and 1.2 err on the safe side by up to
4.10 ps on the configuration inputs, and a chip that keeps them loses only
that margin. The models of release 1.3 are written without joint switching
(see `Release 1.3`_); there the configuration streams would otherwise read
7.12 ps less setup slack at SS than the flat block, beyond the check's 5 ps.

Estimates
---------

The register file has only a typical timing view, which the constraints
derate by 10% instead of 5%. These figures rest on it and are estimates:

* setup and hold of every path that starts or ends at a register file,
* the clock arrival at the register files' clock pins and at the leaves that
  they share with registers, since the pin loads come from that view,
* the block's power and the static drop.

No port path passes through a register file, because every port is
registered next to its pin.

Clock
=====

``clk`` is the southmost pin of the east edge. One buffer beside the pin
drives a trunk on M6 and M7 to the tree root at the centre of the register
mass, and a balanced tree fans out from there. Both clock pins of every
register file hang on the register tree.

Latency
-------

Latency is measured from the ``clk`` pin to every register and register file
clock pin, midway between the early and the late arrival. That is the
definition of the sign-off mean clock arrival, and the 5% derates cancel in
it. The outside driver is not counted, but its transition at the pin is. The
figures hold for the functional constraints' driver on ``clk``
(``BUFx4_ASAP7_75t_R`` with 10 fF on the pin). Another edge at the pin should
move every sink by about the same amount, because the whole tree hangs from
the buffer beside the pin, but this has not been measured.

.. list-table:: Clock from the ``clk`` pin (``make clock-latency``), runs closure-12 and closure-16
   :header-rows: 1

   * - Figure
     - ``cpr``, SS
     - ``cpr``, FF
     - ``cpr16``, SS
     - ``cpr16``, FF
   * - Transition at the ``clk`` pin
     - 58.8 ps
     - 26.7 ps
     - 58.5 ps
     - 26.6 ps
   * - Latency, minimum over all sinks
     - 179.8 ps
     - 110.0 ps
     - 189.8 ps
     - 117.6 ps
   * - Latency, mean over all sinks
     - 183.9 ps
     - 116.0 ps
     - 195.4 ps
     - 124.9 ps
   * - Latency, maximum over all sinks
     - 201.5 ps
     - 126.3 ps
     - 216.1 ps
     - 136.0 ps
   * - Registers (8,310 in ``cpr``, 10,798 in ``cpr16``)
     - 179.8 to 190.0 ps
     - 110.0 to 121.4 ps
     - 189.8 to 201.2 ps
     - 117.6 to 131.7 ps
   * - Register file clock pins (12 in ``cpr``, 16 in ``cpr16``, estimates)
     - 191.9 to 201.5 ps
     - 119.3 to 126.3 ps
     - 202.4 to 216.1 ps
     - 127.5 to 136.0 ps
   * - Earliest early arrival and latest late arrival, with 5% OCV
     - 165.4 and 216.0 ps
     - 101.7 and 135.4 ps
     - 174.9 and 231.7 ps
     - 109.0 and 145.5 ps
   * - Clock transition at the sinks, mean and maximum
     - 32.9 and 48.8 ps
     - 21.0 and 27.8 ps
     - 33.0 and 48.7 ps
     - 21.0 and 27.7 ps

The script scripts/clock_latency.tcl reads the final DEF and the SPEF of
the final layout with the functional constraints, one corner a session. The
final database itself is written in a format that this timing session cannot
read, so the DEF that is written beside it is used. The mean over the
registers is within 0.7 ps of the sign-off mean clock arrival in ``cpr``
(184.5 ps at SS, 139.8 ps at TT and 116.7 ps at FF), and within 0.9 ps of it
in ``cpr16`` (196.2 ps at SS, 149.7 ps at TT and 125.7 ps at FF), which comes
from sign-off's own extraction. The largest transition is at a register
file's write clock, at both corners, in both configurations.

.. list-table:: Clock in sign-off and ``make clock-tree``, runs closure-12 and closure-16
   :header-rows: 1

   * - Figure
     - ``cpr``
     - ``cpr16``
     - Limit
   * - Insertion from the ``clk`` pin, SS, late arrivals with 5% OCV (``make clock-tree``)
     - 216.0 ps
     - 231.7 ps
     - 350 ps
   * - Skew, SS, late arrivals with 5% OCV (``make clock-tree``)
     - 11.3 ps
     - 13.2 ps
     - 80 ps
   * - Skew over the registers, sign-off, largest of the three corners
     - 11.7 ps (FF)
     - 14.4 ps
     - 80 ps
   * - Port registers from the mean arrival, sign-off
     - 3.6, 3.8 and 5.0 ps at SS, TT and FF
     - 5.1, 4.4 and 5.4 ps at SS, TT and FF
     - 44 ps
   * - Clock slew at the registers, sign-off, TT
     - 28.8 ps
     - 30.1 ps
     - 60 ps

The script fails when its DEF or SPEF is missing, when the clock port still
drives the registers directly, when a net of the tree has no parasitics, when
a sink is not clocked and on a corner other than SS and FF. ``make
check-faults`` runs it on the placed database before the tree and on corner
``tt``, and passes only when these print ``FAIL  tree`` and ``FAIL  corner``.

Balancing
---------

The port budgets count from the mean clock arrival at the block's registers,
so the chip's registers that trade data with the block must be clocked at the
arrival at the ``clk`` pin plus the mean latency. The lane logic's tree, and
that of the derotators and of the configuration master, must therefore be
balanced beyond the ``clk`` pin to 183.9 ps at SS and 116.0 ps at FF for
``cpr`` (run closure-12), and to 195.4 ps at SS and 124.9 ps at FF for
``cpr16`` (run closure-16). The arcs of the Liberty views are timed from the
``clk`` pin, so they hold the block's own latency, and a chip timed with them
sees the same balance.

Hold margin
-----------

The block keeps at least 5 ps of hold slack at FF for its parent. In ``cpr``
sign-off reads +5.8 ps (``u_recip.reciprocal_q[7]`` to
``u_recip.quotient_q[6]``, a scan link into the scan input), and the five
worst hold paths at FF are all such direct links from one flip-flop to the
next, from +5.8 to +6.3 ps (``make worst-paths``). In ``cpr16`` sign-off reads
+5.6 ps (``u_core.u_norm.error_q[7]`` to ``u_core.u_norm.error_q[9]``, also a
scan link), and the five worst hold paths at FF are scan links from +5.6 to
+7.0 ps (``make worst-paths``, run closure-16). Flat timing of blocks in their
parent has read hold inside a block 4 to 6 ps worse than the block alone, and
the margin is kept for that. Neither configuration has been timed flat in a
parent. The chip must time hold at FF with the hand-off netlist and SPEF, or
with the FF Liberty view, and with its own clock tree in front of ``clk``.

Port timing
===========

Every port is registered next to its pin, so each port path is one register
and its wire. The outside delays are the specification's budgets (the
specification, Timing budget). They count from the block's mean clock
arrival, and the time left inside the block is the period less the outside
delay and the 27 ps setup uncertainty. The budgets are the same in both
configurations. In the hand-off SDC the mean arrival is the clock pin of a
reference register (see `Views`_). In ``cpr`` that is
``u_cfg.bus_address_q[5]``, which arrives midway at 183.9 ps at SS and
117.1 ps at FF. In ``cpr16`` it is
``u_core.g_pair[1].u_column.own_error_q[3]``, which arrives midway at
195.3 ps at SS and 126.4 ps at FF (run closure-16).

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - Ports
     - Outside delay (max, min)
     - Left inside the block
   * - ``lane_valid``, ``lane_data`` (in), ``lane_ready`` (out)
     - 400 ps, 0
     - 462 ps
   * - ``phase_valid``, ``phase_data`` (out)
     - 445 ps, 0
     - 417 ps
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready`` (in), ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data`` (out)
     - 490 ps, 0
     - 372 ps
   * - ``scan_mode``, ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - 400 ps, 0
     - 462 ps
   * - ``rst_n``
     - maximum delay 889 ps to the synchroniser, no hold check
     -

Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``, and every
port carries 10 fF. The clock has 27 ps of setup and 10 ps of hold uncertainty and 5% OCV.
``scan_mode`` and ``scan_en`` are held at 0 in mode ``func``. In mode
``shift`` (10 ns) they are held at 1, and every synchronous port has 4 ns
outside in each direction.

.. list-table:: Worst port paths of ``cpr`` in sign-off, mode ``func``, run closure-12 (sign-off timing tables)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Input setup, SS
     - +32.5 ps
     - ``cfg_in_data[13]`` to ``u_cfg.total_q[2]``
   * - Input setup of a lane, SS
     - +67.6 ps
     - ``lane_data[316]`` to ``g_lane[9].u_capture.word_q[20]``
   * - Output setup, SS
     - +111.0 ps
     - ``u_cfg.out_q[10]`` to ``cfg_out_data[10]``
   * - Input hold, FF
     - +11.3 ps
     - ``scan_in[7]`` to ``g_sub[11].u_tracker.snapshot_q[19]`` (SI)
   * - Output hold, FF
     - +60.6 ps
     - ``u_reset.phase_valid_q[7]`` to ``phase_valid[7]``

The table is read from sign-off's timing tables of each corner. Sign-off
uses its own extraction and resolves its own reference register at each
corner, so its figures differ by a few picoseconds from the flat block's
port groups in `View check`_. The worst input setup path at every corner is
a configuration input, so the configuration master must keep within its
490 ps. At TT and FF that path is also the worst setup path of the whole
block.

Outline, pins and layers
========================

The outline of each configuration is fixed (the specification, Floorplan and
clocking). The origin of the abstract is the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - ``cpr``
     - ``cpr16`` (run closure-16)
   * - Die
     - 168.750 x 113.130 um (19,091 um2)
     - 193.752 x 129.330 um (25,058 um2)
   * - Core
     - 167.670 x 112.050 um, 0.54 um inside the die on every side
     - 192.672 x 128.250 um, 0.54 um inside the die on every side
   * - Rows
     - 415 rows of 0.27 um, 3,105 sites of 0.054 um
     - 475 rows of 0.27 um, 3,568 sites of 0.054 um
   * - Register files
     - six ``fakeregfile_128x64``, back to back in couples from y = 8.64 to
       42.24 um (x 20.09 to 36.87, 75.87 to 92.92 and 131.87 to 148.65 um)
     - eight ``fakeregfile_128x64``, back to back in couples from y = 8.64 to
       42.24 um (x 16.254 to 33.308, 64.206 to 81.260, 112.590 to 129.644
       and 160.542 to 177.596 um)

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, ``cpr``
     - Pins, ``cpr16``
     - Ports
   * - South
     - M5
     - 408
     - 544
     - ``lane_valid``, ``lane_ready``, ``lane_data``, 34 a lane, lane 0 at the west end
   * - North
     - M5
     - 204
     - 272
     - ``phase_valid``, ``phase_data``, 17 a subcarrier, subcarrier 0 at the west end
   * - East
     - M4
     - 56
     - 56
     - from south to north: ``clk`` (y = 1.008 um), ``cfg_in_valid``,
       ``cfg_in_ready``, ``cfg_in_data``, ``cfg_out_valid``,
       ``cfg_out_ready``, ``cfg_out_data``, ``rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, on a 0.96 um pitch to
       y = 53.808 um

Each pin is a 0.024 um wide shape that reaches 0.084 um into the die. The
lane groups leave room for the register file couples, so they are not evenly
spaced. The east pins stand at the same places in both configurations. The
tables give the x position (um) of the westmost and eastmost pin of each
group, read from the LEF abstract.

.. list-table:: Pin groups by subcarrier, ``cpr`` (run closure-12)
   :header-rows: 1

   * - Subcarrier
     - South (lane)
     - North (phase)
   * - 0
     - 1.440 to 9.360
     - 0.480 to 13.536
   * - 1
     - 9.600 to 17.520
     - 14.544 to 27.600
   * - 2
     - 39.120 to 47.040
     - 28.608 to 41.664
   * - 3
     - 47.280 to 55.200
     - 42.672 to 55.728
   * - 4
     - 57.552 to 65.472
     - 56.736 to 69.792
   * - 5
     - 65.712 to 73.632
     - 70.800 to 83.856
   * - 6
     - 95.136 to 103.056
     - 84.864 to 97.920
   * - 7
     - 103.296 to 111.216
     - 98.928 to 111.984
   * - 8
     - 113.520 to 121.440
     - 112.992 to 126.048
   * - 9
     - 121.680 to 129.600
     - 127.056 to 140.112
   * - 10
     - 151.200 to 159.120
     - 141.120 to 154.176
   * - 11
     - 159.360 to 167.280
     - 155.184 to 168.240

.. list-table:: Pin groups by subcarrier, ``cpr16`` (LEF abstract of run closure-16)
   :header-rows: 1

   * - Subcarrier
     - South (lane)
     - North (phase)
   * - 0
     - 1.152 to 7.488
     - 0.672 to 11.424
   * - 1
     - 7.680 to 14.016
     - 12.768 to 23.520
   * - 2
     - 35.136 to 41.472
     - 24.864 to 35.616
   * - 3
     - 41.664 to 48.000
     - 37.008 to 47.760
   * - 4
     - 49.488 to 55.824
     - 49.104 to 59.856
   * - 5
     - 56.016 to 62.352
     - 61.200 to 71.952
   * - 6
     - 83.184 to 89.520
     - 73.344 to 84.096
   * - 7
     - 89.712 to 96.048
     - 85.440 to 96.192
   * - 8
     - 97.776 to 104.112
     - 97.536 to 108.288
   * - 9
     - 104.304 to 110.640
     - 109.632 to 120.384
   * - 10
     - 131.472 to 137.808
     - 121.776 to 132.528
   * - 11
     - 138.000 to 144.336
     - 133.872 to 144.624
   * - 12
     - 145.824 to 152.160
     - 145.968 to 156.720
   * - 13
     - 152.352 to 158.688
     - 158.112 to 168.864
   * - 14
     - 179.760 to 186.096
     - 170.208 to 180.960
   * - 15
     - 186.288 to 192.624
     - 182.304 to 193.056

All 670 pins of the ``cpr`` abstract, the 668 signal pins and the two supply
pins, match the final DEF in layer, shapes and edge (``lef_pins`` of ``make
handoff-check``, 56 pins on M4, 612 on M5 and 2 on M9). In ``cpr16`` all 874
pins match the DEF of run closure-16 (56 on M4, 816 on M5 and 2 on M9).

Layers
------

The block owns every layer from M1 to M9 over its whole outline. Signals are
routed on M2 to M7 in both configurations. The supply has rails on M1 and M2,
straps on M5 and M6, via stacks on M7 and a mesh on M8 and M9. The LEF
abstract blocks M1 to M9 over the whole die, so the parent routes nothing
across the block and takes its signals to the edge pins on their own layers.

The supply pins are the block's M9 straps, which run north to south from
y = 0.531 um to 112.599 um in ``cpr`` and to 128.799 um in ``cpr16``. The
straps are 1.6 um wide in ``cpr`` and 2.0 um wide in ``cpr16`` (see `Static
drop`_).

.. list-table:: Supply pins on M9 (LEF abstracts of runs closure-12 and closure-16)
   :header-rows: 1

   * - Net
     - Straps, ``cpr``
     - West edges, ``cpr`` (um)
     - Straps, ``cpr16``
     - West edges, ``cpr16`` (um)
   * - VDD
     - 15
     - 7.14 + 10.8 k, k = 0 to 14
     - 18
     - 6.94 + 10.8 k, k = 0 to 17
   * - VSS
     - 16
     - 1.74 + 10.8 k, k = 0 to 15
     - 18
     - 1.54 + 10.8 k, k = 0 to 17

The chip joins its supply to these straps from above, at the bump sites of
`Bumps`_.

Power
=====

The block has one supply, VDD, with VSS. The kit's Liberty views, and the
supply of each sign-off ir run, put VDD at 0.63 V at SS, 0.7 V at TT and
0.77 V at FF. The sign-off power run uses the workload testbench run
(9,811 ns in ``cpr`` and 10,342 ns in ``cpr16``, with ``clk`` at 0.89 ns)
with extracted parasitics, at TT in the sign-off run. Sign-off's power and ir
checks are run again at SS and at FF, each in a run of its own on the same
layout (``make signoff`` steps with ``-D power_corner``). The activity comes
from a run without cell delays, so glitch power is left out.

.. list-table:: Power of ``cpr`` at the workload, run closure-12
   :header-rows: 1

   * - Group
     - TT
     - SS
     - FF
   * - Clock network
     - 5.10 mW
     - 4.21 mW
     - 6.85 mW
   * - Registers
     - 15.54 mW
     - 12.52 mW
     - 19.98 mW
   * - Combinational logic
     - 9.23 mW
     - 7.75 mW
     - 12.18 mW
   * - Register files (estimate)
     - 55.23 mW
     - 55.23 mW
     - 55.24 mW
   * - Total
     - 85.11 mW
     - 79.71 mW
     - 94.25 mW
   * - Leakage, within the groups above
     - 0.84 mW
     - 1.24 mW
     - 0.81 mW

The register files' figure is the sum of 37.23 mW that their typical view
gives at the workload (6.2 mW each) and the specification's 3 mW for each of
the six. The register file has no other view, so its figure is nearly the
same at every corner. The total draws about 122 mA through each rail at TT,
127 mA at SS and 122 mA at FF.

.. list-table:: Power of ``cpr16`` at the workload, run closure-16
   :header-rows: 1

   * - Group
     - TT
     - SS
     - FF
   * - Clock network
     - 6.65 mW
     - 5.44 mW
     - 8.89 mW
   * - Registers
     - 20.05 mW
     - 16.10 mW
     - 25.75 mW
   * - Combinational logic
     - 12.59 mW
     - 10.56 mW
     - 16.59 mW
   * - Register files (estimate)
     - 73.66 mW
     - 73.65 mW
     - 73.67 mW
   * - Total
     - 112.94 mW
     - 105.76 mW
     - 124.90 mW
   * - Leakage, within the groups above
     - 1.11 mW
     - 1.63 mW
     - 1.08 mW

The eight register files of ``cpr16`` draw 9.2 mW each as sign-off counts
them, the specification's 3 mW included.

Static drop
-----------

The block's share of the chip's IR-drop budget is 3% of the supply on each
rail, static, and it must hold at SS (18.9 mV at 0.63 V). It is measured from
the bump sites down to the cells, with ideal supplies at the feed points of
`Bumps`_. The drop in the package, the bumps and the chip's own wiring above
the block adds to it and belongs to the chip's share.

.. list-table:: Static drop of ``cpr`` at the workload, run closure-12 (sign-off ir at TT, its reruns at SS and FF)
   :header-rows: 1

   * - Corner
     - Net
     - Worst drop
     - Place of the worst drop
     - Mean drop
   * - SS, 0.63 V
     - VDD
     - 17.0 mV (2.70%)
     - ``g_pair[2].u_column.u_line.u_sram.u_ram`` at (80.05, 25.58) um
     - 10.7 mV
   * - SS, 0.63 V
     - VSS
     - 16.0 mV (2.54%)
     - ``clkbuf_leaf_160_clk`` at (153.85, 7.02) um
     - 7.6 mV
   * - TT, 0.7 V
     - VDD
     - 16.8 mV (2.39%)
     - ``_063031_`` at (74.41, 9.99) um
     - 10.7 mV
   * - TT, 0.7 V
     - VSS
     - 15.9 mV (2.27%)
     - ``g_pair[2].u_column.u_line.hold_q[1][13]`` at (74.01, 9.72) um
     - 7.7 mV
   * - FF, 0.77 V
     - VDD
     - 17.5 mV (2.28%)
     - ``sram_clock_buffer_3`` at (95.69, 40.77) um
     - 11.5 mV
   * - FF, 0.77 V
     - VSS
     - 16.6 mV (2.16%)
     - ``g_pair[2].u_column.u_line.hold_q[1][13]`` at (74.01, 9.72) um
     - 8.4 mV

.. list-table:: Static drop of ``cpr16`` at the workload, run closure-16 (sign-off ir at TT, its reruns at SS and FF)
   :header-rows: 1

   * - Corner
     - Net
     - Worst drop
     - Place of the worst drop
     - Mean drop
   * - SS, 0.63 V
     - VDD
     - 16.4 mV (2.61%)
     - ``_100130_`` at (83.21, 40.77) um
     - 6.1 mV
   * - SS, 0.63 V
     - VSS
     - 16.6 mV (2.63%)
     - ``rebuffer1671`` at (82.73, 9.18) um
     - 6.3 mV
   * - TT, 0.7 V
     - VDD
     - 16.4 mV (2.34%)
     - ``_100130_`` at (83.21, 40.77) um
     - 6.1 mV
   * - TT, 0.7 V
     - VSS
     - 17.0 mV (2.42%)
     - ``rebuffer1671`` at (82.73, 9.18) um
     - 6.5 mV
   * - FF, 0.77 V
     - VDD
     - 17.5 mV (2.27%)
     - ``_100130_`` at (83.21, 40.77) um
     - 6.5 mV
   * - FF, 0.77 V
     - VSS
     - 18.3 mV (2.38%)
     - ``rebuffer1671`` at (82.73, 9.18) um
     - 7.1 mV

Every drop of ``cpr16`` is within 3%, and the largest share is at SS. Both
worst points lie beside the east register file of the second couple, in the
register file row, where the couple bumps alone feed the grid (see
`Bumps`_). The M8 and M9 straps of ``cpr16`` are 2.0 um wide for that reason,
against 1.6 um in ``cpr``. With 1.6 um straps, run pass-16 read 19.1 mV
(3.03%) on VDD and 19.2 mV (3.05%) on VSS at SS at the same two points, over
the limit, and 2.70% and 2.78% at TT.

Every figure is an estimate, because it rests on the register files' power.

Bumps
-----

The grid needs the chip's bumps over the block at the sites below, which
scripts/power_sources.tcl (``make power-sources``) takes from the final
layout. Each rail has grid bumps on a 50 um pitch from the block's origin, VDD
from (25, 25) um and VSS offset from it by half a pitch in x and in y. A VDD
and a VSS bump stand over each register file couple, at a quarter and at three
quarters of the macros' height. Each is placed across the couple where its
16 um pad covers two M9 straps of its net, nearest the couple's middle. A grid
bump of either net within 25 um of any couple's bump is dropped, because the
two pads could not both be placed. In ``cpr`` five are dropped, VDD (25, 25),
(75, 25) and (125, 25) and VSS (100, 50) and (150, 50).

.. list-table:: Bump sites of ``cpr`` (centre, um from the block's origin)
   :header-rows: 1

   * - Net
     - Purpose
     - Sites
   * - VDD
     - 50 um grid
     - (25, 75), (75, 75), (125, 75)
   * - VSS
     - 50 um grid
     - (50, 50), (50, 100), (100, 100), (150, 100)
   * - VDD
     - register file couples
     - (24.14, 17.04), (88.94, 17.04), (142.94, 17.04)
   * - VSS
     - register file couples
     - (28.48, 33.84), (84.40, 33.84), (137.54, 33.84)

The nearest two bumps of the map are the VDD and the VSS bump over the west
couple, (24.14, 17.04) and (28.48, 33.84), 17.4 um apart, a little more than
the 16 um pad.

In ``cpr16`` a VDD and a VSS bump stand over each of the four couples, and
these eight are the only bumps over the register file row. Six grid bumps
are dropped, VDD (25, 25), (75, 25), (125, 25) and (175, 25) and VSS
(100, 50) and (150, 50), which leaves 12 VDD and 8 VSS bumps. The nearest two
are the VDD and the VSS bump over the east couple, (164.54, 17.04) and
(169.07, 33.84), also 17.4 um apart.

.. list-table:: Bump sites of ``cpr16`` (centre, um from the block's origin, run closure-16)
   :header-rows: 1

   * - Net
     - Purpose
     - Sites
   * - VDD
     - 50 um grid
     - (25, 75), (25, 125), (75, 75), (75, 125), (125, 75), (125, 125),
       (175, 75), (175, 125)
   * - VSS
     - 50 um grid
     - (50, 50), (50, 100), (100, 100), (150, 100)
   * - VDD
     - register file couples
     - (24.78, 17.04), (67.34, 17.04), (121.12, 17.04), (164.54, 17.04)
   * - VSS
     - register file couples
     - (29.54, 33.84), (72.73, 33.84), (115.94, 33.84), (169.07, 33.84)

The chip must provide these bumps, or run the static drop again on its own
bump map with the block's limit of 3%. The bump sites of ``cpr20``, four of them moved
from the grid, are given with its other figures (`Bump map`_).

Sign-off feeds each rail on M9 where a bump's 16 um pad covers a strap of its
net, on the bump's centre line. That gives 11 points for VDD and 13 for VSS in
``cpr``, and 22 and 15 in ``cpr16``. A grid bump feeds one strap where its pad
covers only one, as VDD (125, 75) and VSS (100, 100) do. The points stand as
``power.sources`` in the sign-off configuration of each.

.. list-table:: Feed points of sign-off for ``cpr`` (um from the block's origin, on M9)
   :header-rows: 1

   * - Net
     - Points
   * - VDD
     - (19.54, 75), (28.74, 75), (73.54, 75), (82.74, 75), (125.94, 75),
       (19.54, 17.04), (28.74, 17.04), (84.34, 17.04), (93.54, 17.04),
       (138.34, 17.04), (147.54, 17.04)
   * - VSS
     - (46.54, 50), (55.74, 50), (46.54, 100), (55.74, 100), (100, 100),
       (143.74, 100), (152.94, 100), (24.94, 33.84), (34.14, 33.84),
       (78.94, 33.84), (88.14, 33.84), (132.94, 33.84), (142.14, 33.84)

.. list-table:: Feed points of sign-off for ``cpr16`` (um from the block's origin, on M9, run closure-16)
   :header-rows: 1

   * - Net
     - Points
   * - VDD
     - (19.74, 75), (28.54, 75), (19.74, 125), (28.54, 125), (73.74, 75),
       (82.54, 75), (73.74, 125), (82.54, 125), (125.74, 75), (125.74, 125),
       (170.94, 75), (179.74, 75), (170.94, 125), (179.74, 125),
       (19.74, 17.04), (28.54, 17.04), (62.94, 17.04), (71.74, 17.04),
       (116.94, 17.04), (125.74, 17.04), (160.14, 17.04), (168.94, 17.04)
   * - VSS
     - (46.74, 50), (55.54, 50), (46.74, 100), (55.54, 100), (100, 100),
       (143.94, 100), (152.74, 100), (25.14, 33.84), (33.94, 33.84),
       (68.34, 33.84), (77.14, 33.84), (111.54, 33.84), (120.34, 33.84),
       (165.54, 33.84), (174.34, 33.84)

Reset
=====

``rst_n`` is asynchronous and active low. It clears the first flip-flop of
the synchroniser (``u_core.u_reset.u_sync.first_q``, a
``DFFASRHQNx1_ASAP7_75t_R``) asynchronously. The second stage
has no clear and is that flip-flop's only load. In the levels with ECO 3 it
is the released ``DFFASRHQNx1_ASAP7_75t_R`` with its clear tied high beside
its set, and in ``cpr20`` a scan flip-flop. The synchronised reset reaches
every region through one register and the ports through their own
registers, all at the same edge. Every other register resets synchronously,
so ``clk`` must run while the block is in reset. ``clk`` may stop low outside
reset, and the block then keeps its state and outputs.

.. list-table:: Reset timing (the specification, Reset)
   :header-rows: 1

   * - On ``rst_n``
     - In the block
   * - low at any time in cycle ``c``
     - in reset from cycle ``c + 2``, or from ``c + 3`` for a fall that the second stage takes an edge late
   * - rises in cycle ``c`` before the edge that ends it, and stays high
     - cycle ``c + 3`` is cycle 0, the first cycle out of reset

A release close to a rising edge can be taken one edge later by the
synchroniser, so the chip should not count cycles from the release. It should
wait for the ready ports instead. Whatever the length of the pulse, the block
stays in reset for at least one cycle. Releases 1.0 to 1.5 clear both stages,
enter reset from cycle ``c + 1`` and stay in reset for at least two cycles,
and their ports can take a fall of ``rst_n`` an edge apart from the logic
behind them (specification, Reset).

A pulse must be long enough to clear the first stage. The kit's SS Liberty
gives a minimum pulse width of 35 to 50 ps on their clear pin for transitions of
5 to 40 ps, and 161 ps at a transition of 160 ps. The testbench applies pulses
of a quarter cycle (222 ps) to the RTL and to the synthesized and final
netlists, and shorter pulses have not been simulated. The chip must keep
every reset pulse at least 222 ps long.

.. list-table:: Ports in reset and in cycle 0
   :header-rows: 1

   * - Port
     - In reset
     - Cycle 0
   * - ``lane_ready``
     - low
     - high
   * - ``phase_valid``
     - low
     - high
   * - ``phase_data``
     - 0 from the second cycle in reset
     - 0
   * - ``cfg_in_ready``
     - low
     - high
   * - ``cfg_out_valid``
     - low
     - low, since the answer queue is empty
   * - ``cfg_out_data``
     - 0 from the second cycle in reset
     - 0

No port accepts a transfer in reset. A lane word accepted in cycle 0 is
delivered, and a configuration header accepted in cycle 0 is decoded. Reset
clears all state but the register file contents. Scan mode differs at the
entry and the release of reset, and its pulses must contain a rising edge of
``clk`` (specification, Reset).

Configuration master
====================

The configuration master must keep these rules (the interface
specification, Timing):

* It drains ``cfg_out`` without waiting for ``cfg_in_ready``, because a full
  answer queue stops writes as well as reads.
* When ``rst_n`` is asserted, it drops its current packet and any partial
  answer, and the first word that it sends after reset is a header.
* It meets the 490 ps outside budget on both streams. ``cfg_in_ready`` never
  depends on ``cfg_out_ready`` in the same cycle, and the master must not
  join them either, since 889 - 490 - 490 - 27 leaves -118 ps for such a
  path.

A write data word accepted in cycle ``a`` takes effect in cycle ``a + 3``. A
read returns the registers as they stand in cycle ``a + 3`` of its header, and
``cfg_in_ready`` is high while 4 answer words or fewer are queued or pending.

Scan
====

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock
     - Constraints
   * - ``func``
     - 0
     - 0
     - 889 ps
     - ``cpr_func.sdc``, ``cpr16_func.sdc``
   * - ``shift``
     - 1
     - 1
     - 10 ns (100 MHz)
     - ``cpr_shift.sdc``, ``cpr16_shift.sdc``, 4 ns outside on every port

Full scan uses eight chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
by placement, with 8,308 flip-flops in all in ``cpr``, 10,796 in ``cpr16`` release 1.1 and
10,797 in release 1.2.
The clock gates, 24 in ``cpr`` and 32 in ``cpr16``, take ``scan_en`` on their
test enable, so every gated register shifts, and register file writes are
blocked while ``scan_en`` is high. The two synchroniser flip-flops are on no
chain (in ``cpr20`` the first alone), and the tester must hold ``rst_n``
steady while shifting.

ASAP7 scan flip-flops have only an inverted output, so each flip-flop inverts
the bit that it passes on. A chain inverts when its flip-flops and the
inverters between them number an odd count. The tables are the trace of the
final netlist by scripts/scan_shift.py.

.. list-table:: Scan chains of ``cpr``, run closure-12
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Inverters between them
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,038
     - 24
     - not inverted
   * - 1
     - 1,039
     - 16
     - inverted
   * - 2
     - 1,038
     - 26
     - not inverted
   * - 3
     - 1,039
     - 22
     - inverted
   * - 4
     - 1,038
     - 24
     - not inverted
   * - 5
     - 1,039
     - 18
     - inverted
   * - 6
     - 1,038
     - 6
     - not inverted
   * - 7
     - 1,039
     - 8
     - inverted

.. list-table:: Scan chains of ``cpr16``, run closure-16
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Inverters between them
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,349
     - 26
     - inverted
   * - 1
     - 1,350
     - 50
     - not inverted
   * - 2
     - 1,349
     - 36
     - inverted
   * - 3
     - 1,350
     - 18
     - not inverted
   * - 4
     - 1,349
     - 34
     - inverted
   * - 5
     - 1,350
     - 60
     - not inverted
   * - 6
     - 1,349
     - 60
     - inverted
   * - 7
     - 1,350
     - 34
     - not inverted

.. list-table:: Scan chains of ``cpr16`` release 1.2, run eco-1
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Inverters between them
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5 to 7
     - as in release 1.1
     - as in release 1.1
     - as in release 1.1
   * - 4
     - 1,350
     - 34
     - not inverted

The flag's flop ``u_core.u_regs.freq_limit_seen_q$_DFF_P_`` sits on chain 4
between ``u_core.u_regs.read_data_q[3]$_DFFE_PP_`` and
``u_core.u_regs.read_data_q[48]$_DFFE_PP_``, and its inverting output makes
the chain's count of inversions even.

The scan shift run of run closure-12 shifted a pattern through every chain of
the final netlist (1,167 or 1,168 bits a chain, none wrong) and read back each
length and polarity of the table, with timing checks off. The scan shift run
of run closure-16 did the same on the ``cpr16`` netlist (1,478 or 1,479 bits a
chain, none wrong), and that of run eco-1 on the netlist of release 1.2. Capture
(``scan_mode`` = 1, ``scan_en`` = 0) has no mode of its own in the
constraints, and no capture cycle has been simulated.
