046: DRC draws on the spare-cell base and its 800 MHz revision
==============================================================

What was run
------------

Sign-off's DRC check was run on the GDS of the base and of the 800 MHz
revision of run 044, in the clone of that run: the default draw of each
whole sign-off run, and then ``signoff run ... --only drc --seed N -j 2`` for
seeds 1 to 13, each with its own ``--out``, four at a time beside other
work. Each draw took 24 to 35 minutes. The seeds were taken in order, and
none was forecast. ``make drc-coverage`` wrote ``runs/drc_coverage_base.txt``
and ``runs/drc_coverage_800.txt`` from the draws' own window clips.
``make spare-windows``, ``eco-spare-windows`` and ``eco-windows`` then
mapped the spare cells and the ECO's changed cells and wires onto the
windows.

Result
------

Every draw passed, with no marker in a judged rule and 12 to 15 rules
with stock markers, which are not judged. Both GDS got the same windows in
each draw, because their signal wire differs in 68 nets only, and fourteen
draws covered 261 of the 384 windows on each::

    drc_windows: pass, 14 draws cover 261 of 384 windows
    eco_windows: the spare cells and wires reach 71 windows
    eco_windows: FAIL, 7 of 71 windows with spare cells are in no draw: x1y1 x1y11 x1y13 x1y15 x2y10 x11y11 x21y1
    eco_windows: the changed cells and wires reach 60 windows
    eco_windows: FAIL, 12 of 60 windows with changed cells are in no draw: x0y10 x0y12 x0y15 x1y8 x1y9 x1y10 x1y11 x1y12 x1y13 x1y15 x2y10 x8y3

The first draws added most windows and the last ones few: the default draw
took 77, seed 1 added 48, and seeds 7 to 9 added 4, 7 and 3. The windows
left lie mostly in the two westmost columns and along the south edge,
which hold little signal wire. ``make spare-windows-case`` failed on the
default draw alone, as it should.

=========== ====== ========= ============================ =====================
GDS         Draws  Windows   Windows with spare cells     Windows the ECO changed
=========== ====== ========= ============================ =====================
base        14     261       64 of 71                     -
800 MHz     14     261       64 of 71                     48 of 60
=========== ====== ========= ============================ =====================

What stays open
---------------

The 7 and 12 windows above were not judged by a DRC draw, and they stand
in ``signoff/pending``. Full coverage by draws taken in order is not a bound
that can be promised. The router's check of every wire found no violation
on either layout, but it is not a DRC deck. The draws of release 1.3's
layouts (runs 031, 032, 040 and 043) do not carry over, because the spare
cells moved cells and wires in most windows.
