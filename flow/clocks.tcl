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
