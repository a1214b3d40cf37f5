# Flow constraints: the functional mode with test_mode and scan_en left free
set ::wdb_test_free 1
source $::env(WDB_ROOT)/constraints/wdb_func.sdc

# The test controls are held at 0 in operation and shift at 40 ns, where the scan shift constraints time them.
# Their setup against the functional period would only grow the scan_en and reset trees, so the flow times their hold alone.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# Capture loop: the plan gives the S3 registers to the capture control's registers 4.75 ns of arrival,
# counted from the launching clock pin, so that the functional change can add logic to it. The flow
# aims at about 4.5 ns (4.95 ns less the registers' setup), since routing added 0.5 ns in the last layout.
# scripts/capture_loop.tcl measures the arrival on the routed layout against the 4.75 ns.
set_max_delay 4.95 -ignore_clock_latency \
  -from [get_cells {u_envelope_compare.compare_* u_envelope_compare.s3_*}] \
  -to [get_cells {u_capture_control.*}]
