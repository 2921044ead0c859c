008: second whole sign-off run
==============================

What was run
------------

The routed base rebuilt with the fixes of run 007 (table macros' grid
stacks held to two rows of cuts, the power workload named with its seed),
from commit b12c389, then the whole sign-off command with ``--record``,
which wrote ``runs/signoff.csv``. The run took 31 minutes on 8 cores.

Result
------

Twenty-seven checks passed and one failed. DRC is now clean on the windows
that the deck ran (77 of 384), and power ran on the workload::

    PASS  drc          3 of 3 items passed, 1008 s
    PASS  power        4 of 4 items passed, 682 s
    FAIL  ir           1 of 2 items passed, 855 s
            fail drop/VSS: 2.4759 % (at most 2), 17.3 mV at u_step_table.u_succ_mem.u_macro (58.256, 112.896)
    figures: synth_cells=48163 core_area_um2=36692 cell_area_um2=8959.5 power_mw=83.582
             setup_slack_ns=0.068737 hold_slack_ns=0.009681
    SIGNOFF FAIL aulla_ccs (not signed off): 27 passed; failed: ir

Diagnosis and fix
-----------------

The five worst VSS nodes are the five register-file macros, each at its own
supply terminal, with 9.6 to 17.3 mV against about 1 mV in the logic around
them. The drop is local to each macro's path from its M4 pins through its
M5 straps and the via stacks up to M8, which run 007's DRC fix had cut from
full stacks to two rows of cuts. Six rows keep the M6 landing at about
0.5 um, within the 640 nm of rule M6.W.2, and triple the cuts. Run 009
carries that change.

==================== ============ ============
Figure               Run 007      Run 008
==================== ============ ============
Setup slack, SS      +57.2 ps     +68.7 ps
Hold slack, worst    +1.9 ps      +9.7 ps
DRC rules failed     2            0
Power                not run      83.6 mW
VSS drop             not run      2.48%
==================== ============ ============
