039: the staging address survivor and the stage_hold run
========================================================

The pending list excuses a staging address bit stuck at 0 or 1, because
reads and writes use the same address and every beat is read before its
pair is written again. This run asks whether that holds when a chunk waits
in its slot while other chunks are written, and adds a bench run that
creates such waits.

Cause
-----

Beat b of every slot sits in staging pair b at the slot's address, and the
rotation gives each pair to one port a cycle: ``dma_rx`` writes pair b in
phase b, ``link_tx`` reads it in phase b + 1, ``link_rx`` writes it in phase
b + 2 and ``dma_tx`` reads it in phase b + 3. A stuck address bit k maps
slots S and S with bit k flipped to one word, so it shows only if the second
is written between the write and the read of the first.

A written chunk does not wait in this design. A send port chooses its next
chunk in the cycle before it owns pair 0, which is the cycle in which its
receive port writes beat 0 (phase 0 for ``link_tx``, phase 2 for
``dma_tx``), and a beat 0 written in that cycle counts as arrived. Each
receive port writes at most one chunk in four cycles and each send port
starts one in four, so every arrival is chosen in its own cycle and every
beat is read on the cycle after its write. Held request ports, withheld
credits, late or reordered answers and bursts delay a chunk before its
beat 0 is written, never after. The reason in the pending list therefore
holds for the present RTL, and the survivor cannot be shown at the ports.

What was run
------------

The ``stage_hold`` run was added to the testbench and to
``tests/bench_runs.txt``. Class 0 takes slots 0 to 31 and classes 1 to 3
start at 32, 64 and 128. Each round holds one flow's request port low for
120 cycles while the other flow keeps granting, then holds the first flow's
answers for 80 cycles and returns them up to 30 cycles late and out of
order. The rounds pair class 0 with every class in both flows. The
scoreboard compares all four beats of every chunk, and the run counts, for
each slot bit, the chunks taken at a receive port while a chunk whose slot
differs in that bit alone was between its receive and send ports. The run
fails if any bit has none.

The design's bench list holds twelve runs, the most that sign-off takes, so
both sign-off configurations name ``stage_hold`` as a second bench of the
same top. Such a bench counts for the coverage and mutant checks but not at
a release.

The faults were put into a scratch copy of the RTL under ``build/``. A
plusarg ties bit k of the address at the ``address`` pin of the low macro
of every pair, for reads and writes alike, which is the form of the set-aside
mutant 17 of the default draw (``address[7] inverted at pin addr_in of
u_stage_buffer.u_pair2_lo.u_macro``). A probe in the same copy recorded,
for every read, the cycles since the slot's write and whether a slot
differing in one bit was written to that pair in between. A second copy
ties the bit on writes only, as a control that the fault is live and the
run sees a wrong address.

The mutants check ran alone with ``-j 3`` before and after the run was
added, with its own ``--out``.

Results
-------

On the unmutated design all 13 runs pass in Verilator, ``stage_hold`` in
0.6 s, and ``stage_hold`` also passes in the team's simulator, four-state,
with the same counts::

   [12799] stage_hold: 388 chunks taken while a chunk in a slot differing in bit 0 was staged
   [12799] stage_hold: 68 chunks taken while a chunk in a slot differing in bit 1 was staged
   [12799] stage_hold: 39 chunks taken while a chunk in a slot differing in bit 2 was staged
   [12799] stage_hold: 40 chunks taken while a chunk in a slot differing in bit 3 was staged
   [12799] stage_hold: 15 chunks taken while a chunk in a slot differing in bit 4 was staged
   [12799] stage_hold: 20 chunks taken while a chunk in a slot differing in bit 5 was staged
   [12799] stage_hold: 32 chunks taken while a chunk in a slot differing in bit 6 was staged
   [12799] stage_hold: 25 chunks taken while a chunk in a slot differing in bit 7 was staged
   summary: test=stage_hold seed=13 period_ns=1.300 cycles 12799 core resets 1
   summary: 141 descriptors, 141 completions (0 rejected, 0 barriers), 715 dma_rd and 714 link_req requests, 1429 chunks sent
   summary: 0 errors
   BENCH PASS

With every bit stuck at 0 and at 1 in turn, ``stage_hold`` passed all 16
times, and it passed all 64 times with the fault in the low macro of one
pair alone (4 pairs, 8 bits, 2 values). All 13 runs passed with bit 0 stuck at 1 and with bit 7 stuck at 0.
The probe gave the same line in every run, with and without a fault, for
``stage_hold``::

   PROBE reads 5716 longest 1 hazards 0 0 0 0 0 0 0 0

and a longest wait of one cycle with no hazard in each of the other twelve
runs. The write-only control fails at once:

======================= ======== ==========================================
Fault                   Result   First error
======================= ======== ==========================================
bit 0 at 0, writes only 2856     ``dma_tx chunk 0 of step 28 (instance 4,
                        errors   comm 8, receive, level 0, 12 chunks): beat
                                 0 data differs``
bit 0 at 1, writes only 2860     ``link_tx chunk 0 of step 47 (instance 0,
                        errors   comm 0, send, level 0, 1 chunks): beat 0
                                 data differs``
bit 7 at 0, writes only 816      ``dma_tx chunk 0 of step 14 (instance 54,
                        errors   comm 8, receive, level 3, 12 chunks): beat
                                 0 data differs``
bit 7 at 1, writes only 4900     as for bit 0 at 1
                        errors
======================= ======== ==========================================

The default draw of the mutants check holds no stuck staging address bit,
so the mutant in the pending list came from another draw, which the run
records do not name. Its only staging address mutant is number 17, an
inverted bit, which sign-off sets aside by rule. The check before::

   PASS  mutants      2 of 2 items passed, 506 s
           note: all: set aside by rule, without proof, and redrawn: 3, 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 20 (all): rtl/ccs_rf_128x64.v:13: u_request.u_dma_queue.g_place[0].u_gate.clk inverted at pin wclk of u_chunk_table.u_chunk_mem0.u_macro
           note: survivor 91 (control): rtl/ccs_tx_port.v:62: 'choose & place_valid[i]' stuck at 1 in 'choose & place_valid[i] & arrived_now[i]', in the logic of u_dma_tx.candidate
           note: survivor 92 (control): rtl/ccs_ready_window.v:206: u_config.u_request_sync.reset_n stuck at 1 in 'if (reset) begin', in the logic of u_ready_window.step

and after::

   PASS  mutants      2 of 2 items passed, 512 s
           note: all: set aside by rule, without proof, and redrawn: 3, 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 20 (all): rtl/ccs_rf_128x64.v:13: u_request.u_dma_queue.g_place[0].u_gate.clk inverted at pin wclk of u_chunk_table.u_chunk_mem0.u_macro
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 91 (control): rtl/ccs_tx_port.v:62: 'choose & place_valid[i]' stuck at 1 in 'choose & place_valid[i] & arrived_now[i]', in the logic of u_dma_tx.candidate
           note: survivor 92 (control): rtl/ccs_ready_window.v:206: u_config.u_request_sync.reset_n stuck at 1 in 'if (reset) begin', in the logic of u_ready_window.step

================ ================================ ================================
Draw             Before                           After
================ ================================ ================================
all              29 of 30 caught, 2 equivalent,   29 of 30 caught, 2 equivalent,
                 2 set aside, 1 survivor          2 set aside, 1 survivor
control          18 of 20 caught, 2 survivors     18 of 20 caught, 2 survivors
================ ================================ ================================

``stage_hold`` was the last run of survivors 20, 91 and 92 and of mutant 17,
and passed on each. Mutant 15 (``u_apb.u_ack_sync.stage1 stuck at 0``) was
caught in ``test=barrier,seed=9`` before and hung there after, and both
verdicts count as caught.

With the second bench in place, the design, bench and coverage groups
also pass::

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 153 s

The staging address sentence stays in the pending list, because the new run
does not show the fault and the cause above explains why. A change that
lets a written chunk wait, such as a send port with a ready input, would
make ``stage_hold`` the run that shows it.

The other eight survivors
-------------------------

Each reason in the pending list was read against the same question, which
case it leaves out. This is a reading of the RTL, and no run was made for it.

============================== ================================================
Survivor                       Case that the reason leaves out
============================== ================================================
Chunk-table write clock        A read of the same word at the edge that ends
inverted                       the write cycle. A slot's header is read only
                               after its beat 0 arrives, and the slot is not
                               granted again before its beat 3 has left.
``dma_tx`` choose phase        An arrived chunk left over from an earlier
                               cycle. By the rate argument above none exists,
                               and ``stage_hold`` ran against it and passed.
Step-number reset              The step field of an invalid window entry read
                               after a core reset in mid-traffic. The
                               ``core_reset`` and ``reset_sweep`` runs already
                               do this.
Unreset APB acknowledge stage  An APB reset while the core still holds the
                               acknowledge high. ``apb_reset`` and
                               ``reset_sweep`` reach every point of an access,
                               and the interface leaves the wait states open.
``dma_tx`` queue place slot    The slot register loaded at a choose with no
reset value                    candidate. The value is gated off before the
                               read enable and the slot return, so only a
                               gate-level unknown-value check could see it.
Status read start inverted     A live count (``GRANTS``, a credit count) read
                               while traffic runs. A one-cycle shift stays
                               within what the interface allows.
Read enable stuck at 1         A read and a write of one word in one cycle.
                               The state table bypasses it, and a chunk-table
                               slot cannot be reused that fast.
Arrived flag stuck at 1        A free entry whose count is not zero, or 32
                               early decrements wrapping the count. Neither is
                               legal, since a step has at most 15
                               predecessors, which ``barrier`` reaches.
============================== ================================================

What was not checked
--------------------

The mutants check ran only its default draw, so the other draw that held
the stuck staging bit was not repeated. Faults in the high macro of a pair
were not tied, and the other twelve runs met only two of the stuck faults.
The full sign-off run and the gate-level runs of ``stage_hold`` were not
run.
