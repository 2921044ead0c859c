051: the APB answer across a core reset, laid out again and signed off
======================================================================

The fault
---------

An APB read of ``ID`` or ``COMM_BASE`` whose answer the core had already
registered returned 0 with ``apb_slverr`` low when ``rst_n`` fell while the
acknowledge was in the APB side's two-flop synchronizer, and a write in the
same window was reported as done although the reset undid it. The core
clears its answer on the first ``clk`` edge of the reset, and the slave
copied the answer when the synchronized acknowledge arrived without looking
at its core-up level, which the reset clears at once.

The ``reset_sweep`` run now steps a core reset of the minimum length by
three quarters of a core cycle (0.98 ns) across a read of ``ID``, a read and
a write of ``COMM_BASE[1]`` and a write of ``CTRL.ENABLE``, 63 points each,
and judges each answer by the ``pclk`` edge that registered it against the
fall and rise of ``rst_n`` (commit 8320898). On the RTL before the repair it
failed at 86 of the 252 points::

    ERROR [116138] read of ID answered 00000000 with slverr 0 at 50.00 ns, after rst_n fell at 29.38 ns, expected 0cc50100 or slverr 1
    ERROR [118114] COMM_BASE[1] reads 00000000 after the clear, but the write of 02767428 was answered as done after rst_n fell
    ERROR [119014] CTRL.ENABLE reads 0 after the clear, but the write of 1 was answered as done after rst_n fell
    reset_sweep: read of ID with a core reset at 63 points 0.98 ns apart: 11 answered before rst_n fell, 30 refused, 22 answered after it
    summary: 86 errors

Two of the 88 late answers were reads of ``COMM_BASE`` that still carried
the old word, which the register held at that moment, so the bench accepts
them. The slave now sets ``apb_slverr`` on an answer taken while its core-up
level is low (commit d4f84f9). The run then passed, with every access type
answered 11 times before the reset and refused 52 times, and the whole
bench list passed (13 of 13). The run takes about 9 s, up from 2 s.

The layout
----------

The repair was laid out as a new run from the repaired RTL, not as a
functional ECO. The first layout of the repaired netlist was stopped at the
clock tree, because synthesis gave 47,447 cells and 7,038.5 um2 where the
frozen netlist had 48,163 cells and 7,085.8 um2, and the floorplan, which
sized the die from each synthesis, shrank it to 236.952 x 157.950 um and
moved every pin. The old RTL synthesized again to 48,176 cells in the
report, as before, so the one changed gate moved synthesis by 716 cells.
The floorplan now sizes the die from the frozen netlist's cell area, held
in the settings (commit d3094a7), and the outline and pins are as
delivered: 237.276 x 158.220 um, ``clk`` at x = 4.048 um and ``pclk`` at
7.952 um. The starting utilization is 52.85%.

``make eco-generate`` on the new base wrote a change list of 14 instances
(commit 117377d). Then ``make signoff SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit 117377d with an empty build folder, in a folder that
has the locked limits beside it. It reproduced the main checkout's base and
800 MHz DEF files exactly (md5 d75cc137 and 6df94fe9). The excerpt is in
``runs/signoff/051-make-signoff-apb-repair.txt``.

Result
------

Both configurations printed SIGNOFF PASS, and every own script passed on
both revisions. The whole call took 107 minutes beside DRC draws and exited
0::

    SIGNOFF PASS aulla_ccs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aulla_ccs_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ================== ==================
Figure                              Run 048            Run 051
=================================== ================== ==================
Setup at SS, base, 1.30 ns          +43.5 ps           +60.5 ps
Setup at SS, 800 MHz, 1.25 ns       +14.2 ps           +32.9 ps
Hold at FF, both revisions          +9.5 ps            +8.4 ps
Drop, base, VDD and VSS             1.22%, 1.62%       1.22%, 1.62%
Drop, 800 MHz, VDD and VSS          1.25%, 1.67%       1.25%, 1.67%
Power, workload, base and 800 MHz   84.0, 86.0 mW      84.5, 86.5 mW
Clock insertion and skew            287.8 ps, 49.2 ps  289.0 ps, 48.4 ps
SLVT share, base and 800 MHz        1.35%, 1.37%       1.24%, 1.24%
ECO changed instances               84                 14
Nets routed again by the ECO round  77                 19
Cells after synthesis               48,163             47,447
Farthest register from a spare set  22.2 um            23.5 um
=================================== ================== ==================

The ECO round starts at +2.1 ps at 1.25 ns in the flow's own extraction,
where run 048 started at -12.0 ps, so its list is short: two full adders
swapped from RVT to LVT, five input and repair buffers made smaller and
seven hold buffers. The frozen check passed with 7 cells added, 7 resized,
none moved or removed and 19 nets routed again. Sign-off's rtl check leaves
one compare point, the parity bit of the successor word, to 20,000 random
cycles, as before. The mutant scores are 93.3% and 95%, with the same three
survivors as in run 045.

The global route of the routing stage ended with 5 gcell edges over the
adjusted capacity by one track each, all with free tracks, and the
incremental route after repair with 14::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (124.3, 135.7) (126.5, 137.9) um: 122% of what detailed routing can fill; 8.4% of the die is above 100%.

The router then left no violation, and sign-off's routing check passed.
The tightest gcell lies at the west edge of the pair 1 high staging macro,
near the top of the row. The runs table gives 0 for run 048. No fix was
tried, because a new layout needs another whole sign-off run, and the item
stands in the pending list.

Hand-off
--------

``make handoff``, ``make handoff-slacks`` and the three hand-off case
targets ran in the same clone after the sign-off call, and passed. Every
hand-off input slack equals the block's within 0.01 ps, and the output
slacks under the hand-off files are lower by 4.75 to 17.76 ps::

    handoff: views in build/handoff/base passed
    handoff: views in build/handoff/800 passed
    handoff: no hand-off port slack above the block's
    handoff: the slack comparison failed on the SS file at FF as it should

Cases
-----

``make eco-round-case`` failed on the new base for another reason than the
round's refusal, because its list named a clock buffer that the new
synthesis does not have. The list now names one that it has (commit
dd6af4f), and the ECO round and count cases, the spare report and spare
timing cases and the hand-off cases then passed in the main checkout.

Not run
-------

The equivalence checker's spare setting was not tried again on this base.
The functional ECO trial was not run, because its change list was written
for the base of commit fb86c56.
