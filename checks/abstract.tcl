set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set build [expr {[info exists ::env(PRQ_BUILD)] ? $::env(PRQ_BUILD) : [file join $root build]}]
set lef_path [expr {[llength $argv] > 0 ? [lindex $argv 0] : [file join $build handoff prq.lef]}]
set def_path [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file join $build layout 7_final.def]}]
set tech_path [file join $platform lef asap7_tech_1x_201209.lef]

set failures 0
proc report {item count detail} {
  puts [format "%-4s %-22s %6d  %s" [expr {$count == 0 ? "PASS" : "FAIL"}] $item $count $detail]
  if {$count != 0} {
    incr ::failures
  }
}

foreach path [list $lef_path $def_path $tech_path] {
  if {![file exists $path]} {
    report input 1 "$path does not exist"
    exit 1
  }
}
puts "checking $lef_path against $def_path"

# routing layers of the kit: direction, width and spacing in microns, in stack order
set routing_layers {}
set layers {}
set source [open $tech_path]
set layer_name ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
    set kind ""
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name} {
    if {$kind eq "ROUTING"} {
      lappend routing_layers $layer_name
    }
    set layer_name ""
  } elseif {$layer_name ne ""} {
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind
    foreach key {DIRECTION WIDTH SPACING} {
      if {[regexp "^\\s*$key\\s+(\\S+)\\s*;" $line -> value] && ![dict exists $layers $layer_name $key]} {
        dict set layers $layer_name $key $value
      }
    }
  }
}
close $source

# die area, units and track grids from the head of the DEF
set source [open $def_path]
set def_units 1000
set tracks {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(COMPONENTS|NETS|SPECIALNETS|PINS)\s} $line]} {
    break
  }
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> die_x0 die_y0 die_x1 die_y1
  if {[regexp {^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+).*\sLAYER\s+([^;]+);} $line -> axis start count step names]} {
    foreach name $names {
      for {set index 0} {$index < $count} {incr index} {
        dict lappend tracks $name,$axis [expr {$start + $index * $step}]
      }
    }
  }
}
close $source
if {![info exists die_x0]} {
  report input 1 "$def_path has no DIEAREA"
  exit 1
}

# the macro from the LEF: size, origin, supply pin shapes and obstructions, in DEF units
set source [open $lef_path]
set text [read $source]
close $source
regsub -all -line {#.*$} $text {} text
set words [regexp -all -inline {\S+} $text]
set origin {0 0}
set obstructions {}
set supply_shapes {}
proc scaled {value} {
  return [expr {round($value * $::def_units)}]
}
set position 0
set section ""
set pin ""
set layer_name ""
while {$position < [llength $words]} {
  set word [lindex $words $position]
  incr position
  switch -- $word {
    MACRO {
      set macro [lindex $words $position]
      incr position
    }
    SIZE {
      set size [list [scaled [lindex $words $position]] [scaled [lindex $words [expr {$position + 2}]]]]
      incr position 3
    }
    ORIGIN {
      set origin [list [scaled [lindex $words $position]] [scaled [lindex $words [expr {$position + 1}]]]]
      incr position 2
    }
    PIN {
      set pin [lindex $words $position]
      set section pin
      incr position
    }
    OBS {
      set section obstruction
    }
    LAYER {
      set layer_name [lindex $words $position]
      incr position
    }
    RECT {
      if {[lindex $words $position] eq "MASK"} {
        incr position 2
      }
      set box [lmap value [lrange $words $position [expr {$position + 3}]] {scaled $value}]
      incr position 4
      if {$section eq "obstruction"} {
        dict lappend obstructions $layer_name $box
      } elseif {$section eq "pin" && $pin in {VDD VSS} && $layer_name eq $supply_pin_layer} {
        dict lappend supply_shapes $pin $box
      }
    }
    POLYGON {
      if {$section eq "obstruction"} {
        report polygons 1 "an obstruction on $layer_name is a polygon, which this check does not read"
      }
    }
    END {
      if {$section eq "obstruction"} {
        set section ""
      } elseif {$section eq "pin" && [lindex $words $position] eq $pin} {
        set section ""
        incr position
      }
    }
  }
}
if {![info exists size]} {
  report input 1 "$lef_path holds no macro with a size"
  exit 1
}

# outline, with the obstructions moved to the die's coordinates
lassign $origin origin_x origin_y
set outline [list [expr {$die_x0 - $origin_x}] [expr {$die_y0 - $origin_y}] \
                  [expr {$die_x0 - $origin_x + [lindex $size 0]}] [expr {$die_y0 - $origin_y + [lindex $size 1]}]]
set mismatch [expr {$outline ne [list $die_x0 $die_y0 $die_x1 $die_y1]}]
report outline $mismatch [format "%s %.3f x %.3f um, die area of the DEF %.3f x %.3f um" $macro \
  [expr {double([lindex $size 0]) / $def_units}] [expr {double([lindex $size 1]) / $def_units}] \
  [expr {double($die_x1 - $die_x0) / $def_units}] [expr {double($die_y1 - $die_y0) / $def_units}]]
set shifted {}
dict for {layer_name boxes} $obstructions {
  dict set shifted $layer_name [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $die_x0 - $origin_x}] [expr {$y0 + $die_y0 - $origin_y}] \
         [expr {$x1 + $die_x0 - $origin_x}] [expr {$y1 + $die_y0 - $origin_y}]
  }]
}
set obstructions $shifted

proc um {value} {
  return [format %.3f [expr {double($value) / $::def_units}]]
}

# reserved layers
# a reserved track must be free of obstructions within its wire and one spacing each side, and every other track
# must be blocked over the whole outline, by one obstruction or by several end to end
foreach layer_name $reserved_layers {
  if {![dict exists $layers $layer_name]} {
    report reserved/$layer_name 1 "$layer_name is no routing layer of $tech_path"
    continue
  }
  set horizontal [expr {[dict get $layers $layer_name DIRECTION] eq "HORIZONTAL"}]
  set half [expr {[scaled [dict get $layers $layer_name WIDTH]] / 2}]
  set reach [expr {$half + [scaled [dict get $layers $layer_name SPACING]]}]
  set axis [expr {$horizontal ? "Y" : "X"}]
  if {![dict exists $tracks $layer_name,$axis]} {
    report reserved/$layer_name 1 "the DEF has no $axis tracks on $layer_name"
    continue
  }
  set coordinates [lsort -integer -unique [dict get $tracks $layer_name,$axis]]
  lassign [expr {$horizontal ? [list [lindex $outline 0] [lindex $outline 2]] : [list [lindex $outline 1] [lindex $outline 3]]}] \
    along_start along_end

  set blocked {}
  set intrusions 0
  set example ""
  foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
    lassign $box x0 y0 x1 y1
    lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high start end
    if {$end <= $along_start || $start >= $along_end} {
      continue
    }
    set index [expr {max([lsearch -sorted -integer -bisect $coordinates [expr {$low - $reach}]], 0)}]
    for {} {$index < [llength $coordinates]} {incr index} {
      set track [lindex $coordinates $index]
      if {$track - $reach >= $high} {
        break
      }
      if {$index % $reserved_period == 0} {
        if {$track + $reach > $low} {
          incr intrusions
          if {$example eq ""} {
            set example "[join [lmap value $box {um $value}]] on the track at [um $track] um"
          }
        }
      } elseif {$track - $half >= $low && $track + $half <= $high} {
        dict lappend blocked $track [list $start $end]
      }
    }
  }
  set reserved_count [expr {([llength $coordinates] + $reserved_period - 1) / $reserved_period}]
  report reserved/$layer_name $intrusions [expr {$intrusions ? "obstructions within [um $reach] um of a reserved\
    track, such as $example" : "no obstruction within [um $reach] um of the $reserved_count reserved tracks"}]

  set open_tracks {}
  for {set index 0} {$index < [llength $coordinates]} {incr index} {
    if {$index % $reserved_period == 0} {
      continue
    }
    set track [lindex $coordinates $index]
    set covered $along_start
    if {[dict exists $blocked $track]} {
      foreach span [lsort -integer -index 0 [dict get $blocked $track]] {
        lassign $span start end
        if {$start > $covered} {
          break
        }
        set covered [expr {max($covered, $end)}]
      }
    }
    if {$covered < $along_end} {
      lappend open_tracks [um $track]
    }
  }
  set other_count [expr {[llength $coordinates] - $reserved_count}]
  report covered/$layer_name [llength $open_tracks] [expr {[llength $open_tracks] ? "tracks not blocked over the whole\
    outline, such as [join [lrange $open_tracks 0 2] {, }] um" : "all $other_count other tracks blocked over the whole outline"}]
}

# layers below the reserved ones are blocked whole
set lower [lrange $routing_layers 0 [expr {[lsearch -exact $routing_layers [lindex $reserved_layers 0]] - 1}]]
set unblocked {}
foreach layer_name $lower {
  set whole 0
  foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [lindex $outline 0] && $y0 <= [lindex $outline 1] && $x1 >= [lindex $outline 2] && $y1 >= [lindex $outline 3]} {
      set whole 1
    }
  }
  if {!$whole} {
    lappend unblocked $layer_name
  }
}
report lower_layers [llength $unblocked] [expr {[llength $unblocked] ? "not blocked over the whole outline:\
  [join $unblocked {, }]" : "[join $lower {, }] blocked over the whole outline"}]

# supply pins
set missing {}
set counts {}
foreach pin {VDD VSS} {
  set count [expr {[dict exists $supply_shapes $pin] ? [llength [dict get $supply_shapes $pin]] : 0}]
  if {$count == 0} {
    lappend missing $pin
  }
  lappend counts "$pin $count"
}
report supply_pins [llength $missing] "shapes on $supply_pin_layer: [join $counts {, }]"

if {$failures > 0} {
  puts "abstract check: $failures failed"
  exit 1
}
puts "abstract check: all passed"
