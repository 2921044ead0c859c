034: make signoff with recorded figures from a fresh clone
==========================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 43f9d0a,
with an empty build folder, in a folder that has the locked limits beside
it. Synthesis, the layout, the ECO round, both whole sign-off runs with
``--record`` and the project's own scripts all ran from committed files. It
took 76 minutes on 8 cores and exited 0. ``make handoff`` then ran in the
same clone. The excerpt is in ``runs/signoff/034-make-signoff-record.txt``.

Commit 43f9d0a differs from the commit of run 033 only in the ``signoff``
target, which now passes ``SIGNOFF_FLAGS`` to both sign-off runs.

Result
------

The rebuilt layouts equal those of runs 028, 029 and 033 byte for byte (base
DEF md5 ea8a850e, 800 MHz DEF md5 ea79cbab). Both configurations printed
SIGNOFF PASS, with the lock check passed::

    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` rewrote both revisions' 15 rows of ``runs/signoff.csv`` with
the same values, so the file did not change.

=================================== =============== ===============
Figure                              Base, 1.30 ns   800 MHz, 1.25 ns
=================================== =============== ===============
Setup slack at SS                   +56.2 ps        +22.8 ps
Hold slack at FF                    +9.2 ps         +9.2 ps
Static drop, VDD                    1.22% (8.51 mV) 1.25% (8.73 mV)
Static drop, VSS                    1.62% (11.3 mV) 1.67% (11.7 mV)
Mean register clock arrival at SS   235.3 ps        235.3 ps
Clock insertion and skew, own       273.4, 35.7 ps  273.4, 35.7 ps
SLVT share, own                     1.21%           1.23%
Changed instances, own              -               25 (1.4% of 3%)
Cells and registers at synthesis    48,163, 11,514  same netlist
=================================== =============== ===============

The ECO round's own extraction read setup +10.1 ps at SS and hold +8.2 ps at
FF after routing, as in run 027. The floorplan and scan check, both
equivalence jobs, and the scan shift and four-state reset checks on both
netlists passed.

The hand-off views from ``make handoff`` passed their own checks. Their
clock-tree paths are 246.4 ps at SS and 159.9 ps at FF on both revisions,
and their minimum periods at SS are 1.256 ns (base) and 1.240 ns
(800 MHz). Every view equals the one that the working build holds, except
the GDS files, whose records outside the library and cell date stamps were
compared in a one-off check and are equal.

What was not checked
--------------------

The DRC check ran its default draw of 77 windows, as in run 028. The seed
draws of runs 031 and 032 cover the rest of the same layout.
