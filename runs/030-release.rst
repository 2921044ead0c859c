030: release runs of release 1.2
================================

What was run
------------

The sign-off command with ``--release`` on the base configuration, then on
the 800 MHz configuration, each a whole run on the layouts of runs 028 and
029 (commit 211a3fd and its ECO round), after those recording runs. Each
took about 45 minutes on 8 cores, beside DRC draws. The outputs are
``runs/signoff/030-release-base.txt`` and
``runs/signoff/030-release-800.txt``.

Result
------

Both revisions pass their release runs, and the record check of each found
the figures of its recording run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aulla_ccs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 364 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aulla_ccs_800: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the first release in which the 800 MHz revision passes its release
run. In release 1.1 (run 025) it failed at the frozen check alone, which
stopped on a layout whose file equalled its start. The ECO round of the
current base has 25 Vt swaps to make, so the check now compares two
different layouts.

What was not run
----------------

A release run judges the same sample of DRC windows as the other runs. The
seed draws of the current layout are recorded in run 031.
