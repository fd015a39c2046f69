# KDET flow settings, by stage

# Kit views
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
set sram_dir [expr {[info exists ::env(SRAM_DIR)] ? $::env(SRAM_DIR) : "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram"}]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Timing corners
# Setup at slow with maximum RC, hold at fast with minimum RC and at typical.
# Sign-off scales the extracted capacitance by 1.12 and 0.88 at the slow and
# fast corners, and the flow's estimates and extraction do the same.
set corners {slow typ fast}
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set site CoreSite

# Synthesis
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# Utilization counts standard cells over the core less the macro footprints.
# The outline was fixed at RTL freeze from 52% starting utilization. The die
# is 1.6:1, and the core margins keep the core on the site, row and track
# grids (0.48, 3.78 and 0.42 um).
set target_utilization 0.52
set aspect_ratio 1.6
set core_width 2374.56
set core_height 1485.54
set core_margin_x 13.44
set core_margin_y 7.56
set row_height 3.78
set site_width 0.48
# Keep-out in front of a macro's pin edge: one Metal3 track for each quarter
# of its active pins (half turn each way, Metal3 and Metal5 both run along
# the edge), and never less than the minimum.
set pin_halo_minimum 20.0
set tie_fanout 8
set side_halo 10.0
set macro_orientations {R0 MX}
set minimum_row_piece 20.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Routing tracks
set track_pitch_x 0.48
set track_pitch_y 0.42
# Every fourth Metal5 track is kept for the chip. Counting Metal5 tracks
# from the bottom core edge (index 0, on a row boundary), the reserved ones
# are those with index 4n+2, so the narrow Metal5 straps sit centred on
# index 4n and every ninth period of 1.68 um meets a row boundary.
set reserved_layer Metal5
set reserved_period 4
set reserved_phase 2
set reserved_width 0.20

# Power grid
set rail_width 0.44
set metal4_strap_width 1.2
set metal5_strap_width 1.0
set metal5_strap_period 18
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 75.6

# Placement
set place_density_margin 0.10
set padding_sites 1
set padding_min_signal_pins 5

# Timing repair
# On the first full pass the placement estimate read a median 0.50 ns more
# slack than the sign-off extraction over the 4,000 worst endpoints, most of
# it on nets driven past 1 ns of transition. With the flow's transition
# limit of 0.75 ns those nets are buffered, and 0.3 ns is kept in hand.
set setup_slack_margin 0.3
