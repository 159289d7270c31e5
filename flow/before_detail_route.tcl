# Before the detailed route

# Time the global route again, as the detailed route starts from it
estimate_parasitics -global_routing
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "route: global route setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup $hold]

# Stop before the detailed route if timing is far missed. Setup usually ends better after extraction than at
# global route, so a miss of 2% of the period may still close. The repair after routing mends a hold miss of
# that size with one delay cell an end.
set period [get_property [get_clocks clk] period]
if {$setup < -0.02 * $period || $hold < -0.02 * $period} {
    error [format "route: the global route misses setup by %.1f ps or hold by %.1f ps; not routing in detail" \
        [expr {-$setup}] [expr {-$hold}]]
}
