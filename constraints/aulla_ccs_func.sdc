# Aulla-CCS functional mode

# Core period in ps. The 800 MHz revision sets core_period, or CORE_PERIOD in the environment, to 1250.
if {![info exists ::core_period]} {
    set ::core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1300}]
}

# Core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test controls off because functional mode never shifts or bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the macro derate to 10% because the SRAMs have only a typical view.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers, which is the ideal edge until the tree is built.
# The layout flow must read this file again after clock tree synthesis, with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Link ports, east edge
set link_in [get_ports -filter "direction == input" link_*]
set link_out [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_edge -max [expr {0.40 * $::core_period}] $link_in
set_input_delay {*}$core_edge -min 0 $link_in
set_output_delay {*}$core_edge -max [expr {0.40 * $::core_period}] $link_out
set_output_delay {*}$core_edge -min 0 $link_out

# Intake and DMA data ports, west edge
set bulk_in [get_ports -filter "direction == input" {intake_* dma_rd_* dma_rx_* dma_tx_*}]
set bulk_out [get_ports -filter "direction == output" {intake_* dma_rd_* dma_rx_* dma_tx_*}]
set_input_delay {*}$core_edge -max [expr {0.50 * $::core_period}] $bulk_in
set_input_delay {*}$core_edge -min 0 $bulk_in
set_output_delay {*}$core_edge -max [expr {0.50 * $::core_period}] $bulk_out
set_output_delay {*}$core_edge -min 0 $bulk_out

# Completions and credit returns
set return_in [get_ports -filter "direction == input" {cpl_* credit_* dma_credit_*}]
set return_out [get_ports -filter "direction == output" {cpl_* credit_* dma_credit_*}]
set_input_delay {*}$core_edge -max [expr {0.45 * $::core_period}] $return_in
set_input_delay {*}$core_edge -min 0 $return_in
set_output_delay {*}$core_edge -max [expr {0.45 * $::core_period}] $return_out
set_output_delay {*}$core_edge -min 0 $return_out

# APB, south edge
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 5000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 5000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Scan ports carry no function in this mode, but the last flop of a chain still drives its output. Give them half a
# period of their chain's clock so that none is left unconstrained. Chain 15 is on pclk.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.50 * $::core_period}] $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max [expr {0.50 * $::core_period}] $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# Bound the APB crossings instead of cutting them. The request and acknowledge pass through synchronizers and qualify
# the held data, and 1250 ps keeps every bit within one core period of the others at either rate.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Drop hold on the crossings because the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the asynchronous resets to one core period at the clear pins of their synchronizers. Paths that go on
# through a clear arc to data pins or ports, such as the reset gating of ready and valid, start unclocked and are
# not timed.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers -async_pins]

# Drop hold on the resets because they assert without a clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
