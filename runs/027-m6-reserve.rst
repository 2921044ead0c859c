027: no global route overflow with 10% of M6 in reserve
=======================================================

What was run
------------

First the frozen check of the 800 MHz configuration alone, on the layout of
run 021 (DEF md5 5ce6b6d7), which still stopped on a final layout equal to
its start (sign-off version 1.6d). Then the routing stage's global route of
that layout's clock tree database with a congestion report, the terminals
of the nets in the overflowing gcells, and a count of the M6 wires of its
detailed route that cross the staging macros' pin edges. The routing stage
was then run once with 10% of M6 in reserve, first in a scratch folder and
then from ``make``. The result is the layout of commit 211a3fd (DEF md5
ea8a850e).

Cause
-----

The 36 tracks of overflow were single tracks on 36 gcell edges. Twenty-one
lay over the top 12 um of the staging row and the strip above it, at or
next to the macros' pin edges (x = 77.5, 110.0, 152.8 to 157.3, 171.6 to
172.1 and 203.5 to 204.6 um). Twelve lay at the bottom of the row and on its
south face under ``u_pair1_hi`` and ``u_pair2_lo``, one at a pin edge half
way up the row, and two beside the chunk tables. The nets through the top edges run from one pin channel
to the next across two macros on M6: write-data and address nets of a pair
and the repair buffers on them (``addr_in[7]`` of pair 2, for one, is driven
from the first channel). Over a macro only M6 carries horizontal wires, so a
0.57 um gcell row has nine M6 tracks, and 15% in reserve left the global
route seven or eight.

The detailed route of the same layout, which ended with no violation, put
more wires than that across the same edges. Counted over the top 18 um of
the row, in 32 rows of 0.57 um:

=================== ============== =============== ================
Pin edge at x (um)  Rows at 9 of 9 Rows at 8 or 9  Mean wires a row
=================== ============== =============== ================
110.3               5              10              7.1
124.9               6              12              7.1
157.6               6              12              7.1
171.9               1              4               6.0
204.9               3              13              7.1
=================== ============== =============== ================

No cell or macro pin lies on M6, and the detailed router fills every M6
track there, so a reserve of 15% asked the global route for room that
detailed routing does not need.

Fix
---

The routing stage and the ECO round keep 10% of M6 in reserve, so a gcell
row over a macro has eight M6 tracks for the global route. The other layers
keep 25%. The clock stage keeps 15% for the global routes with which it
balances the macro feeds, so the clock tree is the same as before (the
clock stage's database did not change).

====================================== ============== ==============
Figure (flow's own extraction)         Run 021        Run 027
====================================== ============== ==============
Global route overflow, tracks          36             0
Router violations                      0              0
Detailed route iterations              8              7
Setup WNS at 1.30 ns, SS               +58.8 ps       +43.8 ps
Hold WNS at FF                         +7.8 ps        +8.2 ps
Setup WNS at 1.25 ns before the ECO    +10.6 ps       -6.2 ps
ECO round 1                            no change      25 Vt swaps
Setup WNS at 1.25 ns after the ECO     +10.6 ps       +10.1 ps
Clock insertion and skew, own script   274.1, 36.2 ps 273.4, 35.7 ps
SLVT share, base and 800 MHz           1.21%, 1.21%   1.21%, 1.23%
Area with the macros                   21,594 um2     21,557 um2
Wire length                            732,082 um     727,565 um
====================================== ============== ==============

The global router now reports the tightest area at 123% of what it judges
detailed routing can fill (108% before), all of it over the staging macros'
upper half, and the M6 picture of ``runs/congestion.png`` shows that half
fuller. Detailed routing met it with no violation. Over the same 32 rows the
new detailed route has 6 to 12 rows at nine of nine tracks at each pin edge.

The 800 MHz revision now starts 6.2 ps short of 1.25 ns, and the ECO round
swaps 25 cells in Vt (0.04% of 60,138 instances, 1.4% of the 3% budget).
Its layout is no longer the base's, and the frozen check alone passed on it
(all six kept items unchanged).

What was not run
----------------

This run compared layouts at the flow's own extraction. The sign-off figures
of the new layout are in the whole runs that follow.

Correction
----------

The table first gave +60.6 ps of setup and +9.5 ps of hold for run 021,
figures that no record holds. It now gives those of run 021's record.
