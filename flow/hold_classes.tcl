# Hold buffer classes

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(HOLD_STAGE)
set spef $::env(RESULTS_DIR)/$stage.spef
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set classes {port scan macro other}

# Find the hold buffers by the names that the repairs give them
set buffers {}
set cells 0
set delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
    if {[regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
        if {![get_property [sta::db_inst_to_sta $inst] is_buffer]} {
            error "hold: [$inst getName] ([$master getName]) is not a buffer"
        }
        lappend buffers $inst
    } elseif {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match HB* [$master getName]]} {
        incr delay_cells
    }
}
if {[llength $buffers] == 0} {
    error "hold: no hold buffers in $stage.odb"
}
puts [format "hold: %d hold buffers among %d cells (fill, decap, tap cells and macros left out), %.2f%%" \
    [llength $buffers] $cells [expr {100.0 * [llength $buffers] / $cells}]]

# Count the delay cells that are not hold buffers. Only hold repair may use the HB cells, so it sized each of
# these, and they stay in place when the buffers are removed below.
puts "hold: $delay_cells other cells are delay cells"

# Link each buffer to the hold buffers that it drives and to its other loads
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "hold: [$inst getName] has no input"
}
array set is_hold {}
foreach inst $buffers {
    set is_hold([$inst getName]) 1
}
array set children {}
array set ends {}
set roots {}
foreach inst $buffers {
    set name [$inst getName]
    set children($name) {}
    set ends($name) {}
    set driver [[input_net $inst] getFirstOutput]
    if {$driver eq "NULL" || ![info exists is_hold([[$driver getInst] getName])]} {
        lappend roots $inst
    }
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[info exists is_hold([$load getName])]} {
            lappend children($name) $load
        } else {
            lappend ends($name) $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends($name) $bterm
        }
    }
}
puts "hold: [llength $roots] chains"

# Sort a chain end by what it enters
proc end_kind {term} {
    if {[string match *dbBTerm* $term]} {
        return other
    }
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[[$term getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
        return scan
    }
    return other
}

# Trace a chain back through buffers to the input port or cell output that starts it
proc chain_start {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "hold: no driver on [$net getName]"
        }
        set inst [$driver getInst]
        if {![get_property [sta::db_inst_to_sta $inst] is_buffer]} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        set net [input_net $inst]
    }
}

# Collect the end kinds below each buffer, leaves first
proc end_kinds {inst} {
    global children ends reach
    set name [$inst getName]
    set kinds {}
    foreach term $ends($name) {
        lappend kinds [end_kind $term]
    }
    foreach child $children($name) {
        lappend kinds {*}[end_kinds $child]
    }
    set reach($name) [lsort -unique $kinds]
    return $reach($name)
}

# Put each buffer into the first class that it fits, in the order port inputs, scan links, macro inputs. A
# buffer that fits none of them is other.
array set class_of {}
array set class_ends {}
foreach class $classes {
    set class_ends($class) {}
}
set overlaps [dict create]
foreach root $roots {
    lassign [chain_start [input_net $root]] start_kind start_name
    end_kinds $root
    set queue [list $root]
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [$inst getName]
        lappend queue {*}$children($name)
        if {[llength $reach($name)] == 0} {
            error "hold: chain from $start_name ends nowhere at $name"
        }
        set fit {}
        if {$start_kind eq "port"} {
            lappend fit port
        }
        foreach kind {scan macro} {
            if {$kind in $reach($name)} {
                lappend fit $kind
            }
        }
        if {[llength $fit] == 0} {
            lappend fit other
        }
        set class [lindex $fit 0]
        set class_of($name) $class
        if {[llength $fit] > 1} {
            dict incr overlaps [join $fit " and "]
        }

        # Keep the chain ends for timing. An end of a chain from a port is a port input whatever it enters.
        foreach term $ends($name) {
            set kind [expr {$start_kind eq "port" ? "port" : [end_kind $term]}]
            lappend class_ends($kind) $term
        }
    }
}

# Count the scan-link buffers in front of spare flops, which the scan class holds with the others
set spare_buffers [dict create]
foreach inst $buffers {
    set name [$inst getName]
    foreach term $ends($name) {
        if {[string match *dbBTerm* $term] || ![string match spare_* [[$term getInst] getName]]} {
            continue
        }
        for {set current $inst} {$current ne ""} {} {
            dict set spare_buffers [$current getName] 1
            set driver [[input_net $current] getFirstOutput]
            set current [expr {$driver ne "NULL" && [info exists is_hold([[$driver getInst] getName])] ? [$driver getInst] : ""}]
        }
    }
}
puts "hold: [dict size $spare_buffers] hold buffers stand on the scan links into spare flops"

# Tabulate count, area and cell type by class
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
array set count {}
array set area {}
array set types {}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set types($class) [dict create]
}
foreach inst $buffers {
    set class $class_of([$inst getName])
    set master [$inst getMaster]
    incr count($class)
    set area($class) [expr {$area($class) + [master_area $master]}]
    dict incr types($class) [$master getName]
}
set masters [lsort -unique [concat {*}[lmap class $classes {dict keys $types($class)}]]]
set total_area [tcl::mathop::+ {*}[lmap class $classes {set area($class)}]]

puts ""
puts [format "%-22s %8s %8s %8s %8s %8s" class {*}[lmap class $classes {set class}] total]
puts [format "%-22s %8d %8d %8d %8d %8d" buffers {*}[lmap class $classes {set count($class)}] [llength $buffers]]
puts [format "%-22s %8.1f %8.1f %8.1f %8.1f %8.1f" "area (um2)" {*}[lmap class $classes {set area($class)}] \
    $total_area]
puts [format "%-22s %8d %8d %8d %8d %8d" "chain ends" {*}[lmap class $classes {llength $class_ends($class)}] \
    [tcl::mathop::+ {*}[lmap class $classes {llength $class_ends($class)}]]]
foreach master $masters {
    set row {}
    set sum 0
    foreach class $classes {
        set number [expr {[dict exists $types($class) $master] ? [dict get $types($class) $master] : 0}]
        lappend row $number
        incr sum $number
    }
    puts [format "%-22s %8d %8d %8d %8d %8d" [string map {_ASAP7_75t_L ""} $master] {*}$row $sum]
}
puts ""
if {[dict size $overlaps] == 0} {
    puts "hold: no buffer fits two classes"
}
dict for {fit number} $overlaps {
    puts "hold: $number buffers fit $fit, counted in the first"
}

# Name the pin that a chain ends at
proc end_pin {term} {
    if {[string match *dbBTerm* $term]} {
        return [sta::db_to_sta_port $term]
    }
    return [sta::db_to_sta_pin $term]
}

# Find the worst hold path through the chain ends of a class at one corner
proc class_slack {class corner} {
    global class_ends
    set pins [lmap term $class_ends($class) {end_pin $term}]
    if {[llength $pins] == 0} {
        return {}
    }
    set paths [find_timing_paths -path_delay min -corner $corner -through $pins -group_path_count 1 \
        -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "hold: no timed hold path through the [llength $pins] $class chain ends at $corner"
    }
    return $worst
}

# Print the worst slack of each class and of the design at both corners
array set slack {}
proc time_classes {label} {
    global classes slack
    foreach corner {slow fast} {
        foreach class $classes {
            set worst [class_slack $class $corner]
            set slack($label,$class,$corner) $worst
            if {$worst ne ""} {
                puts [format "hold: %s, %s at %s: %.1f ps from %s to %s" $label $class $corner {*}$worst]
            }
        }
        puts [format "hold: %s, design at %s: WNS %.1f ps, TNS %.1f ps" $label $corner \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# Time each chain end alone, and count the ends under 0 and under the repairs' margin by the pin they enter
proc pin_kind {term} {
    if {[string match *dbBTerm* $term]} {
        return output
    }
    set master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match SDF* [$master getName]] && $pin in {D SI SE}} {
        return $pin
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    return logic
}
set margin $::env(HOLD_SLACK_MARGIN)
proc time_ends {label} {
    global classes class_ends margin
    puts "hold: $label, timing [tcl::mathop::+ {*}[lmap class $classes {llength $class_ends($class)}]] chain ends one by one"
    set rows [dict create]
    foreach class $classes {
        foreach term $class_ends($class) {
            set key [list $class [pin_kind $term]]
            dict incr rows $key
            foreach corner {slow fast} {
                set path [find_timing_paths -path_delay min -corner $corner -through [end_pin $term] \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $path] == 0} {
                    dict incr unconstrained($corner) $key
                    continue
                }
                set value [get_property [lindex $path 0] slack]
                if {![info exists worst($key,$corner)] || $value < $worst($key,$corner)} {
                    set worst($key,$corner) $value
                }
                foreach {name limit} [list under_zero 0.0 under_margin $margin] {
                    if {$value < $limit} {
                        incr ${name}($key,$corner)
                    }
                }
                if {$corner eq "fast" && [get_property [get_property [lindex $path 0] startpoint] is_port]} {
                    incr from_port($key)
                }
            }
        }
    }

    puts ""
    puts "Chain ends, $label: worst hold slack, ends under 0 and under $margin ps, ends whose worst fast path starts at a port"
    puts [format "%-8s %-7s %6s %9s %6s %6s %9s %6s %6s %6s" class pin ends "slow (ps)" "< 0" "< $margin" \
        "fast (ps)" "< 0" "< $margin" "port"]
    dict for {key number} $rows {
        set row {}
        foreach corner {slow fast} {
            lappend row [expr {[info exists worst($key,$corner)] ? [format %.1f $worst($key,$corner)] : "-"}]
            foreach name {under_zero under_margin} {
                lappend row [expr {[info exists ${name}($key,$corner)] ? [set ${name}($key,$corner)] : 0}]
            }
        }
        lappend row [expr {[info exists from_port($key)] ? $from_port($key) : 0}]
        puts [format "%-8s %-7s %6d %9s %6d %6d %9s %6d %6d %6d" {*}$key $number {*}$row]
    }
    foreach corner {slow fast} {
        if {[info exists unconstrained($corner)]} {
            dict for {key number} $unconstrained($corner) {
                puts "hold: $label, $number [join $key " "] chain ends have no hold check at $corner"
            }
        }
    }
    puts ""
}

# Time the routed layout on its extracted parasitics
if {![file exists $spef]} {
    error "hold: $spef is missing"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
time_classes "buffered extracted"

# Time it again on placement estimates, to compare with the timing after the removal below
estimate_parasitics -placement
time_classes "buffered estimated"

# Remove every hold buffer by name. The list is checked first, because an empty or unmatched list removes
# every buffer of the design, the clock tree's included.
set names [lmap inst $buffers {$inst getName}]
set instances [get_cells $names]
if {[llength $instances] != [llength $names] || [llength $names] == 0} {
    error "hold: [llength $instances] of [llength $names] hold buffers found by name"
}
# The flow keeps the spare flops dont_touch from the clock tree on, and the repair leaves a buffer in front
# of a dont_touch cell in place, so the spare flops are released first in this session, which writes no
# database
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [$inst isDoNotTouch]} {
        unset_dont_touch [sta::db_inst_to_sta $inst]
    }
}
set before [llength [$block getInsts]]
remove_buffers $instances
set removed [expr {$before - [llength [$block getInsts]]}]
if {$removed != [llength $names]} {
    error "hold: $removed cells removed for [llength $names] hold buffers"
}
puts "hold: $removed hold buffers removed"

# Time the layout without them on placement estimates, as the repair after the clock tree saw it
set estimates $::env(OBJECTS_DIR)/hold_classes_estimate.spef
estimate_parasitics -placement -spef_file $estimates
time_classes "removed estimated"
time_ends "removed estimated"

source [file join [file dirname [info script]] net_parasitics.tcl]

# Time it on the extracted parasitics, with estimates for the nets that the removal joined. The extracted file
# no longer fits the nets that the removal deleted or joined, so they are left out of it.
set joined [dict create]
foreach class $classes {
    foreach term $class_ends($class) {
        dict set joined [[$term getNet] getName] 1
    }
}
set kept [dict create]
foreach net [$block getNets] {
    if {![dict exists $joined [$net getName]]} {
        dict set kept [$net getName] 1
    }
}
set extracted $::env(OBJECTS_DIR)/hold_classes_extracted.spef
set copied [copy_net_parasitics $spef $extracted $kept]
puts "hold: $copied nets keep their extraction, [dict size $joined] nets joined by the removal take estimates"
foreach corner {slow fast} {
    set part $::env(OBJECTS_DIR)/hold_classes_joined_$corner.spef
    set copied [copy_net_parasitics [file rootname $estimates]_$corner.spef $part $joined]
    if {$copied != [dict size $joined]} {
        error "hold: $copied of [dict size $joined] joined nets found in the estimates for $corner"
    }
    read_spef -corner $corner $extracted
    read_spef -corner $corner $part
    file delete [file rootname $estimates]_$corner.spef $part
}
file delete $extracted
time_classes "removed extracted"
time_ends "removed extracted"

# Tabulate the worst slack of each class with and without the hold buffers
puts [format "%-32s %8s %8s %8s %8s" "worst hold slack (ps)" {*}$classes]
foreach label {"buffered extracted" "buffered estimated" "removed estimated" "removed extracted"} {
    foreach corner {slow fast} {
        set row {}
        foreach class $classes {
            set worst $slack($label,$class,$corner)
            lappend row [expr {$worst eq "" ? "-" : [format %.1f [lindex $worst 0]]}]
        }
        puts [format "%-32s %8s %8s %8s %8s" "$label, $corner" {*}$row]
    }
}

# Hold the counts to the plan's bounds: at most 3,300 hold buffers, of which at most 1,200 on scan links and
# at most 20 on macro inputs
set over {}
foreach {key bound} {total 3300 scan 1200 macro 20} {
    set number [expr {$key eq "total" ? [llength $buffers] : $count($key)}]
    puts [format "hold: %-6s %5d hold buffers, bound %5d" $key $number $bound]
    if {$number > $bound} {
        lappend over "$key $number over $bound"
    }
}
if {[llength $over] > 0} {
    error "hold: hold buffers over the plan's bounds: [join $over {, }]"
}
puts "hold: every hold buffer count within the plan's bounds"
