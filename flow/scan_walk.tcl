# Scan walk through buffers

# Return the only input of a buffer or inverter, or nothing for any other cell
proc buffer_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            incr outputs
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# List the pins that a net reaches through buffers and inverters, and the buffers on the way
proc sinks_through_buffers {net} {
    set sinks {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set input [buffer_input $inst]
            if {$input eq ""} {
                lappend sinks $iterm
                continue
            }
            lappend buffers $inst
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [list $sinks $buffers]
}

# Return the centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

