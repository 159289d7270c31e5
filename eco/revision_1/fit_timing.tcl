# Revision 1 against release 1.2's slack

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set reports $::env(FIT_REPORTS)
file mkdir $reports

# Time the functional mode at one corner, as sign-off does, on its own extraction of the final DEF. With both
# corners loaded, the port budgets counted from the mean clock arrival came out 10 to 16 ps tighter than
# sign-off's. The platform's wire values serve the nets that the change alters.
set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
    error "fit: CORNERS must be slow or fast, not '$corner'"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set view [expr {$corner eq "slow" ? "SS" : "FF"}]
set ::clock_tree_built 1
read_sdc $::env(FIT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(FIT_PARASITICS)/$view.spef
if {![file exists $parasitics]} {
    error "fit: $parasitics is missing"
}
read_spef -corner $corner $parasitics

# Read the change on the spare cells
set mapping $::env(FIT_MAPPING)
if {![file exists $mapping]} {
    error "fit: $mapping is missing"
}
set uses {}
set connections {}
set entries {}
set channel [open $mapping]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        use {lappend uses [lrange $fields 1 end]}
        connect {lappend connections [lrange $fields 1 end]}
        entry {lappend entries [lrange $fields 1 end]}
        default {error "fit: cannot read '$line' in $mapping"}
    }
}
close $channel
if {[llength $uses] == 0 || [llength $connections] == 0 || [llength $entries] == 0} {
    error "fit: $mapping lacks cells, connections or entry points"
}
puts "fit: [llength $uses] spare cells, [llength $connections] connections and [llength $entries] entry points from $mapping"

# Return the worst slack in ps of the paths that the options select, or none
proc worst {corner delay args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return none
    }
    set slack inf
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc show {value} {
    if {$value eq "none" || $value eq "inf"} {
        return [format "%9s" "no path"]
    }
    return [format "%9.1f" $value]
}

proc pin_of {instance pin} {
    set pins [get_pins -quiet "$instance/$pin"]
    if {[llength $pins] != 1} {
        error "fit: no pin $instance/$pin"
    }
    return $pins
}

# Name the pins that the change enters or ends at
set flop ""
foreach use $uses {
    lassign $use instance master part label
    if {$part eq "register" && [string match SDFH* $master]} {
        set flop $instance
    }
}
if {$flop eq ""} {
    error "fit: $mapping names no spare flop"
}
set ends [list \
    "read_low_sample\[0\]/D" [pin_of {u_config_registers.read_low_sample\[0\]$_DFF_P_} D] \
    "read_low_sample\[1\]/D" [pin_of {u_config_registers.read_low_sample\[1\]$_DFF_P_} D] \
    "refresh_enable/D" [pin_of {u_config_registers.refresh_enable$_DFFE_PP_} D]]
foreach side {0 1} {
    foreach bit {0 1 2} {
        lappend ends "g_side\[$side\].state\[$bit\]/D" \
            [pin_of "u_bank_scheduler.u_refresh_control.g_side\\\[$side\\\].state\\\[$bit\\\]\$_DFFE_PP_" D]
    }
}
lappend ends "spare flop $flop/D" [pin_of $flop D]
foreach entry $entries {
    lassign $entry part instance pin kind
    if {$kind eq "down"} {
        lappend ends "[string map {{u_bank_scheduler.u_refresh_control.} {} {u_config_registers.} {} {$_DFF_P_} {}} $instance]/$pin" \
            [pin_of [string map {{[} {\[} {]} {\]}} $instance] $pin]
    }
}

# Report the slack at each end, and where its worst path starts
proc report_ends {label ends} {
    global corner delay check
    puts "fit: $label"
    puts [format "fit:   %-34s %9s  %s" end $check "worst path from"]
    foreach {name pin} $ends {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : "-"}]
        puts [format "fit:   %-34s %s  %s" $name [show [worst $corner $delay -to $pin]] $start]
    }
}

# Report the worst path through each entry point, and through the decision gate's output
proc report_entries {label entries} {
    global corner delay check
    puts "fit: $label"
    puts [format "fit:   %-10s %-8s %-34s %9s" part kind pin $check]
    foreach entry $entries {
        lassign $entry part instance pin kind
        if {$kind ni {urgent pending request down}} {
            continue
        }
        set through [pin_of $instance $pin]
        puts [format "fit:   %-10s %-8s %-34s %s" $part $kind [get_full_name $through] \
            [show [worst $corner $delay -through $through]]]
        if {$kind eq "urgent"} {
            set output [get_pins -quiet -filter "direction == output" "$instance/*"]
            puts [format "fit:   %-10s %-8s %-34s %s" $part output [get_full_name $output] \
                [show [worst $corner $delay -through $output]]]
        }
    }
}

# Report the worst path that the spare flop launches, on its scan link alone before the change
proc report_from {flop label} {
    global corner delay check
    set paths [find_timing_paths -path_delay $delay -corner $corner -from [get_pins $flop/CLK] -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    set end [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]
    puts [format "fit: %s, worst %s from the spare flop %s: %s ps, to %s" $label $check $flop \
        [string trim [show [worst $corner $delay -from [get_pins $flop/CLK]]]] $end]
}

proc report_design {label} {
    global corner delay check
    puts [format "fit: %s: worst %s %.1f ps at the %s corner, %d slew and %d capacitance misses" $label $check \
        [worst_slack -corner $corner -$delay] $corner [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# Time release 1.2 as it stands
report_design "release 1.2"
report_ends "release 1.2, $check slack at the ends that the change reaches (ps)" $ends
report_entries "release 1.2, worst path through each point where the eager term can enter (ps)" $entries
report_from $flop "release 1.2"
foreach entry $entries {
    lassign $entry part instance pin kind
    if {$kind in {urgent pending}} {
        report_checks -path_delay $delay -corner $corner -through [pin_of $instance $pin] -format full_clock_expanded \
            -fields {capacitance slew} -digits 1 > $reports/${corner}_release_${part}_${kind}_$pin.rpt
    }
}

# Make the change in this session only. The spare gates and their tie nets are dont_touch in the database.
foreach use $uses {
    [$block findInst [lindex $use 0]] setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set created 0
foreach connection $connections {
    lassign $connection instance pin name
    set iterm [[$block findInst $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "fit: no pin $instance/$pin"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        incr created
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
puts "fit: change made on [llength $uses] spare cells, $created new nets; the wires of changed nets are estimated from the placement"

# Time the changed layout
report_design "with the change"
report_ends "with the change, $check slack at the ends that the change reaches (ps)" $ends
report_entries "with the change, worst path through each entry point (ps)" $entries
report_from $flop "with the change"
report_checks -path_delay $delay -corner $corner -from [get_pins $flop/CLK] -group_path_count 1 -endpoint_path_count 4 \
    -format full_clock_expanded -fields {capacitance slew} -digits 1 > $reports/${corner}_change_from_register.rpt
foreach {name pin} $ends {
    if {[string match {read_low_sample*} $name] || [string match {spare flop*} $name]} {
        set file [string map {"\[" "" "\]" "" "/" "_" " " "_"} $name]
        report_checks -path_delay $delay -corner $corner -to $pin -format full_clock_expanded \
            -fields {capacitance slew} -digits 1 > $reports/${corner}_change_$file.rpt
    }
}
foreach entry $entries {
    lassign $entry part instance pin kind
    if {$kind in {urgent request}} {
        report_checks -path_delay $delay -corner $corner -through [pin_of $instance $pin] -format full_clock_expanded \
            -fields {capacitance slew} -digits 1 > $reports/${corner}_change_${part}_${kind}_$pin.rpt
    }
}
puts "fit: path reports in $reports"
