# Before the global route

# Repair setup on the cells of failing paths alone. Sized together, as the tool does by default, 13 failing
# ends had it resize 5,653 cells, 2,489 of them down, where 39 served.
set ::setup_repair_args {-few_cells}
source [file join [file dirname [info script]] hold_repair.tcl]
