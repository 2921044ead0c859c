031: DRC draws of the layout without overflow
=============================================

What was run
------------

The DRC check alone, with ``--seed`` 1 to 36, on the base's layout of commit
211a3fd (DEF md5 ea8a850e). Each draw ran on 2 cores with its own
``--out``, up to seven side by side beside the whole and release runs, and
its check took 24 to 33 minutes. ``scripts/drc_windows.py`` placed each
draw's window clips on the die's grid of 24 by 16 windows, together with
the default draw of run 028. The draws of runs 021 and 026 were made on the
earlier layout and are not counted here.

Result
------

Every draw passed, with no marker in a rule that stock blocks do not break.
Each one found 43,832 to 50,213 markers in the 13 to 15 rules that stock
blocks break too, which sign-off does not judge.

============== ========= ============= ================ ========================
Draw           Windows   New windows   Covered in all   Markers in stock rules
============== ========= ============= ================ ========================
default (028)  77        77            77               49,666 in 15
seed 1         77        47            124              48,373 in 15
seed 2         77        31            155              46,326 in 15
seed 3         77        21            176              47,507 in 15
seed 4         77        14            190              48,923 in 15
seed 5         77        12            202              45,393 in 15
seed 6         77        9             211              47,167 in 15
seed 7         76        9             220              47,306 in 15
seed 8         76        12            232              43,832 in 15
seed 9         77        4             236              47,925 in 15
seed 10        77        6             242              47,242 in 13
seed 11        77        2             244              49,322 in 15
seed 12        77        5             249              49,855 in 15
seed 13        77        1             250              48,188 in 15
seed 14        77        1             251              47,456 in 14
seed 15        77        1             252              46,689 in 15
seed 16        77        1             253              45,286 in 15
seed 17        76        2             255              48,962 in 15
seed 18        75        3             258              43,891 in 15
seed 19        77        0             258              47,350 in 15
seed 20        77        3             261              45,836 in 15
seed 21        77        0             261              47,965 in 15
seed 22        77        2             263              49,604 in 15
seed 23        76        3             266              46,706 in 15
seed 24        77        2             268              46,827 in 15
seed 25        76        4             272              46,594 in 14
seed 26        77        0             272              47,369 in 15
seed 27        77        3             275              48,843 in 15
seed 28        77        1             276              45,297 in 15
seed 29        77        0             276              49,402 in 13
seed 30        76        2             278              47,853 in 15
seed 31        77        0             278              47,225 in 13
seed 32        77        1             279              49,714 in 15
seed 33        77        0             279              50,213 in 15
seed 34        77        0             279              47,549 in 15
seed 35        76        0             279              48,511 in 15
seed 36        76        1             280              46,185 in 15
============== ========= ============= ================ ========================

A count of 76 or 75 means that the script put two clips into one grid
square, because it places a clip by the median centre of its layers. The
37 draws together covered 280 of the 384 windows. The last ten draws added
8, and five of them none. Covered windows, north row first (``#`` covered,
``.`` never drawn)::

    #####.###..##.####.####.
    ####..##...##...##..##..
    ####..##...##...##..###.
    #.##...#...##...##..###.
    ####...#...#....##..###.
    #..#..##...##...##...##.
    #.###.##...##...##..##..
    #####.##...##...##..##..
    ##################..####
    ########################
    ########################
    ##############.#########
    ##############.#########
    ##############.#########
    #..###########.#######.#
    #.##################.#.#

What is not checked
-------------------

The other 104 windows were not checked. 92 of them lie in the top eight
rows, over the staging macros, where the draw's weight is low because the
GDS holds only the macros' LEF pins and the grid. The other 12 lie at the
staging row's south edge (x 178 to 198 um), in one column at x 138 to
148 um, near the die's south-west corner and along its south edge at x 198
to 227 um. The
``drc_window_sample`` row of ``signoff/pending`` stays, with this count.

The 800 MHz revision's GDS differs from the base's only in the 25 swapped
cells and in 41 fill cells beside them that changed master (run 032). It
was checked in the default draws of its whole and
release runs (runs 029 and 030), not in these seed draws.

Correction
----------

The window counts above came from the first version of
``scripts/drc_windows.py``, which placed some clips over the staging
macros on a neighbouring square. Recounted by the corrected script in run
032, the same 37 draws covered 315 windows, and run 032's draws then
covered the rest.
