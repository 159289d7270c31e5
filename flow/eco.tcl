# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set start [clock seconds]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Extract and annotate both corners. The platform's rules hold one process model, and both corners read its
# SPEF, as in the final report.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# List the endpoints under a margin, worst first
proc endpoints_under {corner delay margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
            -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $ends
}

proc endpoint_slack {pin corner delay} {
    set path [find_timing_paths -path_delay $delay -corner $corner -to $pin -endpoint_path_count 1]
    return [get_property $path slack]
}

proc print_ends {kind ends} {
    foreach end $ends {
        puts [format "eco: %s slack %.1f ps at %s" $kind [lindex $end 1] [get_full_name [lindex $end 0]]]
    }
}

proc report_slack {label} {
    puts [format "eco: %s setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $label \
        [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

# Count slew and capacitance violations at both corners
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Record each cell's master and location
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Time the routed layout. Hold keeps the margin of the repairs before routing.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin 0.0
extract_corners $::env(OBJECTS_DIR)/5_4_eco_routed.spef
report_slack "routed layout"
set hold_ends [endpoints_under fast min $hold_margin]
set setup_ends [endpoints_under slow max $setup_margin]
set electrical [electrical_misses]
print_ends hold $hold_ends
print_ends setup $setup_ends
puts "eco: $electrical slew and capacitance violations"

# Pass the database through when every endpoint keeps its margin
if {[llength $hold_ends] == 0 && [llength $setup_ends] == 0 && $electrical == 0} {
    puts "eco: hold meets $hold_margin ps, setup $setup_margin ps and every slew and load its limit, database passed through unchanged"
    file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
    exit
}

set delay_cell $::env(HOLD_BUF_CELL)
set chain_limit 4
set rounds 3
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    puts "eco: round $round, [llength $hold_ends] endpoints under the hold margin and [llength $setup_ends] under the setup margin"
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental

    # Buffer the nets whose routed wires break a slew or load limit. The repair estimates the wires that it
    # changes, and the extraction after routing judges them.
    if {$electrical > 0} {
        repair_design
    }

    # Repair setup first, as the delay cells go on paths with setup to spare
    if {[llength $setup_ends] > 0} {
        repair_timing -setup -setup_margin $setup_margin
    }

    # Put delay cells in front of each endpoint under the hold margin, one at a time until it meets the margin.
    # Only the new nets lack parasitics here, and the slack is checked again after routing.
    foreach end $hold_ends {
        set pin [lindex $end 0]
        set cells 0
        while {$cells < $chain_limit && [endpoint_slack $pin fast min] < $hold_margin} {
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold \
                -net_name eco_hold_net
            incr cells
        }
        incr added $cells
        puts [format "eco: %d %s in front of %s, %.1f ps before routing" $cells $delay_cell \
            [get_full_name $pin] [endpoint_slack $pin fast min]]
    }

    # Find the new, resized and moved cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells added, resized or moved"

    # Legalize the changed cells alone. The others are locked, so that their wires still reach their pins.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Remove the wires of the changed cells' nets
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $nets] nets to route again"

    # Route the changed nets
    global_route -end_incremental
    set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
        lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
    }
    detailed_route {*}$route_args
    set markers [detailed_route_num_drvs]
    puts "eco: $markers violations left by the router, [check_antennas] antenna violations"
    if {$markers > 0} {
        error "eco: the router left $markers violations, listed in $reports/5_4_eco_drc.rpt"
    }

    # Fill the rows and connect the new cells to the supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect

    # Time the repaired layout
    extract_corners $::env(OBJECTS_DIR)/5_4_eco_round$round.spef
    report_slack "round $round"
    set hold_ends [endpoints_under fast min $hold_margin]
    set setup_ends [endpoints_under slow max $setup_margin]
    set electrical [electrical_misses]
    puts "eco: $electrical slew and capacitance violations"
    if {[llength $hold_ends] == 0 && [llength $setup_ends] == 0 && $electrical == 0} {
        break
    }
    print_ends hold $hold_ends
    print_ends setup $setup_ends
}

# Check the filled rows
source [file join [file dirname [info script]] after_fill.tcl]

puts [format "eco: rounds %d, delay cells %d, %d s" [expr {min($round, $rounds)}] $added \
    [expr {[clock seconds] - $start}]]
if {[worst_slack -corner fast -min] < 0.0 || [worst_slack -corner slow -max] < 0.0} {
    error "eco: timing still misses after $rounds rounds"
}
if {$electrical > 0} {
    error "eco: $electrical slew and capacitance violations left after $rounds rounds"
}
if {[llength $hold_ends] > 0 || [llength $setup_ends] > 0} {
    puts "eco: [llength $hold_ends] hold and [llength $setup_ends] setup endpoints left under their margins"
}

write_db $results/5_4_eco.odb
