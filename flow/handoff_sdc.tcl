set handoff_corners {SS FF}
source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]

# constraints of one mode, written out resolved
# the budgets' reference pins are chosen here on the final tree, so the written file needs no helper procs
set mode $::env(PRQ_HANDOFF_MODE)
read_constraints [file join [file dirname $flow_dir] constraints prq_$mode.sdc]
write_sdc -no_timestamp [file join $handoff_dir prq_$mode.sdc]
