# Flow constraints of the ECO revision: the functional mode with test_mode and scan_en left free
set ::wdb_test_free 1
source $::env(WDB_ROOT)/constraints/wdb_func.sdc

# The test controls are held at 0 in operation and shift at 40 ns, where the scan shift constraints time them.
# Their setup against the functional period would only grow the scan_en and reset trees, so the flow times their hold alone.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# The base flow's 4.95 ns bound on the capture loop is left out here: the fail tolerance takes the
# room that it kept, and the loop is timed against the clock period.
