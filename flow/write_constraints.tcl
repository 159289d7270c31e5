# Block constraints

set mode $::env(VIEWS_MODE)

# Load the routed block at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Resolve the port budgets against the built tree. Each mode has a session of its own, so that the reference
# registers are chosen from that mode's clock arrivals.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints lpddr6_mc_$mode.sdc]
write_sdc -no_timestamp $::env(VIEWS_DIR)/lpddr6_mc_$mode.sdc

# Drop the library name from the driver lines. write_sdc names the slow library there, which a session with the
# fast corner alone does not have.
set path $::env(VIEWS_DIR)/lpddr6_mc_$mode.sdc
set channel [open $path]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "views: $count driver lines of the $mode mode left without a library"
