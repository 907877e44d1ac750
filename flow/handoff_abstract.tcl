set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set layout_dir [file join $::env(PRQ_BUILD) layout]
set handoff_dir [file join $::env(PRQ_BUILD) handoff]
file mkdir $handoff_dir
set_thread_count $::env(PRQ_THREADS)

read_db [file join $layout_dir 7_final.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# reserved tracks
set reserved {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set coordinates [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set tracks {}
  for {set index 0} {$index < [llength $coordinates]} {incr index $reserved_period} {
    lappend tracks [lindex $coordinates $index]
  }
  dict set reserved $layer_name [list $horizontal $tracks]
}

# the gap from a span across the tracks to the wire of the nearest reserved track, negative where they overlap
proc track_gap {layer_name low high} {
  lassign [dict get $::reserved $layer_name] horizontal tracks
  set half [expr {[[$::tech findLayer $layer_name] getWidth] / 2}]
  set index [lsearch -sorted -integer -bisect $tracks $low]
  set gap ""
  foreach track [lrange $tracks [expr {max($index, 0)}] [expr {$index + 1}]] {
    set track_gap [expr {max($track - $half - $high, $low - $track - $half)}]
    if {$gap eq "" || $track_gap < $gap} {
      set gap $track_gap
    }
  }
  return $gap
}

# supply metal near the reserved tracks
# the router kept signal wires clear of the reserved tracks, but the grid's via stacks were placed by arithmetic, so
# their pads are measured here. None may come within one spacing of a reserved track. A pad wider than the minimum
# width needs the layer's wide spacing, which the strips below do not express, so every such pad in reach of a
# reserved track is written into the abstract at its own size.
set pads {}
set intruders 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $reserved [$layer getName]]} {
          continue
        }
        set layer_name [$layer getName]
        set horizontal [lindex [dict get $reserved $layer_name] 0]
        set gap [expr {$horizontal ? [track_gap $layer_name [$box yMin] [$box yMax]] : [track_gap $layer_name [$box xMin] [$box xMax]]}]
        if {$gap < [$layer getSpacing]} {
          incr intruders
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {$width > [$layer getWidth] && $gap < [$layer getSpacing $width $length]} {
          set centre [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
          set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[dict exists $pads $layer_name $centre]} {
            lassign [dict get $pads $layer_name $centre] x0 y0 x1 y1
            set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
          }
          dict set pads $layer_name $centre $bounds
        }
      }
    }
  }
}
if {$intruders > 0} {
  error "abstract: $intruders supply shapes come within one spacing of a reserved track"
}

# supply pin layer
# the straps there are the supply pins and nothing else, so the layer needs no obstruction over the pins
set pin_layer [$tech findLayer $supply_pin_layer]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $pin_layer} {
        continue
      }
      set inside 0
      foreach pin_box $pin_boxes {
        lassign $pin_box x0 y0 x1 y1
        if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "abstract: [$net getName] has metal on $supply_pin_layer outside its pins"
      }
    }
  }
}

# obstructions of the reserved layers
# strips between the reserved tracks, each kept one spacing off the track's wire. They are given the minimum width
# as their rule width, because a strip stands for minimum-width wires and the wide spacing would close the tracks.
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_line {box} {
  return "     RECT  [join [lmap value $box {um $value}]] ;"
}

proc reserved_obstructions {layer_name} {
  lassign [dict get $::reserved $layer_name] horizontal tracks
  set layer [$::tech findLayer $layer_name]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lassign [expr {$horizontal ? [list [$::die yMin] [$::die yMax] [$::die xMin] [$::die xMax]] \
                             : [list [$::die xMin] [$::die xMax] [$::die yMin] [$::die yMax]]}] low end start stop
  set lines [list "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"]
  foreach track [concat $tracks [list [expr {$end + $reach}]]] {
    set high [expr {min($track - $reach, $end)}]
    if {$high > $low} {
      lappend lines [rect_line [expr {$horizontal ? [list $start $low $stop $high] : [list $low $start $high $stop]}]]
    }
    set low [expr {max($low, $track + $reach)}]
  }
  if {[dict exists $::pads $layer_name]} {
    lappend lines "    LAYER $layer_name ;"
    foreach bounds [dict values [dict get $::pads $layer_name]] {
      lappend lines [rect_line $bounds]
    }
  }
  return $lines
}

# abstract
# the writer blocks every used layer over the whole outline. The reserved layers are then cut into strips, and the
# supply pin layer keeps only its pins.
set full_lef [file join $handoff_dir prq_full.lef]
write_abstract_lef -bloat_occupied_layers $full_lef

set source [open $full_lef]
set lines [split [read $source] "\n"]
close $source
set written {}
set in_obstruction 0
set layer_name ""
set cut_layers {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    if {[dict exists $reserved $layer_name]} {
      lappend written {*}[reserved_obstructions $layer_name]
      lappend cut_layers $layer_name
    }
    if {[dict exists $reserved $layer_name] || $layer_name eq $supply_pin_layer} {
      continue
    }
  } elseif {$in_obstruction && ([dict exists $reserved $layer_name] || $layer_name eq $supply_pin_layer)} {
    continue
  }
  lappend written $line
}
if {[lsort $cut_layers] ne [lsort $reserved_layers]} {
  error "abstract: the writer blocked [join $cut_layers {, }] of the reserved layers $reserved_layers"
}

set lef [file join $handoff_dir prq.lef]
set target [open $lef.new w]
puts -nonewline $target [join $written "\n"]
close $target
file rename -force $lef.new $lef
file delete $full_lef

foreach layer_name $reserved_layers {
  set pad_count [expr {[dict exists $pads $layer_name] ? [dict size [dict get $pads $layer_name]] : 0}]
  set crowded {}
  if {$pad_count > 0} {
    set layer [$tech findLayer $layer_name]
    set horizontal [lindex [dict get $reserved $layer_name] 0]
    set half [expr {[$layer getWidth] / 2}]
    foreach bounds [dict values [dict get $pads $layer_name]] {
      lassign $bounds x0 y0 x1 y1
      set low [expr {$horizontal ? $y0 : $x0}]
      set high [expr {$horizontal ? $y1 : $x1}]
      set spacing [$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
      set tracks [lindex [dict get $reserved $layer_name] 1]
      set index [expr {max([lsearch -sorted -integer -bisect $tracks [expr {$low - $spacing - $half}]], 0)}]
      for {} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track - $half >= $high + $spacing} {
          break
        }
        if {$track + $half > $low - $spacing} {
          dict set crowded $track 1
        }
      }
    }
  }
  puts "abstract: $layer_name open on [llength [lindex [dict get $reserved $layer_name] 1]] reserved tracks,\
        $pad_count wide supply pads written at their own size, within wide spacing of [dict size $crowded] of the tracks"
}
