026: DRC draws 11 to 34
=======================

What was run
------------

The DRC check alone, with ``--seed`` 11 to 34, on the layout of commit
c318dd3 (DEF md5 5ce6b6d7), which is the layout of both revisions. Each draw
ran on 2 cores with its own ``--out``, up to seven side by side, and took 46
to 55 minutes. ``scripts/drc_windows.py`` placed each draw's window clips on
the die's grid of 24 by 16 windows, together with the default draw and seeds
1 to 10 of run 021. It now also prints the grid of covered windows.

Result
------

Every draw passed, with no marker in a rule that stock blocks do not break.
Each one found 44,921 to 51,957 markers in the 13 to 15 rules that stock
blocks break too, which sign-off does not judge.

=========== ========= ============= ================ ========================
Draw        Windows   New windows   Covered in all   Markers in stock rules
=========== ========= ============= ================ ========================
seed 11     77        2             243              50,992 in 15
seed 12     77        5             248              51,846 in 14
seed 13     77        1             249              48,196 in 14
seed 14     77        1             250              48,857 in 14
seed 15     77        1             251              47,375 in 14
seed 16     77        1             252              46,426 in 15
seed 17     76        2             254              49,272 in 15
seed 18     75        3             257              44,921 in 14
seed 19     77        0             257              48,421 in 15
seed 20     77        3             260              47,057 in 14
seed 21     77        0             260              49,272 in 15
seed 22     77        3             263              50,921 in 14
seed 23     76        3             266              47,563 in 15
seed 24     77        2             268              48,151 in 14
seed 25     76        3             271              48,312 in 14
seed 26     77        0             271              48,778 in 14
seed 27     77        3             274              49,977 in 15
seed 28     76        1             275              47,190 in 15
seed 29     77        0             275              51,385 in 13
seed 30     76        3             278              49,115 in 15
seed 31     77        0             278              48,653 in 13
seed 32     77        1             279              50,245 in 14
seed 33     77        0             279              51,957 in 15
seed 34     77        0             279              48,763 in 15
=========== ========= ============= ================ ========================

A count of 76 or 75 means that the script put two clips into one grid
square, because it places a clip by the median centre of its layers. The
35 draws together covered 279 of the 384 windows, up from 241 after run
021. The last eight draws added 8, and the last two none. Covered windows,
north row first (``#`` covered, ``.`` never drawn)::

    #####.###..##.####.####.
    ####..##...##...##..###.
    ####..##...##...##..###.
    #.##...#...##...##..###.
    ####.......#....##..###.
    #..#..##...##...##...##.
    #.###.##...##...##..##..
    #####.##...##...##..##..
    ##################..####
    ########################
    ########################
    ##############.#########
    ##############.#########
    ##############.#########
    ...###########.#######.#
    #.##################.#.#

Cause of the remaining gap
--------------------------

The check draws its windows with a weight that grows with the signal wire
in each window. Of the 105 windows never drawn, 92 lie in the top eight
rows, over the eight staging macros, and the columns drawn there are the
14 um pin channels. Over a macro the layout holds only the M5 to M7 wires,
the macro's grid and its LEF pins, because the macros are black boxes, so
those windows rarely reach a draw. The other 13 lie at the row's south
edge, near the die's south-west corner, along its south and east edges, and
in one column at x 138 to 148 um, where the wires are sparse too. More draws of this kind
add about one window each.

What follows
------------

The pending row ``drc_window_sample`` stays, with 279 of 384 windows and the
place of the others. The top level's DRC must cover the block's full area,
and Aulla-CCS integration said so until run 032 covered every window.
