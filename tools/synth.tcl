# Aulla-CCS synthesis

lassign $argv out_dir threads
set_thread_count $threads

# Read the slow corner, standard cells first for the units
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Bar cells that the layout flow can't use
# DFFHQx4 and the negative-edge flops have no scan twin in the layout flow, scan flops come from its swap after the
# floorplan, and latches would escape the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}

# Read the RTL
read_rtl -top aulla_ccs {*}$::env(SYNTH_RTL)
set_reset_inputs {rst_n presetn}

# Keep every register under its RTL name and polarity
# The gate-level check pairs registers with the RTL, so none may be merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
puts "synthesis: mapping aulla_ccs with $threads threads"
synthesize -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/aulla_ccs.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
puts "synthesis: wrote $out_dir/aulla_ccs.v"
