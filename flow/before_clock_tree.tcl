# Before the clock tree

# Load the layout tool's own hold repair, which the repairs after the tree and the global route use
source $::env(HOLD_REPAIR_TCL)

# Estimate clock wires on M5, where the trunks are routed. The platform's figure of 51 ohm/um is an average
# over the lower layers and makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their clock nets, so that the tree builder makes no separate macro tree. A macro
# tree clocked the SRAMs well ahead of the registers around them. The pins are hung on the register tree
# once it is built.
set ::macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}
puts "clock: [llength $::macro_clock_pins] macro clock pins taken off their nets for the tree"
