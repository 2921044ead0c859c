002: placement with M6 kept free over the staging row
=====================================================

What was run
------------

``make place`` on the second synthesized netlist (41,312 cells, 10,529
registers, 6,299 um2 of cells) with the grid changes of run 001 and a die
sized at exactly 3:2, then ``make ci-layout`` and ``make layout-check``, a
trial global route, the same drop estimate as run 001, an equivalence check
of the placed netlist and an early sign-off run on the placed DEF. The whole
flow takes about 20 s:

============================ =========
Stage                        Time
============================ =========
Floorplan, pins, taps        1 s
Scan swap                    below 1 s
Power grid                   below 1 s
Global placement             9 s
Scan stitch                  below 1 s
Detailed placement, reports  7 s
============================ =========

Results
-------

================================ ============== ==============
Figure                           Run 001        Run 002
================================ ============== ==============
Die                              232.0 x 155.5  232.5 x 155.0
Starting utilization             52.95%         53.00%
Setup WNS at SS                  +36.9 ps       +76.2 ps
Setup TNS                        0              0
Hold WNS, ideal clocks           +6.0 ps        +6.1 ps
Period met, port delays scaled   1.263 ns       1.224 ns
Area with macros                 20,050 um2     20,057 um2
Global route overflow            0              0
Die above 100% of routable       5.4%           5.5%
M6 height blocked over the row   29.3%          2.5%
Macro pins not joined            5              0
Static drop estimate, VDD        1.93%          1.14%
Static drop estimate, VSS        0.95%          1.36%
================================ ============== ==============

The netlist and the die changed between the runs as well, and the placement
moves the worst slack by some 40 ps for small changes, so the timing figures
say little about the grid. The worst paths are again the allocator loop, as
the placement stage lists them::

    Placement: setup WNS 76.2 ps, TNS 0.0 ps, hold WNS 6.1 ps
    Placement:    slack depth  startpoint -> endpoint
    Placement:     76.2    27  u_credits.g_counter[18].nonzero$_SDFF_PP0_/QN -> u_ready_window.held[0][5]$_SDFF_PP0_/D
    Placement:     86.2    28  u_credits.g_counter[18].nonzero$_SDFF_PP0_/QN -> u_ready_window.held[2][5]$_SDFF_PP0_/D
    Placement:     96.5    33  u_ready_window.held[0][4]$_SDFF_PP0_/QN -> u_ready_window.last[14]$_SDFFE_PP0P_/D

The trial route's guides were counted along vertical cuts across the row, one
for each 0.57 um column, against the M6 tracks that the grid leaves open. The
median column uses 53% and nine in ten stay under 63%. Three columns exceed
80%, all at pin columns: 86.7% at x = 160.7 um and 81.8% at 161.3 um at the
pins of pair 2, and 80.6% at 127.7 um at those of pair 1. The design review's
bound of 80% is therefore kept across the macros and missed locally at two
pin columns. The router's tightest area lies on the same pin column of pair 2,
at (158.5, 118.6) um and 120% of what detailed routing can fill, with 5.5% of
the die above 100%.

The layout checks, the floorplan check and the equivalence check pass. The
early sign-off run passes the lock, the taps of every cell, the constrained
endpoints and the exceptions. Its sdc check fails because the sign-off
configuration gives no port budget to scan_in and scan_out in the functional
mode, which is no matter of the layout.

A target density of 0.50 in place of 0.62 was tried once, on the netlist of
this run and an earlier state of the grid. It cut the area above 100% from
5.8% to 5.1% but lost 23 ps of slack, so 0.62 stays.

Not checked
-----------

No detailed route and no DRC count yet. The drop figures are estimates at the
slow corner, not sign-off's. Whether the pin columns of the staging pairs route
cleanly is left to the routing stage.
