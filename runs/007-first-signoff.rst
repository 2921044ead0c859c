007: first whole sign-off run of the routed base
=================================================

What was run
------------

The routed base of run 006, rebuilt with a buffer on every port (sign-off's
electrical check had found 417 ports meeting logic directly in a partial
run), then ``make signoff``: the sign-off command over every check, followed
by the project's clock, SLVT, scan shift, reset and floorplan scripts. The
RTL is that of commit 994f1b5. The run took 38 minutes on 8 cores.

Result
------

Twenty-five checks passed and four failed. The verdict was SIGNOFF FAIL::

    FAIL  drc          3 of 5 items passed, 1194 s
            fail rule/M6.W.2: 7 of 'Max. vertical width of M6 : 640nm' at (56.78, 99.64) [rest of the line not kept]
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (100.12, 24.98), (162.51, 34.43) [rest of the line not kept]
    ERROR power        0 of 1 items passed, 254 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, [rest of the line not kept]
    ERROR ir           0 of 1 items passed, 254 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aulla_ccs: run once with --record, and commit it
    figures: synth_cells=48163 core_area_um2=36692 setup_slack_ns=0.057226 hold_slack_ns=0.001859

Every function, logic, timing and layout check other than these passed:
bench, coverage, mutants and gate-level simulation of both netlists;
equivalence and the RTL check; structure and crossings; slack, clocks,
electrical, parasitics, corners, constraints and exceptions in both modes at
both corners; placement, macros, grid and routing; LVS. The project's own
scripts all passed (clk insertion 285.3 ps, skew 70.2 ps over flops and
macro clock pins; SLVT 1.22% of cells; 16 chains shifted; no unknown control
output after reset; floorplan at 52.98% starting utilization).

Diagnosis and fix
-----------------

The seven M6.W.2 markers lie over the two step-table macros at the west end
of the row. Their macro grid kept full M5 to M8 via stacks, whose M6
landings stand 1.5 um tall, across the layer's direction, where the kit
allows 640 nm. The staging and core grids already held their stacks to two
rows of cuts. The table grid now does the same.

The two V0.M1.AUX.3 markers lie inside an OR2x2 at (100.06, 24.84) and an
AOI21x1 at (162.27, 34.29). They are a mismatch between a cell's own V0 and
the first-metal shape that the router leaves over it, and no stock block
shows them. The cause in the router's pin access is not yet found.

Power and drop did not run, because the workload must name the run with its
seed (``test=workload,seed=1``). The record check needs a run with
``--record``.

The next run (008) carries the grid and configuration fixes.
