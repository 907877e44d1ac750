add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap positions
# the M5 straps are centred between two reserved M7 tracks and the M8 straps between two reserved M6 tracks, and
# their pitches are whole multiples of the reservation period, so that no pad of the M5 to M8 via stacks meets a
# reserved track
set m5_offset [expr {$strap_origin - $core_llx}]
set m8_offset [expr {[free_track M6 [expr {$core_lly + 1.0}]] - $core_lly}]
set m9_offset [expr {$m9_pitch / 4}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset
# the default via arrays above M4 break the deck's cut spacing, so V5 to V7 get a cut pitch of 78 nm and V8 one of 114 nm
# the M5 to M8 stacks keep one row of cuts: with two, their M6 pads are 132 nm tall and stand 46 nm from the wire
# on the next reserved track, where the kit's spacing next to a pad of that width is 72 nm
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report [file join $layout_dir pdn_failed_vias.rpt]
