# ECO list that swaps a clock buffer

# The round must refuse it, because the clock tree is frozen.
replace_cell clkbuf_0__012829_ BUFx12f_ASAP7_75t_L ;# was BUFx12f_ASAP7_75t_SL
