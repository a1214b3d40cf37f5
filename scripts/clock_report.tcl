# Clock tree report at one corner and mode: insertion delay and skew, SRAM lead, gated branches,
# leaf fanout, room for the functional change, and clock slew against the SDC's clock-path limit.
# Run: REPORT_ODB=... REPORT_SDC=... REPORT_CORNER=slow REPORT_LIBERTY="..." [REPORT_SPEF=...]
#      openroad -exit -no_init scripts/clock_report.tcl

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

foreach name {REPORT_ODB REPORT_SDC REPORT_CORNER REPORT_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(REPORT_LIBERTY) $::env(REPORT_ODB) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    puts "FAIL setup: $file does not exist"
    exit 1
  }
}
set corner $::env(REPORT_CORNER)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
foreach file $::env(REPORT_LIBERTY) { read_liberty $file }
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # Clock nets are routed on Metal4 and Metal5, as in flow/post_cts.tcl
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock-path slew limits, recorded as the SDC sets them
set ::clock_slew_limits [dict create]
rename set_max_transition ::wdb_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    foreach clock [get_clocks {*}[lrange $words 1 end]] {
      dict set ::clock_slew_limits [get_name $clock] [lindex $words 0]
    }
  }
  uplevel 1 [list ::wdb_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
puts "Clock report of [file tail $::env(REPORT_ODB)], mode $mode, corner $corner, $parasitics parasitics"

# Clock tree cells and pins, from each clock port through buffers, inverters and clock gates.
# Each net is recorded with its clock, whether a gate lies above it, and its sinks.
proc ::wdb_walk {net clock gated} {
  lappend ::tree_nets [list $net $clock $gated]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend ::tree_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $clock]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output ""
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output $term }
      }
      lappend ::tree_pins [list "[$inst getName]/[[$output getMTerm] getName]" $clock]
      if {[$output getNet] ne "NULL"} { wdb_walk [$output getNet] $clock $gated }
    } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
      lappend ::tree_pins [list "[$inst getName]/GCLK" $clock]
      wdb_walk [$output getNet] $clock [$inst getName]
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend ::sinks [list $inst $clock $gated $net [[$iterm getMTerm] getName]]
    }
  }
}
set ::tree_nets {}
set ::tree_pins {}
set ::sinks {}
foreach clock {core_clk reg_clk} {
  wdb_walk [[$block findBTerm $clock] getNet] $clock ""
}

# Latency of a rising edge at a pin, in ns
proc ::wdb_latency {pin_name clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times $clock]} { return "" }
  return [expr {[lindex [dict get $times $clock] 1] * 1e9}]
}
proc ::wdb_mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
sta::worst_slack_cmd max

# Insertion delay and skew over the registers, SRAM lead, and gated branches against the free ones
foreach clock {core_clk reg_clk} {
  set registers {}
  set named {}
  set srams {}
  set by_gate [dict create]
  foreach sink $::sinks {
    lassign $sink inst sink_clock gated net pin
    if {$sink_clock ne $clock} continue
    set master [$inst getMaster]
    set latency [wdb_latency "[$inst getName]/$pin" $clock]
    if {$latency eq ""} continue
    if {[$master isBlock]} {
      lappend srams [list [$inst getName] $latency]
    } else {
      lappend registers $latency
      lappend named [list [$inst getName] $latency]
      dict lappend by_gate [expr {$gated eq "" ? "ungated" : $gated}] $latency
    }
  }
  if {![llength $registers]} {
    result 0 latency "$clock reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [wdb_mean $registers]
  puts [format "CLOCK %s %s %s: %d registers, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $clock $mode $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
  set ranked [lsort -real -index 1 $named]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "  register %-60s latency %.3f ns" {*}$entry]
  }
  foreach sram [lsort -index 0 $srams] {
    lassign $sram name latency
    puts [format "  SRAM %-45s latency %.3f ns, leads the register mean by %.3f ns" $name $latency [expr {$mean - $latency}]]
  }
  if {[dict exists $by_gate ungated] && [dict size $by_gate] > 1} {
    set free [wdb_mean [dict get $by_gate ungated]]
    set worst 0.0
    dict for {gate latencies} $by_gate {
      if {$gate eq "ungated"} continue
      set offset [expr {[wdb_mean $latencies] - $free}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      puts [format "  gated %-50s %3d registers, mean %.3f ns, %+.3f ns from the ungated mean" $gate [llength $latencies] [wdb_mean $latencies] $offset]
    }
    puts [format "CLOCK %s %s %s: %d gated branches, worst mean offset %+.3f ns from the %d ungated registers (mean %.3f ns)" \
      $clock $mode $corner [expr {[dict size $by_gate] - 1}] $worst [llength [dict get $by_gate ungated]] $free]
  }
}

# Leaves: clock nets that drive sinks, each within the fanout limit of 8
set max_fanout 8
set leaves 0
set over 0
set histogram [dict create]
set capture_leaves {}
foreach entry $::tree_nets {
  lassign $entry net clock gated
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set drives_sink 0
  set drives_capture 0
  foreach sink $::sinks {
    if {[lindex $sink 3] ne $net} continue
    set drives_sink 1
    if {[string match u_capture_control.* [[lindex $sink 0] getName]]} { set drives_capture 1 }
  }
  if {!$drives_sink} continue
  incr leaves
  dict incr histogram $loads
  if {$loads > $max_fanout} { incr over }
  if {$drives_capture} { lappend capture_leaves [list [$net getName] $loads] }
}
set spread [join [lmap {loads count} [lsort -integer -stride 2 -index 0 $histogram] {format "%d:%d" $loads $count}] " "]
result [expr {$over == 0}] leaf_fanout "$leaves leaves, $over over $max_fanout loads; loads:leaves $spread"
set spare [tcl::mathop::+ 0 {*}[lmap leaf $capture_leaves {expr {$max_fanout - [lindex $leaf 1]}}]]
puts "CLOCK leaves of the capture control: [llength $capture_leaves], $spare free loads under the limit"

# Room for the functional change: free row area around the capture control's registers (synthesis
# keeps only register names), over the box of their middle 80% in x and in y, 20 um beyond it
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_capture_control.* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set capture_cells [llength $xs]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {int(0.1 * $capture_cells)}]
set high [expr {int(0.9 * $capture_cells)}]
set margin 20000
set window [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
  [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
lassign $window wx0 wy0 wx1 wy1
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set dx [expr {min([$box xMax], $wx1) - max([$box xMin], $wx0)}]
  set dy [expr {min([$box yMax], $wy1) - max([$box yMin], $wy0)}]
  if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + double($dx) * $dy}] }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], $wx1) - max([$box xMin], $wx0)}]
  set dy [expr {min([$box yMax], $wy1) - max([$box yMin], $wy0)}]
  if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
}
puts [format "CLOCK room around the capture control (%d registers, window %.0f x %.0f um): %.1f%% of the row area free" \
  $capture_cells [expr {($wx1 - $wx0) / 1000.0}] [expr {($wy1 - $wy0) / 1000.0}] [expr {100.0 * (1.0 - $used / $row_area)}]]

# Slew at every pin of the clock trees
foreach clock {core_clk reg_clk} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set limit [expr {[dict exists $::clock_slew_limits $clock] ? [dict get $::clock_slew_limits $clock] : ""}]
  foreach entry [concat $::tree_pins [lmap sink $::sinks {
      list "[[lindex $sink 0] getName]/[lindex $sink 4]" [lindex $sink 1]}]] {
    lassign $entry pin_name pin_clock
    if {$pin_clock ne $clock} continue
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 5} { puts "  $pin_name slew $slew ns over the clock-path limit of $limit ns" }
    }
  }
  if {$limit eq ""} {
    puts [format "CLOCK %s %s %s: worst clock-tree slew %.3f ns at %s; the SDC sets no clock-path limit" $clock $mode $corner $worst $worst_pin]
  } else {
    result [expr {$over == 0}] clock_slew [format "%s %s %s: worst clock-tree slew %.3f ns at %s, %d pins over the limit of %s ns" \
      $clock $mode $corner $worst $worst_pin $over $limit]
  }
}

if {$failures > 0} {
  puts "CLOCK REPORT FAILED: $failures items"
  exit 1
}
puts "CLOCK REPORT PASSED"
