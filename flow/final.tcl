set stage_input 6_eco.odb
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_extraction_rules_file [file join $platform rcx_patterns.rules]
set reports [file join $layout_dir reports]
file mkdir $reports

# checks of the routed design
check_placement
set wiring_faults [check_wiring]
set violations [routing_violations [file join $reports 7_final_drc.rpt]]
puts "final: $wiring_faults wiring faults, $violations routing violations"

# views
# the database and the DEF are written before extraction, which drops the router's patches
write_db [file join $layout_dir 7_final.odb]
write_def [file join $layout_dir 7_final.def]
write_verilog [file join $layout_dir 7_final.v]

# GDS
# the router's DEF is streamed with the cells' own layouts; the register file has no layout and stays empty
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set stream [list $python [file join $flow_dir gds.py] --def [file join $layout_dir 7_final.def] \
              --tech [file join $platform KLayout asap7.lyt] --allow-empty $gds_allow_empty \
              --out [file join $layout_dir 7_final.gds]]
lappend stream --lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach suffix {R L SL} {
  lappend stream --lef [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
  lappend stream --gds [file join $platform gds asap7sc7p5t_28_${suffix}_220121a.gds]
}
lappend stream --lef [file join $platform lef $macro_master.lef]
exec {*}$stream >@ stdout 2>@ stderr

# parasitics
# the extractor keeps nothing while the layout has shorts; the views above are still written, so that sign-off can
# report on them, and the stage fails here
if {[catch {extract_parasitics} message]} {
  error "final: no parasitics, since the routed layout has faults: $message"
}
write_spef [file join $layout_dir 7_final.spef]

# timing on the extracted parasitics
extract_parasitics -for_timing
report_corners "final"
report_design_area
report_clock_latency
report_clock_skew
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > [file join $reports 7_final_setup.rpt]
report_checks -path_delay min -scenes slow -digits 1 > [file join $reports 7_final_hold_slow.rpt]
report_checks -path_delay min -scenes fast -digits 1 > [file join $reports 7_final_hold_fast.rpt]

