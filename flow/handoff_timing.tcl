set handoff_corners [list $::env(PRQ_HANDOFF_CORNER)]
source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

# timing model of one corner
# each corner is written in a session of its own, because with several corners loaded the fast model took the slow
# clock-to-output. The constraints are the functional ones without the input drivers, which the model would
# otherwise count into every arc.
read_constraints $::env(PRQ_SDC)
report_checks -path_delay min_max -digits 1 -format end
set tag [lindex $handoff_corners 0]
write_timing_model -library_name prq_$tag -cell_name prq [file join $handoff_dir prq_$tag.lib]
