036: ECO round that routes only the changed nets, on a trial list
===================================================================

What was run
------------

ECO round 1 (``eco/round1.tcl``) on the routed base of commit 211a3fd (DEF
md5 ea8a850e) with the trial change list ``tests/cases/eco_trial_changes.tcl``
in place of the round's own list. The trial resizes five cells on the slot
pool's worst setup paths (three AND4 and AND5 cells, an AO331 and an AO32,
each from x1 to x2) and puts a buffer on part of the loads of three wide nets
on the same paths. It is not a revision of the block, and its timing was not
the aim (setup WNS -29.1 ps at 1.25 ns after it).

The round was run as committed, on 4 threads, with the output in a scratch
folder (``make eco-round1 ECO_DIR=build/eco-trial
ECO_CHANGES=tests/cases/eco_trial_changes.tcl``). Four variants of its
routing were run on the same list from scratch copies of the script, to bring
back the failures that the round's earlier comment named:

* the round's former way of routing the changed nets, with their wires
  destroyed and a full global route of the block before the detailed route,
* every signal net routed anew around the held clock wires,
* each of those two with M1 as the lowest signal layer, as the block was
  routed before run 021.

Before and after
----------------

On the present layers (M2 to M7) neither failure came back. Routing only the
changed nets ended clean in each form, and so did routing every signal net
around the held clock wires, though that moved the wires of nearly half of
the block's nets. Only with M1 as a signal layer did violations remain. The
router's report named them, all on M4 at the west pin edge of
``u_chunk_table.u_chunk_mem1`` (x = 149.56 um)::

    Violations left: 3 Lef58SpacingEndOfLine on M4, 3 Metal Spacing on M4, 3 Short on M4.
      3 at ( 149.56 20.22 ) - ( 149.62 20.32 ): pins or wires hemmed in by obstructions or supply wires

The shorts are between the macro's pin nets and the supply straps beside the
pins (``net:_011595_ net:VSS``, ``net:_011635_ net:VDD``). With M1 given, the
detailed route did not stop after the changed nets. It started a second
route of the whole block, whose first pass counted 1,161 violations, 1,062 of
them M1 spacing. The router seems to route the block again when the layer
range differs from the one that the base was routed on.

================================== ========= ============ =============== ==============
Routing of the trial               Layers    Nets routed  Base nets whose Router
                                                          wires changed   violations
================================== ========= ============ =============== ==============
Changed nets, full global route    M2-M7     33           44              0
Every signal net, clocks held      M2-M7     61,627       28,950          0
Changed nets, full global route    M1-M7     33           -               9
Every signal net, clocks held      M1-M7     61,627       -               15
Changed nets, incremental (round)  M2-M7     33           31              0
================================== ========= ============ =============== ==============

Nets whose wires changed were counted from the DEF of each result against
the base's, and the three new nets are left out. The violations are those
of the router's check of the whole block at the end of the route.

Cause
-----

The earlier failures came from rounds run while M1 was a signal layer. In
run 017, 3,389 of the 4,242 violations were M1 spacing between the port
buffers on the west edge and their own rerouted nets, that is, M1 wires
that the router had drawn itself. Since run 021 the router draws no M1, and
the trial shows the same kind of failure only when M1 is given again. The
round of run 037 resizes three port buffers on the west edge (``input8842``,
``input8916`` and ``input8951``, at x = 1.2 to 1.5 um) and routes their nets
with no violation. The old base is gone, so the port-buffer violations
themselves could not be seen again, and their cause rests on run 017's
report and this trial.

The present round met two other faults on the way, which a round that adds
buffers needs fixed:

* The round held every flop under dont_touch, as repair did. Inserting a
  hold buffer before a flop's pin then stopped with
  ``[ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before
  load for load pin 'u_ready_window.step\[17\]\[1\]$_SDFFE_PP0P_/SI':
  u_ready_window.step\[17\]\[1\]$_SDFFE_PP0P_ is under dont_touch``.
* The router names an inserted buffer from ``-buffer_name`` and a count of
  its own (``hold16243`` became ``hold1624316242``), so a later line that
  named the buffer failed with ``[ERROR ORD-0063] Instance hold16242 not in
  the design``.

Fix
---

The round takes its layers from the routing stage's settings, so it routes
on the layers the base was routed on. The Vt swaps of a list are applied
before the incremental global route opens, since the route strips the wires
of every net whose pins change inside it (GRT-1278), a Vt swap included.
Only the other lines run inside it. The wires of the nets on added, resized
and moved cells are then destroyed, those nets are routed in detail, and the
router checks the whole block. Only the clock nets and the cells that drive
them stay under dont_touch, so a list that touches the tree stops. The
generator writes a buffer as one ``insert_buffer`` line with its loads and
place, and stops on a buffer driven by another new one.

The round's own log for the trial::

    ECO: 3 cells added, 0 removed, 5 resized, 0 swapped in Vt, 0 moved
    ECO: 33 nets to route again
    [INFO DRT-9862] 18 nets go on from parts of the wires that an incremental global route took off.
    ECO: 0 router violations

What is not checked
-------------------

The trial's layout was not given to sign-off, and its GDS was not merged.
The M1 variants ran on a base routed from M2, not on a base routed from M1
as the old rounds were.
