# Placement summary: area over the notched core, slow-corner timing and the worst paths

# Supply pins of the buffers that placement added
global_connect

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

# Area
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set points [[$block getCoreAreaPolygon] getPoints]
set twice_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  set twice_area [expr {$twice_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_area [expr {abs($twice_area) / 2.0e6}]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts $report [format "notched core %.0f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

close $report

# Timing over both corners: setup binds at the slow one, hold at the fast one
set file $::env(REPORTS_DIR)/3_place_summary.rpt
report_worst_slack -max -digits 3 >> $file
report_tns -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_worst_endpoints.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/3_place_worst_paths.rpt
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt
