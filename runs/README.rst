Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, by the run's
own timer; before the clock tree the clocks are ideal. Area is standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `trial synthesis, LANES = 16 <trial_synthesis.rst>`_
     - 21faed1
     - synthesis
     - -106 (estimate, before repair)
     - -26,546
     - not run
     - not run
     - not run
     - 124,788
     - 25,986
   * - `trial synthesis, LANES = 8 <trial_synthesis.rst>`_
     - 21faed1
     - synthesis
     - -90 (estimate, before repair)
     - -22,236
     - not run
     - not run
     - not run
     - 105,191
     - 23,379
   * - `trial placement <trial_placement.rst>`_
     - b860cda
     - placement
     - 0 (worst register path +14)
     - 0
     - not run (ideal clocks)
     - routable estimate, 3% of the die over 100%
     - not run
     - 136,846 placed (6,630 taps)
     - see record
   * - `clock tree, SRAM clocks on the nearest net <clock_tree.rst>`_
     - 7e8dd61, working tree
     - clock tree
     - 0
     - 0
     - -7.3
     - not run
     - not run
     - not recorded
     - not recorded
   * - `first route <first_route.rst>`_
     - 7e8dd61, working tree
     - detailed route
     - 0 (global routes)
     - 0
     - +5.0 (global routes)
     - 0
     - 494, and 216 at the notch
     - not recorded
     - not recorded
   * - `route with M5 kept off the register file pins <first_route.rst>`_
     - c28c757
     - final, extracted
     - 0 (worst +14.3)
     - 0
     - +5.4
     - 0
     - 0, and 216 at the notch
     - 142,101, and 6,630 taps
     - 18,895
   * - `first whole sign-off run <signoff_first.rst>`_
     - 9431633
     - sign-off, FAIL
     - +21.8 (sign-off, SS)
     - 0
     - +4.9 func (FF), -43.1 shift (SS)
     - 0
     - 0 router, 0 DRC
     - 142,101, and 6,630 taps
     - 18,895
   * - `port buffers, SRAM taps within 120 um <signoff_first.rst>`_
     - 50f1995
     - final, extracted
     - 0 (worst +12.0)
     - 0
     - +5.9
     - 0
     - 0, and 216 at the notch
     - 140,946, and 6,630 taps
     - 18,847
   * - `notch obstructions set back 0.5 um <power_grid.rst>`_
     - 17d3333
     - final, extracted
     - 0 (worst +12.0)
     - 0
     - +5.9
     - 0
     - 0, and 216 at the notch (432 before)
     - 140,946, and 6,630 taps
     - 18,847
   * - `wider power straps, whole-bump feeds <power_grid.rst>`_
     - 0761d1f, without the M9 offset
     - sign-off placement, grid, macros, routing, slack and ir
     - +11.2 (sign-off, SS)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0, and 216 at the notch
     - not recorded
     - 18,939
   * - `second whole sign-off run <signoff_second.rst>`_
     - fd0d64b layout, 93e519e checkout
     - sign-off, PASS
     - +10.6 (sign-off, SS)
     - 0
     - +6.3 func (FF), +6.3 shift (FF)
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 142,070
     - 18,939
   * - `B0 ECO, every end near the 5 ps margin padded <eco_b0.rst>`_
     - 31b7953, working tree
     - B0 ECO, routed and extracted
     - 0 (worst +13.0)
     - 0
     - +8.3 (B0's 10 ps)
     - not run (incremental)
     - 0, and 216 at the notch
     - 3,054 added
     - not recorded
   * - `B0 ECO, only ends under the margin <eco_b0.rst>`_
     - 31b7953
     - B0 ECO, routed and extracted
     - 0 (worst +13.0)
     - 0
     - +5.1 (B0's 10 ps)
     - not run (incremental)
     - 0, and 216 at the notch
     - 158 added, 142,228
     - 18,948
   * - `B0 whole sign-off run <eco_b0.rst>`_
     - 31b7953
     - sign-off, PASS
     - +10.6 (sign-off, SS)
     - 0
     - +3.8 func (FF), +3.8 shift (FF), at 10 ps
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 142,228
     - 18,948
   * - `third whole sign-off run, A0 and B0 <signoff_third.rst>`_
     - 1600195
     - sign-off, PASS (A0 and B0)
     - +10.6 A0, +10.6 B0 (sign-off, SS)
     - 0
     - +6.3 A0 at 5 ps, +3.8 B0 at 10 ps (FF)
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 142,070 A0, 142,228 B0
     - 18,939 A0, 18,948 B0
   * - `release 1.0 sign-off run, A0 and B0, with the release bars <release_1_0.rst>`_
     - f3db4da
     - sign-off, PASS (A0 and B0)
     - +10.6 A0, +10.6 B0 (sign-off, SS)
     - 0
     - +6.3 A0 at 5 ps, +3.8 B0 at 10 ps (FF)
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 142,070 A0, 142,228 B0
     - 18,939 A0, 18,948 B0
   * - `release 1.0 enable screen <c0_implementation.rst>`_
     - 31d14c7 (release 1.0 layout)
     - final, extracted
     - enables: filter +42.7 to +130.3, index +124.0
     - 0
     - not read
     - not run
     - not run
     - not recorded
     - not recorded
   * - `C0, first route <c0_implementation.rst>`_
     - 21b3a71
     - final, extracted
     - 0 (flow's timer)
     - 0
     - +5.6 at 10 ps
     - 0
     - 0, and 216 at the notch; 9 transition misses (147.6 ps)
     - not recorded
     - not recorded
   * - `C0, post-route repair in rounds <c0_implementation.rst>`_
     - working tree after 21b3a71
     - post-route repair
     - 0 (flow's timer)
     - 0
     - not read
     - not run
     - 42 in round 4 of 5; misses 9, 6, 11, 13
     - not recorded
     - not recorded
   * - `C0, transition margin at global route <c0_implementation.rst>`_
     - 1c77bda
     - final, extracted
     - 0 (flow's timer)
     - 0
     - +5.2 at 10 ps
     - 0
     - 0, and 216 at the notch
     - 144,675
     - 19,138
   * - `C0 whole sign-off run with --record <release_1_1.rst>`_
     - 1c77bda layout, b96451f checkout
     - sign-off, PASS (28 checks)
     - +20.4 (sign-off, SS)
     - 0
     - +0.5 func (FF), +0.5 shift (FF), at 10 ps
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 144,675
     - 19,138
   * - `C0 release run, make signoff in a fresh clone <release_1_1.rst>`_
     - 087d0af
     - sign-off with the release bars, PASS (29 checks)
     - +20.4 (sign-off, SS)
     - 0
     - +0.5 func (FF), +0.5 shift (FF), at 10 ps
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 144,675
     - 19,138
   * - `C0 DRC at the notch, seed 38 whole <release_1_1.rst>`_
     - 1c77bda layout
     - ``--only drc --seed 38``, PASS
     - not run
     - not run
     - not run
     - not run
     - 0 judged; 164 stock markers near the edge
     - not recorded
     - not recorded
   * - `C0's RTL on a new machine, reference <c1_implementation.rst>`_
     - d90e2ec
     - final, extracted
     - 0 (flow's timer)
     - 0
     - +5.24 at 10 ps
     - 0
     - 0, and 216 at the notch
     - not recorded
     - not recorded
   * - `C1 RTL, masks inside the units <c1_implementation.rst>`_
     - working tree before 26681ad
     - final, extracted
     - -8.4 (flow's timer)
     - -108.4
     - +5.14 at 10 ps
     - 0
     - 0, and 216 at the notch; 15 transition misses at SRAM taps (121.9 ps)
     - not recorded
     - not recorded
   * - `C1 RTL, masks at the top, earlier synthesis script <c1_implementation.rst>`_
     - 26681ad
     - final, extracted
     - 0 (flow's timer)
     - 0
     - +5.63 at 10 ps
     - 0
     - 0, and 216 at the notch; 22 transition misses on clock nets (132.3 ps)
     - not recorded
     - not recorded
   * - `C1, synthesis with ideal clock latency <c1_implementation.rst>`_
     - b936350
     - final, extracted
     - 0 (flow's timer)
     - 0
     - +5.12 at 10 ps
     - 0
     - 0, and 216 at the notch
     - 138,997
     - 18,972
   * - `C1, sign-off slack and electrical only <c1_implementation.rst>`_
     - b936350 layout
     - ``--only slack,electrical``, PASS
     - +22.1 (sign-off, SS)
     - 0
     - +2.5 func and shift (FF), at 10 ps
     - not run
     - not run
     - 138,997
     - 18,972
   * - `C1 whole sign-off run with --record <c1_implementation.rst>`_
     - b936350 layout, ff9d751 checkout
     - sign-off, PASS (28 checks)
     - +22.1 (sign-off, SS)
     - 0
     - +2.5 func (FF), +2.5 shift (FF), at 10 ps
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 138,997
     - 18,972
   * - `C1 release run, make signoff in a fresh clone <c1_implementation.rst>`_
     - b1dd3eb
     - sign-off with the release bars, PASS (29 checks)
     - +22.1 (sign-off, SS)
     - 0
     - +2.5 func (FF), +2.5 shift (FF), at 10 ps
     - 0
     - 0 router (and 216 at the notch), 0 DRC
     - 138,997
     - 18,972

``signoff.csv`` is written by the sign-off command with ``--record`` and
holds the figures of the last whole run of each configuration: ``vrp``
(A0) and ``vrp_b0`` of release 1.0, ``vrp_c0`` of release 1.1, and
``vrp_c1``.

Testbench and mutant runs are recorded in `mutants.rst <mutants.rst>`_.
