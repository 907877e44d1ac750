set stage_input 1_floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir scan.tcl]
pad_dense_cells

global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains $block [file join $layout_dir scan_chains.rpt]
write_db [file join $layout_dir 2_gplace.odb]

# every endpoint constrained, every register clocked
with_output_to_variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  puts $setup_messages
  error "the constraints leave gaps on the stitched design"
}

# legal placement
# scan_en is held by case analysis in the functional constraints, which keeps port buffering and repair off its
# net. The case is lifted for both so that scan_en gets its buffer tree, and the constraints are read again after.
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# a buffer at every data port, so that each port sees one known load and drive
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(PRQ_SDC)
detailed_placement
improve_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set reports [file join $layout_dir reports]
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1 > [file join $reports 3_place_worst.rpt]
report_checks -path_delay min -digits 1 > [file join $reports 3_place_hold.rpt]
set summary [open [file join $reports 3_place_paths.rpt] w]
set paths [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 29] {
  puts $summary [format "%9.1f  %-60s %s" [get_property $path slack] \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

write_db [file join $layout_dir 3_place.odb]
write_def [file join $layout_dir 3_place.def]
write_verilog [file join $layout_dir 3_place.v]

# congestion estimate, from a global route that is not saved
global_route -allow_congestion -verbose -congestion_report_file [file join $reports 3_place_congestion.rpt]
