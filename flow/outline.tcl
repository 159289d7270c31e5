# Controller outline

# Measure the synthesized cell and macro area. Each flop counts at the size of the scan flop that replaces it
# after the floorplan, so that the start measure holds the cells that are placed.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_.*)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFH${drive}_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the row site
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Take the main outline from the settings. The die and core were sized once for 50% starting utilization of
# the frozen netlist, so a later netlist change moves no pin or macro.
lassign $::env(MAIN_DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(MAIN_CORE_AREA) core_x0 core_y0 core_x1 core_y1
set rows [expr {round(($core_y1 - $core_y0) / $row_height)}]
set sites [expr {round(($core_x1 - $core_x0) / $site_width)}]
if {abs($rows * $row_height - ($core_y1 - $core_y0)) > 1e-6 || abs($sites * $site_width - ($core_x1 - $core_x0)) > 1e-6} {
    error "outline: the main core is not a whole number of rows and sites"
}

# Take whole rows off the north edge for the short outline, at least the stated share of the main die's height
set main_height [expr {$die_y1 - $die_y0}]
if {$::env(OUTLINE) eq "short"} {
    set removed_rows [expr {int(ceil($::env(SHORT_REMOVED_SHARE) * $main_height / $row_height - 1e-9))}]
    set rows [expr {$rows - $removed_rows}]
    set removed [expr {$removed_rows * $row_height}]
    set die_y1 [expr {$die_y1 - $removed}]
    set core_y1 [expr {$core_y1 - $removed}]
    puts [format "outline: short, %d rows (%.2f um, %.2f%% of the main die's height) off the north edge" \
        $removed_rows $removed [expr {100.0 * $removed / $main_height}]]
} elseif {$::env(OUTLINE) ne "main"} {
    error "outline: OUTLINE must be main or short, not $::env(OUTLINE)"
}

# Report the outline and the starting utilization that results
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%d sites x %d rows), die %.3f x %.3f um" \
    $core_width $core_height $sites $rows [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts [format "outline: starting utilization %.2f%%, aspect %.2f" $start [expr {$core_width / $core_height}]]
if {$start > $::env(MAX_START_UTILIZATION)} {
    error [format "outline: starting utilization %.2f%% is over %s%%" $start $::env(MAX_START_UTILIZATION)]
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" $die_x0 $die_y0 $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
