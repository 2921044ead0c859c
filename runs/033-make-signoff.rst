033: make signoff from a fresh clone
====================================

What was run
------------

``make signoff`` on a fresh clone of commit ddffc6a, with an empty build
folder, so that synthesis, the layout, the ECO round, both sign-off runs and
the project's own scripts all ran from committed files. It took 91 minutes
and exited 0. The excerpt is in ``runs/signoff/033-make-signoff.txt``.

Result
------

The rebuilt layouts equal those of runs 028 and 029 byte for byte (base DEF
md5 ea8a850e, 800 MHz DEF md5 ea79cbab). Both configurations printed
SIGNOFF PASS::

    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check, which holds the run's main figures within 2% of
``runs/signoff.csv``, passed its 17 items on both. Setup slack at SS was
+56.2 ps at 1.30 ns and +22.8 ps at 1.25 ns and hold at FF +9.2 ps, the
figures of runs 028 and 029. The static drop passed on both rails. The
excerpt keeps only that verdict, and its figures were not kept from this
run (run 034 gives them again on the same layouts). The
clock script (273.4 ps insertion, 35.7 ps skew), the Vt script, the
floorplan and scan check, the changed-instance count, both equivalence
jobs, and the scan shift and four-state reset checks on both netlists
passed.

What was not checked
--------------------

The lock check printed N/A, because the clone lay in a folder with no
locked limits beside it. It passed in runs 028 and 029 on the same limits
file. ``--record`` was not given, so ``runs/signoff.csv`` was compared, not
rewritten. The DRC check ran its default draw of 77 windows, as in run 028.

Correction
----------

The excerpt leaves out the lock check's line of each run, with a marked
cut in its place, because that line names the folder outside the
repository where the sign-off command looks for the locked limits. An
earlier version of the excerpt had reworded both lines instead.
