018: whole sign-off run of the base with M5 straps at 5.4 um
============================================================

What was run
------------

The routed base of commit 8237037, whose core M5 straps stand 5.4 um apart
(run 017), then the whole sign-off command with ``--record``. The run was
stopped during the clocks check, after every other check had reported, once
the DRC result had decided against the grid. The output up to then is
``runs/signoff/018-summary.txt``.

Result
------

Every check that reported passed but DRC::

    PASS  slack        42 of 42 items passed, 353 s
    PASS  ir           2 of 2 items passed, 754 s
    FAIL  drc          3 of 4 items passed, 848 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (164.56, 77.36) in aulla_ccs; stock blocks have none

The marker lies in ``_078471_`` (``AO21x1_ASAP7_75t_R``), a read select at
the row's south face. It is the fault of run 012: the V0 sits on a
horizontal M1 stub 0.018 um tall, and the router dropped two VIA12 on the
stub, one on each M2 track beside it, whose upright enclosures and patch
cross the stub at the V0. Routing with vias kept inside M1 pins, which the
router does where it can, made it rarer but did not rule it out. The seven
draws of run 012 on the grid of run 014 found none in 217 windows, and this
layout's new routes put one in the default sample.

Decision
--------

The base goes to the top level first, and the grid of run 014 signs it off.
That grid stays for both revisions (commit of this record), and the 800 MHz
revision keeps its drop of 2.04% on VSS as a pending miss. A via choice that
fits a horizontal stub (an M1 enclosure 0.022 um wide and 0.018 um tall) or
a pin access that avoids the stubs would remove the cause; neither was tried.
