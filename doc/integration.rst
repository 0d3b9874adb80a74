Integration notes
=================

These notes are for the core top that instantiates ``vrp``. The ports and
their behaviour are in the Interface chapter.

Clocks
------

``lite_clk`` is ``clk`` divided by two at the core top. Its rising edges must
coincide with every second rising edge of ``clk`` at the block's pins, within
50 ps. The block times every path between the two clocks synchronously and
allows exactly that skew (50 ps of extra setup and hold uncertainty on those
paths), so a larger skew at the pins is not covered by its sign-off.

In ``shift`` mode both clock pins carry the tester clock (10 ns) and
``scan_en`` is 1. The block has 16 scan chains, ``scan_in[i]`` to
``scan_out[i]``. Chain 15 holds the ``lite_clk`` flops, and the others the
``clk`` flops, so no chain crosses clocks. The kit's scan flops have only an
inverted output, so a chain inverts the data when it holds an odd number of
flops; the flush test of the core top must allow for it.

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous and act through a two-flop
synchronizer each. Assert ``rst_n`` only together with the core's L1D, load
unit and L2 queue, which must not return a fill or a credit for a request
made before the reset. After ``rst_n`` rises, the core ports stay not ready
for the two synchronizer edges and the 64-cycle filter sweep. ``lite_rst_n``
may be asserted alone at any time without disturbing traffic.

Outline and pins
----------------

The block is an L: a 4:3 box with its north-east corner notched by 40% of
the width and 45% of the height, which the core's data TLB takes. No cell,
wire, pin or strap of the block lies in the notch. Signals use M1 to M7; M8
and M9 carry only the power mesh.

==================================  ==========================================
Edge                                Ports
==================================  ==========================================
west                                index line
south                               miss request, fill return, ``clk``, ``rst_n``, scan
north, west of the notch            micro-op, scatter insert and retire
east, below the notch               completion
inner vertical edge of the notch    AXI4-Lite, ``lite_clk``, ``lite_rst_n``
==================================  ==========================================

Every port is driven or loaded at the block edge by one register through a
buffer, except that a valid or ready output also passes the gate of its
domain's internal reset (Interface, Handshakes). The input and output
budgets assumed for the neighbours are those of the Interface chapter's port
tables; they count from the mean clock arrival at the block's port
registers.

Power
-----

The supply is taken from the core's bumps above the block on M9, each rail
on a 40 um pitch, each feed a 10 um square. The block's drop figure assumes
VDD bumps centred at (10 + 40i, 10 + 40j) um and VSS bumps at
(30 + 40i, 30 + 40j) um from the die's south-west corner, which gives each
rail 29 bumps over the L; a bump map that leaves either rail with fewer
needs the drop analysis run again. The static drop inside the block
is held to 3% of the supply with the SRAMs at 1.5 mW per 64x28, 3 mW per
128x64 or 64x64 and 6 mW per 64x256. That figure is the block's own share:
the drop of the core's grid down to the bumps comes on top, so the core top
must budget the sum.

Configuration
-------------

After each core reset the block copies ``CREDITS`` from the AXI4-Lite
registers. The count must not exceed the L2 queue's entries for each
channel, and the full rate needs as many as the L2's credit return delay
requires (Interface, Throughput and latency). A change of ``CREDITS`` takes
effect only through ``CONTROL.apply``, which waits until the block is empty.

Steppings and views
-------------------

Release 1.1.1 delivers one routed database, stepping C1, timed with 10 ps
of hold uncertainty and 120 ps of transition on every net. It replaces
release 1.1's C0, whose port valids and readies could still be high in the
first cycle of an internal reset. It has release 1.0's outline, pins and
SRAM places, so the top's floorplan serves it unchanged. Its clock tree is
built anew, so the top must balance its clock to C1's own insertion
(Specification, Clock trees, and the release record), not to C0's.
``make handoff`` writes its views: LEF, Liberty for the slow and fast
corners (each written in a session of its own, without the block's own port
drivers and loads), netlist, SPEF, GDS, and the SDC of each mode at each
corner. Each SDC is written from the final layout's timing at its corner and
needs no other file: the port budgets name the register whose clock
arrival is nearest the mean of the port registers at that corner
(``-reference_pin``), which is the netlist's own, as sign-off timed them.
C0's views are built from commit 087d0af and release 1.0's A0 and B0 views
from commit f3db4da (Release notes).

Every SRAM clock is gated inside the block, and every gate passes the clock
while ``scan_en`` is 1, so the top's scan and clock control need nothing
new. The block's power now follows its traffic: the SRAMs draw their clock
power only in the cycles that use them, and the filter SRAMs none in
gather-only traffic.

A top that times the block flat, with its own parasitics at the boundary,
should read hold on the boundary registers again there rather than take the
block's own margins (release record) as its own.

The LEF is the 273.24 × 205.20 um bounding box, and its obstructions cover
the notch on every layer from the wells up to M9. The kit's technology file
defines no overlap layer, so the view cannot describe the L. The top must
take the notch's corner, x from 164.16 um and y from 113.40 um, off the
block's obstruction before it places the data TLB there.
