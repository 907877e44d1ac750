proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# a cell passes the clock on if it is a buffer, an inverter or a clock gate, and ends it otherwise
proc passes_clock {master} {
  set name [$master getName]
  if {![info exists ::clock_pass($name)]} {
    set ::clock_pass($name) 0
    foreach lib_cell [get_lib_cells */$name] {
      foreach property {is_buffer is_inverter is_clock_gate} {
        if {[get_property $lib_cell $property]} {
          set ::clock_pass($name) 1
        }
      }
    }
  }
  return $::clock_pass($name)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the nets of the clock networks below the given nets, as a dict of net and kind: a leaf net drives only register
# or macro clock pins, and every other clock net is a trunk net
proc clock_network {root_nets} {
  set kinds {}
  set queue $root_nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kinds $net]} {
      continue
    }
    set kind leaf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock [$inst getMaster]]} {
        set kind trunk
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set kind trunk
    }
    dict set kinds $net $kind
  }
  return $kinds
}

proc clock_source_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$::block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  return $nets
}

# trunk rule
# every trunk net is held to the trunk layers with the trunk rule of double spacing on the vertical layers M5 and
# M7; the kit's width table and its deck allow no wire of twice the minimum width there, so the rule keeps the
# minimum width. M6, the one horizontal trunk layer, keeps the default spacing: it has lost a quarter of its tracks
# and the strap vias' pads, and with double spacing there the router took 108 trunk nets down to M4 (run 06).
proc hold_clock_trunks {} {
  if {[$::block findNonDefaultRule $::clock_trunk_rule] eq "NULL"} {
    create_ndr -name $::clock_trunk_rule -spacing [concat {*}[lmap layer $::clock_trunk_spaced_layers {list $layer *2}]]
  }
  set trunks 0
  set leaves 0
  dict for {net kind} [clock_network [clock_source_nets]] {
    if {$kind eq "leaf"} {
      incr leaves
      continue
    }
    assign_ndr -ndr $::clock_trunk_rule -net [$net getName]
    set_net_routing -layers $::clock_trunk_layers [sta::db_net_to_sta $net]
    incr trunks
  }
  puts "clock trunks: $trunks nets held to $::clock_trunk_layers with rule $::clock_trunk_rule, $leaves leaf nets"
}

# clock cells clear of the M5 straps
# a clock cell whose pin lies under an M5 strap, or close beside it, reaches its trunk net through an M4 or M2 jog
# around the strap, which is trunk wire below the trunk layers (38 of 1,929 nets in run 10). Each buffer and gate
# of the core clock network is moved by whole sites until a free M5 track runs over every pin that it has on a
# trunk net, and is then held FIRM so that later legalisation leaves it there.
proc m5_straps {} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M5" && [$box getDX] < [$box getDY]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

proc pin_clear {x_min x_max straps grid_x pitch clearance} {
  set first [expr {$grid_x + $pitch * int(ceil(double($x_min - $pitch - $grid_x) / $pitch))}]
  for {set track $first} {$track <= $x_max + $pitch} {incr track $pitch} {
    set free 1
    foreach strap $straps {
      lassign $strap strap_min strap_max
      if {$track > $strap_min - $clearance && $track < $strap_max + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      return 1
    }
  }
  return 0
}

proc clear_clock_pins {} {
  set m5 [$::tech findLayer M5]
  set pitch [$m5 getPitch]
  set grid_x [lindex [[$::block findTrackGrid $m5] getGridX] 0]
  set clearance [expr {$::clock_pin_strap_tracks * $pitch}]
  set straps [m5_straps]
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set core [$::block getCoreArea]

  set blocked {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - [dbu $::macro_halo_x]}] [expr {[$box yMin] - [dbu $::macro_halo_y]}] \
                         [expr {[$box xMax] + [dbu $::macro_halo_x]}] [expr {[$box yMax] + [dbu $::macro_halo_y]}]]
    }
  }

  set trunk_nets {}
  set cells {}
  dict for {net kind} [clock_network [clock_source_nets]] {
    if {$kind ne "trunk"} {
      continue
    }
    dict set trunk_nets $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes_clock [[$iterm getInst] getMaster]]} {
        dict set cells [$iterm getInst] 1
      }
    }
  }

  # cells that later legalisation cannot move, by row: fixed cells, and every clock cell where it stands now
  set fixed {}
  foreach inst [$::block getInsts] {
    if {([$inst getPlacementStatus] in {FIRM LOCKED FIXED} || [dict exists $cells $inst]) && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set fixed [$box yMin] $inst [list [$box xMin] [$box xMax]]
    }
  }

  set moved 0
  set stuck {}
  foreach inst [dict keys $cells] {
    set box [$inst getBBox]
    set reach [expr {11 * $site_width + 2 * $clearance}]
    set near {}
    foreach strap $straps {
      if {[lindex $strap 1] > [$box xMin] - $reach && [lindex $strap 0] < [$box xMax] + $reach} {
        lappend near $strap
      }
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $trunk_nets [$iterm getNet]]} {
        set pin_box [$iterm getBBox]
        lappend pins [list [$pin_box xMin] [$pin_box xMax]]
      }
    }
    set row_y [$box yMin]
    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set shift [expr {$step * $site_width}]
      set x_min [expr {[$box xMin] + $shift}]
      set x_max [expr {[$box xMax] + $shift}]
      if {$x_min < [$core xMin] || $x_max > [$core xMax]} {
        continue
      }
      set clash 0
      dict for {other span} [dict get $fixed $row_y] {
        if {$other ne $inst && $x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
          set clash 1
          break
        }
      }
      foreach area $blocked {
        lassign $area area_x0 area_y0 area_x1 area_y1
        if {$x_min < $area_x1 && $x_max > $area_x0 && $row_y < $area_y1 && [$box yMax] > $area_y0} {
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      set clear 1
      foreach pin $pins {
        if {![pin_clear [expr {[lindex $pin 0] + $shift}] [expr {[lindex $pin 1] + $shift}] $near $grid_x $pitch $clearance]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set done 1
        break
      }
    }
    if {!$done} {
      lappend stuck [$inst getName]
      set shift 0
      set x_min [$box xMin]
      set x_max [$box xMax]
    }
    if {$shift != 0} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      incr moved
    }
    $inst setPlacementStatus FIRM
    dict set fixed $row_y $inst [list $x_min $x_max]
  }
  puts "clock cells: [dict size $cells] held firm, $moved moved clear of the M5 straps, [llength $stuck] with no clear place within ten sites"
  foreach name [lrange $stuck 0 9] {
    puts "clock cells: no clear place for $name"
  }
}
