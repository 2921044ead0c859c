006: routed base at 1.30 ns
===========================

What was run
------------

``make routed`` on the netlist synthesized from the current RTL, which
rebuilt the layout from the floorplan: clock tree (run 004), routing with
the settings of run 005, the final database, netlist and GDS, the clock and
SLVT scripts and the layout picture. The final database was then timed once
more one corner and mode at a time, with the parasitics extracted before the
constraints are read, as sign-off does. The final netlist was proven equal
to the RTL by the steps of the project's equivalence job, in a scratch
folder.

============================ =========
Stage                        Time
============================ =========
Floorplan through placement  17 s
Clock tree and repair        42 s
Routing                      56 s
Final database and netlist   9 s
GDS merge                    8 s
============================ =========

The detailed route itself takes under a minute on 8 threads.

Results
-------

The first three columns come from the stages, which time all four scenes in
one session, on the placement estimate, on the global routes after repair
and on the extracted wires. The last column comes from one session for each
corner and mode:

=========================== ========== ========== ========== ===========
Figure (ps)                 Tree       Global     Routed     One corner
                                       route                 a session
=========================== ========== ========== ========== ===========
Setup WNS at SS             +32.9      +27.0      +47.6      +47.6
Setup TNS at SS             0          0          0          0
Hold WNS at SS              +26.0      +32.9      +30.9      +26.3
Hold WNS at FF              +5.0       +10.5      +6.1       +4.3
Shift setup WNS at SS       +107.3     +139.8     +162.7     +162.7
Shift hold WNS at SS        +26.2      +32.9      +31.7      +26.3
Shift hold WNS at FF        +5.0       +10.6      +6.7       +4.3
=========================== ========== ========== ========== ===========

The scenes differ from one session to the next only in hold on port paths,
because the port budgets count from a reference flop that is picked when
the constraints are read.

Global routing holds back a quarter of every layer and half of M6 at the top
of the staging pin columns. Against that reduced capacity it counts 3,874
tracks of overflow on 1,963 gcell edges, 3,573 of them on M6, and no gcell
edge is short of the kit's own tracks. Its tightest area lies at (132.2,
69.5) um, at 109% of what detailed routing can fill, with 0.2% of the die
above 100%. The detailed route ends with no violation.

Clocks, measured on the routed wires at SS over the flops and the macro
clock pins:

========== =========== ============ ============= ===========
Clock      Flops (ps)  Macros (ps)  Insertion     Skew
========== =========== ============ ============= ===========
``clk``    244 to 276  231 to 274   276.2 ps      45.0 ps
``pclk``   89 to 92    none         91.5 ps       2.6 ps
========== =========== ============ ============= ===========

=============================================== ==================
Figure                                          Value
=============================================== ==================
Standard cells without fill and taps            57,294
SLVT among them                                 739 (1.29%)
Taps                                            5,450
Spacer cells                                    492,069
Area, cells and macros                          21,384 um2
Signal wire length                              737,520 um
Vias                                            712,957
Hold buffers, tree and routing stages           1,491 and 1,651
=============================================== ==================

The GDS ``build/flow/9_final.gds`` is merged by KLayout from the final DEF
through the platform's layer map, with the kit's R, L and SL cell layouts,
pins on datatype 251 and labels on datatype 2. The cells stay instances.
The four fake memory masters have no layout in the platform and are left
empty. The final netlist leaves out the spacer cells and keeps the taps.

The equivalence check of ``9_final.v``, with scan_en and test_mode held at
0, found the netlist equivalent to the RTL and exited with 0. It compared
the 13 macros at their pins and dropped the 5,450 taps.

Sign-off's slack, clock and electrical groups were run on the final DEF
from a scratch copy of the configuration. Slack and clocks passed, and
electrical failed one item of 13::

    FAIL  electrical   12 of 13 items passed, 234 s
            fail port_buffers: 417 ports meet logic with no buffer or pad between: apb_addr[10], [rest of the line not kept]
    PASS  slack        42 of 42 items passed, 235 s
    PASS  clocks       16 of 16 items passed, 1653 s

On its own extraction hold agrees with the flow's within 2 ps, and setup
reads 16 to 19 ps better. Its clock figures count registers only:

==================================== ============ ============
Figure                               Flow         Sign-off
==================================== ============ ============
Setup WNS at SS, functional          +47.6 ps     +64.0 ps
Hold WNS at SS, functional           +26.3 ps     +26.2 ps
Hold WNS at FF, both modes           +4.3 ps      +6.1 ps
Shift setup WNS at SS                +162.7 ps    +181.6 ps
Mean register clock arrival at SS    -            243 ps
Register clock skew at SS            -            31.1 ps
Clock slew at the registers          -            35.2 ps
==================================== ============ ============

No stage of the flow puts a buffer on the ports, so that has to come into
placement, with the test controls under case analysis buffered by hand.

Open
----

The chunk tables route clean in this floorplan only (run 005). The two
netlists before this one, with nearly the same scripts, left 599 and 832
violations at their pins, 71 to 78 of them shorts to the macros' supply
stripes.

Setup at SS keeps 47.6 ps by the flow's reading (64.0 ps by sign-off's),
near the 50 ps that the 1.25 ns revision takes from register paths. Hold at
FF keeps 4.3 ps (6.1 ps).

The trunk is routed within the clock layers M4 to M7, not on M6 and M7 alone
as the plan draws it, and its estimate uses M5 values.

Not checked
-----------

Sign-off's layout, DRC, LVS and drop checks were not run on the routed
layout. The macros' timing rests on their typical-only views, so all slack
figures here are estimates.
