028: whole sign-off run of the base, M6 reserve of 10%
======================================================

What was run
------------

The routed base of commit 211a3fd (run 027), rebuilt by ``make`` in a fresh
build folder, then the whole sign-off command with ``--record``, which
rewrote the base's rows of ``runs/signoff.csv``. The RTL is that of the
freeze, commit 994f1b5. The run took 43 minutes on 8 cores, beside the
project's own scripts, the hand-off views and DRC draws. Its output is
``runs/signoff/028-summary.txt``.

Result
------

The base is signed off on the new layout::

    PASS  slack        42 of 42 items passed, 534 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  clocks       16 of 16 items passed, 2557 s
    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed on the same layout: clock insertion
273.4 ps and skew 35.7 ps, SLVT 1.21%, the floorplan and scan check, the
equivalence job on the final netlist (exit 0), the scan shift through all
16 chains and the four-state reset check (10 control outputs known).
``make handoff`` built and checked the views of both revisions.

============================== ============ ============
Figure                         Run 022      Run 028
============================== ============ ============
Global route overflow          36 tracks    0
Setup slack at SS              +78.3 ps     +56.2 ps
Hold slack at FF               +9.1 ps      +9.2 ps
Static drop, VDD               1.22%        1.22%
Static drop, VSS               1.62%        1.62%
Power on the workload          83.7 mW      83.8 mW
Cell area                      9,087 um2    9,049 um2
Wire length                    732,083 um   727,566 um
DRC markers judged             0            0
Clock skew, own script         36.2 ps      35.7 ps
============================== ============ ============

The worst setup path still runs inside the ready window
(``u_ready_window.level[1][0]`` to ``held[1][5]``). It lost 22 ps against
run 022 with the routes that the fuller M6 gives, and the flow's own figure
fell by 15 ps against run 021 (run 027). The worst hold end at FF is a scan
input (``u_ready_window.step[17][1]``, from ``u_link_tx.out_data[7]``). The
worst drop on each net lies at the same table macros as before: VDD 8.51 mV
at the settings table and VSS 11.3 mV at the successor table.

What is not checked
-------------------

The rtl check leaves one compare point to random cycles, as before, which
the project's equivalence job proves. The DRC deck ran on the 77 windows of
the default draw, with 49,666 markers in 15 rules that stock blocks break
too; the seed draws of this layout are in their own record.
