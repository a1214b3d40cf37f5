# Where the register clock arrival and slew come from, on sign-off's database and parasitics

# DIAG_ODB, DIAG_SPEF, DIAG_LIBERTY and DIAG_SDC of one corner, DIAG_OUTPUT
foreach name {DIAG_ODB DIAG_SPEF DIAG_LIBERTY DIAG_SDC DIAG_OUTPUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach file [list $::env(DIAG_ODB) $::env(DIAG_SPEF) $::env(DIAG_SDC) {*}$::env(DIAG_LIBERTY)] {
  if {![file readable $file]} { error "cannot read $file" }
}

foreach lib $::env(DIAG_LIBERTY) { read_liberty $lib }
read_db $::env(DIAG_ODB)
read_spef $::env(DIAG_SPEF)
set ::clock_tree_built 1
source $::env(DIAG_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(DIAG_SPEF)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set out [open $::env(DIAG_OUTPUT) w]

proc ::arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e9}]
}

# Routed length of a net's wire, in um
proc ::routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous ""
  set points [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$previous ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set id [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $id] ? [dict get $points $id] : ""}]
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    }
  }
  return [expr {$length / 1000.0}]
}

proc ::kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_root_* $name]} { return root }
  if {[string match clkbuf_repeat_* $name]} { return repeater }
  if {[regexp {^(clock_balance_|delaybuf_)} $name]} { return balance }
  if {[string match clkbuf_far_* $name]} { return far }
  if {[string match *slgcp* $master]} { return gate }
  if {[string match clkbuf_leaf_* $name]} { return leaf }
  return trunk
}

# Clock path of every core_clk register, driver by driver up to the port
set kinds {root repeater balance far gate trunk leaf}
set sums [dict create]
foreach kind [concat $kinds wire] { dict set sums $kind,delay 0.0; dict set sums $kind,count 0 }
set registers 0
set total 0.0
set slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk]} continue
  incr registers
  set arrival [arrival $clock_pin]
  set total [expr {$total + $arrival}]
  lappend slews [list [expr {[get_property $pin slew_max] * 1.0}] [$inst getName] [[$clock_pin getNet] getName]]
  set load $clock_pin
  while {1} {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      dict set sums wire,delay [expr {[dict get $sums wire,delay] + [arrival $load]}]
      break
    }
    dict set sums wire,delay [expr {[dict get $sums wire,delay] + [arrival $load] - [arrival $driver]}]
    set cell [$driver getInst]
    set input [expr {[string match *slgcp* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [$cell findITerm A]}]
    set kind [kind $cell]
    dict set sums $kind,delay [expr {[dict get $sums $kind,delay] + [arrival $driver] - [arrival $input]}]
    dict incr sums $kind,count
    set load $input
  }
}
puts $out [format "core_clk registers %d, mean clock arrival %.3f ns (rise, late)" $registers [expr {$total / $registers}]]
puts $out [format "%-10s %12s %14s" part "cells a path" "mean delay ns"]
foreach kind [concat $kinds wire] {
  puts $out [format "%-10s %12.2f %14.3f" $kind [expr {[dict get $sums $kind,count] / double($registers)}] \
    [expr {[dict get $sums $kind,delay] / $registers}]]
}

# Clock-pin slew of the registers
set slews [lsort -real -decreasing -index 0 $slews]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $slews {lindex $entry 0}]] / [llength $slews]}]
puts $out ""
puts $out [format "register clock-pin slew: mean %.1f ps, worst %.1f ps" [expr {$mean * 1000}] [expr {[lindex $slews 0 0] * 1000}]]
foreach entry [lrange $slews 0 9] {
  lassign $entry slew register net_name
  set net [$block findNet $net_name]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" }
    if {[$iterm isInputSignal]} { incr loads }
  }
  set length [routed_length $net]
  puts $out [format "  %6.1f ps  %-50s net %-40s %2d loads, %6.0f um routed, driver %s" [expr {$slew * 1000}] $register \
    $net_name $loads $length $driver]
}
close $out
puts "Wrote $::env(DIAG_OUTPUT)"
