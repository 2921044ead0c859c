009: third whole sign-off run
=============================

What was run
------------

The routed base rebuilt with six rows of cuts in the table macros' grid
stacks (commit 7b1cbe3), then the whole sign-off command with ``--record``,
which rewrote ``runs/signoff.csv``. The RTL is that of the freeze, commit
994f1b5. The run took 32 minutes on 10 cores.

Result
------

Static drop now passes on both rails. One DRC marker remains::

    PASS  ir           2 of 2 items passed, 815 s
    FAIL  drc          3 of 4 items passed, 984 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (129.39, 58.99) in aulla_ccs; stock blocks have none

Diagnosis
---------

The marker lies inside ``_057022_``, an ``OR2x2_ASAP7_75t_R`` placed R0 at
(129.33, 58.86), at 0.06 um by 0.13 um from its origin. Run 007 found one
at the same offset in another OR2x2 of the same flavour. The block holds
1,168 of these cells, and the deck sampled 77 of the 384 windows, so about
a fifth of them were checked and one failed. The cell's layout alone is
therefore not the cause. The suspect is the router's first-metal access to
that pin, which can leave a first-metal shape of another width over the
cell's V0. The fix is not found yet, and the marker is listed as pending.

============================ ============ ============
Figure                       Run 008      Run 009
============================ ============ ============
VSS drop                     2.48%        within 2%
DRC markers                  0            1
============================ ============ ============
