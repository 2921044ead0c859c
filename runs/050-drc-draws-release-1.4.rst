050: DRC draws on the three GDS of release 1.4
===============================================

What was run
------------

Sign-off's DRC check was run in the working build, on GDS files that equal
those of runs 047 to 049 apart from their date stamps: the default draw of
each whole sign-off run (runs 048 and 049), and ``signoff run ... --only drc
--seed N -j 2`` for seeds 1 to 13 on the base and the 800 MHz GDS and seeds 1
to 6 on the trial's, each with its own ``--out``, three to six at a time
beside other work. Each draw took 23 to 47 minutes. The seeds were taken in
order, and none was forecast. ``make drc-coverage`` and ``make
drc-coverage-trial`` wrote the tables in ``runs/``.

Result
------

Every draw passed, with no marker in a judged rule::

    drc_windows: pass, 14 draws cover 263 of 384 windows      (base)
    drc_windows: pass, 14 draws cover 263 of 384 windows      (800 MHz)
    drc_windows: pass, 7 draws cover 216 of 384 windows       (trial)
    eco_windows: FAIL, 7 of 72 windows with spare cells are in no draw: x1y1 x1y11 x1y13 x1y15 x2y10 x11y11 x21y1

The spare windows left are the same seven on the base and the 800 MHz GDS.
``make eco-windows`` with the 800 MHz default draw of run 047 found 9 of
the 56 windows that the ECO changed in no draw (x0y12 x0y15 x1y8 x1y9 x1y10
x1y11 x1y12 x1y13 x1y15).

What was not checked
--------------------

The ECO windows were not counted again with the default draw of run 048,
and the trial's changed and spare windows were not mapped onto its draws,
because the session ended first. The windows left stand in
``signoff/pending``.
