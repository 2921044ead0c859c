# Layout settings

# Paths
set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set design aulla_ccs
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries at the slow corner (0.63 V, 100 C)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28}
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# Keep the macros' views last because the first Liberty file sets the time unit (ps).
foreach master $macro_masters {
    lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# Cells that repair may not use. SLVT is held back for the clock tree and the ECO, which count it against the
# 28% cap. DFFHQx4 and the negative-edge flops have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFLQ* SDFL* DHLx* DLLx*}

# Floorplan
# The outline is sized from the standard-cell area of the netlist at RTL freeze (commit 994f1b5), so that a later
# RTL fix keeps the outline and pins that the top level already has.
set target_utilization 0.53
set frozen_cell_area 7085.8
set aspect_ratio 1.5
set core_margin 1.08
set site_name asap7sc7p5t

# Macros
set macro_halo 1.08
set staging_master fakeram_256x128
set staging_channel 14.0

# Top of each pin channel, kept at a low cell density
set channel_top_depth 20.0
set channel_top_density 25

# M5 track phase of the chunk tables' middle, in um past a track pitch, which puts an M5 track 0.020 um outside
# the west pin edge and 0.012 um outside the east one
set chunk_track_phase 0.040

# Corridor between the staging row and the chunk tables. The read selects stand along the row's south face, and
# both read buses, 2 x 256 bits, run through it to the send ports. At half of the M2, M4 and M6 tracks they need
# about 16 um, and the write buses cross the corridor at the middle of the row too. The gap is two M8 pitches,
# because one was too narrow (run 003) and 24 um routed no better (run 011).
set write_bus_gap 21.6

# Rows and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30

# Layers. Signal wires start at M2, so that M1 holds only the cells' pins and the vias onto them. A router wire or
# patch on M1 that joins two vias across a horizontal pin stub widens the M1 over the cell's V0 there, which breaks
# DRC rule V0.M1.AUX.3.
set signal_layers M2-M7
set power_layers {M8 M9}
set west_east_pin_layers {M4 M6}
set south_pin_layers {M7 M5}

# Scan
set chain_count 16
set pclk_chain 15
set plain_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set synchronizer_pattern {(^|[./])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*[./]}

# Spare cells. Each set holds the gates that small fixes need, two scan flops and the clock gate that holds
# them. Sets are chosen from the globally placed registers to reach each one within 20 um, which leaves 10 um of
# the 30 um reach for legalization and later moves, and 25 um where no site is nearer. The share is planned at
# 1.25% of the cells at global placement, because the tree, repair and ties add about 13% more cells before the
# final count, which must hold at least 1%.
set spare_prefix spare_
set chunk_master fakeregfile_128x64
set spare_mix {
    inv   INVx1_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nand3 NAND3x1_ASAP7_75t_L 1
    nor2  NOR2x1_ASAP7_75t_L  2
    nor3  NOR3x1_ASAP7_75t_L  1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    buf2  BUFx2_ASAP7_75t_L   1
    buf4  BUFx4_ASAP7_75t_L   1
    flop  SDFHx1_ASAP7_75t_L  2
    icg   ICGx1_ASAP7_75t_L   1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_rows 4
set spare_site_step 2.5
set spare_clearance 1.0
set spare_design_reach 20.0
set spare_last_reach 25.0
set spare_spacing 10.0
set spare_reach 30.0
set spare_share 0.0125
set spare_share_limit 0.01

# Placement
set place_density 0.62

# Power grid. The core's M5 straps stand 5.4 um apart, so that each 14 um pin channel holds a strap of each net
# clear of the macros' halos. At 10.8 um one channel kept a single VSS strap at its east side, and the rows at its
# top reached it over 9 um of rail (2.04% of drop on VSS at 1.25 ns).
set rail_width 0.018
set strap_width 0.216
set strap_pitch 5.4
set macro_strap_pitch 3.6
set upper_strap_width 1.6
set upper_strap_spacing 1.0
set m8_pitch 10.8
set m9_pitch 21.6

# Via cut pitches that keep V6 and V8 spacing legal in the ASAP7 deck
set stack_cut_pitch 0.078
set top_cut_pitch 0.114

# Rows of cuts in an M5 to M8 stack
set stack_cut_rows 2

# Rows of cuts in the table macros' stacks. Six rows keep the M6 landing near 0.5 um, under the 640 nm of rule
# M6.W.2, and give each register file three times the cuts of two rows, which left 2.48% of static drop on VSS.
set table_cut_rows 6

# Fast corner (0.77 V, 0 C). The macros have one view, which serves both corners.
set fast_liberty_files [lmap file $liberty_files { string map {_SS_ _FF_} $file }]

# Clock tree
set clock_wire_layer M5
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_segments 4
set root_buffer BUFx12f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_max_skew 40

# Macro clock buffers. Each is fed from one of the tree nets within 40 um that arrive between 150 ps and 20 ps
# ahead of the mean flop, moved to another only for a gain of 5 ps, and gets a second buffer if it still comes
# 20 ps early.
set macro_clock_buffer BUFx6f_ASAP7_75t_SL

# Delay of the buffer itself at SS, 19 to 24 ps in its Liberty table at 20 ps of input slew and 6 to 12 fF
set macro_buffer_delay 20

# The tree below the trunk was sized for about 150 ps over its four levels, so a net of any level can feed a macro
set macro_feed_window 150

# A long feed loads an upper tree net and delays every flop below it. Feeds kept within 40 um and chosen on global
# routes took the skew from 71.8 ps to 39.6 ps (run 010).
set macro_feed_reach 40.0

# The global route times a clock wire within about 10 ps of its routed delay, and a move must gain half of that
set macro_feed_gain 5

# The passes moved 11, 4 and 1 feeds on the present layout, so a fourth would change little
set macro_feed_passes 3

# Buffers stand 10.8 um below a table's clock pins or below a staging macro's halo, the distance with which the
# pin columns first routed clean (run 005)
set macro_buffer_drop 10.8

# A second buffer helps only a macro that comes at least its delay early
set macro_early_limit $macro_buffer_delay

# Timing repair after the tree, in ps. Functional hold ends other than scan inputs get 15 ps at routing, which
# leaves about 10 ps on the extracted wires for the 800 MHz ECO.
set setup_margin 0
set hold_margin 5
set route_hold_margin 15

# Routing
set clock_layers M4-M7
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# M6 keeps less in reserve than the other layers, because no cell or macro pin lies on it and only the east and
# west ports take its tracks for access
set m6_adjustment 0.15

# The routing stage's own global route keeps 10% of M6 in reserve. Over the staging macros the detailed route
# fills all nine M6 tracks of a 0.57 um gcell row without a violation, and at 15% the global route left single
# tracks of overflow there. The clock stage keeps 15%, with which its macro feeds were balanced.
set route_m6_adjustment 0.10

# Limits of the clock and SLVT scripts. Clock figures are in ps at SS over flops and macro clock pins, and the
# SLVT share counts standard cells without fill, decap and taps.
set insertion_limit 350
set skew_limit 80
set slvt_limit 0.28
