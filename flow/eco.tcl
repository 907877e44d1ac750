set stage_input 6_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir clocks.tcl]
pad_dense_cells
set dbu [$tech getDbUnitsPerMicron]
set reports [file join $layout_dir reports]

hold_clock_trunks
set_net_routing -layers $core_clock_layer [sta::db_net_to_sta [[$block findBTerm core_clk] getNet]]

# nets with violations left by the router
# the router's last report names the nets of each violation; their wires are taken out and routed again alone,
# with the supplies and the macros' pins left as they are
set report [open [file join $reports 6_route_drc.rpt]]
set names {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
}
close $report
set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: the router's report names $name, which the database does not hold"
  }
  lappend nets $net
}
puts "eco: [llength $nets] nets with routing violations are routed again"

# trunk nets with routed wire below the trunk layers
# below the trunk layers a trunk may hold only the ways into its pins: its vias, and wire or patches that lie
# wholly within clock_access_tracks tracks of one of its pins, cell or port. Every other piece there is stray,
# however short, and each stray piece is given with the cells whose pins lie nearest to it.
set trunk_low [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
proc stray_trunk_wire {} {
  set strays {}
  dict for {net kind} [clock_network [clock_source_nets]] {
    if {$kind ne "trunk" || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    odb::dbWireShapeItr_begin $decoder [$net getWire]
    while {[odb::dbWireShapeItr_next $decoder $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] >= $::trunk_low} {
        continue
      }
      set reach [expr {$::clock_access_tracks * [$layer getPitch]}]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set stray 1
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach &&
            $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
          set stray 0
        }
      }
      set cells {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach &&
            $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
          set stray 0
          break
        }
        set gap [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax]) + max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
        if {$gap <= 2 * $reach} {
          lappend cells [list $gap [$iterm getInst]]
        }
      }
      if {$stray} {
        lappend strays [list $net [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}] $layer $x0 $y0 $x1 $y1]
      }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $decoder
  }
  return $strays
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set trunk_nets [lsort -unique [lmap stray [stray_trunk_wire] {lindex $stray 0}]]
puts "eco: [llength $trunk_nets] trunk nets with wire below $clock_trunk_layers are routed again"
foreach net $trunk_nets {
  if {$net ni $nets} {
    lappend nets $net
  }
}

remove_fillers
global_route -start_incremental
destroy_wires $nets
global_route -end_incremental
detailed_route -output_drc [file join $reports 6_eco_drc.rpt] -verbose 1

# clock cells moved off stray trunk wire
# the router reaches a pin under or beside an M5 strap, or a neighbour's pin in the same routing cell, through M2 or
# M4. For each stray piece the nearest clock cell beside it with free room within clock_move_sites, in its row or
# the next two above and below, is moved to where its trunk pins are clear of the straps, and every net on it is
# routed again. A move can leave a new jog, so a few rounds are made.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m5 [$tech findLayer M5]
set m5_pitch [$m5 getPitch]
set m5_grid_x [lindex [[$block findTrackGrid $m5] getGridX] 0]
set straps [m5_straps]
set padded_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $padded_masters $master]} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    dict set padded_masters $master [expr {$signal_pins >= $padding_pin_count}]
  }
}

# the cells of each row, with one site of room kept beside the padded ones
proc row_spans {} {
  set pad [expr {$::padding_sites * $::site_width}]
  set rows {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[dict get $::padded_masters [$inst getMaster]] ? $pad : 0}]
    dict lappend rows [$box yMin] [list $inst [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  return $rows
}

# a free place for a clock cell near where it stands, in its own row or the next two above and below, where its
# trunk pins are clear of the straps: {dx dy orientation}, or nothing
proc free_place {inst} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::trunk_kinds $net] && [dict get $::trunk_kinds $net] eq "trunk"} {
      set pin_box [$iterm getBBox]
      lappend pins [list [$pin_box xMin] [$pin_box xMax]]
    }
  }
  set clearance [expr {$::clock_pin_strap_tracks * $::m5_pitch}]
  set height [$box getDY]
  foreach row {0 1 -1 2 -2} {
    set y_min [expr {[$box yMin] + $row * $height}]
    if {![dict exists $::row_orients $y_min]} {
      continue
    }
    set spans {}
    if {[dict exists $::rows $y_min]} {
      foreach span [dict get $::rows $y_min] {
        if {[lindex $span 0] ne $inst} {
          lappend spans [lrange $span 1 2]
        }
      }
    }
    foreach macro $::macro_areas {
      lassign $macro area_x0 area_y0 area_x1 area_y1
      if {$y_min < $area_y1 && $y_min + $height > $area_y0} {
        lappend spans [list $area_x0 $area_x1]
      }
    }
    for {set step [expr {$row == 0 ? 1 : 0}]} {abs($step) <= $::clock_move_sites} {set step [expr {$step > 0 ? -$step : 1 - $step}]} {
      set shift [expr {$step * $::site_width}]
      set x_min [expr {[$box xMin] + $shift}]
      set x_max [expr {[$box xMax] + $shift}]
      if {$x_min < [$core xMin] || $x_max > [$core xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
          set free 0
          break
        }
      }
      foreach pin $pins {
        if {$free && ![pin_clear [expr {[lindex $pin 0] + $shift}] [expr {[lindex $pin 1] + $shift}] $::straps \
                         $::m5_grid_x $::m5_pitch $clearance]} {
          set free 0
        }
      }
      if {$free} {
        return [list $shift [expr {$row * $height}] [dict get $::row_orients $y_min]]
      }
    }
  }
  return {}
}

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set macro_areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_areas [list [expr {[$box xMin] - [dbu $macro_halo_x]}] [expr {[$box yMin] - [dbu $macro_halo_y]}] \
                           [expr {[$box xMax] + [dbu $macro_halo_x]}] [expr {[$box yMax] + [dbu $macro_halo_y]}]]
  }
}
set moved_cells {}
for {set round 1} {$round <= $clock_move_rounds} {incr round} {
  set strays [stray_trunk_wire]
  if {[llength $strays] == 0} {
    break
  }
  set trunk_kinds [clock_network [clock_source_nets]]
  set rows [row_spans]
  set moved_now {}
  set touched {}
  set moves 0
  foreach stray $strays {
    set place {}
    foreach inst [lindex $stray 1] {
      if {![dict exists $moved_now $inst] && [passes_clock [$inst getMaster]]} {
        set place [free_place $inst]
      }
      if {[llength $place] > 0} {
        break
      }
    }
    if {[llength $place] == 0} {
      puts "eco: round $round, no free room for a clock cell on [[lindex $stray 0] getName]"
      continue
    }
    dict set moved_now $inst 1
    lassign $place dx dy orient
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
    dict set moved_cells [$inst getName] 1
    incr moves
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  foreach stray $strays {
    dict set touched [lindex $stray 0] 1
  }
  puts "eco: round $round, [llength $strays] stray pieces of trunk wire, $moves cells moved, [dict size $touched] nets routed again"
  global_route -start_incremental
  destroy_wires [dict keys $touched]
  global_route -end_incremental
  detailed_route -output_drc [file join $reports 6_eco_drc.rpt] -verbose 1
}
puts "eco: [llength [stray_trunk_wire]] stray pieces of trunk wire after the moves, [dict size $moved_cells] clock cells moved"

# stray wire between close pins
# where a clock cell found no room, or the router joins two pins of one trunk that stand a few tracks apart on M2 or
# M4, the part of each stray piece beyond the reach of its nearest pin is blocked, together with the tracks on
# either side of it, and the net is routed again. The block covers every layer from M2 to below the trunk layers,
# since a jog blocked on one of them alone comes back on another. The blockages of each round stay for the next, so
# that the net cannot return to an earlier place. Other nets keep their wires, and the blockages are removed before
# the fill.
proc outside_reach {net layer x0 y0 x1 y1} {
  set reach [expr {$::clock_access_tracks * [$layer getPitch]}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set nearest {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set gap [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax]) + max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
    if {[llength $nearest] == 0 || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $box]
    }
  }
  set box [lindex $nearest 1]
  if {$horizontal} {
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    set from $x0
    set to $x1
    set beside [expr {$y0 < [$box yMin] - $reach || $y1 > [$box yMax] + $reach}]
  } else {
    set low [expr {[$box yMin] - $reach}]
    set high [expr {[$box yMax] + $reach}]
    set from $y0
    set to $y1
    set beside [expr {$x0 < [$box xMin] - $reach || $x1 > [$box xMax] + $reach}]
  }
  # a piece off to the side of its nearest pin is out of reach along its whole length
  set spans {}
  if {$beside} {
    lappend spans [list $from $to]
  } elseif {$from < $low} {
    lappend spans [list $from [expr {min($to, $low)}]]
  }
  if {!$beside && $to > $high} {
    lappend spans [list [expr {max($from, $high)}] $to]
  }
  set side [expr {$::clock_block_tracks * [$layer getPitch]}]
  set boxes {}
  foreach span $spans {
    lassign $span from to
    if {$horizontal} {
      lappend boxes [list $from [expr {$y0 - $side}] $to [expr {$y1 + $side}]]
    } else {
      lappend boxes [list [expr {$x0 - $side}] $from [expr {$x1 + $side}] $to]
    }
  }
  return $boxes
}

set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1 && [$layer getRoutingLevel] < $trunk_low} {
    lappend low_layers $layer
  }
}
set blockages {}
for {set round 1} {$round <= $clock_block_rounds} {incr round} {
  set strays [stray_trunk_wire]
  if {[llength $strays] == 0} {
    break
  }
  set touched {}
  foreach stray $strays {
    lassign $stray net cells layer x0 y0 x1 y1
    foreach box [outside_reach $net $layer $x0 $y0 $x1 $y1] {
      foreach low_layer $low_layers {
        lappend blockages [odb::dbObstruction_create $block $low_layer {*}$box]
      }
    }
    dict set touched $net 1
  }
  puts "eco: blockage round $round, [llength $strays] stray pieces, [llength $blockages] blockages in all, [dict size $touched] nets routed again"
  global_route -start_incremental
  destroy_wires [dict keys $touched]
  global_route -end_incremental
  detailed_route -output_drc [file join $reports 6_eco_drc.rpt] -verbose 1
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
puts "eco: [llength [stray_trunk_wire]] stray pieces of trunk wire left"

# threshold recovery
# the repairs take SLVT twins wherever they gain slack; on the routed design a cell whose paths keep ample slack
# goes back to its LVT twin, which has the same footprint and pins, so no wire changes. cells are taken from the
# most slack down, a batch at a time, and a batch that takes the worst slack of a scene below its floor is undone
proc scene_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    dict set slacks [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                                        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  return $slacks
}

proc slacks_hold {slacks floors} {
  dict for {scene pair} $slacks {
    lassign $pair setup hold
    lassign [dict get $floors $scene] setup_floor hold_floor
    if {$setup < $setup_floor || $hold < $hold_floor} {
      return 0
    }
  }
  return 1
}

proc recover_thresholds {goal setup_floor hold_floor batch} {
  set clock_nets [clock_network [clock_source_nets]]
  set logic 0
  set slvt 0
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    incr slvt
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $clock_nets [$output getNet]]} {
      continue
    }
    set twin [string range $name 0 end-2]L
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack < $::slvt_cell_slack} {
      continue
    }
    # the twin's input pins load their drivers differently, so a cell on a net whose driver has little slack stays
    set near 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set driver_slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
          if {$driver_slack ne "" && $driver_slack < $::slvt_driver_slack} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      lappend candidates [list $slack $inst $twin $name]
    }
  }
  set wanted [expr {$slvt - int(floor($goal * $logic))}]
  puts [format "thresholds: %d SLVT of %d cells (%.1f%%), %d to go back for %.0f%%, %d candidates" \
          $slvt $logic [expr {100.0 * $slvt / $logic}] $wanted [expr {100 * $goal}] [llength $candidates]]
  set start [scene_slacks]
  set floors {}
  dict for {scene pair} $start {
    lassign $pair setup hold
    dict set floors $scene [list [expr {min($setup, $setup_floor)}] [expr {min($hold, $hold_floor)}]]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set swapped 0
  set undone 0
  set skipped 0
  set index 0
  while {$swapped < $wanted && $index < [llength $candidates]} {
    set chunk [lrange $candidates $index [expr {$index + min($batch, $wanted - $swapped) - 1}]]
    foreach entry $chunk {
      lassign $entry slack inst twin
      replace_cell [$inst getName] $twin
    }
    if {[slacks_hold [scene_slacks] $floors]} {
      incr swapped [llength $chunk]
      incr index [llength $chunk]
    } else {
      foreach entry $chunk {
        lassign $entry slack inst twin name
        replace_cell [$inst getName] $name
      }
      incr undone [llength $chunk]
      if {[llength $chunk] > 1} {
        set batch [expr {max(1, [llength $chunk] / 2)}]
      } else {
        incr index
        incr skipped
        if {$skipped >= $::slvt_skip_limit} {
          break
        }
      }
    }
  }
  set end [scene_slacks]
  puts [format "thresholds: %d cells back to LVT, %d undone, %d SLVT left (%.1f%%)" $swapped $undone \
          [expr {$slvt - $swapped}] [expr {100.0 * ($slvt - $swapped) / $logic}]]
  dict for {scene pair} $end {
    puts [format "thresholds, %s corner: setup %.1f ps, hold %.1f ps" $scene {*}$pair]
  }
}

set_extraction_rules_file [file join $platform rcx_patterns.rules]
extract_parasitics -for_timing
recover_thresholds $slvt_goal $slvt_setup_floor $slvt_hold_floor $slvt_batch

filler_placement $filler_cells
global_connect
check_placement

set violations [routing_violations [file join $reports 6_eco_drc_check.rpt]]
puts "eco: $violations routing violations left"
write_db [file join $layout_dir 6_eco.odb]
