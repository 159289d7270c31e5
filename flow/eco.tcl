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

source [file join [file dirname [info script]] eco_steps.tcl]

# Put a buffer beside each input port whose net still breaks a slew limit after repair_design, which leaves
# the port's own wire as it is. The port's outside driver then sees only the buffer's pin.
proc buffer_input_ports {} {
    set block [ord::get_db_block]
    with_output_to_variable report {report_check_types -max_slew -violators}
    set ports {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $ports $bterm] < 0} {
                lappend ports $bterm
            }
        }
    }
    foreach bterm $ports {
        set box [$bterm getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set loads [lmap iterm [[$bterm getNet] getITerms] {sta::db_to_sta_pin $iterm}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
            -buffer_name port_slew -net_name port_slew
        puts "eco: buffer put beside input [$bterm getName] for the slew on its wire"
    }
}

# Time the routed layout. Hold keeps the margin of the repairs before routing.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin 0.0
extract_corners $::env(OBJECTS_DIR)/5_4_eco_routed.spef
report_slack "routed layout"

# Find the hold buffers that the repairs before routing left, by the names that they give them, with the hold
# buffers and the other pins that each one drives
set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
        dict set hold_buffers [$inst getName] $inst
    }
}
proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no input"
}
set roots {}
foreach {name inst} $hold_buffers {
    set children($name) {}
    set ends($name) {}
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $hold_buffers [[$iterm getInst] getName]]} {
            lappend children($name) [$iterm getInst]
        } else {
            lappend ends($name) [sta::db_to_sta_pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends($name) [sta::db_to_sta_port $bterm]
    }
    set driver [[[buffer_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $hold_buffers [[$driver getInst] getName]]} {
        lappend roots $inst
    }
}

# Trace a net back through buffers to the input port that drives it, if one does
proc driven_from_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![get_property [sta::db_inst_to_sta [$driver getInst]] is_buffer]} {
            return 0
        }
        set net [[buffer_input [$driver getInst]] getNet]
    }
    return 0
}

# Take the hold buffers off every chain that does not start at an input port and whose ends all keep more
# than the hold margin at both corners. Delay cells then go back in front of each end that the routed wires,
# with estimates for the nets that the removal joined, leave under the margin, so a cell stays only where the
# routed layout needs it. Chains from input ports need nearly all of their delay, since those inputs have no
# minimum outside delay, and are left alone.
set removable {}
set removed_ends {}
set joined [dict create]
foreach root $roots {
    if {[driven_from_port [[buffer_input $root] getNet]]} {
        continue
    }
    set chain [list $root]
    set tree_ends $ends([$root getName])
    set queue $children([$root getName])
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend chain $inst
        lappend tree_ends {*}$ends([$inst getName])
        lappend queue {*}$children([$inst getName])
    }
    # Leave a chain that joins a dont_touch cell, such as a spare flop, which the removal refuses
    set fixed 0
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                continue
            }
            foreach other [$net getITerms] {
                if {[[$other getInst] isDoNotTouch]} {
                    set fixed 1
                }
            }
        }
    }
    if {$fixed} {
        continue
    }
    set spare 1
    foreach pin $tree_ends {
        foreach corner {fast slow} {
            set path [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1 \
                -endpoint_path_count 1]
            if {[llength $path] > 0 && [get_property [lindex $path 0] slack] <= $hold_margin} {
                set spare 0
            }
        }
    }
    if {!$spare} {
        continue
    }
    foreach inst $chain {
        lappend removable [$inst getName]
        dict set joined [[[buffer_input $inst] getNet] getName] 1
        dict set joined [[[$inst getFirstOutput] getNet] getName] 1
    }
    foreach pin $tree_ends {
        lappend removed_ends [get_full_name $pin]
    }
}
puts "eco: [llength $removable] of [dict size $hold_buffers] hold buffers stand on chains with slack to spare"

# Remove them, time the joined nets on placement estimates and the rest on the extraction, and put delay cells
# back where an end needs them. A cell goes next to its end, the smallest of the kit's RVT delay cells whose
# delay at the fast corner covers what the end lacks, or the largest, up to four for an end. The list of
# buffers is checked first, because an empty or unmatched list removes every buffer of the design.
set recovered 0
if {[llength $removable] > 0} {
    set instances [get_cells $removable]
    if {[llength $instances] != [llength $removable]} {
        error "eco: [llength $instances] of [llength $removable] hold buffers found by name"
    }
    set before [cell_states $block]
    remove_fillers
    set count [llength [$block getInsts]]
    global_route -start_incremental
    remove_buffers $instances
    if {$count - [llength [$block getInsts]] != [llength $removable]} {
        error "eco: [expr {$count - [llength [$block getInsts]]}] cells removed for [llength $removable] hold buffers"
    }
    source [file join [file dirname [info script]] net_parasitics.tcl]
    set kept [dict create]
    set survivors [dict create]
    foreach net [$block getNets] {
        if {[dict exists $joined [$net getName]]} {
            dict set survivors [$net getName] 1
        } else {
            dict set kept [$net getName] 1
        }
    }
    set estimates $::env(OBJECTS_DIR)/5_4_eco_estimate.spef
    estimate_parasitics -placement -spef_file $estimates
    set extracted $::env(OBJECTS_DIR)/5_4_eco_kept.spef
    copy_net_parasitics $::env(OBJECTS_DIR)/5_4_eco_routed.spef $extracted $kept
    foreach corner {slow fast} {
        set part $::env(OBJECTS_DIR)/5_4_eco_joined_$corner.spef
        set copied [copy_net_parasitics [file rootname $estimates]_$corner.spef $part $survivors]
        if {$copied != [dict size $survivors]} {
            error "eco: $copied of [dict size $survivors] joined nets found in the estimates for $corner"
        }
        read_spef -corner $corner $extracted
        read_spef -corner $corner $part
    }
    report_slack "without the removed hold buffers"
    set put_back 0
    foreach name [lsort -unique $removed_ends] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports $name]
        }
        incr put_back [add_delay_cells $pin $hold_margin]
    }
    set recovered [expr {[llength $removable] - $put_back}]
    puts "eco: [llength $removable] hold buffers removed, $put_back delay cells put back"
    reroute_changes $block $before [dict keys $survivors] $reports/5_4_eco_drc.rpt
    extract_corners $::env(OBJECTS_DIR)/5_4_eco_recovered.spef
    report_slack "recovered layout"
}

set hold_ends [endpoints_under fast min $hold_margin]
set setup_ends [endpoints_under slow max $setup_margin]
set electrical [electrical_misses]
print_ends hold $hold_ends
print_ends setup $setup_ends
puts "eco: $electrical slew and capacitance violations"

# Pass the database through when nothing was removed and every endpoint keeps its margin
if {[llength $hold_ends] == 0 && [llength $setup_ends] == 0 && $electrical == 0} {
    if {$recovered == 0} {
        puts "eco: hold meets $hold_margin ps, setup $setup_margin ps and every slew and load its limit, database passed through unchanged"
        file copy -force $results/5_3_fillcell.odb $results/5_4_eco.odb
        exit
    }
    puts "eco: $recovered hold buffers removed, hold meets $hold_margin ps, setup $setup_margin ps and every slew and load its limit"
    source [file join [file dirname [info script]] after_fill.tcl]
    write_db $results/5_4_eco.odb
    write_sdc $results/5_4_eco.sdc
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
        buffer_input_ports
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

        # Release a spare flop while its input gets delay cells, since dont_touch also refuses a new net on its
        # pins, and keep it afterwards
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set kept [$inst isDoNotTouch]
        if {$kept} {
            unset_dont_touch [sta::db_inst_to_sta $inst]
        }
        while {$cells < $chain_limit && [endpoint_slack $pin fast min] < $hold_margin} {
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold \
                -net_name eco_hold_net
            incr cells
        }
        if {$kept} {
            set_dont_touch [sta::db_inst_to_sta $inst]
        }
        incr added $cells
        puts [format "eco: %d %s in front of %s, %.1f ps before routing" $cells $delay_cell \
            [get_full_name $pin] [endpoint_slack $pin fast min]]
    }

    reroute_changes $block $before {} $reports/5_4_eco_drc.rpt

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

puts [format "eco: hold buffers removed %d, rounds %d, delay cells %d, %d s" $recovered [expr {min($round, $rounds)}] $added \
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
write_sdc $results/5_4_eco.sdc
