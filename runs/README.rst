Runs
====

Runs 1 to 4 went through ``make place`` at the slow corner (SS, 0.63 V, 100 C) and the fast
corner (FF), on wires estimated from the placement, before the clock tree. From run 5 on, the
flow goes through the clock tree, global and detailed routing, fill and the GDS merge, and the
figures are sign-off's, from its own extraction. The flow repairs at 1176.5 ps (850 MHz). WNS
and TNS are read with the sign-off constraints at 1219.5 ps over all path groups of ``func``
at SS, hold at FF, and for a revision at its own period. Overflow is the global router's, against the full track capacity, and DRC
is the detailed router's count and sign-off's ``drc`` check. Runs 21 to 25 are the compact
derivative's floorplan trials, and runs 30 and 31 the trials of its hold recovery, judged at
global route on global routing's parasitics (``runs/compact_hold.rst``), as is run 37, the
trials of its SRAM clock taps (``runs/compact_sram_aim.rst``); from run 29 on, the
last column gives the hold cells too. Their placed figures are the placement checks' at 1,176.5 ps,
and the bracket after their overflow gives the edges that the global router left over its
adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - DRC
     - Placed area (um2)
     - Record
   * - 1
     - stand-in, 43,676 cells
     - placed
     - -142.0
     - -34,490
     - +0.03
     - not run
     - not run
     - 7,136 cells, 30,958 core
     - ``stand_in_floorplan.rst``
   * - 2
     - RTL, 52,071 cells
     - placed
     - +35.7
     - 0
     - +10.1
     - not run
     - not run
     - 7,704 cells, 32,027 core
     - ``first_rtl_placement.rst``
   * - 3
     - RTL, 52,071 cells
     - placed
     - +23.3
     - 0
     - +10.5
     - not run
     - not run
     - 32,027 core
     - ``grid_m7.rst``
   * - 4
     - RTL with shorter eligibility paths, 51,915 cells
     - placed
     - +73.5
     - 0
     - +9.2
     - not run
     - not run
     - 7,819 cells, 31,950 core
     - ``first_rtl_placement.rst``
   * - 5
     - RTL, 51,868 cells
     - GDS, whole sign-off
     - +77.3
     - 0
     - +12.6
     - 0
     - 0
     - 8,095 cells, 31,950 core
     - ``clock_tree.rst``, ``routed_signoff.rst``
   * - 6
     - RTL, 54,666 cells
     - GDS, whole sign-off
     - +95.8
     - 0
     - +10.8
     - 0
     - 0
     - 8,501 cells, 32,425 core
     - ``routed_signoff.rst``
   * - 7
     - RTL at 896 ports, 50,128 cells
     - GDS, whole sign-off
     - +90.1
     - 0
     - +12.8
     - 0
     - 0
     - 8,005 cells, 31,783 core
     - ``routed_signoff.rst``
   * - 8
     - frozen RTL (``770bb9d``), 50,128 cells, ``make signoff`` from a clean checkout
     - GDS, whole sign-off, both modes
     - +90.1
     - 0
     - +12.8
     - 0
     - 0
     - 8,005 cells, 31,783 core
     - ``final_signoff.rst``
   * - 9
     - frozen RTL (``770bb9d``), 50,128 cells, lane tiles off the core edges and clock trunk from the pin (``48d4e68``)
     - GDS, sign-off's ``slack`` check
     - +96.7
     - 0
     - +12.8
     - 0
     - 0 (router only)
     - 7,905 cells, 31,783 core
     - ``clock_tree.rst``
   * - 10
     - frozen netlist (``0fcc853``), 50,128 cells; signals from M2, BUFx4f port buffers;
       ``make signoff`` from a clean checkout
     - GDS, whole sign-off, both modes
     - +89.1
     - 0
     - +9.6
     - 0
     - 0
     - 7,890 cells, 31,783 core
     - ``release_1_0.rst``
   * - 11
     - 850 MHz revision: ECO round 1 on run 10's database, 0 edits
     - GDS, whole sign-off at 1,176.5 ps, both modes
     - +55.4 (at 1,176.5 ps)
     - 0
     - +9.6
     - 0
     - 0
     - 7,890 cells, 31,783 core
     - ``eco850_round1.rst``, ``release_1_0.rst``
   * - 12
     - release 1.0 (``17e32ce``), both revisions on the layouts of runs 10 and 11
     - sign-off with the release bars
     - +89.1 and +55.4
     - 0
     - +9.6
     - 0
     - 0
     - 7,890 cells, 31,783 core
     - ``release_1_0.rst``
   * - 13
     - 900 MHz revision: ECO round 1 on run 10's database, 10 Vt swaps, in the working tree;
       its layout equals that of ``2f6af70``
     - GDS, whole sign-off at 1,111.1 ps, both modes
     - +6.1 (at 1,111.1 ps; -10.0 before the round)
     - 0
     - +9.6
     - 0
     - 0
     - 7,890 cells, 31,783 core
     - ``eco900_round1.rst``
   * - 14
     - three revisions and the ECO routing trial, ``make signoff`` from a clean checkout
       at ``2f6af70``
     - GDS, whole sign-off of each revision, both modes
     - +89.1, +55.4 and +6.1
     - 0
     - +9.6
     - 0
     - 0
     - 7,890 cells, 31,783 core
     - ``release_1_1.rst``
   * - 15
     - release 1.1 (``3b43e16``), the three revisions on the layouts of run 14
     - sign-off with the release bars
     - +89.1, +55.4 and +6.1
     - 0
     - +9.6
     - 0
     - 0
     - 7,890 cells, 31,783 core
     - ``release_1_1.rst``
   * - 16
     - revision B by functional ECO on the base rebuilt from the frozen RTL, and its grades'
       rounds (``make eco``, commits ``8ecf52a`` to ``2cc258f``)
     - GDS; sign-off without the function checks on the 820 and 900 MHz grades
     - +89.6 and +6.3
     - 0
     - +10.7
     - 0
     - 0
     - 7,891 cells, 31,783 core
     - ``revb_round1.rst``
   * - 17
     - revision B's three grades, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
       at ``88be3c9``
     - SIGNOFF PASS at 820 MHz; the 850 MHz grade failed ``grid`` (the fillers that its round
       placed again had no supply connection) and the run was stopped
     - +89.6
     - 0
     - +10.7
     - 0
     - 0
     - 7,891 cells, 31,783 core
     - ``release_1_2.rst``
   * - 18
     - revision B's three grades, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
       at ``57b8388``
     - SIGNOFF PASS at 820 MHz; at 850 MHz the ``frozen`` check refused the grade's DEF, which
       equalled its start byte for byte, and the run was stopped
     - +89.6
     - 0
     - +10.7
     - 0
     - 0
     - 7,891 cells, 31,783 core
     - ``release_1_2.rst``
   * - 19
     - revision B's three grades, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
       at ``4775f76``
     - GDS, whole sign-off of each grade in both modes: SIGNOFF PASS for all three
     - +89.6, +55.4 and +6.3
     - 0
     - +10.7
     - 0
     - 0
     - 7,891 cells, 31,783 core
     - ``release_1_2.rst``
   * - 20
     - release 1.2 (``7be6c2a``), the three grades on the layouts of run 19
     - sign-off with the release bars
     - +89.6, +55.4 and +6.3
     - 0
     - +10.7
     - 0
     - 0
     - 7,891 cells, 31,783 core
     - ``release_1_2.rst``
   * - 21
     - compact derivative, rtl/ (revision B), 50,111 cells; first plan, 5 um channels,
       placement density 0.70
     - global route, drop analysis with both bump arrays
     - +56.9 placed, at 1,176.5 ps
     - 0
     - +14.5 placed
     - 0 (70 tracks on 63 edges over the adjusted capacity)
     - not run
     - 7,680 cells, 26,874 core
     - ``compact_floorplan.rst``
   * - 22
     - as run 21, placement density 0.65
     - global route
     - +55.3 placed, at 1,176.5 ps
     - 0
     - +10.8 placed
     - 0 (48 tracks on 45 edges)
     - not run
     - 7,684 cells, 26,874 core
     - ``compact_floorplan.rst``
   * - 23
     - as run 22, descriptor row 8.64 um off the south edge
     - global route
     - +55.2 placed, at 1,176.5 ps
     - 0
     - +11.0 placed
     - 0 (3 tracks on 3 edges)
     - not run
     - 7,728 cells, 26,874 core
     - ``compact_floorplan.rst``
   * - 24
     - as run 22, 8 um descriptor channels
     - GDS, sign-off's ``slack`` and ``electrical`` checks
     - +96.4
     - 0
     - +12.7
     - 0 (2 tracks on 2 edges)
     - 0 (router only)
     - 7,720 cells, 26,874 core
     - ``compact_floorplan.rst``
   * - 25
     - as run 23, 6.5 um descriptor channels
     - global route
     - +60.9 placed, at 1,176.5 ps
     - 0
     - +10.4 placed
     - 0 (91 tracks on 90 edges)
     - not run
     - 7,734 cells, 26,874 core
     - ``compact_floorplan.rst``
   * - 26
     - compact derivative at ``3ac28f5``, run 24's settings (``make compact-layout``)
     - GDS, whole sign-off at 820 and 850 MHz, both modes
     - +96.4, and +67.1 at 1,176.5 ps
     - 0
     - +12.7
     - 0
     - 0
     - 7,954 cells, 26,874 core
     - ``compact_layout.rst``
   * - 27
     - revision B's three grades and the compact derivative, ``make signoff`` from a clean
       checkout at ``3ac28f5``, ``SIGNOFF_ARGS=--record``
     - GDS, whole sign-off of five configurations, both modes
     - +89.6, +55.4, +6.3; compact +96.4 and +67.1
     - 0
     - +10.7; compact +12.7
     - 0
     - 0
     - 7,891 cells, 31,783 core; compact 7,954 cells, 26,874 core
     - ``release_1_3.rst``
   * - 28
     - release 1.3 (``1137b75``), the five configurations on the layouts of run 27
     - sign-off with the release bars
     - as run 27
     - 0
     - as run 27
     - 0
     - 0
     - as run 27
     - ``release_1_3.rst``
   * - 29
     - release 1.3's compact derivative, ``make compact-layout`` on a checkout of ``aea52d0``
     - GDS, sign-off's ``power`` at 820 and 850 MHz
     - +33.7 at global route, at 1,176.5 ps
     - 0
     - +14.9 at global route
     - 0 (2 tracks on 2 edges)
     - not run
     - 3,516 hold cells of 283.2 um2
     - ``compact_hold.rst``
   * - 30
     - trials 1 to 4 and 6 to 10 of the hold recovery, from run 29's placement
     - global route
     - +14.4 to +42.8 at global route, at 1,176.5 ps
     - 0
     - +8.9 to +11.1 at global route
     - 0 (1 to 6 tracks)
     - not run
     - 618 to 3,460 hold cells
     - ``compact_hold.rst``
   * - 31
     - trials 5, 11, 12 and 13, to GDS; 5 and 11 signed off for ``slack``, 12 and 13 with the
       timing models
     - GDS, sign-off's ``slack`` and ``electrical`` (5, 11) and ``clocks`` (11), views (12, 13)
     - +86.7 (5), +105.5 (11)
     - 0
     - +5.7 (5), +8.6 (11)
     - 0 (1 to 6 tracks)
     - 0 (router only)
     - 618 to 1,728 hold cells
     - ``compact_hold.rst``
   * - 32
     - compact derivative with the flow files of ``a59e1f7``, 15 ps on the port paths
       (``make compact``, stopped after the 820 MHz run)
     - GDS, whole sign-off at 820 MHz, both modes; views
     - +87.2
     - 0
     - +8.4
     - 0 (4 tracks on 4 edges)
     - 0
     - 7,674 cells, 26,874 core; 618 hold cells of 45.1 um2
     - ``compact_hold.rst``
   * - 33
     - compact derivative with the flow files of ``dd28f37``, 22 ps on the port paths
       (``make compact SIGNOFF_ARGS=--record``)
     - GDS, whole sign-off at 820 and 850 MHz, both modes; views
     - +78.7, and +50.5 at 1,176.5 ps
     - 0
     - +9.1
     - 0 (5 tracks on 5 edges)
     - 0
     - 7,741 cells, 26,874 core; 778 hold cells of 57.6 um2
     - ``compact_hold.rst``
   * - 34
     - revision B's three grades and the compact derivative, ``make signoff`` from a clean
       checkout at ``5c94dec``, ``SIGNOFF_ARGS=--record``
     - GDS, whole sign-off of five configurations, both modes
     - +89.6, +55.4, +6.3; compact +78.7 and +50.5
     - 0
     - +10.7; compact +9.1
     - 0
     - 0
     - 7,891 cells, 31,783 core; compact 7,741 cells, 26,874 core, 778 hold cells
     - ``compact_hold.rst``
   * - 35
     - release 1.4 (``7e21a50``), the five configurations on the layouts of run 34
     - sign-off with the release bars
     - as run 34
     - 0
     - as run 34
     - 0
     - 0
     - as run 34
     - ``release_1_4.rst``
   * - 36
     - revision B with its second functional round and the compact derivative, ``make signoff``
       from a clean checkout at ``f662ee9``, ``SIGNOFF_ARGS=--record``
     - GDS, whole sign-off of five configurations, both modes
     - +89.5, +55.4, +6.1; compact +86.3 and +46.1 (skew 103.5 ps fails the own check)
     - 0
     - +10.6 (+9.6 at 850 MHz); compact +10.9
     - 0
     - 0
     - 7,893 cells, 31,783 core, 37 cells added; compact 7,732 cells, 26,874 core, 539 hold cells
     - ``revb_round2.rst``
   * - 37
     - compact derivative, SRAM clock taps chosen again: six trials of the hookup on run 36's
       placement
     - global route; the chosen trial also routed, with sign-off's ``timing`` alone
     - +45.7 at 1,176.5 ps at global route for the chosen trial (+25.8 to +45.7 over the
       trials); routed +95.0, and +55.0 at 1,176.5 ps
     - not read
     - routed +9.7
     - 0 (8 to 12 edges over the adjusted capacity)
     - not run
     - 1,034 hold cells for the chosen trial (539 to 1,057 over the trials)
     - ``compact_sram_aim.rst``
   * - 38
     - revision B's three grades and the compact derivative, ``make signoff`` from a clean
       checkout at ``f877790``, ``SIGNOFF_ARGS=--record`` (its rows were not kept)
     - GDS, whole sign-off of five configurations, both modes
     - +89.5, +55.4, +6.1; compact +95.0 and +55.0
     - 0
     - +10.6 (+9.6 at 850 MHz); compact +9.7
     - 0 (compact: 12 edges over the adjusted capacity)
     - 0
     - 7,893 cells, 31,783 core, 37 cells added; compact 7,758 cells, 26,874 core, 1,034 hold cells
     - ``compact_sram_aim.rst``
   * - 39
     - run 38's layouts, sign-off again from a new checkout at ``f877790``,
       ``SIGNOFF_ARGS=--record``
     - whole sign-off of five configurations, both modes, and the own scripts
     - as run 38
     - 0
     - as run 38
     - as run 38
     - 0
     - as run 38
     - ``compact_sram_aim.rst``
