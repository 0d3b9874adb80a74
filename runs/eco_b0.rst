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

Whole sign-off run of B0
------------------------

The third run's layout went to the whole sign-off run,
``signoff run signoff/vrp_b0.toml -j 8 --record``, from a clean checkout of
commit 31b7953 with the same build folder, with nothing else running. It
started at 21:29 and took 2 hours 48 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  size         2 of 2 items passed, 146 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 233 s
    PASS  placement    4 of 4 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  crossings    3 of 3 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  frozen       7 of 7 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 1214 s
    PASS  mutants      2 of 2 items passed, 1473 s
    PASS  lvs          7 of 7 items passed, 1474 s
    PASS  rtl          6 of 6 items passed, 1618 s
    PASS  grid         7 of 7 items passed, 1956 s
    PASS  power        4 of 4 items passed, 2572 s
    PASS  drc          3 of 3 items passed, 2968 s
    PASS  macros       19 of 19 items passed, 3113 s
    PASS  electrical   13 of 13 items passed, 3173 s
    PASS  parasitics   3 of 3 items passed, 3183 s
    PASS  slack        36 of 36 items passed, 3189 s
    PASS  corners      11 of 11 items passed, 3189 s
    PASS  ir           2 of 2 items passed, 3304 s
    PASS  exceptions   3 of 3 items passed, 9947 s
    PASS  clocks       16 of 16 items passed, 9948 s
    PASS  constrained  19 of 19 items passed, 9948 s
    PASS  sdc          23 of 23 items passed, 9949 s
    PASS  routing      5 of 5 items passed, 10067 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrp_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held every item (ports, clock tree, logic, placement,
pins, pin order, outline) with 0 changes, and gave 158 cells added, none
removed, resized or moved, and 318 nets rerouted. Fill is not counted.

==========================  ==========================  ==========================
Figure (sign-off)           A0, second whole run        B0
==========================  ==========================  ==========================
hold slack, FF              +6.3 ps (5 ps)              +3.8 ps (10 ps)
hold slack, TT              +12.1 ps (5 ps)             +8.4 ps (10 ps)
hold slack, SS              +14.9 ps (5 ps)             +12.0 ps (10 ps)
setup slack, SS             +10.573 ps                  +10.612 ps
worst transition, SS        107.3 ps (at most 160)      107.3 ps (at most 120)
drop, VDD and VSS           2.37%, 2.51%                2.37%, 2.51%
power at TT, workload       206.9 mW                    206.9 mW
placed cells, cell area     142,070, 18,939 um²         142,228, 18,948 um²
added, moved                (start)                     0.11%, 0%
==========================  ==========================  ==========================

The worst B0 hold path at FF is a scan path inside ``clk``,
``u_miss_table.miss_id[7]`` to the scan input of
``u_miss_table.write_index[12]``. Sign-off's worst FF hold slack is 1.3 ps
below the ECO's own worst (+5.1 ps), so part of the margin went to the
difference between the two timers, which is what it was kept for. The
record rows of ``vrp_b0`` in
``runs/signoff.csv`` are this run's.

The project's own scripts on B0's netlist, ``make b0-scan-flush b0-xcheck``
(commit after 31b7953, same layout): every chain shifts its pattern through
(15 chains of 1,289 to 1,292 flops and chain 15 of 94, 3,897 shifts,
``SCAN PASS``), and no control output is unknown in the 200 cycles after
reset (``XCHECK PASS``). The hold buffers on the scan inputs leave the chain
lengths as they were.

Not covered here: the run's notes on the typical-only SRAM views, the
SRAM power figures, the rule deck's windows and the LVS without a device
deck stand as they do for A0 (second whole sign-off run).
