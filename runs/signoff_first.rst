First whole sign-off run
========================

The routed design of the run "route with M5 kept off the register file
pins" was given to the whole sign-off run (``signoff run signoff/vrp.toml
-j 8`` on that build folder). It ran for two hours and ended
``SIGNOFF FAIL``. These checks passed: lock, size, design, bench,
placement, coverage, equiv, grid, lvs, rtl, power, gatesim, macros,
parasitics, corners, drc, mutants, routing and goals. The routing check
found no marker at the die's notch, as the first-route record expected.

=========================  =========================  ===================================
Figure                     Sign-off                   Flow's own figure
=========================  =========================  ===================================
Setup slack, func          +21.8 ps (SS)              +14.3 ps (slow, extracted)
Hold slack, func           +4.9 ps (FF), +19.3 (SS)   +5.4 ps (fast, extracted)
Hold slack, shift          -43.1 ps (SS)              not timed
Router violations          0                          0, and 216 at the notch
DRC, LVS                   0, 0                       not run
Static IR drop             7.9% (VSS), 4.7% (VDD)     not run
Power at TT                206.5 mW                   not run
Cell area                  18,895 um2                 18,895 um2
=========================  =========================  ===================================

Failures
--------

==========================  ===========================================================  ===================================
Check, item                 Report line                                                  Cause and fix
==========================  ===========================================================  ===================================
slack, hold/shift           -0.043052 ns, lite_rst_n to u_lite_reset_sync.sync_q[0]/D   The shift constraints timed the
                                                                                         reset pins as synchronous inputs,
                                                                                         so the first synchronizer stage's
                                                                                         D pin had a hold check with no
                                                                                         clock on the input side. They are
                                                                                         now bounded as in functional mode,
                                                                                         with no hold check.
crossings, other/rst_n      rst_n, lite_rst_n: matches no crossing                       The same cause: a synchronous input
                                                                                         is no crossing, so the shift-mode
                                                                                         entry matched nothing.
electrical, port_buffers    159 ports meet logic with no buffer or pad between           The flow put no buffer on the
                                                                                         ports. The clock tree stage now
                                                                                         starts with one at every port.
clocks, sdc, constrained,   openroad had not finished after 60 minutes                   The port audit at func/SS had
exceptions                                                                               reached 984 of 1,257 ports. The
                                                                                         configuration now sets a patience
                                                                                         of 10.
structure, unread_input     228 unread inputs not listed under [[allow]]                 Inputs that the specification
                                                                                         leaves unread: ``uop_data[159:92]``,
                                                                                         ``sct_ins_line`` and
                                                                                         ``sct_ret_line`` above the partial
                                                                                         tag (bits 57:25 and 115:83),
                                                                                         ``axi_araddr[1:0]``,
                                                                                         ``axi_awaddr[1:0]``, 22
                                                                                         ``axi_wdata`` bits and
                                                                                         ``axi_wstrb[3:2]``. They need an
                                                                                         ``[[allow]]`` entry with the
                                                                                         specification's reasons.
ir, drop/VSS and drop/VDD   7.9149 % at u_complete.map[3].u_row.u_ram (266.9, 95.04);   The grid feeds the east edge below
                            4.7477 % at u_filter.g_bank[2].g_way[2].u_way.u_ram          the notch from VSS bumps 23 um
                                                                                         away, where the four map SRAMs
                                                                                         draw their power. Not changed by
                                                                                         the layout stages.
record                      runs/signoff.csv has no row for vrp                          Needs a run with ``--record``.
==========================  ===========================================================  ===================================

Not run: the flow loads no typical corner, so the clock slew bar at the
typical corner (60 ps) rests on sign-off's clocks check, which timed out.

After the fixes
---------------

The layout was rebuilt from the clock tree stage with the port buffers and
a wider reach for the SRAM taps (the run "port buffers, SRAM taps within
120 um"), and the configuration took the two fixes above. Sign-off was run
again on the checks that these touch, each with its own output folder
(``--only``), rather than as a whole run.

=========================  =====================================================
Check                      Result
=========================  =====================================================
structure                  PASS, with ``[[allow]]`` entries for the unread inputs
crossings                  PASS, with the shift-mode entry removed: sign-off
                           searches no crossing in a mode that only shifts
                           scan chains, so that entry could match nothing
slack                      PASS, 36 of 36: setup +17.4 ps (func, SS), hold
                           +6.2 ps (func, FF) and +17.9 ps (shift, SS)
electrical                 PASS, 13 of 13
routing, drc, lvs          PASS
=========================  =====================================================
