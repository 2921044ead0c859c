Aulla-CCS block plan
====================

Aulla-CCS is the collective chunk scheduler and staging buffer of one
scale-out link group. Step descriptors arrive on a 128-bit intake, and a step
becomes ready when its dependency count reaches zero. Ready steps enter a
window, and every cycle the allocator grants one chunk of the oldest step
whose buffer class has a free staging slot, whose destination holds a credit
for that class and whose send port has a queue place for it. Each grant
fetches one 128-byte chunk into its slot, from local memory for a send step
or from a peer for a receive step, and sends it on. When the last chunk of a
step has left, the step completes and its successors' counts drop. The block
is one flat level, ``aulla_ccs``, in ASAP7 with about 50,000 cells and 13 SRAM
macros. It closes at 1.30 ns (770 MHz) and is taken to 1.25 ns (800 MHz) by
timing ECO on the routed database.

What you see at the ports and registers is specified in Aulla-CCS interface.
The delays, cell areas and powers below are estimates from the planned cell
area, the library tables and the typical-only SRAM model, until a placed run
replaces them.

Units and pipeline
------------------

A step passes through the units in this order. Intake adds the descriptor's
dependency count to the step's state word. A step whose count is zero waits
in the ready queue of its class until the window admits it. The allocator
grants its chunks one at a time, and each grant issues a request on
``dma_rd`` or ``link_req``. The answer is written into the staging buffer,
read by the send port and sent on ``link_tx`` or ``dma_tx``. The completion
unit counts the chunks that have left, reports the step on ``cpl`` and walks
its successor list, and each successor's state word is decremented.

Each unit is one module ``ccs_<unit>`` under ``aulla_ccs``. SRAMs, clock
gates and synchronizers stand behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Unit
     - Holds
     - Macros
   * - intake
     - Two-entry descriptor buffer and the rejection check
     -
   * - step_table
     - State and successor words with a read-modify-write pipeline and a
       bypass for back-to-back updates of one step, the clear walk, the
       communicator settings and their read when a step becomes ready, and
       one ready queue per class (linked lists in a 64-entry array indexed
       by step number, carrying the window fields)
     - 2 x fakeregfile_64x64, 1 x fakeram7_64x28
   * - ready_window
     - READY_DEPTH entries, the age matrix and admission under the
       reservation rule
     -
   * - allocator
     - Eligibility, oldest select and the grant register
     -
   * - credits
     - 9 x 4 credit counters (eight peers and local memory, four classes)
       with their flags
     -
   * - slot_pool
     - Free slots of each class, with the next free slot of each class
       prepared ahead of the grant
     -
   * - chunk_table
     - Header of the chunk in each slot, written at grant and read at send
     - 2 x fakeregfile_128x64
   * - request
     - ``dma_rd`` and ``link_req`` request FIFOs, each as deep as its flow's
       send queue (16)
     -
   * - stage_buffer
     - Four macro pairs, the rotating crossbar and an arrived bit for each
       slot
     - 8 x fakeram_256x128
   * - rx_port (2)
     - ``dma_rx`` and ``link_rx`` receive registers and beat checks
     -
   * - tx_port (2)
     - ``link_tx`` and ``dma_tx`` output registers and 16-place queues of
       granted chunks
     -
   * - completion
     - Chunks left for each step, the completion queue and the successor
       walk
     -
   * - apb, config
     - APB slave in the ``pclk`` domain, configuration and status in the
       ``clk`` domain, joined by a four-phase request and acknowledge
     -

A window entry holds the step number, class, destination, direction, next
chunk index, chunks left and the chunk address base. The base is
``COMM_BASE[comm]`` plus the descriptor's 16-bit offset, formed when the
step becomes ready, which is the only time the settings macro is read for
it. The chunk address of a grant is that base plus the chunk index. No
settings read lies between the grant and its request.

Allocator loop
~~~~~~~~~~~~~~

The grant decision and the state that it consumes close in one cycle. In
that cycle the allocator takes these steps for each window entry:

1. Reads the registered flags (slot count above zero and equal to one for
   each class, the same for each credit counter, and queue room for each
   send port and class).
2. Selects the flags of the entry's class and destination.
3. Forms eligibility as valid AND free slot AND credit AND queue room.
4. Grants the oldest eligible entry through a READY_DEPTH-wide AND-OR over
   the age matrix, which leaves a one-hot grant.
5. Updates the flags, the entry's chunk count and its valid bit for the
   next cycle.

Because availability is kept as flags, no counter arithmetic lies in the
loop. A return and a grant on one counter in the same cycle both count. The
entry leaves the window when its last chunk is granted. The loop's budget is
in `Timing budgets`_.

Window and queue reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window and each send queue are shared by the four classes, and a class
that holds none of their places can always take one. A step of class c
enters the window, and a chunk of class c takes a queue place, when class c
holds no place there, or when the free places outnumber the classes that
hold none. This keeps one free place for each class that holds none. Ready
steps wait in one queue per class. A step of one class passes steps of
another that cannot enter, and within a class steps enter in the order in
which they became ready. No class then waits for another class's
resources, which keeps the argument that no cycle of waits can form true
across endpoints.

Staging buffer rotation
~~~~~~~~~~~~~~~~~~~~~~~

Beat b of a slot lives in pair b at the slot's address, and the 256 slots of
128 B fill the eight 256x128 macros (32 KB). A 2-bit phase counts up,
and port p owns pair (phase - p) mod 4, with ``dma_rx`` = 0, ``link_tx`` = 1,
``link_rx`` = 2 and ``dma_tx`` = 3. Ownership means the macro access at the
end of that cycle. Each pair is used by exactly one port in each cycle,
which lets single-port macros serve, and each port visits pairs 0 to 3 on
consecutive cycles. On each pair the order is ``dma_rx``, ``link_tx``,
``link_rx``, ``dma_tx``. Both flows therefore read a beat one cycle after it
is written, and a chunk can be sent while it is still arriving. A receive port
takes beat b in the cycle before it owns pair b. A send port starts the
oldest queued chunk whose beat 0 is written, in a cycle in which it owns
pair 0.

For a chunk whose request is not stalled and whose source answers in one
cycle, beat 0 leaves at most 10 edges after the grant:

======================= ===================================================
Edge after the grant    Event
======================= ===================================================
1                       slot chosen, chunk table written, address formed
2                       request registered at the port
3                       request transfers, source registers beat 0
4 to 7                  beat 0 taken by the receive port (phase wait 0 to 3)
5 to 8                  beat 0 written into pair 0
6 to 9                  beat 0 read from pair 0
7 to 10                 beat 0 registered at the send port's output
======================= ===================================================

There is no spare edge. The read path from the macro to the send port's
output register must stay one cycle.

Ready window depth
~~~~~~~~~~~~~~~~~~

READY_DEPTH is the parameter that moves the size most. It was planned at
32, and any value from 24 to 48 is accepted, because the grant rate does not
depend on it. The first synthesis ran at depths 24, 32, 40 and 48, and
READY_DEPTH was then set to 48, which brings the cell count nearest 50,000
(run 000). The window size in Aulla-CCS interface, Window and queue
reservation, follows it.

Throughput
~~~~~~~~~~

The allocator can grant in each cycle, and bursts do so until queues,
slots or credits run out. Each send port moves one 256-bit beat per cycle,
so a chunk takes four cycles, and the two ports together take two chunks
every four cycles. The sustained rate is therefore one grant every two
cycles (500 grants per 1,000 cycles), which the testbench's workload run
measures.

The state macro has one read port, used once at intake and once for each
decrement, one per cycle, and each ``COMM_BASE`` access takes up to two of
its cycles. A step with P predecessors takes 1 + P reads, and n chunks at the
sustained rate take 2n cycles. The rate holds when

::

   n >= (1 + P) / 2

Smaller steps run at a lower rate.

The sizes cover these delays at the sustained rate:

================================ ========================================
Resource                         Covers
================================ ========================================
256 slots, 0.5 grants per cycle  512 cycles from grant to last beat sent
16 places per send queue         64 cycles from grant to the release of
                                 its queue place
================================ ========================================

Bring-up and errors
~~~~~~~~~~~~~~~~~~~

After each core reset the clear walk writes all 64 words of the state,
successor and settings tables with good parity. APB accesses are refused
with ``apb_slverr`` until the walk ends, and ``intake_ready`` stays low until
software sets ``CTRL.ENABLE``. Class ranges and initial credits can be written
only while ENABLE is 0, and ENABLE can only be set. They are therefore loaded
once after each core reset.

A step whose class has no slots, or whose destination has no initial credit
for its class, is rejected at intake. It waits for its dependency count to
reach zero like any other step and then completes with status 1, without
moving data. Every control-table word (state, successor, chunk and settings)
carries parity over its data and address. A parity error in any of them is
fatal, because no step could then be finished safely. The exact outcomes are
in Aulla-CCS interface, Errors and Resets.

Clocks, resets and modes
------------------------

========= ============================ ========================== =========
Clock     Pin                          Functional                 Shift
========= ============================ ========================== =========
``clk``   south edge at the SW corner  1.30 ns, 1.25 ns after ECO 10 ns
``pclk``  south edge                   10 ns, asynchronous        10 ns
========= ============================ ========================== =========

Setup uncertainty on ``clk`` is 39 ps, which is 3% of 1.30 ns. The 800 MHz
revision keeps 39 ps, 1.5 ps more than 3% of 1.25 ns. Setup uncertainty on
``pclk`` and in shift mode is 300 ps (3% of 10 ns), and hold uncertainty is
8 ps everywhere. Timing is signed off at SS (0.63 V, 100 C) with OCV for
setup, and hold is also checked at FF.

The port budgets are the external share of the period, counted from the
mean clock arrival at the registers. Input -min delays are 0, so port
registers get hold repair.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 14 20

   * - Ports
     - Edge
     - Share
     - At 1.30 ns
     - At 1.25 ns
     - Left inside at 1.25 ns
   * - ``link_*``
     - east
     - 40%
     - 520 ps
     - 500 ps
     - 711 ps
   * - ``intake_*``, ``dma_rd_*``, ``dma_rx_*``, ``dma_tx_*``
     - west
     - 50%
     - 650 ps
     - 625 ps
     - 586 ps
   * - ``cpl_*``, ``credit_*``, ``dma_credit_*``
     - west, east
     - 45%
     - 585 ps
     - 563 ps
     - 648 ps
   * - ``apb_*``
     - south
     -
     - 5 ns
     - 5 ns
     - 4.7 ns
   * - ``scan_*`` in shift mode
     - south
     -
     - 4 ns
     - 4 ns
     - 5.7 ns

The inside share is the period less the budget and the setup uncertainty.
Drivers are BUFx2_ASAP7_75t_R and loads are 10 fF.

Crossings between ``clk`` and ``pclk`` are bounded by ``set_max_delay``
1.25 ns in both directions, with ``set_false_path -hold``. The handshake and
its held data pass through synchronizers, and 1.25 ns keeps every bit within
one core period of the others at either rate. The reset inputs are bounded
in the same way to the clear pins of their synchronizers.

Each reset asserts asynchronously and deasserts through a two-flop
synchronizer in its domain, which ``test_mode`` bypasses. The ready and valid
outputs are gated by their domain's synchronized reset, and no port takes or
offers a transfer while the logic behind it is in reset. Clock-gate enables
are ORed with their domain's reset to let the synchronous reset reach gated
flops.

All flops except the synchronizers are scan flops with a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset. Chains 0 to 14
hold ``clk`` flops and chain 15 holds the ``pclk`` flops, and no chain
crosses domains. Clock gates are ICGx1 with SE on ``scan_en``. In shift mode
``scan_en`` and ``test_mode`` are 1 by case analysis. The shift constraints
also hold the enables of the spare clock gates at 1, as ``scan_en`` does
through their test enables, because the timer takes a clock gate whose
enable is tied low as closed whatever its test enable holds.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner, where the endpoint's clock spine
ends, but the staging row and most flops sit toward the east. A buffered
trunk runs from the pin to the centre of the sinks, and the tree below it is
built with a skew bound. Every clock net, the trunk included, may be routed
on M4 to M7. The trunk needs no layer range of its own, because the router
lays its long segments on M6 and M7 (run 040). The SRAM clock pins join the
tree after it is built, each through a buffer of its own fed from a tree net
within 40 um. The feeds are chosen on a global route of the tree, because
the placement estimate of a long clock wire was up to 60 ps slow (run 010). The
staging macros' clock pins are at the north end of their pin edge (see
`Staging row`_), about 84 um above the row's south face, and their buffers
stand at the foot of the pin column, where tree nets reach.

Insertion delay must be at most 350 ps and skew at most 80 ps at SS, taken
over flops and macro clock pins. A script of the project measures both,
because the sign-off figures count only registers. The estimate below uses
the whole insertion target, and the trunk therefore gets the largest
buffers:

============================================================ ==========
Part                                                         At SS
============================================================ ==========
Trunk, about 190 um to the centre of the sinks, 4 segments   160 ps
Clock gate                                                   40 ps
Tree below the trunk, four buffer levels                     150 ps
Total                                                        350 ps
============================================================ ==========

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle, wider than tall. Standard cells after
synthesis plus macros fill 53% of the core at the start. The macro area comes
from the LEF sizes:

===================== ===== ================ ============ ==============
Macro                 Count Size (um)        Area (um2)   Total (um2)
===================== ===== ================ ============ ==============
fakeram_256x128       8     16.72 x 84.00    1,404.48     11,235.84
fakeregfile_64x64     2     8.36 x 28.00     234.08       468.16
fakeregfile_128x64    2     8.36 x 33.60     280.90       561.79
fakeram7_64x28        1     14.63 x 6.00     87.78        87.78
Total                 13                                  12,353.57
===================== ===== ================ ============ ==============

The core follows from the synthesized cell area:

::

   core area = (cell area after synthesis + macro area) / 0.53
   width     = sqrt(1.5 x core area)
   height    = width / 1.5

With the plan's estimate of 6,500 um2 of cells, the core is
(6,500 + 12,354) / 0.53 = 35,573 um2, which is 231.0 um wide and 154.0 um
tall. The floorplan stage computes the die with these formulas from the
cell area of the netlist at RTL freeze, 7,085.8 um2, and snaps it to the row
grid, which gives a core of 235.116 x 156.060 um and a die of 237.276 x
158.220 um. You do not edit the outline by hand. It stays fixed for both
revisions and through later RTL fixes, so the starting utilization of a
later netlist can differ slightly from 53%.
In the estimate, the 6,500 um2 of cells spread over 23,219 um2 outside the
macros, a density of 28% that leaves room for buffering and ECO.

Staging row
~~~~~~~~~~~

The eight staging macros sit in one row along the north edge, justified to
the east. Each pair faces a pin channel of 14 um, with the left macro in MY
and the right macro in R0, which turns both pin edges to the channel. Pairs
sit back to back. The row is

::

   8 x 16.72 + 4 x 14 = 189.76 um

wide, which leaves 41.2 um of the 231.0 um core west of it for the step
table macros. With no cells at all the core would still be 187 um wide, and
the row fits at any cell area. The first layouts had 10 um channels, whose
tops overflowed in global routing (run 011).

The pins of a staging macro are on M4 along one 84 um edge. Read data takes
the lower 37 um, write data the middle (39 to 76 um), and address, enables
and clock the top 6 um. About 270 wires run along each channel (256 of write
data, the address, the enables and the clock), against 900 vertical tracks
in 14 um on M3, M5 and M7, which is 30%.

Each send port gets a single 256-bit bus from an AND-OR select chained
along the row. As placed, the read selects stand along the row's south face
next to the read-data pins, and the two read buses run through the 21.6 um
corridor between the row and the chunk tables. The write selects stand in the
channels, and the two write buses cross the row on M6. Global placement
keeps the top 20 um of each channel at 25% density, so that the write selects
spread down the channel and leave room where the address and control pins
leave it:

======================================== ================================
Item                                     Figure
======================================== ================================
M6 tracks over the row                   84 / 0.064 = 1,312
90% of them (global routing reserve)     1,181
Two write buses and control              512 + about 60 = 572 (48%)
Read and write buses both over the row   512 + 512 + 60 = 1,084 (92%)
Read select at the ports                 1,024 + 512 = 1,536 (130%)
======================================== ================================

The last row is the layout that the chained select avoids, with the four
pairs' read data and both write buses crossing the row. The routing stage
holds back 10% of M6 and 25% of the other layers. No pin lies on M6, and
over the macros the detailed router fills all nine M6 tracks of a 0.57 um
gcell row, while a 15% reserve left single tracks of overflow at the pin
edges (run 027). The clock stage still holds back 15% of M6 in the global
routes on which it balances the macro clock feeds. The feeds were balanced
with that reserve, and keeping it left the clock tree unchanged when the
routing stage's reserve was lowered (run 027).

The read buses need about 16 um of height below the row at half of the M2,
M4 and M6 tracks (512 / (0.5 x (1 / 0.036 + 1 / 0.048 + 1 / 0.064))). The
corridor is 21.6 um, two M8 pitches, because the write buses cross it at
the middle of the row as well. A 10.8 um corridor was too narrow once the
netlist grew (run 003), and 24 um routed no better than 21.6 um (run 011).

Other macros and logic
~~~~~~~~~~~~~~~~~~~~~~

The step table macros sit at the west end of the row near intake. The chunk
table and settings macros sit south of the row's middle.

The ready window is placed in two parts, one for each of its functions. The
step fields, the ready queues and the class counters (3,412 registers and
clock gates) sit west of the middle, between the step table that writes the
fields and the request unit that reads a step's fields for each grant. The
48 entries and the age matrix (2,184 registers) sit east of the chunk tables
with the grant logic, and the credits and the slot pool lie between the two
parts. The allocator loop runs from the entries to the credit counters and
to the class counters in the west part, and its paths set the base's setup
slack. A placement region that holds the window, the allocator, the credits
and the slot pool together does not join the parts. These modules hold 61%
of the standard-cell area, so the region spans two thirds of the core's
width, the parts move to its two edges and the credits and the slot pool
stay between them. The wires grow by 13%, which costs 11.9 ps of setup at
1.25 ns before the ECO and leaves global route overflow (run 038). A smaller
region for the entries, the counters, the allocator and the credits alone
gains 2.2 ps on the loop but loses 22.1 ps overall, on the admission, and
overflows too. Global placement therefore places these modules by their nets
alone.

Completion and the successor walk sit west of the window, near the step
table. The link port registers sit at the east edge below the row, and the
DMA, intake and completion registers at the west edge. Macros are placed in
R0 or MY only.

Tap cells are placed at a distance of 25 um in each row, and the floorplan
check requires every site to lie within 30 um of a tap. The farthest site
is 24.9 um from its tap (run 034). Halos and channels are sized so that
the short rows beside and between macros hold taps too.

Spare cells
~~~~~~~~~~~

The base holds spare cells, so that a functional fix after the base layers
are made needs new metal only. Each set holds the gates that small fixes
need, two scan flops and the clock gate that holds them, all in LVT so that
a fix on a near-critical path keeps its speed:

============= ======================== ===== =========================
Kind          Cell                     Count Inputs tied low
============= ======================== ===== =========================
inverter      ``INVx1_ASAP7_75t_L``    2     A
NAND          ``NAND2x1_ASAP7_75t_L``  2     A, B
NAND          ``NAND3x1_ASAP7_75t_L``  1     A, B, C
NOR           ``NOR2x1_ASAP7_75t_L``   2     A, B
NOR           ``NOR3x1_ASAP7_75t_L``   1     A, B, C
AOI           ``AOI21x1_ASAP7_75t_L``  1     A1, A2, B
OAI           ``OAI21x1_ASAP7_75t_L``  1     A1, A2, B
XOR           ``XOR2x1_ASAP7_75t_L``   1     A, B
XNOR          ``XNOR2x1_ASAP7_75t_L``  1     A, B
buffer        ``BUFx2_ASAP7_75t_L``    1     A
buffer        ``BUFx4_ASAP7_75t_L``    1     A
scan flop     ``SDFHx1_ASAP7_75t_L``   2     D (SE on ``scan_en``)
clock gate    ``ICGx1_ASAP7_75t_L``    1     ENA (SE on ``scan_en``)
tie           ``TIELOx1_ASAP7_75t_L``  1
============= ======================== ===== =========================

Every spare cell and tie is named ``spare_sNN_KIND_N``, and the tie net of
set NN is ``spare_sNN_lo``. The gates and the tie are dont_touch, so repair
leaves them alone. The flops and the clock gate stay free, because the tree
builder stops on a dont_touch sink. The clock gate takes ``clk`` from the
tree and clocks both flops of its set. Its enable is tied low, so the flops
hold in functional mode, and its test enable is on ``scan_en``, so they shift
with the chains. The scan stitch puts the spare flops at the ends of the
``clk`` chains, five or six to a chain between its last working flop and
``scan_out``, which keeps full scan without an exception. No working flop's
scan input then reads a spare flop, whose clock is held off in functional
mode, so equivalence never has to reason through one. The stitch shares the
spare flops out at the least total detour from the wire that each chain
already runs from its last working flop to its ``scan_out`` pin, which
adds about 770 um of chain wire.

The spare cells stage runs after global placement. It collects the
registers, keeps every site clear of the macros' halos and of the read
corridor between the staging row and the chunk tables, and then chooses
sites greedily, each time the one that reaches the most registers not yet
within 20 um of a set. The 18 registers over the chunk tables lie further
than that from any free site, and are taken at 25 um. The 10 um between 20
um and the 30 um reach that every register must keep covers the moves of
legalization and repair. A set whose registers all lie within reach of other
sets is dropped again, and sets are added where registers are densest until
the spares make up 1.25% of the cells at global placement, because the
tree, repair and ties add about 13% more before the final count.

The spare report measures the final database (``make spare-report``, and
``eco-spare-report`` on the 800 MHz revision). It fails on a set without
its full mix, a spare in a keep-out, an untied gate input, a dont_touch
flop, a gate off ``scan_en``, a share under 1% and a register more than 30
um from the centre of a full set. At a reach of 10 um it fails as it should
(``make spare-report-case``).

======================================== =====================================
Figure                                   Spare-cell base
======================================== =====================================
sets                                     40
spare cells                              680, and 40 ties
share of the standard cells              1.12% of 60,759
area                                     100.3 um2, and 1.7 um2 of ties
farthest register from a full set        22.2 um
utilization at placement                 57.6% of the core (57.3% without)
======================================== =====================================

Against release 1.3 on the same flow (runs 041 and 047), the spares cost
the base this:

========================================= ============== ===============
Figure                                    Release 1.3    Spare-cell base
========================================= ============== ===============
Setup at 1.30 ns, sign-off                +56.2 ps       +43.5 ps
Setup at 1.25 ns before the ECO, flow     -6.2 ps        -12.0 ps
Hold buffers in the routed base           4,376          3,958
Power in the workload run, sign-off       83.8 mW        84.0 mW
Clock skew, own script                    35.7 ps        49.2 ps
ECO change list                           58 instances   84 instances
========================================= ============== ===============

No spare cell lies on any path of sign-off's setup report. The worst setup
path of the spare-cell base runs from the input ``dma_rd_ready``, under its
50% budget, to the DMA request queue, and the loss against release 1.3
comes from a changed placement, not from a spare on a path: with the spares
in the same places, run 044 read +53.3 ps on a scan stitch that differed
only in where the spare flops stand in the chains. The skew rose because
macro clock feeds landed apart from the flops' spread when the tree was
built again, and it stays within 80 ps.

The sets stand at these places on the final base (centre of the set's
cells, from the spare report):

===== ======= ======= ===== ======= =======
Set   x (um)  y (um)  Set   x (um)  y (um)
===== ======= ======= ===== ======= =======
s00     183.9     3.5 s20     154.0    48.4
s01      91.5     8.4 s21     173.9    48.3
s02      13.8    11.1 s22     198.9    48.3
s03     121.4    13.5 s23       3.9    53.5
s04     153.9    13.6 s24      36.4    61.0
s05     206.4    13.5 s25       3.9    68.6
s06      51.5    16.0 s26      74.1    73.4
s07      84.0    16.0 s27     116.5    73.5
s08     169.0    16.0 s28     166.4    73.5
s09      61.5    18.4 s29     211.4    73.5
s10     101.5    25.9 s30     216.4    73.5
s11     196.4    31.1 s31      29.0    75.8
s12      24.1    38.2 s32     116.5    83.5
s13      68.9    38.4 s33      68.9    86.0
s14     208.9    41.1 s34      26.4    98.6
s15     111.5    43.5 s35      18.9   111.0
s16      51.5    48.3 s36     116.4   115.8
s17      86.5    48.4 s37     211.4   115.8
s18      96.4    48.4 s38      21.4   133.4
s19     129.0    48.4 s39      16.4   148.5
===== ======= ======= ===== ======= =======

Seven sets line the south face of the read corridor and five stand at the
mouths of the pin channels above it, because the registers in the corridor
can be reached only from there. Four more stand higher in the channels.

A fix that uses a spare gate disconnects its inputs from the tie net and
connects them and its output to the fix's nets. A fix that uses a spare flop
connects D to its data, the clock gate's ENA to an enable or to the output
of a spare inverter (whose input stays tied, so its output is 1), and its
QN to the loads, which read the complement. SI and the chain's next stage
stay as they are, so the chains keep their order, and the clock net, the
clock gate and the sink do not change. The other flop of the set is then
clocked too and loads 0.

Pins
~~~~

East and west pins use the horizontal layers M4 (0.048 um pitch) and M6
(0.064 um), and south pins the vertical layers M5 (0.048 um) and M7
(0.064 um). East pins stay below the staging row. ``clk`` sits on the south
edge at the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 12 22 12

   * - Edge
     - Groups
     - Pins
     - Length
     - Tracks
     - Used
   * - west
     - intake (130), DMA and local credits (596), completions (16)
     - 742
     - 154 um
     - 3,208 M4 + 2,406 M6
     - 13%
   * - east
     - link and peer credits (593)
     - 593
     - 70 um
     - 1,458 M4 + 1,093 M6
     - 23%
   * - south
     - APB (81), clocks and resets (4), test (34)
     - 119
     - 231 um
     - 4,812 M5 + 3,609 M7
     - 1.4%

The east length is the core height less the 84 um row. Pin counts come from
Aulla-CCS interface, Ports.

Timing budgets
--------------

The two paths that most constrain the architecture are the allocator loop
and the staging read path. The gate delays below are estimated at SS from the
LVT library at about 20 ps input slew and 3 to 12 fF loads, with the 5% late
derate. They are estimates to be replaced by placed timing.

Allocator loop budget
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - READY_DEPTH 32
     - READY_DEPTH 48
   * - Flag register, clock to output (SDFHx1)
     - 75 ps
     - 75 ps
   * - Flag fan-out to the entries, two buffers and wire
     - 80 ps
     - 90 ps
   * - Select by class and destination, four levels
     - 170 ps
     - 170 ps
   * - Eligibility AND
     - 50 ps
     - 50 ps
   * - Eligibility fan-out to the age rows
     - 50 ps
     - 60 ps
   * - Oldest select, AND-OR over the other entries, then AND
     - 160 ps
     - 200 ps
   * - Granted class and destination, AND-OR over the entries
     - 180 ps
     - 220 ps
   * - Flag update, three to four levels
     - 130 ps
     - 130 ps
   * - Register setup (SDFHx1)
     - 40 ps
     - 40 ps
   * - Setup uncertainty
     - 39 ps
     - 39 ps
   * - Local skew allowance
     - 30 ps
     - 30 ps
   * - Total
     - 1,004 ps
     - 1,104 ps
   * - Slack at 1.30 ns / 1.25 ns
     - 296 / 246 ps
     - 196 / 146 ps

The same path in RVT is about 30% slower, about 1,285 ps, which would fail
at 1.25 ns. The loop is therefore mapped to LVT, and SLVT is kept for repair.

Staging read path budget
~~~~~~~~~~~~~~~~~~~~~~~~

The worst read runs from the eastmost pair to the ``dma_tx`` register at the
west edge, about 210 um. It must close in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Estimate
   * - Macro clock to read data (218 ps typical, plus 10% derate)
     - 240 ps
   * - AND-OR stage in the source pair's channel, driving 43 um of M6
     - 55 ps
   * - Three further channel stages with their wire
     - 165 ps
   * - Wire from the westmost channel to the port register, 79 um
     - 80 ps
   * - Register setup (SDFHx1)
     - 40 ps
   * - Setup uncertainty
     - 39 ps
   * - Skew between macro clock pin and port register (target)
     - 80 ps
   * - Total
     - 699 ps
   * - Slack at 1.30 ns / 1.25 ns
     - 601 / 551 ps

The write path, from a receive register through the 2:1 write select to the
macro's 50 ps setup, has no macro access in it and is shorter.

Power grid
----------

The standard-cell rails are M1 and M2 followpins. M5 straps 5.4 um apart
pick up the rails, so that each 14 um pin channel holds a strap of each net
clear of the macros' halos. Each macro gets M5 straps of its own at a pitch
of 4 um or less over its M4 supply pins. The 8.36 um register files could fall between
sparse straps, and at 4 um they get at least two straps of each net.
Straps on M8 (horizontal) and M9 (vertical) carry the current, and the
block's supply pins are on M9. Signal wires route on M2 to M7, and M1 holds
only the cells' pins and the vias onto them, because router M1 joined across
a pin stub breaks the kit's V0 rule.

The static drop must stay within 2% of the supply on each rail, 14 mV at the
nominal 0.70 V. This is the block's share of the limit, because a drop in
the chip's grid above the M9 pins adds to it. For the analysis, each staging
macro draws 3 mW and each other macro 1 mW:

======================== ============================= =================
Macros                   Power                         Current at 0.70 V
======================== ============================= =================
8 staging macros         8 x 3 mW = 24 mW              34 mA
5 other macros           5 x 1 mW = 5 mW               7 mA
Total                    29 mW                         41 mA
======================== ============================= =================

The row's current alone would drop 14 mV through 0.41 ohm. The path from the
M9 pins to the row must stay well below that on each rail, before the cells'
current from the workload run is added.

Implementation
--------------

Synthesis produces the netlist, and the layout flow runs in stages, each
saving its database:

========================= ======================================================
Stage                     Work
========================= ======================================================
synthesis                 netlist in LVT and RVT, cell count and area
floorplan                 die from cell area, rows, macros, halos, pins, taps
scan swap                 flops replaced by SDFH scan flops
power grid                followpins, M5, M8 and M9 straps, per-macro straps
global placement          first placement
spare cells               40 spare sets, tied, the end of the flow in CI with
                          the scan stitch
scan stitch               16 chains ordered by location, spare flops at the ends
placement                 detailed placement and repair
clock tree                trunk, tree, macro clock pins, hold repair
routing                   global and detailed routing, extraction
ECO                       timing ECO rounds at 1.25 ns
GDS                       merge and hand-off views
========================= ======================================================

SLVT may take at most 28% of cells, about 14,000 of 50,000, in the base and
after the ECO. Synthesis uses LVT and RVT, and SLVT appears only where repair
needs it.

After netlist freeze the RTL, outline, pins, macros, power grid and clock tree
stay fixed. Each ECO round is a script on the routed database that resizes
cells, changes Vt within the cap, inserts buffers or moves cells, and is
proven equivalent to the frozen RTL. No flop is added or removed. Changed
instances are counted against the frozen database in total over all rounds,
and may reach 3% of its instances, about 1,500 at 50,000. Going from 1.30 ns
to 1.25 ns takes 50 ps from each register-to-register path, and 25 to 30 ps
from port paths, whose budgets shrink with the period. The base is therefore
closed with enough slack that the paths within 50 ps of failing can be
repaired inside that budget.
