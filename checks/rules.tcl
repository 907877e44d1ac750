set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

if {[info exists ::env(PRQ_CHECK_INPUT)]} {
  set input $::env(PRQ_CHECK_INPUT)
} else {
  set input [file join $::env(PRQ_BUILD) layout 7_final.odb]
}
set sdc [file join $root constraints prq_func.sdc]
if {[info exists ::env(PRQ_CHECK_SDC)]} {
  set sdc $::env(PRQ_CHECK_SDC)
}
set items all
if {[info exists ::env(PRQ_CHECK_ITEMS)]} {
  set items $::env(PRQ_CHECK_ITEMS)
}

foreach flavour $threshold_flavours {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                    OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                    SEQ_${flavour}_SS_nldm_220123.lib] {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_$name]
  }
}
read_liberty [file join $platform lib NLDM $macro_master.lib]
if {![file exists $input]} {
  puts "FAIL input                $input does not exist"
  exit 1
}
if {[file extension $input] eq ".def"} {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach suffix {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
  }
  read_lef [file join $platform lef $macro_master.lef]
  read_def $input
} else {
  read_db $input
}
puts "checking $input"
read_sdc $sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc report {item count detail} {
  puts [format "%-4s %-22s %6d  %s" [expr {$count == 0 ? "PASS" : "FAIL"}] $item $count $detail]
  if {$count != 0} {
    incr ::failures
  }
}

proc wanted {item} {
  return [expr {$::items eq "all" || [lsearch -exact $::items $item] >= 0}]
}

# the metal of a routed net, as {layer xMin yMin xMax yMax kind}, kind being segment, patch or via
proc net_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set metal {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend metal [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
        }
      }
    } else {
      set kind [expr {[odb::dbWireShapeItr_isPatch $iterator] ? "patch" : "segment"}]
      lappend metal [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $kind]
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $iterator
  return $metal
}

# clock trunks
# the clock networks are walked from the clocks' source ports through buffers, inverters and clock gates. A leaf
# net drives only register or macro clock pins; every other net of a clock network is a trunk and may have wire
# on the trunk layers alone. Below them every wire segment and patch of a trunk counts, whatever its length,
# unless it is a pin's access: a piece that lies wholly inside the box of one of the net's pins, cell or port,
# grown by clock_access_tracks tracks of the piece's own layer. Vias join layers and are not counted.
proc passes_clock {master} {
  foreach lib_cell [get_lib_cells -quiet */[$master getName]] {
    foreach property {is_buffer is_inverter is_clock_gate} {
      if {[get_property $lib_cell $property]} {
        return 1
      }
    }
  }
  return 0
}

proc pieces {count} {
  return [expr {$count == 1 ? "1 piece" : "$count pieces"}]
}

if {[wanted trunks]} {
  lassign [split $clock_trunk_layers -] low high
  set low_name $low
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]
  puts "trunk_layers: every trunk wire and patch below $low_name counts but a pin's access, which lies wholly within\
        $clock_access_tracks tracks of its layer of the box of one of the net's pins; vias are not counted"
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen {}
  set trunks 0
  set leaves 0
  set unrouted {}
  set off_layers {}
  set stray_pieces 0
  set stray_length 0
  set access_pieces 0
  set access_length 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set trunk [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes_clock [[$iterm getInst] getMaster]]} {
        set trunk 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {!$trunk} {
      incr leaves
      continue
    }
    incr trunks
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set stray {}
    foreach shape [net_metal $net] {
      lassign $shape layer_name x0 y0 x1 y1 kind
      set layer [$tech findLayer $layer_name]
      set level [$layer getRoutingLevel]
      if {$kind eq "via" || ($level >= $low && $level <= $high)} {
        continue
      }
      set reach [expr {$clock_access_tracks * [$layer getPitch]}]
      # a segment's box runs half its width past each end, so its length is taken along the centre line
      set length [expr {max($x1 - $x0, $y1 - $y0) - ($kind eq "segment" ? min($x1 - $x0, $y1 - $y0) : 0)}]
      set access 0
      foreach box $pins {
        if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach &&
            $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
          set access 1
          break
        }
      }
      if {$access} {
        incr access_pieces
        incr access_length $length
      } else {
        dict incr stray $layer_name
        incr stray_pieces
        incr stray_length $length
      }
    }
    if {[dict size $stray] > 0} {
      lappend off_layers "[$net getName] ([join [lmap {layer count} $stray {string cat $count " on " $layer}] {, }])"
    }
  }
  set access [format "%s of %.3f um exempt as pin access" [pieces $access_pieces] [expr {double($access_length) / $dbu}]]
  set misses [expr {[llength $off_layers] + [llength $unrouted]}]
  if {$misses} {
    set detail [format "of %d trunk nets, %s of %.3f um below %s, %s: %s" $trunks [pieces $stray_pieces] \
                  [expr {double($stray_length) / $dbu}] $low_name $access \
                  [join [concat [lrange $off_layers 0 2] [lmap name [lrange $unrouted 0 2] {string cat $name " unrouted"}]] {; }]]
  } else {
    set detail "$trunks trunk nets on $clock_trunk_layers, $leaves leaf nets, $access"
  }
  report trunk_layers $misses $detail
}

# padding
# a cell with six or more signal pins keeps one free site on each side; filler cells count as free
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

if {[wanted padding]} {
  set rows {}
  set site_width ""
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$pins >= $padding_pin_count}] [$inst getName]]
  }
  set tight {}
  set padded 0
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index < [llength $row]} {incr index} {
      lassign [lindex $row $index] x0 x1 dense name
      if {!$dense} {
        continue
      }
      incr padded
      set west [expr {$index > 0 ? [lindex $row [expr {$index - 1}] 1] : ""}]
      set east [expr {$index + 1 < [llength $row] ? [lindex $row [expr {$index + 1}] 0] : ""}]
      if {($west ne "" && $x0 - $west < $padding_sites * $site_width) || ($east ne "" && $east - $x1 < $padding_sites * $site_width)} {
        lappend tight $name
      }
    }
  }
  report padding [llength $tight] \
    [expr {[llength $tight] ? "of $padded cells with $padding_pin_count or more signal pins: [join [lrange $tight 0 2] {, }]" : "$padded cells with $padding_pin_count or more signal pins keep $padding_sites site free each side"}]
}

# reserved tracks
# one track in four of each reserved layer, counted from the first, holds no metal of a signal net
if {[wanted reserved]} {
  set reserved {}
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      report reserved_tracks 1 "no tracks on $layer_name"
      continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set coordinates [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set half [expr {[$layer getWidth] / 2}]
    set tracks {}
    for {set index 0} {$index < [llength $coordinates]} {incr index $reserved_period} {
      lappend tracks [lindex $coordinates $index]
    }
    dict set reserved $layer_name [list $horizontal $half $tracks]
  }
  set crossing {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [net_metal $net] {
      lassign $shape layer_name x0 y0 x1 y1 kind
      if {![dict exists $reserved $layer_name]} {
        continue
      }
      lassign [dict get $reserved $layer_name] horizontal half tracks
      set low [expr {$horizontal ? $y0 : $x0}]
      set high [expr {$horizontal ? $y1 : $x1}]
      foreach track $tracks {
        if {$track + $half > $low && $track - $half < $high} {
          incr shapes
          dict set crossing [$net getName] "$layer_name $kind at [format %.3f [expr {double($track) / [$block getDbUnitsPerMicron]}]] um"
          break
        }
      }
    }
  }
  report reserved_tracks $shapes \
    [expr {$shapes ? "shapes of [dict size $crossing] signal nets on reserved tracks, such as [join [lrange [lmap {name where} $crossing {string cat $name " (" $where ")"}] 0 2] {; }]" : "no signal metal on the reserved tracks of $reserved_layers"}]
}

if {$failures > 0} {
  puts "rule counts: $failures failed"
  exit 1
}
puts "rule counts: all zero"
