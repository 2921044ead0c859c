001: first placement of the synthesized netlist
===============================================

What was run
------------

``make place`` took the first synthesized netlist (41,350 cells, 10,546
registers, 6,312 um2 of cells) from the floorplan through detailed placement.
The grid at that time stacked vias from M5 to M8 across the full 1.6 um width
of every M8 strap, with M5 straps 0.12 um wide, and the step tables and the
settings macro abutted the macro above them. A trial global route followed the
placement, and a static drop estimate was made at the slow corner with an
activity of 0.2 and the specification's macro powers, fed over the M9 straps.

Timing at SS with scan flops, 5% OCV and 39 ps of uncertainty met, with
+36.9 ps of setup slack and +6.0 ps of hold slack under ideal clocks. The
worst paths are the allocator loop named in the specification's known risks,
30 cells deep::

    u_link_tx.place_slot[3][4] -> u_allocator.link_room[0]    +36.9 ps   30 cells
    u_request.table_header[9]  -> u_chunk_mem1 wdata_in[63]    +38.7 ps    8 cells
    u_dma_tx.place_slot[14][3] -> u_allocator.dma_room[1]     +39.5 ps   27 cells

The placed netlist was proven equal to the RTL with scan_en and test_mode
held at 0.

Findings
--------

The M5 to M8 stacks left M6 short over the staging row. Each stack carries a
1.536 um tall M6 pad, and under every M8 strap a pad stands at each M5 strap,
so 29.3% of the row's height has no M6 track that crosses the row. The trial
route already used 83% of the gross M6 tracks across the row at x = 160.7 um,
next to the pins of pair 2, where the design review asks for less than 80%.
The router put its tightest area at (200.6, 143.6) um, at 119% of what
detailed routing can fill, with 5.4% of the die above 100%.

The drop analysis found five macros with supply pin rows that no via joins,
the worst being the settings macro, with a quarter of its VDD pin area loose.
The settings macro abutted the chunk tables and the two step tables abutted
each other. The halo of the upper macro's grid covered the top of the lower
macro, and its straps stopped 1.7 um short of its last pin rows.

Fix
---

Run 002 keeps each M5 to M8 stack to two rows of cuts and widens the M5
straps to 0.216 um, so that a stack keeps its cut count in the other
direction. Macros stacked in a column are placed two halos apart.

Not checked
-----------

Nothing was routed in detail, so no DRC count exists. The drop figures are
estimates from the router's own analysis and not sign-off's.
