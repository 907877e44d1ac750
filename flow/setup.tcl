set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set build_dir $::env(PRQ_BUILD)
set layout_dir [file join $build_dir layout]
file mkdir $layout_dir
set_thread_count $::env(PRQ_THREADS)

# libraries by corner
# placement times the slow corner alone, and the stages from the clock tree on load the fast corner for hold
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set tag [dict get $corner_tags $corner]
  foreach flavour $threshold_flavours {
    foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                      OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option [file join $platform lib NLDM asap7sc7p5t_$name]
    }
  }
  # the register file has a typical view only, which serves both corners
  read_liberty {*}$corner_option [file join $platform lib NLDM $macro_master.lib]
}

# design, from the netlist or from the last stage
if {[info exists stage_input]} {
  read_db [file join $layout_dir $stage_input]
} else {
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach suffix {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
  }
  read_lef [file join $platform lef $macro_master.lef]
  read_verilog [file join $build_dir synth prq.v]
  link_design prq
}

# constraints
# a warning while reading them, such as a name that matches nothing, stops the flow. With the tree built the
# reading also times the clock network, which reports the fast libraries' missing XOR arcs (STA-1122); those are
# about the libraries, not the constraints.
with_output_to_variable sdc_messages {read_sdc $::env(PRQ_SDC)}
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING (?!STA-1122)|ERROR)} $sdc_messages]} {
  error "the constraints in $::env(PRQ_SDC) do not read cleanly"
}

# wire estimates
# clock wires are estimated on M5, where the trunks run, in place of the platform's average
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# routing violations
# the router's check returns nothing, so its violations are counted in the report that it writes
proc routing_violations {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# padding for cells with many signal pins
# padding is not saved in the database, so every stage that places cells calls this
proc pad_dense_cells {} {
  set padded_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= $::padding_pin_count} {
        lappend padded_masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded_masters -left $::padding_sites -right $::padding_sites
  puts "padding: $::padding_sites site each side of [llength $padded_masters] masters with $::padding_pin_count or more signal pins"
}

# worst slack and total negative slack of setup and hold at each corner, in ps
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%s, %s corner: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $stage [$scene name] {*}$figures]
  }
}
