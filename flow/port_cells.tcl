# Port cells at their pins

source [file join [file dirname [info script]] scan_walk.tcl]

# Move the cell that each input port drives, and the cell that drives each output port, onto the core's edge
# beside its pin, for the next legalization to settle. A port buffer joins a fixed pin to its logic by two
# wires, whose length is the same wherever the buffer stands between them, so the placer and the repairs leave
# it wherever density and timing push it. Clock ports are left to the tree builder. With only_far set, cells
# within the limit stay where legalization put them.
proc place_port_cells {limit_um {only_far 0}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set limit [expr {round($limit_um * $dbu)}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_name $source]
        }
    }
    set moved 0
    set far 0
    set shared {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set pins [$net getITerms]
        } else {
            set pins [lsearch -all -inline -not -exact [list [$net getFirstOutput]] NULL]
        }
        set cells {}
        foreach iterm $pins {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend cells [$iterm getInst]
            }
        }
        set cells [lsort -unique $cells]
        if {[llength $cells] > 1} {
            lappend shared [$bterm getName]
            continue
        }

        # Stand the cell on the row beside the pin, centred on it along the edge
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst $cells {
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            lassign [centre $inst] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $limit} {
                incr far
            } elseif {$only_far} {
                continue
            }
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
            incr moved
        }
    }
    puts "ports: $moved port cells moved beside their pins, $far of them had stood over $limit_um um away"
    if {[llength $shared] > 0} {
        puts "ports: [llength $shared] ports reach several cells and were left, such as [lindex $shared 0]"
    }
}
