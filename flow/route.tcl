set stage_input 4_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir clocks.tcl]
pad_dense_cells
set dbu [$tech getDbUnitsPerMicron]
set_extraction_rules_file [file join $platform rcx_patterns.rules]
set reports [file join $layout_dir reports]
file mkdir $reports

# trunk layers, found again on the database
hold_clock_trunks
set_net_routing -layers $core_clock_layer [sta::db_net_to_sta [[$block findBTerm core_clk] getNet]]

# global route
# the route stops here on overflow, and repair on the global routes runs only once they are clean
global_route -verbose -congestion_report_file [file join $reports 5_groute_congestion.rpt]
estimate_parasitics -global_routing
report_corners "global route"

# slew and load on the global routes
# scan_en is held by case analysis in the functional constraints, which keeps repair off its tree; the case is
# lifted for this repair, and the margin keeps the tree's pins under the limit once the wires are extracted
set slew_margin 15
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
read_sdc $::env(PRQ_SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -verbose -congestion_report_file [file join $reports 5_groute_congestion.rpt]
estimate_parasitics -global_routing
report_corners "global route after repair"
write_db [file join $layout_dir 5_groute.odb]

# judge the global route before the detailed one
# detailed routing takes most of the run, so it starts only when timing is within the limits below
foreach scene [sta::scenes] {
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  if {$setup < $groute_setup_limit || $hold < $groute_hold_limit} {
    error [format "global route, %s corner: setup %.1f ps or hold %.1f ps is below the limits %.1f and %.1f ps" \
             [$scene name] $setup $hold $groute_setup_limit $groute_hold_limit]
  }
}

# antennas
# the kit's technology file has no antenna rules, so this finds nothing today and stays for a kit that has them
check_antennas -report_file [file join $reports 5_groute_antennas.rpt]

# detailed route
detailed_route -output_drc [file join $reports 6_route_drc.rpt] -verbose 1
set violations [routing_violations [file join $reports 6_route_drc_check.rpt]]
puts "detailed route: $violations violations"

# filler cells in every gap of the rows
filler_placement $filler_cells
global_connect
check_placement

# timing on extracted parasitics
extract_parasitics -for_timing
report_corners "detailed route"
report_design_area
report_clock_latency
report_clock_skew
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > [file join $reports 6_route_setup.rpt]
report_checks -path_delay min -scenes slow -digits 1 > [file join $reports 6_route_hold_slow.rpt]
report_checks -path_delay min -scenes fast -digits 1 > [file join $reports 6_route_hold_fast.rpt]

write_db [file join $layout_dir 6_route.odb]
