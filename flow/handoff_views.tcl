set handoff_dir [lindex $argv 0]

# view, corner, mode, use
set views {
  prq.gds       all   all    "layout of the routed block, the register file macros left empty"
  prq.lef       all   all    "abstract for placement and routing at the top, with every fourth M6 and M7 track open"
  prq.v         all   all    "routed netlist with the scan chains, for timing and simulation at the top"
  prq.spef      all   all    "parasitics of the routed block at the kit's only RC corner"
  prq_SS.lib    SS    func   "timing model at the slow corner, for setup at the top"
  prq_TT.lib    TT    func   "timing model at the typical corner"
  prq_FF.lib    FF    func   "timing model at the fast corner, for hold at the top"
  prq_func.sdc  all   func   "functional constraints of the block, resolved on the final clock tree"
  prq_shift.sdc all   shift  "scan shift constraints of the block, resolved on the final clock tree"
  rule_counts.txt all all    "clock trunk, padding and reserved track counts read from the final database, with the trunk's pin access pieces"
  timing_model_SS.rpt SS func "each model arc against the routed block's own timing"
  timing_model_TT.rpt TT func "each model arc against the routed block's own timing"
  timing_model_FF.rpt FF func "each model arc against the routed block's own timing"
}

set rows {}
foreach {name corner mode use} $views {
  set path [file join $handoff_dir $name]
  if {![file exists $path]} {
    error "views: $path is missing"
  }
  set size [file size $path]
  set shown [expr {$size >= 1000000 ? [format "%.1f MB" [expr {$size / 1e6}]] : [format "%.1f kB" [expr {$size / 1e3}]]}]
  lappend rows [list $name $shown $corner $mode $use]
}

# rule counts, with the trunk pieces that the trunk count exempts as pin access
set counts_file [open [file join $handoff_dir rule_counts.txt]]
set counts {}
foreach entry [split [string trim [read $counts_file]] "\n"] {
  if {![regexp {^(PASS|FAIL) +(\S+) +([0-9]+) +(.*)$} $entry -> verdict item count detail]} {
    error "views: rule_counts.txt holds an unreadable line: $entry"
  }
  set exempt ""
  if {[regexp {([0-9]+) pieces? of ([0-9.]+) um exempt as pin access} $detail -> pieces length]} {
    set exempt "$pieces pieces, $length um"
  } elseif {$item eq "trunk_layers"} {
    error "views: the trunk count gives no pin access pieces"
  }
  lappend counts [list $item $count $verdict $exempt]
}
close $counts_file
set count_widths {4 5 7 20}
foreach row $counts {
  set count_widths [lmap width $count_widths cell $row {expr {max($width, [string length $cell])}}]
}

set widths {4 4 6 4 3}
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] " "]
}
proc line {widths cells} {
  return [string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] " "]]
}

set text "PRQ hand-off views
==================

These views of one PRQ block are written from the final database of the routed layout. The chip places two
instances of the block, and every view serves both.

[rule $widths]
[line $widths {View Size Corner Mode Use}]
[rule $widths]
[join [lmap row $rows {line $widths $row}] "\n"]
[rule $widths]

Rule counts
-----------

The three rule counts are read from the final database (``rule_counts.txt``). Below M5 the trunk count takes every
wire and patch of a clock trunk except a pin's access, which lies wholly within four tracks of its layer of a pin's
box. The access pieces are given beside the count.

[rule $count_widths]
[line $count_widths {Rule Count Verdict {Exempt as pin access}}]
[rule $count_widths]
[join [lmap row $counts {line $count_widths $row}] "\n"]
[rule $count_widths]

Parasitics
----------

The kit's extraction rules hold one RC corner only, so a single SPEF is written. It is nominal parasitics, and it
serves the SS, TT and FF timing alike. The timing models of all three corners were computed on it.

Timing models
-------------

Each model is written in a session that has only its own corner loaded. The constraints are the functional ones
without set_driving_cell, so no driver of the clock or data ports is counted into the arcs. The clock uncertainty
is left out, because the top sets it for its own clocks.

The setup and hold values include the block's on-chip derates. The clock-to-output arcs do not: the top must
apply the same cell derates to the instance (0.95 early, 1.05 late, as in the block's constraints), or the output
delays come out about 5% short of the block's own. The timing_model_*.rpt files compare every arc with the routed
block at zero transition and a 5 fF output load, and the check fails on a difference above 5 ps.
"
set target [open [file join $handoff_dir VIEWS.rst] w]
puts -nonewline $target $text
close $target
