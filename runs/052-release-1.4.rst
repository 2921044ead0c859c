052: release runs of release 1.4
================================

What was run
------------

The sign-off command with ``--release`` on the base configuration, then on
the 800 MHz configuration, each a whole run with ``-j 8`` on the build of
run 051 (a fresh clone of the release commit 117377d), with the
``runs/signoff.csv`` that run 051 recorded, and each with an ``--out``
folder of its own so that the recorded runs' folders stayed as they were.
The base run took 44 minutes and the 800 MHz run 35, beside DRC draws and,
during the base run, CI. The outputs are ``runs/signoff/052-release-base.txt``
and ``runs/signoff/052-release-800.txt``.

Result
------

Both revisions pass their release runs. The record check of each found the
figures of run 051, and the frozen check of the 800 MHz revision passed
with the power grid's M8 and M9 wires and vias held::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aulla_ccs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       10 of 10 items passed, 413 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aulla_ccs_800: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI ran on a fresh clone of commit 8ada43a, which adds run 051's records to
the release commit, with an empty HOME, and passed: 13 passed, 0 failed,
in 909 seconds.

What was not run
----------------

A release run judges the same default draw of DRC windows as the other
runs. The seed draws of both GDS are those of run 053, which leave windows
with spare cells and windows that the ECO changed unjudged.
