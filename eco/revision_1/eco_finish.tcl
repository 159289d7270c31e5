# Final database and netlist of revision 1

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/6_final.def
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Check the wiring and the antennas of the finished layout
set opens [check_wiring]
puts "eco: check_wiring reports $opens faults"
check_antennas -report_file $::env(REPORTS_DIR)/6_antenna.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the platform's wire values"

# Write the database, the netlist without physical cells and the parasitics
write_db $results/6_final.odb
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: wrote 6_final.odb, 6_final.v and 6_final.spef in $results"
