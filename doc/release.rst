Release notes
=============

Release 1.1.1
-------------

Release 1.1.1 of ``vrp`` is commit b1dd3eb, stepping C1. It corrects
release 1.1: in C0
the port valids and readies of a domain still held their last values in
the first cycle of its internal reset, so transfers could be made at the
edge that ends that cycle. C1 masks each of them with the domain's internal
reset register (Interface, Clocks and resets) and accepts a scatter insert
withdrawn once ``rst_n`` has fallen. It is laid out from synthesis on C0's
outline, pins, macro places, power grid and scripts and timed as C0, so a
top's floorplan serves it unchanged, but its clock tree and views are its
own (Integration notes, Steppings and views). Its power at the typical
corner on the workload run is 130.5 mW.

The hand-off SDC is now one file for each mode and corner, written from
the final layout's timing and read back once by ``make handoff``; release
1.1's SDC files sourced files that chip integration does not have.

Three runs stand behind it (``runs/c1_implementation.rst``):

* the whole sign-off run with ``--record``, in the working tree of commit
  ff9d751: ``SIGNOFF PASS``, 28 checks, which wrote the ``vrp_c1`` rows of
  ``runs/signoff.csv``;
* ``make signoff`` in a fresh clone of b1dd3eb, which rebuilt C1 from the
  RTL, ran the project's own scripts and then the whole sign-off with the
  release bars: ``SIGNOFF PASS``, 29 checks, every recorded figure
  repeating;
* the CI run (``.ci/run``, with an empty home folder) of a fresh clone of
  b1dd3eb, which passed in 30 minutes.

Both clones rebuilt the record layout byte for byte (synthesized netlist
and final DEF). The RTL is frozen at commit 26681ad.

Delivered views
~~~~~~~~~~~~~~~

Every view is built from the checkout by ``make``, and none is committed.
They lie under ``build/vrp``.

=====================================  ======================================  ==================
View                                   Where                                   Built by
=====================================  ======================================  ==================
routed database                        ``6_final.odb``, and ``6_final.def``    ``make gds``
GDS, cells and SRAMs merged            ``6_final.gds``, ``handoff/vrp.gds``    ``make gds``
netlist                                ``handoff/vrp.v``                       ``make handoff``
SPEF                                   ``handoff/vrp.spef``                    ``make handoff``
SDC by mode and corner                 ``handoff/vrp_func_slow.sdc``,          ``make handoff``
                                       ``vrp_func_fast.sdc``,
                                       ``vrp_shift_slow.sdc``,
                                       ``vrp_shift_fast.sdc``
LEF                                    ``handoff/vrp.lef``                     ``make handoff``
Liberty, slow and fast corners         ``handoff/vrp_slow.lib``,               ``make handoff``
                                       ``vrp_fast.lib``
=====================================  ======================================  ==================

The figures against the targets are in the README's target table, each
with the run that gave it.

Release 1.1
-----------

Release 1.1 of ``vrp`` is commit 087d0af, stepping C0, which release 1.1.1
replaces. HEAD no longer builds C0; it is rebuilt from its own commit. It is release 1.0's RTL
with a clock gate on each of the 32 SRAM clock pins, so that an SRAM's
clock runs only in the cycles that use it (Specification, SRAM clocks).
It was implemented from synthesis on release 1.0's outline, pins, macro
places, power grid and floorplan scripts, and is timed with the foundry's
aging and correlation update from placement on: 10 ps of hold uncertainty
and 120 ps of transition on every net. Its power at the typical corner on
the workload run is 132.1 mW, against 206.9 mW for release 1.0.

Three runs stand behind it (``runs/release_1_1.rst``):

* the whole sign-off run with ``--record``, in the working tree of commit
  b96451f: ``SIGNOFF PASS``, 28 checks, which renewed the ``vrp_c0`` rows
  of ``runs/signoff.csv``;
* ``make signoff`` in a fresh clone of 087d0af, which rebuilt C0 from the
  RTL, ran the project's own scripts and then the whole sign-off with the
  release bars: ``SIGNOFF PASS``, every recorded figure repeating;
* the CI run (``.ci/run``, with an empty home folder) of a fresh clone of
  b96451f, which passed in 34 minutes; a fresh clone of that commit also
  rebuilt the same layout, byte for byte.

The RTL freeze was declared again at commit 0322744, and C0's layout is
that of commit 1c77bda; later commits added the records, the power split
and the hand-off view ranges.

Delivered views
~~~~~~~~~~~~~~~

Every view is built from the checkout by ``make``, and none is committed.
They lie under ``build/vrp``.

=====================================  ======================================  ==================
View                                   Where                                   Built by
=====================================  ======================================  ==================
routed database                        ``6_final.odb``, and ``6_final.def``    ``make gds``
GDS, cells and SRAMs merged            ``6_final.gds``, ``handoff/vrp.gds``    ``make gds``
netlist                                ``handoff/vrp.v``                       ``make handoff``
SPEF                                   ``handoff/vrp.spef``                    ``make handoff``
SDC by mode                            ``handoff/vrp_func.sdc``,               ``make handoff``
                                       ``vrp_shift.sdc``, ``vrp_common.sdc``,
                                       ``vrp_update.sdc``
LEF                                    ``handoff/vrp.lef``                     ``make handoff``
Liberty, slow and fast corners         ``handoff/vrp_slow.lib``,               ``make handoff``
                                       ``vrp_fast.lib``
=====================================  ======================================  ==================

Each Liberty view is written in a session of its own corner, timed with the
functional and update constraints. ``make view-ranges`` gives their
clock-to-output, setup and hold ranges; those of the release run are in
its record.

Results
~~~~~~~

The figures against the targets are in the README's target table, each
with the run that gave it, and the comparison with release 1.0, power by
group and by unit included, is in ``runs/release_1_1.rst``.

Release 1.0
-----------

Release 1.0 of ``vrp`` is commit f3db4da. It is the first release for
chip integration, and it delivers both steppings: A0 on the base hold and
transition figures, and B0, made from the routed A0 database by the hold
and transition ECO for the foundry's aging and correlation update.

Release 1.0 is built from its own commit (``git checkout f3db4da``, then
``make signoff``). The targets, scripts and configurations named below are
those of that commit; HEAD builds C0 and no longer has the B0 ECO.

Two runs stand behind it, both from a clean clone of f3db4da:

* ``make signoff``, which rebuilt A0 and B0 from the RTL, ran the project's
  own scripts and then the whole sign-off of each stepping with the release
  bars: ``SIGNOFF PASS`` for ``vrp`` (29 checks) and for ``vrp_b0`` (30
  checks), every recorded figure repeating (``runs/release_1_0.rst``);
* the CI run (``.ci/run``, with an empty home folder), which passed in
  21 minutes (1,239 s).

The RTL has been frozen since commit bbc5400, the outline since commit
17d3333 and the A0 layout scripts since commit fd0d64b. Later commits added
the hand-off views, the B0 ECO, the sign-off configuration of each stepping
and the records.

Delivered views
~~~~~~~~~~~~~~~

Every view is built from the checkout by ``make``, and none is committed.
The A0 views lie under ``build/vrp``, the B0 views under ``build/vrp_b0``.

=====================================  ======================================  ==========================
View                                   Where                                   Built by
=====================================  ======================================  ==========================
routed database                        ``6_final.odb``, and ``6_final.def``    ``make gds``, ``make b0``
GDS, cells and SRAMs merged            ``6_final.gds``, ``handoff/vrp.gds``    ``make gds``, ``make b0``
netlist                                ``handoff/vrp.v``                       ``make handoff``
SPEF                                   ``handoff/vrp.spef``                    ``make handoff``
SDC by mode                            ``handoff/vrp_func.sdc``,               ``make handoff``
                                       ``vrp_shift.sdc``, ``vrp_common.sdc``
                                       (B0 adds ``vrp_b0.sdc``)
LEF                                    ``handoff/vrp.lef``                     ``make handoff``
Liberty, slow and fast corners         ``handoff/vrp_slow.lib``,               ``make handoff``
                                       ``vrp_fast.lib``
ECO script                             ``eco/b0.tcl`` (in the checkout)        run by ``make b0``
=====================================  ======================================  ==========================

``make b0-handoff`` writes B0's views as ``make handoff`` writes A0's, timed
with B0's constraints. Each Liberty view is written in a session of its own
corner. The sizes of the views of the release run are in its record.

Results
~~~~~~~

Each figure is from the release sign-off run, or from the project's
measures in the same run.

==================================  ==================================  ====================================
Target                              Limit                               Release 1.0
==================================  ==================================  ====================================
setup at 900 ps, SS                 no negative slack                   +10.573 ps A0, +10.612 ps B0
setup on AXI4-Lite at 1,800 ps      no negative slack                   +102.3 ps into ``lite_clk`` registers
hold, A0, 5 ps uncertainty          no negative slack                   +6.315 ps (FF)
hold, B0, 10 ps uncertainty         no negative slack                   +3.824 ps (FF)
maximum transition                  160 ps A0, 120 ps B0                107.3 ps A0 and B0
SLVT share                          at most 35% of cells                1.9% A0 and B0
static IR drop                      at most 3% per rail                 2.37% VDD, 2.51% VSS
hold buffers after the ECO          under 7% of cell area               2.37% (7,027 buffers)
ECO disturbance                     3% added, 2% moved                  158 added (0.111%), 0 moved
die area                            at most 56,069 um²                  56,069 um² (the L covers 46,055)
index rate, gather-only             at least 99% of LANES               100%
index line to miss request          at most 12 cycles                   9 cycles
==================================  ==================================  ====================================

Open items
~~~~~~~~~~

* The router counts 216 markers at the notch's inner edge: a Short and an
  end-of-line spacing marker at each of the 108 AXI4-Lite, ``lite_clk`` and
  ``lite_rst_n`` pins, which end on the edge of the notch that the router
  takes for an obstruction. Sign-off's routing check finds no violation,
  and its DRC deck, which checked 14 of those pins in one of its windows,
  found none. The row ``route_notch_markers`` in ``signoff/pending`` holds
  the count, and CI fails on any other.
* Two mutants survive and are argued in ``runs/mutants.rst``.
* The SRAMs have typical-only timing views and no power model, so slack
  through them, power and IR drop are estimates.
* The LEF is the bounding box with the notch obstructed on every layer,
  since the kit's technology file has no overlap layer (Integration notes,
  Steppings and views).
* Synthesis gives 105,410 cells against the planned 80,000 instances, for
  the reason given in the specification (Parameters).
