# Read-back of the block views

set block lpddr6_mc
set views_dir $::env(VIEWS_DIR)
set view $::env(READ_VIEW)

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    puts "views: reading $path"
}

# Report a path to a file and the log, and take one value from it
proc arc_value {path arguments pattern} {
    report_checks {*}$arguments -format full -digits 2 > $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    puts $text
    if {![regexp -line $pattern $text -> value]} {
        error "views: $path has no line that matches $pattern"
    }
    return $value
}

if {$view == "lef"} {
    # Read the kit's technology, then the abstract
    require_file $::env(TECH_LEF)
    read_lef $::env(TECH_LEF)
    require_file $views_dir/$block.lef
    read_lef $views_dir/$block.lef

    # Find the macro
    set master [[ord::get_db] findMaster $block]
    if {$master == "NULL" || $master == ""} {
        error "views: $views_dir/$block.lef has no macro $block"
    }
    set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "views: macro %s, class %s, size %.3f by %.3f um, area %.1f um2" $block [$master getType] \
        [expr {$width / $microns}] [expr {$height / $microns}] [expr {$width * $height / $microns / $microns}]]
    if {[$master getType] != "BLOCK" || $width == 0 || $height == 0} {
        error "views: $block is not a block with an outline"
    }

    # Sort the pins by use, direction, edge and layer
    set signal_pins 0
    set off_edge {}
    set counts {}
    set supplies {}
    set supply_types {}
    foreach term [$master getMTerms] {
        set edges {}
        set layers {}
        set shapes 0
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
                foreach {edge touches} [list west [expr {[$box xMin] <= 0}] east [expr {[$box xMax] >= $width}] \
                        south [expr {[$box yMin] <= 0}] north [expr {[$box yMax] >= $height}]] {
                    if {$touches && $edge ni $edges} {
                        lappend edges $edge
                    }
                }
            }
        }
        set use [$term getSigType]
        if {$use == "POWER" || $use == "GROUND"} {
            lappend supplies [format "%s %s on %s, %d shapes, %s" [$term getName] $use [join $layers ","] $shapes \
                [expr {[llength $edges] ? "at the [join $edges ,] edge" : "inside the outline"}]]
            lappend supply_types $use
            continue
        }
        incr signal_pins
        if {[llength $edges] == 0} {
            lappend off_edge [$term getName]
            set edges inside
        }
        dict incr counts "[join $edges ,] [join $layers ,] [string tolower [$term getIoType]]"
    }

    # Report the pins
    puts "views: $signal_pins signal pins"
    puts [format "views:   %-12s %-8s %-10s %s" edge layer direction pins]
    foreach key [lsort [dict keys $counts]] {
        lassign $key edge layer direction
        puts [format "views:   %-12s %-8s %-10s %d" $edge $layer $direction [dict get $counts $key]]
    }
    foreach line $supplies {
        puts "views: supply pin $line"
    }

    # Report the obstructions
    set obstructions {}
    set partial {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $obstructions} {
            lappend obstructions $layer
        }
        if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height} {
            if {$layer ni $partial} {
                lappend partial $layer
            }
        }
    }
    puts "views: obstructions on [llength $obstructions] layers: [join $obstructions { }]"
    if {[llength $partial]} {
        puts "views: obstruction shapes smaller than the outline on [join $partial { }]"
    } else {
        puts "views: every obstruction covers the whole outline"
    }

    # Fail on pins that the chip cannot reach
    if {$signal_pins == 0} {
        error "views: $block has no signal pins"
    }
    if {[llength $off_edge]} {
        error "views: [llength $off_edge] signal pins touch no edge, first [lindex $off_edge 0]"
    }
    if {"POWER" ni $supply_types || "GROUND" ni $supply_types} {
        error "views: $block lacks a power or a ground pin"
    }
    puts "views: abstract of $block read back"
} else {
    # Read the timing model of one corner
    set library ${block}_$view
    set liberty $views_dir/$library.lib
    require_file $liberty
    read_liberty $liberty
    set cell [get_lib_cells -quiet $library/$block]
    if {[llength $cell] != 1} {
        error "views: $liberty has no cell $block in library $library"
    }
    puts [format "views: cell %s/%s, area %.1f um2" $library $block [get_property $cell area]]

    # Count the pins by direction, and the arcs by role
    set directions {}
    set pins {}
    foreach pin [get_lib_pins $library/$block/*] {
        dict incr directions [get_property $pin direction]
        lappend pins [get_name $pin]
    }
    puts "views: [llength $pins] pins: [join [lmap {direction count} $directions {list $count $direction}] {, }]"
    set roles {}
    set timed {}
    set found {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [get_name [$arc_set from]]
        set to [get_name [$arc_set to]]
        dict incr roles [$arc_set role]
        dict set timed $from 1
        dict set timed $to 1
        lappend found [list $from $to [$arc_set role]]
    }
    puts "views: arcs by role: [join [lmap {role count} $roles {list $count $role}] {, }]"
    set untimed {}
    foreach pin $pins {
        if {![dict exists $timed $pin]} {
            lappend untimed $pin
        }
    }
    puts "views: [llength $untimed] pins without an arc: [join $untimed { }]"

    # Require one arc from an input port to a register and one from a register to an output port
    set clock clk
    set input axi_awvalid
    set output axi_awready
    foreach {to role} [list $input setup $input hold $output {Reg Clk to Q}] {
        if {[list $clock $to $role] ni $found} {
            error "views: $library has no $role arc from $clock to $to"
        }
        puts "views: $role arc from $clock to $to found"
    }

    # Instantiate the block in a small top, as the chip would
    set work $views_dir/work
    file mkdir $work
    set top $work/read_top_$view.v
    set channel [open $top w]
    puts $channel "module read_top ($clock, $input, $output);"
    puts $channel "  input $clock;"
    puts $channel "  input $input;"
    puts $channel "  output $output;"
    puts $channel "  $block block (.$clock\($clock\), .$input\($input\), .$output\($output\));"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design read_top

    # Time the two arcs at the controller clock, with 20 ps edges and a 5.76 fF load
    set_cmd_units -time ps -capacitance fF
    create_clock -name $clock -period 1125 [get_ports $clock]
    set_clock_transition 20 [get_clocks $clock]
    set_input_transition 20 [get_ports $input]
    set_input_delay 0 -clock $clock [get_ports $input]
    set_output_delay 0 -clock $clock [get_ports $output]
    set_load 5.76 [get_ports $output]

    # Take each arc's value from the report of its path
    set number {(-?[0-9]+\.[0-9]+)}
    set setup [arc_value $work/read_${view}_setup.rpt [list -from [get_ports $input] -path_delay max] "^\\s*$number\\s.*library setup time$"]
    set hold [arc_value $work/read_${view}_hold.rpt [list -from [get_ports $input] -path_delay min] "^\\s*$number\\s.*library hold time$"]
    set late [arc_value $work/read_${view}_late.rpt [list -to [get_ports $output] -path_delay max] \
        "^\\s*$number\\s+\\S+ \[\\^v\] block/$output \\($block\\)$"]
    set early [arc_value $work/read_${view}_early.rpt [list -to [get_ports $output] -path_delay min] \
        "^\\s*$number\\s+\\S+ \[\\^v\] block/$output \\($block\\)$"]
    puts [format "views: %s: %s setup %.2f ps, hold %.2f ps; %s to %s %.2f ps late, %.2f ps early" \
        $view $input [expr {-$setup}] $hold $clock $output $late $early]
    puts "views: timing model $library read back"
}
