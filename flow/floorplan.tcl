source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir scan.tcl]

set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc on_site_grid {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline from the area with scan flops
# the reset synchronizer flops stay plain, every other flop counts at the area of its scan twin
set kept_flops [reset_sync_flops]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && [lsearch -exact $kept_flops $inst] < 0} {
    set master [$db findMaster $twin]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# rows come in steps of eight so that the top of the core, and the macros flush with it, sit on the M4 track grid
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set row_step [expr {$row_multiple * $row_height}]
set rows [expr {$row_multiple * round(sqrt($core_target / $core_aspect) / $row_step)}]
set sites [expr {round($core_target / ($rows * $row_height) / $site_width)}]

# the outline is fixed at the RTL freeze, and the area above only reports what it would be now
if {[info exists core_rows]} {
  puts [format "floorplan: the area gives %d rows of %d sites, the fixed outline %d rows of %d sites (%.1f%%)" \
          $rows $sites $core_rows $core_sites \
          [expr {100 * ($cell_area + $macro_area) / ($core_rows * $row_height * $core_sites * $site_width)}]]
  set rows $core_rows
  set sites $core_sites
}
set core_urx [expr {$core_margin + $sites * $site_width}]
set core_ury [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury]
source [file join $platform openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um (%d rows, %d sites)" \
        $cell_area $macro_area $core_width $core_height $rows $sites]

swap_scan_flops $block $kept_flops

# reserved tracks
# every fourth track of M6 and M7 is obstructed over the whole outline for chip nets crossing the block
proc track_coordinates {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# the track nearest to a point, of those whose index modulo the reservation period is phase
proc free_track {layer_name target_um {phase 2}} {
  set best ""
  set index 0
  foreach coordinate [track_coordinates $layer_name] {
    if {$index % $::reserved_period == $phase} {
      if {$best eq "" || abs([um $coordinate] - $target_um) < abs([um $best] - $target_um)} {
        set best $coordinate
      }
    }
    incr index
  }
  return [um $best]
}

foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set index 0
  foreach coordinate [track_coordinates $layer_name] {
    if {$index % $reserved_period == 0} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$coordinate - $half}] [$die yMin] [expr {$coordinate + $half}] [$die yMax]
      }
    }
    incr index
  }
}
puts "floorplan: [llength [$block getObstructions]] reserved-track obstructions on $reserved_layers"

# macros by bank and role
# the bank number and the role come from the instance path, the level named by one of the role's words
proc macro_role {name} {
  dict for {role words} $::macro_roles {
    if {[regexp -nocase "(^|\[^a-z\])([join $words |])(\[^a-z\]|$)" $name]} {
      return $role
    }
  }
  return ""
}

set bank_macros {}
set bank_prefix {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp -indices {bank\D*?(\d+)} $name match number]} {
    error "macro $name belongs to no bank"
  }
  set bank [scan [string range $name {*}$number] %d]
  set role [macro_role $name]
  if {$role eq ""} {
    error "macro $name is neither QS nor PK"
  }
  if {[dict exists $bank_macros $bank $role]} {
    error "bank $bank has two $role macros"
  }
  dict set bank_macros $bank $role $inst
  regexp {^[^./]*[./]} [string range $name [expr {[lindex $match 1] + 1}] end] level_end
  dict set bank_prefix $bank "[string range $name 0 [lindex $match 1]]$level_end"
}
set banks [lsort -integer [dict keys $bank_macros]]
set bank_count [llength $banks]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {[lindex $banks $bank] != $bank || [dict size [dict get $bank_macros $bank]] != 2} {
    error "banks $banks are not numbered from 0 with a QS and a PK macro each"
  }
}

# slot widths
# the centre slot gets the width that gives it the banks' cell density, the ring node a fixed slot at the west end
set bank_cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach prefix [dict values $bank_prefix] {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      set bank_cell_area [expr {$bank_cell_area + [master_area [$inst getMaster]]}]
      break
    }
  }
}
set macro [$db findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
set keepout [expr {($macro_width + 2 * $macro_halo_x) * ($macro_height + $macro_halo_y)}]
set free_area [expr {($core_width - $ring_slot_width) * $core_height - 2 * $bank_count * $keepout}]
set density [expr {$cell_area / $free_area}]
set centre_width [on_site_grid [expr {($cell_area - $bank_cell_area) / $density / $core_height}]]
set bank_pitch [expr {($core_width - $ring_slot_width - $centre_width) / $bank_count}]
set centre_llx [expr {$core_llx + $ring_slot_width + $bank_count / 2 * $bank_pitch}]
set centre_urx [expr {$centre_llx + $centre_width}]
puts [format "floorplan: bank cells %.1f um2, centre cells %.1f um2, bank pitch %.2f um, centre slot %.2f um at x %.2f" \
        $bank_cell_area [expr {$cell_area - $bank_cell_area}] $bank_pitch $centre_width $centre_llx]

# macros flush north, QS mirrored and PK as drawn, so that their pin edges face across the bank channel
# each macro is shifted to where its M4 supply pins start half a step from an M5 strap, so that every strap
# over it lands its vias on whole pins
set strap_origin [free_track M7 [expr {$core_llx + 1.0}]]
set strap_step [expr {$m5_pitch / 2}]
set supply_pin [lindex [[$macro findMTerm VDD] getMPins] 0]
set supply_inset [um [[lindex [$supply_pin getGeometry] 0] xMin]]
proc on_strap_phase {x} {
  set phase [expr {$::strap_origin + $::strap_step / 2 - $::supply_inset}]
  return [expr {$phase + round(($x - $phase) / $::strap_step) * $::strap_step}]
}
# banks meet back to back, and the gap between them is aimed so that their keep-outs still overlap after the
# shift, leaving no sliver of rows there
set bank_gap [expr {2 * $macro_halo_x - $strap_step}]
set macro_y [expr {$core_ury - $macro_height}]

# pin columns against the M3 and M5 tracks
# in run 04 every macro had its pin column 16 nm east of an M5 track, and the two QS macros with the column 31 nm
# east of an M3 track were reached through M5 with M4 patches against the ends of their supply pins; the QS at 7 or
# 19 nm and the PK at 7, 19 or 31 nm routed clean. Each macro is put at the position nearest to its strap phase
# that gives its pin column such phases, within macro_phase_reach of it.
set signal_pin_x ""
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set signal_pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    break
  }
}
proc track_origin_pitch {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set origin [lindex [lsort -integer [[$::block findTrackGrid $layer] getGridX]] 0]
  return [list $origin [$layer getPitch]]
}
lassign [track_origin_pitch M3] m3_origin m3_pitch
lassign [track_origin_pitch M5] m5_origin m5_pitch_dbu
set nm [expr {$dbu / 1000}]
proc pin_column_phases {x role} {
  set column [expr {$role eq "qs" ? $x + [$::macro getWidth] - $::signal_pin_x : $x + $::signal_pin_x}]
  return [list [expr {(($column - $::m5_origin) % $::m5_pitch_dbu) / $::nm}] \
               [expr {(($column - $::m3_origin) % $::m3_pitch) / $::nm}]]
}
proc on_pin_phase {x_um role} {
  set ideal [expr {round($x_um * $::dbu / $::nm) * $::nm}]
  set reach [expr {round($::macro_phase_reach * $::dbu)}]
  for {set offset 0} {$offset <= $reach} {incr offset $::nm} {
    foreach x [list [expr {$ideal + $offset}] [expr {$ideal - $offset}]] {
      lassign [pin_column_phases $x $role] m5_phase m3_phase
      if {$m5_phase == $::pin_m5_phase && $m3_phase in [dict get $::pin_m3_phases $role]} {
        return [um $x]
      }
    }
  }
  error "no $role position within $::macro_phase_reach um of x $x_um gives its pin column the M5 phase $::pin_m5_phase nm and an M3 phase of [dict get $::pin_m3_phases $role] nm"
}

foreach bank $banks {
  set bank_llx [expr {$core_llx + $ring_slot_width + $bank * $bank_pitch}]
  if {$bank >= $bank_count / 2} {
    set bank_llx [expr {$bank_llx + $centre_width}]
  }
  set qs_x [on_pin_phase [on_strap_phase [expr {$bank_llx + $bank_gap / 2}]] qs]
  set pk_x [on_pin_phase [on_strap_phase [expr {$bank_llx + $bank_pitch - $bank_gap / 2 - $macro_width}]] pk]
  place_macro -macro_name [[dict get $bank_macros $bank qs] getName] -location [list $qs_x $macro_y] -orientation MY -exact
  place_macro -macro_name [[dict get $bank_macros $bank pk] getName] -location [list $pk_x $macro_y] -orientation R0 -exact
}
foreach bank $banks {
  foreach role {qs pk} {
    set inst [dict get $bank_macros $bank $role]
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
      error "macro [$inst getName] ends at y [um [$box yMax]], not flush with the core top at $core_ury"
    }
    puts [format "floorplan: bank %d %s at x %.3f %s" $bank $role [um [$box xMin]] [$inst getOrient]]
  }
}

# keep-outs
# placement blockages hold the placer off the macros' halos, which also have no rows after the taps are placed
foreach bank $banks {
  foreach role {qs pk} {
    set box [[dict get $bank_macros $bank $role] getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - $macro_halo_x}] [expr {[um [$box yMin]] - $macro_halo_y}] \
                                  [expr {[um [$box xMax]] + $macro_halo_x}] [um [$box yMax]]]
  }
}

# taps, with the macro keep-outs cut out of the rows
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

pad_dense_cells

source [file join $flow_dir pdn.tcl]
source [file join $flow_dir pins.tcl]
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [file join $layout_dir 1_floorplan.odb]
