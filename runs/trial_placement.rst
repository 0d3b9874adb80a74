Trial placement
===============

The LANES = 8 netlist was taken through floorplan, scan swap, power grid,
global placement, chain stitching, detailed placement and repair at
commit b860cda (``make place``, six threads, then ``make check-floorplan``).

Outline
-------

A first floorplan with the plan's outline (245 x 184 um box, 98 x 83 um
notch) met timing but was 74.7% full over the L, because the placed
standard cells take about 18,200 um2 against the plan's 13,000. The
outline is now derived from the measured area at 60% over the L with the
4:3 box and the 40% by 45% notch: 273.24 x 205.20 um with a
109.08 x 91.80 um notch. It will be set again from the frozen RTL.

In the plan's arrangement of the south-east arm (bank columns facing each
other), 59% of the cells connected to filter bank 2 were placed behind it,
away from the inner corner. Filter banks 2 and 3 and the four map SRAMs now
face west, toward the inner corner and the completion logic; the
north-west banks, the index buffer and the miss table keep the plan's
facing pairs.

Results
-------

==========================================  ===================================
Utilization over the L                      59.8% (49.1% over the box)
Placed cells                                136,846 (6,630 taps, 9,635 buffers)
Standard-cell area                          18,215 um2 (movable)
SLVT share                                  13.3%
Setup at the slow corner, ideal clocks      WNS 0, TNS 0
Worst register path                         +14 ps
Congestion estimate                         routable; worst spot 118% beside
                                            the index SRAMs, 3% of the die over 100%
Scan                                        15 chains of 1,278 to 1,292 clk flops,
                                            one chain of 94 lite_clk flops
Floorplan check                             0 failures
==========================================  ===================================

The worst register path runs inside completion, from the read-ahead row
counter (``u_complete.row_read``) through the row reservation logic to
``u_complete.rows_reserved``, 29 cells deep. It meets with 14 ps; it is the
first path to watch once the clock tree adds skew.

Not run at this stage: clock tree, hold, routing, parasitics.
