# Feed points of the chip's TopMetal2 grid on the block's TopMetal1 straps, as TOML for signoff/wdb.toml
# Environment: SOURCES_ODB; the pitch along each strap is the integration notes' 200 um.
set pitch 200.0
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$box getDX]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set bottom [expr {[$box yMin] / double($units)}]
      set top [expr {[$box yMax] / double($units)}]
      for {set y [expr {ceil(($bottom + $pitch / 2) / $pitch) * $pitch - $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
