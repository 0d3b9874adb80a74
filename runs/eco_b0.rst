B0 hold and transition ECO
==========================

The B0 stepping raises the hold uncertainty from 5 to 10 ps (60 ps between
``clk`` and ``lite_clk``) and lowers the transition limit from 160 to
120 ps on every net. ``make b0`` runs ``eco/b0.tcl`` on the routed A0
database of commit fd0d64b, with ``constraints/vrp_b0.sdc`` read after the
mode's own file. The figures below are the ECO's own timer on the flow's
extraction, both corners loaded.

A0 under B0's constraints
-------------------------

A0 was repaired to B0's figures, so it already meets them::

    slow setup 13.04 hold 10.10
    fast setup 186.91 hold 1.47
    hold endpoints 0
    slew pins 0
    capacitance pins 0

The worst transition at sign-off on A0 was 107.3 ps (SS), under the new
120 ps limit. The 147 ends with less than 5 ps of hold slack at FF are 139
scan inputs (``SI``, fed straight from the previous flop of the chain) and
8 data inputs, all inside ``clk``.

First run: nothing to repair
----------------------------

With a hold margin of 0 the ECO finds no end to repair and writes the A0
layout unchanged. The sign-off frozen check cannot judge that layout, and
stops with an error, not a verdict::

    ERROR frozen       0 of 1 items passed, 36 s
            error run: frozen.start is the final layout itself

That run also left B0 with the 1.5 ps of hold slack that A0 has over
10 ps, where every repair of the A0 flow keeps 5 ps over the uncertainty
that it is given. The margin of the ECO was set to the flow's 5 ps.

Second run: every end near the margin padded
--------------------------------------------

With the 5 ps margin and the repair's default, which also pads ends that
meet the margin narrowly, the ECO added 3,054 hold buffers (HB1xp67) for
the 147 ends under the margin. 2,449 of them drive scan inputs. The worst
FF hold slack went to +8.3 ps, the router closed with only the 216 notch
markers, and no A0 cell moved. The count is 2.05% of the instances, most
of the 3% that the ECO may add, for ends that were never short of hold.

Third run: only the ends under the margin
-----------------------------------------

``repair_timing -hold_missed_only`` limits the repair to ends that miss
the margin. Every A0 cell is locked, so only the new cells are placed, and
``-skip_cell_moves -skip_placing_again`` keep the repair from moving any
other cell or changing the clock tree. The wires of the 316 nets that
reach a new cell are removed and routed again::

    eco: 147 hold endpoints under 5 ps, 0 electrical misses
    eco: 316 nets to route again
    eco route: violations 0; notch 216
    eco: start cells 148726; added 158 0.106%; resized 0 0.000%; moved 0 0.000%; removed 0 0.000%
    eco end: slow setup 13.04 hold 11.31; fast setup 186.91 hold 5.08; hold endpoints 0; ...

The detailed route of the changed nets took 11 seconds. The fill is taken
out before the repair and put back after the route, so the fill cells
differ from A0's. The start cells counted include taps and exclude fill.

=================================  ===========  ===========  ===========
Figure (ECO's timer)               A0           B0, run 2    B0, run 3
=================================  ===========  ===========  ===========
hold slack, FF, 10 ps              +1.47 ps     +8.30 ps     +5.08 ps
hold slack, SS, 10 ps              +10.10 ps    +19.76 ps    +11.31 ps
setup slack, SS                    +13.04 ps    +13.03 ps    +13.04 ps
hold buffers added                 (6,869)      3,054        158
A0 cells moved or resized          (none)       0            0
router violations, notch apart     0            0            0
=================================  ===========  ===========  ===========

The third run is the ECO that ``make b0`` runs. ``make b0-measures`` on it
gives 7,027 hold buffers, 449 um² or 2.37% of the cell area (A0: 6,869,
2.32%), SLVT 1.9% of cells, and 61.0% utilization over the L.
