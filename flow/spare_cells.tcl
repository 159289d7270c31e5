# Spare cell groups

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_walk.tcl]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Read the mix of a group
set spare_mix {}
set channel [open [file join [file dirname [info script]] spare_cells.tsv]]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] role cell count groups
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || ![string is integer -strict $count] || $groups ni {every register}} {
        error "spare: cannot read '$line'"
    }
    lappend spare_mix [list $role $master $count $groups]
}
close $channel

# Spread the groups on a grid of ten columns and three rows over the core. The plan derives the pitch from the
# reach that an ECO wire may cost at the slow corner.
set columns 10
set rows 3
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
puts [format "spare: %d x %d groups at a pitch of %.1f x %.1f um" $columns $rows [expr {$pitch_x / $dbu}] \
    [expr {$pitch_y / $dbu}]]

# Collect the boxes that a group must stay clear of: macros with a margin, blockages, and the bands along the
# edges that hold pins, where the port cells stand
set margin [expr {round(2.0 * $dbu)}]
set pin_band [expr {round(8.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edges [dict create]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        dict set edges west 1
    } elseif {[$box xMax] >= [$die xMax]} {
        dict set edges east 1
    } elseif {[$box yMin] <= [$die yMin]} {
        dict set edges south 1
    } elseif {[$box yMax] >= [$die yMax]} {
        dict set edges north 1
    }
}
set clear_x0 [expr {[$core xMin] + ([dict exists $edges west] ? $pin_band : 0)}]
set clear_x1 [expr {[$core xMax] - ([dict exists $edges east] ? $pin_band : 0)}]
set clear_y0 [expr {[$core yMin] + ([dict exists $edges south] ? $pin_band : 0)}]
set clear_y1 [expr {[$core yMax] - ([dict exists $edges north] ? $pin_band : 0)}]
set clear [list $clear_x0 $clear_y0 $clear_x1 $clear_y1]

# Size a group as two rows of cells side by side
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set group_width 0
foreach entry $spare_mix {
    lassign $entry role master count groups
    incr group_width [expr {[$master getWidth] * $count}]
}
set group_width [expr {$group_width / 2 + 4 * $site_width}]
set group_height [expr {2 * $row_height}]

# Return whether a box stays inside the clear area and off every obstacle
proc box_clear {box clear obstacles} {
    lassign $box x0 y0 x1 y1
    lassign $clear cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        return 0
    }
    foreach obstacle $obstacles {
        lassign $obstacle bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Find the clear place nearest to each grid point, searching outward in steps of two rows, along the rows first
set step [expr {2 * $row_height}]
set search_steps 80
set places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set aim_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x - $group_width / 2)}]
        set aim_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y - $group_height / 2)}]
        set found {}
        for {set radius 0} {$radius <= $search_steps && [llength $found] == 0} {incr radius} {
            set best {}
            for {set dx -$radius} {$dx <= $radius} {incr dx} {
                foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
                    set x [expr {$aim_x + $dx * $step}]
                    set y [expr {$aim_y + $dy * $step}]
                    set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
                    if {[box_clear $box $clear $obstacles]} {
                        lappend best [list [expr {abs($dy) * 1000 + abs($dx)}] $x $y]
                    }
                }
            }
            if {[llength $best] > 0} {
                set found [lrange [lindex [lsort -integer -index 0 $best] 0] 1 2]
            }
        }
        if {[llength $found] == 0} {
            error "spare: no clear place within $search_steps steps of column $column, row $row"
        }
        lappend places $found
    }
}

# Give the register rows to the group nearest the centre of the reg_clk registers, which sit by the register
# port on the west edge
set register_clock [[$block findBTerm reg_clk] getNet]
set clock_net [[$block findBTerm clk] getNet]
set xs {}
set ys {}
foreach iterm [$register_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] == 0} {
    error "spare: no register on reg_clk"
}
set register_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set register_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set register_group 0
set nearest inf
for {set group 0} {$group < [llength $places]} {incr group} {
    lassign [lindex $places $group] x y
    set distance [expr {abs($x + $group_width / 2 - $register_x) + abs($y + $group_height / 2 - $register_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set register_group $group
    }
}

# Find the output and the inputs of a cell
proc signal_pins {inst} {
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } else {
            lappend inputs $iterm
        }
    }
    return [list $output $inputs]
}

# Create each group: its cells in two rows, its ties, and the flops on the ungated root of their clock.
# Spare gates take their inputs from the ties and leave their outputs open, so that a metal change can take
# them into use. Scan enable, scan input and output of the flops are left to the chain stitching.
set created 0
set spare_gates {}
set spare_nets {}
for {set group 0} {$group < [llength $places]} {incr group} {
    lassign [lindex $places $group] x0 y0
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
    set prefix [format "spare_%02d" $group]
    set cursor [list $x0 $x0]
    set cells {}
    foreach entry $spare_mix {
        lassign $entry role master count groups
        if {$groups eq "register" && $group != $register_group} {
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${prefix}_${role}_$index"]
            set lane [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
            $inst setLocation [lindex $cursor $lane] [expr {$y0 + $lane * $row_height}]
            $inst setPlacementStatus PLACED
            lset cursor $lane [expr {[lindex $cursor $lane] + [$master getWidth]}]
            lappend cells [list $role $inst]
            incr created
        }
    }

    # Make the two tie nets of the group
    set ties [dict create]
    foreach item $cells {
        lassign $item role inst
        if {$role in {tie_low tie_high}} {
            set net [odb::dbNet_create $block "${prefix}_${role}"]
            [lindex [signal_pins $inst] 0] connect $net
            dict set ties $role $net
            lappend spare_gates $inst
            lappend spare_nets $net
        }
    }

    # Tie the inputs: data of flops and single-input cells low, inputs of two-input gates high
    foreach item $cells {
        lassign $item role inst
        if {$role in {tie_low tie_high}} {
            continue
        }
        if {[[$inst getMaster] isSequential]} {
            [$inst findITerm D] connect [dict get $ties tie_low]
            [$inst findITerm CLK] connect [expr {$role eq "register_flop" ? $register_clock : $clock_net}]
            continue
        }
        lassign [signal_pins $inst] output inputs
        set tie [expr {[llength $inputs] == 1 ? "tie_low" : "tie_high"}]
        foreach iterm $inputs {
            $iterm connect [dict get $ties $tie]
        }
        lappend spare_gates $inst
    }
    lassign [centre [lindex $cells 0 1]] x y
    puts [format "spare: group %02d of %d cells at (%.1f, %.1f) um%s" $group [llength $cells] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$group == $register_group ? ", with the reg_clk flops" : ""}]]
}

# Connect the supplies, then keep every repair off the spare gates, ties and tie nets. The flops stay free,
# because the tree builder must reach their clock pins and the stitching their scan pins.
global_connect
foreach inst $spare_gates {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spare: [llength $places] groups, $created cells, [llength $spare_gates] of them dont_touch"
