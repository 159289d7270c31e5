# Net parasitics

# Copy the parasitics of the listed nets from one SPEF file to another, with the whole name map
proc copy_net_parasitics {source target nets} {
    set input [open $source]
    set output [open $target w]
    set names [dict create]
    set keep 1
    set copied 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
            set keep [dict exists $nets [string map {\\ ""} $name]]
            incr copied $keep
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
            dict set names $key $name
        }
        if {$keep} {
            puts $output $line
        }
        if {$line eq "*END"} {
            set keep 0
        }
    }
    close $input
    close $output
    return $copied
}
