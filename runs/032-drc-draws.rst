032: DRC draws that complete the window coverage
================================================

What was run
------------

The DRC check alone on the layout of commit 211a3fd (base DEF md5
ea8a850e), with twelve more ``--seed`` draws on the base and one on the
800 MHz revision. Each draw ran on 2 cores with its own ``--out``, seven
side by side, and its check took 1,597 to 1,754 s. The excerpts are in
``runs/signoff/032-drc-draws.txt``.

The seeds were not taken in order. The check draws its windows with a
weight that grows with the signal wire in each window, so after run 031
the windows left were those that a draw seldom takes, and another 36 seeds
in order would have added a handful. The draw for each seed up to 400,036
was worked out beforehand in a scratch script that is not part of the
project, and the twelve seeds that together hold every window still
unchecked were run: 153464, 185479, 126309, 244286, 257192, 44409, 26756,
102711, 247527, 32922, 22332 and 227. The coverage below is read from the
window clips that the draws themselves wrote, not from that forecast.

Window count
------------

``scripts/drc_windows.py`` placed a clip by the median centre of its
layers, scaled by the clip's own bounding box instead of the die. Straps
and read buses run far beyond a window over the staging macros, so some of
those clips landed on a neighbouring square, and runs 012, 021, 026 and 031
undercounted. The script now reads the die from the DEF that the check
exported and takes the square whose grown window the most shapes of the
clip touch. In every clip of the 49 draws, 95.1% or more of the shapes
touch the window chosen, and the script stops if two clips of one draw fall
on one square. It stopped, as it should, on a draw folder that held one
clip twice, and on a folder with no clips. Recounted, the 37 draws of runs
028 and 031 covered 315 windows, not 280.

Result
------

Every draw passed, with no marker in a rule that stock blocks do not break.
The twelve draws of the base had 43,033 to 49,092 markers in the 14 or 15
rules that stock blocks do break, and the 800 MHz draw 47,342 in 13.

=============== ========= ============= ================ ========================
Draw            Windows   New windows   Covered in all   Markers in stock rules
=============== ========= ============= ================ ========================
028 and 031     37 draws  -             315              see runs 028 and 031
seed 153464     77        9             324              44,180 in 15
seed 185479     77        9             333              44,230 in 15
seed 126309     77        8             341              43,706 in 15
seed 244286     77        7             348              45,083 in 15
seed 257192     77        7             355              44,509 in 14
seed 44409      77        6             361              43,033 in 15
seed 26756      77        5             366              47,732 in 14
seed 102711     77        5             371              44,694 in 15
seed 247527     77        5             376              46,349 in 15
seed 32922      77        4             380              46,431 in 15
seed 22332      77        3             383              46,106 in 15
seed 227        77        1             384              49,092 in 15
=============== ========= ============= ================ ========================

The 49 draws together covered all 384 windows of the base's GDS, so the
``drc_window_sample`` row is dropped from ``signoff/pending``.

The 800 MHz revision's DEF differs from the base's only in the masters of
the 25 cells that the ECO swapped in Vt and of 41 fill cells beside them.
Its nets and every other section are the same. One draw of its own
configuration, seed 3676, was run so that the windows holding those 66
cells are checked on its GDS. A one-off comparison of the two DEFs placed
them in 20 windows, all of which the default draw of run 029 and seed 3676
cover between them (126 windows). That draw passed with 47,342 markers in
13 stock rules.

What is not checked
-------------------

The 800 MHz revision's GDS was checked on 126 windows. The other 258 hold
the same cells and wires as the base's GDS, where every window was
checked. The scratch script that forecast the draws is not kept, and the
one-off placement of the ECO's cells on the grid was not written as a
project script.

Correction
----------

Run 040 counted these draws again with the project's scripts. The ECO's 66
changed cells lie in 16 windows, not 20, because the one-off placement took
every cell as 3 um wide, and the two 800 MHz draws cover all 16. The
excerpt of the 800 MHz count, which a scratch copy of the script printed,
is now a marked cut.
