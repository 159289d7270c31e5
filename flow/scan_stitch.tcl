# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] scan_walk.tcl]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {net} {
    set start $net
    if {[info exists ::scan_clock_roots($start)]} {
        return $::scan_clock_roots($start)
    }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne "" && [$port getIoType] eq "INPUT"} {
            set root [$port getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set input [buffer_input $inst]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    set ::scan_clock_roots($start) $root
    return $root
}

# Follow a net back through buffers and inverters to the instance that drives it
proc source_instance {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [buffer_input [$driver getInst]]
        if {$input eq ""} {
            return [$driver getInst]
        }
        set net [$input getNet]
    }
    return ""
}

# Follow a net back through buffers and inverters to the input port that drives it
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne "" && [$port getIoType] eq "INPUT"} {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [buffer_input [$driver getInst]]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the scan flops and their clock domains
set scan_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lappend scan_flops $inst
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk reg_clk}} {
        error "scan: [$inst getName] is clocked from '$root', not from clk or reg_clk"
    }
    dict set domain $inst $root
}
foreach clock {clk reg_clk} {
    puts "scan: [dict size [dict filter $domain value $clock]] scan flops on $clock"
}

# Pair each synchronizer's first stage with its second. A first stage takes its data from a flop of the other
# domain, or from a reset pin, and feeds one flop of its own. The second stage follows it in the chain, so
# that the first stage's output still reaches only the second stage, and no chain ends on a first stage.
set reset_ports {rst_n reg_rst_n}
set second_stage [dict create]
set is_second [dict create]
foreach inst $scan_flops {
    set data_net [[$inst findITerm D] getNet]
    if {[source_port $data_net] ni $reset_ports} {
        set source [source_instance $data_net]
        if {$source eq "" || [[$source getMaster] isBlock] || ![[$source getMaster] isSequential]
            || [string match ICG* [[$source getMaster] getName]]} {
            continue
        }
        set source_root [clock_root [[$source findITerm CLK] getNet]]
        if {$source_root eq [dict get $domain $inst]} {
            continue
        }
    }
    set output [[$inst findITerm QN] getNet]
    lassign [sinks_through_buffers $output] sinks buffers
    if {[llength $sinks] != 1 || [[lindex $sinks 0] getInst] ni $scan_flops} {
        continue
    }
    set follower [[lindex $sinks 0] getInst]
    if {[dict get $domain $follower] ne [dict get $domain $inst]} {
        continue
    }
    dict set second_stage $inst $follower
    dict set is_second $follower 1
    puts "scan: synchronizer [$inst getName] -> [$follower getName] kept together"
}

# Gather chain units, a flop or a synchronizer pair, by location
set units(clk) {}
set units(reg_clk) {}
foreach inst $scan_flops {
    if {[dict exists $is_second $inst]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
        lappend members [dict get $second_stage $inst]
    }
    lassign [centre $inst] x y
    lappend units([dict get $domain $inst]) [list $x $y $members]
}

# Order a band as a U: east along its lower half, back west along its upper half, so that both ends of the
# chain are near the scan pins on the west edge
proc band_order {band} {
    set by_height [lsort -integer -index 1 $band]
    set half [expr {[llength $by_height] / 2}]
    set lower [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
    set order {}
    foreach unit [concat $lower $upper] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

# Split the clk flops into 15 horizontal bands of equal flop count, chain 0 at the south edge. The reg_clk
# flops form chain 15.
set clock_chains 15
set total [dict size [dict filter $domain value clk]]
set bands [lrepeat $clock_chains {}]
set counted 0
foreach unit [lsort -integer -index 1 $units(clk)] {
    set band [expr {min($clock_chains - 1, $counted * $clock_chains / $total)}]
    lset bands $band [concat [lindex $bands $band] [list $unit]]
    incr counted [llength [lindex $unit 2]]
}
set chains {}
foreach band $bands {
    lappend chains [band_order $band]
}
lappend chains [band_order $units(reg_clk)]

# Find the net that a scan input port drives, past its port buffer. A port that placement found unconnected
# has no buffer and gets one, so that the chain's first link does not load the port's own wire.
proc scan_input_net {block name index} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [buffer_input [[lindex $loads 0] getInst]] ne ""} {
        return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    if {[llength $loads] > 0} {
        error "scan: $name already drives [llength $loads] pins"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
    [buffer_input $buffer] connect $net
    set output [odb::dbNet_create $block "scan_in_buffer_${index}_out"]
    [$buffer getFirstOutput] connect $output
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $output
}

# Drive a scan output port from a chain's last flop, in place of its tie cell. A port buffer is kept, and a port
# without one gets one, so that the port's wire does not load the chain's last link.
proc drive_scan_output {block name net index} {
    set port [$block findBTerm $name]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    set input [expr {$driver eq "NULL" ? "" : [buffer_input [$driver getInst]]}]
    if {$input ne ""} {
        set tie_net [$input getNet]
        set tie [$tie_net getFirstOutput]
        if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan: the buffer of $name is not driven by a tie cell"
        }
        $input disconnect
        $input connect $net
    } else {
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            error "scan: $name is driven neither by a tie cell nor by a buffer"
        }
        if {[llength [$port_net getITerms]] != 1} {
            error "scan: the tie cell of $name drives other pins too"
        }
        set tie [$driver getInst]
        $driver disconnect
        odb::dbInst_destroy $tie
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        [$buffer getFirstOutput] connect $port_net
        [buffer_input $buffer] connect $net
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        return
    }

    # Remove the tie cell once nothing reads it
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Stitch each chain: QN of one flop to SI of the next. Every SDFH stage inverts the shifted data.
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set net [scan_input_net $block "scan_in\[$index\]" $index]
    set links 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${index}_$links"]
            $output connect $net
        }
        incr links
    }
    drive_scan_output $block "scan_out\[$index\]" $net $index
    lassign [centre [lindex $chain 0]] x0 y0
    lassign [centre [lindex $chain end]] x1 y1
    puts [format "scan: chain %2d on %-7s %4d flops, first at (%.1f, %.1f), last at (%.1f, %.1f) um" $index \
        [dict get $domain [lindex $chain 0]] [llength $chain] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
        [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# Collect the scan enable pins of the flops and of the clock gates behind scan_en
set root [[$block findBTerm scan_en] getNet]
lassign [sinks_through_buffers $root] sinks buffers
foreach inst $scan_flops {
    lappend sinks [$inst findITerm SE]
}

# Take off any buffering that placement gave the net, to build the tree by location instead. The port buffer
# goes too, because placement pulled it towards the clock gates, and the spine's first repeater replaces it.
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}
foreach inst $buffers {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan: [llength $sinks] scan enable pins, [llength $buffers] placement buffers removed"

# Split points into compact groups of at most size pins and span um, cutting the wider side at a
# proportional count
proc split_groups {points size span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $size && max($width, $height) <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {max(1, round(double($count) * ($parts / 2) / $parts))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [split_groups [lrange $sorted $cut end] $size $span]]
}

# Drive a group of points from a new buffer at the middle of their box, or at a given place
proc drive_group {block master name group {place {}}} {
    set buffer [odb::dbInst_create $block $master $name]
    # Name the net apart from its buffer. With one name for both, the SPEF reader takes the net's inner nodes
    # for pins of the buffer, and the net is timed without its wires.
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer getFirstOutput] connect $net
    set xs {}
    set ys {}
    foreach point $group {
        [lindex $point 2] connect $net
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {[llength $place] > 0} {
        lassign $place x y
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [list $x $y [buffer_input $buffer]]
}

# Build leaves of 16 pins within 15 um and branches of 8 leaves within 40 um
set points {}
foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend points [list $x $y $iterm]
}
foreach level {leaf branch} size {16 8} span {15 40} cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    set master [[ord::get_db] findMaster $cell]
    set next {}
    foreach group [split_groups $points $size [expr {$span * $dbu}]] {
        lappend next [drive_group $block $master "scan_enable_${level}_[llength $next]" $group]
    }
    puts "scan: [llength $next] scan enable $level buffers for [llength $points] pins"
    set points $next
}

# Run a spine east from the port along the middle of the core, one repeater every 50 um. Each repeater drives
# only the next one and a tap that serves the branches of its stretch, so the spine stays fast to the far end.
# The flow's constraints time scan_en at the functional clock, which leaves about 650 ps to cross the core.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set stretch [expr {50 * $dbu}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set stretches [dict create]
foreach point $points {
    dict lappend stretches [expr {int(([lindex $point 0] - [$core xMin]) / $stretch)}] $point
}
set port_y [expr {([[[$block findBTerm scan_en] getBBox] yMin] + [[[$block findBTerm scan_en] getBBox] yMax]) / 2}]
set upstream {}
foreach index [lsort -integer -decreasing [dict keys $stretches]] {
    set tap [drive_group $block $master "scan_enable_tap_$index" [dict get $stretches $index]]
    set west [expr {[$core xMin] + $index * $stretch}]
    set east [expr {min([$core xMax], $west + $stretch)}]
    set anchor [list [expr {round(($west + $east) / 2)}] [expr {$index == 0 ? $port_y : $middle}]]
    set repeater [drive_group $block $master "scan_enable_spine_$index" [concat [list $tap] $upstream] $anchor]
    set upstream [list $repeater]
}
[lindex $upstream 0 2] connect $root
global_connect
puts "scan: scan enable spine of [dict size $stretches] repeaters under [$root getName]"
