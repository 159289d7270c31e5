# Timing ECO steps

# Extract and annotate both corners. The platform's rules hold one process model, and both corners read its
# SPEF, as in the final report.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    # Read the constraints again, so that the port budgets count from the mean clock arrival of the routed
    # layout, as sign-off's do. The reference register chosen after the clock tree had drifted 4 ps later
    # than the routed mean, which showed every port input 4 ps more hold slack than sign-off found.
    set ::clock_tree_built 1
    source $::env(CONSTRAINTS_SDC)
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

# Legalize the new, resized and moved cells with the others locked, so that their wires still reach their
# pins, and route their nets and the nets that removed buffers joined again
proc reroute_changes {block before joined drc_report} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells added, resized or moved"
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

    # Remove the wires of the changed cells' nets and of the joined nets
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach name $joined {
        set net [$block findNet $name]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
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
    set route_args [list -output_drc $drc_report -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
        lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
    }
    detailed_route {*}$route_args
    set markers [detailed_route_num_drvs]
    puts "eco: $markers violations left by the router, [check_antennas] antenna violations"
    if {$markers > 0} {
        error "eco: the router left $markers violations, listed in $drc_report"
    }

    # Fill the rows and connect the new cells to the supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}

# Return the worst hold slack through a pin over both corners
proc worst_hold {pin} {
    set worst inf
    foreach corner {fast slow} {
        set path [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1 \
            -endpoint_path_count 1]
        if {[llength $path] > 0} {
            set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
        }
    }
    return $worst
}

# Put the smallest delay cell that covers what an end lacks in front of it, up to four, and return the count
proc add_delay_cells {pin margin} {
    set cells 0
    while {$cells < 4 && [set slack [worst_hold $pin]] < $margin} {
        set lack [expr {$margin - $slack}]
        set cell [lindex $::env(HOLD_DELAY_CELLS) end]
        foreach candidate $::env(HOLD_DELAY_CELLS) limit {12.0 18.0 25.0 inf} {
            if {$lack <= $limit} {
                set cell $candidate
                break
            }
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
        incr cells
    }
    return $cells
}
