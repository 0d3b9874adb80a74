C1 implementation
=================

C1 is C0 with every port valid and ready output masked by its domain's
internal reset, laid out anew from synthesis on C0's outline, pins, macro
places, power grid and layout scripts, with the update's 10 ps of hold
uncertainty and 120 ps of transition. The runs below were made on a new
machine with the same tool versions, so C0's own flow was run there too as
the reference.

Port outputs in the first reset cycle
-------------------------------------

The outputs ``idx_ready``, ``uop_ready``, ``sct_ins_ready``,
``sct_ret_ready``, ``miss_valid`` and ``cmp_valid`` were flops that only
``core_rst`` clears, and ``axi_bvalid`` and ``axi_rvalid`` flops that only
``lite_rst`` clears. In the first cycle of the internal reset they still
held what the edge before had loaded, so transfers were made at the edge
that ends that cycle. The testbench now judges every valid and ready from
that first cycle, and on C0's RTL (commit d90e2ec) it failed three runs::

    test=resets          FAIL  CHECK FAIL cycle 332: core port valid or ready not low in reset or sweep (idx 1 uop 0 ins 00 ret 11 fill 00 miss 00 cmp 0)
    test=random,seed=2   FAIL  CHECK FAIL cycle 13506: core port valid or ready not low in reset or sweep (idx 1 uop 1 ins 00 ret 11 fill 00 miss 00 cmp 0)
    test=random,seed=4   FAIL  CHECK FAIL cycle 8336: core port valid or ready not low in reset or sweep (idx 1 uop 0 ins 00 ret 11 fill 00 miss 11 cmp 0)

The top now masks each of these outputs with ``core_rst`` or ``lite_rst``
after its flop (commit 26681ad), as the AXI4-Lite readies already were.
The mask sits in ``vrp`` and the units keep their flops and names. A first
version masked inside each unit, with the flops renamed and the handshakes
using the masked signal. It passed the same testbench, but it also put
``core_rst`` into the enables of the index-line data gate and the micro-op
pin register, and its layout (from the synthesis script before the change
below) missed setup on ``uop_valid`` into ``in_uop`` by 8.4 ps in the flow's
own timing, with 15 SRAM clock taps over 120 ps. The two causes were not
separated. The top-level mask leaves the units' logic as in C0.

With the masks alone, the resets run still failed on the filter's own
assertion, when the core lowered an insert as ``rst_n`` fell::

    test=resets  FAIL  %Error: vrp_filter.v:603: Assertion failed in vrp_tb.dut.u_filter.g_insert[1]: insert 1 taken ahead without its read

The assertion now also accepts an offer that is gone once ``rst_n`` has
been sampled low, and is unchanged while ``rst_n`` is high. Every run of
``make bench`` then passed.

Synthesis and the reset path
----------------------------

The masks put ``core_rst``, with about 19,000 loads, on a path to eight
outputs. Synthesis estimated it 50 ps over the clock (note FLOW-044, latest
path ``u_core_reset_sync.sync_q[1]`` to ``miss_valid[1]``) and relaxed the
whole clock for it. Its estimate charged its own clock tree (153 ps) to
every output path and none to the inputs, while the port budgets count from
the mean clock arrival at the port registers. That netlist had 9.2% SLVT
cells against 6.6% for C0's RTL, and its layout, though it met setup and
hold, came out with 22 clock pins over 120 ps: 20 of the 32 SRAM clock
taps had landed on one tree net (``clknet_leaf_3_clk``), up to 132.3 ps,
and several SRAM pins led their registers by only 1 to 13 ps.

The synthesis script now gives every clock an ideal latency of 280 ps, near
the tree's insertion at SS (commit b936350), so that ports and registers
share one edge as the budgets will once the tree is built. The clock was
then met by the estimate with 2 ps to spare, and its latest paths from the
reset register to ``uop_ready`` and ``miss_valid[0]`` with 8.4 and 39.0 ps.

The run that places the SRAM taps was not changed. It chooses each tap for
its arrival and nearness and does not count the taps already hung on a
net, so a tree of another shape can put too many on one net again. The
clock-tree report of each run shows it (``4_cts_summary.txt``).

Figures
-------

Flow's own timing after extraction, slow corner for setup, worst corner for
hold, on this machine:

=======================================  ==================  ==================  ==================
Figure                                   C0's RTL            masks, old script   C1
=======================================  ==================  ==================  ==================
synthesized cells                        105,569             105,357             105,007
SLVT after synthesis                     6.6%                9.2%                7.7%
synthesis estimate                       met, 4 ps to spare  50 ps over          met, 2 ps to spare
setup                                    met                 met                 met
hold over 10 ps                          +5.24 ps            +5.63 ps            +5.12 ps
transition misses at 120 ps              0                   22 (132.3 ps)       0
router violations                        0, and 216 at the   0, and 216 at the   0, and 216 at the
                                         notch               notch               notch
=======================================  ==================  ==================  ==================

C0's release run synthesized 105,543 cells from the same RTL on the machine
of that run, and this one 105,569, with the same synthesis version. The
record does not show why.

``make measures`` and ``make enables`` on C1's final layout:

=======================================  ===========================  ===========================
Figure                                   C0 (release run)             C1
=======================================  ===========================  ===========================
cells with logic                         144,675                      138,997
cell area                                19,138 um2                   18,972 um2
SLVT share                               6.7% of cells                4.0% of cells
hold buffers                             9,836, 3.44% of cell area    9,181, 3.25% of cell area
utilization over the L                   61.4%                        61.0%
``clk`` insertion, skew (SS)             280.9 ps, 29.2 ps            268.6 ps, 31.3 ps
``lite_clk`` against ``clk`` (SS)        -16.4 to -14.7 ps            -6.3 to -3.0 ps
SRAM lead at the slow corner             28.5 to 55.1 ps, mean 46.6   33.0 to 69.3 ps, mean 52.0
worst clock gate enable, slow corner     +220.4 ps                    +138.9 ps
worst SRAM enable pin, slow corner       not recorded                 +40.5 ps (a filter ``ce_in``)
=======================================  ===========================  ===========================

Equivalence of the final netlist with the RTL, the scan flush through all
16 chains, the four-state reset check, the SRAM clock checks in two and four
states, the floorplan check, the router-marker check and each of their
planted faults passed on this layout. Sign-off's slack and electrical checks
alone (``--only slack,electrical``) passed: setup +22.1 ps at SS, hold
+2.5 ps at FF, worst transition 99.3 ps.

Sign-off record run
-------------------

``make signoff SIGNOFF_BARS=--record`` in the working tree of commit
ff9d751 (the layout of b936350), alone on the machine with 8 jobs, took
90 minutes. The project's own scripts passed before it (floorplan, scan
flush, four-state check, SRAM clock checks, measures with their limits,
enables, hand-off SDC), and sign-off gave::

    SIGNOFF PASS vrp_c1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the 16 figures of ``vrp_c1`` to ``runs/signoff.csv``. A first
attempt that gave ``--record`` and ``--release`` together was refused
before any check ran, since the record is written in a run of its own.

=======================================  ===========================  ===========================
Figure (sign-off)                        C0 (record run)              C1 (record run)
=======================================  ===========================  ===========================
setup, SS                                +20.4 ps                     +22.1 ps, ``x1_base[9]`` to ``a1_line[315]``
worst output setup, SS                   not recorded                 +68.0 ps, ``core_rst`` register to ``miss_valid[1]``
worst path into ``lite_clk``, SS         +119.8 ps                    +87.7 ps, ``scan_in[15]`` to ``read_word[4]``
hold at 10 ps, FF                        +0.47 ps (``uop_data[89]``)  +2.49 ps, ``sct_ins_line[16]`` to its register
hold at 10 ps, SS                        +11.1 ps                     +16.0 ps
worst transition                         116.5 ps                     99.3 ps (``clkbuf_leaf_3_clk/A``, SS)
static IR drop                           1.40% VDD, 1.45% VSS         1.40% VDD, 1.45% VSS
power at TT, workload run                132.1 mW                     130.5 mW
synthesized cells                        105,543                      104,981
cell area                                19,138 um2                   18,972 um2
coverage, lines and branches             100%, 100%                   100%, 100%
mutants, all and control                 30 of 30, 19 of 20           30 of 30, 19 of 20
=======================================  ===========================  ===========================

The control mutant that survives is the one argued in ``mutants.rst``
(``map_valid`` stuck at 1 in an element-map write enable). The DRC deck
drew 118 of the die's 588 windows with the default seed; the notch-edge
draws of other seeds were made on C0's layout only (``release_1_1.rst``).

Power by group (``make power-groups``), the SRAMs' fixed figures of the
limits included, so the SRAM share is an estimate:

===================  ===========  ===========
Group                C0           C1
===================  ===========  ===========
SRAMs (estimate)     86.7 mW      86.6 mW
clock network        10.2 mW      8.8 mW
sequential           22.5 mW      22.6 mW
combinational        9.0 mW       8.8 mW
leakage              3.7 mW       3.6 mW
total                132.1 mW     130.5 mW
===================  ===========  ===========

Hand-off views of this layout (``make view-ranges``): clock to output on
``clk`` 375.2 to 976.9 ps at the slow corner and 219.0 to 540.0 ps at the
fast one, both largest at ``cmp_valid``, which now passes the reset mask;
input hold on ``clk`` at the fast corner 67.7 to 159.8 ps. The hand-off SDC
of each mode and corner loaded into a fresh timing run without a warning;
the budgets' reference register is ``u_idx_buffer.hold_line1[344]`` at the
slow corner and ``u_filter.g_bank[0].bank_overflow_retires[186]`` at the
fast one for ``clk``.

Release run
-----------

``make signoff`` in a fresh clone of commit b1dd3eb beside the project,
with the release bars, took 92 minutes from an empty build folder. Its
synthesized netlist and final DEF equal the record layout's, byte for byte.
The project's own scripts passed, then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrp_c1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 16 recorded figures repeated exactly (setup +22.1 ps, hold
+2.486 ps, 130.51 mW, 104,981 synthesized cells). The CI run of a fresh
clone of the same commit, ``.ci/run`` with an empty home folder, passed in
30 minutes while the release run shared the machine.
