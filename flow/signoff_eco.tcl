# Hold ECO on the sign-off extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_steps.tcl]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Time the routed layout on the parasitics that sign-off extracted from the final DEF. The router's own
# extraction read one scan link of release 1.2's first main layout 8 ps better at the fast corner, because
# sign-off gave a clock net behind a clock gate 4 fF more, and sign-off found that link 1 ps short of hold.
set parasitics $::env(SIGNOFF_PARASITICS)
foreach {corner view} {slow SS fast FF} {
    if {![file exists $parasitics/$view.spef]} {
        error "signoff eco: $parasitics/$view.spef is missing"
    }
    read_spef -corner $corner $parasitics/$view.spef
}
report_slack "sign-off extraction"

# List the ends under the margin. Setup is only checked here, since the repairs before it keep 15 ps or more.
set margin $::env(SIGNOFF_HOLD_MARGIN)
set hold_ends [endpoints_under fast min $margin]
set setup_ends [endpoints_under slow max 0.0]
print_ends hold $hold_ends
print_ends setup $setup_ends
if {[llength $setup_ends] > 0} {
    error "signoff eco: [llength $setup_ends] ends miss setup on sign-off's extraction"
}
if {[llength $hold_ends] == 0} {
    puts "signoff eco: every end keeps $margin ps of hold on sign-off's extraction, the layout stays as it is"
    exit
}

# Put the smallest delay cell that covers what each end lacks in front of it, up to four
set before [cell_states $block]
remove_fillers
global_route -start_incremental
set added 0
foreach end $hold_ends {
    set pin [lindex $end 0]
    set cells [add_delay_cells $pin $margin]
    incr added $cells
    puts [format "signoff eco: %d delay cells in front of %s, %.1f ps before routing" $cells [get_full_name $pin] \
        [endpoint_slack $pin fast min]]
}
reroute_changes $block $before {} $::env(REPORTS_DIR)/5_5_signoff_eco_drc.rpt

# Check the repaired layout on the router's own extraction, which also covers the new nets
extract_corners $::env(OBJECTS_DIR)/5_5_signoff_eco.spef
report_slack "repaired layout"
if {[worst_slack -corner fast -min] < 0.0 || [worst_slack -corner slow -max] < 0.0} {
    error "signoff eco: the repaired layout misses timing on the router's extraction"
}
source [file join [file dirname [info script]] after_fill.tcl]
puts "signoff eco: $added delay cells at [llength $hold_ends] ends"
write_db $results/5_5_signoff_eco.odb
write_sdc $results/5_5_signoff_eco.sdc
