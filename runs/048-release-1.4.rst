048: make signoff and the hand-off on the release commit of release 1.4
========================================================================

What was run
------------

After run 047, ``make handoff`` stopped on the spare gates' new shift
constraint, which the hand-off SDC writer could not evaluate (commit
2c035ce), and ``make handoff-slacks`` then found the clk inputs' hand-off
slacks 0.13 ps above the block's at SS (commit ee1a5c5). Both were fixed in
the hand-off scripts, which ``make signoff`` does not run.

``make signoff SIGNOFF_FLAGS=--record`` then ran on a fresh clone of commit
ee1a5c5, in a folder that has the locked limits beside it. A first call with
``SIGNOFF_FLAGS="--record --release"`` built synthesis, the layout, the ECO
round and the own scripts from an empty build folder in 6 minutes, and both
sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second call, with ``--record`` alone, found every result built and ran
both sign-off runs and the own scripts again. It took 92 minutes
beside DRC draws and exited 0. ``make handoff``, ``make
handoff-slacks`` and the three hand-off case targets ran in the same clone
while sign-off ran. The release runs with ``--release`` were not run in this
session. The excerpt is in ``runs/signoff/048-make-signoff-release.txt``.

Result
------

Both configurations printed SIGNOFF PASS, with the lock check passed and,
on the 800 MHz revision, the frozen check passed::

    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own script passed on both revisions, and the figures equal those of
run 047: setup +43.5 ps at 1.30 ns and +14.2 ps at 1.25 ns, hold +9.5 ps at
FF, drop 1.22% and 1.25% on VDD and 1.62% and 1.67% on VSS, 84 changed
instances. ``--record`` rewrote the base's and the 800 MHz revision's rows
of ``runs/signoff.csv``.

Hand-off
--------

The shift files now hold the enables of the 40 spare clock gates at 1 by
name, as the block's shift constraints do. The functional arrivals are
measured in a session of their own that reads the SPEF and the block's own
constraints. The session that had extracted the wires itself chose
``u_ready_window.g_row[0].g_column[40].g_pair.older$_SDFFE_PP0P_`` (214.77
and 252.13 ps at SS) where the block's constraints choose
``u_ready_window.step[30][4]$_SDFFE_PP0P_`` (214.64 and 252.26 ps)::

    handoff slacks: base func SS clk_in   setup block    +40.09 ps, hand-off    +40.22 ps,   +0.13 ps, FAIL

With the fix, every hand-off input slack equals the block's within 0.01 ps
in both modes, at both corners and on both revisions, and the output slacks
under the hand-off files are lower by 4.9 to 17.6 ps. Every hand-off SDC
file was read without a message, both chain orders matched their netlists,
and the hand-off cases failed as they should::

    handoff: views in build/handoff/base passed
    handoff: views in build/handoff/800 passed
    handoff: no hand-off port slack above the block's
    handoff: the slack comparison failed on the SS file at FF as it should
