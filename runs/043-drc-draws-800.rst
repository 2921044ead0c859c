043: DRC draws on the 800 MHz revision of the committed change list
===================================================================

What was run
------------

The 800 MHz revision changed with run 037. Its change list now adds 26 hold
buffers and resizes 7 buffers besides the 25 Vt swaps, and the round routes
61 nets again, so the draws of runs 029 and 032 no longer judge its GDS.
The DRC check alone ran on the new revision (DEF md5 9c71f9ee, built by
``make eco`` from commit d7e46c2 and again, with the same DEF, in run 041)
in its default draw and in ``--seed`` draws 1 to 13, each on 2 cores with
its own ``--out``, three or four side by side (seeds 10 to 13 after run
042). Seeds were taken in order, with no forecast. The excerpt is in
``runs/signoff/043-drc-draws-800.txt``.

``scripts/eco_windows.py`` first stopped on the new revision, because it
took any difference outside the component list as a change that no cell
marks. It now also reads the nets and marks every window that a wire of a
rerouted net reaches, in the base or in the revision, as it does for a
changed cell. The power grid and every other line outside the components
and nets must still be equal.

Result
------

Every draw passed, with 258 rules run and no marker in a judged rule (43,832
to 49,855 markers in the 13 or 15 rules that stock blocks break too).
Together the fourteen draws cover 262 of the 384 windows.
``scripts/drc_windows.py`` wrote ``runs/drc_coverage_800.txt`` from the
fourteen ``--out`` folders, given in the order above, as ``make
drc-coverage`` does for its own list of folders.

The ECO round changed 594 components (the 58 changed instances and the fill
cells that the round placed again) and 61 nets, which reach 64 windows. The
draws cover 53 of them, and ``make eco-windows`` fails on the other 11::

    eco_windows: 594 of 552683 components and 61 of 62480 nets changed, nothing else
    eco_windows: the changed cells and wires reach 64 windows
    eco_windows: FAIL, 11 of 64 windows with changed cells are in no draw: x0y12 x0y15 x1y8 x1y9 x1y10 x1y11 x1y12 x1y13 x1y15 x19y0 x21y8

========================== ======== =================== ====================
Draws                      Windows  ECO windows covered ECO windows left
========================== ======== =================== ====================
default draw               77       13 of 64            51
default and seeds 1 to 3   178      40 of 64            24
default and seeds 1 to 6   214      48 of 64            16
default and seeds 1 to 9   243      51 of 64            13
default and seeds 1 to 13  262      53 of 64            11
========================== ======== =================== ====================

What was not checked
--------------------

Eleven windows that the ECO changed were judged by no DRC draw. Nine of
them lie in the two westmost columns and one in the southmost row, where
the signal wire is sparse, so the weighted draw seldom takes them, and one
(x21y8) lies inside the die. Which change reaches each of them was not
broken down. The router's own check of every wire of the block found no
violation after the round (run 037), but that check is not a DRC deck. The
last four seeds added two ECO windows, and the seeds that would cover the
rest were not forecast, because that would repeat the sign-off command's
own sampling. The item stands in ``signoff/pending``.
