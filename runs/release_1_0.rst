Release 1.0 sign-off run
========================

Release 1.0 is commit f3db4da. ``make signoff`` was run once from a clean
clone of that commit, with ``../shared`` in place and no other sign-off or
CI run beside it. It rebuilt A0 from synthesis to GDS and B0 by the ECO,
ran the project's own scripts, and then the whole sign-off of each stepping
with ``--release`` (sign-off command 1.6d, ``-j 8``). It took 162 minutes:
about 5 for synthesis, layout, the ECO and the project's scripts, 81 for
A0 and 76 for B0. While A0's sign-off ran, ``make handoff b0-handoff`` was run in
the same tree, and the path reports below were taken from A0's finished
sign-off folder while B0's ran.

A release run applies the release bars: every check runs (``--only`` is
refused), nothing may stand open in the command's own pending rows, and
extra benches would not count. The command's pending rows were empty and
the project has no extra bench, so the bars changed no verdict. The CI run of the
same commit, from a clean clone with an empty home folder, passed in 21
minutes (1,239 s) and rebuilt the same layout (setup +10.573 ps, hold
+6.315 ps). The record
check compared every main figure with ``signoff.csv``, which the run could
not write, and all of them repeated.

Verdicts
--------

::

    SIGNOFF PASS vrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vrp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals check now holds three goals for A0, the outline's die area among
them (56,069 um² of at most 56,069), and six for B0, which adds the ECO's added and moved shares and A0's setup
slack as a floor. The project's own
scripts passed on both steppings: the floorplan and scan check, the scan
flush through all 16 chains (``SCAN PASS``), the four-state reset check
(``XCHECK PASS``), the measures, and the router-marker checks (0
violations, 216 markers at the notch, as listed).

Figures
-------

=================================  ==============  ==============
Figure                             A0 (``vrp``)    B0 (``vrp_b0``)
=================================  ==============  ==============
Setup slack, SS                    +10.573 ps      +10.612 ps
Hold slack, FF                     +6.315 ps       +3.824 ps
Hold slack, SS                     +14.880 ps      +11.989 ps
Worst transition, SS               107.3 ps        107.3 ps
Static IR drop, VDD and VSS        2.37%, 2.51%    2.37%, 2.51%
Power, TT, workload run            206.9 mW        206.9 mW
Die area                           56,069 um²      56,069 um²
Placed cells                       142,070         142,228
Cells added, moved by the ECO      none            158 (0.111%), 0
=================================  ==============  ==============

These equal the figures of the third whole run (``signoff_third.rst``).
The measures repeat too: SLVT 1.9% of cells, hold buffers 2.32% of cell
area at A0 (6,869 buffers) and 2.37% at B0 (7,027), utilization 60.9%
over the L, ``clk`` insertion 284.8 ps mean with 30.4 ps of skew at SS, and
``clk`` against ``lite_clk`` at the 78 crossing register pairs -5.0 to
+5.5 ps (SS) and +0.2 to +8.4 ps (FF).

Worst paths
-----------

The sign-off run reports slacks by endpoint. The paths below were timed
again from its own A0 database and parasitics (``make path-report``, one
corner and mode a session, with the run's own sequential views), and every
worst slack equals the run's.

The worst ``func`` setup path at SS is a port path into the micro-op input
register (shortened, times in ps)::

    Startpoint: uop_valid (input port clocked by clk)
    Endpoint: u_uop_queue.in_uop[61]$_DFFE_PP_
      307.2926 ^ u_filter.g_insert[0].line[3]$_DFFE_PP_/CLK   budget reference
      802.2925 ^ input external delay                        495 ps
      828.3112 ^ input43624/Y (BUFx2_ASAP7_75t_L)
      851.8814 ^ _117600_/Y (AND2x4_ASAP7_75t_L)
      864.3182 v _117601_/Y (INVx3_ASAP7_75t_L)
      903.4402 v rebuffer27462/Y (BUFx2_ASAP7_75t_L)      fanout 13
      950.6796 v rebuffer6033/Y (BUFx2_ASAP7_75t_L)       fanout 11
      990.1742 v _143796_/Y (AO32x1_ASAP7_75t_L)
     1065.5387 v hold47893/Y (HB4xp67_ASAP7_75t_L)
     1091.4083 v hold52207/Y (HB1xp67_ASAP7_75t_L)
     1115.3363 v hold53750/Y (HB1xp67_ASAP7_75t_L)
     1165.2932 ^ u_uop_queue.in_uop[61]$_DFFE_PP_/CLK      capture clock
       10.5732   slack (MET)

It is neither of the structures that the specification names as risks. It
is the load enable of the micro-op input register (``uop_valid`` and
``uop_ready``), which fans out to the 160 bits of ``in_uop`` through two
buffer levels into each bit's AO32 hold-or-load mux. Its logic depth is 3
gates (AND2, INV, AO32) behind the port buffer, with 2 repair buffers and
3 hold cells. The largest items are the 495 ps input budget, the three hold
cells (125 ps together, 75 ps of it in the HB4xp67), the two enable buffers
(86 ps), and the 42 ps by which this register is clocked ahead of the
register that the port budget takes as its reference. The hold cells sit
after the mux, so they serve the ``uop_data[61]`` input, whose hold check
at FF has 39.6 ps of slack, and the enable path pays for them too.

The named structures have margin at SS:

====================================================  ========================================  ===========
Structure                                             Worst path                                Slack (SS)
====================================================  ========================================  ===========
registered way-hit to grant and miss-table state      ``u_filter.lk_slot_valid[1]`` to          +89.5 ps
                                                      ``u_miss_table.last_seq[229][0]``
allocation into the allocated bits                    ``u_miss_table.hold_valid[10]`` to        +102.1 ps
                                                      ``u_miss_table.allocated[2]``
coalescer all-pairs compare, A1 to C1                 ``u_agu.a1_line[358]`` to                 +118.7 ps
                                                      ``u_coalesce.c1_first_seen[6]``
====================================================  ========================================  ===========

Between registers, the worst path into each unit at SS is in the CSR
counters (+17.5 ps, ``counter[128]`` to ``counter[159]``, a 32-bit
increment), the miss table's request picker (+29.2 ps, ``waiting[0]`` to
``pick_above[0][121]``), the filter's SRAM read to the partial-tag compare
(+29.3 ps), the address adder (+30.0 ps, ``x1_base[5]`` to
``a1_line[25]``, eleven full-adder carries), the completion rows (+35.5
ps), the coalescer's recent-line match into ``entry_ref`` (+49.3 ps), and
the index SRAM's write port (+76.9 ps).

Thirteen ``func`` endpoints lie within 20 ps of the setup limit at SS: ten
bits of ``u_uop_queue.in_uop``, all on the path above, and three bits of
``u_csr.counter`` (17.5 to 19.3 ps). None lies within 20 ps at FF.

If more setup margin were wanted, the first change would be to the
``in_uop`` hold cells: moved from behind the mux onto the ``uop_data``
inputs ahead of it, they would keep their hold margin and take about
100 ps off the ten worst paths, a change of placement and wiring alone.
The next would be to load ``in_uop`` on every cycle and keep the enable on
its valid bit only, which is an RTL change for a later revision.

Worst hold paths at FF, the binding corner:

======  ================================================================  ==========
Mode    Path                                                              Slack (FF)
======  ================================================================  ==========
func    ``u_miss_table.held[122]/QN`` to ``u_miss_table.held[98]/SI``     +6.315 ps
        (scan neighbours, one wire, 29.6 ps clock-to-output)
shift   the same path                                                     +6.315 ps
======  ================================================================  ==========

At FF 9,087 ``func`` endpoints lie within 20 ps of the hold limit, as hold
repair aims 5 ps over the uncertainty. At SS the worst hold path is
``u_coalesce.group_skid[91]`` to ``u_coalesce.entry_ref[40]/SI`` (+14.88
ps) in both modes.

Crossings between ``clk`` and ``lite_clk``, register to register, with the
77 ps setup and 55 ps hold inter-clock uncertainty:

==========================  ========================================================  ============
Direction and check         Path                                                      Slack
==========================  ========================================================  ============
clk to lite_clk, setup      ``u_csr.empty`` to ``u_csr.axi_rdata[1]``                 +468.9 ps SS
lite_clk to clk, setup      ``u_csr.select[0]`` to ``u_csr.snapshot[25]``             +209.9 ps SS
clk to lite_clk, hold       ``u_csr.snapshot[20]`` to ``u_csr.axi_rdata[20]``,        +14.2 ps FF
\                           with two hold cells (43 ps at FF)
lite_clk to clk, hold       ``u_csr.credits1[0]`` to ``u_csr.cfg_credits1[0]``        +28.4 ps FF
==========================  ========================================================  ============

The 12 ``lite_clk`` pad buffers (124 ps at FF) keep the ``lite_clk``
registers within a few picoseconds of the ``clk`` registers that they
exchange data with, so the 55 ps hold uncertainty is met with few hold
cells.

Where the placed cells come from
--------------------------------

Synthesis gave 105,410 standard cells and the 26 SRAMs. The final A0
database places 142,070 cells besides them, the figure that sign-off's
placement check reports, which counts neither taps nor fill. The table is
``make cell-account`` on the release run's build; each added cell is
counted at the first stage database that holds it.

=============================================================  ============  ========
Kind                                                           Stage         Cells
=============================================================  ============  ========
synthesized standard cells                                     synthesis     105,410
removed by repair (buffers and restructured logic)             placement     -3,499
\                                                              clock tree    -803
\                                                              global route  -449
clock-tree buffers                                             clock tree    1,015
SRAM clock buffers and their taps                              clock tree    64
``lite_clk`` pad buffers                                       clock tree    12
port buffers on the scan ports (15 in, 13 out)                 placement     28
port buffers on the other ports (775 in, 224 out)              clock tree    999
setup and slew repair buffers and inverters                    placement     26,005
\                                                              clock tree    1,520
setup repair, restructured logic                               placement     1,786
\                                                              clock tree    969
\                                                              global route  780
slew and load repair buffers                                   placement     1,052
\                                                              clock tree    23
\                                                              global route  23
hold buffers                                                   placement     92
\                                                              clock tree    3,756
\                                                              global route  3,021
tie cells                                                      placement     266
**placed cells (taps, fill and SRAMs aside)**                  final         **142,070**
=============================================================  ============  ========

Of the 105,410 synthesized cells, 100,659 remain: 68,658 as synthesized,
19,458 swapped for scan flops after the floorplan, and 12,543 resized or
moved to another Vt by repair. The 6,630 taps and end caps and the 496,369
fill cells are placed too and are counted in neither figure. Setup repair
during placement is most of the difference (28,843 cells with its
restructured logic and slew buffers), followed by hold repair (6,869) and
the port buffers (1,027).

The specification planned about 80,000 instances. Synthesis gives 32% more,
and the trial synthesis found the cause: the miss table holds its per-entry
state for 256 lines in flops, about 38,000 cells against the smaller table
that the plan assumed (Specification, Parameters).

Router markers at the notch
---------------------------

The router's marker report (``reports/5_route_drc.rpt``) lists 216
markers, two at each of the 108 pins on the notch's inner edge (x = 164.16
um, y from 113.40 to 205.20 um):

=======================  =====  =======  ==============================================
Rule                     Layer  Markers  Shape
=======================  =====  =======  ==============================================
Short                    M4     54       2 nm by 24 nm, where the pin's east end meets
                                         the notch
Short                    M6     54       2 nm by 32 nm, the same on M6
Lef58SpacingEndOfLine    M4     54       a line on x = 164.16 um, 104 nm long: the
                                         pin's end at no distance from the notch
Lef58SpacingEndOfLine    M6     54       the same, 112 nm long
=======================  =====  =======  ==============================================

Each marker names the pin's net and an obstruction, which is the notch: the
router takes the part of the bounding box outside the L for an obstruction,
so every pin that ends on that edge draws both markers, and no wiring can
mend them. The project's own obstructions stand 0.5 um back from the
notch and are not involved. The router's edge-spacing setting, tried both
ways on the routed database with a check-only route, left all 216 in
place. A cure would need the pins off the notch's edge or a rectangular
die, and both change what the specification fixes, so the row
``route_notch_markers`` in ``signoff/pending`` stays, now naming the rules,
layers and shapes.

Sign-off's routing check passed with no violation. Its DRC deck ran on 118
of the die's 588 windows of 10 um, the same draw in both steppings, and one
of them, window 106 (shapes from x = 155.5 to 164.16 um and y = 155.5 to
166.8 um), lies on the notch's inner edge. It holds 14 of the 108 pins
(``axi_rdata[17]`` to ``axi_rdata[30]``), and the deck found no marker of a
judged rule there; 42 markers of V5.M6.AUX.2, a rule that stock blocks
break too, lie within 0.5 um of the edge and are not judged. The other 94
pins lie in windows that the draw left out, so the deck did not check
them. The windows were found from the via shapes of each window's GDS in
the run's ``drc`` folder.

Hand-off views
--------------

``make handoff b0-handoff`` in the release tree wrote, in 46 seconds:

==================  ==============  ==============
View                A0 (bytes)      B0 (bytes)
==================  ==============  ==============
``vrp.gds``         226,553,528     226,602,342
``vrp.lef``         1,504,670       1,504,369
``vrp.spef``        189,391,045     189,442,188
``vrp.v``           17,899,760      17,912,558
``vrp_slow.lib``    2,766,005       2,764,782
``vrp_fast.lib``    2,740,394       2,741,074
``vrp_func.sdc``    1,129           1,129
``vrp_shift.sdc``   1,405           1,405
``vrp_common.sdc``  1,797           1,797
``vrp_b0.sdc``      (none)          509
==================  ==============  ==============

The routed databases are ``build/vrp/6_final.odb`` (397,256,727 bytes, with
its DEF of 205,593,050) and ``build/vrp_b0/6_final.odb`` (406,273,096, DEF
205,636,931).

What was not run
----------------

Antenna rules are not applicable on this kit, and the levels, rebuilt and
faults checks have nothing to judge on a flat block with no partition and
no listed fault. The DRC deck checked a fifth of the die (above). SRAM
timing and power rest on typical-only views and are estimates. The models
(``make model``) were not rerun.

Repeated on a replaced machine
------------------------------

The machine of the release run was replaced before this record landed. On
the new one, CI of e2cf2eb (a clean clone, empty HOME; e2cf2eb adds only
records, documents and two record scripts to f3db4da) passed in 21 minutes
(1,258 s), and its sign-off slice gave the same figures: setup +10.573 ps,
hold +6.315 ps, die area 56,069 um2, wire length 1.0654e6 um, SCAN PASS on
16 chains. ``make handoff`` in that clone (38 s) wrote A0's views with
the same sizes as in the table above. The clock-to-output delays in
``vrp_fast.lib`` range from 200.4 to 305.4 ps and in ``vrp_slow.lib``
from 331.0 to 552.7 ps: the fast view holds the fast corner's delays, not
the slow ones that a session with both corners loaded would give it.
