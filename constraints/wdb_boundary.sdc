# Boundary, derates and crossings shared by every mode

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Register bridge crossings
set core_period [get_property [get_clocks core_clk] period]

# Held fields and handshake flops between the clocks: bounded to one core_clk period so that a field is settled before the synchronized request or acknowledge selects it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same bound in the other direction, for read data, acknowledge and the core reset's hold-off of reg_ack.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the synchronizers and held fields cover it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the synchronizers and held fields cover it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# Both resets are asserted asynchronously and released through synchronizers (bypassed by test_mode), so their assertion paths are bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Release is retimed by the synchronizers, so a hold check on the raw reset has no meaning.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
