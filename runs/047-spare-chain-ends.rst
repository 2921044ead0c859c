047: spare flops at the chain ends, and both revisions signed off on them
=========================================================================

What was run
------------

Run 044 left both revisions on the spare-cell base at SIGNOFF OPEN, on two
sign-off checks that read the spare flops, and CI failed its early sign-off
run on the same endpoints. Both were traced to a cause in the design and
its constraints, and fixed there (commits 4417047 and 6ed8e67). ``make
eco-generate`` then wrote the ECO change list again and ``make
trial-generate`` the trial's list (commit 5df5456).

``make signoff SIGNOFF_FLAGS=--record`` then ran on a fresh clone of commit
5df5456, with an empty build folder, in a folder that has the locked limits
beside it. Synthesis, the layout, the ECO round from its committed change
list, both whole sign-off runs with ``--record`` and the project's own
scripts all ran from committed files. It took 115 minutes beside DRC
draws and exited 0. The excerpt is in
``runs/signoff/047-make-signoff-chain-ends.txt``.

The constrained check
---------------------

The 56 endpoints that run 044 counted as unconstrained were the scan inputs
and the one scan output that spare flops drive. In functional mode
``scan_en`` deselects them, as every scan input. In shift mode they had no
clocked start, because the spare flops had no clock. Read in shift mode on
run 044's routed base, with sign-off's own copy of the cell views, the
timer gave the spare gates' outputs a constant 0::

    spare_s00_icg_0 CLK GCLK constant
    spare_s00_icg_0/GCLK spare_s00_flop_0/CLK constant CLK=0 GCLK=0

The gate's enable is tied low, and the timer takes a gate with a constant
0 on its enable as closed, whatever its test enable holds. The working
clock gates, whose enables are logic, passed the clock in the same session
(100 of the 140 gates clocked, the 40 spare gates not). The shift-mode
constraints now hold the spare gates' enables at 1, which is what
``scan_en`` at 1 does through their test enables, with a comment that says
why. The timer then clocks all 80 spare flops in shift mode. In functional
mode nothing changes. The early run on the placed layout passed its
constrained check with 50,502 timed endpoints, where it had failed with 56
unconstrained, and sign-off counts the new case analysis as its 17th
exception.

The equivalence check
---------------------

Sign-off's equivalence had left 55 of the 80 spare flops undecided. They
were exactly the 55 spare flops whose output drove a working flop's scan
input. The other 25, which drove another spare flop or ``scan_out[0]``,
were left out of the comparison, because nothing that it compares reads
them with ``scan_en`` at 0. The scan stitch now keeps the spare flops off
the location curve and closes each ``clk`` chain with five or six of them,
between its last working flop and ``scan_out``. Chain lengths stay 767 and
768. The flops are shared out by a least-cost assignment on the detour that
each one adds to the wire that its chain already runs from the last working
flop to the scan_out pin, and walked from the chain's end towards the pin::

    Scan stitch: 80 spare flops close the core chains, which adds 768 um of chain wire

A greedy choice by nearness to the chain ends added 1,730 to 2,943 um and
sent some flops over 200 um away, because neighbouring chains often end side
by side. A few hops are still long (255 um on chain 9), where the chain's
last working flop lies far from its scan_out pin and the hop replaces part
of that wire. The longest reaches a slew of 283 ps at
``spare_s29_flop_1/SI`` at SS against the limit of 320 ps.

With no spare flop behind a working flop's scan input, sign-off's
equivalence passed 6 of 6 items on both revisions. The project's own
equivalence jobs passed as before, with 11,734 stores against 11,664 in
the reference. The equivalence checker's spare setting was tried again on
the rebuilt base, with a reset check and plain controls, and was rejected as
in run 044 (the enable of ``spare_s00_icg_0`` is a constant), so
``equiv_spare_handling`` stays open.

Result
------

Both configurations printed SIGNOFF PASS, with the lock check passed and,
on the 800 MHz revision, the frozen check passed with the M8 and M9 wires
and their vias held::

    PASS  equiv        6 of 6 items passed, 287 s
    PASS  constrained  19 of 19 items passed, 3211 s
    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed, 385 s
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own script passed on both revisions: the clock script, the Vt share,
the spare report and spare timing, the floorplan and scan check, both
equivalence jobs, the ECO count, and the scan shift and four-state reset
checks. The base DEF is md5 3ca7e18b and the 800 MHz DEF md5 85277e99, the
same as in the working build, whose GDS files equal these apart from their
date stamps. ``--record`` rewrote the base's and the 800 MHz revision's rows
of ``runs/signoff.csv``.

=================================== =============== ===============
Figure                              Base, 1.30 ns   800 MHz, 1.25 ns
=================================== =============== ===============
Setup slack at SS                   +43.5 ps        +14.2 ps
Hold slack at FF                    +9.5 ps         +9.5 ps
Static drop, VDD                    1.22% (8.51 mV) 1.25% (8.73 mV)
Static drop, VSS                    1.62% (11.3 mV) 1.67% (11.7 mV)
Power in the workload run           84.0 mW         86.0 mW
Frozen check                        -               10 of 10 passed
Cells added, resized, moved         -               30, 54, 0
Nets rerouted, frozen check         -               77
Clock insertion and skew, own       287.8, 49.2 ps  287.8, 49.2 ps
SLVT share, own                     1.35%           1.37%
Changed instances, own              -               84 (4.6% of 3%)
Spare share and farthest register   1.12%, 22.2 um  1.12%, 22.2 um
=================================== =============== ===============

The spare flops' scan inputs and outputs are timed in shift mode by
sign-off and by ``make spare-timing``, whose worst hold is +12.7 ps at FF at
``spare_s02_flop_0/SI``. Against run 044, setup at 1.30 ns fell from +53.3
to +43.5 ps and at 1.25 ns from +17.8 to +14.2 ps. The spares stand where
they stood, and only the chain order differs before the placement stage, so
the loss is the spread of a changed placement. The worst setup path runs
from the input ``dma_rd_ready`` under its 50% budget into the DMA request
queue, and no spare cell lies on any path of the setup report. The flow
read -12.0 ps at 1.25 ns before the ECO (-3.0 ps in run 044), and the new
change list, with 84 instances against 77, closed it.

What was not checked
--------------------

The working build's DRC draws of run 050 were taken on GDS files that
equal those of this clone apart from date stamps, not on the clone's own.
