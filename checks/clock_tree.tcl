set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

# targets of the specification
set skew_limit 80
set insertion_limit 350

if {[info exists ::env(PRQ_CHECK_INPUT)]} {
  set input $::env(PRQ_CHECK_INPUT)
} else {
  set input [file join $::env(PRQ_BUILD) layout 7_final.odb]
}
set sdc [file join $root constraints prq_func.sdc]
if {[info exists ::env(PRQ_CHECK_SDC)]} {
  set sdc $::env(PRQ_CHECK_SDC)
}

# libraries at both corners
define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach flavour $threshold_flavours {
    foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                      OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner [file join $platform lib NLDM asap7sc7p5t_$name]
    }
  }
  read_liberty -corner $corner [file join $platform lib NLDM $macro_master.lib]
}

if {![file exists $input]} {
  puts "FAIL input          $input does not exist"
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
set block [ord::get_db_block]

# clocks from the constraints, propagated through the built tree without derates, so that skew is the tree's own
# the constraints are read as before the tree, which leaves out the port budgets that this check does not need
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source [file join $platform setRC.tcl]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file [file join $platform rcx_patterns.rules]
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

set failures 0
proc report {item passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

# register clock pins, leaving out macros and clock gates
proc is_register {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {![get_property $lib_cell is_clock_gate] && ![get_property $lib_cell is_memory] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]}]
}

proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {max($early, $late)}]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[is_register [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    report "$name" 0 "no register clock pins"
    continue
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set earliest ""
    set latest ""
    set unclocked 0
    foreach pin $pins {
      set arrival [rise_arrival $pin $corner]
      if {$arrival eq ""} {
        incr unclocked
        continue
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {$unclocked > 0 || $latest eq ""} {
      report "$name/$corner" 0 "$unclocked of [llength $pins] register clock pins have no clock arrival"
      continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    report "skew/$name/$corner" [expr {$skew <= $skew_limit}] \
      [format "%.1f ps over %d registers, limit %d ps (earliest %.1f ps at %s, latest %.1f ps at %s)" \
         $skew [llength $pins] $skew_limit {*}$earliest {*}$latest]
    report "insertion/$name/$corner" [expr {[lindex $latest 0] <= $insertion_limit}] \
      [format "%.1f ps, limit %d ps (at %s)" {*}[lrange $latest 0 0] $insertion_limit [lindex $latest 1]]
  }
}

if {$failures > 0} {
  puts "clock tree checks: $failures failed"
  exit 1
}
puts "clock tree checks: all passed"
