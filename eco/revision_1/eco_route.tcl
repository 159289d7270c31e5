# Routing of the nets that revision 1 changed

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set work $::env(ECO_WORK)
read_def $work/change.def
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set channel [open $work/changed_nets.tsv]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend changed [lindex [split $line "\t"] 0]
}
close $channel
if {[llength $changed] == 0} {
    error "eco: $work/changed_nets.tsv names no net"
}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco: changed net $name is missing or still has wiring"
    }
}

# Hold every other net's wiring as special wiring
# The router moves the wires of neighbouring nets and clock trunks to make way, whatever their type or
# dont_touch. Special wiring is never moved, so each held net's shapes are copied into special wires and the
# regular wiring is dropped in this session alone. Only the changed nets' routing leaves it.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

# Count the violations in a report of the router
proc violations {report} {
    set count 0
    set boxes {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                       x1 y1 x2 y2 layer]} {
            lappend boxes [list $x1 $y1 $x2 $y2 $layer]
        }
    }
    close $channel
    return [list $count $boxes]
}

# Route the changed nets on the signal layers, and where the router leaves violations, free the held nets
# around them and route those anew too. Each round routes every freed net from scratch.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
set seed [expr {[info exists ::env(ECO_ROUTE_SEED)] ? $::env(ECO_ROUTE_SEED) : 0}]
set reach_um 0.5
set dbu [$block getDbUnitsPerMicron]
set freed {}
set routed $changed
for {set round 1} {$round <= 3} {incr round} {
    foreach name $routed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -verbose

    # Cure antennas by the routing alone, since the base layers take no diode
    detailed_route -bridge_antennas -no_timing -or_seed $seed -output_drc $work/route_drc_$round.rpt -verbose 1
    detailed_route -check_only -output_drc $work/route_check.rpt
    lassign [violations $work/route_check.rpt] left boxes
    puts "eco: round $round routed [llength $routed] nets, the router reports $left violations"
    if {$left == 0} {
        break
    }

    # Free the held signal nets with wire within reach of each violation, on its layer or next to it
    set more {}
    set tech [ord::get_db_tech]
    set near_layers {}
    foreach area $boxes {
        set number [[$tech findLayer [lindex $area 4]] getRoutingLevel]
        foreach layer [$tech getLayers] {
            if {[$layer getRoutingLevel] > 0 && abs([$layer getRoutingLevel] - $number) <= 1} {
                lappend near_layers [$layer getName]
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $routed [$net getName]] >= 0} {
            continue
        }
        set near 0
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia] || [lsearch -exact $near_layers [[$box getTechLayer] getName]] < 0} {
                    continue
                }
                foreach area $boxes {
                    lassign $area x1 y1 x2 y2
                    if {[$box xMax] >= ($x1 - $reach_um) * $dbu && [$box xMin] <= ($x2 + $reach_um) * $dbu &&
                        [$box yMax] >= ($y1 - $reach_um) * $dbu && [$box yMin] <= ($y2 + $reach_um) * $dbu} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            lappend more $net
        }
    }
    if {[llength $more] == 0} {
        break
    }
    foreach net $more {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        lappend freed [$net getName]
        lappend routed [$net getName]
    }
    puts "eco: round $round frees [llength $more] held nets with wire on [lsort -unique $near_layers] within $reach_um um of the violations: [join [lmap net $more {$net getName}] { }]"
}

# Write the routed nets and the held nets that had to be routed anew
set channel [open $work/rerouted_nets.tsv w]
puts $channel "# Held nets that the router had to route anew, written by eco/revision_1/eco_route.tcl"
foreach name $freed {
    puts $channel $name
}
close $channel
write_def $work/route.def
puts "eco: [llength $freed] held nets routed anew; routed nets written to $work/route.def"
if {$left > 0} {
    error "eco: the router leaves $left violations, see $work/route_check.rpt"
}
