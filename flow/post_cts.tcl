# After the tree: SRAM clock branches, the constraints again, and timing repair

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
# Read the constraints again before timing repair (SDC_FILE is no longer set here).
set ::clock_tree_built 1
read_sdc $::env(WDB_ROOT)/flow/wdb_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffers on the far side of an SRAM from all their loads move to the loads' side.
# The tree builder pushes buffers off the SRAMs to the nearest free side, and a clock wire
# that then crosses an SRAM detours around it, because the SRAMs block Metal1 to Metal4 and
# Metal5 runs east-west. Such a detour gave register clock pins over 400 ps of slew.
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [lrange [$iterm getAvgXY] 1 2] }
  }
  if {![llength $loads]} continue
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  foreach sram $sram_boxes {
    if {$load_x < [$sram xMin] || $load_x > [$sram xMax] || $x < [$sram xMin] || $x > [$sram xMax]} continue
    set below [expr {$y < [$sram yMin]}]
    set far 1
    foreach load $loads {
      if {($below && [lindex $load 1] < [$sram yMax]) || (!$below && [lindex $load 1] > [$sram yMin])} { set far 0 }
    }
    if {$far && ($y < [$sram yMin] || $y > [$sram yMax])} {
      $inst setLocation [expr {$load_x - [$box getDX] / 2}] [expr {$load_y - [$box getDY] / 2}]
      incr moved
      break
    }
  }
}
puts "Clock buffers moved to their loads' side of an SRAM: $moved"

# Register and clock-gate clock pins across an SRAM from their driver get a buffer of their own on
# their side. The tree builder hangs a few registers directly on trunk nets whose other loads lie
# beyond an SRAM; the detour then gave six register clock pins 368 ps of slew at the typical corner.
# The buffer takes the long wire on its input, and the pins see only the short wire from it.
proc ::wdb_across_sram {sram_boxes x1 y1 x2 y2} {
  foreach sram $sram_boxes {
    if {$x1 < [$sram xMin] || $x1 > [$sram xMax] || $x2 < [$sram xMin] || $x2 > [$sram xMax]} continue
    if {($y1 < [$sram yMin] && $y2 > [$sram yMax]) || ($y2 < [$sram yMin] && $y1 > [$sram yMax])} {
      return [$sram yMin]
    }
  }
  return ""
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|delaynet)_} [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  # Far register pins, grouped by the gap beyond the first SRAM that they lie across
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sram_y [wdb_across_sram $sram_boxes $driver_x $driver_y $x $y]
    if {$sram_y ne ""} { dict lappend groups [expr {$y > $driver_y}]_[expr {round($y / 50000.0)}] $iterm }
  }
  dict for {key iterms} $groups {
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]] / [llength $iterms] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]] / [llength $iterms] / 1000.0}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_far_[incr split]
    puts "Clock pins across an SRAM from [[$driver getInst] getName]: [llength $iterms], buffer clkbuf_far_$split"
  }
}
puts "Clock buffers for register pins across an SRAM: $split"
detailed_placement
estimate_parasitics -placement

# Arrival of a rising clock edge at a pin, at one corner, in ns
proc ::wdb_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# Trunk buffers of a clock tree: those on a clock net and below it that drive only other buffers,
# stopping at clock gates, with their places
proc ::wdb_trunk {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set trunk 1
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && ![regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {$trunk} {
      set box [$inst getBBox]
      lappend found [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend found {*}[wdb_trunk $output]
  }
  return $found
}

# SRAM clocks on an earlier branch
# Each SRAM hangs on the trunk net nearest its clock pin whose arrival leaves room for the branch:
# a buffer at the tap, which drives the wire, and a buffer at the SRAM, which drives its pin. Delay
# cells go in front of the second until the SRAM leads the registers by about 0.5 ns at the slow
# corner. The lead helps the SRAM read paths and the SRAMs' own input hold. Leaves are not tapped,
# so that they keep their room for the functional change.
set lead 0.5
set tolerance 0.06
lassign [::clock_arrival::measure core_clk] - - means
set register_mean [expr {[dict get $means slow] * 1e9}]
set target [expr {$register_mean - $lead}]
set candidates {}
foreach candidate [wdb_trunk [[$block findBTerm core_clk] getNet]] {
  lappend candidates [linsert $candidate 1 [wdb_arrival [lindex $candidate 0]/X core_clk slow]]
}
set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
puts $report [format "register mean latency %.3f ns at the slow corner, SRAM target %.3f ns" $register_mean $target]
puts $report [format "%-45s %-32s %8s %8s %6s  %s" SRAM tap arrival lead cells delays]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne "NULL"} continue
  set name [$inst getName]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest trunk net early enough for two buffers and the wire between them
  set best ""
  set best_distance Inf
  foreach candidate $candidates {
    lassign $candidate tap arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$arrival + 0.3 + 0.15 * $distance / 500000.0 <= $target && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 930 "No clock trunk net is early enough for $name." }
  lassign $best tap arrival x y
  $pin connect [[[$block findInst $tap] findITerm X] getNet]
  estimate_parasitics -placement
  set id [$inst getId]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name sram_clock_tap_$id
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A_CLK] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] -buffer_name sram_clock_pin_$id
  # insert_buffer appends a number to the name that it is given, so the buffer is found by its net
  set pin_buffer ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set pin_buffer [[$iterm getInst] getName] }
  }
  estimate_parasitics -placement
  set arrival [wdb_arrival $name/A_CLK core_clk slow]

  # Delay cells until the lead is within the tolerance: a delay gate while far off, then small buffers
  set delays {}
  while {$arrival < $target - $tolerance && [llength $delays] < 12} {
    set cell [expr {$arrival < $target - 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
    lappend delays [string map {sg13g2_ ""} $cell]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_buffer/A] \
      -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] -buffer_name sram_clock_delay_[llength $delays]_$id
    estimate_parasitics -placement
    set arrival [wdb_arrival $name/A_CLK core_clk slow]
  }
  puts $report [format "%-45s %-32s %8.3f %8.3f %6d  %s" $name $tap $arrival [expr {$register_mean - $arrival}] \
    [expr {2 + [llength $delays]}] [join $delays " "]]
  if {abs($arrival - $target) > $tolerance} {
    utl::warn FLW 931 [format "%s leads the registers by %.3f ns, planned %.1f ns." $name [expr {$register_mean - $arrival}] $lead]
  }
}
close $report

# Timing repair, setup at the slow corner and hold at both
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
