=====================================
Trial of the speed grade at 833 ps
=====================================

The trial decided how ``cpr16_1200`` is synthesized, and judged each lever
of the specification (Speed grade at 833 ps) at placement and global route
before any detailed routing. Every netlist came from the patched sources of
release 1.2, and every layout ran the released flow on the fixed core of
``cpr16`` with the 833 ps constraints (constraints/cpr_1200_flow.sdc), eight
threads, from the files of commit 360058a. Slack is the flow's own, at SS with
the 5% derates and 27 ps of setup uncertainty: with ideal clocks at placement,
and with the propagated tree after it. The class figures are the worst slack
of each class's ends: ``theta_q``, ``freq_q``, the trackers' ``acc_q`` and the
estimators' ``shadow_q``.

Synthesis
=========

.. list-table:: Synthesis of the patched sources (synthesis's own estimate of wires)
   :header-rows: 1

   * - Constraints
     - Cells
     - Synthesized area (um2)
     - After the scan swap (um2)
     - Over release 1.1's 9,380.5 um2
     - Starting utilization
   * - released, 889 ps (release 1.2's netlist)
     - 60,638
     - 10,786.8
     - not laid out again here
     - 0%
     - 48.0% (release 1.1)
   * - 833 ps throughout
     - 62,967
     - 11,004.2
     - 9,589.8
     - +2.2%
     - 48.9%
   * - 833 ps throughout, goal ``area`` (``SYNTH_GOAL=area``)
     - 62,157
     - 10,934.9
     - 9,520.4
     - +1.5%
     - 48.6%
   * - released, with the ``theta_q`` and ``acc_q`` sums bounded at 790 ps (constraints/cpr_1200_synth.sdc)
     - 60,970
     - 10,827.8
     - 9,413.4
     - +0.35%
     - 48.1%

The area after the scan swap and the starting utilization are those that the
floorplan stage printed for each netlist on the core of ``cpr16``. At 833 ps
throughout, synthesis builds wider sums and trees wherever the estimate is
tight, and both settings leave the band of 47.5 to 48.5%, so neither was
taken. In the bounded netlist, synthesis's own timing of the worst
``theta_q`` path fell from 817.9 ps of arrival in release 1.2's netlist to
741.7 ps, for 41 um2 of synthesized area. The bounds only tighten paths, and
sign-off times the layout on the 833 ps constraints alone.

Levers at placement and global route
====================================

The first row is the budget of the specification (Path budgets by class):
release 1.1's routed paths at SS, moved to 833 ps. Lever 1 is threshold
voltage and sizing by the flow's timing repair, which may take SLVT; lever 2
is the bounded sums. Each row ran the flow from the same floorplan through
global route.

.. list-table:: Slack of each class (ps) and the threshold mix
   :header-rows: 1

   * - Netlist and stage
     - Worst
     - ``theta_q``
     - ``freq_q``
     - ``acc_q``
     - ``shadow_q``
     - LVT / RVT / SLVT
   * - release 1.1 routed, moved to 833 ps (no lever)
     -
     - -31
     -
     - -31
     - -45
     - 23.4 / 66.7 / 9.9% (release 1.2)
   * - released mapping, placement (lever 1)
     - +20.0
     - +62.6
     - +46.1
     - +22.3
     - +25.5
     - 25.9 / 59.8 / 14.3%
   * - released mapping, tree
     - +2.4
     - +27.9
     - +37.9
     - +11.9
     - +18.9
     - 24.7 / 60.9 / 14.4%
   * - released mapping, global route
     - +10.0
     - +37.8
     - +62.1
     - +17.6
     - +10.4
     - 25.2 / 60.5 / 14.2%
   * - 833 ps, goal ``area``, placement
     - +9.7
     - +30.1
     - +69.6
     - +9.7
     - +12.2
     - 27.1 / 63.3 / 9.6%
   * - 833 ps, goal ``area``, global route
     - +10.6
     - +41.7
     - +74.3
     - +15.5
     - +10.6
     - 27.0 / 62.4 / 10.6%
   * - bounded sums, placement (levers 1 and 2)
     - +17.7
     - +24.8
     - +41.4
     - +27.3
     - +17.7
     - 29.1 / 59.3 / 11.6%
   * - bounded sums, tree
     - +3.0
     - +16.4
     - +27.6
     - +13.4
     - +4.5
     - 28.6 / 59.8 / 11.6%
   * - bounded sums, global route
     - +8.7
     - +14.8
     - +27.7
     - +15.5
     - +8.7
     - 28.2 / 60.5 / 11.3%

Every layout of the trial ended global route with no overflow and hold at FF
above the 5 ps kept for the parent (+5.4 to +6.1 ps). Threshold voltage and
sizing alone closed all three classes at global route, but took SLVT to
14.2% of the cells. With the bounded sums the same slack came with 11.3%
SLVT, so lever 2 saved about three points of SLVT for 0.35% of area, and
kept the start inside the band. The estimators' ``shadow_q`` stayed the
worst class in every netlist, as the budget foresaw, and lever 3 of the plan
(a change within the estimator's epoch) was not needed.

.. list-table:: Global route of each netlist
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - Hold buffers at the tree
     - Insertion, spread at SS (ps)
   * - released mapping
     - 68,370
     - 9,640.5
     - 1,168
     - 226.4, 16.0
   * - 833 ps, goal ``area``
     - 70,037
     - 9,772.9
     - 1,218
     - 229.3, 15.4
   * - bounded sums
     - 67,898
     - 9,623.4
     - 1,241
     - 233.0, 16.1

The bounded netlist was taken, and its layout went on to detailed routing in
run pass-1200. The tree kept the released settings, as the specification
asks; its insertion and spread stayed within 7 ps of ``cpr16``'s.

Not run or not checked here: detailed routing of the two other netlists,
sign-off of any trial layout, and synthesis at 833 ps with the goal
``speed``, which frees the period and spends area by design. The figures of
the released mapping and of the goal ``area`` were made with the layout
stages' ``FLOW_NETLIST`` and ``FLOW_BUILD`` pointed at those netlists and at
folders of their own.
