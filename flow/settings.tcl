# libraries
set platform [file join $::env(FLOW_HOME) platforms asap7]
set threshold_flavours {RVT LVT SLVT}
set macro_master fakeregfile_128x64
set corner_tags {slow SS fast FF}
set macro_roles {qs {qs queue_state} pk {pk park}}
set site_name asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
set core_utilization 0.52
set core_aspect 5.0
set core_margin 2.16
# outline fixed at the RTL freeze: 52% of the cell area with scan flops and the macro area, at 5:1 (run 09)
set core_rows 376
set core_sites 9339
set row_multiple 8
set ring_slot_width 6.48
set macro_halo_x 1.62
set macro_halo_y 1.08
# phases of the macros' pin columns against the M5 and M3 tracks, in nm, at which the router reached every pin
set pin_m5_phase 16
set pin_m3_phases {qs {7 19} pk {7 19 31}}
set macro_phase_reach 0.3
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# reserved tracks for chip nets crossing the block
set reserved_layers {M6 M7}
set reserved_period 4

# padding
set padding_pin_count 6
set padding_sites 1

# pins
set pin_layer_west M4
set pin_layer_edge M5
set core_clock_layer M7
set ring_clock_layer M6
set pin_spacing_tracks 2

# routing
set signal_layers M2-M7
set clock_trunk_layers M5-M7
set top_signal_layer M7

# power
# M8 straps are narrow and many, because the via stack down to M5 takes their width on M6, where it must fit
# between two reserved tracks
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.048
set m8_width 0.16
set m8_pitch 2.048
set m9_width 1.6
set m9_pitch 21.504
set supply_pin_layer M9

# placement
set place_density 0.62

# clock tree
# the trunk's cells are drawn by script and the tree builder fills in below the taps from its buffer list, all in
# SLVT for the insertion delay
set clock_root_cell BUFx24_ASAP7_75t_SL
set clock_spine_cell BUFx24_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set macro_tap_cell BUFx24_ASAP7_75t_SL
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_limit 8
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 45
set clock_balance_margin 5
set macro_clock_lead 50
# the read clocks lead by less, since the read address ends the first stage's longest paths (run 19)
set macro_read_lead 10
set macro_read_clock_pin rclk
set clock_trunk_rule clock_trunk
set clock_trunk_spaced_layers {M5 M7}
# below the trunk layers a trunk may hold wire only within this many tracks of its layer of one of its pins
set clock_access_tracks 4
# a clock cell's pin is clear of the M5 straps when a free M5 track within one track of it lies this many tracks
# from every strap edge; the router's drops beside a strap stood about 3 to 4 tracks from its edge in run 10
set clock_pin_strap_tracks 3
set clock_move_rounds 3
set clock_move_sites 60
# a stray piece left after the moves is blocked with this many tracks on either side, for a few rounds
set clock_block_tracks 1
set clock_block_rounds 6

# repair after the tree
set setup_margin 10
set hold_margin 20

# route stage
# detailed routing starts only from a global route that meets these slacks at both corners, in ps
set groute_setup_limit -25
set groute_hold_limit -5
set filler_cells [concat {*}[lmap suffix {R L SL} {list FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix}]]

# eco stage
# the repairs leave more SLVT than the specification's 28% on the RTL of run 38 (28.3%); the ECO stage takes cells
# back to LVT until this share is reached. a cell qualifies with this much setup slack, in ps, and with as much at
# the drivers of its inputs, and the worst slack of each corner is kept above the floors or its start
set slvt_goal 0.26
set slvt_cell_slack 60
set slvt_driver_slack 40
set slvt_setup_floor 10
set slvt_hold_floor 5
set slvt_batch 500
set slvt_skip_limit 200

# final views
set gds_allow_empty $macro_master

# scan
set scan_core_chains 15
set scan_ring_chains 1
set reset_sync_stages 3
set reset_ports {core_rst_n ring_rst_n}
