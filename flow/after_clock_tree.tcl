# After the clock tree

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Stand each clock port's root buffer beside its pin when the tree builder left it farther than 20 um away, as
# every other port cell stands. The root buffer is the only cell on the port's net, so the move only trades
# the wire from the pin for the wire to the tree's first level, which every register of the clock shares. The
# repairs below see it in place, and the detailed placement after them legalizes it.
source [file join [file dirname [info script]] scan_walk.tcl]
proc place_clock_roots {limit_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_name $source]]
            if {$bterm eq "NULL"} {
                continue
            }
            set cells [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]]
            if {[llength $cells] != 1} {
                puts "clock: [$bterm getName] reaches [llength $cells] cells, its root is left where it stands"
                continue
            }
            set inst [lindex $cells 0]
            set box [$bterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [centre $inst] x y
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            if {$distance <= $limit_um} {
                puts [format "clock: root %s of %s stands %.1f um from its pin" [$inst getName] [$bterm getName] $distance]
                continue
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
            if {[$box xMin] <= [$die xMin]} {
                set x [$core xMin]
            } elseif {[$box xMax] >= [$die xMax]} {
                set x [expr {[$core xMax] - $width}]
            } elseif {[$box yMin] <= [$die yMin]} {
                set y [$core yMin]
            } else {
                set y [expr {[$core yMax] - $height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            puts [format "clock: root %s of %s moved beside its pin from %.1f um away" [$inst getName] [$bterm getName] $distance]
        }
    }
}
place_clock_roots 20

# Measure the mean latency of the registers at the fast corner, where the macros' hold time binds. The macro
# clock pins are still off the tree and have no latency.
set latencies {}
foreach pin [all_registers -clock_pins] {
    set latency [clock_pin_latency $pin fast]
    if {[lindex $latency 0] eq "clk"} {
        lappend latencies [lindex $latency 1]
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clock: mean latency of %d clk registers %.1f ps at the fast corner" [llength $latencies] $mean]

# List the nets of the tree above its clock gates, with their latency at the fast corner and the centres of
# the cells on each
set candidates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set latency 0.0
    if {$driver ne "NULL"} {
        set latency [lindex [clock_pin_latency [sta::db_to_sta_pin $driver] fast] 1]
    }
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [get_property [sta::db_inst_to_sta $inst] is_buffer]} {
            lappend queue [[$inst getFirstOutput] getNet]
        }
    }
    lappend candidates [list $net $latency $points]
}
puts "clock: [llength $candidates] nets of the clk tree lie above its clock gates"

# Group the macro clock pins by macro
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry iterm old_net
    if {$old_net ne "clk"} {
        error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was on $old_net, not on clk"
    }
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}

# Rank the nets of the tree that may feed a macro buffer at x, y by their cost, cheapest first
proc ranked_taps {candidates x y aim earliest} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set best [dict create]
    foreach candidate $candidates {
        lassign $candidate net latency points
        if {$latency < $earliest} {
            continue
        }
        foreach point $points {
            set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / $dbu}]
            set sharing [llength [lsearch -all -exact $::macro_taps $net]]
            set cost [expr {abs($latency - $aim) + 0.2 * $distance + 15.0 * $sharing}]
            if {$distance <= 70.0 && (![dict exists $best $net] || $cost < [lindex [dict get $best $net] 0])} {
                dict set best $net [list $cost $net $latency $distance]
            }
        }
    }
    return [lsort -real -index 0 [dict values $best]]
}

# Time a macro's inputs from the registers: the worst hold slack at the fast corner and setup at the slow one
proc macro_slacks {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set registers [all_registers]
    set hold [get_property [find_timing_paths -path_delay min -corner fast -from $registers -to $inputs] slack]
    set setup [get_property [find_timing_paths -path_delay max -corner slow -from $registers -to $inputs] slack]
    return [list $hold $setup]
}

# Drive the clock pins of each macro from a buffer of its own beside them, fed from a net of the tree about
# 60 ps ahead of the registers at the fast corner. The buffer and its wire add 25 to 55 ps, so the macro is
# then 10 to 35 ps ahead, and its inputs meet their 50 ps hold time from the registers without hold buffers.
# The flops that feed the macros have setup slack to spare. The leaf nets beside the return buffers are all
# behind clock gates, so a macro must not simply join its nearest leaf. Taps on the trunk, more than 90 ps
# ahead of the registers, would slow the tree above the port registers, and a tap is never more than 70 um
# away. Within those bounds, 5 um of wire weighs like 1 ps off the aim, and each macro already on a net
# like 15 ps, because every long branch loads its tap: one leaf that fed four return buffers put them about
# 35 ps later than another leaf put the one macro that it fed.
set master BUFx12f_ASAP7_75t_L
set aim [expr {$mean - 60.0}]
set earliest [expr {$mean - 90.0}]
set macro_buffers [dict create]
set macro_places [dict create]
set ::macro_taps {}
dict for {name iterms} $macro_pins {
    set inst [[lindex $iterms 0] getInst]
    set macro_box [$inst getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - round(2.0 * $dbu)}]
    } else {
        set x [expr {[$macro_box xMax] + round(2.0 * $dbu)}]
    }
    dict set macro_places $name [list $x $y]
    set taps [ranked_taps $candidates $x $y $aim $earliest]
    if {[llength $taps] == 0} {
        error "clock: no net of the clk tree within 70 um and 90 ps of the registers can feed $name"
    }
    lassign [lindex $taps 0] cost net latency distance
    lappend ::macro_taps $net
    set pins {}
    foreach iterm $iterms {
        $iterm connect $net
        lappend pins [sta::db_to_sta_pin $iterm]
    }
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock]
    dict set macro_buffers $name [sta::sta_to_db_inst $buffer]
    puts [format "clock: %s from %s (%.1f ps at fast), %.1f um away, through %s" $name [$net getName] $latency \
        $distance [get_full_name $buffer]]
}

# Try other taps for the macro with the least hold slack under 15 ps and over 60 ps of setup slack, one macro
# at a time. Keep the tap that cuts the macros' summed shortfall from 15 ps of hold slack the most, by more
# than 1 ps, without lowering the least hold slack of any macro, while the macro's own setup keeps 25 ps. Each
# try is timed: a tap's load moves the registers around it, and one macro's move took up to 17 ps of hold slack
# from another. A macro that loses slack to a move gets its own turn later.
proc hold_shortfall {slacks} {
    set shortfall 0.0
    set least inf
    dict for {name timing} $slacks {
        set hold [lindex $timing 0]
        set shortfall [expr {$shortfall + max(0.0, 15.0 - $hold)}]
        set least [expr {min($least, $hold)}]
    }
    return [list $shortfall $least]
}
estimate_parasitics -placement
set slacks [dict create]
dict for {name iterms} $macro_pins {
    dict set slacks $name [macro_slacks $name]
}
set turns {}
while {1} {
    set name ""
    set worst 15.0
    dict for {candidate timing} $slacks {
        lassign $timing hold setup
        if {$candidate ni $turns && $hold < $worst && $setup > 60.0} {
            set name $candidate
            set worst $hold
        }
    }
    if {$name eq ""} {
        break
    }
    lappend turns $name
    set input [[dict get $macro_buffers $name] findITerm A]
    set current [$input getNet]
    lassign [dict get $macro_places $name] x y
    set best [list $current {*}[hold_shortfall $slacks] $slacks]
    set tried 0
    foreach tap [ranked_taps $candidates $x $y $aim $earliest] {
        lassign $tap cost net latency distance
        if {$net eq $current || $tried == 4} {
            continue
        }
        incr tried
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set trial [dict create]
        dict for {other timing} $slacks {
            dict set trial $other [macro_slacks $other]
        }
        lassign [dict get $trial $name] trial_hold trial_setup
        lassign [hold_shortfall $trial] shortfall least
        puts [format "clock: %s tried on %s (%.1f ps at fast), %.1f um away: hold %.1f ps, setup %.1f ps, shortfall %.1f ps, least %.1f ps" \
            $name [$net getName] $latency $distance $trial_hold $trial_setup $shortfall $least]
        if {$trial_setup >= 25.0 && $shortfall < [lindex $best 1] - 1.0 && $least >= [lindex $best 2]} {
            set best [list $net $shortfall $least $trial]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    set slacks [lindex $best 3]
    set index [lsearch -exact $::macro_taps $current]
    set ::macro_taps [lreplace $::macro_taps $index $index [lindex $best 0]]
    puts [format "clock: %s stays on %s, shortfall %.1f ps, least %.1f ps" $name [[lindex $best 0] getName] \
        [lindex $best 1] [lindex $best 2]]
}

# Report each macro's clock arrival and the worst hold and setup slack from the registers into it
estimate_parasitics -placement
dict for {name iterms} $macro_pins {
    set arrival [lindex [clock_pin_latency [sta::db_to_sta_pin [lindex $iterms 0]] fast] 1]
    lassign [macro_slacks $name] hold setup
    puts [format "clock: %s %.1f ps ahead of the registers at fast, hold %.1f ps at fast, setup %.1f ps at slow" \
        $name [expr {$mean - $arrival}] $hold $setup]
}
dict for {name buffer} $macro_buffers {
    set_dont_touch [sta::db_inst_to_sta $buffer]
}

# Order each scan chain by clock net, so that its links run between registers of one leaf of the tree
source [file join [file dirname [info script]] scan_order.tcl]

# Buffer each output that a register or gate drives directly. The scan outputs are tied off while the ports
# are buffered at global placement, and the chains are stitched to them after that. Tied outputs never switch
# and keep their tie cell alone.
foreach port [all_outputs] {
    set net [[sta::sta_to_db_port $port] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {![get_property [sta::db_inst_to_sta [$driver getInst]] is_buffer]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port -buffer_name output -net_name output
        puts "ports: buffer added in front of [get_name $port]"
    }
}

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_stage 4_cts_unrepaired
write_clock_arrivals $::env(REPORTS_DIR)/4_clock_arrivals_unrepaired.tsv {rst_n reg_rst_n scan_*}

# Save the tree before repair, so that the hold repair can be studied and timed again from it
write_db $::env(RESULTS_DIR)/4_cts_unrepaired.odb

# Keep the spare flops' masters, which each group's mix fixes. The tree and the chains already reach them, and
# a scan link from a spare flop to a port was otherwise upsized by the setup repair.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        set_dont_touch [sta::db_inst_to_sta $inst]
        incr spare_flops
    }
}
puts "spare: $spare_flops spare flops dont_touch before repair"

# Repair setup at the slow corner
repair_timing_helper -setup

# Repair hold at both corners, then bring back beside their pins the port cells that the repairs added or moved
repair_timing_helper -hold
source [file join [file dirname [info script]] port_cells.tcl]
place_port_cells 20 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_stage 4_cts
write_clock_arrivals $::env(REPORTS_DIR)/4_clock_arrivals.tsv {rst_n reg_rst_n scan_*}
