Aulla-CCS integration
=====================

Aulla-CCS enters the chip as one hard block, ``aulla_ccs``, for each
scale-out link group. It is a flat block of about 50,000 cells and 13 SRAM
macros in ASAP7, 237.276 x 158.220 um, with its signal pins on the west, east
and south edges and its supplies on M9. You place it as a macro from its LEF
abstract, time it from its Liberty models or flat from its netlist and SPEF,
and merge its GDS into the chip.

What the block does at its ports is specified in Aulla-CCS interface.

Revisions
---------

The block comes in two revisions with the same ports, outline, pins, macros,
power grid and clock tree:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Revision
     - Period
     - Rate
     - State
   * - base
     - 1.30 ns
     - 770 MHz
     - routed, with spare cells and GDS
   * - 800 MHz
     - 1.25 ns
     - 800 MHz
     - the base's layout with the ECO round's change list applied, with
       GDS

Whether each revision is signed off, its figures against the targets and
the run and commit that they come from stand in *Aulla-CCS README*, Status
and Targets.

Take the base views into the top level first. The 800 MHz views replace
them once the fabric's own closure at 800 MHz is approved. The ECO round
applies a committed list of cell changes to the base and runs no repair at
build time, so the 800 MHz views change only when the list or the base
does. The list swaps cells in Vt, resizes cells and adds buffers (the
counts stand in *Aulla-CCS README*, ECO rounds), and the round routes the
nets that they touch again and places fill cells again beside them. The
two revisions therefore have the same abstract, pin order, chain order,
outline, macros, spare cells, power grid and clock tree, and differ in
their GDS, netlists, timing models, parasitics, SDC files and the wires of
those nets. The functional constraints are written for each period, so
swap all of these together.

The functional ECO trial of *Aulla-CCS README*, Functional ECO trial, is
not a revision, and its views are not delivered. It showed on an earlier
800 MHz layout how a metal-only fix is made (Spare cells and metal-only
fixes below).

Hand-off views
--------------

``make handoff-base`` writes the base views into ``build/handoff/base/``,
and ``make handoff-800`` writes the 800 MHz views into
``build/handoff/800/``. ``make handoff`` builds both. Each view is written
from the routed database of its revision:

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - File
     - Contents
     - Corner
   * - ``aulla_ccs.gds``
     - Layout, as merged by the layout flow
     - none
   * - ``aulla_ccs.lef``
     - Abstract: outline, 1,454 signal pins, VDD and VSS on M9, and
       obstructions over the whole block on each layer it uses (M1 to M9)
     - none
   * - ``aulla_ccs_ss.lib``
     - Timing model, functional mode
     - SS (0.63 V, 100 C)
   * - ``aulla_ccs_ff.lib``
     - Timing model, functional mode
     - FF (0.77 V, 0 C)
   * - ``aulla_ccs.v``
     - Final netlist, without spacer cells
     - none
   * - ``aulla_ccs_ss.spef``
     - Extracted parasitics
     - SS
   * - ``aulla_ccs_ff.spef``
     - Extracted parasitics
     - FF
   * - ``aulla_ccs_func_ss.sdc``
     - Functional constraints, with the revision's period and the corner's
       clock arrivals written in
     - SS
   * - ``aulla_ccs_func_ff.sdc``
     - Functional constraints, as above
     - FF
   * - ``aulla_ccs_shift_ss.sdc``
     - Scan shift constraints, with the corner's clock arrivals written in
     - SS
   * - ``aulla_ccs_shift_ff.sdc``
     - Scan shift constraints, as above
     - FF
   * - ``aulla_ccs.pins``
     - Pin order
     - none
   * - ``aulla_ccs.chains``
     - Scan chain order
     - none

The rule fails if any view is missing or empty. It also checks that the
abstract and both models have the same ports as the pin order, that the
abstract has both supply pins and its obstructions, that each model marks
``clk`` as a clock, that the FF model has a shorter clock tree delay and
minimum period than the SS model, and that both SPEF files cover the same
nets.

Two checks read the constraints and the chain order as a top level would.
``scripts/check_handoff_sdc.tcl`` reads each of the four SDC files in
OpenSTA with nothing but the hand-off netlist and the kit's Liberty files of
the cells and the macros at the file's corner. It reads one command at a
time, and it fails on a command that is not plain SDC, on any warning or
error, on a file that ends inside a command, and on a file whose title line
names another corner than the Liberty files read. ``scripts/handoff_chains.py``
traces every chain in the hand-off netlist and fails unless each chain's
ends, length, clock, stages and their polarity equal the delivered order.
``make handoff-sdc-case`` and ``make handoff-chains-case`` pass only if
these checks fail on bad copies of the base's files: the SDC file as it was
delivered first, an SS file without its title line, the FF file read with
the SS views, each of the four files with a sourced script, an unknown port
or an unfinished last command, and the chain order with two stages swapped,
a stage missing or a wrong polarity.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only the libraries of its
corner, because with both corners loaded the fast model takes the slow
clock-to-output delays. The models are written from the functional
constraints without their ``set_driving_cell`` line, because the model would
otherwise count the driving cell into every arc. ``scan_en`` and
``test_mode`` are held at 0, so the models hold no scan paths.

A model carries setup and hold checks at the inputs, clock-to-output arcs,
the clock tree delay of ``clk`` and ``pclk`` as minimum and maximum clock
tree paths, and the clocks' minimum period and pulse width. The input checks
and the minimum period already include the block's derates (5% on cells and
wires, 10% on the macros). The output and clock tree arcs do not, so your
derate applies to them as to any cell. The models carry no port
budgets, so the budgets below are yours to meet at the top.

The block bounds its clock crossings and its reset inputs with
``set_max_delay`` alone. The models leave such exceptions out, so the reset
inputs appear there as plain setup checks against ``clk`` and ``pclk``.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, which serves both corners. The SS
and FF files are extracted separately from the same wires and hold the same
resistance and capacitance. They can differ in how a few nets are split into
nodes.

Constraints
~~~~~~~~~~~

The SDC files hold the constraints that the block was closed with, written
out as plain SDC for the revision, one file for each mode and corner. The
functional files have the revision's period (1300 or 1250 ps). No file
sources a script or sets a variable, so any SDC reader takes them with the
block's netlist and the kit's Liberty files. They propagate the clocks, so
read them on the routed block with its SPEF. Times are in ps and loads in
fF.

Load the SDC file of the corner that you time, with the Liberty files and
the SPEF of the same corner: ``aulla_ccs_func_ss.sdc`` with the SS Liberty
files and ``aulla_ccs_ss.spef``, and ``aulla_ccs_func_ff.sdc`` with the FF
Liberty files and ``aulla_ccs_ff.spef``. The port delays hold the clock
arrival of one corner, and the clock arrives earlier at FF than at SS. The
SS file timed at FF leaves input hold optimistic by that difference.

The block's own constraints count each port budget from the clock pin of
one register, the one whose arrival lies nearest the mean clock arrival at
the block's registers, which the flow and sign-off find with a script of
the sign-off command. The timer takes that register's late arrival for the
input setup and output hold checks, and its early arrival for input hold
and output setup. The hand-off files count from the edge at the block's
clock pin instead, with these arrivals written in:

* an input's maximum delay is its budget plus the late arrival, and its
  minimum delay is the early arrival, and
* an output's maximum delay is its budget less the early arrival, and its
  minimum delay is minus the late arrival.

Each corner's arrivals are measured in a session of their own, which reads
the routed database, the corner's SPEF and the block's own constraints, at
the register that those constraints name at that corner. A comment above
the port delays of each file names the register and gives its arrivals,
with the database, its DEF md5 and the session log that measured them. The
shift files carry arrivals measured in the same way in shift mode, where
``scan_en`` opens the spare flops' clock gates. The shift files also hold
the enables of the 40 spare clock gates at 1, as the block's own shift
constraints do, because the timer takes a clock gate whose enable is tied
low as closed whatever its test enable holds.

``make handoff-slacks`` times the block's own constraints and each hand-off
file on the same database and SPEF, for both revisions, corners and modes,
and fails if a hand-off port slack comes out more than 0.02 ps above the
block's, which allows for the arrivals written to 0.01 ps. The input slacks
come out equal, and the output slacks lower. In the block's own timing, the
captured output is clocked at the reference register, so the timer removes the pessimism of
the clock tree that it shares with the launching register (at least the
trunk). An output delay taken from the clock pin has no clock path, so no
such credit applies, and the hand-off files err on the safe side by that
amount.

Scan chain order
~~~~~~~~~~~~~~~~

``aulla_ccs.chains`` lists the 16 chains in shift order, from ``scan_in``
to ``scan_out``. Lines that start with ``#`` are comments. Each chain
starts with a header line, followed by one line for each stage:

::

   chain 0 clk scan_in[0] scan_out[0] 762
   0 0 u_slot_pool.g_class[3].free[242]$_SDFF_PP0_ QN inverting

The header gives the chain's index, its clock, its scan input and output
ports and its length in stages. A stage line gives the chain's index, the
stage's position (0 next to ``scan_in``), the flop's instance name as it
stands in the netlist, the output pin that drives the next stage, and the
stage's polarity, ``inverting`` where the next stage's ``SI`` (or
``scan_out`` after the last stage) receives the complement of the flop's
state and ``non-inverting`` otherwise. ``scan_in`` reaches the first stage
without inversion. Every stage of both revisions is driven from ``QN`` and
inverts.

Placement and pins
------------------

The block is 237.276 um wide and 158.220 um tall. Its signal pins stand on
three edges, and the north edge has none. The edges below are those of the
block as drawn (R0):

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 18 20

   * - Edge
     - Groups, in pin order
     - Pins
     - Span
     - Layers
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 119
     - x from 4.048 to 233.232 um
     - M7 and M5, alternating
   * - west
     - completions, local-memory credits, ``dma_tx``, ``dma_rx``,
       ``dma_rd``, intake
     - 742
     - y from 3.180 to 155.024 um
     - M4 and M6, alternating
   * - east
     - peer credits, ``link_req``, ``link_tx``, ``link_rx``
     - 593
     - y from 3.132 to 72.012 um
     - M4 and M6, alternating

The south edge runs from west to east, and the west and east edges from
south to north. The east pins stay below the staging row, which fills the
north of the block.

Pin order file
~~~~~~~~~~~~~~

``aulla_ccs.pins`` lists each signal pin, one per line, after a header line
that starts with ``#``:

::

   # edge index port layer x_um y_um
   south 0 clk M7 4.048 0.035

The fields are the edge, the pin's index along that edge (0 at the south or
west end), the port bit, the pin layer and the pin's centre in um from the
block's lower left corner. Buses are listed bit by bit.

Unused ports
~~~~~~~~~~~~

The interface ignores ``intake_desc[127:98]``, ``apb_addr[1:0]`` and
``apb_wdata[31:27]``, and the block does not read them. ``cpl_status[1]`` is
always 0. Drive the unread inputs to a defined level like any other.

Clocks
------

``clk`` is the core clock. Its pin is on the south edge at the southwest
corner (x = 4.048 um, M7), where the endpoint's clock spine ends, and a
buffered trunk inside carries it to the centre of the sinks. ``pclk`` is the
100 MHz APB clock, on the south edge next to it (x = 7.952 um, M7). The two
are asynchronous, so declare them so at the top level.

The insertion delay and the skew of ``clk`` are measured at SS by the
project's clock script, over flops and macro clock pins, with the late
derate, against limits of 350 ps and 80 ps. Their figures stand in
*Aulla-CCS README*, Targets.

Insertion at FF is not measured by the script. The timing models carry the
tree's delay at each corner. The spare flops are sinks of the tree and are
measured with the rest, with their clock gates opened as a fix that uses
them would open them. The latest sink is a macro clock pin, whose load
comes from the macro's typical view, so the insertion delay and the skew
are estimates.
The ECO kept the tree, so both revisions have the same clock figures.

Port budgets
------------

Each port group has a share of the period for the path outside the block.
The shares count from the mean arrival of the clock at the block's
registers, not from the clock pin, so a top that balances its tree to that
arrival can use the whole budget. Inputs have a minimum delay of 0 from the
same reference, and the block meets hold at its inputs with it. The
hand-off SDC files state the same budgets from the clock pin, with each
corner's arrival at the reference register added to each input delay and
taken from each output delay (Constraints above).

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 22 22

   * - Ports
     - Edge
     - Share
     - Base (1.30 ns)
     - 800 MHz (1.25 ns)
   * - ``link_*``
     - east
     - 40%
     - 520 ps
     - 500 ps
   * - ``intake_*``, ``dma_rd_*``, ``dma_rx_*``, ``dma_tx_*``
     - west
     - 50%
     - 650 ps
     - 625 ps
   * - ``cpl_*``, ``credit_*``, ``dma_credit_*``
     - west, east
     - 45%
     - 585 ps
     - 562.5 ps
   * - ``apb_*``, from ``pclk``
     - south
     -
     - 5 ns
     - 5 ns
   * - ``scan_in`` and ``scan_out`` in functional mode
     - south
     - 50%
     - 650 ps (5 ns on chain 15)
     - 625 ps (5 ns on chain 15)
   * - every port but the clocks and resets, in shift mode
     - all
     -
     - 4 ns
     - 4 ns

The block was closed with each input driven by a ``BUFx2_ASAP7_75t_R`` and
each output loaded with 10 fF. A weaker driver or a larger load at the top
takes from your share. Setup uncertainty on ``clk`` is 39 ps in both
revisions, and hold uncertainty is 8 ps everywhere.

Supplies and power grid
-----------------------

The block has one supply pair, VDD and VSS, at 0.70 V nominal. The cells'
rails are M1 and M2 followpins. M8 straps (horizontal, 1.6 um wide, one VDD
and VSS pair every 10.8 um) carry the current to M9 straps (vertical,
1.6 um wide, each net every 21.6 um), and the M9 straps are the block's
supply pins:

===== ======== =============================== ======================
Net   Pins     x of the first pin (left edge)  y span
===== ======== =============================== ======================
VSS   11 on M9 5.68 um, then every 21.6 um     1.071 to 157.149 um
VDD   11 on M9 16.48 um, then every 21.6 um    1.071 to 157.149 um
===== ======== =============================== ======================

Signals inside the block use M1 to M7 only, but the abstract blocks M8 and
M9 too, so you reach the supply pins from above and route nothing of the
top across the block. Connect all 11 pins of each net along their length.

The static drop inside the block must stay within 2% of the supply on each
rail, 14 mV at 0.70 V. That is the block's share of the chip's limit.
Sign-off took each M9 pin shape as an ideal source, so the drop in your grid
and its vias down to the pins adds to it. The drop on each rail and the
power in the workload run stand in *Aulla-CCS README*, Targets. The worst
node of each net lies at a table macro.

Both figures are estimates, because the macros' power comes from their
typical views and from a fixed allowance of 3 mW for each staging macro and
1 mW for each other macro.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the APB slave
(``pclk`` domain). Both are active low. Each asserts asynchronously and is
released inside the block through a two-flop synchronizer in its domain,
so you can drive them from any reset source without a clock relation. Ready
and valid outputs drop as soon as a reset asserts.

Each reset must be held for at least 4 ``pclk`` cycles and 32 ``clk``
cycles, whichever is longer. *Aulla-CCS interface*, Resets, gives the
lengths in ns for each revision.

After a core reset the block clears its tables for 64 ``clk`` cycles, and
until then it answers each APB access with ``apb_slverr``. The full
behaviour of each reset is in Aulla-CCS interface, Resets.

Scan and test mode
------------------

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. In test,
``test_mode`` at 1 bypasses the reset synchronizers, and ``scan_en`` at 1
selects the scan path. While the tester shifts, it holds both resets
released (``rst_n`` and ``presetn`` at 1). Shift runs at 10 ns on both
clocks.

The block has 16 chains, each between ``scan_in[n]`` and ``scan_out[n]``:

================================ ======= ==================================
Chains                           Clock   Flops in each (both revisions)
================================ ======= ==================================
0, 1, 3, 5, 6, 8, 10, 11 and 13  clk     767
2, 4, 7, 9, 12 and 14            clk     768
15                               pclk    73
================================ ======= ==================================

Each ``clk`` chain ends with five or six of the 80 spare flops, between its
last working flop and ``scan_out`` (Spare cells and metal-only fixes
below). They shift like every other stage. Their clock gate is closed
whenever ``scan_en`` is 0, so in a capture cycle they keep the value that
was shifted in.

No chain crosses between the clocks. Each stage inverts, because each
flop's QN drives the next flop's scan input, so the value at ``scan_out``
depends on the parity of the chain's length. The shift order of each chain,
with each stage's polarity, is delivered with the views as
``aulla_ccs.chains`` (Scan chain order above).

Spare cells and metal-only fixes
--------------------------------

Both revisions hold 40 sets of spare cells, placed so that every register
lies within 30 um of a full set (the block plan, Spare cells, gives the mix
and the places). A functional fix after the base layers are made is
therefore a change of metal and vias only, on the routed database of the
revision that it fixes. Every spare cell and its tie have the prefix
``spare_``, and set NN is ``spare_sNN_*``, so you can find them by name.

A fix is made this way:

#. Write the fix as a patch in ``eco/`` that changes the RTL, the reference
   model and the testbench's expected values. make applies it to a copy
   under ``build/``, so the frozen sources stay as they are, and the bench
   must pass on the copy.
#. Synthesize the patched copy, and find the registers whose next state
   changed and their fan-in cones against the revision's netlist. Reuse the
   nets of the netlist that already carry a function of the new cone, and
   map only the new logic onto free spare gates within reach of the pins
   that it joins.
#. Write the connections as a generated change list with a header that
   names the start's DEF and its MD5 sum. The list only disconnects and
   connects pins. No cell is added, removed, resized or moved, and the fill
   stays.
#. Apply the list with a script on the routed database. It drops the wires
   of the changed nets alone, routes them again, and keeps every other
   wire, the clock's and the power grid's included.
#. Sign it off with a configuration of its own that includes the same
   limits, names the patched copy as its design and the new synthesized
   netlist as ``files.synth``, and holds a ``[frozen]`` table against the
   revision's routed DEF: ``base_layers``, ``clock_tree``, ``ports``,
   ``pins``, ``pin_order`` and ``outline``, and the M8 and M9 grid layers
   with V7 and V8.

A gate that a fix uses leaves its tie net and gets its inputs and output
from the fix. A spare flop keeps its chain. The fix connects D to its data,
the set's clock gate enable to an enable or to the output of a spare
inverter whose input stays tied (a constant 1), and QN to its loads, which
read the complement. The clock net, the clock gate and the sink stay as
they are, so the tree does not change.

SRAM views
----------

The 13 macros (eight ``fakeram_256x128``, two ``fakeregfile_64x64``, two
``fakeregfile_128x64`` and one ``fakeram7_64x28``) have only a typical
timing view, which serves both corners. The constraints widen their derate
to 10% for this. Figures that rest on them are estimates: timing of
paths through a macro, the earliest clock arrival and the skew, power and
static drop.

The macros are empty cells in the GDS, because the kit has no layout for
them, and sign-off took them as black boxes at their LEF pins in DRC and
LVS. Their layouts must be merged at the top level once they exist.

What was run
------------

*Aulla-CCS README*, Status, names the whole sign-off run and the commit that
built the delivered databases, and ``make handoff`` built the views of both
revisions from those databases in the same clone, with the checks above.
The models and the abstract were read back into OpenSTA and OpenROAD
without errors when the rules were first written. No top level has used the
views yet.

Sign-off's DRC check runs the deck on 77 of the block's 384 windows of about
10 um in each draw, drawn with a weight that grows with the signal wire in
the window. The draws that were run on each GDS, the windows that they
cover and those left unjudged stand in *Aulla-CCS README*, Status, and the
windows of each draw in ``runs/drc_coverage_base.txt`` and
``runs/drc_coverage_800.txt``. Markers in rules that stock blocks break too
are not judged, so run the chip's own DRC over the block's full area.

The kit has no LVS deck. Sign-off's LVS check traced the GDS's metal and
vias to the cells' pins, extracted no device, and took the macros as black
boxes at their LEF pins.
