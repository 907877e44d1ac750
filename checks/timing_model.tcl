set handoff_corners [list $::env(PRQ_HANDOFF_CORNER)]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow handoff_setup.tcl]

set corner [lindex $handoff_corners 0]
set model_path [file join $handoff_dir prq_$corner.lib]
if {[info exists ::env(PRQ_TIMING_MODEL)]} {
  set model_path $::env(PRQ_TIMING_MODEL)
}
set sdc_path $::env(PRQ_SDC)

# tolerance in ps
# 5 ps is below the 8 ps hold uncertainty and a quarter of the flow's 20 ps hold margin, so a model within it
# cannot hide a hold miss at the top that the margin would have covered. Reading the model's sparse load axes
# costs about 1 ps.
set tolerance 5.0
set input_patterns {enq_* pause_* ring_in_* grant_ready}
set output_patterns {enq_ready grant_* ring_out_*}
if {[info exists ::env(PRQ_MODEL_PORTS)]} {
  set input_patterns $::env(PRQ_MODEL_PORTS)
  set output_patterns $::env(PRQ_MODEL_PORTS)
}

# liberty tables
# the writer puts one table on a line group of its own, so a line scan is enough. Each arc is kept as
# {pin related type early edge} -> {template values}, early being 1 in the groups that carry an sdf_cond.
set templates {}
set arcs {}
set pin_capacitance {}
set source [open $model_path]
set state ""
while {[gets $source line] >= 0} {
  if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    set state template
  } elseif {$state eq "template" && [regexp {variable_(\d)\s*:\s*(\w+)} $line -> index variable]} {
    dict set templates $template variable_$index $variable
  } elseif {$state eq "template" && [regexp {index_(\d)\("([^"]*)"\)} $line -> index values]} {
    dict set templates $template index_$index [split $values ,]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set state pin
  } elseif {$state eq "pin" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance]} {
    dict set pin_capacitance $pin $capacitance
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set timing_type ""
    set early 0
    set state timing
  } elseif {$state eq "timing" && [regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {$state eq "timing" && [regexp {timing_type\s*:\s*(\w+)} $line -> timing_type]} {
  } elseif {$state eq "timing" && [regexp {sdf_cond\s*:} $line]} {
    set early 1
  } elseif {$state eq "timing" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)|^\s*cell_(rise|fall)\((\w+)\)} $line -> \
             constraint_edge constraint_template delay_edge delay_template]} {
    set edge [expr {$constraint_edge ne "" ? $constraint_edge : $delay_edge}]
    set template [expr {$constraint_template ne "" ? $constraint_template : $delay_template}]
    set rows {}
    set state table
  } elseif {$state eq "table"} {
    foreach row [regexp -all -inline {"[^"]*"} $line] {
      lappend rows [split [string trim $row {"}] ,]
    }
    if {[regexp {\);} $line]} {
      dict set arcs [list $pin $related $timing_type $early $edge] [list $template $rows]
      set state timing
    }
  }
}
close $source

# linear interpolation on one axis, extrapolated past the ends as a timer does
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set index 0
  while {$index < $last - 1 && $x > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc table_value {template rows point} {
  set variables [dict get $::templates $template]
  set axis_1 [dict get $variables index_1]
  set x1 [dict get $point [dict get $variables variable_1]]
  if {![dict exists $variables index_2]} {
    return [interpolate $axis_1 [lindex $rows 0] $x1]
  }
  set axis_2 [dict get $variables index_2]
  set x2 [dict get $point [dict get $variables variable_2]]
  set column {}
  foreach row $rows {
    lappend column [interpolate $axis_2 $row $x2]
  }
  return [interpolate $axis_1 $column $x1]
}

# the block at the same corner
# the model stands for the block alone, so the port budgets become zero against the related clock and the clock
# uncertainty, which the top sets for its own clocks, is taken out. Drivers are absent from these constraints, so
# every table is read at zero transition. The load axis of a delay table starts at the pin's own capacitance, so it
# is read at the constraints' output load plus that capacitance, as a timer loads the pin.
read_constraints $sdc_path
set sdc_file [open $sdc_path]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $sdc_text -> output_load]} {
  error "timing model check: $sdc_path sets no load on all outputs"
}

# derates
# the model's delay arcs come without the constraints' cell derates, which the top applies to the instance as to
# any cell, while its setup and hold values already hold them. The delay tables are therefore scaled by the
# design-wide cell derates before they are compared.
set derates {}
foreach when {early late} {
  if {![regexp -line "^\\s*set_timing_derate\\s+-$when\\s+(\\S+)\\s+-cell_delay\\s*\$" $sdc_text -> factor]} {
    error "timing model check: $sdc_path sets no design-wide $when cell derate"
  }
  dict set derates $when $factor
}
set_clock_uncertainty 0 [all_clocks]

set inputs [get_ports -quiet $input_patterns -filter "direction == input"]
set outputs [get_ports -quiet $output_patterns -filter "direction == output"]

# zero budgets against each port's own clock
set port_clock {}
foreach port [concat $inputs $outputs] {
  set clocks [get_property $port clock_domains]
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_name [lindex $clocks 0]]
  dict set port_clock [get_name $port] $name
  if {[get_property $port direction] eq "input"} {
    with_output_to_variable ignored {unset_input_delay -clock $name $port}
    set_input_delay 0 -clock $name $port
  } else {
    with_output_to_variable ignored {unset_output_delay -clock $name $port}
    set_output_delay 0 -clock $name $port
  }
}

# the block's value of one arc, or "" where it has no such path
proc block_value {port clock type early edge} {
  set capture [get_clocks $clock]
  if {$type in {setup_rising hold_rising}} {
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from $port -to $capture -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      return ""
    }
    return [expr {$type eq "setup_rising" ? [get_property $capture period] - $worst : -$worst}]
  }
  set delay [expr {$early ? "min" : "max"}]
  set ends [find_timing_paths -from $capture -${edge}_to $port -path_delay $delay -group_path_count 1 \
              -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set arrival [get_property $end arrival]
    if {$worst eq "" || ($early ? $arrival < $worst : $arrival > $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

# arcs of both sides
# every arc the model holds for a compared port, and every arc the block times there, so that an arc missing on
# either side is reported as well
set compared {}
dict for {key table} $arcs {
  lassign $key pin related type early edge
  if {[dict exists $port_clock $pin]} {
    dict set compared $key $table
  }
}
dict for {pin clock} $port_clock {
  set port [get_ports $pin]
  set types [expr {[get_property $port direction] eq "input" ? {{setup_rising 0} {hold_rising 0}} : {{rising_edge 0} {rising_edge 1}}}]
  foreach type_early $types {
    lassign $type_early type early
    foreach edge {rise fall} {
      set key [list $pin $clock $type $early $edge]
      if {![dict exists $compared $key]} {
        dict set compared $key ""
      }
    }
  }
}

puts [format "%-20s %-8s %-12s %-5s %10s %10s %10s %10s" port clock arc edge table model block difference]
set count 0
set failures 0
set worst_difference 0.0
set worst_arc ""
foreach key [lsort -dictionary [dict keys $compared]] {
  lassign $key pin related type early edge
  set table [dict get $compared $key]
  set arc [expr {$type eq "rising_edge" ? ($early ? "clock_q_min" : "clock_q_max") : [string map {_rising ""} $type]}]
  set block [block_value [get_ports $pin] $related $type $early $edge]
  if {$table eq "" && $block eq ""} {
    continue
  }
  set model ""
  if {$table ne ""} {
    lassign $table template rows
    set load [expr {$output_load + ([dict exists $pin_capacitance $pin] ? [dict get $pin_capacitance $pin] : 0)}]
    set point [dict create related_pin_transition 0 constrained_pin_transition 0 input_net_transition 0 \
                 total_output_net_capacitance $load]
    set table_model [table_value $template $rows $point]
    set model $table_model
    if {$type eq "rising_edge"} {
      set model [expr {$table_model * [dict get $derates [expr {$early ? "early" : "late"}]]}]
    }
  }
  incr count
  if {$model eq "" || $block eq ""} {
    incr failures
    puts [format "%-20s %-8s %-12s %-5s %10s %10s %10s %10s  FAIL %s" $pin $related $arc $edge \
            [expr {$model eq "" ? "-" : [format %.1f $table_model]}] [expr {$model eq "" ? "-" : [format %.1f $model]}] [expr {$block eq "" ? "-" : [format %.1f $block]}] - \
            [expr {$model eq "" ? "no arc in the model" : "no such path in the block"}]]
    continue
  }
  set difference [expr {$model - $block}]
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : ""}]
  if {$verdict ne ""} {
    incr failures
  }
  if {abs($difference) >= abs($worst_difference)} {
    set worst_difference $difference
    set worst_arc "$pin $arc $edge"
  }
  puts [format "%-20s %-8s %-12s %-5s %10.1f %10.1f %10.1f %10.1f  %s" $pin $related $arc $edge $table_model $model $block \
          $difference $verdict]
}

puts [format "timing model %s: %d arcs compared, worst difference %.1f ps (%s), tolerance %.1f ps, %d failed" \
        $corner $count $worst_difference $worst_arc $tolerance $failures]
if {$count == 0 || $failures > 0} {
  exit 1
}
