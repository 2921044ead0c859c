044: spare cells in the base, and both revisions rebuilt on it
==============================================================

What was run
------------

The base gained 40 sets of spare cells from a new layout stage after global
placement (commit 14b74de), and the ECO change list was written again on the
new base (commit d24a079). ``make signoff SIGNOFF_FLAGS=--record`` then ran
on a fresh clone of commit d24a079 with an empty build folder. It took 97
minutes beside four DRC draws and exited 2, because both sign-off runs
failed. The excerpt is in ``runs/signoff/044-make-signoff-spares.txt``.
Release 1.3 was rebuilt from commit 7320142 in a separate folder for the
comparison below. Its base DEF came out byte for byte as in run 041 (md5
ea8a850e), so its flow figures are those of the same flow.

Spare cells
-----------

The stage collected 11,514 registers and kept the sites clear of the 13
macros' halos and of the read corridor from y 52.6 to 72.0 um. A greedy
choice reached every register within 20 um with 37 sets, except 18
registers over the chunk tables, which it took at 25 um. Three sets were
added where the registers are densest to bring the spares to 1.25% of the
cells at global placement::

    Spare cells: 40 sets, 37 of them to reach every register within 20.0 um, for 53545 cells
    Spare cells: 680 spare cells in 40 sets, 1.25% of 54265 standard cells

On the final database the spare report found every set full, every gate
tied and dont_touch, every flop free and on a chain, and every register
within 22.2 um of a full set::

    spare_report: 680 spare cells of 60634 standard cells, 1.12% (at least 1.00%)
    spare_report: 11594 registers, farthest 22.2 um from a full set (u_dma_tx.place_slot\[7\]\[5\]$_SDFFE_PP0P_), 0 beyond 30.0 um

``make spare-report-case`` ran the report at a reach of 10 um, where it
failed on ``u_apb_reset.stage1$_DFF_PN0_`` 17.6 um from the nearest full
set, as it should.

The first build measured no clock at the spare flops, because the timer
passes no edge through a clock gate whose enable is tied low. The clock
stage's mean flop arrival became minus infinity, and the clock script failed
on 74 spare flops without an arrival. The clock stage now leaves flops
without an arrival out of its mean, and the clock script opens the spare
gates by case analysis before it measures, as a fix that uses a spare flop
would. The spare flops then arrive within the flops' own spread (the
earliest flop at 240.5 ps was a spare in that build).

Cost against release 1.3
------------------------

Both columns come from the same flow. Sign-off figures are those of runs
041 and 044, and flow figures those of each build's own logs.

========================================= ============== ===============
Figure                                    Release 1.3    Spare-cell base
========================================= ============== ===============
Setup at 1.30 ns, sign-off                +56.2 ps       +53.3 ps
Setup at 1.30 ns, flow's extraction       +43.8 ps       +47.0 ps
Setup at 1.25 ns before the ECO, flow     -6.2 ps        -3.0 ps
Hold at FF, sign-off                      +9.2 ps        +8.3 ps
Hold buffers in the routed base           4,376          3,927
Cell area with macros, routed             21,556.8 um2   21,699.5 um2
Utilization at placement                  57.3%          57.6%
Power in the workload run, sign-off       83.8 mW        84.2 mW
Clock insertion, own script               273.4 ps       287.5 ps
Clock skew, own script                    35.7 ps        54.9 ps
ECO change list                           58 instances   77 instances
========================================= ============== ===============

The spares themselves add 102 um2 and about 0.3 points of utilization. The
timing figures move by 3 ps either way, which is the spread of a changed
placement, and no spare cell appears on the setup paths of sign-off's
report, so no timing loss was traced to the spares. Hold buffers went down. Skew rose by 19.2 ps: the flops'
own arrivals now span 240.7 to 263.5 ps (237.7 to 267.6 ps before), and the
rise comes from two macro clock feeds that the clock stage chose on global
route estimates. The staging pair 2 low macro arrives at 232.6 ps, 8 ps
before the earliest flop, after its feed was moved on an estimate 14 ps off
the routed delay, and the state table arrives at 287.5 ps, because no tree
net within reach of its buffer comes earlier. Both stay inside the limit of
80 ps, and the feed rule was not changed.

Both revisions
--------------

``make eco-generate`` on the new base (DEF md5 0fbc601e) wrote 38 Vt swaps,
20 resized cells and 19 hold buffers, 77 instances or 4.2% of the 3%
budget. The round routed 81 nets with no router violation.

=================================== =============== ===============
Figure                              Base, 1.30 ns   800 MHz, 1.25 ns
=================================== =============== ===============
Setup slack at SS                   +53.3 ps        +17.8 ps
Hold slack at FF                    +8.3 ps         +9.4 ps
Static drop, VDD                    1.22% (8.51 mV) 1.25% (8.73 mV)
Static drop, VSS                    1.62% (11.3 mV) 1.67% (11.7 mV)
Power in the workload run           84.2 mW         86.2 mW
Frozen check                        -               10 of 10 passed
Cells added, resized, moved         -               19, 58, 7
Nets rerouted, frozen check         -               68
Clock insertion and skew, own       287.5, 54.9 ps  287.5, 54.9 ps
SLVT share, own                     1.36%           1.40%
Changed instances, own              -               77 (4.2% of 3%)
=================================== =============== ===============

The frozen check counts 7 moved cells among the 58 resized ones, which the
legalizer shifted when they grew. The ECO count script takes a resized cell
as resized only. Every port budget, slack, clock, electrical, drop, DRC and
LVS check passed on both revisions, as did the bench, coverage, mutants,
gate-level simulation and rtl check. The floorplan and scan check, both
equivalence jobs, the scan shift check through all 16 chains and the
four-state reset check passed on both netlists.

What failed
-----------

Both sign-off runs failed on the same two checks, and on nothing else::

    ERROR equiv        5 of 6 items passed, 117 s
            error registers: 55 of 11569 registers' next states are undecided: spare_s00_flop_1, spare_s01_flop_1, spare_s02_flop_1, spare_s03_flop_0, spare_s03_flop_1 and 50 more
    FAIL  constrained  17 of 19 items passed, 2451 s
            fail endpoints/func: 56 endpoints are unconstrained: scan_out[0], u_completion.done[43]$_SDFF_PP0_/SI, [...]
            fail endpoints/shift: 56 endpoints are unconstrained: scan_out[0], u_completion.done[43]$_SDFF_PP0_/SI, [...]

Sign-off's help on closing says that spare gates and spare flops need no
entry. Here its equivalence cannot decide the spare flops, which have no
register in the RTL, and its constrained check finds no clocked start for
the scan inputs that spare flops drive. In functional mode that is the spare
design itself: the gate's enable is tied low, so the flops launch nothing,
and ``scan_en`` at 0 deselects those scan inputs. In shift mode ``scan_en``
opens the gates, and the router's timer reads the same constraints and times
every one of these endpoints::

    spare_timing: shift_slow setup worst   5272.2 ps at scan_out[0], 0 unconstrained
    spare_timing: shift_fast hold  worst      6.0 ps at u_ready_window.step[0][3]$_SDFFE_PP0P_/SI, 0 unconstrained

The three items stand in ``signoff/pending`` with reasons that start with
'tool:', so both revisions are not signed off. The project's own checks
stand in: the equivalence jobs for the spare flops, the spare report for the
tied gates, and ``make spare-timing`` and ``eco-spare-timing`` for shift
timing, which fail in functional mode as they should (``make
spare-timing-case``, 80 unconstrained endpoints). The design was not changed
to pass these checks. The run used no pending rows, which were written after
it, so it printed SIGNOFF FAIL where the rows now give SIGNOFF OPEN.

Equivalence and the spare setting
---------------------------------

The project's equivalence jobs passed with the spare flops in the netlist,
counting 11,734 stores against 11,664 in the reference. The equivalence
checker's spare setting was tried on copies of the job with the base's
final netlist. It was refused without a reset check, and with one the
checker rejected the netlist because the enable of the clock gate
``spare_s00_icg_0`` is a constant. ``tools/README.rst`` gives the
checker's own messages.

A copy with ``spare_s00_flop_0`` taken
off its chain and its output left open passed the job as it stands, which
shows that a register that nothing reads passes unseen. ``tools/README.rst``
states the claim, and ``equiv_spare_handling`` stays open.
