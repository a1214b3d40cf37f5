# Functional mode

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {![info exists ::wdb_test_free]} {
  # Scan is off in operation. The flow reads this file with wdb_test_free set, which leaves both free so that shift paths also get hold repair.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

source [file join [file dirname [info script]] wdb_boundary.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set core_quarter [expr {0.25 * [get_property [get_clocks core_clk] period]}]
set reg_quarter [expr {0.25 * [get_property [get_clocks reg_clk] period]}]

# Resets
# Both resets are asynchronous. A zero input delay only starts the paths that the boundary constraints bound to one core_clk period.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg 0.0 [get_ports reg_rst_n]

# Sample bus
set sample_ports [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core -max 4.8 $sample_ports
set_input_delay {*}$core -min 0.0 $sample_ports

# Record start and capture flag
set_input_delay {*}$core -max 3.1 [get_ports record_start]
set_input_delay {*}$core -min 0.0 [get_ports record_start]
set_output_delay {*}$core -max 3.1 [get_ports capture_flag]
set_output_delay {*}$core -min 0.0 [get_ports capture_flag]

# Readout stream
set readout_outputs [get_ports {rd_valid rd_last rd_data[*]}]
set_input_delay {*}$core -max 4.3 [get_ports rd_ready]
set_input_delay {*}$core -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core -max 4.3 $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 8.0 $register_inputs
set_input_delay {*}$reg -min 0.0 $register_inputs
set_output_delay {*}$reg -max 8.0 $register_outputs
set_output_delay {*}$reg -min 0.0 $register_outputs

# Test ports: chains 0 to 6 and the test controls on core_clk, chain 7 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $core_quarter [concat $core_scan_in $test_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_controls]
set_input_delay {*}$reg -max $reg_quarter [get_ports scan_in[7]]
set_input_delay {*}$reg -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$core -max $core_quarter $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$reg -max $reg_quarter [get_ports scan_out[7]]
set_output_delay {*}$reg -min 0.0 [get_ports scan_out[7]]
