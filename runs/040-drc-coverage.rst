040: DRC window coverage of both revisions, counted by project scripts
======================================================================

What was run
------------

No new DRC draw. ``scripts/drc_windows.py`` was extended to read each
draw's own report for its layout, verdict, rules run and judged markers, and
to write a coverage table with the windows of every draw. It ran over the
``--out`` folders of every draw on the layout of commit 211a3fd, in the
order in which they were run, through ``make drc-coverage`` with these
folders given:

* base: the default draw of the release run (run 030), seeds 1 to 36 (run
  031) and the twelve seeds of run 032;
* 800 MHz: the default draw of run 029 and seed 3676 (run 032).

The new ``scripts/eco_windows.py`` replaces the one-off placement of the
ECO's cells in run 032. ``make eco-windows`` compared the rebuilt base DEF
(md5 ea8a850e) with the ECO round's DEF (md5 ea79cbab), the same layout
that both 800 MHz draws exported, and placed the changed cells on the same
24 by 16 grid.

Result
------

Every draw passed, with 258 rules run and no marker in a judged rule. The
tables are ``runs/drc_coverage_base.txt`` and ``runs/drc_coverage_800.txt``::

    drc_windows: pass, 49 draws cover 384 of 384 windows
    drc_windows: pass, 2 draws cover 126 of 384 windows

=========================== =================== ==================
Figure                      Base                800 MHz
=========================== =================== ==================
Draws                       49                  2
Windows in each draw        77                  77
Distinct windows covered    384 of 384          126 of 384
Rules run in each draw      258                 258
Markers in judged rules     0                   0
Rules with stock markers    13 to 15            13 and 15
=========================== =================== ==================

The two DEFs differ in 66 components (the 25 Vt swaps and 41 fill cells)
and in nothing else. With their LEF sizes and the clip margin of 0.6 um
the cells reach 16 windows, and the two draws cover all of them::

    eco_windows: 66 of 552725 components changed, nothing else
    eco_windows: the changed cells reach 16 windows
    eco_windows: pass, 66 changed cells in 16 windows, all covered by 2 draws

Seed 3676 alone covers 9 of the 16, the default draw alone 4, and both
draws 3. The one-off placement of run 032 counted 20 windows, because it
took every cell as 3 um wide.

Both scripts were seen to fail on bad input. ``make eco-windows-case``
gives the default draw alone, and ``make drc-windows-case`` a draw folder
that holds one clip twice::

    eco_windows: FAIL, 9 of 16 windows with changed cells are in no draw: x4y3 x5y3 x7y2 x12y1 x17y2 x17y3 x18y4 x19y2 x19y4
    eco windows: failed on the default draw alone as it should
    drc_windows: FAIL, build/drc_cases/twice/drc/window1.gds falls on window x5y1, which another clip of build/drc_cases/twice already holds
    drc windows: failed on a clip given twice as it should

Other figures of the same layout
--------------------------------

The documents cite these, read from the layout that ``make routed`` rebuilt
byte for byte (DEF md5 ea8a850e):

* The three clock trunk nets between the trunk buffers hold 65.9 um of M6
  and 38.3 um of M7, and less than 0.3 um each on M2 to M5.
* The clock stage's three passes moved 11, 4 and 1 macro clock feeds.
* The synthesized netlist has 48,176 instances, 13 of them macros, so the
  synthesis report's 48,176 cells are sign-off's 48,163 cells plus the
  macros.

What is not checked
-------------------

On the 800 MHz revision's GDS, 258 windows were not drawn. The check that
its DEF differs only in the components rests on the DEFs. The GDS files
were not compared outside those windows. The seeds of run 032 were picked
from a forecast of each seed's windows by a scratch script. It was not
kept, because it repeats the sign-off command's own sampling of windows,
which the project does not copy. The coverage above is counted from the
clips that the draws wrote. Both case targets need the draw folders in the
build folder.
