053: DRC draws on the two GDS of run 051
========================================

What was run
------------

Sign-off's DRC check was run in the working build, on GDS files laid out
from the same DEF files as run 051 (base md5 d75cc137, 800 MHz md5
6df94fe9): the default draw of each whole sign-off run of run 051, and
``signoff run ... --only drc --seed N -j 2`` for seeds 1 to 8 on each GDS,
each with its own ``--out``, two or three at a time beside the sign-off
runs. The number of draws was fixed at eight seeds before the first one
ran, the seeds were taken in order, and none was forecast. Each draw took
25 to 33 minutes. ``make drc-coverage`` wrote the tables in ``runs/``, and
``make spare-windows``, ``eco-spare-windows`` and ``eco-windows`` counted
the windows that hold spare cells and those that the ECO round changed.

Five earlier draws on a layout of the repaired RTL whose die the floorplan
had shrunk (run 051, The layout) were set aside, three finished and two
stopped, because that layout was not kept.

Result
------

Every draw passed, with no marker in a judged rule, and the two GDS got the
same windows in each draw::

    drc_windows: pass, 9 draws cover 238 of 384 windows      (base)
    drc_windows: pass, 9 draws cover 238 of 384 windows      (800 MHz)
    eco_windows: FAIL, 12 of 67 windows with spare cells are in no draw: x0y1 x0y5 x0y10 x1y8 x1y15 x4y1 x5y0 x9y5 x15y0 x19y0 x21y1 x22y4
    eco_windows: FAIL, 14 of 41 windows with changed cells are in no draw: x0y9 x0y10 x0y12 x0y15 x1y8 x1y9 x1y10 x1y11 x1y12 x1y13 x1y15 x5y0 x9y5 x15y1

=================================== =================== ===================
Figure                              Run 050 (14 draws)  Run 053 (9 draws)
=================================== =================== ===================
Windows covered on each GDS         263 of 384          238 of 384
Spare windows left                  7 of 72             12 of 67
ECO windows left                    9 of 56             14 of 41
=================================== =================== ===================

The windows left lie mostly along the west and south edges, where the
weighted draw seldom goes. The ECO windows left hold the hold buffers at the ``dma_rx`` capture registers
near the west edge and the nets that the round routed again there. Each
draw's windows are in ``runs/drc_coverage_base.txt`` and
``runs/drc_coverage_800.txt``, and the windows left stand in
``signoff/pending``.

What was not checked
--------------------

Windows that no draw judged were not checked by the deck. The router's
check of every wire found no violation on either layout.
