=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by reading concrete cases through it. A second reading of the plan
added cases 10 to 14. A review of the sixteen-subcarrier configuration
``cpr16``, from the requirements, the plan with its section on that
configuration and the records of the released layout, added cases 15 to 19.
A review of ECO 1, the frequency-limit flag of ``cpr16`` from release 1.2,
from the requirements, the plan with its ECO section, the interface, the
specification and the register RTL of the released block, added cases 20 to
25. A review of the 833 ps speed grade ``cpr16_1200``, from the requirements,
the plan with its speed-grade section, the earlier cases, the released records
and the routed reports of release 1.1, with the budgets computed again at
833 ps, added cases 26 to 30. A review of the spare cells of release 1.4, from
the requirements, the plan with its spare-cell section, the earlier cases,
the sign-off command's notes on logic checks, ECOs and ASAP7, the flow
scripts and release 1.3's final layout, with the group sizes, site distances
and stage order computed again, added cases 31 to 34.
A review of ECO 2, the frequency freeze of release 1.5 made in the metal
layers from those spare cells, from the requirements, the plan with its
ECO 2 section and the sign-off command's notes on the frozen, equivalence,
bench, coverage and mutant checks, with the freeze's function, reset, scan,
timing and the spare reach worked through, added cases 35 to 38.
A review of the twenty-subcarrier configuration ``cpr20``, from the
requirements, the plan with its section on that configuration, the earlier
cases and the released specification, RTL, model, locked testbench, patches,
flow and check scripts, with the configuration worked through at 20
subcarriers in function, limits and budgets, added cases 39 to 41.
Case 42 is a fault of the released reset found after release 1.5.
Each row gives the failing case, its severity, the fix and the test or run
that covers it. The runs are those of the testbench (tb/cpr_tb.sv), which
compares every output with the reference model in every cycle, unless
another check is named.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A sequential divider on the summed weights finishes about 14 cycles after the new weights reach the normaliser, so either 14 root sums per epoch use the old reciprocal or the path waits 30 cycles against a bound of 18.
     - high
     - Weights and reciprocal run one epoch ahead. Shadow weights are latched at a boundary and summed, the reciprocal is formed within the epoch, and both switch at the next boundary, the reciprocal 5 cycles after the weights.
     - run ``epoch`` (half the lanes fall silent across a boundary, checked bit-exact, latency 16)
   * - 2
     - Unmasking a refilled line after D words lets cleared registers (a perfect word) and rows from before reset out for 4 cycles, and an unwritten SRAM row is unknown at power-up and spoils theta for good.
     - high
     - The line is masked for D + 4 cycles after reset or a change of D, and the hold and window registers reset to the gap word.
     - runs ``reset`` (D = 127 over stale rows, D = 0) and ``refill``, four-state runs of ``reset`` and ``short_reset`` with the SRAM uninitialised
   * - 3
     - One SRAM every W/8 leaves 10 to 14 um channels in which the stock tap command places no taps, so about 3,200 cells fail the 30 um tap distance.
     - high
     - SRAMs back to back in couples with shared channels, and taps placed in every row segment by the floorplan script. At 12 subcarriers the block holds three couples at x = W/6, W/2 and 5W/6 with channels of about 39 um between them (four couples and 28 um channels at 16).
     - tap rule of the early sign-off on the placed design, and the placement check of the full sign-off
   * - 4
     - A path from cfg_out_ready to cfg_in_ready has -118 ps, a registered copy can accept a read with no room for its answer, and a two-word theta read across a stall can mix cycles.
     - high
     - cfg_in_ready is a register of reset and queue room, every answer word is sampled in one cycle, and the queue is sized for two answers.
     - run ``readback`` (cfg_out_ready held low for 400 cycles and toggled, a host that raises ready after valid, a theta read across a 150-cycle stall)
   * - 5
     - Reads on the write parity address the row being written at D = 0, and the fixed part grows to 5 or 6 cycles.
     - medium
     - Each subcarrier reads on the parity opposite to its writes, and the registered SRAM output feeds the window directly. The fixed part is 4 cycles for every D, and D reaches 127.
     - run ``delay`` (D = 0, 1, 126 and 127, changes during traffic), and the SRAM model's assertion that no row is read at the edge that writes it
   * - 6
     - The own error of a gap word is -2048, so a refill of 100 cycles moves r(k) by 100 g 2048 and the lane resumes at a false phase.
     - medium
     - A gap flag travels with each word, and r(k) holds on a flagged word.
     - run ``refill`` (r(k) unchanged through a refill at D = 100 after reset, a refill at D = 120 in traffic and a silent lane)
   * - 7
     - Weight registers are clocked once in 32 cycles, so a reset shorter than an epoch leaves old or unknown weights.
     - medium
     - The clock-gate wrapper enables its clock while its region is in reset.
     - run ``short_reset`` (resets of a quarter cycle to 20 cycles at several points of the epoch), also in four states
   * - 8
     - The common error crosses about 113 um and then meets a subtract, a gain product and rounding in one cycle, and theta and r(k) were summed one update apart.
     - medium
     - g e is formed at the centre with kp e and ki e and broadcast with theta through quarter-point registers. r(k) is an adder-only stage, and theta and r(k) answer the same error in the same output cycle.
     - placed and routed slack of ``theta_q``, ``freq_q`` and ``acc_q`` reported apart, and the latency figure of run ``workload``
   * - 9
     - The SRAM band draws 3 to 4 W/mm2, so the static drop there reaches 2.6 to 3.3% against 3%.
     - medium
     - A VDD and a VSS bump over each SRAM couple, and denser M5 and M6 straps over the macros.
     - static drop on the trial placement, then sign-off's ir check
   * - 10
     - A silent lane at energy 255 keeps weight 1, so with eight silent lanes and eight live ones at weight 3 to 4 the common error is about 0.8 of its value.
     - high
     - A shadow weight is 0 when every word of the epoch was flagged, so a silent or disabled lane leaves the sum.
     - runs ``gaps`` (a silent and a disabled lane read weight 0, a revived lane a non-zero weight) and ``epoch``
   * - 11
     - The tree adds 32 products but the reciprocal is that of 16 weights, so e is twice the mean that the trackers compare with, and r(k) drifts by -g c with equal errors on all lanes.
     - high
     - The normaliser divides by twice the weight sum.
     - run ``equal`` (X = c + d and Y = c - d on every lane: theta moves by rnd(kp c, 8) a cycle and every r(k) stays still)
   * - 12
     - cfg_in_ready falls when the answer queue is full, so a master that finishes a write before draining cfg_out waits for ever.
     - medium
     - The interface states that a full queue stops every packet and that the master drains cfg_out without waiting for cfg_in_ready.
     - run ``readback`` (a write waits 300 cycles behind a full queue, then takes effect)
   * - 13
     - phase_valid was not defined for gaps and refills, and either reading misaligns a derotator that counts phases.
     - medium
     - phase_valid is high in every cycle out of reset, and the phase of a word accepted in cycle a appears in cycle a + D + 16.
     - every run (phase_valid and phase_data compared with the model in every cycle), and the latency probes of runs ``workload``, ``delay`` and ``reset``
   * - 14
     - A reset in the middle of a configuration packet lets the rest of the packet be decoded as headers.
     - medium
     - The interface requires the master to drop its packet and any partial answer after reset, and the first word after reset is a header.
     - run ``reset`` (a reset in the middle of a write packet and of an answer, and a word and a header accepted in cycle 0)
   * - 15
     - ``cpr`` serves only 12 of the chip's 16 equalizer lanes, and a block for all 16 in the same repository reads as a second design against the rule of one design. The locked limits of ``cpr16`` also fail the lock check of the released tree until a ``cpr16`` configuration includes them.
     - medium
     - No split. ``cpr16`` is the same RTL, specification, model and testbench at ``SUBCARRIERS`` = 16 under a top module of its own, and ``cpr`` stays buildable at the head. The documents present both as configurations of one block, and the limits and sign-off configuration of ``cpr16`` came first.
     - CI's lock check, which passes with both limits files, and ``make signoff`` of ``cpr``, which rebuilds release 1.0's DEF byte for byte (SHA-256 9468fdf7...)
   * - 16
     - The flow fixed the core at 167.670 x 112.050 um for every netlist and linked ``cpr``. At 16 subcarriers that is 63% utilization, above the global placement density of 0.62, with 23 um channels.
     - medium
     - The flow takes the top name, the subcarrier count, the frozen core and the build folder per configuration (``make CONFIG=cpr16``), so neither configuration's settings reach the other.
     - the ``cpr16`` floorplan, which prints its core of 192.672 x 128.250 um at 48% (run outline-16), ``make check-floorplan``, which passes for both (all 13 items for ``cpr16`` in run closure-16), and the ``cpr`` DEF of case 15
   * - 17
     - The outline of ``cpr16`` would rest on the trial at 16 (run trial-16), made on a netlist from before the RTL freeze without port buffers, the trunk rule, the hold margin or routing. Its hold ended at +4.1 ps against the 5 ps kept for the parent, and at 12 the margin cost about 5 ps of setup.
     - low
     - The outline is fixed only after placement, the clock tree, hold repair and the drop at 16 with the released flow.
     - run record outline-16, whose figures were taken before the outline was fixed: setup +12.8 ps at SS and hold +5.2 ps at FF after hold repair, insertion 227.8 ps and skew 11.8 ps at SS, drop 0.65% on VDD and 0.92% on VSS in the flow's own analysis at TT. Sign-off's drop at SS came later, on the routed layout (run pass-16), at 3.03% and 3.05%.
   * - 18
     - The plan named a double-width trunk, which the kit's width table for M6 and M7 does not allow.
     - low
     - The released rule, minimum width with double spacing, in both configurations.
     - ``make trunk-spacing`` on the ``cpr16`` GDS (run closure-16): 170.0 um on M6 and 124.1 um on M7 under the rule, nearest other metal 0.096 um on both, against 0.064 um
   * - 19
     - The power of ``cpr16`` scales from the released figures to about 106, 113 and 125 mW at SS, TT and FF, against about 100 mW in the plan, and the SRAM band to about 11 W/mm2.
     - low
     - Figures corrected in the plan, a VDD and a VSS bump over each of the four couples, and the drop taken at SS and FF as well as TT.
     - sign-off power and ir for ``cpr16`` at SS, TT and FF. Run pass-16 ran them at TT (112.94 mW, 2.70% on VDD and 2.78% on VSS) and at SS (105.76 mW, 3.03% and 3.05%, over the limit), and not at FF. With the M8 and M9 mesh widened from 1.6 to 2.0 um, run closure-16 read 105.76 mW with 2.61% and 2.63% at SS, 112.94 mW with 2.34% and 2.42% at TT, and 124.90 mW with 2.27% and 2.38% at FF, all within 3%.
   * - 20
     - The new flop's scan links to its chain neighbours are direct wires, possibly across leaf buffers, and would get no hold repair in the ECO stage, while the released worst hold is already a scan link at +5.6 ps, reached only by hold repair.
     - high
     - The flop goes between two neighbours on one leaf net and takes that net as its clock. The ECO stage repairs hold at FF with the 5 ps margin, start cells locked, on the flow's constraints with ``scan_en`` free, and fails when hold at FF in mode ``func`` or ``shift`` is under 5 ps.
     - sign-off slack of ``cpr16_eco1`` at FF, +5.6 ps in modes ``func`` and ``shift`` on the scan link of release 1.1, and the ECO stage's own hold reads, +5.7 ps overall and +22.5 ps at the seven ends of the edit, with no hold buffer needed (run eco-1, release 1.2)
   * - 21
     - An except entry of the frozen check that matches no change fails the check, and new gates and hold buffers are compared by neither the placement nor the clock tree keep, so a planned list of every new cell fails.
     - medium
     - The except list holds only what the check reports as changed: the flag's flop as the one new clock sink. The edit removes no gate. The new cells are bounded by a goal instead.
     - the frozen check of ``cpr16_eco1``, 7 of 7 items passed with one change allowed by its except list (run eco-1, release 1.2)
   * - 22
     - A goal on nets rerouted, set from the synthesized logic alone, always fails: the clock leaf net and the previous flop's scan net are rerouted too, the router also moves neighbouring nets, and hold buffers add cells.
     - medium
     - The goals are derived before the final run from the edit, the scan link, the clock leaf net, the scan-enable net and the hold buffers, with a reason beside each in signoff/cpr16_eco1.toml.
     - the frozen check's figures against the goals of ``cpr16_eco1``: 15 cells added (15 to 15), none removed or moved, 38 nets rerouted (37 to 40) (run eco-1, release 1.2)
   * - 23
     - A read accepted in cycle ``a`` samples ``status`` in cycle ``a + 3``, and a write-1-to-clear sent at once takes effect in cycle ``a + 5``, so a limit of ``f`` in cycle ``a + 4`` alone is never reported, the fault that the flag was meant to remove.
     - medium
     - The read clears the flag in its own snapshot cycle, and the flag's next value is that cycle's limit. ``status`` stays read-only.
     - run ``limit_flag``: a one-cycle saturation in each cycle from a read's snapshot to the next read's, each reported by the next answer that covers ``status``, bit-exact against the patched model
   * - 24
     - Copying the changed registers' whole fan-in cones from the resynthesized netlist gives about 100 cells and loads each of the 24 ``freq_q`` nets beside the loop registers.
     - low
     - The edit stops at nets whose function exists in the released netlist (the limit compare, the slot decodes of 0x07), and fails if it would load a loop register. A changed read-back bit keeps its data net and takes an OR with the new term. The count is stated from the edit.
     - the frozen check's 15 cells added against its goal, the bad input ``eco_loop_load`` of ``make eco-faults``, which the edit's guard stops, and ``make loop-timing`` on the ECO layout, unchanged at +25.4, +84.4 and +13.7 ps (run eco-1)
   * - 25
     - Sign-off's draw of 30 mutants over the design seldom reaches one flop and a few gates, so no mutant figure can be had for the change, and the project writes no mutant check of its own.
     - low
     - No mutant figure is claimed for the change. The run ``limit_flag`` covers it, and coverage must show every line and branch of the new logic reached.
     - coverage of the patched design at 16 subcarriers: 506 of 506 lines and 216 of 216 branches (sign-off coverage of ``cpr16_eco1``, in CI too)
   * - 26
     - The budget of the speed grade left out the clock term: 833 - 27 - 30 - 105 = 671 ps showed ``theta_q`` closing with 669.5 ps of logic, but with its 38.0 ps setup and 22.8 ps clock term it is 31 ps short at SS; the tracker ``go_q`` to ``acc_q`` is 31 ps short and the estimator ``smooth_q`` to ``shadow_q`` 45 ps short.
     - high
     - Each path class is budgeted with its own clock-to-output, setup and clock term (specification, Speed grade at 833 ps, Path budgets by class), and what each lever must give is named. The flow reports ``theta_q``, ``freq_q``, ``acc_q`` and ``shadow_q`` apart at every stage.
     - the slack of each class at placement, tree, global route and after routing (runs trial-1200 and pass-1200), ``make loop-timing`` at 833 ps, and sign-off slack of ``cpr16_1200`` at SS and FF
   * - 27
     - The clock tree was counted as a lever. Nominal skew is 9 to 13 ps, and after pessimism removal the clock term on these paths is 9 to 23 ps, already inside the budget of case 26, so counting it as a saving counts it twice.
     - medium
     - The tree is no lever and keeps the released settings. Threshold voltage and sizing after placement, then sums built for speed on the ``theta_q`` and ``acc_q`` adders, carry the gain.
     - the threshold mix and the slack of each class before and after each lever (run trial-1200), and the tree's insertion and skew against ``cpr16`` (run pass-1200)
   * - 28
     - The two spare latency cycles cannot be used. The specification fixes the phase at ``a + D + 16``, and the testbench fails any other latency and checks every phase against the model; a register added to the normaliser makes 17 and fails.
     - medium
     - No latency cycle is free in this grade, and no RTL line changes. Any later RTL change keeps every port bit-exact; the estimators' shadow update may move one cycle within its 32-cycle epoch.
     - the locked testbench at 16 subcarriers on the ``cpr16_1200`` sources: twelve runs bit-exact against the patched model, latency 16 cycles, throughput 100% (sign-off bench of ``cpr16_1200``, in CI too)
   * - 29
     - Fresh synthesis on the fixed outline breaks the 48% starting utilization: each 1% of cell area adds about 0.38 points on the fixed core, and sums built for speed throughout would start at about 56.7%.
     - medium
     - The starting utilization stays 47.5 to 48.5%. Synthesis reads the released functional constraints with the ``theta_q`` and ``acc_q`` sums bounded at 790 ps, so that only those sums are built for the new clock, and the rest of the speed comes from threshold voltage and sizing after placement.
     - the floorplan log of ``cpr16_1200``: 9,413.4 um2 after the scan swap, 0.35% over release 1.1, starting at 48.1% against release 1.1's 48.0%, where synthesis at 833 ps throughout would start at 48.9% and with area as its goal at 48.6% (run trial-1200); ``make check-floorplan`` in CI
   * - 30
     - The configuration budget was rounded the kind way: 490 x 833/889 = 459.13 ps, written as 459 ps, leaves the block 0.13 ps it is not owed.
     - low
     - 460 ps; lanes 375 ps and phases 417 ps already round up.
     - sign-off's sdc check of ``cpr16_1200`` against the locked limits (22 of 22 items), and the port budgets of the specification
   * - 31
     - The flow picks the M9 strap pitch by configuration name, so ``cpr16_1200_spare`` would fall back to 10.8 um pairs. On this netlist and outline those read 3.06% on VDD at SS (run pass-1200), with the worst points at clock leaf buffers in the register file channels, where the spare flops add sinks.
     - medium
     - The level takes release 1.3's grid, M9 straps at 6.0 um a pair, by name in the flow settings, with feed points at the bump sites of ``cpr16`` written for it and checked by ``make power-sources``. The settings of the released levels do not change.
     - static drop of ``cpr16_1200_spare`` at SS and FF (sign-off ir and the power runs, Release 1.4), ``make power-sources`` with 36 VDD and 27 VSS feed points on the final layout (run spare-1), and the DEFs of releases 1.0 to 1.3 rebuilt byte for byte (Release 1.4)
   * - 32
     - Global placement, chain stitching and legalization are one stage, so there is no point between them without changing a script that every released level reads. The clock trunk and leaf buffers do not exist yet at that point, so neither a trunk keep-out nor the nearest leaf buffer can be found there.
     - medium
     - The groups go in inside the global placement stage, between placement and stitching, for the named level only, and for the released levels the stage sources nothing new. Spare flops take ``clk`` and become leaf sinks in the tree builder. There is no trunk keep-out, since the trunk runs on M6 and M7 only.
     - the spare check's ``flop_chain`` and ``leaf`` items on the final layout, 132 of 132 spare flops on a chain and on a leaf net (run spare-1), and the DEFs of releases 1.0 to 1.3 rebuilt byte for byte (Release 1.4)
   * - 33
     - A group within about 20 um of every cell cannot be had. With only the register files, their halos and the south band left out, the best regular array of 50 to 60 groups leaves 28.8 um at lane 13's capture register ``word_q[30]`` under the third couple, and 1,929 cells lie beyond 20 um.
     - medium
     - A row of sites through the middle of the lane band under the couples, rows up to the north band, 66 groups, and a limit of 25 um measured on the placed layout (specification, Spare cells (release 1.4), Sites).
     - the spare check's ``reach`` item, 21.3 um on the placed and final layouts, and its bad input with group 4_3 taken out, on which it reads 27.6 um and fails (``make spare-faults``, run spare-1)
   * - 34
     - The check as planned fails on a correct layout. A spare flop's scan input, scan enable and clock are not tied, its output drives the next scan input, and leaf nets do not exist on the placed layout.
     - low
     - The tie and unloaded-output items apply to gates and tie cells. Flops are checked for D on the tie-low net, scan enable from ``scan_en`` and a place on a chain, and for a leaf net on the tree and final layouts only.
     - the spare check passing on the placed layout (13 items, ``leaf`` skipped) and on the tree and final layouts (14 items), and failing on its two bad inputs, a group taken out and a floating gate input, on the placed and final layouts (``make spare-faults``, run spare-1)
   * - 35
     - Six of a group's ten kinds of gate and flop occur once (BUF, AND2, OR2, AOI22, OAI22, XOR2), so a group that gives one up no longer keeps a free cell of every kind. Taking the nearest free AND2 and OR2 for each of the four answer slots and the enable empties three array corners around the register file besides its own group, and a cell at (90, 60) um is then 30 um from the nearest complete group (40 um if four neighbouring groups drop), against 25 um.
     - high
     - The logic is mapped onto NAND2, NOR2 and INV, which a group holds twice, with at most one cell of a kind from a group. The one AND2 and OR2, for the phase enable, come from group 5_3 beside the phase registers, because the smallest gates missed setup at SS on the loop clear's path. The edit computes the reach over the groups that keep a free cell of every kind and refuses a mapping beyond 25 um (specification, Frequency freeze (ECO 2), Netlist edit).
     - the edit's own figure, 21.3 um over the 65 of 66 groups that keep a free cell of every kind, with group 5_3 the one left incomplete (run eco-2), and the spare check's ``reach`` item on the changed layout, 21.3 um over the same 65 groups (release build of release 1.5)
   * - 36
     - Release 1.4 sets dont_touch on every spare gate, tie cell and tie net, and the database refuses to connect or disconnect a pin of a dont_touch cell or net, so the first rewiring of a spare gate stops the edit. A hold fix with a spare buffer meets the same refusal.
     - medium
     - The layout stage lifts dont_touch on exactly the used cells and their groups' tie nets, makes the connections and sets it again. The spare check expects the used gates to keep it.
     - the stage's figure, 40 objects lifted and set again (the 24 used gates and the 16 tie nets of their 8 groups, run eco-2), and the spare check's ``dont_touch`` item on the changed layout, no gate or tie cell without dont_touch with the 24 used gates among those judged (release build of release 1.5)
   * - 37
     - A goal on nets rerouted counted from the logic alone fails. Moving a gate input or a flop's D off its group's tie net reroutes that tie net too, so every used group adds its tie-low net, its tie-high net or both, and a hold fix by a longer route or a spare buffer adds or splits more.
     - medium
     - ``nets_rerouted`` is bounded by the count of the connection list that the stage writes after its hold reads, tie nets and nets split or lengthened for hold included, with each kind of net and its reason in signoff/cpr16_1200_eco2.toml.
     - the connection list of run eco-2, 66 nets (24 new, 24 with changed pins, 15 tie nets of the 8 used groups, 3 moved by the router, none for hold), and the goal ``nets_rerouted`` of at most 66, which the level's sign-off runs met with 66 (run eco-2 and the release build)
   * - 38
     - The plan let a loop clear leave ``freeze`` as it is, but ``freeze`` is loaded from bit 2 of every write to 0x06, so a clear written alone (0x0002) with ``freeze`` set makes ``f`` track again from 0 in cycle ``a + 4``. A specification and model written to the first rule would disagree with the netlist.
     - medium
     - Every write to 0x06 loads ``hold`` from bit 0 and ``freeze`` from bit 2. 0x0006 clears the loop and keeps ``f`` frozen at 0, 0x0002 clears it and releases the freeze, and 0x0007 clears it and holds both (interface, Frequency freeze).
     - run ``loop`` of the patched testbench: clears of 0x0002, 0x0006 and 0x0007 while frozen, each followed by reads of ``theta``, ``f``, every ``r(k)`` and ``loop_control``, bit-exact against the patched model (sign-off bench of ``cpr16_1200_eco2``, twelve runs passing)
   * - 39
     - The outline would be fixed on a drop that sign-off does not compute, and five couples leave the column band without a VSS bump. The flow's drop trial loads the placement at TT with a flat activity of 0.2 and 3 mW in each SRAM, while sign-off adds 3 mW to each macro's Liberty power, about 9.2 mW each and 92 mW for ten. On the outline of ``cpr16`` the trial read 0.65% and 0.92%, and sign-off then read 3.03% and 3.05% at SS. With couples about 43 um apart, the rule that leaves out a grid bump within 25 um of a couple's bump drops all four VSS grid bumps of the row above the couples, 16 to 22 um away, which leaves 9 VSS bumps over about 31,000 um2 and none between y = 34 and 100 um, where the 20 estimators and 40 multipliers sit.
     - medium
     - The outline of ``cpr20`` is fixed on sign-off's own ir check at SS and FF with the workload activity. That check cannot run on a placed DEF, since it stops at extraction ("extraction found no routed net"), so the drop was taken on the trial's own placement routed in detail, before the outline was fixed. Where the couples' clearance leaves a net with no bump over the column band (y = 42.24 to 92.24 um), its left-out grid bumps of the band move north along their strap columns in 1 um steps to the first site that clears every other bump by 25 um and covers a strap of its net. In ``cpr20`` the four VSS grid bumps of y = 50 um move to (50, 54), (100, 58), (150, 59) and (200, 58) um, which gives 13 VSS bumps, four over the band, and no released map changes (specification, Floorplan and clocking, Power; integration notes, Twenty subcarriers, Bump map).
     - run trial-20: sign-off's ir at SS and FF on the trial's routed layout under both maps, per rail (VSS 1.96% at SS with the new map, 2.01% under the released rule), and the worst VSS point in the column band, 5.7 mV at SS with the new map against 6.7 mV under the released rule; the verdicts ``column_band_VDD`` and ``column_band_VSS`` of ``make power-sources`` (4 of 13 bumps of each net over the band), and its bad input ``bare_column_band``, on which it reads 0 of 9 VSS bumps over the band and fails (run pass-20)
   * - 40
     - The plan's repair for a mismatch at 20 breaks the released levels. Any edit to the shared RTL resynthesizes ``cpr`` and ``cpr16``, so the DEFs of releases 1.0 to 1.4 change, and the edits and goals of the ECO levels (66 rerouted nets, the named nets of the connection list) are tied to their start netlists and fail on a resynthesized start.
     - medium
     - A fault that shows only at 20 is fixed by a third patch in eco/, applied after the two released patches to the copy of ``cpr20`` alone, with the failing run as its reason. A change to the shared RTL lands only with the DEFs of releases 1.0 to 1.5 rebuilt byte for byte and the frozen checks of both ECO levels passing. No third patch was needed (specification, Twenty subcarriers (release 1.6), Sources).
     - the sign-off bench of ``cpr20``: twelve runs bit-exact against the patched model at 20 subcarriers, latency 16 cycles, throughput 100%, 512 of 512 lines and 219 of 219 branches covered, so no third patch was needed. The flow and check scripts that changed for ``cpr20`` are covered by the rebuild of releases 1.0 to 1.5 from a fresh clone at commit c92fb08, whose six final DEF checksums equal the releases' (``9468fdf7...``, ``7ab3c80e...``, ``d16c78ee...``, ``01782809...``, ``0334e9a5...``, ``4967ddcc...``), and by the frozen checks of ``cpr16_eco1`` (7 of 7) and ``cpr16_1200_eco2`` (11 of 11) passing in that clone (run pass-20)
   * - 41
     - Two figures of the plan were wrong. The floorplan places each pair's 68 lane pins over the half channel beside its SRAM, about 12 um, so the pins stand about 0.144 um (three M5 tracks) apart, not 0.32 um. An inner channel faces the pin edges of two SRAMs and needs about 800 hold buffers, not 400.
     - low
     - Figures corrected. The interface gives the lane pin pitch of each configuration and the integration notes that of ``cpr20``, and the specification gives the hold buffers of an inner channel (specification, Floorplan and clocking, Sizes and Regions).
     - the ``pin_pitch`` verdict of ``make check-floorplan`` on the final DEF of ``cpr20``: lane pins 0.144 um and phase pins 0.624 um apart, against the bound of three M5 tracks (0.144 um), and its bad input ``crowded_lane_pin`` (two tracks) caught; the hold buffers per channel of run pass-20, about 370 to 410 in each inner channel (368 to 413) and 207 and 232 at the ends of the SRAM row, 2,432 in all. The plan's figure of about 800 for an inner channel was an estimate of five buffers for each of the 80 live inputs of two SRAMs, and the measured count is about half of it
   * - 42
     - The reset's assertion is not synchronised. ``rst_n`` clears both synchroniser stages, and the second stage is the data of 39 registers without a clear in ``cpr16`` (five region registers, 32 port copies, and ``ready_q`` and ``out_valid_q`` of the configuration unit). A fall shortly before an edge reaches them at different times, so ``config_reset_q`` can take it while ``ready_q`` does not, and ``cfg_in_ready`` is then high in a cycle in which the parser is in reset. Lanes and ``phase_valid`` race alike, and the regions can enter reset a cycle apart. A zero-delay simulation cannot show it, and sign-off passed on a bound of the wire and a crossing entry that was true of the release alone.
     - high
     - ECO 3: the second stage loses its clear, so it takes the assertion at a clock edge and is the first stage's only load, and every region and port enters reset two cycles after ``rst_n`` falls (specification, Reset and Reset assertion (ECO 3)). Made in the metal layers of releases 1.2 and 1.5 as releases 1.7 and 1.8, and in the synthesis of ``cpr20``. The exceptions on ``rst_n`` end at the first stage's clear in mode ``func``, and the crossing entries name what each covers.
     - ``make reset-check`` on gate netlists, which fails on release 1.1's synthesized and final netlists and on releases 1.2 and 1.5 (39 registers sample the cleared second stage) and passes on the three mended levels, with its two bad inputs caught; the patched testbench's entry, short-pulse and scan-mode checks, which fail on the unpatched RTL; sign-off of ``cpr16_eco3``, ``cpr16_1200_eco3`` and ``cpr20`` (runs eco-3 and reset-20)
