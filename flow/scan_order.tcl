# Scan chain order by clock leaf

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_walk.tcl]

# Remove the buffers that drive nothing any more, back to the net that feeds them
proc order_remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set input [buffer_input [$driver getInst]]
        if {$input eq ""} {
            return
        }
        set upstream [$input getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Find the net of a scan input port past its port buffer
proc order_port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [buffer_input [[lindex $loads 0] getInst]] ne ""} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
}

# Order items of {x y payload} as a U: east along the lower half, west along the upper half
proc order_u {items} {
    set by_height [lsort -integer -index 1 $items]
    set half [expr {[llength $by_height] / 2}]
    set lower [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
    return [concat $lower $upper]
}

# Trace each chain from its scan input through SI pins, and check that it ends at its scan output
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [order_port_net $block "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set chain {}
    while {1} {
        set next {}
        foreach sink [lindex [sinks_through_buffers $net] 0] {
            if {[[$sink getMTerm] getName] eq "SI"} {
                lappend next [$sink getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan order: [$net getName] reaches [llength $next] scan inputs"
        }
        set inst [lindex $next 0]
        if {[lsearch -exact $chain $inst] >= 0 || [llength $chain] > 100000} {
            error "scan order: chain $index loops at [$inst getName]"
        }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    set reaches_port 0
    set port_net [$out_port getNet]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$current eq $port_net} {
            set reaches_port 1
            break
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [buffer_input [$iterm getInst]] ne ""} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    if {!$reaches_port} {
        error "scan order: chain $index does not end at scan_out\[$index\]"
    }
    lappend chains $chain
}

# Keep a flop with the next one in its chain when its output reaches nothing else, as a synchronizer's first
# stage does, so that no such flop is parted from its follower or ends a chain. A spare flop's output also
# reaches only the next scan input, but it is no synchronizer and is ordered by its own clock leaf.
set moved 0
set crossings_before 0
set crossings_after 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set units {}
    set unit {}
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set inst [lindex $chain $position]
        lappend unit $inst
        set follower [lindex $chain [expr {$position + 1}]]
        set glued 0
        if {$follower ne "" && ![string match spare_* [$inst getName]]} {
            set glued 1
            foreach sink [lindex [sinks_through_buffers [[$inst findITerm QN] getNet]] 0] {
                if {[$sink getInst] ne $follower} {
                    set glued 0
                }
            }
        }
        if {!$glued} {
            lappend units $unit
            set unit {}
        }
    }

    # Group the units by the clock net at their first flop, and count the links that change clock net
    set groups [dict create]
    set previous ""
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend groups [$leaf getName] $unit
        foreach inst $unit {
            set clock [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $clock ne $previous} {
                incr crossings_before
            }
            set previous $clock
        }
    }

    # Order the groups as a U by their centres, and the units of a group along the same direction
    set items {}
    dict for {leaf members} $groups {
        set xs {}
        set ys {}
        foreach unit $members {
            lassign [centre [lindex $unit 0]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend items [list $x $y $members]
    }
    set ordered [order_u $items]
    set half [expr {[llength $ordered] / 2}]
    set order {}
    for {set position 0} {$position < [llength $ordered]} {incr position} {
        set members {}
        foreach unit [lindex $ordered $position 2] {
            lassign [centre [lindex $unit 0]] x y
            lappend members [list $x $y $unit]
        }
        if {$position < $half} {
            set members [lsort -integer -index 0 $members]
        } else {
            set members [lsort -integer -decreasing -index 0 $members]
        }
        foreach member $members {
            lappend order {*}[lindex $member 2]
        }
    }
    if {[llength $order] != [llength $chain]} {
        error "scan order: chain $index has [llength $chain] flops, the new order [llength $order]"
    }
    set previous ""
    foreach inst $order {
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $clock ne $previous} {
            incr crossings_after
        }
        set previous $clock
    }

    # Take every scan input of the chain and the scan output off their nets, with buffers that fed only them
    set in_net [order_port_net $block "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    set out_driver [$out_net getFirstOutput]
    set out_input [expr {$out_driver eq "NULL" ? "" : [buffer_input [$out_driver getInst]]}]
    set out_pin [expr {$out_input eq "" ? $out_port : $out_input}]
    set old_nets {}
    foreach inst $chain {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    set tail_net [$out_pin getNet]
    $out_pin disconnect
    foreach net [concat $old_nets [list $tail_net]] {
        if {$net ne $in_net} {
            order_remove_dangling $net
        }
    }

    # Stitch the new order: QN of one flop to SI of the next, the last to the scan output
    set net $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $out_pin connect $net
    for {set position 0} {$position < [llength $chain]} {incr position} {
        if {[lindex $chain $position] ne [lindex $order $position]} {
            incr moved
        }
    }
    puts [format "scan order: chain %2d, %4d flops in %4d units on %3d clock nets" $index [llength $chain] \
        [llength $units] [dict size $groups]]
}
puts "scan order: links between clock nets $crossings_before before, $crossings_after after; $moved flops moved"
