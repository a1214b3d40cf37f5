# Liberty timing model of the routed block at one corner, functional mode

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_LIBERTY VIEWS_LIBRARY VIEWS_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_LIBERTY) $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $file]} {
    puts "Error: $file does not exist"
    exit 1
  }
}

# One corner per session
# With several corners loaded, the model takes one corner's delays for all of them and hides hold
# misses at the fast corner, so every corner gets a session of its own.
foreach file $::env(VIEWS_LIBERTY) { read_liberty $file }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Clock ports without a driving cell
# The boundary constraints drive every input with sg13g2_buf_4, the clock ports too, and
# write_timing_model would count that buffer into every arc. OpenSTA keeps a driving cell once it is
# set (set_input_transition and set_drive leave it in place), so the clock ports are left out of
# set_driving_cell while the constraints are read.
rename set_driving_cell ::wdb_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  set ::clock_ports_undriven $clock_ports
  uplevel 1 [list ::wdb_set_driving_cell {*}[lrange $args 0 end-1] $ports]
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {![info exists ::clock_ports_undriven] || [llength $::clock_ports_undriven] == 0} {
  puts "Error: $::env(VIEWS_SDC) sets no driving cell after its clocks, so none was taken off a clock port"
  exit 1
}
puts "Clock ports without a driving cell: $::clock_ports_undriven"
set_propagated_clock [all_clocks]

# Parasitics read again
# Once OpenSTA has timed the SPEF nets, it keeps their reduced loads when a port load changes. The
# model sets its own output loads, so without this read it would count the constraints' 10 fF under
# each of its load points.
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name wdb $::env(VIEWS_LIB)
puts "Wrote $::env(VIEWS_LIB)"
