set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set layout_dir [file join $::env(PRQ_BUILD) layout]
set handoff_dir [file join $::env(PRQ_BUILD) handoff]
file mkdir $handoff_dir
set_thread_count $::env(PRQ_THREADS)

# libraries by corner, given as the kit's tags (SS, FF, TT)
# the register file has a typical view only, which serves every corner
if {[llength $handoff_corners] > 1} {
  define_corners {*}$handoff_corners
}
foreach tag $handoff_corners {
  set corner_option [expr {[llength $handoff_corners] > 1 ? [list -corner $tag] : {}}]
  foreach flavour $threshold_flavours {
    foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                      OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option [file join $platform lib NLDM asap7sc7p5t_$name]
    }
  }
  read_liberty {*}$corner_option [file join $platform lib NLDM $macro_master.lib]
}

# final database and its parasitics
# the parasitics are read ahead of the constraints, so that the port budgets are measured from the extracted tree
read_db [file join $layout_dir 7_final.odb]
read_spef [file join $layout_dir 7_final.spef]
set ::clock_tree_built 1

# a warning while reading, such as a name that matches nothing, stops the view. The fast libraries' missing XOR
# arcs (STA-1122) are reported once the clock network is timed, and are about the libraries.
proc read_constraints {path} {
  with_output_to_variable messages {read_sdc $path}
  puts -nonewline $messages
  if {[regexp {\[(WARNING (?!STA-1122)|ERROR)} $messages]} {
    error "the constraints in $path do not read cleanly"
  }
}
