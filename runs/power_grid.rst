Power grid and drop
===================

The first whole sign-off run read a static drop of 7.9% on VSS and 4.7% on
VDD against the 3% limit, both at SRAMs. The check was run again on its own
(``signoff run signoff/vrp.toml --only ir``) on the routed layout of the
run "port buffers, SRAM taps within 120 um", which gave the same figures::

    fail drop/VDD: 4.7484 % (at most 3), 33.2 mV at u_filter.g_bank[2].g_way[2].u_way.u_ram (177.355, 76.704)
    fail drop/VSS: 7.9121 % (at most 3), 55.4 mV at u_complete.map[3].u_row.u_ram (266.9, 95.04)
    note: static, with ideal supplies: VDD at the 145 points of power.sources; VSS at the 105 points of power.sources

Cause
-----

The drop report's terminal voltages put the standard cells around the
element map at about 30 mV on VSS and the SRAM itself at 55 mV, so half of
the drop lay between the grid and the SRAM. Its branch currents show the
path: each 64x64 register file takes 4.3 mA through six M5 to M6 crossings
at 2.2 to 2.6 mA each, fed by three M6 to M7 crossings and one 1.6 um M8
strap that carried 2.8 mA over 8 um from the nearest M9 strap. The via
stacks at those crossings, and the thin M8 and M9, set the drop.

The feed points added to it. The VSS bump grid, offset by half a pitch from
the VDD grid, left its east column (x = 270 um) and the row below the notch
without a strap under the bump's centre, so VSS had 21 fed bumps against
29 for VDD, and none within 30 um of the element map. The median drop of the
standard cells was 8.7 mV on VSS and 4.1 mV on VDD.

Fix
---

* M5 straps 0.216 um wide (from 0.12), M6 0.416 um (from 0.288), M7 at a
  5.4 um pitch (from 10.8), so each crossing has more cuts and there are
  twice as many M7 crossings.
* M8 2.0 um at a 6 um pitch (from 1.6 um at 10), M9 4.0 um at 10 um (from
  1.6 um), the widest that their spacing rules allow at those pitches.
* Each feed is a row of points along every strap of its rail under the
  10 um bump, not only along a strap under its centre.
* The bump grids start at 10 um (VDD) and 30 um (VSS) from the die's
  corner, and the M9 offset puts a VSS strap under the east column, so both
  rails have 29 bumps.

Global routing stayed free of overflow with the wider straps (M6 29% and
M7 16% used), and detailed routing ended with no violation. Setup slack at
sign-off went from +17.4 to +11.2 ps and hold from +6.2 to +6.3 ps.

================  ============  ==============================  ==============
Figure            Before        Wider straps, whole-bump feeds  All the fixes
================  ============  ==============================  ==============
VDD drop          4.75%         2.46%                           2.37%
VSS drop          7.91%         3.39%                           2.51%
VSS feeds         21 bumps      26 bumps                        29 bumps
================  ============  ==============================  ==============

The middle column is ``--only ir`` on build folder ``build/signoff/ir2``
(commit 0761d1f without the M9 offset), the last is the ir check of the
second whole sign-off run (`its record <signoff_second.rst>`_). Both
worst points are now at filter bank 2, way 2.
