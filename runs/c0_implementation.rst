C0 implementation
=================

C0 is the release 1.0 RTL with a clock gate on each of the 32 SRAM clock
pins, implemented from synthesis on the release 1.0 outline, pins, macro
places, power grid and floorplan scripts, and timed from placement on with
the update's 10 ps of hold uncertainty and 120 ps of transition.

Enable screen on release 1.0
----------------------------

A clock gate needs its enable about 100 ps before the SRAM needs ``ce``, so
every SRAM enable was timed on the routed release 1.0 database (commit
31d14c7, whose RTL, constraints and layout scripts are those of f3db4da)
with its extracted parasitics, at the slow corner (``make enables``):

=================================  ======================  ====================================
Pins                               Setup slack             Worst start point
=================================  ======================  ====================================
filter ``ce_in``, 16               +42.7 to +130.3 ps      the bank's ``write_set`` and the
                                                           ways' own read data
index buffer ``ce_in``, 4          +124.0 to +187.9 ps     ``hold_valid[0]``
element map ``wen_in``, 4          +294.2 to +438.1 ps     ``map_valid``, ``map_lane_valid``
miss table and map ``ren_in``,     +557.3 ps or more       ``pick_valid``, ``fetch_valid``,
``wen_in``, 6                                              ``write_valid``
=================================  ======================  ====================================

The filter's exact enable runs through the ways' read data and the
arbitration, and fails the screen at 14 of 16 pins. The index buffer's
passes it with about 24 ps left once the gate's cost is taken off. Both
gates therefore take a superset of their access from flops (Specification,
SRAM clocks). The miss table and element map gates take the exact enables.

First route
-----------

Commit 21b3a71. Synthesis gave 105,543 cells beside the SRAMs, 133 more than release 1.0:
the 32 gates, the filter's four ``pending_seen`` flops and the enables'
logic. The clock-tree script measured 90.8 ps through the first tap buffer
and gate, and the SRAM pins came out 28.5 to 55.1 ps ahead of their
registers at the slow corner (46.6 ps on average). The flow's timing after
extraction met setup, with +5.56 ps of hold over the 10 ps uncertainty, but
nine nets broke the 120 ps transition limit::

    _138502_/Y                            120.00  147.63  -27.63 (VIOLATED)
    _133886_/Y                            120.00  144.56  -24.56 (VIOLATED)
    _140210_/Y                            120.00  139.76  -19.76 (VIOLATED)
    ...
    u_idx_buffer.u_bank0_hi.u_ram/wd_in[214]  120.00  122.39   -2.39 (VIOLATED)

Each is a write data net of ``u_bank0_hi``, an AO32x2 driving 55 to 73 um
of wire to one pin of the SRAM's dense M4 pin edge. The global-route
estimate had them under the limit, and release 1.0 did not see them
because A0's limit was 160 ps and B0's ECO repaired them.

Post-route repair
-----------------

A stage after routing (``flow/route_eco.tcl``) extracts the routed layout,
repairs transition and hold with new cells while every routed cell is
locked, and routes only the touched nets again. In rounds, it did not
converge: each round's buffers are estimated until the next round extracts
them, and the routes laid again near the pin edge came out longer.

==========================  ==================================================
Setting                     Misses after each round
==========================  ==================================================
3 rounds, 20% under limit   9, 2, 1, and one at 137.4 ps left after the last
5 rounds, 25% under limit   9, 6, 11, 13, and 42 router violations in round 4
==========================  ==================================================

Transition margin at global route
---------------------------------

Commit 1c77bda repairs transition 20% under the limit on the global
routes, where every net can still be buffered and routed from the start.
That resized 210 cells and added 54 buffers on 50 nets. After detailed
routing no transition or hold miss was left, so the post-route stage added
nothing, and it stays in the flow for any later change.

=======================================  ===========================  ===========================
Figure (flow's own timing, extracted)    first route                  margin at global route
=======================================  ===========================  ===========================
setup, slow corner                       met                          met
hold over 10 ps, worst corner            +5.56 ps                     +5.24 ps
transition misses at 120 ps              9 (worst 147.6 ps)           0
router violations                        0, and 216 at the notch      0, and 216 at the notch
cells with logic (``make measures``)     not recorded                 144,675
SLVT share                               not recorded                 6.7% of cells
hold buffers                             not recorded                 9,836, 3.44% of cell area
SRAM lead at the slow corner             28.5 to 55.1 ps, mean 46.6   28.5 to 55.1 ps, mean 46.6
worst clock gate enable, slow corner     not recorded                 +220.4 ps
=======================================  ===========================  ===========================

Equivalence of the final netlist with the RTL, the scan flush through all
16 chains and the four-state reset check passed on this layout.
