041: make signoff on the release commit of release 1.3
======================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 1af2485,
with an empty build folder, in a folder that has the locked limits beside
it. Synthesis, the layout, the ECO round from its committed change list,
both whole sign-off runs with ``--record`` and the project's own scripts
all ran from committed files. It took 88 minutes on 8 cores, beside DRC
draws, and exited 0. ``make handoff``, ``make handoff-slacks`` and the two
hand-off case targets then ran in the same clone. The excerpt is in
``runs/signoff/041-make-signoff-release.txt``.

Against release 1.2, the base is rebuilt by the same flow, and the 800 MHz
revision comes from the change list of run 037 (25 Vt swaps, 7 resized
buffers and 26 hold buffers, with 61 nets routed again), whose round keeps
every other wire.

Result
------

The base DEF equals that of runs 028 and 034 byte for byte (md5 ea8a850e).
The 800 MHz DEF equals that of runs 037 and 043 (md5 9c71f9ee). Both configurations printed
SIGNOFF PASS, with the lock check passed and, on the 800 MHz revision, the
frozen check passed with the M8 and M9 wires and their vias held::

    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed, 324 s
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv``. The base's rows did not change.
The 800 MHz revision's hold slack rose from 0.009233 to 0.010304 ns, its
setup slack went from 0.022779 to 0.022777 ns, its cell area from 9,048.95
to 9,051 um2, its wire length from 727,566 to 727,579 um and its power from
85.7646 to 85.7659 mW.

=================================== =============== ===============
Figure                              Base, 1.30 ns   800 MHz, 1.25 ns
=================================== =============== ===============
Setup slack at SS                   +56.2 ps        +22.8 ps
Hold slack at FF                    +9.2 ps         +10.3 ps
Static drop, VDD                    1.22% (8.51 mV) 1.25% (8.73 mV)
Static drop, VSS                    1.62% (11.3 mV) 1.67% (11.7 mV)
Power in the workload run           83.8 mW         85.8 mW
Nets rerouted, frozen check         -               61
Clock insertion and skew, own       273.4, 35.7 ps  273.4, 35.7 ps
SLVT share, own                     1.21%           1.23%
Changed instances, own              -               58 (3.2% of 3%)
Cells and registers at synthesis    48,163, 11,514  same netlist
=================================== =============== ===============

The ECO round's own extraction read setup +10.1 ps at SS and hold +10.8 ps
at FF after routing, with no router violation on the whole block. The
floorplan and scan check, both equivalence jobs, and the scan shift and
four-state reset checks on both netlists passed.

The hand-off views passed their own checks on both revisions. Every
hand-off SDC file was read without a message, both revisions' chain orders
match their netlists, and no hand-off port slack came out above the
block's. The SS arrivals written into the files are 215.3 ps early and
254.3 ps late on ``clk``, and 137.5 ps and 160.8 ps at FF, on both
revisions. The minimum periods of the SS models are 1.256 ns (base) and
1.240 ns (800 MHz). The committed pictures came out with the same bytes, so
``runs/signoff.csv`` was the only file of the checkout that the runs
changed.

What was not checked
--------------------

Each DRC check ran its default draw of 77 windows. The base's other
windows rest on the draws of runs 031 and 032 on the same layout (run 040).
The 800 MHz revision's draws are those of run 043, which leave 11 of the 64
windows that the ECO changed unjudged.
