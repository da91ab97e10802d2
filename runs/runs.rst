====
Runs
====

Every run of the layout flow that decided something is listed here, oldest
first. Setup is the worst slack at SS with 5% derates and 27 ps of
uncertainty, and hold the worst slack at FF. Figures marked sign-off come from
the sign-off command on the same database, all others from the flow's own
reports. Paths through the SRAMs rest on its typical-only timing view, so
those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Subcarriers
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `sizing <sizing.rst>`_
     - 12 to 20
     - synthesis
     -
     -
     -
     -
     -
     - 8,180 (at 12)
     - 45,449 (at 12)
   * - `trial-16 <trial-16.rst>`_
     - 16
     - trial tree and hold repair
     - +9.5
     - 0
     - +4.1
     - 0
     - not run
     - 9,456
     - 64,809
   * - `place-12 <place-12.rst>`_
     - 12
     - placement
     - +29.5
     - 0
     - -7.1 (ideal clock)
     - 0
     - not run
     - 7,095
     - 47,877
   * - `route-12 <route-12.rst>`_
     - 12
     - detailed route
     - +10.8 (global route)
     - 0
     - +5.5
     - 0
     - 322 router markers
     -
     - 49,680
   * - `signoff-checks <signoff-checks.rst>`_
     - 12
     - routed GDS
     - +26.3, sign-off +27.4
     - 0
     - +4.5, sign-off +4.5
     - 0
     - 170 M6.W.2, 34 V7.M7.EN.1
     - 7,314
     - 50,203
   * - `final-12 <final-12.rst>`_
     - 12
     - routed GDS and hand-off views
     - +17.9, sign-off +25.3
     - 0
     - +5.6, sign-off +5.4
     - 0
     - 0 (sign-off drc, 41 of 204 windows)
     - 7,287
     - 50,080
   * - `closure-12 <closure-12.rst>`_
     - 12
     - routed GDS, hand-off views, release 1.0
     - +16.6, sign-off +23.9
     - 0
     - +5.8, sign-off +5.8
     - 0
     - 0 (sign-off drc, 204 of 204 windows over 20 draws)
     - 7,276
     - 49,663
   * - `outline-16 <outline-16.rst>`_
     - 16
     - trial tree, hold repair and global route; outline fixed
     - +9.9 (global route)
     - 0
     - +5.5
     - 0
     - not run
     - 9,677
     - 66,722
   * - `pass-16 <pass-16.rst>`_
     - 16
     - routed GDS and hand-off views
     - +11.5, sign-off +19.0
     - 0
     - +5.7, sign-off +5.6
     - 0
     - 0 (sign-off drc, 52 of 260 windows)
     - 9,677
     - 66,722
   * - `closure-16 <closure-16.rst>`_
     - 16
     - routed GDS, hand-off views, release 1.1
     - +11.4, sign-off +19.4
     - 0
     - +5.7, sign-off +5.6
     - 0
     - 0 (sign-off drc, 260 of 260 windows over 25 draws)
     - 9,677
     - 66,722
   * - `eco-1 <eco-1.rst>`_
     - 16
     - ECO 1 on closure-16's database: routed GDS, hand-off views, release 1.2
     - +11.4, sign-off +19.4
     - 0
     - +5.7, sign-off +5.6
     - 0
     - 0 (sign-off drc, the 7 windows that the ECO changed over 2 draws)
     - 9,679
     - 66,737
   * - `trial-1200 <trial-1200.rst>`_
     - 16 at 833 ps
     - synthesis at three settings, three netlists through global route
     - +8.7 (global route, chosen netlist)
     - 0
     - +5.4
     - 0
     - not run
     - 9,623
     - 67,898
   * - `pass-1200 <pass-1200.rst>`_
     - 16 at 833 ps
     - routed GDS and hand-off views
     - +10.2, sign-off +17.2
     - 0
     - +5.6, sign-off +5.5
     - 0
     - 0 (sign-off drc, 52 of 260 windows)
     - 9,623
     - 67,898
   * - `closure-1200 <closure-1200.rst>`_
     - 16 at 833 ps
     - routed GDS, hand-off views, release 1.3
     - +10.2, sign-off +17.0
     - 0
     - +5.6, sign-off +5.5
     - 0
     - 0 (sign-off drc, 260 of 260 windows over 24 draws)
     - 9,623
     - 67,898
   * - `spare-trial <spare-trial.rst>`_
     - 16 at 833 ps, spare cells
     - routed GDS, spare check
     - +14.4
     - 0
     - +5.8
     - 0
     - 0 (router)
     - 9,771
     - 69,166
   * - `spare-1 <spare-1.rst>`_
     - 16 at 833 ps, spare cells
     - routed GDS, hand-off views, release 1.4
     - +12.5, sign-off +20.2
     - 0
     - +4.7, sign-off +5.5
     - 0
     - 0 (sign-off drc, 260 of 260 windows over 24 draws)
     - 9,802
     - 69,744
   * - `eco-2 <eco-2.rst>`_
     - 16 at 833 ps, spare cells
     - ECO 2 in the metal layers on spare-1's database: routed GDS, hand-off views, release 1.5
     - +12.5, sign-off +20.2
     - 0
     - +4.7, stage +6.2 per mode, sign-off +5.4
     - 0
     - 0 (sign-off drc, 260 of 260 windows over 23 draws)
     - 9,802
     - 69,744
   * - `trial-20 <trial-20.rst>`_
     - 20 at 889 ps, spare cells
     - global route; sign-off drop on its routed layout; outline fixed
     - +10.5 (global route)
     - 0
     - +6.6
     - 0
     - not run
     - 12,065.0
     - 83,211
   * - `pass-20 <pass-20.rst>`_
     - 20 at 889 ps, spare cells
     - routed GDS, hand-off views, sign-off in both modes
     - +16.4, sign-off +23.3
     - 0
     - +6.7, sign-off +6.5
     - 0
     - 0 (router); sign-off drc 0 in 66 of 330 windows
     - 12,065.0
     - 83,211
   * - `eco-3 <eco-3.rst>`_
     - 16 at 889 and 833 ps
     - ECO 3 in the metal layers on the databases of releases 1.2 and 1.5: routed GDS, hand-off views
     - +11.4 and +12.5, sign-off +19.4 and +20.2
     - 0
     - stage +5.7 and +6.2 per mode, sign-off +5.6 and +5.4
     - 0
     - 0 (router); sign-off drc 0, the changed windows drawn
     - 9,679.5 and 9,802.3
     - 66,737 and 69,744
   * - `reset-20 <reset-20.rst>`_
     - 20 at 889 ps, spare cells
     - laid out again with ECO 3's patch: routed GDS, hand-off views, sign-off in both modes
     - +27.7, sign-off +36.3
     - 0
     - +5.7, sign-off +5.6
     - 0
     - 0 (router); sign-off drc 0 in 223 of 330 windows over seven draws
     - 12,030.0
     - 84,904

The release records, `Release 1.0 <release-1.0.rst>`_ for the layout of
closure-12, `Release 1.1 <release-1.1.rst>`_ for that of closure-16,
`Release 1.2 <release-1.2.rst>`_ for that of eco-1, `Release 1.3
<release-1.3.rst>`_ for that of closure-1200, `Release 1.4
<release-1.4.rst>`_ for that of spare-1, `Release 1.5 <release-1.5.rst>`_
for that of eco-2, and `Release 1.7 <release-1.7.rst>`_ and `Release 1.8
<release-1.8.rst>`_ for those of eco-3, hold the release runs,
the views' checksums, the bad inputs run on each released build and, from
1.1 on, the DRC draws.
