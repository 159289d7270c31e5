# Controller constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The sign-off mode files set sdc_mode
# (func or shift) and clk_period before they source this file. Alone, it is the flow's set: functional
# clocks and budgets, with the scan controls free and the scan ports timed.
if {![info exists clk_period]} {
    set clk_period 1125
}
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Controller clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% either way.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Functional interfaces
if {$sdc_mode eq "shift"} {

    # Bound the functional ports in shift
    set functional_inputs [get_ports -filter "direction == input" {axi_* dfi* reg_req reg_write reg_addr* reg_wdata*}]
    set functional_outputs [get_ports -filter "direction == output" {axi_* dfi* reg_ack reg_rdata*}]
    # Every flop takes its scan input while the chains shift, so nothing that these ports carry is captured.
    # Their paths are only bounded to one shift cycle, since the specification gives them no shift budget.
    set_max_delay -ignore_clock_latency $clk_period -from $functional_inputs
    # Outputs likewise carry nothing that the tester compares during shift
    set_max_delay -ignore_clock_latency $clk_period -to $functional_outputs
} else {

    # Fabric, north edge
    set axi_inputs [get_ports -filter "direction == input" axi_*]
    set axi_outputs [get_ports -filter "direction == output" axi_*]
    set_input_delay {*}$clk_outside -max 560 $axi_inputs
    set_input_delay {*}$clk_outside -min 0 $axi_inputs
    set_output_delay {*}$clk_outside -max 560 $axi_outputs
    set_output_delay {*}$clk_outside -min 0 $axi_outputs

    # PHY, south edge
    set dfi_inputs [get_ports -filter "direction == input" dfi*]
    set dfi_outputs [get_ports -filter "direction == output" dfi*]
    set_input_delay {*}$clk_outside -max 450 $dfi_inputs
    set_input_delay {*}$clk_outside -min 0 $dfi_inputs
    set_output_delay {*}$clk_outside -max 450 $dfi_outputs
    set_output_delay {*}$clk_outside -min 0 $dfi_outputs

    # Register port, west edge
    set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set register_outputs [get_ports {reg_ack reg_rdata*}]
    set_input_delay {*}$reg_outside -max 3500 $register_inputs
    set_input_delay {*}$reg_outside -min 0 $register_inputs
    set_output_delay {*}$reg_outside -max 3500 $register_outputs
    set_output_delay {*}$reg_outside -min 0 $register_outputs
}

# Scan, west edge
# scan_en and scan_mode get no case analysis here, so clock gates pass the clock and the flow repairs hold on
# shift paths behind them; only the mode files hold them. The scan ports take 35% of the controller period,
# which is the 3500 ps shift budget at 10000 ps and lets the flow time shift paths at the functional clock.
set scan_budget [expr {0.35 * $clk_period}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_controls
set_input_delay {*}$clk_outside -min 0 $scan_controls
if {$sdc_mode eq "func"} {

    # Bound the chain ports in functional mode
    set scan_inputs [get_ports scan_in*]
    set scan_outputs [get_ports scan_out*]
    # With scan_en at 0 no flop captures scan_in, and the specification gives it no functional budget.
    set_max_delay -ignore_clock_latency $clk_period -from $scan_inputs
    # Nothing reads scan_out in functional use, but the last flop of each chain still drives it
    set_max_delay -ignore_clock_latency $clk_period -to $scan_outputs
} else {

    # Chains 0 to 14 on the controller clock
    set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
        scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
        scan_in[14]}]
    set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
        scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
        scan_out[13] scan_out[14]}]
    set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
    set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
    set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
    set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

    # Chain 15 holds the register-port flops, on reg_clk
    set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[15]}]
    set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[15]}]
    set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
}

# Asynchronous resets
set reset_pins [get_ports {rst_n reg_rst_n}]
# Start each pin at an edge of its own clock, so that the bound below has an arrival to count from
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Each pin enters two-flop synchronizers without a clear, in its own domain and the other. The pin also
# reaches the synchronous resets through the scan-mode bypass, which is off in func. Both kinds of path
# are bounded to one controller cycle.
set_max_delay -ignore_clock_latency $clk_period -from $reset_pins
# The pins change at any time against either clock, so they have no hold relation to it
set_false_path -hold -from $reset_pins

# Clock-domain crossing
# clk and reg_clk meet only at the register port, through request and acknowledge synchronizers, with the
# held access and read data stable while the request is up. Each crossing path is bounded to one controller
# cycle, well inside the two cycles of a synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound read data and the acknowledge into reg_clk the same way
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a crossing path has no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing path has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
