# Abstract LEF of the routed block, with its notched outline on the OVERLAP layer

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {![file exists $::env(VIEWS_ODB)]} {
  puts "Error: $::env(VIEWS_ODB) does not exist"
  exit 1
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block getName]

proc microns {value} {
  global dbu
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""]
}

# Die polygon, without the closing point
set points [[$block getDieAreaPolygon] getPoints]
set polygon {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend polygon [list [$point getX] [$point getY]]
}
if {[lindex $polygon 0] eq [lindex $polygon end]} {
  set polygon [lrange $polygon 0 end-1]
}
if {[llength $polygon] != 6} {
  puts "Error: the die area has [llength $polygon] corners, not the six of a notched outline"
  exit 1
}

# Notch: the corner of the bounding box that the polygon lacks, and the inner corner
set die [$block getDieArea]
set x_edges [list [$die xMin] [$die xMax]]
set y_edges [list [$die yMin] [$die yMax]]
set missing {}
foreach x $x_edges {
  foreach y $y_edges {
    if {[list $x $y] ni $polygon} { lappend missing [list $x $y] }
  }
}
set inner {}
foreach point $polygon {
  lassign $point x y
  if {$x ni $x_edges && $y ni $y_edges} { lappend inner $point }
}
if {[llength $missing] != 1 || [llength $inner] != 1} {
  puts "Error: no single corner notch in the die polygon $polygon"
  exit 1
}
lassign [lindex $missing 0] corner_x corner_y
lassign [lindex $inner 0] inner_x inner_y
set notch [list [expr {min($corner_x, $inner_x)}] [expr {min($corner_y, $inner_y)}] \
  [expr {max($corner_x, $inner_x)}] [expr {max($corner_y, $inner_y)}]]
puts "Notch [lmap value $notch {microns $value}] um"

# Abstract as the tool writes it, kept to show the check failing on it
write_abstract_lef [file join $::env(VIEWS_WORK) ${macro}_abstract_notch.lef]

# Notch obstructions
# initialize_floorplan marks the obstructions that fill the notch as system reserved, and the
# database refuses to destroy those, so the flag is cleared first. The database is not written back.
lassign $notch notch_x_low notch_y_low notch_x_high notch_y_high
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x_low && [$box yMin] >= $notch_y_low
      && [$box xMax] <= $notch_x_high && [$box yMax] <= $notch_y_high} {
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed notch obstructions"

set abstract [file join $::env(VIEWS_WORK) ${macro}_abstract.lef]
write_abstract_lef $abstract

# Outline polygon
set coordinates {}
foreach point $polygon {
  lappend coordinates [microns [lindex $point 0]] [microns [lindex $point 1]]
}
set outline [list "    LAYER OVERLAP ;" "      POLYGON [join $coordinates { }] ;"]

set input [open $abstract]
set lines [split [string trimright [read $input] \n] \n]
close $input
set obs_line [lsearch -exact $lines "  OBS"]
if {$obs_line >= 0} {
  set lines [linsert $lines [expr {$obs_line + 1}] {*}$outline]
} else {
  set end_line [lsearch -exact $lines "END $macro"]
  if {$end_line < 0} {
    puts "Error: no END $macro line in $abstract"
    exit 1
  }
  set lines [linsert $lines $end_line "  OBS" {*}$outline "  END"]
}
set output [open $::env(VIEWS_LEF) w]
puts $output [join $lines \n]
close $output
puts "Wrote $::env(VIEWS_LEF) with the outline [join $coordinates { }] on OVERLAP"
