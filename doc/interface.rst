Aulla-CCS interface
===================

Aulla-CCS schedules the chunks of collective steps for one scale-out link
group and stages their data. You hand it step descriptors on the intake port.
It grants each ready step's chunks one at a time, fetches every chunk into a
128-byte staging slot, and sends it on to a peer or to local memory. When the
last chunk of a step has left, the block reports a completion and releases
the step's successors.

This document is what you see at the ports and registers. It is written so
that you can verify the block from it alone.

Clocks and conventions
----------------------

The block has two clocks. ``clk`` is the core clock (1.30 ns in the base
revision, 1.25 ns in the final one) and ``pclk`` is the 100 MHz APB clock,
asynchronous to ``clk``. Every port except the APB group and ``presetn`` is
sampled and driven on the rising edge of ``clk``.

All handshake ports use valid and ready. A transfer happens on a rising edge
at which both are high. A source must not make ``valid`` depend on ``ready``,
and once it raises ``valid`` it must hold ``valid`` and the payload until the
transfer. Every output comes straight from a flip-flop, except that ready and
valid outputs are forced low while the reset of their domain is asserted.

In the tables, "in" and "out" are seen from the block. Widths are in bits.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== === ==============================================
Port          Width Dir Function
============= ===== === ==============================================
``clk``       1     in  core clock
``rst_n``     1     in  core reset, active low, asynchronous assertion
``pclk``      1     in  APB clock
``presetn``   1     in  APB reset, active low, asynchronous assertion
``scan_en``   1     in  scan shift enable, 0 in functional mode
``test_mode`` 1     in  1 in test; bypasses the reset synchronizers
``scan_in``   16    in  scan chain inputs, chain 15 is on ``pclk``
``scan_out``  16    out scan chain outputs
============= ===== === ==============================================

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Intake (west edge)
~~~~~~~~~~~~~~~~~~

================ ===== === ==========================
Port             Width Dir Function
================ ===== === ==========================
``intake_valid`` 1     in  descriptor valid
``intake_ready`` 1     out block accepts a descriptor
``intake_desc``  128   in  step descriptor
================ ===== === ==========================

``intake_ready`` is low during reset, during the table clear that follows
every core reset, until software sets ``CTRL.ENABLE``, and after a fatal
error. It also drops while decrements or a ``COMM_BASE`` access hold the step
table.

Step descriptor
^^^^^^^^^^^^^^^

========== ================ ====================================================
Field      Bits             Meaning
========== ================ ====================================================
comm       [5:0]            communicator, selects a settings word
step       [11:6]           step number, 0 to 63
deps       [15:12]          number of predecessors still to complete
level      [17:16]          step level, which is also its buffer class
dir        [18]             0 send (local memory to a peer), 1 receive
peer       [21:19]          the peer that the step sends to or pulls from
chunks     [29:22]          number of 128-byte chunks, 0 makes a barrier
nsucc      [33:30]          number of successors, 0 to 8
succ[i]    [39+6i:34+6i]    successor step number i, i = 0 to 7
offset     [97:82]          step's offset in the communicator's buffer, in chunks
reserved   [127:98]         write 0; ignored
========== ================ ====================================================

Successors beyond ``nsucc`` are ignored. ``nsucc`` above 8 is taken as 8.

DMA (west edge)
~~~~~~~~~~~~~~~

==================== ===== === ================================================
Port                 Width Dir Function
==================== ===== === ================================================
``dma_rd_valid``     1     out read request valid
``dma_rd_ready``     1     in  local memory takes the request
``dma_rd_addr``      27    out chunk address in local memory, in 128-byte units
``dma_rd_slot``      8     out staging slot that the answer must name
``dma_rx_valid``     1     in  read data beat valid
``dma_rx_ready``     1     out block takes the beat
``dma_rx_data``      256   in  beat data
``dma_rx_slot``      8     in  slot from the request
``dma_rx_beat``      2     in  beat number, 0 to 3
``dma_tx_valid``     1     out write beat valid; no ready
``dma_tx_data``      256   out beat data
``dma_tx_addr``      27    out chunk address in local memory, in 128-byte units
``dma_tx_beat``      2     out beat number, 0 to 3
``dma_tx_class``     2     out buffer class, returned with the credit
``dma_credit_valid`` 1     in  one local-memory credit returns
``dma_credit_class`` 2     in  class of the returned credit
==================== ===== === ================================================

Completions (west edge)
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== === ============================================
Port           Width Dir Function
============== ===== === ============================================
``cpl_valid``  1     out completion valid
``cpl_ready``  1     in  host takes the completion
``cpl_step``   6     out step number
``cpl_comm``   6     out the step's communicator
``cpl_status`` 2     out 0 done, 1 rejected at intake, 2 and 3 unused
============== ===== === ============================================

Link (east edge)
~~~~~~~~~~~~~~~~

================== ===== === ======================================
Port               Width Dir Function
================== ===== === ======================================
``link_req_valid`` 1     out pull request valid
``link_req_ready`` 1     in  link takes the request
``link_req_peer``  3     out peer that must send the chunk
``link_req_comm``  6     out communicator
``link_req_step``  6     out step number
``link_req_chunk`` 8     out chunk index within the step
``link_req_class`` 2     out buffer class
``link_req_slot``  8     out staging slot that the answer must name
``link_rx_valid``  1     in  received beat valid
``link_rx_ready``  1     out block takes the beat
``link_rx_data``   256   in  beat data
``link_rx_slot``   8     in  slot from the pull request
``link_rx_beat``   2     in  beat number, 0 to 3
``link_tx_valid``  1     out send beat valid; no ready
``link_tx_data``   256   out beat data
``link_tx_beat``   2     out beat number, 0 to 3
``link_tx_peer``   3     out destination peer
``link_tx_comm``   6     out communicator
``link_tx_step``   6     out step number
``link_tx_chunk``  8     out chunk index within the step
``link_tx_class``  2     out buffer class, returned with the credit
``credit_valid``   1     in  one peer credit returns
``credit_peer``    3     in  peer that returns it
``credit_class``   2     in  class of the returned credit
================== ===== === ======================================

APB (south edge)
~~~~~~~~~~~~~~~~

============== ===== === ================================
Port           Width Dir Function
============== ===== === ================================
``apb_addr``   12    in  byte address, bits [1:0] ignored
``apb_sel``    1     in  select
``apb_enable`` 1     in  access phase
``apb_write``  1     in  1 write, 0 read
``apb_wdata``  32    in  write data
``apb_rdata``  32    out read data
``apb_ready``  1     out end of the access phase
``apb_slverr`` 1     out access refused
============== ===== === ================================

The APB port follows AMBA APB with wait states. An access crosses to
``clk`` and back, so ``apb_ready`` stays low for several ``pclk`` cycles of
the access phase. An access refused because the core is down ends without
crossing.

Normal operation
----------------

Bring-up
~~~~~~~~

After a core reset the block clears its step, successor and settings tables,
which takes 64 ``clk`` cycles. Until the clear ends, every APB access is
answered with ``apb_slverr`` and has no effect. Then:

1. Write ``CLASS_RANGE`` for each class in use.
2. Write ``CREDIT`` for each destination and class in use.
3. Write ``COMM_BASE`` for each communicator in use.
4. Set ``CTRL.ENABLE``. ``intake_ready`` rises before that write ends.

Class ranges and initial credits can be written only while ``ENABLE`` is 0.
``ENABLE`` can only be set; it clears on a core reset alone. So they are
loaded once after each core reset, before any traffic, and a peer can never
hold credits that a reload would count twice.

Steps and dependencies
~~~~~~~~~~~~~~~~~~~~~~

A step is ready when its descriptor has arrived and its dependency count is
zero. The count starts at the descriptor's ``deps``, and each completion of
a step that names it as a successor subtracts one. A decrement that arrives
before the descriptor is kept, so ``deps`` is the number of predecessors that
name the step as a successor, whether or not they have completed yet.

You may issue a step number again, or name it as a successor, only after its
completion has been seen on ``cpl``. The block releases the step's table
entry before it offers the completion.

A step with ``chunks`` = 0 is a barrier. It completes as soon as it is ready,
takes no window entry and no resource, and is never rejected.

At intake, a step with ``chunks`` > 0 is rejected if its class has no slots
(``CLASS_RANGE.SIZE`` = 0) or its destination has an initial credit of 0 for
its class. A rejected step waits for its predecessors like any other, then
completes with status 1 without moving any data. Its successors are
released as for a normal completion.

Grants
~~~~~~

Every cycle the block grants at most one chunk: the oldest ready step whose
class has a free slot, whose destination holds a credit for the class, and
whose send port's queue has room for the class. A send step's destination is
its peer (credit counter peer, class) and its send port is ``link_tx``. A
receive step's destination is local memory (counter 8, class) and its send
port is ``dma_tx``. The chunks of a step are granted in order, chunk index 0
first. A step is older than another if it entered the ready window earlier.

A grant takes one slot, one credit and one queue place in the same cycle,
and issues one request:

======= =============================== =======================================
Step    Request                         Answer
======= =============================== =======================================
send    ``dma_rd``: addr, slot          ``dma_rx``: four beats naming the slot
receive ``link_req``: peer, comm, step, ``link_rx``: four beats naming the slot
        chunk, class, slot
======= =============================== =======================================

The chunk address is ``COMM_BASE[comm] + offset + chunk index``, modulo
2^27. Requests of one port leave in grant order.

The slot is returned as the chunk's last beat is registered at its send
port, and can be granted in the next cycle. The credit is returned by the destination on ``credit_*`` (peer) or
``dma_credit_*`` (local memory), one credit per transfer. A return and a
grant on the same counter in the same cycle both count.

The ports show the grant order only in part, because the cycle in which a
step enters the ready window is not visible. Of two steps with the same class
and destination and no predecessors, the one taken at intake first has every
chunk requested before the first chunk of the other, since both are ready at
intake and wait for the same slots, credits and queue places. Between steps
of different classes or destinations, and for a step that a decrement
releases, the order follows from entry times and resources inside the block,
which you cannot see at the ports. ``GRANTS`` counts the grants.

Answers
~~~~~~~

Answers on one receive port may come in any order across slots. For one
chunk, the source presents beat 0 first and, once beat 0 has transferred,
beats 1, 2 and 3 with ``valid`` high on the three following cycles. Chunks
never interleave on one port. The receive port's ``ready`` is high for
beat 0 in one cycle out of four (a fixed phase of the staging rotation) and
then on the three cycles after it, so a source that keeps ``valid`` high
waits at most three cycles for beat 0 and then streams. A beat that breaks
this order (a wrong beat number, or a slot that differs from beat 0's) sets
``STATUS.RX_ERROR``, and the data of the chunk that beat 0 began is
undefined. No other slot is written.

Sends
~~~~~

Each send port sends one chunk as four beats on consecutive cycles, with the
header repeated on every beat. It starts the oldest chunk in its queue whose
beat 0 has arrived, so chunks may leave a port out of grant order. The two
send ports have no ready, because a credit guarantees room at the
destination.

========== ============================== ================================
Field      ``link_tx``                    ``dma_tx``
========== ============================== ================================
data, beat beat data and number           beat data and number
header     peer, comm, step, chunk, class addr (as for the request), class
========== ============================== ================================

Memory ordering
^^^^^^^^^^^^^^^

Local memory must make every ``dma_tx`` write visible to any ``dma_rd`` read
that it accepts later. A receive step completes only after all its chunks
have left on ``dma_tx``, and its successor's reads are requested only after
that completion, so the successor reads what the receive step wrote.

Completions
~~~~~~~~~~~

A step completes when every one of its chunks has left its send port. The
block then decrements each successor's count and offers the completion on
``cpl``. Completions of different steps may be offered in any order.
``cpl_valid`` and the payload are held until ``cpl_ready`` is seen.

Up to three completions wait for ``cpl_ready``, each with its successors
released. While three wait, a step that completes releases its successors
only as ``cpl`` takes completions.

Latency and rate
~~~~~~~~~~~~~~~~

Take a chunk whose send port is idle, whose request is not stalled, and
whose source presents beat 0 on the cycle after the request transfers. Its
beat 0 leaves the send port at most 10 cycles after the grant, which is at
most 7 cycles after the edge on which the request transferred:

================ ===========================================
Edge after grant Event
================ ===========================================
1                slot chosen, chunk recorded
2                request registered at the port
3                request transfers; source registers beat 0
4 to 7           beat 0 taken by the receive port
5 to 8           beat 0 written into the staging buffer
6 to 9           beat 0 read by the send port
7 to 10          beat 0 registered at the send port's output
================ ===========================================

The spread of three cycles is the wait for the receive port's phase.

Each send port moves a chunk every four cycles, so the sustained rate is one
grant every two cycles with both flows busy. Bursts grant every cycle until
queues, slots or credits run out.

The step table is read once for each intake and once for each decrement,
one per cycle, and each ``COMM_BASE`` access takes up to two of its cycles.
The full rate therefore holds for steps of at least
(1 + P) / 2 chunks, where P is the step's number of predecessors. Smaller
steps run at a lower rate.

Window and queue reservation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ready window has 48 entries and each send queue 16 places, shared by the
four classes. A class that holds none of them can always take one: a step of
class c enters the window only if class c holds no entry yet or the free
entries outnumber the classes that hold none, and the send queues follow the
same rule. Ready steps wait in one queue for each class, so a step of one
class passes steps of another that cannot enter. Within a class, steps enter
the window in the order in which they became ready. Because no class waits
for another's resources, no cycle of waits can form between endpoints whose
steps only wait on lower levels.

Registers
---------

The map is 4 KB. Addresses not listed are refused with ``apb_slverr``, as is
a write to a read-only register or a refused write below.

========== ============== ==== ===================================================
Address    Name           Type Fields
========== ============== ==== ===================================================
0x000      ID             RO   [31:0] 0x0CC5_0100
0x004      CTRL           RW   [0] ENABLE, write 1 to set; writing 0 has no effect
0x008      STATUS         RO   see below
0x00C      GRANTS         RO   [31:0] grants since the core reset, wraps
0x010 + 4c CLASS_RANGE[c] RW   [7:0] BASE, [16:8] SIZE; c = 0 to 3
0x040 + 4k CREDIT[k]      RW   [7:0] initial credit, [15:8] current count (RO);
                               k = 4 x destination + class, destination 8 is
                               local memory
0x100 + 4m COMM_BASE[m]   RW   [26:0] buffer base in chunks; m = 0 to 63
========== ============== ==== ===================================================

A write to ``CLASS_RANGE`` or ``CREDIT`` while ``ENABLE`` is 1 is refused.
A ``CLASS_RANGE`` write whose base plus size exceeds 256 is refused. Ranges
of different classes must not overlap; the block does not check this.
Writing ``CREDIT`` sets both the initial credit and the current count.
Bits that the table does not list read as 0, and writes ignore them and the
read-only count.

``COMM_BASE`` can be written at any time. A step reads the word once, when
it becomes ready, and uses it for all its chunks. A write that meets that
read gives the old or the new word whole. Do not change
the base of a communicator that has steps outstanding.

STATUS
~~~~~~

====== =========== ===============================================
Bits   Name        Meaning
====== =========== ===============================================
[0]    ENABLE      copy of CTRL.ENABLE
[1]    FATAL       a fatal error has stopped granting
[3:2]  FATAL_TABLE 0 step state, 1 successor list, 2 chunk table,
                   3 communicator settings
[11:4] FATAL_ADDR  word address of the failing read
[12]   RX_ERROR    a receive port saw a beat out of order (sticky)
====== =========== ===============================================

Errors
------

Every word of the step state, successor, chunk and settings tables carries a
parity bit over its data and its address, so a decoder fault that returns
another word shows up on read. A parity error in any of them is fatal:
granting and intake stop, the first error is captured in ``STATUS``, and
only a core reset clears it. Chunks already granted still finish, and
completions already queued are still offered. A step whose successor list
fails parity is not offered, because its communicator and status are held
in that list. A state or successor error
makes dependency counts untrustworthy, and a settings error is found after
the grant has taken its resources, so no step can be finished safely.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. Ready and valid outputs drop as soon as the
reset asserts, so no transfer happens on any edge while the reset is low.

=========== ======================================== ===================================
Reset       Minimum length                           Clears
=========== ======================================== ===================================
``rst_n``   4 ``pclk`` and 32 ``clk`` cycles         the core (``clk`` domain); starts the
            (41.6 ns at 1.30 ns, 40 ns at 1.25 ns)   table clear
``presetn`` 4 ``pclk`` and 32 ``clk`` cycles         the APB slave (``pclk`` domain)
            (41.6 ns at 1.30 ns, 40 ns at 1.25 ns)
=========== ======================================== ===================================

Once the clear that follows a core reset ends, every register but ``ID``
reads 0. From the release of ``rst_n`` until software sets ``ENABLE``, both
receive ports take and drop every beat without checking its order
(``ready`` stays high), and credit returns are ignored.

Power-up
~~~~~~~~

At power-up the registers and the macros hold unknown values, and so may the
outputs until a reset asserts. Assert both resets together for at least the
minimum length, as in `Both together`_. The table clear then writes the
step, successor and settings tables. The chunk table and the staging buffer
are not cleared, because a grant or an answer writes each of their words
before it is read.

Core reset alone
~~~~~~~~~~~~~~~~

The scheduler, queues, counters, ``CTRL.ENABLE`` and ``STATUS`` clear, and
the table clear starts. The APB side sees the core in reset or clearing and
answers every access with ``apb_slverr`` without performing it. An access
that had already crossed to the core is answered with ``apb_slverr``.

Requests issued before the reset may still be answered, and credits may
still return. They are dropped until ``ENABLE`` is set again. Software sets ``ENABLE`` after the neighbouring DMA and link have been
drained or reset, and reloads the credits before it. A chunk cut short on a
send port by the reset shows as a beat sequence that does not reach beat 3,
and the receiver drops it. No completion is offered for steps that were in
flight.

APB reset alone
~~~~~~~~~~~~~~~

The APB slave returns to idle and ``apb_ready`` drops. An access that had
crossed to the core is finished by the core and its answer is discarded. The
core keeps running.

Both together
~~~~~~~~~~~~~

The block is as after power-up. Release them in either order.

Where requests meet
-------------------

===================================== ===================================================
Requests                              Outcome
===================================== ===================================================
grant and credit return, one counter  both count: the counter changes by return - grant
grant and slot return, one class      both count; the returned slot can be granted from
                                      the next cycle
intake and decrement, one step        both count, in either order; the step is ready when
                                      both are in and the count is zero
two decrements, one step              both count
APB write of COMM_BASE[m] and a step  the step uses the old or the new word whole,
of communicator m becoming ready      for all its chunks; which is free
APB write of CLASS_RANGE or CREDIT    refused while ENABLE is 1
and traffic
reset during a handshake              no transfer on any edge while the reset is low;
                                      the first edge after release can transfer only
                                      once the synchronizer has released the domain
two answers for one receive port      one at a time; the port takes beat 0 of one chunk
                                      and streams it before the next
two completions ready together        both are offered, in either order
===================================== ===================================================
