003: wider corridor between the staging row and the chunk tables
================================================================

What was run
------------

``make place`` on the third synthesized netlist (49,330 cells, 11,513
registers, 7,206 um2 of cells), once with the chunk tables 10.8 um below the
staging row and once 21.6 um below it. The die came out at 237.98 x 158.76 um
with a starting utilization of 52.97%. ``make ci-layout``, ``make
layout-check``, the drop estimate of run 001, an equivalence check of the
placed netlist and an early sign-off run followed on the second layout.

Finding
-------

With the 10.8 um gap the trial global route found 8.7% of the die above what
detailed routing can fill, up from 5.5% in run 002, and put its tightest area
at (151.6, 74.1) um. That point lies on the row's south face right above the
chunk tables, in the corridor that both write buses must cross at the middle
of the row. Each bus carries 256 bits with its slot and beat, so the corridor
needs about 16 um at half of the M2, M4 and M6 tracks, and 10.8 um was too
narrow once the netlist grew. The worst path also started at a port then::

    Placement:     27.0    14  dma_rd_ready -> u_request.u_dma_queue.stored[4]$_SDFF_PP0_/D

Fix
---

The gap is now 21.6 um. The chunk tables and the settings macro still stand
under the middle of the row, with the settings macro 8 um above the core's
south edge.

================================ ============== ==============
Figure                           Gap 10.8 um    Gap 21.6 um
================================ ============== ==============
Setup WNS at SS                  +27.0 ps       +62.6 ps
Setup TNS                        0              0
Hold WNS, ideal clocks           +22.0 ps       +6.4 ps
Period met, port delays as given 1.273 ns       1.237 ns
Area with macros                 21,052 um2     21,047 um2
Global route overflow            0              0
Die above 100% of routable       8.7%           5.8%
Tightest area                    122%           122%
================================ ============== ==============

The tightest area has moved to (120.8, 156.2) um, at the top of the pin column
of pair 1. The worst paths are now in the completion unit::

    Placement: setup WNS 62.6 ps, TNS 0.0 ps, hold WNS 6.4 ps
    Placement:    slack depth  startpoint -> endpoint
    Placement:     62.6    21  u_completion.done[58]$_SDFF_PP0_/QN -> u_completion.done[55]$_SDFF_PP0_/D
    Placement:     62.9    21  u_completion.done[58]$_SDFF_PP0_/QN -> u_completion.done[23]$_SDFF_PP0_/D

Scan holds 11,503 flops, in 15 chains of 762 on ``clk`` and one of 73 on
``pclk``. The layout checks, the floorplan check and the equivalence check
pass.

Open
----

The design review's bound of 80% of the M6 tracks over the row holds across
the macros (median column 51%, nine in ten under 70%) but not at the pin
columns of pairs 1 and 2, where nine columns of 0.57 um reach 80% to 87% and
one reaches 104%. The bus enters and leaves each channel's select stage there,
so the routing stage must show whether these columns route.

The drop estimate gives 0.94% on VDD and 1.96% on VSS. Both worst points sit
at clock gates that drive a whole register bank before the clock tree is
built, so the estimate charges one cell with its bank's clock power. The figure
is kept as a warning for the grid and is no sign-off figure.

Not checked: detailed routing, DRC and sign-off's own drop analysis.
