# ECO trial change list

# Written by hand to try the round's routing on resizes and buffers. It is not a revision of the block.

# Resize cells on the slot pool's worst paths
replace_cell _064154_ AND4x2_ASAP7_75t_R ;# was AND4x1_ASAP7_75t_R
replace_cell _063424_ AND4x2_ASAP7_75t_R ;# was AND4x1_ASAP7_75t_R
replace_cell _064320_ AND5x2_ASAP7_75t_L ;# was AND5x1_ASAP7_75t_L
replace_cell _064214_ AO331x2_ASAP7_75t_L ;# was AO331x1_ASAP7_75t_L
replace_cell _071099_ AO32x2_ASAP7_75t_R ;# was AO32x1_ASAP7_75t_R

# Split three wide nets on those paths
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins {_064377_/B1 _064369_/B1 _064360_/B1 _064355_/A1 _064342_/A1 _064332_/A1} -buffer_name trial_buffer_1 -net_name trial_net_1 -location {68.0 18.4}
insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins {_070937_/C _070921_/B _070899_/C _070882_/C _070814_/A} -buffer_name trial_buffer_2 -net_name trial_net_2 -location {69.6 21.1}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins {_070946_/B _070819_/B _070701_/C} -buffer_name trial_buffer_3 -net_name trial_net_3 -location {65.6 21.9}
