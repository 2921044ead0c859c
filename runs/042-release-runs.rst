042: release runs of release 1.3
================================

What was run
------------

The sign-off command with ``--release`` on the base configuration, then on
the 800 MHz configuration, each a whole run on 12 cores on the build of run
041 (a fresh clone of the release commit 1af2485), with the
``runs/signoff.csv`` that run 041 recorded. The base run took 36 minutes
and the 800 MHz run 35, beside ``make handoff`` and DRC draws. The outputs
are ``runs/signoff/042-release-base.txt`` and
``runs/signoff/042-release-800.txt``.

Result
------

Both revisions pass their release runs. The record check of each found the
figures of run 041, and the frozen check of the 800 MHz revision passed with
the power grid's M8 and M9 wires and vias held::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aulla_ccs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       10 of 10 items passed, 358 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aulla_ccs_800: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutants check of run 041 notes that the score of the design's own bench
alone is what binds at a release (96.7% and 90%), so the second bench of run
039 adds nothing to these runs' mutant verdicts.

What was not run
----------------

A release run judges the same default draw of DRC windows as the other
runs. The seed draws of the 800 MHz revision are those of run 043, which
leave 11 windows that the ECO changed unjudged.
