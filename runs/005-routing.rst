005: routing at the pin columns and the chunk tables
====================================================

What was run
------------

``make route`` on the clock tree of run 004 and the netlist of run 003,
then seven trial routes of the same database in a scratch folder, each from
the global route through the detailed route. Each detailed route took about
a minute on 8 threads.

First route
-----------

Global routing on M1 to M7 with the kit's full track counts ended with no
overflow, but found its tightest area at 120% of what detailed routing can
fill, with 5.7% of the die above 100%. The detailed router stopped after
five rounds with 1,158 violations, most of them M4 spacing and M6 shorts.
It named two kinds of places: more nets than tracks at (122.5, 151.2) and
(132.6, 151.5) um, and pins hemmed in by obstructions or supply wires at
(141.7, 28.8) and (158.3, 20.4) um.

The first kind lies at the top of the pin column of staging pair 1, where
run 003 had left M6 at 80% to 104% of its tracks. The wires of the pins at
the top of the column leave it on M6 over the macros, where the read buses
cross, and the staging macros' clock buffers stood in the top row of the
column.

The second kind lies on the pin edges of the two chunk tables
(``fakeregfile_128x64``). Their abstract draws the M4 supply stripes from
0.048 um inside the pin edge, and every signal pin is a 0.024 um square on
the same edge, so a pin beside a stripe end is 0.024 um from it. Whether a
wire can join such a pin without breaking M4 spacing or end-of-line rules
against the stripe, or shorting to it, depends on where the M5 tracks fall
against the pin edge. The 64x64 register files of the step table start their
stripes at 0.096 um and route clean.

Trials
------

========================================================================================== ============= ================= =============
Settings                                                                                   Tightest area Router violations Where
========================================================================================== ============= ================= =============
Full track counts (first route)                                                            120%          1,158             both
Quarter of each layer's tracks held back                                                   122%          760               both
Same, with a time budget for more starts                                                   122%          760               both
Same, wires allowed off the tracks                                                         122%          760               both
Quarter held back, chunk table stripes trimmed                                             122%          97                pair 1 column
Also half of M6 held back at the column tops, clock buffers 10.8 um lower, stripes trimmed 113%          1                 none left
The same with the kit's abstract                                                           113%          600               chunk tables
Column tops alone, no quarter held back                                                    113%          1,036             both
========================================================================================== ============= ================= =============

"Stripes trimmed" is a scratch copy of the chunk tables' abstract whose
supply stripes start 0.096 um inside the edge, read from the DEF. It removes
the violations at the chunk tables. The route with the trimmed copy was
stopped after 11 minutes of new starts with one violation left.

Fix
---

The routing stage now holds back a quarter of each layer's tracks in global
routing, as the platform's own flow does, and half of M6 within 5 um of
each staging macro's pin edge over the top 16 um of the row. The staging
macros' clock buffers stand 10.8 um below the clock pins (run 004). With
these the pin columns route clean. Global routing then reports overflow
against the reduced capacity (5,437 tracks, 4,972 of them on M6, most at
the column tops), and no gcell edge short of the kit's own tracks.

Hold after routing
------------------

The first timing after detailed routing showed hold at -24 ps, but the
extraction had not reached the timer (70,999 drivers without parasitics).
The extracted parasitics are now written as SPEF and read back. On them the
route with 5 ps of hold margin kept +2.6 ps at FF, 3 ps below its estimate
on the global routes. Functional hold is now repaired with 10 ps of margin on
the global routes, and shift mode with 5 ps, because a wider margin in shift
mode pads every scan hop (30 ps took 10,947 buffers).

Open
----

With these settings the netlist of this run left 599 violations at the
chunk tables, the next netlist 832, and the current one none (run 006). From
this run's netlist to the current one the die shrank, and the floorplan moved
the chunk tables by 0.702 um in x, which puts the M5 tracks 16 nm outside the
west pin edge instead of 2 nm inside it. The chunk tables' pins
therefore route clean only where the floorplan happens to put them. Two
cures lie outside the routing stage: place the chunk tables on an M5 track
offset that is known to route, or read a run-time copy of
``fakeregfile_128x64.lef`` with the stripes trimmed to 0.096 um from the
floorplan on and name it in the sign-off configuration.
