# Timing repair of the layout tool

# Repair hold only at the ends that miss the margin. Left to itself, the tool also pads ends that meet the
# margin narrowly, which put delay cells on thousands of ends that the routed layout did not need.
if {[info commands flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
}
if {![info exists ::setup_repair_args]} {
    set ::setup_repair_args {}
}
if {![info exists ::repair_hold]} {
    set ::repair_hold 1
}

# Split a repair of both kinds into setup first and hold after it, and free the delay cells for hold alone,
# since the platform bars them with all its *xp* cells
proc repair_timing_helper {args} {
    set rest [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
    if {"-hold" ni $args} {
        flow_repair_timing_helper -setup {*}$rest {*}$::setup_repair_args
    }
    if {"-setup" ni $args && $::repair_hold} {
        set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
        unset_dont_use $cells
        flow_repair_timing_helper -hold -hold_missed_only {*}$rest
        set_dont_use $cells
    }
}
