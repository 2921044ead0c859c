000: ready window depth from the first synthesis
================================================

What was run
------------

``make synth`` settings (slow corner, RVT and LVT, registers kept) on the
first complete RTL, once for each ready window depth, with the parameter set
in a scratch copy of the top. The cell counts include the 13 macros.

============ ======== ========= ===================
READY_DEPTH  Cells    Registers Area (um2, total)
============ ======== ========= ===================
24           39,214   10,133    18,106
32           41,312   10,529    18,391
40           46,273   10,989    18,905
48           49,330   11,513    19,298
============ ======== ========= ===================

Decision
--------

The planned depth of 32 gives 41,312 cells, about 17% under the
specification's estimate of 50,000. The window is the unit that moves the
size most (its entries and age matrix grow with the depth and its square),
and 48 is the largest accepted depth and the one nearest 50,000, so
READY_DEPTH is set to 48. The grant rate does not depend on the depth.

The allocator loop widens to 48 entries. Placement of this netlist met
setup at the slow corner with 62.6 ps to spare (run 003), so the wider
loop costs no stage.

Not checked here: the counts are from synthesis alone, before scan flops,
timing repair and the clock tree, which add cells.
