# ECO trial list that resizes a cell and touches the clock

# The trial's layout must refuse it, because a metal-only change keeps every cell and the clock tree.
replace_cell spare_s00_nand2_0 NAND2x2_ASAP7_75t_L
connect_pin clk spare_s00_nand2_1/A
disconnect_pin _049036_ {u_config.error$_SDFFE_PP0P_/CLK}
