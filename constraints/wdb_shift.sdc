# Scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift holds test_mode and scan_en high: resets bypass their synchronizers, every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] wdb_boundary.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set core_quarter [expr {0.25 * [get_property [get_clocks core_clk] period]}]
set reg_quarter [expr {0.25 * [get_property [get_clocks reg_clk] period]}]

# core_clk ports, test controls, core reset and chains 0 to 6
set core_inputs [get_ports {core_rst_n sample_valid sample_data[*] record_start rd_ready test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {capture_flag rd_valid rd_last rd_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_quarter $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $core_quarter $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# reg_clk ports, register port reset and chain 7
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg -max $reg_quarter $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $reg_quarter $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs
