set stage_input 3_place.odb
set corners {slow fast}
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir clocks.tcl]
pad_dense_cells

set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_clock_buffer {name master_name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# nets take a suffix, since a Verilog netlist cannot give a net and an instance one name
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc centre_x {box} {
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# banks from the macros, west to east, each a QS (mirrored) and a PK (as drawn)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] < 2 || [llength $macros] % 2 != 0} {
  error "[llength $macros] $macro_master macros do not pair into banks"
}
set banks {}
foreach {qs pk} $macros {
  if {[$qs getOrient] ne "MY" || [$pk getOrient] ne "R0"} {
    error "[$qs getName] ([$qs getOrient]) and [$pk getName] ([$pk getOrient]) are not the QS and PK of one bank"
  }
  lappend banks [list $qs $pk]
}
set bank_count [llength $banks]

# taps on the centre line, one over each bank's channel and one in the centre slot
set centre_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set taps {}
set bank 0
foreach pair $banks {
  lassign $pair qs pk
  dict set taps bank$bank [expr {([um [[$qs getBBox] xMax]] + [um [[$pk getBBox] xMin]]) / 2}]
  incr bank
}
set centre_west [um [[[lindex $banks [expr {$bank_count / 2 - 1}] 1] getBBox] xMax]]
set centre_east [um [[[lindex $banks [expr {$bank_count / 2}] 0] getBBox] xMin]]
dict set taps centre [expr {($centre_west + $centre_east) / 2}]

# core_clk trunk
# the port drops on M7 to the root on the centre line, and the root drives the M6 spine east and west: on each
# side a driver in the middle of the register taps and another for the macro taps, and a buffer in front of the
# centre tap, so that every tap is two buffers from the root
set clock_port [$block findBTerm core_clk]
set source_net [$clock_port getNet]
set sinks [$source_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set root_x [centre_x [$clock_port getBBox]]
set root [place_clock_buffer core_clk_root $clock_root_cell $root_x $centre_y]
set spine [clock_net core_clk_spine]
[$root findITerm A] connect $source_net
[$root findITerm Y] connect $spine

set tap_nets {}
set tap_buffers {}
dict for {name x} $taps {
  set net [clock_net core_clk_tap_$name]
  set buffer [place_clock_buffer core_clk_tap_$name $clock_tap_cell $x $centre_y]
  [$buffer findITerm Y] connect $net
  dict set tap_nets $name $net
  dict set tap_buffers $name $buffer
}

set sides [dict create west {} east {}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  dict lappend sides [expr {$bank < $bank_count / 2 ? "west" : "east"}] bank$bank
}
dict set sides centre centre
set macro_feeds {}
dict for {side names} $sides {
  set xs [lmap name $names {dict get $taps $name}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  foreach kind {spine macro} {
    if {$kind eq "macro" && $side eq "centre"} {
      continue
    }
    set driver [place_clock_buffer core_clk_${kind}_$side $clock_spine_cell $x $centre_y]
    set net [clock_net core_clk_${kind}_$side]
    [$driver findITerm A] connect $spine
    [$driver findITerm Y] connect $net
    foreach name $names {
      if {$kind eq "spine"} {
        [[dict get $tap_buffers $name] findITerm A] connect $net
      } else {
        dict set macro_feeds $name $net
      }
    }
  }
}

# macro taps
# each bank has two macro taps between the macros' clock pins: one for the write clocks, which leads the registers
# for the macros' input hold, and one for the read clocks. The read address is the end of the first stage's
# longest paths, and the read data has slack to spare, so the read clocks lead by less.
set macro_taps {}
set macro_read_taps {}
set macro_bank {}
set bank 0
foreach pair $banks {
  lassign $pair qs pk
  set pin_y 0.0
  foreach macro $pair {
    dict set macro_bank $macro $bank
    foreach iterm $sinks {
      if {[$iterm getInst] eq $macro} {
        set box [$iterm getBBox]
        set pin_y [expr {max($pin_y, [um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
      }
    }
  }
  set channel_x [expr {([um [[$qs getBBox] xMax]] + [um [[$pk getBBox] xMin]]) / 2}]
  set buffer [place_clock_buffer core_clk_macro_bank$bank $macro_tap_cell $channel_x $pin_y]
  [$buffer findITerm A] connect [dict get $macro_feeds bank$bank]
  [$buffer findITerm Y] connect [clock_net core_clk_macro_bank$bank]
  dict set macro_taps $bank $buffer
  set buffer [place_clock_buffer core_clk_macro_read_bank$bank $macro_tap_cell $channel_x $pin_y]
  [$buffer findITerm A] connect [dict get $macro_feeds bank$bank]
  [$buffer findITerm Y] connect [clock_net core_clk_macro_read_bank$bank]
  dict set macro_read_taps $bank $buffer
  incr bank
}

# sinks to the nearest tap by x; macros to their bank's macro tap
set moved {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[dict exists $macro_bank $inst]} {
    set macro_tap_set [expr {[[$iterm getMTerm] getName] eq $macro_read_clock_pin ? $macro_read_taps : $macro_taps}]
    $iterm connect [[[dict get $macro_tap_set [dict get $macro_bank $inst]] findITerm Y] getNet]
    dict incr moved macros
    continue
  }
  set x [centre_x [$inst getBBox]]
  set best ""
  dict for {name tap_x} $taps {
    if {$best eq "" || abs($tap_x - $x) < abs([dict get $taps $best] - $x)} {
      set best $name
    }
  }
  $iterm connect [dict get $tap_nets $best]
  dict incr moved $best
}
puts [format "clock trunk: root at x %.2f um, %d register taps and %d macro taps, spine on y %.2f um" \
        $root_x [dict size $taps] [expr {2 * $bank_count}] $centre_y]
dict for {name count} $moved {
  puts "clock trunk: $count sinks on $name"
}
detailed_placement

# leaf trees
# the tree builder works below the taps alone, so that the trunk above stays as drawn. The gated nets get their
# trees first, so that the trees on the tap nets see the time behind each gate and balance the gated registers
# against the free ones, and ring_clk gets a local tree from its port.
# The gated trees are built with no skew on purpose (-max_skew 0). The builder keeps such skew wherever it saves
# area, and on run 25 it left 12 to 17 ps inside the gated trees of bank 1, whose tap tree then grew to seven
# levels; the taps are brought into line with the latest one, so that tree set the insertion delay at 357 ps.
set gated_nets {}
dict for {net kind} [clock_network [dict values $tap_nets]] {
  if {[lsearch -exact [dict values $tap_nets] $net] < 0} {
    lappend gated_nets [$net getName]
  }
}
lappend gated_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew 0 \
  -max_slew $clock_max_slew -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net [dict values $tap_nets] {$net getName}] -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# delay in front of a trunk buffer
# taps and macro taps are brought into line with delay buffers in front of them, one at a time, measured on a
# sample of the registers behind each tap
proc clock_arrival {iterm scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [sta::db_to_sta_pin $iterm]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {iterms scene} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $scene]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc sink_sample {net count} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock [$inst getMaster]]} {
        lappend queue [[output_iterm $inst] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  set step [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

proc delay_in_front {buffer} {
  set location [list [um [lindex [$buffer getLocation] 0]] [um [lindex [$buffer getLocation] 1]]]
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list [sta::db_to_sta_pin [$buffer findITerm A]]] \
    -location $location -buffer_name [$buffer getName]_delay -net_name [$buffer getName]_delay_net
  estimate_parasitics -placement
}

proc remove_delay {buffer} {
  set delay_net [[$buffer findITerm A] getNet]
  foreach iterm [$delay_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  set upstream [[$delay findITerm A] getNet]
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  [$buffer findITerm A] connect $upstream
  estimate_parasitics -placement
}

# gap is a command that returns how much later, in ps, the sinks behind the buffer ought to be; a delay buffer that
# leaves the gap wider on the other side than it found it is taken out again
proc delay_towards {buffer gap} {
  set delays 0
  set now [{*}$gap]
  while {$now > $::clock_balance_margin && $delays < $::clock_delay_limit} {
    delay_in_front $buffer
    set next [{*}$gap]
    if {abs($next) >= $now} {
      remove_delay $buffer
      break
    }
    set now $next
    incr delays
  }
  return [list $now $delays]
}

# tap balance
# the centre tap is nearer the root than the bank taps, and the trees below the taps differ in depth, so each tap
# is delayed towards the latest one at the slow corner
set samples {}
set means {}
dict for {name net} $tap_nets {
  dict set samples $name [sink_sample $net 200]
  dict set means $name [mean_arrival [dict get $samples $name] slow]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {name net} $tap_nets {
  set gap [list apply {{sample latest} {expr {$latest - [mean_arrival $sample slow]}}} [dict get $samples $name] $latest]
  lassign [delay_towards [dict get $tap_buffers $name] $gap] left delays
  puts [format "tap balance: %s ends %.1f ps before the latest tap at the slow corner, with %d delay buffers" $name $left $delays]
}

# macro lead
# each bank's macros are clocked ahead of its registers, so that their 50 ps hold holds at the fast corner. The
# lead shrinks to about 60% of itself there, so it is set at the slow corner, where it costs the setup into the
# macros. The read clocks take the smaller lead of the read taps.
foreach {kind tap_set lead} [list write $macro_taps $macro_clock_lead read $macro_read_taps $macro_read_lead] {
  dict for {bank tap} $tap_set {
    set registers [dict get $samples bank$bank]
    set macro_pins [sink_sample [[$tap findITerm Y] getNet] 4]
    set gap [list apply {{registers macro_pins lead} {
      expr {[mean_arrival $registers slow] - [mean_arrival $macro_pins slow] - $lead}
    }} $registers $macro_pins $lead]
    lassign [delay_towards $tap $gap] left delays
    puts [format "macro lead: bank %d %s clocks lead its registers by %.1f ps at the slow corner and %.1f ps at the fast one, with %d delay buffers" \
            $bank $kind [expr {$left + $lead}] \
            [expr {[mean_arrival $registers fast] - [mean_arrival $macro_pins fast]}] $delays]
  }
}
detailed_placement
clear_clock_pins
detailed_placement
check_placement

# trunk layers and rule, found by query
hold_clock_trunks
set_net_routing -layers $core_clock_layer [sta::db_net_to_sta $source_net]
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}

# port budgets from the built tree, then setup and hold repair at both corners
set ::clock_tree_built 1
read_sdc $::env(PRQ_SDC)
estimate_parasitics -placement
report_corners "clock tree before repair"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
set reports [file join $layout_dir reports]
file mkdir $reports
report_design_area
report_corners "clock tree"
report_clock_latency
report_clock_skew
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > [file join $reports 4_cts_setup.rpt]
report_checks -path_delay min -scenes slow -digits 1 > [file join $reports 4_cts_hold_slow.rpt]
report_checks -path_delay min -scenes fast -digits 1 > [file join $reports 4_cts_hold_fast.rpt]

write_db [file join $layout_dir 4_cts.odb]
