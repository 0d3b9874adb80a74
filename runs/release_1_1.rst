Release 1.1 sign-off runs
=========================

Release 1.1 is stepping C0 (``runs/c0_implementation.rst``): the release
1.0 RTL with a clock gate on each of the 32 SRAM clock pins, implemented
from synthesis and timed with the update's 10 ps of hold uncertainty and
120 ps of transition. Its layout is that of commit 1c77bda, which the later
commits leave unchanged.

Runs
----

====================================  ================================================================
Run                                   What it did
====================================  ================================================================
record run                            ``signoff run signoff/vrp_c0.toml --record -j 8`` in the working
                                      tree of commit b96451f, on the layout that ``make`` built there;
                                      renewed the ``vrp_c0`` rows of ``runs/signoff.csv``
clean-clone rebuild                   ``make gds`` in a fresh clone of b96451f rebuilt the same
                                      synthesized netlist and the same final DEF, byte for byte
CI, clean clone, empty home folder    ``.ci/run`` on a clone of b96451f: passed, 34 minutes
release run, first                    ``make signoff`` in a fresh clone of 8baf94d with the release
                                      bars: ``SIGNOFF PASS``, 97 minutes; the lock check found no
                                      locked copy of the specification beside the clone (N/A)
release run                           ``make signoff`` in a fresh clone of 087d0af beside the
                                      project, with the release bars: ``SIGNOFF PASS``, 29 checks
                                      with the lock, 104 minutes; then ``make view-ranges`` there
DRC draws at the notch                ``--only drc --seed N`` for seeds 1 to 49, each with its own
                                      ``--out``; seeds 15, 14, 8 and 38 run whole
====================================  ================================================================

The first whole run with ``--record`` was killed by the kernel's
out-of-memory handler after 70 minutes, while a CI run of the same commit,
a path report and DRC draws ran beside it. Its 21 finished checks had all
passed, with the figures below. The record run that followed ran alone,
except for a rebuild of the layout in a clean clone in its first minutes.

Verdicts
--------

::

    SIGNOFF PASS vrp_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=132.09 setup_slack_ns=0.020422 hold_slack_ns=0.000466 synth_cells=105543
             die_area_um2=56069 cell_area_um2=19138 wire_length_um=1.1114e+06
             bench_index_rate_pct=100 bench_miss_latency_cycles=9 timed_endpoints=82856

The release run, in a fresh clone of 087d0af, built C0 from the RTL
(its synthesized netlist and final DEF equal the record layout's, byte for
byte), ran the project's own scripts, and then ``signoff run
signoff/vrp_c0.toml --release -j 8``, alone on the machine::

    SIGNOFF PASS vrp_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_index_rate_pct=100 bench_cycles=4973 bench_miss_latency_cycles=9
             synth_cells=1.0554e+05 die_area_um2=56069 core_area_um2=55040 cell_area_um2=19138
             wire_length_um=1.1114e+06 power_mw=132.09 period_ns=0.9 setup_slack_ns=0.020422
             hold_slack_ns=0.000466 timed_endpoints=82856 exceptions=6 excepted_endpoints=8
             max_delays_ns=0.9

The lock check found none of the 9 locked files missing or changed, and no
pending row outside the locked list. The record check compared all 16
recorded figures with ``runs/signoff.csv`` and each repeated exactly. The
whole ``make signoff`` took 104 minutes, of which the port audit behind
the exceptions, clocks, constrained and sdc checks ended at 5,520 s and the
routing check at 5,831 s. The first release run, of 8baf94d in a clone
elsewhere, gave the same verdict and figures in 97 minutes, with the lock
check not applicable there, since no locked copy stood beside that clone.

The record run took 109 minutes; the port audit behind the exceptions,
clocks, constrained and sdc checks was most of it (it ended at 6,118 s).
The goals check held four goals: the index rate, the miss latency, the die
area and power (132.1 of at most 150 mW). The record check wrote the 16
figures to ``runs/signoff.csv`` and compared nothing, as a record run
does.

The project's own scripts passed on the same layout: the floorplan and scan
check, the scan flush through all 16 chains (``SCAN PASS``), the
four-state reset check (``XCHECK PASS``), equivalence of the final netlist
with the RTL, the SRAM clock checks in two and four states and their three
planted faults, the measures, and the router-marker checks (0 violations,
216 markers at the notch, as listed).

Against release 1.0
-------------------

===================================  ===============================  ===============================
Figure                               Release 1.0 (A0, B0)             Release 1.1 (C0)
===================================  ===============================  ===============================
setup slack, SS                      +10.573 ps, +10.612 ps           +20.422 ps
hold slack, FF                       +6.315 ps at 5 ps, +3.824 ps     +0.466 ps at 10 ps
                                     at 10 ps
hold slack, SS                       +14.880 ps, +11.989 ps           +11.129 ps
worst path into ``lite_clk``         +102.3 ps                        +119.8 ps
registers, SS
worst transition, SS                 107.3 ps                         116.5 ps (limit 120 ps)
static IR drop, VDD and VSS          2.37%, 2.51%                     1.40%, 1.45%
power, TT, workload run              206.9 mW                         132.1 mW
synthesized cells                    105,410                          105,543
placed cells with logic              142,070, 142,228                 144,675
SLVT share                           1.9%                             6.7%
hold buffers                         2.32%, 2.37% of cell area        3.44% of cell area
SRAM lead, SS                        34 to 60 ps, mean 46             28.5 to 55.1 ps, mean 46.6
``clk`` insertion and skew, SS       284.8 ps, 30.4 ps                280.9 ps, 29.2 ps
wire length                          1,065,440 um                     1,111,400 um
===================================  ===============================  ===============================

Release 1.0's A0 was timed with 5 ps of hold uncertainty and repaired to
B0's figures; C0 is timed with 10 ps throughout. The SLVT share and hold
buffers rose because C0 is repaired to 120 ps of transition and 10 ps of
hold from placement on, on a larger set of nets than B0's ECO touched.

Power
-----

Power is sign-off's, at the typical corner on the workload run, split by
``make power-groups`` from each run's ``power/instances.tsv``. Release
1.0's split comes from a ``--only power`` run on A0 rebuilt from f3db4da
for this comparison, which gave the same 206.9 mW as its release run. The SRAM
rows rest on typical-only views and the limits' fixed figures, so they
are estimates.

=====================  ===========  ===========  ===========
Group                  1.0 (A0)     1.1 (C0)     Change
=====================  ===========  ===========  ===========
SRAMs (estimate)       161.9 mW     86.7 mW      -75.2 mW
clock network          10.6 mW      10.2 mW      -0.4 mW
sequential             22.3 mW      22.5 mW      +0.2 mW
combinational          8.5 mW       9.0 mW       +0.5 mW
leakage                3.6 mW       3.7 mW       +0.1 mW
total                  206.9 mW     132.1 mW     -74.8 mW
=====================  ===========  ===========  ===========

=====================  ===========  ===========  ===========
Unit                   1.0 (A0)     1.1 (C0)     Change
=====================  ===========  ===========  ===========
filter                 80.4 mW      33.4 mW      -47.0 mW
element map and        38.5 mW      26.2 mW      -12.3 mW
completion
index buffer           37.6 mW      31.4 mW      -6.2 mW
miss table             25.6 mW      16.2 mW      -9.4 mW
cells without a unit   19.2 mW      19.2 mW      0.0 mW
name (clock tree,
ports, logic)
coalescer              2.2 mW       2.2 mW       0.0 mW
others                 3.4 mW       3.5 mW       +0.1 mW
=====================  ===========  ===========  ===========

The saving is where the plan put it: 47.8 mW of clock-pin energy in the
sixteen filter SRAMs, which gather-only traffic never accesses, and about
12, 9 and 6 mW in the element map, miss table and index buffer. What is
left of each SRAM group is mostly the limits' fixed macro power (24 mW for
the filter, 24 for the index buffer, 12 for the map and 6 for the miss
table).

The standard cells draw 45.4 mW. Half of it is sequential (22.5 mW), of
which the miss table's 5,222 flops take 7.5 mW and the filter's 4,399 take
6.6 mW: per-entry state that changes rarely but is clocked every cycle.
Gating it by entry is an RTL change beyond this release's, so it is left.
The clock tree (982 cells, 9.9 mW) and the 60 clock gates (0.3 mW) show no
fault: 19,368 registers on 29 ps of skew.

Worst paths
-----------

The slacks below are the record run's own, by endpoint. The paths behind
them were traced by ``make path-report`` (one corner and mode a session)
on the first, killed run's folder, whose database and parasitics are those
of the same layout; its worst slacks equal the record run's.

The worst ``func`` setup path at SS, +20.4 ps, is the address adder, from
``u_extract.x1_base[0]`` to ``u_agu.a1_line[114]``: the base's low bit
carried through a 64-bit add. 65 of the 72 ``func`` endpoints within 40 ps
at SS are bits of ``u_agu.a1_line``; none lies within 20 ps. The micro-op
input register, release 1.0's worst path (+10.6 ps), is no longer among them,
since C0's placement and repair differ from A0's.

=====================================================  ==================================================  ===========
Path                                                   Worst                                               Slack (SS)
=====================================================  ==================================================  ===========
into a ``lite_clk`` register (AXI4-Lite, 1,800 ps)     ``scan_in[15]`` to ``u_csr.write_word[3]``          +119.8 ps
``clk`` to ``lite_clk`` registers                      crossing                                            +478.4 ps
``lite_clk`` to ``clk`` registers                      crossing                                            +146.9 ps
registered way-hit to the miss table                   ``u_filter.lk_*`` to ``u_miss_table.*``             +102.0 ps
into the allocated bits                                ``u_miss_table.*`` to ``allocated*``                +121.6 ps
coalescer compare, A1 to C1                            ``u_agu.a1_*`` to ``u_coalesce.c1_*``               +145.5 ps
into the coalescer, register to register               ``c1_pending``, ``entry_ref``                       +27.6 ps
into the CSR counters                                  ``counter[192]`` to ``counter[223]``                +28.9 ps
into the filter                                        SRAM read data to the compare                       +38.1 ps
into the completion rows                                                                                   +41.5 ps
into the miss table                                                                                        +42.4 ps
into the index buffer                                                                                      +68.1 ps
=====================================================  ==================================================  ===========

Hold binds at FF. The worst ``func`` and ``shift`` hold slack is +0.47 ps,
on the micro-op input ``uop_data[89]`` into ``u_uop_queue.in_uop[89]``,
against 10 ps of uncertainty; the next are a scan input inside the
coalescer (+4.3 ps), ``scan_in[15]`` (+5.1 ps) and the AXI write strobe
(+5.2 ps). The flow repairs hold to 5 ps over the uncertainty on its own
estimates, so the port inputs, whose hold sign-off counts from the mean
clock arrival at the port registers, come out close to zero. The crossings
hold with +67.4 ps (``clk`` to ``lite_clk``) and +123.9 ps (back) at SS.

Clock gate enables
------------------

``make enables`` times every SRAM enable and the enable of the gate in
front of each SRAM clock pin at the slow corner on the extracted layout.
The worst gate enable is +220.4 ps (filter bank 3, from
``g_insert[1].valid``); the index buffer's is +221.3 ps, the element map's
+294.7 ps and the miss table's more. The SRAM ``ce`` pins themselves, which
still take the exact enables, are at +48.0 ps or more.

Sign-off times the same gate enables as clock-gating checks in its own
sessions. Its worst at the slow corner, in the record run's ``func``
timing, is +231.0 ps (``g_bank[3].g_way[3]``'s gate, from
``g_insert[1].valid``), then +232.0 ps at the index buffer's
``u_bank0_lo`` gate; the worst gate enable hold at FF is +90.7 ps (the miss
table's odd write gate), since the gates are clocked about 100 ps ahead of
the registers that drive their enables.

Hand-off views
--------------

``make view-ranges`` reads the Liberty views that ``make handoff`` writes,
one corner a session, and gives for each clock and arc the range over all
table points (input slew and output load) and the port of the largest
value (``make view-ranges`` in the release run's clone):

==============  ==========  ================  ======  ==================  =========================
View            Clock       Arc               Ports   Range (ps)          Port of the largest
==============  ==========  ================  ======  ==================  =========================
slow (SS)       ``clk``     clock to output   364     342.5 to 854.7      ``cmp_mask[1]``
slow (SS)       ``clk``     setup             761     -209.9 to 169.7     ``cmp_ready``
slow (SS)       ``clk``     hold              760     87.1 to 219.9       ``scan_in[2]``
slow (SS)       lite_clk    clock to output   84      371.5 to 796.4      ``scan_out[15]``
slow (SS)       lite_clk    setup             39      -235.7 to 27.0      ``axi_arvalid``
slow (SS)       lite_clk    hold              38      115.2 to 248.6      ``axi_wstrb[0]``
fast (FF)       ``clk``     clock to output   364     209.2 to 470.1      ``cmp_mask[5]``
fast (FF)       ``clk``     setup             761     -138.8 to 88.3      ``cmp_ready``
fast (FF)       ``clk``     hold              760     75.3 to 144.9       ``sct_ins_line[7]``
fast (FF)       lite_clk    clock to output   84      210.2 to 423.9      ``scan_out[15]``
fast (FF)       lite_clk    setup             39      -139.4 to -1.0      ``axi_arvalid``
fast (FF)       lite_clk    hold              38      72.2 to 150.8       ``axi_wstrb[0]``
==============  ==========  ================  ======  ==================  =========================

The fast view's clock-to-output range, 209.2 to 470.1 ps, lies well under
the slow view's, 342.5 to 854.7 ps, at both ends, so the fast view does not
carry the slow corner's delays (ports were not compared one by one).
The arcs count from the clock port, so the block's clock insertion (about
281 ps to the registers at SS) is inside them: at FF an input must hold 75
to 145 ps after the edge at ``clk``, which the top meets with its own
clock-to-output and wire delay or by driving the block's clock port
earlier than its own registers. The view SDC's ``set_driving_cell`` stays
out of the arcs: with it left out of the constraints, the fast view came
out identical, byte for byte.

DRC draws at the notch
----------------------

Sign-off's DRC deck runs on 118 of the 588 windows of the die, a fifth,
drawn by seed. The notch's inner edge (x = 164.16 um, y from 113.4 to
205.2 um) lies in the column of windows from about x = 155.5 to 166.5 um,
ten windows high. For each seed, ``--only drc --seed N`` with its own
``--out`` was started until the deck had cut its windows, and each
window's extent was read from its gate layer:

=====  ===========================================================
Seed   Windows on the notch edge (y range, um)
=====  ===========================================================
1      none
2      107 to 118
3      107 to 118
4      117 to 128, 165 to 177
5      146 to 157
6      136 to 147
7      117 to 128
8      136 to 147, 156 to 167
9      165 to 177
10     136 to 147, 146 to 157
11     107 to 118, 117 to 128, 156 to 167
12     136 to 147
13     136 to 147
14     126 to 137, 117 to 128, 165 to 177
15     107 to 118, 117 to 128, 146 to 157, 185 to 196
16     117 to 128, 156 to 167
17     156 to 167
=====  ===========================================================

Seeds 18 to 49 were probed in the same way (seed 36's probe was stopped
before its windows were listed, so it is left out):

=====  ===========================================================
Seed   Windows on the notch edge (y range, um)
=====  ===========================================================
18     107 to 118, 156 to 167, 165 to 177
19     107 to 118, 146 to 157, 156 to 167
20     107 to 118, 117 to 128, 136 to 147
21     117 to 128
22     117 to 128, 156 to 167
23     none
24     107 to 118, 126 to 137, 156 to 167, 165 to 177
25     107 to 118, 126 to 137, 136 to 147, 165 to 177
26     117 to 128
27     146 to 157, 156 to 167
28     none
29     165 to 177
30     107 to 118, 146 to 157, 156 to 167
31     117 to 128
32     107 to 118, 126 to 137
33     107 to 118, 126 to 137
34     117 to 128, 136 to 147, 146 to 157
35     146 to 157
37     none
38     156 to 167, 194 to 205
39     107 to 118
40     156 to 167
41     117 to 128, 126 to 137, 156 to 167
42     117 to 128, 136 to 147
43     156 to 167
44     117 to 128, 146 to 157
45     126 to 137, 156 to 167
46     136 to 147, 146 to 157, 156 to 167, 165 to 177
47     107 to 118, 136 to 147, 156 to 167
48     117 to 128
49     107 to 118, 117 to 128, 165 to 177
=====  ===========================================================

Some draws also hold a window whose gate layer is only a 0.07 um sliver at
x = 163.0 um (seeds 4, 5, 10, 12, 24 and 29, at y 151, 181, 190 and
200 um). Those windows were cut again for seeds 29, 5 and 4 and read on
every layer: none holds a pin shape at the edge (no M4 or M6 between
x = 164.0 and 164.3 um), so they lie in the notch beside the edge and are
not counted.

Seeds 15, 14 and 8 together draw eight of the ten windows; seed 38 draws
the window from 194 to 205 um. Those four seeds were run whole (``--only
drc --seed N``, each with its own ``--out``), and the others were stopped
once their windows were cut. The count below takes every marker of the
run's ``drc/violations.txt`` whose box reaches within 1 um of the edge
(x from 163.16 to 165.16 um) above y = 107 um::

    awk '$4>=163.16 && $2<=165.16 && $3>107 {n[$1]++} END {for (r in n) print n[r], r}' drc/violations.txt

=====  =====================  ===========  =====================================================
Seed   Run                    Verdict      Markers within 1 um of the edge, above y = 107 um
=====  =====================  ===========  =====================================================
15     27 min at four jobs    PASS, 3/3    411, all in unjudged stock rules (282 V5.M6.AUX.2,
                                           80 V2.M3.AUX.2, 25 V6.M7.AUX.2, 11 M1.S.2,
                                           9 LIG.S.4-5, 4 M4.S.5)
14     19 min at six jobs     PASS, 3/3    214, all V5.M6.AUX.2 (unjudged stock rule)
8      19 min at six jobs     PASS, 3/3    138, all V5.M6.AUX.2 (unjudged stock rule)
38     14 min at eight jobs   PASS, 3/3    164, all in unjudged stock rules (154 V5.M6.AUX.2,
                                           8 V2.M3.AUX.2, 1 M1.S.2, 1 LIG.S.4-5); 75 of them
                                           in the window from 194 to 205 um, all V5.M6.AUX.2
=====  =====================  ===========  =====================================================

Seed 15's count was 402 in the earlier record, by a narrower cut of the
same file; the awk line above is the one that gave every count in this
table. Sign-off judges no marker in any of the nine windows; every marker
near the edge is in a rule that stock blocks break too. The window from
175 to 187 um was drawn by none of the 48 seeds probed (seeds 1 to 49
without 36), while its neighbours were drawn 8 times (165 to 177 um), once
(185 to 196 um) and once (194 to 205 um): the draw reaches the upper end of
the edge far less often than a fifth, for a reason that sign-off's
documentation does not give. That window lies between two drawn ones that
overlap it by about 2 um each, so the edge between their gate-layer
extents, from 176.6 to 184.9 um, with 11 of the edge's pins, is not
covered by any draw. The row ``route_notch_markers``
and its count are unchanged, since this is evidence for it and not a
change.

Not run or unchecked
--------------------

* The DRC deck has run on nine of the ten windows on the notch's edge
  (DRC draws at the notch); the window from 175 to 187 um, drawn by none
  of 48 seeds, is unchecked.
* The hand-off views' ranges were read (Hand-off views), but no top-level
  timing was run with them, so how they serve at the top is not shown.
* SRAM timing, power and drop rest on typical-only views and the limits'
  fixed figures, and are estimates. Glitch power is left out, since the
  activity comes from a run without cell delays.
