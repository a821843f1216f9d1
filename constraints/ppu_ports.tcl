# DRIVERS AND LOADS
# The hand-off timing models are written without input drivers (ppu_port_drivers 0), since a driving
# cell would count into every arc of the model.
if {![info exists ::ppu_port_drivers] || $::ppu_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]
set tap_reference [at_mean_arrival tap_tck]

# At the shift rate every port gets 40% of its clock period.
if {$ppu_mode eq "shift"} {
    set west_budget [expr {0.4 * $core_period}]
    set east_budget [expr {0.4 * $core_period}]
    set axi_budget [expr {0.4 * $axi_period}]
} else {
    set west_budget $west_grade_budget
    set east_budget $east_grade_budget
    set axi_budget $axi_grade_budget
}
set tap_budget 8000.0

# WEST SECTOR INPUT (clk)
set west_inputs [get_ports {sin_valid sin_sos sin_data[*]}]
set_input_delay {*}$core_reference -max $west_budget $west_inputs
set_input_delay {*}$core_reference -min 0.0 $west_inputs

# EAST SECTOR OUTPUT (clk)
set east_outputs [get_ports {sout_valid sout_sos sout_data[*] sout_fixed}]
set_output_delay {*}$core_reference -max $east_budget $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# NORTH AXI4-LITE (axi_clk)
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# SOUTH TAP (tap_tck)
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_reference -max $tap_budget $tap_inputs
set_input_delay {*}$tap_reference -min 0.0 $tap_inputs
set_output_delay {*}$tap_reference -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap_reference -min 0.0 [get_ports tap_tdo]

# SOUTH SCAN AND TEST CONTROL (clk)
# Chains start on clk flops and the test controls fan out to both domains. Both are timed against clk
# alone, because a delay against axi_clk would leave the clk registers a fifth of a core period.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs

# The test controls are static in every mode. The flow leaves them free and untimed from their ports, so
# that the paths behind them are timed for both values without a budget from the port.
if {$ppu_mode ne "flow"} {
    set test_controls [get_ports {scan_en scan_mode scan_mbist_en}]
    set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $test_controls
    set_input_delay {*}$core_reference -min 0.0 $test_controls
}
