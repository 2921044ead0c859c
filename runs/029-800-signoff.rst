029: whole sign-off run of the 800 MHz revision, 25 Vt swaps
============================================================

What was run
------------

``make eco`` on the routed base of run 028 (commit 211a3fd), then the whole
sign-off command on ``signoff/aulla_ccs_800.toml`` with ``--record``, which
rewrote the revision's rows of ``runs/signoff.csv``. The ECO round swapped
25 cells in Vt and no other counted instance (run 027), so the revision's layout
differs from the base's (DEF md5 ea79cbab against ea8a850e). The run took
37 minutes on 8 cores, beside DRC draws. Its output is
``runs/signoff/029-summary.txt``.

Result
------

The 800 MHz revision is signed off, with the frozen check passing for the
first time::

    PASS  frozen       6 of 6 items passed, 282 s
    PASS  slack        42 of 42 items passed, 400 s
    PASS  ir           2 of 2 items passed, 811 s
    PASS  drc          3 of 3 items passed, 1206 s
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the revision's layout with the base's and found
no change to the logic, ports, pins, pin order, outline or clock tree. The
project's own scripts passed on the revision: clock insertion 273.4 ps and
skew 35.7 ps, SLVT 1.23%, 25 changed instances (0.04% of 60,138, 1.4% of
the 3% budget), the equivalence job on the round's netlist (exit 0), the
scan shift through all 16 chains and the four-state reset check.

============================== ============ ============
Figure                         Run 023      Run 029
============================== ============ ============
Setup slack at SS, 1.25 ns     +28.3 ps     +22.8 ps
Hold slack at FF               +9.1 ps      +9.2 ps
Static drop, VDD               1.25%        1.25%
Static drop, VSS               1.67%        1.67%
Power on the workload          85.7 mW      85.8 mW
ECO changed instances          0            25
Frozen check                   stopped      passed
============================== ============ ============

The worst setup path at 1.25 ns runs from a read of the successor table
(``u_step_table.u_succ_mem``) to the fatal-error address register in
``u_config``. The round's 25 Vt swaps repaired the ends that the flow's own
figures put 6.2 ps short of 1.25 ns (10.8 ps of total negative slack).

What is not checked
-------------------

As for the base, one rtl compare point rests on random cycles and the DRC
deck ran on the 77 windows of the default draw. The seed draws were run on
the base's GDS, which differs from this one only in the 25 swapped cells
and in 41 fill cells beside them that changed master (run 032).
