037: ECO round 1 from a committed change list
=============================================

What was run
------------

On the routed base of commit 211a3fd (DEF md5 ea8a850e), at a core period of
1250 ps and on 4 threads:

* ``make eco-generate`` with the hold margin at -0.1 ps, as the round had it
  before, then ``make eco-round1`` with that list,
* ``make eco-generate`` with the hold margin at 0, then ``make eco`` with
  the new list, which is the committed one,
* ``make eco-equiv`` and ``make eco-round-case``, and ``make eco`` ran
  ``eco-count``, ``eco-vt-share`` and ``eco-clock-report``,
* the sign-off command's frozen and slack checks alone on the 800 MHz
  configuration, with ``--only frozen --out build/so-frozen`` and
  ``--only slack --out build/so-slack``.

The change list
---------------

Round 1 no longer runs repair. It applies ``eco/round1_changes.tcl``, a
list of router commands with one line for each changed instance:
``replace_cell`` for a Vt swap or a resize, ``insert_buffer`` with
``-buffer_name``, ``-net_name``, its load pins and ``-location`` for a new
buffer, and ``place_inst`` for a moved cell. A comment at the end of each
line names the old master, or for a buffer the net that it was put on. The
header names the generator and the base's DEF md5. ``make eco-generate``
writes the list from repair on the routed base (``eco/generate.tcl``), and
neither ``make eco`` nor ``make signoff`` depends on it. The round runs again
when the content of the list, the base or a script changes.

With the former hold margin of -0.1 ps the list held the 25 Vt swaps of
run 029, and the round rebuilt the revision's DEF byte for byte (md5
ea79cbab). With a margin of 0 repair also pads hold ends that met by a few
ps. The list then holds 58 lines, with the same 25 Vt swaps, 7 resized
buffers (among them the port buffers ``input8842``, ``input8916`` and
``input8951``) and 26 hold buffers, each before a single flop pin (D or
SI)::

    replace_cell input8842 BUFx4_ASAP7_75t_R ;# was BUFx2_ASAP7_75t_R
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins {{u_dma_rx.capture_data\[57\]$_SDFF_PP0_/D}} -buffer_name hold16243 -net_name net16022 -location {10.962 147.960} ;# on _042119_

The round's log::

    ECO: 58 changes in eco/round1_changes.tcl
    ECO: 26 cells added, 0 removed, 7 resized, 25 swapped in Vt, 0 moved
    ECO: 66 nets to route again
    ECO: routed   func_slow  setup WNS    10.1 ps, TNS       0.0 ps, hold WNS   29.8 ps
    ECO: routed   func_fast  setup WNS   300.5 ps, TNS       0.0 ps, hold WNS   10.8 ps
    ECO: 0 router violations

The Vt swaps were applied before the incremental global route opened, so
their nets kept their wires. The 66 nets on the resized and new cells were
routed again as in run 036, and the router's check of the whole block found
no violation. The list of run 029 routed no net again. The revision's DEF
md5 is now 9c71f9ee.

Result
------

============================== ============ ============ ============
Figure                         Base         List of 029  List of 037
============================== ============ ============ ============
Setup WNS at SS, flow          -6.2 ps      +10.1 ps     +10.1 ps
Setup TNS at SS, flow          -10.8 ps     0            0
Hold WNS at FF, flow           +8.2 ps      +8.2 ps      +10.8 ps
Setup slack at SS, sign-off    -            +22.8 ps     +22.8 ps
Hold slack at FF, sign-off     -            +9.2 ps      +10.3 ps
Changed instances              -            25           58
Share of the 3% budget         -            1.4%         3.2%
Nets rerouted, frozen check    -            -            61
Router violations              0            0            0
SLVT share                     -            1.23%        1.23%
============================== ============ ============ ============

The sign-off figures of the list of 029 come from run 029. The frozen check
now also keeps the power grid's M8 and M9 wires and the V7 and V8 vias, and
found them unchanged::

    PASS  frozen       10 of 10 items passed, 135 s

Its report gives ``"nets_rerouted": 61``, which equals the 35 nets of the
base whose wires changed and the 26 new nets. ``cells_resized`` is 32,
because it counts the Vt swaps too. The slack check::

    PASS  slack        42 of 42 items passed, 280 s
    figures: period_ns=1.25 setup_slack_ns=0.022777 hold_slack_ns=0.010304

The project's own checks passed on the revision::

    eco_count: pass, 58 changed instances, 0.10% of 60138, 3.2% of the 3% budget (1804 instances)
    vt_share: pass, SLVT share 1.23% within 28.00%
    clock_report: clk skew 35.7 ps, earliest 237.7 ps at u_dma_tx.place_slot[11][1]$_SDFFE_PP0P_/CLK (limit 80)
    equivalence: eco_round1 exit 0

The round refuses a list that changes a clock cell or buffers a clock net.
``make eco-round-case`` gave it one of each::

    ECO: stop, the list changes the clock cell clkbuf_0__012824_
    ECO: stop, the list buffers the clock net clknet_leaf_4_pclk at u_apb.rdata\[4\]$_SDFFE_PP0P_/CLK

What is not checked
-------------------

Only the frozen and slack checks of sign-off ran on the new revision. Its
GDS was merged but not checked for DRC, and the whole sign-off run, the scan
shift and reset checks and the hand-off views were not run on it. The
slack check used more than 4 threads for part of its run.
