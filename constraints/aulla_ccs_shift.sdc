# Aulla-CCS scan shift mode

# Test clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the scan path and bypass the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets released because the tester keeps them inactive while it shifts. With test_mode they would
# otherwise reach every flop and the synchronizers of the other clock, which shift never exercises.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Open the spare flops' clock gates, as scan_en does in this mode. Their functional enable is tied low, and the
# timer then takes the gate as closed whatever its test enable holds, which would leave the spare flops unclocked.
set_case_analysis 1 [get_pins -of_objects [get_cells spare_*] -filter "lib_pin_name == ENA"]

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

# Core ports, with the resets, which the tester drives from its own clock in this mode
set core_in [get_ports -filter "direction == input" {intake_* dma_* cpl_* link_* credit_* scan_en test_mode}]
set core_out [get_ports -filter "direction == output" {intake_* dma_* cpl_* link_* credit_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# APB ports and chain 15
set apb_in [get_ports -filter "direction == input" {apb_* scan_in[15]}]
set apb_out [get_ports -filter "direction == output" {apb_* scan_out[15]}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Keep the functional bound on the crossings because the test clocks have no fixed phase either. No chain
# crosses between the clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Drop hold on the crossings because the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
