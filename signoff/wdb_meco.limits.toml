# Subotica-WDB, metal-only revision of the base with the sticky drop flag: the same targets as the base.
kind = "block"
kit = "ihp-sg13g2"
cells = 58000                      # planned size about 29,000 cells; this is twice that, as a ceiling

[limits]
ir_drop_pct = 3                    # static drop on each rail under the sustained workload

[power]
corner = "slow_1p08V_125C"         # the targets stand at the slow corner, IR drop included

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks, by mode. The functional clocks first; in scan shift every clock runs at 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets in the functional mode, by interface.
[[timing.port]]
name = ["sample_data*", "sample_valid"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["record_start", "capture_flag"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Test ports in the functional mode, and every timed port in scan shift: a quarter of the period.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load at every port.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained capture: one kept record every 1,024 cycles while every record fails.
[[goal]]
figure = "bench_capture_interval_cycles"
max = 1024

# The capture flag follows a record's last word within four cycles.
[[goal]]
figure = "bench_capture_latency_cycles"
max = 4

# Outline, fixed at RTL freeze: 2,220 x 1,480 um (1.5:1) less the 777 x 592 um south-west notch,
# which places the standard cells at 52% of the notched core. The figure is the bounding box.
[[goal]]
figure = "die_area_um2"
max = 3285600
