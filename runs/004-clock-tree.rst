004: clock tree with a trunk and macro clock buffers
====================================================

What was run
------------

``make cts`` on the placed database of run 003, built up in four steps.
Each step was measured with ``scripts/clock_report.tcl`` at SS on the
placement estimate, with the clock wires at M5 values. The figures below
are the late rising arrival at each clock pin, and skew is the latest minus
the earliest arrival over the flops and the 17 macro clock pins (the
register files have ``wclk`` and ``rclk``).

Findings
--------

In the first build the tree builder took the four trunk buffers from the
line between the corner pin and the centre of the sinks and gathered them
at (70, 40) um, next to its own root. It then buffered the port net again
with a ``clkbuf_0_clk`` at the pin. The trunk became a chain of four
buffers at one spot, and its first buffer saw 53 ps at its input::

    1   17.9   25.7   35.1 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    1    2.3   44.9   80.0 ^ clock_trunk9076/Y (BUFx12f_ASAP7_75t_L)
    1    2.4   17.5   97.5 ^ clock_trunk9078/Y (BUFx12f_ASAP7_75t_L)

The trunk buffers and nets are now set dont_touch before the build, and they
stay on the line at (4.0, 1.1), (26.3, 13.2), (48.5, 27.0) and (70.6, 39.7)
um, with the root of the tree at (92.8, 53.0) um. The trunk ends 96 ps
after the edge at the pin. With the trunk kept and SLVT cells in the tree,
the first flops are clocked at about 260 ps instead of 314 ps.

The macro clock pins were then hung on the nearest leaf net of the register
tree. The staging macros' pins lie 84 um up their pin columns, where no flop
stands, so the nearest leaves were 45 to 128 um away, and the macros were
clocked up to 244 ps after the first flop.

Each macro now gets a BUFx6f of its own beside its clock pins. Its input
goes to whichever of the nearest tree nets brings the macro closest to the
mean flop arrival (274.6 ps), timed one at a time in two passes. Where the
best net still leaves a macro 20 ps early, a second buffer is put in front
of its pins. The staging macros' buffers stand 10.8 um below the pins,
because the top of each pin column is where the router is shortest of tracks
(run 005).

Results
-------

The first three columns were measured on the netlist of run 003, the last on
the netlist of run 006, whose tree was built by the same script:

==================================== ========== ========== ========== ==========
Figure at SS                         First      Trunk kept Macro      Final
                                     build      SLVT tree  buffers    tree
==================================== ========== ========== ========== ==========
Flops, earliest (ps)                 313.8      259.6      259.7      262.5
Flops, latest (ps)                   386.1      386.1      318.6      294.8
Macro clock pins (ps)                up to 558  299 to 519 239 to 293 257 to 296
Insertion over flops and macros (ps) 558.5      518.7      318.6      296.2
Skew over flops and macros (ps)      244.7      259.1      79.9       39.0
==================================== ========== ========== ========== ==========

The final tree meets the plan's targets of 350 ps and 80 ps. The latest pin
is the read clock of a chunk table, and the earliest the clock of the staging
macro ``u_pair3_hi`` at the east end of the row. ``pclk`` has 79 flops between
101.7 and 105.7 ps.

After the tree the functional constraints are read again, so that the port
budgets count from the mean arrival, and setup and hold are repaired at both
corners. Hold in shift mode is checked after that, with the shift
constraints in scenes of their own. On the netlist of run 006:

=========================== =============== =============== ============
Scene                       Setup WNS (ps)  Hold WNS (ps)   Hold TNS
=========================== =============== =============== ============
Before repair, SS           -16.7           -50.7
Functional, SS              +32.9           +26.0           0
Functional, FF              +310.7          +5.0            0
Shift, SS                   +107.3          +26.2           0
Shift, FF                   +685.2          +5.0            0
=========================== =============== =============== ============

Functional hold repair added 1,491 buffers, and shift mode needed none. The
stage takes 42 s. The ``scan_en`` tree that placement built is kept: 507
buffers in 19 levels to 11,604 loads, with a largest fanout of 77.

On the netlist of run 003 setup in shift mode failed by 3.13 ns at SS on two
endpoints, where ``rst_n``, an input on ``clk``, reached the ``pclk``
synchronizer ``u_apb.u_up_sync`` under the 1,250 ps bound between the
clocks. The shift constraints now hold both resets inactive by case
analysis, and shift setup passes.

Checks
------

The clock script was seen to fail. On the tree with the macros on the
nearest leaves it reported ``clk insertion over the limit`` and ``clk skew
over the limit`` and exited with 1. On the routed database of run 006 with
``SKEW_LIMIT=10`` it reported a skew of 45.0 ps against the limit of 10 ps
and ``clk skew over the limit`` and exited with 1. The SLVT script counts standard
cells without fill, decap and taps, and on the same database with
``SLVT_LIMIT=0.01`` it reported ``FAIL, SLVT share 1.29% over the limit of
1.00%`` and exited with 1.
