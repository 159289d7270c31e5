# Block timing model

# The flow's library script unsets a variable named corner, so this one has a name of its own
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
    error "views: give the timing model one corner, not $model_corner"
}

# Load the routed block at the one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Copy the constraints without their input drivers, since the model would count the clock port's driver into
# every arc
set copies $::env(VIEWS_WORK)/constraints_$model_corner
file mkdir $copies
set dropped 0
foreach path [glob [file join [file dirname [info script]] .. constraints *.sdc]] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    incr dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
    set channel [open [file join $copies [file tail $path]] w]
    puts -nonewline $channel $text
    close $channel
}
puts "views: model constraints without their driver lines ($dropped removed)"

# Time the functional mode on the built tree
set ::clock_tree_built 1
read_sdc $copies/lpddr6_mc_func.sdc

# Write the model. The setup and hold arcs keep the constraints' derates, and the clock-to-output arcs do not.
write_timing_model -library_name lpddr6_mc_$model_corner $::env(VIEWS_DIR)/lpddr6_mc_$model_corner.lib
puts "views: timing model at the $model_corner corner written"

# Give the model the block's outline as its area. The timer writes the sum of the cell areas, about half of
# the outline, and a chip flow that reads area from Liberty would count the block too small.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set model $::env(VIEWS_DIR)/lpddr6_mc_$model_corner.lib
set channel [open $model]
set text [read $channel]
close $channel
if {[regsub {(\n\s*area : )[0-9.]+;} $text "\\1$outline_area;" text] != 1} {
    error "views: no cell area found in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "views: model area set to the outline, $outline_area um2"
