# DESIGN
set design_name nevara_wrp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 4
set ram_master fakeram7_256x256
set sdc_helper [expr {[info exists ::env(SDC_HELPER)] ? $::env(SDC_HELPER) : "/opt/signoff/sdc.tcl"}]

# LIBRARIES
set vt_list {R L SL}
set corner_list {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF

# FLOORPLAN
set target_utilisation 0.53
set utilisation_tolerance 0.01
set outline_aspect [expr {380.0 / 280.0}]
set notch_width_share 0.5
set notch_height_share 0.5
set outline_grid 2.16                   ;# row height, site and M4 track pitch all divide it
set core_margin 2.16
set frozen_outline {414.72 304.56 207.36 153.36}   ;# core and notch (um), derived at RTL freeze
set site_name asap7sc7p5t
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# MACROS
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 1.08
set pair_channel 16.4                   ;# rounded up to the grid, leaves over 14 um of rows for taps
set pair_gap 2.16                       ;# back-to-back pairs, no rows between them
set mouth_depth 6.48

# Column group of each pair place. Adjacent groups sit in different arms, so the two words of a lane
# window come over both arms' buses, and the two far places (groups 1 and 4) never serve one window.
set group_place {0 south_near 1 west_far 2 south_mid 3 west_near 4 south_far 5 west_mid}

# PINS
set pin_pitch 0.864
set pin_depth 0.288
set pin_inset 0.3
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5

# POWER GRID
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 10.0                ;# below the channel rows, so that they get taps

# PLACEMENT
set place_density 0.60
set place_pad_global 1
set place_pad_detail 0
set setup_slack_margin 0.0
set port_buffer BUFx3_ASAP7_75t_SL

# SCAN
set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3
set scan_domains {core u_core_clk_mux 6 cam u_cam_clk_mux 1 pix u_pix_clk_dft_mux 1}
set scan_band_height 4.32
set scan_out_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set clock_layers {M5 M6}
set clock_ndr clock_double
# SLVT buffers: with LVT the core tree came to 369 ps at the slow corner against 350. In a trial on
# the same placement, the SLVT tree was 36 ps earlier; larger LVT buffers were 21 ps later.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
set small_clock_buffer BUFx4_ASAP7_75t_L
set small_clock_sinks 10                ;# the tree builder may leave a clock this small unbuffered
set ram_clock_pin clk
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set cts_setup_margin 10
set cts_hold_margin 5

# ROUTING
# Adjustments follow the first global route, which used 10, 18, 22, 13, 25 and 15% of M2 to M7 with
# hot spots of up to 145% on M3 at the hub. Pin access keeps M2 and M3 in hand, and the long buses
# are pushed to M7, which had most room. Shares of 0.4 and 0.3 on M2, 0.2 and 0.15 on M4 left 402 and
# 23 tracks of overflow.
set route_thread_count 8
set groute_adjustment {M2 0.25 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.05}
set route_setup_margin 5
# Detailed routing took 4.3 ps of hold from a shift-mode output path at FF in the first layout of
# the drain RTL (+5.6 after global route, +1.35 routed), and sign-off read such paths 3 ps worse
# than the flow in run 08, so repair after global route keeps 10 ps.
set route_hold_margin 10

# DECAP
# Decap of every threshold, as for the fill, in the regions that the global route stage fills
set decap_masters {}
foreach vt $vt_list {
  foreach size {10 6 4 2 1} {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$vt
  }
}
set decap_root_pattern {^(clkbuf_[01]_|u_(core|cam|pix)_clk_(dft_)?mux\.u_nand_out$|u_pix_clk_mux\.u_buf_root$)}
set decap_root_half_width 10.8
set decap_lane_pattern {g_lane*}
set decap_lane_share_out 0.1            ;# the lane box leaves out the outer tenth of the lane cells each way

# FINISH
# Plain fill of every threshold, since rows take the implant of their cells. Decap goes in before
# detailed routing only (see DECAP).
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
