Second whole sign-off run
=========================

The layout of commit fd0d64b (the wider power grid with whole-bump feeds,
the notch obstructions set back, the outline fixed) was given to the whole
sign-off run twice, each time from a clean checkout of the commit with the
same build folder.

The first attempt is out of memory
----------------------------------

The first attempt (``signoff run signoff/vrp.toml -j 8 --record``, started
14:35) was killed by the kernel after 142 minutes, out of memory, while a
clean-checkout CI run of ``.ci/run`` went beside it::

    Out of memory: Killed process 1438 (python3) total-vm:21660440kB, anon-rss:17520836kB

By then these checks had passed: lock, design, size, bench, structure,
placement, coverage, crossings, equiv, grid, gatesim, lvs, rtl, electrical,
parasitics, slack, corners, macros, power, drc, mutants and ir. The port
audits of ``func`` and ``shift`` at the slow corner had finished, but their
verdicts (clocks, sdc, constrained, exceptions) were not written, nor those
of routing, goals, faults, levels and record. Its reports went with the
next run, which empties the folder, so only its log lines are kept here.
The sign-off command needs up to 36 GB at this size, and a CI run beside it
takes most of the rest: the two are not to be run together on this machine.

The CI run itself passed in 44 minutes.

The second attempt
------------------

The second attempt (started 17:17, with nothing else running) reached
these verdicts, all PASS, in the order they came::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       19 of 19 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed, 10105 s
    PASS  clocks       16 of 16 items passed, 10106 s
    PASS  constrained  19 of 19 items passed, 10106 s
    PASS  sdc          23 of 23 items passed, 10108 s

    PASS  routing      5 of 5 items passed, 10829 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 3 hours 1 minute. The port audits behind clocks, sdc,
constrained and exceptions took 2 hours 48 minutes of it, and the routing
check came after them. It was run with ``--record``, which wrote
``runs/signoff.csv`` (the record check is N/A on the run that writes it).

==========================  ====================================================
Figure                      Value
==========================  ====================================================
setup slack, ``func``       +10.6 ps (SS), +124.5 ps (TT), +184.9 ps (FF)
hold slack, ``func``        +6.3 ps (FF), +12.1 ps (TT), +14.9 ps (SS)
hold slack, ``shift``       the same as ``func``
drop, VDD                   2.37%, 16.6 mV at u_filter.g_bank[2].g_way[2]
drop, VSS                   2.51%, 17.5 mV at u_filter.g_bank[2].g_way[2]
power at TT, workload       206.9 mW, of which SRAMs 165.2, clock 10.6, leakage 3.6
clock slew at TT            39.3 ps (at most 60)
port register skew, clk     17.7 ps from the mean (at most 45), SS
clock skew, insertion       30.8 ps, 284.7 ps (SS)
placed cells, cell area     142,070, 18,939 um²
==========================  ====================================================

Notes that the run gave and that stand as limits of what it judged: the
SRAM timing views are typical only, so paths through them are estimates;
the SRAMs' power is only what their Liberty and the specification's
figures state, so power and drop are estimates; activity comes from a run
without cell delays, so glitch power is left out; the rule deck ran on 118
of the die's 588 windows; LVS traced metal and vias to the cells' pins, as
the kit has no LVS deck; equivalence and the RTL comparison hold
``scan_en`` at 0.

The CI run of 93e519e, which rebuilt the layout from a clean checkout,
gave the same figures from its own sign-off checks:

==========================  ===================
Figure                      Value
==========================  ===================
setup slack, ``func``, SS   +10.6 ps
hold slack, ``func``, FF    +6.3 ps
hold slack, ``func``, SS    +14.9 ps
setup slack, ``shift``, SS  +797.8 ps
hold slack, ``shift``, FF   +6.3 ps
router violations           0
cell area                   18,939 um²
placed cells                142,070
wire length                 1,065,439 um
==========================  ===================
