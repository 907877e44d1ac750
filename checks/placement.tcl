set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

# targets of the plan that the flow's settings do not carry
set utilization_limit 0.62
set aspect_range {4.5 5.5}
set slvt_limit 0.28
set pin_sides {
  top    {enq_* core_clk core_rst_n}
  bottom {grant_* pause_*}
  left   {ring_* scan_*}
}

if {[info exists ::env(PRQ_CHECK_INPUT)]} {
  set input $::env(PRQ_CHECK_INPUT)
} else {
  set input [file join $::env(PRQ_BUILD) layout 3_place.odb]
}
set items all
if {[info exists ::env(PRQ_CHECK_ITEMS)]} {
  set items $::env(PRQ_CHECK_ITEMS)
}

set failures 0
proc report {item passed detail} {
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc wanted {item} {
  return [expr {$::items eq "all" || [lsearch -exact $::items $item] >= 0}]
}

# design
foreach flavour $threshold_flavours {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                    OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                    SEQ_${flavour}_SS_nldm_220123.lib] {
    read_liberty [file join $platform lib NLDM asap7sc7p5t_$name]
  }
}
read_liberty [file join $platform lib NLDM $macro_master.lib]
if {![file exists $input]} {
  puts "FAIL input                     $input does not exist"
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
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}

# utilization and outline
if {[wanted utilization]} {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  report utilization [expr {$utilization <= $utilization_limit && [llength $cells] > 0}] \
    [format "%.1f%% of %.1f um2 (cells, taps and macros), limit %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $utilization_limit}]]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  report outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "core %.2f x %.2f um, %.2f:1" [um [$core dx]] [um [$core dy]] $aspect]
}

if {[wanted slvt]} {
  set logic 0
  set slvt 0
  foreach inst $cells {
    if {![is_filler [$inst getMaster]]} {
      incr logic
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  report slvt_share [expr {$logic > 0 && $slvt <= $slvt_limit * $logic}] \
    [format "%d of %d cells (%.1f%%), limit %.0f%%" $slvt $logic [expr {$logic ? 100.0 * $slvt / $logic : 0}] [expr {100 * $slvt_limit}]]
}

# macros by bank, flush north, QS mirrored and PK as drawn, pin edges facing across the channel
set bank_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank\D*?(\d+)} $name -> bank]} {
    continue
  }
  dict for {role words} $macro_roles {
    if {[regexp -nocase "(^|\[^a-z\])([join $words |])(\[^a-z\]|$)" $name]} {
      dict set bank_macros [scan $bank %d] $role $inst
    }
  }
}
set banks [lsort -integer [dict keys $bank_macros]]
set bank_count [llength $banks]
set centre_span {}
if {$bank_count >= 2 && [dict exists $bank_macros [expr {$bank_count / 2 - 1}] pk] && [dict exists $bank_macros [expr {$bank_count / 2}] qs]} {
  set centre_span [list [[[dict get $bank_macros [expr {$bank_count / 2 - 1}] pk] getBBox] xMax] \
                        [[[dict get $bank_macros [expr {$bank_count / 2}] qs] getBBox] xMin]]
}

if {[wanted macros]} {
  set misses {}
  if {[llength $macros] == 0 || [llength $macros] != 2 * $bank_count} {
    lappend misses "[llength $macros] macros for $bank_count banks"
  }
  set previous_east ""
  foreach bank $banks {
    if {[dict size [dict get $bank_macros $bank]] != 2} {
      lappend misses "bank $bank lacks a macro"
      continue
    }
    set qs [dict get $bank_macros $bank qs]
    set pk [dict get $bank_macros $bank pk]
    foreach {inst orient} [list $qs MY $pk R0] {
      if {[$inst getOrient] ne $orient} {
        lappend misses "[$inst getName] is [$inst getOrient], not $orient"
      }
      if {[[$inst getBBox] yMax] != [$core yMax]} {
        lappend misses "[$inst getName] is not flush with the north core edge"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misses "[$inst getName] is [$inst getPlacementStatus]"
      }
    }
    if {[[$qs getBBox] xMax] >= [[$pk getBBox] xMin]} {
      lappend misses "bank $bank: QS is not west of PK"
    }
    if {$previous_east ne "" && [[$qs getBBox] xMin] < $previous_east} {
      lappend misses "bank $bank is not east of bank [expr {$bank - 1}]"
    }
    set previous_east [[$pk getBBox] xMax]
  }
  # with an odd bank count the slot stands half a bank pitch west of the middle, so the middle may lie up to that
  # far east of it
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set east_allowance 0
  if {$bank_count % 2 == 1 && $bank_count > 1} {
    set west_qs [[[dict get $bank_macros 0 qs] getBBox] xMin]
    set next_qs [[[dict get $bank_macros 1 qs] getBBox] xMin]
    set east_allowance [expr {($next_qs - $west_qs) / 2}]
  }
  if {$centre_span eq "" || $middle < [lindex $centre_span 0] || $middle > [lindex $centre_span 1] + $east_allowance} {
    lappend misses "the core's middle is not in the slot between bank [expr {$bank_count / 2 - 1}] and bank [expr {$bank_count / 2}]"
  }
  report macros [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$bank_count banks of QS (MY) and PK (R0) flush north, centre slot between banks [expr {$bank_count / 2 - 1}] and [expr {$bank_count / 2}]"}]
}

# keep-outs around the macros
if {[wanted keepouts]} {
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [$box yMax]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend intruders "[$inst getName] at [box_text $cell]"
      }
    }
  }
  report keepouts [expr {[llength $intruders] == 0 && [llength $macros] > 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a macro keep-out: [join [lrange $intruders 0 2] {; }]" : "no cell within $macro_halo_x um (x) or $macro_halo_y um (y) of [llength $macros] macros"}]
}

# reserved tracks
proc track_coordinates {layer} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

proc reserved_index {layer coordinate} {
  return [lsearch -exact -integer -sorted [track_coordinates $layer] $coordinate]
}

if {[wanted reserved]} {
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {$horizontal && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict set covered [expr {([$box yMin] + [$box yMax]) / 2}] 1
      } elseif {!$horizontal && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
    set tracks [track_coordinates $layer]
    set reserved {}
    set missing {}
    for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
      lappend reserved [lindex $tracks $index]
      if {![dict exists $covered [lindex $tracks $index]]} {
        lappend missing [um [lindex $tracks $index]]
      }
    }

    # the grid's via pads on the layer keep the layer's spacing to every reserved track
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set shapes 0
    set close {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          set boxes [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
          foreach box $boxes {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            incr shapes
            lassign [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}] low high
            set below [lsearch -sorted -integer -bisect $reserved $high]
            foreach index [list $below [expr {$below + 1}]] {
              if {$index < 0 || $index >= [llength $reserved]} {
                continue
              }
              set track [lindex $reserved $index]
              if {$high > $track - $keep && $low < $track + $keep} {
                lappend close "[$net getName] at [box_text $box]"
              }
            }
          }
        }
      }
    }
    set passed [expr {[llength $reserved] > 0 && [llength $missing] == 0 && [llength $close] == 0}]
    if {[llength $missing] > 0} {
      set detail "[llength $missing] of [llength $reserved] reserved tracks open, first at [lrange $missing 0 2] um"
    } elseif {[llength $close] > 0} {
      set detail "[llength $close] supply shapes within spacing of a reserved track: [join [lrange $close 0 2] {; }]"
    } else {
      set detail "[llength $reserved] tracks (one in $reserved_period) obstructed across the outline, $shapes supply shapes clear of them"
    }
    report "reserved $layer_name" $passed $detail
  }
}

# pins by edge
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc pin_edge {box} {
  set distances [list left [expr {[$box xMin] - [$::die xMin]}] right [expr {[$::die xMax] - [$box xMax]}] \
                      bottom [expr {[$box yMin] - [$::die yMin]}] top [expr {[$::die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

if {[wanted pins]} {
  set misses {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misses "$name has no pin"
      continue
    }
    set side ""
    dict for {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set edge [pin_edge $box]
    if {$side eq "" || $edge ne $side} {
      lappend misses "$name on the $edge edge, wanted [expr {$side eq {} ? {none} : $side}]"
    } elseif {$side in {top bottom} && $name ne "core_clk" && $centre_span ne ""
              && ([$box xMin] < [lindex $centre_span 0] || [$box xMax] > [lindex $centre_span 1])} {
      lappend misses "$name at x [um [$box xMin]] is outside the centre slot"
    }
  }
  set clock_box [pin_box [$block findBTerm core_clk]]
  if {$clock_box ne ""} {
    set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
    if {$offset > 2 * $reserved_period * [[$tech findLayer $core_clock_layer] getPitch]} {
      lappend misses "core_clk is [um $offset] um from the north mid-edge"
    }
    if {[[$clock_box getTechLayer] getName] ne $core_clock_layer} {
      lappend misses "core_clk is on [[$clock_box getTechLayer] getName], not $core_clock_layer"
    }
  }
  set ring_box [pin_box [$block findBTerm ring_clk]]
  if {$ring_box ne ""} {
    set layer [$ring_box getTechLayer]
    set index [reserved_index $layer [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]
    if {[$layer getName] ne $ring_clock_layer || $index < 0 || $index % $reserved_period == 0} {
      lappend misses "ring_clk is on [$layer getName] track $index, not on a free $ring_clock_layer track"
    }
  }
  report pins [expr {[llength $misses] == 0 && $signal_pins > 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$signal_pins signal pins on their edges, core_clk at the north mid-edge, ring_clk between reserved tracks"}]
}

# routing layers
if {[wanted layers]} {
  set misses {}
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  lassign [split $signal_layers -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    lappend misses "signal layers $signal_layers reach above $top_signal_layer"
  }
  if {$clock_trunk_layers ne "M5-M7"} {
    lappend misses "clock trunk layers are $clock_trunk_layers, not M5-M7"
  }
  if {[file extension $input] ne ".def"} {
    if {[$block getMaxRoutingLayer] > $top_level} {
      lappend misses "the database routes signals up to level [$block getMaxRoutingLayer]"
    }
    if {[$block getMinLayerForClock] != 5 || [$block getMaxLayerForClock] != 7} {
      lappend misses "the database routes clock trunks on levels [$block getMinLayerForClock] to [$block getMaxLayerForClock]"
    }
  }
  foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box eq ""} {
      continue
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend misses "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    } elseif {$level > $top_level} {
      lappend misses "[$bterm getName] pin on [[$box getTechLayer] getName]"
    }
  }
  set routed 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer_name [[$shape getTechLayer] getName]
        if {$supply && $layer_name in $reserved_layers} {
          lappend misses "[$net getName] strap on $layer_name"
          break
        }
      }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed > 0} {
    lappend misses "$routed signal nets are routed, and this check does not judge wire layers"
  }
  report layers [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "signals $signal_layers (top $top_signal_layer), clock trunks $clock_trunk_layers, supply pins on $supply_pin_layer, no straps on $reserved_layers"}]
}

# padding of cells with many signal pins
if {[wanted padding]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst $cells {
    set master [$inst getMaster]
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
    for {set index 1} {$index < [llength $row]} {incr index} {
      lassign [lindex $row [expr {$index - 1}]] - west_end west_padded west_name
      lassign [lindex $row $index] east_start - east_padded east_name
      if {($west_padded || $east_padded) && $east_start - $west_end < $padding_sites * $site_width} {
        lappend tight "$west_name and $east_name"
      }
    }
    foreach entry $row {
      incr padded [lindex $entry 2]
    }
  }
  report padding [expr {[llength $tight] == 0 && $padded > 0}] \
    [expr {[llength $tight] ? "[llength $tight] pairs closer than $padding_sites site: [join [lrange $tight 0 2] {; }]" : "$padded cells with $padding_pin_count or more signal pins keep $padding_sites site free each side"}]
}

# scan chains
proc single_io_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [[$inst getMaster] getMTerms] {
    switch [$iterm getIoType] {
      INPUT {if {[$iterm getSigType] ni {POWER GROUND}} {incr inputs}}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# scan inputs of flops and ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[single_io_cell $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && ([[$candidate getMTerm] getSigType] eq "CLOCK" || [single_io_cell $driver])} {
        set next $candidate
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc flop_clock {inst} {
  return [clock_root [$inst findITerm CLK]]
}

# reset synchronizer stages, the first reading a reset port alone and each later one the stage before it alone
proc reset_sync_stages {} {
  set stages {}
  set sources [get_ports $::reset_ports]
  for {set stage 0} {$stage < $::reset_sync_stages} {incr stage} {
    set next {}
    foreach source $sources {
      foreach pin [get_fanout -from $source -endpoints_only] {
        if {[get_name $pin] eq "D" && [llength [get_fanin -to $pin -startpoints_only]] == 1} {
          dict set stages [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
          lappend next [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        }
      }
    }
    set sources $next
  }
  return $stages
}

# a flop whose data comes from a register of another clock
proc captures_other_clock {inst clock} {
  set pin [get_pins "[$inst getName]/D"]
  foreach start [get_fanin -to $pin -startpoints_only] {
    set cells [get_cells -of_objects $start]
    if {[llength $cells] == 0 || [get_property $start direction] ne "input"} {
      continue
    }
    set source [sta::sta_to_db_inst $cells]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_root $clock_pin] ne $clock} {
      return 1
    }
  }
  return 0
}

if {[wanted chains]} {
  set chain_count [expr {$scan_core_chains + $scan_ring_chains}]
  set reset_flops [reset_sync_stages]
  set on_chain {}
  set misses {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $scan_core_chains ? "core_clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend misses "chain $chain has no scan_in"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended 0
    while {1} {
      set flops {}
      set ports {}
      foreach target [reached $net] {
        lassign $target kind object
        if {$kind eq "flop"} {
          lappend flops $object
        } else {
          lappend ports $object
        }
      }
      if {[llength $flops] == 0} {
        set ended [expr {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0 && $length > 0}]
        break
      }
      if {[llength $flops] > 1} {
        lappend misses "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $on_chain $flop]} {
        lappend misses "chain $chain meets [$flop getName] a second time"
        break
      }
      dict set on_chain $flop $chain
      if {[flop_clock $flop] ne $clock} {
        lappend misses "chain $chain ($clock) holds [$flop getName] of [flop_clock $flop]"
      }
      if {[dict exists $reset_flops $flop]} {
        lappend misses "chain $chain holds the reset synchronizer flop [$flop getName]"
      }
      incr length
      set last $flop
      set net [output_net $flop]
    }
    if {!$ended} {
      lappend misses "chain $chain does not end at scan_out\[$chain\]"
    } elseif {[captures_other_clock $last $clock]} {
      lappend misses "chain $chain ends on [$last getName], which captures from another clock"
    }
    lappend lengths $length
  }
  set scan_flops 0
  set loose {}
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
      if {![dict exists $on_chain $inst]} {
        lappend loose [$inst getName]
      }
    }
  }
  if {[llength $loose] > 0} {
    lappend misses "[llength $loose] scan flops on no chain, such as [lindex $loose 0]"
  }
  foreach flop [dict keys $reset_flops] {
    if {[[$flop getMaster] findMTerm SI] ne "NULL"} {
      lappend misses "reset synchronizer flop [$flop getName] is a scan flop"
    }
  }
  if {[dict size $reset_flops] == 0} {
    lappend misses "no reset synchronizer found behind $reset_ports"
  }
  report chains [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$chain_count chains ($scan_core_chains core_clk, $scan_ring_chains ring_clk) of [join $lengths /] flops cover all $scan_flops scan flops, [dict size $reset_flops] reset synchronizer flops kept off"}]

  set unreached 0
  set scan_enable [[$block findBTerm scan_en] getNet]
  set enable_tree {}
  set nets [list $scan_enable]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set enable_tree $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [single_io_cell [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL" && ![dict exists $enable_tree $next]} {
          lappend nets $next
        }
      }
    }
  }
  foreach flop [dict keys $on_chain] {
    set se [$flop findITerm SE]
    if {[$se getNet] eq "NULL" || ![dict exists $enable_tree [$se getNet]]} {
      incr unreached
    }
  }
  report scan_enable [expr {$unreached == 0 && [dict size $on_chain] > 0}] \
    "$unreached of [dict size $on_chain] chained flops without scan_en at SE, [expr {[dict size $enable_tree] - 1}] buffered nets in its tree"
}

if {$failures > 0} {
  puts "placement checks: $failures failed"
  exit 1
}
puts "placement checks: all passed"
