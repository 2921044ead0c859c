038: ready window in two parts, and a placement region that does not join them
===============================================================================

What was run
------------

The study starts from the routed base of run 027 (DEF md5 ea8a850e), whose
floorplan picture shows ``u_ready_window`` in two parts, with the medians of
their largest register groups 114 um apart, and whose worst setup path runs
inside the window. Queries on its placed database (``6_place.odb``) found
which registers stand in each part and which nets tie each part to the rest
of the design. The layout flow was then
run twice to the routed database with a placement region for the window,
the allocator, the credits and the slot pool. The second region is the one
of commit e33e11b, and commit ebf2904 takes it out again. Both layouts were
timed at 1.30 ns on their own extraction and again at 1.25 ns with
``core_period`` set to 1250, as the ECO round does.

Why the window stands in two parts
----------------------------------

The split follows the window's two functions exactly. Of its 5,596
registers and clock gates, the 3,412 west of x = 118 um hold the per-step
fields and the ready queues, and the 2,184 east of it hold the 48 entries
and the age matrix. No window register stands on the other side, and none
of the 8,830 nets of 64 loads or fewer that reach a window register joins
one in each part.

======================== ====== ====== ==================
Registers                West   East   x of the part (um)
======================== ====== ====== ==================
Step fields              2,880  0      27 to 81
Step clock gates         64     0      17 to 36
Ready queues             438    0      9 to 45
Class and free counters  30     0      38 to 43
Entry fields             0      1,056  150 to 187
Age matrix               0      1,128  171 to 215
======================== ====== ====== ==================

The step fields are ``g_step[].fields``, the ready queues ``next_step``,
``head``, ``tail``, ``queued`` and ``round_robin``, the counters ``held``
and ``free_entries``, and the entry fields ``valid``, ``step``, ``level``,
``dir``, ``peer``, ``remaining`` and ``last``.

The logic cones between registers, with the scan pins left out, tell what
each part serves. The step fields feed 738 registers of the request unit
(the chunk address and header of each grant) and 624 entry registers (the
admission), and are written from 35 step table registers. The entry fields
and the age matrix feed 324 credit registers, 72 slot pool registers, 48
allocator registers, 29 request registers and the 30 class and free
counters in the west part. The loop's west end is therefore the class and
free counters, whose input cones come from 1,512 east registers through
about 5,000 logic cells at a median x of 176 um.

Counting nets by the registers that each logic cell feeds gives the pull on
each part. The west part (5,226 cells, mean x 44 um) has 2,627 nets to the
request unit's lookup logic, whose other ends lie at a mean x of 55 um, and
about 260 to the completion unit and the step table further west. The east
part (7,896 cells, mean x 172 um) has 2,133 nets to the grant logic that it
shares with the credits and the slot pool (x 186 um), 1,284 to the request
unit (x 129 um), 839 to the west part (x 70 um) and 17 to ``u_link_rx``. No
functional net pulls it east. It stands there because the middle of the
logic area is taken by the slot pool (7,346 cells at x 62 um), the credits
(3,382 at x 117 um), the request unit (4,229 at x 94 um) and the send ports
(x 139 um), and the east part with its shared grant logic is about 14,000
cells, the largest group that global placement has to spread.

The scan stitch plays no part. The scan inputs are open during global
placement, and detailed placement after the stitch moved the window
registers by 0.13 um at the median and 0.85 um at most, with none changing
part. The 91 scan hops between window registers and ``u_link_tx``, one of
which is the worst hold end of run 028, follow the placement.

The region
----------

Synthesis keeps module names on registers only, so the region step takes
the registers of ``u_ready_window``, ``u_allocator``, ``u_credits`` and
``u_slot_pool`` by name and adds every logic cell whose registers all
belong to those modules. That gives 23,462 cells and 4,289 um2, which is
61% of the 7,086 um2 of standard cells after synthesis. The rectangle is
centred on the core and widened by the macro area inside it.

The first region differed from that of commit e33e11b only in its top,
which lay at the staging row less the halo, and in its utilization of 0.50::

    Global placement: region of u_ready_window, u_allocator, u_credits, u_slot_pool, 23462 cells, 4289.2 um2, at 51.9 1.1 to 185.4 72.0, 889.4 um2 of macros
    Global placement: setup WNS -285.2 ps, TNS -2167.8 ps

It filled the read corridor and pushed the send ports and the request unit
out into the pin channels and east of it. Placement ended at -231.7 ps, on the path from
``u_dma_rx.capture_slot[4]`` to ``u_link_tx.reading_slot[0]``, and the
clock stage's global route stopped on the region's east edge::

    [WARNING GRT-1285] 4867 nets must cross the edge of the area from (0.0, 0.0) to (184.7, 158.2) um, but at these settings the router counts 3768 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The second region, that of commit e33e11b, leaves the read corridor free
and is filled at the placement density, 0.62::

    Global placement: region of u_ready_window, u_allocator, u_credits, u_slot_pool, 23462 cells, 4289.2 um2, at 40.0 1.1 to 197.3 50.4, 844.0 um2 of macros

The region is 157 um wide, two thirds of the core, and the window still
stands in two parts inside it, at its two edges (step fields at a median x
of 58 um, entry fields and age matrix at 165 to 187 um), with the credits
and the slot pool between them (``runs/038-floorplan-region.png``). This
layout routed with no router violation, but the routing stage's global
route kept an overflow::

    [INFO GRT-9010] 226 gcell edges exceed the adjusted capacity by 238 tracks; all have free tracks.

A third region held only the loop's own registers and the logic that feeds
only them: the entry fields, the age matrix, the class and free counters,
the allocator and the credits. Its step differed from that of commit e33e11b
only in taking these register groups by name instead of the four modules::

    Global placement: region of 12 register groups, 11531 cells, 1886.5 um2, at 79.3 1.1 to 158.0 50.4, 844.0 um2 of macros
    Global placement: setup WNS -82.9 ps, TNS -7290.4 ps

The window then stood in the middle, but the slot pool went west and the
send ports east (``runs/038-floorplan-loop-region.png``). The worst path
after global placement ran from ``u_slot_pool.g_class[3].count[1]`` to
``held[1][5]``, and the routed layout's worst path at 1.25 ns from
``held[0][4]`` to ``remaining[35][1]``, the admission. Its routing stage's
global route also overflowed::

    [INFO GRT-9010] 457 gcell edges exceed the adjusted capacity by 482 tracks; all have free tracks.

Result
------

All columns come from the flow's own logs and extraction, and the path
rows from a query of each final database. A path's length is measured over
the centres of its data path cells. The region of commit e33e11b does not
shorten the loop in time. Its worst loop path, from ``peer[4][2]`` to ``held[1][5]``, runs over
211 um against 233 um for the present path to the same counter, but its data
path takes 1,179.1 ps against 1,154.6 ps. The region's wires are 13% longer
overall, and the routing stage's guides hold 1,547 M3 gcells over their
tracks against 538, as the picture script counts them.

======================================== ============ ============ ============
Figure                                   Present      Region       Loop region
                                         (run 027)    (e33e11b)
======================================== ============ ============ ============
Setup WNS after global placement         +4.4 ps      +0.8 ps      -82.9 ps
Setup WNS after placement                -8.1 ps      -4.7 ps      -74.2 ps
Placement global route overflow          0            0            0
Placement global route wire length, um   859,986      986,558      1,001,808
Routing stage global route overflow      0            238 tracks   482 tracks
Router violations                        0            0            0
Routed wire length, um                   727,565      819,065      826,554
Hold buffers, clock stage                2,446        1,698        2,191
Hold buffers, routing stage              2,013        1,106        2,109
Setup WNS at 1.30 ns, func_slow          +43.8 ps     +31.9 ps     +21.7 ps
Setup WNS at 1.25 ns before the ECO      -6.2 ps      -18.1 ps     -28.3 ps
Setup TNS at 1.25 ns before the ECO      -10.8 ps     -107.6 ps    -110.7 ps
Allocator loop, worst at 1.25 ns         -6.2 ps      -18.1 ps     -4.0 ps
Window, worst at 1.25 ns                 -4.6 ps      -18.1 ps     -28.3 ps
Step fields to request, at 1.25 ns       +211.7 ps    +194.9 ps    +212.6 ps
Send port reads, at 1.25 ns              +704.5 ps    +570.3 ps    +615.3 ps
Hold WNS at FF                           +8.2 ps      +9.0 ps      +10.0 ps
Area with the macros, um2                21,556.8     21,468.8     21,662.3
======================================== ============ ============ ============

The allocator loop row counts paths from the entry fields and the age matrix
to the entries, the counters, the allocator, the credits and the slot pool.
The window row counts every path between window registers, and the send
port row the paths from the staging macros to the ``u_link_tx`` and
``u_dma_tx`` registers.

The flow's own lines for the three final databases::

    Final: func_slow  setup WNS    43.8 ps, TNS       0.0 ps, hold WNS   29.8 ps, TNS     0.0 ps
    Final: func_slow  setup WNS    31.9 ps, TNS       0.0 ps, hold WNS   32.6 ps, TNS     0.0 ps
    Final: func_slow  setup WNS    21.7 ps, TNS       0.0 ps, hold WNS   32.3 ps, TNS     0.0 ps

The worst paths at 1.25 ns of the three layouts, from the query::

    Timing: present allocator loop  slack   -6.2 ps, u_ready_window.level[27][0]$_SDFFE_PP0P_/QN -> u_credits.g_counter[35].count[2]$_SDFF_PP0_/D
    Timing: region2 allocator loop  slack  -18.1 ps, u_ready_window.peer[4][2]$_SDFFE_PP0P_/QN -> u_ready_window.held[1][5]$_SDFF_PP0_/D
    Timing: region3 window          slack  -28.3 ps, u_ready_window.held[0][4]$_SDFF_PP0_/QN -> u_ready_window.remaining[35][1]$_SDFFE_PP0P_/D

The region of the four modules loses 11.9 ps at 1.25 ns and the loop region
22.1 ps, and both leave global route overflow, so neither is adopted. The
loop region gains 2.2 ps on the loop itself, but the admission from the
class counters to the entries then sets the slack at -28.3 ps. The flow
places the four modules by their nets as before, and Aulla-CCS block plan,
Other macros and logic, now describes the two parts and this measurement.
The present layout is in ``runs/038-floorplan-present.png``, and the M6
guide usage of the region's layout in ``runs/038-congestion-region.png``.

What was not run
----------------

No region layout went through the ECO round, the whole sign-off command or
the project's own checks, and the first one stopped in the clock stage. Each
region was run once with the placer's one seed. The flow steps of the first
and third regions were not committed, and their differences from commit
e33e11b are given above.
