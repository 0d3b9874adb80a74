Trial synthesis and the choice of LANES
=======================================

The full RTL at commit 21faed1 was synthesized at 900 ps against the
functional SDC at the slow corner, LVT first with SLVT allowed, registers
kept by name (``make synth LANES=16 BUILD_DIR=build/vrp-lanes16`` and
``make synth``).

=======  ========  =========  ===========  =====  ==========================
LANES    Cells     Registers  Area (um2)   SLVT   Worst slack (estimate)
=======  ========  =========  ===========  =====  ==========================
16       124,788   21,294     25,986       11.1%  -106 ps before repair
8        105,191   19,447     23,379       9.4%   -90 ps before repair
=======  ========  =========  ===========  =====  ==========================

The sign-off machine holds about 110,000 synthesized cells in one level, so
LANES = 16 does not fit and LANES = 8 is taken; it is also the nearer of the
two to the planned 80,000 instances. The RTL default of ``vrp`` is LANES = 8.
The slacks are synthesis estimates with ideal clocks and fan-out wires
before sizing, which placement repair then closed (trial placement).

The miss table is the largest unit (about 38,000 cells in a trial of the
unit alone, 5,200 registers), followed by the filter (about 22,000) and the
coalescer (15,000 at LANES = 8, 30,000 at 16). The planned 80,000 assumed a
smaller miss table; its per-entry state in flops (allocated, requested,
filled, held, named and the last-reference order number for 256 entries,
plus the free bitmaps and the 16-entry held table) is where the difference
lies. Nothing was removed to reach a size.
