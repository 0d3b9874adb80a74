Clock trees and the SRAM clocks
===============================

The trees were built on the placed LANES = 8 design (``make cts``), with
19,364 register clock pins on ``clk`` and 94 on ``lite_clk``. The tree
builder took LVT buffers from BUFx4f to BUFx16f under a BUFx24 root, clock
wires estimated on M5 and a slew aim of 75 ps at the slow corner, and gave
``clk`` 285 to 293 ps of insertion with 8 ps of skew by its own estimate. The figures below
come from the flow's own clock report (``reports/*_clocks.txt``), which
takes each pin's arrival midway between early and late, as sign-off does.

SRAM clock pins
---------------

The 32 SRAM clock pins are taken off ``clk`` before the tree is built and
hung on it afterwards. The first attempt put each pin behind a BUFx4f on the
tree net whose arrival was 50 ps plus an assumed 22 ps for the buffer ahead
of the registers that feed the SRAM. The SRAMs then came out late instead of
early::

    sram slow  lead mean -10.8, min -27.2, max 2.0 ps
    -7.32   slack (VIOLATED)   u_idx_buffer.u_bank1_hi.u_ram/wd_in[70], fast corner

The BUFx4f takes 40 ps at the fast corner to drive the 25 fF clock pin, and
the chosen nets were far from some SRAMs. Choosing the tap by measurement,
in rounds, exposed two further faults. Setup repair reshaped the tree
afterwards (the ``clk`` insertion rose from 257 to 372 ps), and taps with
long wires loaded upper tree nets (152 ps of slew at ``clkbuf_4_9_0_clk/A``,
port registers 45.5 ps from the mean against a 45 ps bar).

The stage now drives each SRAM clock pin from a BUFx12f beside it, fed by a
BUFx4f that sits at the input of a tree buffer and shares its net, so the
tree sees one small input per SRAM pin. Taps lie within 40 um of the pin,
or within 80 or 120 um where no nearer one comes within 10 ps of the
wanted arrival; the BUFx4f drives the wire between the two. Each pin is
measured against its feeding registers in up to six rounds and moved to an
earlier or later tap by its miss, then returned to the best tap it met. A
pin that stays more than 8 ps off gets a smaller driver or a larger tap
buffer. The trees, the SRAM buffers and the ``lite_clk`` pad are then held
with ``set_dont_touch``, so that the repairs keep them as measured. Before
the wider reach, the four element-map SRAMs at the east edge found no early
enough tap and ran up to 32 ps behind their registers.

``lite_clk`` pad
----------------

``lite_clk`` has a two-level tree with 90 ps of insertion, which clocked
its crossing registers 203 ps ahead of ``clk``'s (136 ps at the fast corner). BUFx4f cells are added at its root until one more would not bring
the larger of the slow and fast gaps at the crossing registers down. The
pad cells scale between corners more than the ``clk`` tree's wires do, so
the two corners fall on either side of zero. Thirteen buffers were placed.

Results
-------

Measured on the final database with extracted parasitics. The first
column is the first attempt, measured after its repairs on the trial
placement.

==========================================  ===============  ===============================
Figure                                      First attempt    Final (slow / fast)
==========================================  ===============  ===============================
``clk`` insertion, mean                     257 / 161 ps     286 / 175 ps
``clk`` skew over all registers             35 / 25 ps       31 / 22 ps
``clk`` port registers, farthest from mean  15 / 10 ps       17 / 12 ps (bar 45)
``lite_clk`` insertion, mean                268 / 154 ps     289 / 168 ps
``lite_clk`` skew                           0.7 / 0.8 ps     0.9 / 1.6 ps
``clk`` minus ``lite_clk`` at crossings     -15 to 10 ps     -9 to -7 / 3 to 6 ps (bar 30)
SRAM clock lead over feeding registers      -27 to 2 ps      37 to 58, mean 49 / 23 to 37 ps
Hold buffers                                5,288            6,542 (415 um2, 2.2% of cells)
Worst hold slack (5 ps uncertainty)         -7.3 ps          +5.9 ps
==========================================  ===============  ===============================

The leads shrink to about 65% at the fast corner, where the SRAMs' 50 ps
hold time stays fixed. Hold repair covers the rest with a
5 ps margin on top of the SDC's 5 ps, for the B0 stepping's 10 ps.

Not checked here: clock slew at the typical corner (sign-off's 60 ps bar),
which the flow does not load.
