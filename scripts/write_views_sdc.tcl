# Functional constraints of the routed block as plain SDC

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_LIBERTY VIEWS_OUTPUT} {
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
foreach file $::env(VIEWS_LIBERTY) { read_liberty $file }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port delays refer to the register nearest the mean clock arrival, which the constraints find
# on the routed tree, so write_sdc gives that register's clock pin by name.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_OUTPUT).tmp

set input [open $::env(VIEWS_OUTPUT).tmp]
set text [read $input]
close $input
set output [open $::env(VIEWS_OUTPUT) w]
puts $output "# [file tail $::env(VIEWS_SDC)] as read on [file tail $::env(VIEWS_ODB)] with [file tail $::env(VIEWS_SPEF)], written by scripts/write_views_sdc.tcl"
puts -nonewline $output $text
close $output
file delete $::env(VIEWS_OUTPUT).tmp
puts "Wrote $::env(VIEWS_OUTPUT)"
