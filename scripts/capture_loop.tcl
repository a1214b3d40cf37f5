# Capture loop against its budget: S3 registers to the capture control's registers
# Environment: LOOP_ODB, LOOP_SPEF (optional), LOOP_SDC, LOOP_LIBS (space-separated), LOOP_BUDGET_NS
set budget [expr {[info exists ::env(LOOP_BUDGET_NS)] ? $::env(LOOP_BUDGET_NS) : 4.75}]

foreach lib $::env(LOOP_LIBS) {
  read_liberty $lib
}
read_db $::env(LOOP_ODB)
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

# Loop registers
set launch [get_cells -quiet {u_envelope_compare.compare_* u_envelope_compare.s3_*}]
set capture [get_cells -quiet {u_capture_control.*}]
if {[llength $launch] == 0 || [llength $capture] == 0} {
  puts "LOOP FAIL: no loop registers found ([llength $launch] launching, [llength $capture] capturing)"
  exit 1
}

# The budget counts from the launching clock pin, so clock latency is left out.
set_max_delay $budget -ignore_clock_latency -from $launch -to $capture
set paths [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "LOOP FAIL: no timed path from the S3 registers to the capture control"
  exit 1
}
set path [lindex $paths 0]
set arrival [expr {[$path data_arrival_time] * 1e9}]
report_checks -from $launch -to $capture -path_delay max -fields {fanout cap slew} -digits 3

# The budget is an arrival at the register input, setup not included.
set margin [expr {$budget - $arrival}]
puts [format "capture loop arrival %.3f ns at the register input, budget %.2f ns, margin %.3f ns" $arrival $budget $margin]
if {$margin < 0} {
  puts "LOOP FAIL"
  exit 1
}
puts "LOOP PASS"
