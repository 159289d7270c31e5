# Slack of revision 1's new paths on sign-off's extraction

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the functional mode at one corner, as sign-off does, on its extraction of revision 1's final DEF
set corner $::env(CORNERS)
if {$corner ni {slow fast}} {
    error "eco: CORNERS must be slow or fast, not '$corner'"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set view [expr {$corner eq "slow" ? "SS" : "FF"}]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set parasitics $::env(ECO_PARASITICS)/$view.spef
if {![file exists $parasitics]} {
    error "eco: $parasitics is missing; run the level's sign-off first"
}
read_spef -corner $corner $parasitics
puts [format "eco: worst %s %.1f ps at the %s corner" $check [worst_slack -corner $corner -$delay] $corner]

# Read the spares that the change uses
set uses {}
set channel [open $::env(ECO_WORK)/spare_use.tsv]
foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend uses [split $line "\t"]
    }
}
close $channel
if {[llength $uses] == 0} {
    error "eco: $::env(ECO_WORK)/spare_use.tsv lists no spare"
}

# Report the worst path through each used spare's output
puts [format "eco: %-10s %-10s %-22s %9s  %s" part cell spare "$check ps" "ends at"]
set worst inf
foreach use $uses {
    lassign $use name part label
    set output [get_pins -quiet -filter "direction == output" "$name/*"]
    if {[llength $output] != 1} {
        error "eco: $name has [llength $output] output pins"
    }
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $output -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts [format "eco: %-10s %-10s %-22s %9s  %s" $part $label $name "-" "no timed path, the inputs cross from reg_clk"]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts [format "eco: %-10s %-10s %-22s %9.1f  %s" $part $label $name $slack \
        [get_full_name [get_property $path endpoint]]]
}
puts [format "eco: worst %s through the used spares %.1f ps at the %s corner" $check $worst $corner]
report_checks -path_delay $delay -corner $corner -through [get_pins -filter "direction == output" \
    [lmap use $uses {string cat [lindex $use 0] "/*"}]] -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew} -digits 1 > $::env(ECO_WORK)/reports/timing_${corner}_new_paths.rpt
puts "eco: paths in $::env(ECO_WORK)/reports/timing_${corner}_new_paths.rpt"
