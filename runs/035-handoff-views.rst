035: hand-off constraints and scan chain order
==============================================

Cause
-----

The two SDC files that ``make handoff`` delivered were copies of the
block's constraints. They set Tcl variables, loop over ports and source
``/opt/signoff/sdc.tcl`` to find the mean clock arrival at the registers,
so a chip-level timer without that helper could not read them, or counted
the port budgets from the ideal edge. The chain order that test pattern
generation needs was not delivered at all, although the integration guide
pointed to the layout flow's chain list.

Fix
---

The hand-off's SS session now measures the mean arrival on the routed
database with its own parasitics, and ``scripts/write_handoff_sdc.tcl``
writes both SDC files as plain SDC, with that arrival added to each input
delay and taken from each output delay. ``scripts/check_handoff_sdc.tcl``
reads them in OpenSTA with only the hand-off netlist and the kit's SS
Liberty files of the cells and macros. Each revision also gets
``aulla_ccs.chains``, the flow's chain list with each stage's output pin and
polarity, and ``scripts/handoff_chains.py`` compares it with the chains
traced in that revision's netlist. Both checks run in ``check_views``, and
``make handoff-sdc-case`` and ``make handoff-chains-case`` keep the bad
inputs that they must refuse.

What was run
------------

``make handoff`` in a working folder that held copies of the routed base
(DEF md5 ea8a850e) and of the 800 MHz revision (DEF md5 ea79cbab), then
``make handoff-sdc-case`` and ``make handoff-chains-case``. The worktree's
``flow/gds.py`` was newer than the copied GDS files, so make merged both
GDS files again before it wrote the views. Both revisions' views passed:

::

    Handoff: clk mean arrival 221.9 ps at 11435 registers
    Handoff: pclk mean arrival 79.7 ps at 79 registers
    check_handoff_sdc: read all 53 commands of build/handoff/base/aulla_ccs_func.sdc without a message, 2 clocks defined
    check_handoff_sdc: read all 37 commands of build/handoff/base/aulla_ccs_shift.sdc without a message, 2 clocks defined
    check_handoff_sdc: passed
    handoff chains: traced 16 chains, 11504 flops in build/handoff/800/aulla_ccs.v
    handoff chains: every stage of 16 chains matches the netlist
    handoff: views in build/handoff/800 passed

The 800 MHz session measured the same arrivals as the base, because the ECO
round kept the clock tree. Each bad input failed as it should:

::

    check_handoff_sdc: FAIL, line 2 of build/handoff/cases/copied.sdc is not a plain SDC command: set ::core_period 1300
    check_handoff_sdc: FAIL, line 97 of build/handoff/cases/sourced.sdc is not a plain SDC command: source /opt/signoff/sdc.tcl
    check_handoff_sdc: FAIL, line 97 of build/handoff/cases/unknown_port.sdc: Warning 366: check_handoff_sdc.tcl line 1, port 'cpl_busy' not found.
    check_handoff_sdc: FAIL, build/handoff/cases/unfinished.sdc ends inside the command of line 97
    handoff chains: FAIL, chain 3 stage 10 is u_request.u_link_queue.g_place[14].data[10]$_SDFF_PP0_ QN inverting in the order, u_request.u_link_queue.out_data_q[20]$_SDFFE_PP0P_ QN inverting in the netlist
    handoff chains: FAIL, chain 5 has 761 stages in the order, 762 in the netlist
    handoff chains: FAIL, chain 15 stage 0 is u_apb.wdata[24]$_SDFFE_PP0P_ QN non-inverting in the order, u_apb.wdata[24]$_SDFFE_PP0P_ QN inverting in the netlist

The first version of the SDC check ran each command through
``with_output_to_variable``, which evaluates its body in its own frame and
catches the error, so no command was read and the check passed, also on the
file with an unknown port. The check now redirects the report around each
command itself, and that case fails.

Before and after
----------------

================================ ============================ ============================
Delivered file                   Before                       After
================================ ============================ ============================
``aulla_ccs_func.sdc``           sources the helper, Tcl      plain SDC, 53 commands
``aulla_ccs_shift.sdc``          sources the helper, Tcl      plain SDC, 37 commands
Port budget reference            helper's register pin        221.9 ps (clk), 79.7 ps (pclk)
``aulla_ccs.chains``             not delivered                16 chains, 11,504 stages
================================ ============================ ============================

A one-off session on the base compared the worst port slacks at SS under the
block's constraints (through the helper) and under the delivered file, with
the same parasitics:

================================= ================ ================
Paths on ``clk``                  Block's SDC      Hand-off SDC
================================= ================ ================
Inputs to registers, setup        +60.61 ps        +93.05 ps
Inputs to registers, hold         +38.70 ps        +45.26 ps
Registers to outputs, setup       +78.38 ps        +71.93 ps
Registers to outputs, hold        +133.07 ps       +152.49 ps
================================= ================ ================

The helper counts from the clock arrival at one register's clock pin, and
the hand-off file counts from the mean over all registers. How the timer
arrives at each difference was not examined further.

What was not checked
--------------------

The sign-off runs recorded a mean register arrival of 235.3 ps at SS (runs
028 and 029), and the hand-off session measures 221.9 ps on the same
database. The cause of that difference was not examined. The slack
comparison above ran on the base only. No chip-level timer other than
OpenSTA read the new files, and no pattern generator read the chain order.
No sign-off run was made.
