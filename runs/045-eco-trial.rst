045: a metal-only functional ECO trial on the 800 MHz revision
==============================================================

What was run
------------

The trial makes ``STATUS.RX_ERROR`` write-one-to-clear and moves ``ID`` to
0x0CC5_0101. ``eco/trial.patch`` changes the RTL, the reference model, the
testbench's expected values and *Aulla-CCS interface*, and adds the run
``rx_error_clear``. ``make trial-source trial-bench`` applied it to a copy
under ``build/trial/src/`` and passed all 14 runs there. The new run failed
on the frozen RTL (ID read 0x0CC5_0100, and both STATUS writes answered
with an error) and passed on the patched copy::

    [6060] rx_error_clear: STATUS 00001001 after a write of ffffefff
    [6168] rx_error_clear: STATUS 00000001 after a write of 00001000

``make trial-synth`` synthesized the copy with the project's script and
settings (48,027 cells). ``make trial-generate`` wrote
``eco/trial_changes.tcl`` against the 800 MHz revision of run 044 (DEF md5
edbb7e6b) in 562 s, ``make trial-layout`` applied it, and ``make
trial-equiv`` proved the trial's netlist equal to the patched RTL. The
sign-off run of ``signoff/aulla_ccs_trial.toml`` follows in
``runs/signoff/045-eco-trial.txt``.

The change list
---------------

The generator compared the 14,020 compare points of the two netlists and
found three changed registers, all in the core's configuration unit:
``rdata[0]``, ``error`` and ``rx_error_seen``. Another 1,569 points stayed
undecided within the 50 ms that each proof gets, and the equivalence job of
the trial's netlist against the patched RTL then proved them all. For each it wrote the new
data as the start's data net joined with a product of start nets, which the
solver proved equal to the new netlist's data input:

=================== ============================================ ======
Register            New data                                     Gates
=================== ============================================ ======
``rdata[0]``        old OR a product of 3 start nets             4
``error``           old AND NOT a product of 3 start nets        4
``rx_error_seen``   its own state cut at the 2 pins of its old   7
                    cone that read it, as state AND NOT a
                    product of 6 start nets
=================== ============================================ ======

No product separates the cases of ``rx_error_seen``, because its old cone
mixes the flag's own state with the receive ports' order checks in complex
gates, and no single net carries "no receive error". The clear therefore
acts on the state where the old cone reads it, so that a receive error in
the same cycle still sets the flag. A first version of the generator copied
the whole new cone (91 gates) and stopped on reach, and a second built 20
gates for ``rx_error_seen`` and stopped on reach as well (an AOI21 42.6 um
from the pins it joined). Neither was a lack of spares.

The 15 gates use 15 spare cells of five sets near the configuration unit
and the flag, each within 26.8 um of every pin that it joins:

====================== ====================================================
Spare cell kind        Used
====================== ====================================================
inverter               3
NAND2, NAND3           1, 3
NOR2, NOR3             1, 3
AOI21                  2 (as NAND2, its B input left on the tie)
XNOR2                  2 (as inverters, one input left on the tie)
buffers, flops, gates  none
====================== ====================================================

Sets s01 (5 cells), s07 (4), s10 (4), s15 (1) and s19 (1) gave them. The list
has 100 lines of ``make_net``, ``disconnect_pin`` and ``connect_pin`` only.

Layout
------

The round lifted dont_touch from the 15 spare gates and their 5 tie nets for
the edit, set it again after, and routed the 34 nets whose pins changed::

    Trial: 0 cells added, 0 removed, 0 resized, 0 moved
    Trial: routed func_slow  setup WNS    11.1 ps, TNS       0.0 ps, hold WNS   30.2 ps
    Trial: routed func_fast  setup WNS   295.2 ps, TNS       0.0 ps, hold WNS    9.7 ps
    Trial: 0 router violations
    trial_wires: 34 nets routed anew, 0 of them not named by the list
    trial_wires: SPECIALNETS: 0 nets of the start routed differently, 0 added, 0 removed

``make trial-layout-case`` refused a list that resizes a cell and moves a
clock pin, as it should.

=========================== ================ ================
Figure (sign-off)           800 MHz (044)    Trial
=========================== ================ ================
Setup at SS, func, 1.25 ns  +17.8 ps         +17.8 ps
Setup at SS, shift          +173.9 ps        +173.8 ps
Hold at FF                  +9.4 ps          +9.4 ps
Static drop, VDD and VSS    1.25%, 1.67%     1.25%, 1.67%
Power in the workload run   86.2 mW          86.2 mW
=========================== ================ ================

The frozen check against the 800 MHz DEF passed all ten items, with
``base_layers``, ``clock_tree``, ports, pins, pin order, outline and the M8,
M9, V7 and V8 layers unchanged. Its figures were cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 34.

Sign-off
--------

The run printed SIGNOFF FAIL with 27 checks passed. Equivalence and the
constrained check stayed open on the spare flops, as on both revisions (run
044), and the record check failed because ``runs/signoff.csv`` had no row
for the trial. Sign-off's own equivalence proved every register but the
spare flops against the patched synthesized netlist, and its rtl check,
bench, gate-level simulation, coverage and mutants passed on the patched
copy. A second run with ``--record`` wrote the trial's row to
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN aulla_ccs_trial (not signed off): 27 passed; open: equiv, constrained; not applicable: antenna, rebuilt, levels, faults, record

The trial is not signed off, for the same reasons as the revisions.

DRC draws
---------

The default draw of the sign-off run and seeds 1 to 6, taken in order and
beside other work, found no marker in a judged rule. Together they cover 215
of the 384 windows (``runs/drc_coverage_trial.txt``)::

    drc_windows: pass, 7 draws cover 215 of 384 windows
    eco_windows: FAIL, 3 of 30 windows with changed cells are in no draw: x8y3 x9y0 x11y3
    eco_windows: FAIL, 15 of 71 windows with spare cells are in no draw: x0y6 x1y1 x1y11 x1y13 x1y15 x2y10 x6y3 x8y4 x9y0 x11y8 x11y11 x15y1 x18y0 x21y1 x21y4

The trial's wires reach 30 windows, of which 27 were judged (``make
trial-windows``), and 56 of the 71 windows with spare cells were judged
(``make trial-spare-windows``). The rest stand in ``signoff/pending``.

What was not checked
--------------------

The same-cycle case, a receive error in the cycle of the clearing write, is
proved equal to the patched RTL but no bench run drives it. The trial's
layout has no hand-off views, because it is not a revision.
