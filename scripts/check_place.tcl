# Placement check for CI: constraints of every mode, macro legality and supply connections.
# Run: CHECK_ODB=... CHECK_SDC="..." CHECK_LIBERTY="..." openroad -exit -no_init scripts/check_place.tcl

set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      puts "FAIL setup: $name names $file, which does not exist"
      exit 1
    }
  }
}
foreach file $::env(CHECK_LIBERTY) { read_liberty $file }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
proc um {value} { return [expr {$value / 1000.0}] }

# Macros: placed and fixed, on the grid, inside the notched core, overlapping nothing.
# The core polygon is cut into horizontal slabs, each a list of x spans inside it.
set core_points {}
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  lappend core_points [list [[$points get $i] getX] [[$points get $i] getY]]
}
set levels [lsort -integer -unique [lmap point $core_points {lindex $point 1}]]
set slabs {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach a $core_points b [concat [lrange $core_points 1 end] [lrange $core_points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} { lappend crossings $ax }
  }
  lappend slabs [list $low $high [lsort -integer $crossings]]
}
proc inside_core {slabs x0 y0 x1 y1} {
  foreach slab $slabs {
    lassign $slab low high crossings
    if {$high <= $y0 || $low >= $y1} continue
    set covered 0
    foreach {left right} $crossings {
      if {$x0 >= $left && $x1 <= $right} { set covered 1 }
    }
    if {!$covered} { return 0 }
  }
  return [expr {$y0 >= [lindex $slabs 0 0] && $y1 <= [lindex $slabs end 1]}]
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 10}] macro_count "[llength $macros] SRAM macros in the netlist, 10 planned"
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set ok [expr {$status in {FIRM LOCKED COVER}
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
    && [inside_core $slabs [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  result $ok macro_legal "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]), $status"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      result 0 macro_overlap "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supply pins: every one on a net of its kind, and every net joined to the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
result [expr {$open_pins == 0}] supply_pins "$open_pins supply pins unconnected or on a net of the wrong kind"
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net}]}] power_grid "$net reaches every instance from the block pins"
}

# Constraints of each mode: names that match nothing, and unconstrained endpoints
foreach sdc $::env(CHECK_SDC) {
  sta::clear_sta
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
  result [expr {$unmatched == 0}] sdc_names "[file tail $sdc]: $unmatched names or options that match nothing"

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $messages -> unconstrained
  result [expr {$unconstrained == 0}] constrained "[file tail $sdc]: $unconstrained unconstrained endpoints"
}

if {$failures > 0} {
  puts "PLACEMENT CHECK FAILED: $failures items"
  exit 1
}
puts "PLACEMENT CHECK PASSED"
