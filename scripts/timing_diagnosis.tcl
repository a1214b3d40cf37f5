# Worst setup endpoints and the hold cells of a routed run, from sign-off's database and parasitics

# DIAG_ODB, DIAG_SPEF (slow corner), DIAG_LIBERTY, DIAG_SDC, DIAG_TREE_HOLDS and DIAG_GRT_HOLDS (hold
# cell names after the tree and global-route stages, one a line), DIAG_OUTPUT
foreach name {DIAG_ODB DIAG_SPEF DIAG_LIBERTY DIAG_SDC DIAG_TREE_HOLDS DIAG_GRT_HOLDS DIAG_OUTPUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach file [list $::env(DIAG_ODB) $::env(DIAG_SPEF) $::env(DIAG_SDC) $::env(DIAG_TREE_HOLDS) $::env(DIAG_GRT_HOLDS) \
  {*}$::env(DIAG_LIBERTY)] {
  if {![file readable $file]} { error "cannot read $file" }
}
set setup_floor 0.5

# Timing as sign-off sets it up
foreach lib $::env(DIAG_LIBERTY) { read_liberty $lib }
read_db $::env(DIAG_ODB)
read_spef $::env(DIAG_SPEF)
set ::clock_tree_built 1
source $::env(DIAG_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(DIAG_SPEF)

set block [ord::get_db_block]
set out [open $::env(DIAG_OUTPUT) w]
set stages [dict create]
foreach {stage file} [list global_route $::env(DIAG_GRT_HOLDS) tree $::env(DIAG_TREE_HOLDS)] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] { dict set stages $name $stage }
  close $channel
}

proc ::cell_delay {name} {
  set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
  if {![llength $edges]} { error "no timing arc through $name" }
  set edge [lindex $edges 0]
  return [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

# Register, macro and port endpoints below a net, through combinational cells
proc ::fanout_endpoints {net} {
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] { dict set found [$bterm getName] 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
        dict set found [$inst getName]/[[$iterm getMTerm] getName] 1
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
      }
    }
  }
  return [dict keys $found]
}

proc ::input_segment {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm A]
  set net [$net getNet]
  set driver "?"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] { set driver [$bterm getName] }
  return [list [$net getName] $driver $loads]
}

# Worst setup endpoints of every path group
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [$path_end slack] $path_end]
}
set ends [lsort -real -index 0 $ends]
puts $out "worst setup endpoints, func mode, slow corner, sign-off parasitics"
puts $out [format "%-4s %-55s %-30s %8s  %s" rank endpoint startpoint slack "hold cells on the path (delay ns, input net, its driver, its loads)"]
set shown [dict create]
set rank 0
foreach entry $ends {
  lassign $entry slack path_end
  set endpoint [get_full_name [$path_end pin]]
  if {[dict exists $shown $endpoint]} continue
  dict set shown $endpoint 1
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins end]]
  set holds {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {![regexp {^(hold\d+)/X$} $pin_name -> cell]} continue
    lassign [input_segment $cell] net driver loads
    lappend holds [format "%s %.3f on %s from %s, %d loads" $cell [cell_delay $cell] $net $driver $loads]
  }
  puts $out [format "%-4d %-55s %-30s %8.3f  %s" [incr rank] $endpoint $start [expr {$slack * 1e9}] \
    [expr {[llength $holds] ? [join $holds "; "] : "none"}]]
  if {$rank == 20} break
}

# Every hold cell: stage, delay, area, setup slack through it and its endpoints
set totals [dict create]
set listing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : "routed"}]
  set delay [cell_delay $name]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set slack [get_property [get_pins $name/X] slack_max]
  set endpoints [llength [fanout_endpoints [[$inst findITerm X] getNet]]]
  set loads [lindex [input_segment $name] 2]
  set critical [expr {$slack < $setup_floor}]
  set shared [expr {$critical && ($endpoints > 1 || $loads > 1)}]
  foreach key [list $stage all] {
    foreach {field value} [list count 1 delay $delay area $area critical $critical shared $shared] {
      if {![dict exists $totals $key,$field]} { dict set totals $key,$field 0 }
      dict set totals $key,$field [expr {[dict get $totals $key,$field] + $value}]
    }
  }
  if {$critical} {
    lappend listing [list $slack [format "  %-12s %-12s %-22s %6.3f ns  setup through it %7.3f ns  %3d endpoints below, input net loads %d" \
      $name $stage [$master getName] $delay $slack $endpoints $loads]]
  }
}
puts $out ""
puts $out "hold cells (name hold*), setup floor $setup_floor ns at the slow corner"
puts $out [format "%-13s %6s %10s %10s %22s %12s" stage count "delay ns" "area um2" "setup through < floor" "of them shared"]
foreach key {tree global_route routed all} {
  if {![dict exists $totals $key,count]} { puts $out [format "%-13s %6d" $key 0]; continue }
  puts $out [format "%-13s %6d %10.2f %10.1f %22d %12d" $key [dict get $totals $key,count] [dict get $totals $key,delay] \
    [dict get $totals $key,area] [dict get $totals $key,critical] [dict get $totals $key,shared]]
}
puts $out ""
puts $out "hold cells with setup slack through them under the floor, worst first"
foreach entry [lsort -real -index 0 $listing] { puts $out [lindex $entry 1] }
close $out
puts "Wrote $::env(DIAG_OUTPUT)"
