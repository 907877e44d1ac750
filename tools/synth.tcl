set root $env(PRQ_ROOT)
set out [file join $env(PRQ_BUILD) synth]
file mkdir [file join $out reports]

set_thread_count 8

source [file join $root tools libraries.tcl]
read_liberty $libraries

# wires
read_lef [list [file join $platform lef asap7_tech_1x_201209.lef] \
               [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef] \
               [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] \
               [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef] \
               [file join $platform lef fakeregfile_128x64.lef]]
flow_source [file join $platform setRC.tcl]

# barred cells
# the layout's own bar on the smallest cells and on scan flops, which come in after the floorplan, and every
# flop or latch that has no scan twin to be swapped for
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# threshold mix
# flops stay out of SLVT, and an SLVT twin counts 12% larger than it is (three times the default), which holds
# SLVT near a tenth of the cells here and leaves the rest of the specification's 28% to repair in layout
set_dont_use {DFFHQN*_ASAP7_75t_SL}
set_layout_estimate -figures {leak_price 0.12}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# units stay apart in the names for area reports; logic is still optimised across them
set_keep_hierarchy -all -across

# sources
# the register file's own simulation model stays out, so the Liberty cell stands for it
set sources [list [file join $root rtl prq_pkg.sv]]
foreach file [lsort [glob [file join $root rtl *.sv]]] {
  if {[file tail $file] ne "prq_pkg.sv"} {
    lappend sources $file
  }
}
read_rtl -top prq -include [file join $root rtl] $sources

read_sdc -read_dir /opt/signoff [file join $root constraints prq_func.sdc]

# clock gates stay, also where an enable is constant
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    set_dont_touch $cell
  }
}

synthesize -effort max -stages [file join $out stages]

report_results > [file join $out reports results.txt]
report_estimate -path_count 4 > [file join $out reports estimate.txt]
report_cell_usage > [file join $out reports cells.txt]
report_checks -path_count 20 > [file join $out reports checks.txt]
report_worst_slack -max > [file join $out reports slack.txt]

write_netlist -flat -paths [file join $out prq.v]

# figures by unit
set figures {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  foreach {key add} [list cells 1 area [get_property $cell area] \
                          flops [string match {DFF*} $master] slvt [string match {*_SL} $master]] {
    dict set figures $unit $key [expr {[dict exists $figures $unit $key] ? [dict get $figures $unit $key] + $add : $add}]
    dict set figures all $key [expr {[dict exists $figures all $key] ? [dict get $figures all $key] + $add : $add}]
  }
}

set report [open [file join $out reports units.txt] w]
puts $report [format "%-20s %8s %8s %12s %8s" unit cells flops area_um2 slvt_pct]
foreach unit [lsort [dict keys $figures]] {
  set row [dict get $figures $unit]
  puts $report [format "%-20s %8d %8d %12.1f %8.1f" $unit [dict get $row cells] [dict get $row flops] \
                  [dict get $row area] [expr {100.0 * [dict get $row slvt] / [dict get $row cells]}]]
}
puts $report "worst setup slack, ideal clocks: [worst_slack -max] ps"
close $report
