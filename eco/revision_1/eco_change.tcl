# Revision 1 on release 1.2's spare cells

read_db $::env(ECO_START)/6_final.odb
set block [ord::get_db_block]
set work $::env(ECO_WORK)
file mkdir $work

# Read the change that the fit found on this layout
set mapping $::env(ECO_MAPPING)
if {![file exists $mapping]} {
    error "eco: $mapping is missing"
}
set uses {}
set connections {}
set channel [open $mapping]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        use {lappend uses [lrange $fields 1 end]}
        connect {lappend connections [lrange $fields 1 end]}
        entry {}
        default {error "eco: cannot read '$line' in $mapping"}
    }
}
close $channel
if {[llength $uses] == 0 || [llength $connections] == 0} {
    error "eco: $mapping lacks cells or connections"
}
puts "eco: [llength $uses] spare cells and [llength $connections] connections from $mapping"

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Check each spare that the change takes, and find its tie nets
set taken {}
set ties {}
foreach use $uses {
    lassign $use name master part label
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: spare $name is not in the layout"
    }
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
        error "eco: $name is not a spare $master"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
            set net [$iterm getNet]
            if {[tie_net $net] && [lsearch -exact $ties [$net getName]] < 0} {
                lappend ties [$net getName]
            }
        }
    }
    lappend taken $name
    puts [format "eco: take %-24s %-22s for %s %s" $name $master $part $label]
}

# Lift dont_touch on the taken spares and their tie nets alone
foreach name $taken {
    [$block findInst $name] setDoNotTouch 0
}
foreach name $ties {
    [$block findNet $name] setDoNotTouch 0
}
puts "eco: dont_touch lifted on [llength $taken] cells: [join $taken { }]"
puts "eco: dont_touch lifted on [llength $ties] tie nets: [join $ties { }]"

# Cut each pin from its net and join it to its new one, noting every net that gains or loses a pin
set changed [dict create]
set created 0
foreach connection $connections {
    lassign $connection name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        dict set changed $net_name new
        incr created
    } elseif {![dict exists $changed $net_name]} {
        dict set changed $net_name gains
    }
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            continue
        }
        if {[$old isDoNotTouch]} {
            error "eco: $name/$pin sits on [$old getName], which is dont_touch and not a tie net of a taken spare"
        }
        $iterm disconnect
        if {![dict exists $changed [$old getName]]} {
            dict set changed [$old getName] loses
        }
    }
    $iterm connect $net
    puts [format "eco: connect %-44s %-6s %s -> %s" $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}
puts "eco: [dict size $changed] nets changed, $created of them new"

# Put dont_touch back on tie nets that still feed unused spares
set restored {}
set emptied {}
foreach name $ties {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        $net setDoNotTouch 1
        lappend restored $name
    } else {
        lappend emptied $name
    }
}
puts "eco: dont_touch put back on [llength $restored] tie nets: [join $restored { }]"
puts "eco: [llength $emptied] tie nets feed no spare any more: [join $emptied { }]"

# Take the wiring off every changed net, so that the router draws it anew
set stripped 0
dict for {name kind} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "eco: wiring taken off $stripped changed nets"

# Write the changed nets, the spares' use and the layout before routing
set channel [open $work/changed_nets.tsv w]
puts $channel "# Nets whose pins the change altered, written by eco/revision_1/eco_change.tcl: net, kind, pins"
dict for {name kind} $changed {
    set pins {}
    foreach iterm [[$block findNet $name] getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts $channel "$name\t$kind\t[join $pins { }]"
}
close $channel
set channel [open $work/spare_use.tsv w]
puts $channel "# Spare cells that revision 1 uses, written by eco/revision_1/eco_change.tcl: instance, part, cell"
foreach use $uses {
    lassign $use name master part label
    puts $channel "$name\t$part\t$label"
}
close $channel
write_def $work/change.def
write_verilog $work/change.v
write_db $work/change.odb
puts "eco: change written to $work/change.def, change.v and change.odb"
