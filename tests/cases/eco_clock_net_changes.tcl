# ECO list that buffers a clock net

# The round must refuse it, because the clock tree is frozen.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins {{u_apb.rdata\[4\]$_SDFFE_PP0P_/CLK}} -buffer_name case_buffer -net_name case_net
