025: release run of the 800 MHz revision
========================================

What was run
------------

The frozen check of the 800 MHz configuration alone, then the sign-off
command with ``--release`` on the same configuration, a whole run on the
layout of commit c318dd3 (DEF md5 5ce6b6d7, the layout of runs 022 to 024).
Both ran with sign-off version 1.6d. The release run took 77 minutes on 8
cores, beside three DRC draws of run 026. Its output is
``runs/signoff/025-release-800.txt``.

Result
------

The release run failed at the frozen check alone. Every other check passed,
and the record check found the figures of run 023::

    ERROR frozen       0 of 1 items passed, 34 s
            error run: frozen.start is the final layout itself [open: tool: the ECO round changed no instance, so the 800 MHz layout is the base's byte for byte (both DEFs md5 5ce6b6d7), and the frozen check stops on it ('frozen.start is the final layout itself') instead of comparing; the project's count script stands in: 0 instances added, removed, resized or moved against 60,159 (run 023), with the clock tree, pins and outline the base's because the layout is the same file content]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL aulla_ccs_800 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The frozen check alone gave the same error after 24 s. The check compares
the contents of ``frozen.start`` and the final layout before it reads
either, and stops when they are equal. The ECO round found nothing to
change (run 021), so the 800 MHz layout is the base's DEF byte for byte,
and the check cannot judge it. A release run fails on every open item, so
the tool row in ``signoff/pending`` fails it too.

============================== ============== ==============
Figure                         Run 023        Run 025
============================== ============== ==============
Setup WNS at SS, 1.25 ns       +28.3 ps       +28.3 ps
Hold WNS at FF                 +9.1 ps        +9.1 ps
Power on the workload          85.7 mW        85.7 mW
Checks passed                  28             29
Failed                         frozen         frozen
============================== ============== ==============

Run 025 counts one more passed check than run 023 because the release bars
add the record check.

What follows
------------

The tool row stays, with the retry named in it, and the project's
changed-instance count stands in for the check (0 of 60,159 instances). No
change was made to the layout or the ECO round to make the two files differ,
because the round has nothing to repair. The 800 MHz revision of release 1.1
is therefore not signed off at this item, and its release run is recorded
here as a failure.
