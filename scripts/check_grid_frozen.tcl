# Power grid of a revision against its start: every special wire and via of the supply nets,
# layer by layer, must be the same shape in the same place.
# Run: GRID_START=base.odb GRID_FINAL=eco.odb [GRID_DAMAGE=1] openroad -exit -no_init scripts/check_grid_frozen.tcl
# GRID_DAMAGE=1 removes one TopMetal1 strap of VDD from the final layout first, to show the check failing.

foreach name {GRID_START GRID_FINAL} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name is not set or does not exist"
    puts "GRID CHECK FAILED"
    exit 1
  }
}

# Shapes of the supply nets, one line each: net, layer or via, box
proc grid_shapes {odb damage} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set shapes {}
  set damaged 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {$damage && !$damaged && [$net getName] eq "VDD" && ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          set damaged 1
          continue
        }
        if {[$box isVia]} {
          set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  odb::dbDatabase_destroy $db
  return [lsort $shapes]
}

set damage [expr {[info exists ::env(GRID_DAMAGE)] && $::env(GRID_DAMAGE)}]
set start [grid_shapes $::env(GRID_START) 0]
set final [grid_shapes $::env(GRID_FINAL) $damage]
puts "Grid shapes: [llength $start] in [file tail $::env(GRID_START)], [llength $final] in [file tail $::env(GRID_FINAL)]"
if {![llength $start]} {
  puts "FAIL grid: the start layout has no supply shapes"
  puts "GRID CHECK FAILED"
  exit 1
}

set start_only 0
set final_only 0
set final_set [dict create]
foreach shape $final { dict set final_set $shape 1 }
set start_set [dict create]
foreach shape $start {
  dict set start_set $shape 1
  if {![dict exists $final_set $shape]} {
    if {$start_only < 5} { puts "  only in the start: $shape" }
    incr start_only
  }
}
foreach shape $final {
  if {![dict exists $start_set $shape]} {
    if {$final_only < 5} { puts "  only in the final layout: $shape" }
    incr final_only
  }
}
if {$start_only || $final_only} {
  puts "FAIL grid: $start_only shapes of the start are missing, $final_only shapes are new"
  puts "GRID CHECK FAILED"
  exit 1
}
puts "PASS grid: all [llength $start] supply shapes unchanged"
puts "GRID CHECK PASSED"
