Third whole sign-off run
========================

After the build machine was replaced, ``make signoff`` was run once more
from a clean checkout of commit 1600195, with ``../shared`` in place and
nothing else running. The sign-off command was version 1.6d. The layout
stages ran at their default thread counts, as in CI, and the two sign-off
runs with ``-j 8`` (``make signoff FLOW_THREADS=8`` after the layout and the
project's own scripts had been built). The whole run took 168 minutes: 12
for the layout, the ECO and the project's scripts, 79 for A0 and 83 for B0.

Both runs were made without ``--record``, so their record check compared
every main figure with ``signoff.csv`` as the earlier whole runs wrote it.

Verdicts
--------

::

    SIGNOFF PASS vrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vrp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0 now has 30 checks against 29 in its first whole run, because its record
check had no row of its own then. The record check passed on 18 figures for
A0 and on 20 for B0, the ECO's added and moved shares among them.

The project's own scripts ran first and passed on both steppings: the
floorplan and scan check, the scan flush through all 16 chains (``SCAN
PASS``), the four-state reset check (``XCHECK PASS``), the measures, and
B0's router-marker check.

Figures
-------

=================================  ==============  ==============
Figure                             A0 (``vrp``)    B0 (``vrp_b0``)
=================================  ==============  ==============
Setup slack, SS                    +10.573 ps      +10.612 ps
Hold slack, FF                     +6.315 ps       +3.824 ps
Hold slack, SS                     +14.880 ps      +11.989 ps
Hold uncertainty                   5 ps            10 ps
Static IR drop, worst rail         2.51%           2.51%
Power, TT, workload run            206.9 mW        206.9 mW
Placed cells                       142,070         142,228
Cells added by the ECO             none            158 (0.111%)
Cells moved by the ECO             none            0
=================================  ==============  ==============

Every figure equals that of the earlier whole runs (``signoff_second.rst``
for A0, ``eco_b0.rst`` for B0). The measures also repeat: SLVT 1.9% of
cells, hold buffers 2.32% of cell area at A0 and 2.37% at B0, ``clk``
skew 30.4 ps (SS) and 26.9 ps (FF), and ``clk`` against ``lite_clk`` at
the crossing registers -5.0 to +5.5 ps (SS).

What was not run
----------------

Antenna rules are not applicable on this kit, and the levels, rebuilt and
faults checks have nothing to judge on a flat block with no hardened
partition, as in the earlier runs. The hand-off views were not part of this
run; ``make handoff`` was run on the CI build of commit b0f70dc and wrote
all of A0's views.
