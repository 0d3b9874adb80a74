First routes
============

The design is routed on M2 to M7 (``make route``). Global routing ends
with no overflow. Its tightest spot asks for 118% of what detailed routing
fills with ease, and 2% of the die is over 100%, in the channel between the
index buffer's SRAM columns (``reports/5_1_grt_congestion.png``). Timing on
the global routes, after repair, is met with 7.3 ps of hold slack.

Markers at the miss-table SRAMs
-------------------------------

The first detailed route, on the trial placement, stopped with 710 markers::

    [WARNING DRT-9950] 216 violations lie between ports or fixed metal and a notch of
    the die, which counts as an obstruction (first: axi_araddr[0]). No wire mends them.
    [WARNING DRT-9910] 710 violations are left after 6 rounds; this layout does not close.

    Metal Spacing  net:_020539_ inst:u_miss_table.u_lines_odd.u_ram  (147.577, 2.640) M4
    Short          net:_020547_ net:VSS                              (147.560, 2.208) M4

Apart from the notch, nearly all lay on the pin edge of the two 128x64
register files. In that macro the M4 supply stripes start 24 nm behind its
24 nm pins. Where the router leaves a pin by a via to M5, it lays the patch
that M4's minimum area (0.002 um2, 83 nm of wire) asks for inward, onto the
stripes. The 64x64 register files leave 72 nm there and routed clean.

Three changes moved the markers without curing them, and were dropped.
Macros shifted onto the M5 track grid gave 953 markers (both register files
failed), a 0.3 capacity cut on M4 in global routing gave 979, and routing
the SRAM nets first gave 943. The global routing stage now blocks M5 over
the pin edge, 30 nm either side, of every macro whose M4 supply stripes end
within 50 nm of its pins. Each pin is then left on M4, away from the macro.

Notch markers
-------------

The router takes the die's notch for an obstruction and counts the AXI pins
that end on its inner edge. OpenROAD's rule checker, which sign-off runs,
read the routed DEF from 100 to 170 um and gave no marker there, and the
routing stage counts those markers apart.

Results
-------

=====================================  ===============  ===================
Figure                                 First route      With M5 kept off
=====================================  ===============  ===================
Markers, besides the notch             494              0
Markers at the notch                   216              216
Detailed routing time, 8 threads       58 s             31 s
Setup slack, extracted, slow corner    not extracted    +14.3 ps
Hold slack, extracted, fast corner     not extracted    +5.4 ps
=====================================  ===============  ===================
