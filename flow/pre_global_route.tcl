# Before global routing: routing layers, and hold repair under a setup floor
source $::env(WDB_ROOT)/flow/global_route.tcl

# Wire resistance and capacitance per layer as fitted to the flow's extraction (flow/post_cts.tcl)
source $::env(WDB_ROOT)/flow/layer_rc.tcl

# The stage's stock repair mends setup and hold in one call, and its hold pass may then delay a
# segment that setup-critical loads share, down to the setup margin of 0.05 ns. Hold is repaired
# here as after the tree (flow/post_cts.tcl): first under a setup floor of 0.7 ns, then the rest.
if {[info commands ::wdb_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::wdb_stock_repair_timing
}
proc ::repair_timing_helper {args} {
  ::wdb_stock_repair_timing -setup {*}$args
  repair_timing -hold -setup_margin 0.7 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Antenna diodes beside the SRAMs' signal pins and beside the gates that the SRAMs drive
# (flow/sram_diodes.tcl), legalized before the first global route
# Legalization can push a diode out of reach of its pin in a crowded pin row, so a second pass adds
# one where that happened.
source $::env(WDB_ROOT)/flow/sram_diodes.tcl
foreach pass {1 2} {
  ::wdb_sram_diodes 1
  detailed_placement
}
check_placement
