set stage_input 6_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir clocks.tcl]
pad_dense_cells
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
# below the trunk layers a trunk may hold the landings of via stacks and the ways into its pins, metal within
# clock_access_tracks tracks of one of its pins; a net with longer wire there is routed again
set trunk_low [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set trunk_nets {}
dict for {net kind} [clock_network [clock_source_nets]] {
  if {$kind ne "trunk" || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  set decoder [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $decoder [$net getWire]
  set stray 0
  while {!$stray && [odb::dbWireShapeItr_next $decoder $shape]} {
    if {[$shape isVia] || [odb::dbWireShapeItr_isPatch $decoder]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] >= $trunk_low} {
      continue
    }
    set reach [expr {$clock_access_tracks * [$layer getPitch]}]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {max($x1 - $x0, $y1 - $y0) <= $reach} {
      continue
    }
    set stray 1
    foreach box $pins {
      if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach &&
          $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
        set stray 0
        break
      }
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $decoder
  if {$stray} {
    lappend trunk_nets $net
  }
}
puts "eco: [llength $trunk_nets] trunk nets with wire below $clock_trunk_layers are routed again"
foreach net $trunk_nets {
  if {$net ni $nets} {
    lappend nets $net
  }
}

remove_fillers
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $reports 6_eco_drc.rpt] -verbose 1
filler_placement $filler_cells
global_connect
check_placement

set violations [detailed_route -check_only -output_drc [file join $reports 6_eco_drc_check.rpt]]
puts "eco: $violations routing violations left"
write_db [file join $layout_dir 6_eco.odb]
