049: the functional ECO trial on the rebuilt 800 MHz revision
==============================================================

What was run
------------

On the clone of run 047 (commit 5df5456), ``make trial-layout`` and ``make
trial-equiv`` applied the committed change list ``eco/trial_changes.tcl``
to the 800 MHz revision of that run, and ``signoff run
signoff/aulla_ccs_trial.toml -j 8 --record`` judged the result. The change
list had been written again by ``make trial-generate`` on the rebuilt 800
MHz revision (DEF md5 85277e99). It came out as in run 045 but for the sum
in its header, because the functional netlist and its net names did not
change. No file that the trial reads changed between commit 5df5456 and the
release commit ee1a5c5. The excerpt is in ``runs/signoff/049-eco-trial.txt``.

Spare cells used
----------------

The list joins 15 spare gates of five sets to the pins of three registers
(``rdata[0]``, ``error`` and ``rx_error_seen`` in the configuration unit),
as in run 045:

====================== ====================================================
Spare cell kind        Used
====================== ====================================================
inverter               3
NAND2, NAND3           1 (as an inverter), 3 (two as NAND2)
NOR2, NOR3             1, 3 (two as NOR2)
AOI21                  2 (as NAND2)
XNOR2                  2 (as inverters)
buffers, flops, gates  none
====================== ====================================================

Sets s01, s07, s10, s15 and s19 gave them. No kind and no reach was
missing.

Layout
------

The round lifted dont_touch from the used spares and their tie nets, made
the connections, and routed again only the 34 nets whose pins changed::

    Trial: 0 cells added, 0 removed, 0 resized, 0 moved
    Trial: routed func_slow  setup WNS    10.1 ps, TNS       0.0 ps, hold WNS   39.1 ps
    Trial: 0 router violations
    trial_wires: 34 nets routed anew, 0 of them not named by the list
    trial_wires: SPECIALNETS: 0 nets of the start routed differently, 0 added, 0 removed

The nets routed again are the 13 start nets that the new gates read or
drive, the five spare tie nets, the register input net ``net6306`` and 15
new nets.

Sign-off
--------

The run printed SIGNOFF PASS with 29 checks passed. The frozen check
against the 800 MHz DEF passed all ten items, with ``base_layers``,
``clock_tree``, ports, pins, pin order, outline and the M8, M9, V7 and V8
layers unchanged. Its figures were cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 34. Sign-off's equivalence
proved all 11,514 registers against the patched synthesized netlist, its
rtl check compared against the patched RTL, and the bench, coverage,
mutants and gate-level simulation ran on the patched copy.

=========================== ================ ================
Figure (sign-off)           800 MHz (047)    Trial
=========================== ================ ================
Setup at SS, func, 1.25 ns  +14.2 ps         +14.3 ps
Setup at SS, shift          +146.0 ps        +145.9 ps
Hold at FF                  +9.5 ps          +9.5 ps
Static drop, VDD and VSS    1.25%, 1.67%     1.25%, 1.67%
Power in the workload run   86.0 mW          86.0 mW
=========================== ================ ================

``--record`` wrote the trial's row of ``runs/signoff.csv``.

What was not checked
--------------------

The same-cycle case, a receive error in the cycle of the clearing write, is
proved equal to the patched RTL but no bench run drives it. The trial's
layout has no hand-off views, because it is not a revision. Its DRC draws
are in run 050.
