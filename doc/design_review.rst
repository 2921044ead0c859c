Design review
=============

The plan was reviewed in two rounds, each working concrete cases through
the specification and the plan and keeping only faults that a case could
show. Rows R1 to R20 come from the round before any design work, rows S1
to S6 from a second reading that came after the contract was first drafted,
and rows E1 to E5 from the review of the spare cells and the metal-only ECO
trial, read against the specification, the sign-off command's help and the
project at release 1.3.
Each row gives the failing case, its severity, the fix now in the design or
the reason for none, and the test or run that covers it. Runs are those of
the top-level testbench (``+test=NAME``), listed in the testbench guide.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Crossbar rotation with port p owning pair (phase + p) reads beat 0 three cycles after its write, so grant to first beat is 11 to 12 cycles.
     - serious
     - Port p owns pair (phase - p) mod 4, ownership is the macro access, and a receive port takes beat b in the cycle before it owns pair b. Worst case is exactly 10 cycles.
     - bench run latency: assertion on every uncontended chunk, all four phase alignments of both flows
   * - R2
     - A ready input seen only through a flop transfers a completion or request twice, and a registered intake_ready loses a descriptor.
     - serious
     - A ready input may drive the load enable of its own output register. Ready outputs come from skid buffers or occupancy. Intake has a two-entry buffer.
     - bench run stalls: random stalls on every handshake port, scoreboard fails on loss or repetition
   * - R3
     - Answers returned out of order, or with a gap after beat 0, let a send port read stale slot contents.
     - serious
     - An arrived bit per slot; a send port starts the oldest queued chunk whose beat 0 is written; sources send beats 1 to 3 back to back.
     - bench run answers: out-of-order and delayed answers
   * - R4
     - A request whose port is not ready has nowhere to wait, and its slot, credit and queue place stay held.
     - serious
     - A request FIFO for each request port, as deep as its flow's send queue.
     - bench run answers: long request-port stalls during grant bursts
   * - R5
     - A receive step completes before its data is visible, and its successor reads stale memory.
     - moderate
     - Local memory must make every dma_tx write visible to any later dma_rd read (interface, Memory ordering).
     - memory model of every bench run checks the order
   * - R6
     - One-chunk steps with two predecessors need three state-table reads each, which caps the rate at 333 grants per kcycle.
     - moderate
     - The ready queue carries the window fields, and the full rate is stated for steps of at least (1 + P) / 2 chunks.
     - bench run workload (grants_per_kcycle); bench run small reports its rate against the bound
   * - R7
     - A parity error on one chunk completed its step at once and again when the remaining chunks left.
     - moderate
     - Every control-table parity error is fatal, so no error completion races with chunks in flight (see R12).
     - bench run fault
   * - R8
     - The step table is never cleared, so counts start from garbage, words fail parity and simulation reads X.
     - serious
     - A clear walk writes every word of the state, successor and settings macros with good parity after each core reset; intake stays closed until it ends.
     - bench runs core_reset and reset_sweep; four-state reset simulation
   * - R9
     - After a core reset alone, late answers, half-delivered chunks and returned credits corrupt later traffic.
     - serious
     - Data ports carry beat numbers; receive ports drop every beat and credit returns are ignored until software sets ENABLE after draining the neighbours.
     - bench run core_reset: reset in mid-traffic with answers and credits in flight, then a full workload
   * - R10
     - A step with chunk count 0 is granted 256 times or never completes.
     - serious
     - A zero-chunk step is a barrier that completes when ready, without a window entry.
     - bench run barrier
   * - R11
     - A registered ready accepts a transfer at the first edge after the reset asserts.
     - serious
     - Ready and valid outputs are gated by the asynchronously asserted synchronized reset.
     - bench run reset_sweep: each reset in every cycle of a transfer between clocks
   * - R12
     - Parity errors name no step, or finish a step with chunks still in flight.
     - serious
     - Every control-table parity error is fatal: granting and intake stop, STATUS captures the table and address, and a core reset is needed.
     - bench run fault: an address fault injected into each control table
   * - R13
     - Reusing a step number right after its completion lets the old release clear the new descriptor.
     - moderate
     - The arrived bit is released before the completion is offered; reuse is allowed only after the completion is seen.
     - bench run barrier: immediate step-number reuse
   * - R14
     - A clock gate enabled only by grants skips the synchronous reset, and its enable is X at power-up.
     - moderate
     - Every clock-gate enable is ORed with its domain's reset.
     - four-state reset simulation; bench run core_reset
   * - R15
     - Steps of an empty class or a destination without credits fill the window for good.
     - moderate
     - Intake rejects such a step, which completes with status 1 once its dependency count is zero; ranges and credits are written only while ENABLE is 0.
     - bench run reject
   * - R16
     - The ECO budget checked per round lets two rounds of 2.5% change 5% of instances.
     - moderate
     - Changed instances are counted against the frozen database, in total over all rounds.
     - ``scripts/eco_count.tcl`` counts the final round against the base: 25 changed instances, 1.4% of the budget, on the base of run 014 (run 015), none on the base of run 021, 25 again on the current base (run 027), and 58 with the committed change list that repairs hold to a margin of 0 (runs 037 and 041); ``make eco-count-case`` shows it failing on a round over budget
   * - R17
     - Sparse M5 straps can miss a register file, so its supply pins reach no grid.
     - moderate
     - Each macro gets its own M5 straps at a pitch of 4 um or less.
     - sign-off macros check (every supply pin reaches the grid) and grid check, passed on the current grid in runs 028, 029 and 034
   * - R18
     - A read select at the port needs 1,536 wires over the staging row, which has 1,312 M6 tracks.
     - minor
     - The select is an AND-OR chain, one 256-bit bus per send port. As placed, the read buses run along the row's south face and the write buses over the row on M6.
     - congestion map of the global route guides (``runs/congestion.png``): M6 over the row at 60 to 100%, 30 tracks of overflow left in the corridor below it (run 011), 36 with signal wires from M2 (run 021), and none with 10% of M6 in reserve, which the detailed route's use of M6 over the row supports (run 027); detailed routing ends with no violation
   * - R19
     - The cell bar of the limits is twice the estimate, so synthesis could reach 150,000 cells.
     - moderate
     - Not adopted: the bar stays, and READY_DEPTH is set from the first synthesis to come nearest 50,000 cells; the count is reported against 50,000.
     - first synthesis record in runs/
   * - R20
     - No limit bounds insertion delay or skew, and the sign-off figures count only registers.
     - moderate
     - Not adopted as a limit: the project's own script measures both over flops and macro clock pins, and a miss is listed as pending.
     - own clock script on the routed base: 35.7 ps of skew and 273.4 ps of insertion over flops and macro pins, the same after the ECO (runs 027 and 034)
   * - S1
     - Ready window and send queues shared by all classes: a full window of level-1 sends without credits blocks the level-0 send that would release them, so two endpoints hang.
     - serious
     - A class that holds no window entry or queue place can always take one, and ready steps wait in one queue per class so one class passes another.
     - bench run reserve
   * - S2
     - No descriptor field says where a step's data lies, so steps of one communicator overwrite each other or read the wrong area.
     - serious
     - The descriptor carries a 16-bit offset; the chunk address is COMM_BASE + offset + chunk index.
     - scoreboard of every bench run checks each chunk's address
   * - S3
     - Initial credits rewritten while chunks are still held by a peer overflow the destination.
     - serious
     - Class ranges and credits can be written only while ENABLE is 0, which holds only between a core reset and the first enable.
     - bench run reject (configuration rules)
   * - S4
     - A step rejected at intake completes before its predecessors, whose late decrements then corrupt the reused step number; a state parity error does the same.
     - serious
     - A rejected step completes only when its count reaches zero; a state-word parity error is fatal.
     - bench runs reject and fault
   * - S5
     - After a core reset, intake and APB open before the block is configured and before the clear walk ends.
     - moderate
     - intake_ready stays low until ENABLE is set, and APB is refused until the clear walk ends.
     - bench runs reset_sweep and reject
   * - S6
     - A settings parity error found after the grant leaves either a chunk that never finishes or a request built from corrupt settings.
     - moderate
     - The settings word is read when the step becomes ready, and any settings parity error is fatal.
     - bench run fault
   * - E1
     - A tied spare flop that nothing reads could stop the equivalence jobs, if they refuse registers that nothing shows.
     - serious
     - The jobs run in mode replace with free registers and no reset check, and they pass with the spare flops, which they leave out of the comparison. The equivalence checker's spare setting was tried and cannot be set: it is refused without a reset check, and with one it rejects the spare clock gates' tied enables. The tools notes state what a pass then claims, and the item stays on the pending list. The spare flops close the chains, so no working flop's scan input reads one, and sign-off's equivalence passes on both revisions.
     - equivalence jobs and sign-off's equivalence on both revisions of the spare-cell base; runs 044, 047 and 051
   * - E2
     - The testbench expects a write to STATUS to be refused and ID to read 0x0CC5_0100, so the trial's bench, gate-level and mutant checks fail on the patched design, and a trial that kept the design's own file would be compared with the frozen RTL.
     - serious
     - One patch in eco/ changes the RTL, the reference model and the bench's expected values and adds a run of the clear, applied to a copy under build/. The trial's sign-off names its own design file.
     - trial bench runs, among them rx_error_clear, and the trial's sign-off runs (runs 045 and 049)
   * - E3
     - Spare flops outside the chains break full scan, and a fix that used one would leave a working register that no chain reaches.
     - serious
     - The spare flops are stitched into the chains with their data inputs tied, behind a clock gate whose enable is tied low and whose test enable is scan_en. They close the chains, five or six to each, and the shift constraints hold the spare gates' enables at 1, so that every scan input and output that they drive is timed.
     - floorplan and scan check and scan shift check of both revisions on the spare-cell base; spare report; sign-off's constrained check (runs 044, 047 and 051)
   * - E4
     - A revision field driven by tie cells would change the frozen RTL, and the unused tie of each pair would do nothing.
     - serious
     - No RTL change. The trial's patch sets the new ID value, and spare gates build it in the read logic.
     - the trial's equivalence job and sign-off's rtl check against its patched RTL (runs 045 and 049)
   * - E5
     - Full DRC coverage by draws taken in order cannot be promised, because the draw is weighted by signal wire and spares near the edges put changes in sparse windows.
     - serious
     - A fixed number of draws in order on each GDS, with the windows covered stated and the windows left listed in the pending list and the README.
     - coverage tables of the base, 800 MHz and trial draws (runs 045, 046, 050 and 053)
