# After the tree: SRAM clock branches, the constraints again, and timing repair

# Port budgets count from the mean clock arrival, which exists only once the tree is built.
# Read the constraints again before timing repair (SDC_FILE is no longer set here).
set ::clock_tree_built 1
read_sdc $::env(WDB_ROOT)/flow/wdb_flow.sdc
set_propagated_clock [all_clocks]

# Wire resistance and capacitance per layer as fitted to the flow's extraction of R11's routed
# layout (flow/layer_rc.tcl, written by scripts/fit_layer_rc.py). The platform's values put half the
# extracted capacitance on Metal5, where the long clock wires run: global-route parasitics gave the
# counter tree's sample branch 0.096 pF on a net that extraction read at 0.186 pF, and that branch
# arrived 0.48 ns later at sign-off than on the estimates that balanced it (runs/R12.rst).
source $::env(WDB_ROOT)/flow/layer_rc.tcl

# Clock wires are routed on Metal4 and Metal5 (flow/routing_layers.tcl), and the platform's clock
# wire resistance is about four times theirs. On the long repeated wires round the SRAM columns the
# estimates then put 1.4 ns more latency on some branches than global routing, and timing repair
# here would have mended hold against it.
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# Spare flops on the register tree
# Each cluster's spare flops get one buf_2 beside them, fed through a buf_8 at the nearest pin of a
# register-tree net that drives only buffers and has fewer than 8 loads, so that it stays within the
# fanout limit of 8 and the leaves keep their room. R11's buf_4 left the tap wire to cluster 12 at
# 0.253 ns of slew at sign-off, and trial T5's the wire to cluster 24 at 0.249 ns on global-route
# parasitics, the worst of each tree. The tap buffer keeps the wire to the cluster off the tree:
# hung on the tree net directly, such wires slowed the leaves behind them, drew repeaters and made
# balancing raise 190 groups of registers in trial T3. The distance counts the detour round the end
# of an SRAM that lies between, since the SRAMs block Metal1 to Metal4 and Metal5 runs east-west.
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}
proc ::wdb_clock_distance {sram_boxes x1 y1 x2 y2} {
  set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  foreach sram $sram_boxes {
    if {!(($y1 < [$sram yMin] && $y2 > [$sram yMax]) || ($y2 < [$sram yMin] && $y1 > [$sram yMax]))} continue
    set low [expr {min($x1, $x2)}]
    set high [expr {max($x1, $x2)}]
    if {$low < [$sram xMin] || $high > [$sram xMax]} continue
    set distance [expr {$distance + 2 * min($low - [$sram xMin], [$sram xMax] - $high)}]
  }
  return $distance
}

# Taps: trunk nets of each register tree, with their pins' places
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_.*_(core|reg)_clk_regs$} [$inst getName] -> clock]} continue
  set net [[$inst findITerm X] getNet]
  set points {}
  set registers 0
  foreach iterm [$net getITerms] {
    lappend points [lrange [$iterm getAvgXY] 1 2]
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {!$registers} { lappend taps [list $net ${clock}_clk $points] }
}
set tap_loads [dict create]
foreach tap $taps {
  set loads 0
  foreach iterm [[lindex $tap 0] getITerms] { incr loads [$iterm isInputSignal] }
  dict set tap_loads [[lindex $tap 0] getName] $loads
}

# Spare flops by cluster and clock
set clusters [dict create]
foreach entry $::wdb_spare_flops {
  lassign $entry name source
  regexp {^(spare_cluster\d+)_} $name -> cluster
  dict lappend clusters [list $cluster $source] $name
}
set hung 0
set farthest 0
set spare_buffers {}
dict for {key names} $clusters {
  lassign $key cluster source
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance Inf
  foreach tap $taps {
    lassign $tap net clock points
    if {$clock ne $source || [dict get $tap_loads [$net getName]] >= 8} continue
    foreach point $points {
      set distance [wdb_clock_distance $sram_boxes $x $y {*}$point]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_point $point
      }
    }
  }
  if {$best eq ""} { utl::error FLW 932 "No $source tree net to clock the spare flops of $cluster." }
  foreach name $names { [[$block findInst $name] findITerm CLK] connect $best }
  dict incr tap_loads [$best getName]
  lappend spare_buffers [list $names $x $y [string range $cluster 6 end]_$source $best_point]
  set farthest [expr {max($farthest, $best_distance)}]
  incr hung [llength $names]
}
estimate_parasitics -placement
foreach entry $spare_buffers {
  lassign $entry names x y label point
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap name $names {get_pins $name/CLK}] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_spare_$label
  foreach iterm [[[[$block findInst [lindex $names 0]] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set cluster_buffer [[$iterm getInst] getName] }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $cluster_buffer/A] \
    -location [list [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]] -buffer_name clkbuf_spare_tap_$label
}
puts [format "Spare flops clocked from the register tree: %d in %d clusters, farthest tap %.0f um away" \
  $hung [dict size $clusters] [expr {$farthest / 1000.0}]]
detailed_placement
estimate_parasitics -placement

# One root buffer beside each clock pin
# The tree builder roots each tree in the middle of its sinks and leaves the port net unbuffered,
# about 1 mm of wire to two roots on core_clk, which the chip's clock driver would see as 0.3 pF.
# A buffer beside the pin takes every branch, so that the pin sees one input and a short wire.
# Where an SRAM lies under the pin, the buffer goes beside the SRAM's nearer end.
set block [ord::get_db_block]
source $::env(WDB_ROOT)/flow/floorplan_plan.tcl
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set keepout [expr {round($macro_keepout * 1000) + 2000}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}
foreach clock_port {core_clk reg_clk} {
  set bterm [$block findBTerm $clock_port]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $row_height), [$core xMax] - $row_height)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $row_height), [$core yMax] - 2 * $row_height)}]
  foreach sram $sram_boxes {
    if {$x < [$sram xMin] - $keepout || $x > [$sram xMax] + $keepout} continue
    if {$y < [$sram yMin] - $keepout || $y > [$sram yMax] + $keepout} continue
    set sides {}
    if {[$pin yMin] >= [$core yMax] || [$pin yMax] <= [$core yMin]} {
      foreach side [list [expr {[$sram xMin] - $keepout}] [expr {[$sram xMax] + $keepout}]] {
        if {$side > [$core xMin] + $row_height && $side < [$core xMax] - $row_height} { lappend sides [list [expr {abs($side - $x)}] $side $y] }
      }
    } else {
      foreach side [list [expr {[$sram yMin] - $keepout}] [expr {[$sram yMax] + $keepout}]] {
        if {$side > [$core yMin] + $row_height && $side < [$core yMax] - $row_height} { lappend sides [list [expr {abs($side - $y)}] $x $side] }
      }
    }
    lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_root_$clock_port
  puts [format "Root buffer of %s at (%.1f, %.1f) um, pin at (%.1f, %.1f) um" $clock_port [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0}]]
}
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
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_root_* [$inst getName]]} continue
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

# Repeaters on long clock wires
# Clock wires between the channels of the SRAM columns go round the columns' ends, and one trunk
# net ran 1.9 mm for 0.2 mm between its pins, with 0.5 ns of slew at the slow corner. Each clock
# net whose slew on global-route parasitics is over the limit gets a repeater halfway along the
# routed path to its farthest pin that is over, and the tree is routed again, up to eight times.
# With the platform's layer values, global-route parasitics read low against sign-off's extraction
# at maximum RC: the net that R10 judged at 0.172 ns here had 0.271 ns at sign-off (1.58 times),
# and R11's bar of 0.15 ns still let a spare tap wire through at 0.253 ns. With the fitted values
# the estimate follows the extraction, and sign-off's maximum RC adds 12% to its capacitance. A bar
# of 0.20 ns was not enough in R12: five leaves across an SRAM from their driver, read at 0.200 ns
# here, had 0.252 ns on the flow's extraction, whose detailed route ran longer, and the sample
# branch's trunk round the buffer column, read at 0.166 ns here, had 0.243 ns at sign-off (1.46
# times). The bar of 0.15 ns keeps such a wire under the 0.25 ns aim for the clock tree.
set repeat_slew 0.15
source $::env(WDB_ROOT)/flow/routing_layers.tcl
source $::env(WDB_ROOT)/flow/global_route.tcl

# Clock-tree input pins below the clock ports, through buffers, inverters and clock gates
proc ::wdb_clock_inputs {} {
  set block [ord::get_db_block]
  set nets [lmap port {core_clk reg_clk} {[$block findBTerm $port] getNet}]
  set inputs {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend inputs $iterm
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
        }
      } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $inputs
}

# Guide nearest a point: the first one that holds it, else the closest
proc ::wdb_guide_at {boxes x y} {
  set best 0
  set best_distance Inf
  foreach box $boxes index [lsearch -all $boxes *] {
    lassign $box level x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Shortest routed paths from the driver over a net's guides: distance and predecessor of each guide
proc ::wdb_guide_paths {boxes start} {
  set count [llength $boxes]
  set distance [lrepeat $count Inf]
  set previous [lrepeat $count -1]
  lset distance $start 0.0
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list ::wdb_by_distance $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    lassign [lindex $boxes $node] level x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    foreach box $boxes index [lsearch -all $boxes *] {
      lassign $box other_level ox0 oy0 ox1 oy1
      if {abs($other_level - $level) > 1 || $ox0 > $x1 || $ox1 < $x0 || $oy0 > $y1 || $oy1 < $y0} continue
      set step [expr {abs(($ox0 + $ox1) / 2.0 - $cx) + abs(($oy0 + $oy1) / 2.0 - $cy)}]
      if {[lindex $distance $node] + $step < [lindex $distance $index]} {
        lset distance $index [expr {[lindex $distance $node] + $step}]
        lset previous $index $node
        lappend open $index
      }
    }
  }
  return [list $distance $previous]
}
proc ::wdb_by_distance {distance a b} {
  return [expr {[lindex $distance $a] < [lindex $distance $b] ? -1 : [lindex $distance $a] > [lindex $distance $b]}]
}

# Clock buffers across an SRAM from their driver
# The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so a clock wire from a driver on one
# side of an SRAM to a buffer on the other goes through the channel beside the SRAM's end, or round
# it when the signal routes fill that channel. In R11 the counter tree's sample branch hung leaf 43,
# south of the record buffer b_high, on a level-3 net north of it: the column channel east of b_high
# is full, so the route ran round the buffer column's west end, drew two repeaters, and that leaf's
# six registers arrived 0.42 ns after the rest of the branch, which set the register spread (1.122 ns
# at sign-off, 0.705 ns without them). Such a buffer, with an SRAM between it and its driver
# (counting the 100 um channels beside each SRAM), moves to the nearest net of the same tree below
# the same clock gate (or the same ungated tree) that has fewer than 8 loads, is not below the
# buffer itself, is driven at the same depth or one level above, from nearer than its own driver
# and with no SRAM between. Trial T6 chose the buffers by a detour on the global route instead, and
# left leaf 43 where it was: that call routed the net through the channel, and the repeater pass's
# next call round the column's end.
proc ::wdb_domains {} {
  # Each clock net's tree (the clock gate above it, or the port) and depth in buffers below its root
  set block [ord::get_db_block]
  set domain [dict create]
  set depth [dict create]
  set queue {}
  foreach port {core_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    lappend queue [list $net $port 0]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net root level
    set queue [lrange $queue 1 end]
    if {[dict exists $domain [$net getName]]} continue
    dict set domain [$net getName] $root
    dict set depth [$net getName] $level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [list [$term getNet] $root [expr {$level + 1}]] }
        }
      } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] 0]
      }
    }
  }
  return [list $domain $depth]
}
proc ::wdb_below {net} {
  # Names of the nets below a net, through buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend found [[$term getNet] getName] {*}[wdb_below [$term getNet]]
      }
    }
  }
  return $found
}
proc ::wdb_sram_between {sram_boxes x1 y1 x2 y2} {
  foreach sram $sram_boxes {
    if {!(($y1 < [$sram yMin] && $y2 > [$sram yMax]) || ($y2 < [$sram yMin] && $y1 > [$sram yMax]))} continue
    set low [expr {[$sram xMin] - 100000}]
    set high [expr {[$sram xMax] + 100000}]
    if {$x1 >= $low && $x1 <= $high && $x2 >= $low && $x2 <= $high} { return 1 }
  }
  return 0
}
lassign [wdb_domains] domains depths
set clock_nets {}
dict for {name root} $domains { lappend clock_nets [$block findNet $name] }
set report [open $::env(REPORTS_DIR)/4_clock_detours.rpt w]
set rehung 0
set removed {}
foreach net $clock_nets {
  if {$net in $removed} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [lrange [$driver getAvgXY] 1 2] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match clkbuf_root_* [$inst getName]]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    if {![wdb_sram_between $sram_boxes $dx $dy $x $y]} continue
    set straight [expr {abs($x - $dx) + abs($y - $dy)}]
    set name [$net getName]
    set below [wdb_below [[$inst findITerm X] getNet]]
    set best ""
    set best_distance Inf
    foreach candidate $clock_nets {
      set candidate_name [$candidate getName]
      if {$candidate_name eq $name || [dict get $domains $candidate_name] ne [dict get $domains $name]} continue
      set level [dict get $depths $candidate_name]
      if {$level > [dict get $depths $name] || $level < [dict get $depths $name] - 1 || $candidate_name in $below} continue
      set loads 0
      set source ""
      foreach term [$candidate getITerms] {
        if {[$term isInputSignal]} { incr loads }
        if {[$term isOutputSignal]} { set source $term }
      }
      if {$source eq "" || $loads >= 8} continue
      lassign [lrange [$source getAvgXY] 1 2] cx cy
      if {[wdb_sram_between $sram_boxes $cx $cy $x $y]} continue
      set candidate_distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$candidate_distance < $straight && $candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
    if {$best eq ""} {
      puts $report [format "%-40s on %-60s %.0f um from its driver across an SRAM, no nearer net on its side, left as it is" \
        [$inst getName] $name [expr {$straight / 1000.0}]]
      continue
    }
    puts $report [format "%-40s on %-60s %.0f um from its driver across an SRAM, moved to %s, %.0f um away" \
      [$inst getName] $name [expr {$straight / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    $iterm disconnect
    $iterm connect $best
    incr rehung
    # A buffer that drove only the moved one (a spare cluster's tap) goes
    set loads 0
    foreach term [$net getITerms] { incr loads [$term isInputSignal] }
    if {!$loads && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      puts $report "  [[$driver getInst] getName] drives nothing now and is removed"
      odb::dbInst_destroy [$driver getInst]
      lappend removed $net
      set clock_nets [lsearch -all -inline -not -exact $clock_nets $net]
      odb::dbNet_destroy $net
      break
    }
  }
}
close $report
puts "Clock buffers moved off wires across an SRAM: $rehung"
estimate_parasitics -placement

set ::repeaters 0
set report [open $::env(REPORTS_DIR)/4_clock_repeaters.rpt w]
for {set round 1} {$round <= 8} {incr round} {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set slow_nets [dict create]
  set worst 0.0
  foreach iterm [wdb_clock_inputs] {
    set inst [$iterm getInst]
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $repeat_slew} { dict lappend slow_nets [[$iterm getNet] getName] [list $iterm $slew] }
  }
  puts $report [format "round %d: worst clock-tree slew %.3f ns on global-route parasitics, %d nets over %.2f ns" \
    $round $worst [dict size $slow_nets] $repeat_slew]
  if {![dict size $slow_nets] || $round == 8} break
  set inserted $::repeaters

  dict for {net_name pins} $slow_nets {
    set net [$block findNet $net_name]
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![llength $boxes]} continue
    lassign [lrange [$driver getAvgXY] 1 2] x y
    lassign [wdb_guide_paths $boxes [wdb_guide_at $boxes $x $y]] distance previous

    # Farthest slow pin, and the guide halfway along its path
    set far_length -1
    foreach entry $pins {
      set iterm [lindex $entry 0]
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set node [wdb_guide_at $boxes $x $y]
      if {[lindex $distance $node] > $far_length} {
        set far_length [lindex $distance $node]
        set far_node $node
      }
    }
    # A short net is slow because of its driver (a clock gate's output), and a repeater there only
    # adds a stage, as R11's first trial showed with four repeaters in a row on one gate.
    if {$far_length < 300000} {
      puts $report [format "  %-60s routed %.0f um to its farthest slow pin, driver-limited, left as it is" \
        $net_name [expr {$far_length / 1000.0}]]
      continue
    }
    set middle $far_node
    while {[lindex $previous $middle] >= 0 && [lindex $distance [lindex $previous $middle]] >= $far_length / 2.0} {
      set middle [lindex $previous $middle]
    }
    lassign [lindex $boxes $middle] level x0 y0 x1 y1
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    set start [expr {[lindex $previous $middle] < 0 ? 0.0 : [lindex $distance [lindex $previous $middle]]}]
    set fraction [expr {$span > 0 ? min(1.0, max(0.0, ($far_length / 2.0 - $start) / $span)) : 0.5}]
    set rx [expr {$x1 - $x0 > $y1 - $y0 ? $x0 + $fraction * ($x1 - $x0) : ($x0 + $x1) / 2.0}]
    set ry [expr {$x1 - $x0 > $y1 - $y0 ? ($y0 + $y1) / 2.0 : $y0 + $fraction * ($y1 - $y0)}]

    # Loads whose path runs through that guide
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set node [wdb_guide_at $boxes $x $y]
      while {$node >= 0 && $node != $middle} { set node [lindex $previous $node] }
      if {$node == $middle} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    if {![llength $loads]} continue
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [expr {$rx / 1000.0}] [expr {$ry / 1000.0}]] \
      -buffer_name clkbuf_repeat_[incr ::repeaters]
    puts $report [format "  %-60s routed %.0f um to its farthest slow pin, repeater %d at (%.0f, %.0f) um for %d loads" \
      $net_name [expr {$far_length / 1000.0}] $::repeaters [expr {$rx / 1000.0}] [expr {$ry / 1000.0}] [llength $loads]]
  }
  if {$::repeaters == $inserted} break
  detailed_placement
}
close $report
puts "Clock repeaters on long clock wires: $::repeaters"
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

# Branch balance on global-route parasitics
# The placement estimates miss the detours that clock wires take round the SRAMs. Registers behind
# such a wire arrived up to 0.45 ns later after routing than the estimates said (R6). The tree is
# routed globally once here, and each register's detour (its global-route latency less its estimate)
# is added to its estimate. Clock gates, and then leaf buffers, whose registers are early by that
# measure get delay cells at their input, up to a window under the latest registers. The latest
# percent are left out of that bound, so that a few late registers do not pull the whole tree up.
set window 0.30
proc ::wdb_latencies {registers} {
  set latencies [dict create]
  foreach register $registers { dict set latencies $register [wdb_arrival $register core_clk slow] }
  return $latencies
}

# Registers of core_clk, with their clock gate and the buffer or gate that drives their clock pin
proc ::wdb_registers {net gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { wdb_registers [$term getNet] $gate }
      }
    } elseif {[string match sg13g2_slgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      wdb_registers [[$inst findITerm GCLK] getNet] [$inst getName]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [[$term getInst] getName]/[[$term getMTerm] getName] }
      }
      lappend ::clock_registers [list [$inst getName]/[[$iterm getMTerm] getName] $gate $driver]
    }
  }
}
set ::clock_registers {}
wdb_registers [[$block findBTerm core_clk] getNet] ""
set registers [lmap entry $::clock_registers {lindex $entry 0}]
set estimates [wdb_latencies $registers]

source $::env(WDB_ROOT)/flow/routing_layers.tcl
source $::env(WDB_ROOT)/flow/global_route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set routed [wdb_latencies $registers]
set detours [dict create]
dict for {register latency} $routed {
  dict set detours $register [expr {$latency - [dict get $estimates $register]}]
}
estimate_parasitics -placement

# Late gated branches
# The tree builder evens out each clock gate against the free registers with a chain of delay
# buffers in front of it, and the extrema column gate, whose branch has two levels, got about 0.3 ns
# too much. Where a gate's registers are late by the measure above, the delay buffers that serve that
# gate alone are taken out one at a time, from the gate back, until its registers are within 0.1 ns
# of the tree's median.
set middle [lindex [lsort -real [dict values $routed]] [expr {[dict size $routed] / 2}]]
set gate_registers [dict create]
foreach entry $::clock_registers {
  lassign $entry register gate
  if {$gate ne ""} { dict lappend gate_registers $gate $register }
}
proc ::wdb_branch_mean {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [wdb_arrival $register core_clk slow] + [dict get $::balance_detours $register]}]
  }
  return [expr {$sum / [llength $registers]}]
}
set ::balance_detours $detours
set trimmed {}
dict for {gate members} $gate_registers {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  while {[wdb_branch_mean $members] > $middle + 0.1} {
    set net [$clock_pin getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "" || $loads != 1 || ![string match delaybuf_* [$driver getName]]} break
    lappend trimmed [$driver getName]
    set input_net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $clock_pin connect $input_net
    estimate_parasitics -placement
  }
}

# Delay cells in front of a group of clock pins until a register among them is later by the given
# amount on the estimates. A buffer at the pins comes first, then delay cells in front of it: a delay
# gate while far off, then small buffers.
proc ::wdb_delay {pin_names register raise} {
  set block [ord::get_db_block]
  set start [wdb_arrival $register core_clk slow]
  set first [$block findInst [lindex [split [lindex $pin_names 0] /] 0]]
  set at_registers [expr {![string match sg13g2_slgcp* [[$first getMaster] getName]]}]
  set box [$first getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set register_pin [$block findITerm $register]
  set cells {}
  set gained 0.0
  while {$gained < $raise - 0.03 && [llength $cells] < 8} {
    set remaining [expr {$raise - $gained}]
    if {![llength $cells] && $at_registers} {
      set cell sg13g2_buf_4
    } elseif {$remaining > 0.25} {
      set cell sg13g2_dlygate4sd1_1
    } elseif {$remaining > 0.1} {
      set cell sg13g2_buf_1
    } else {
      set cell sg13g2_buf_4
    }
    insert_buffer -buffer_cell $cell -load_pins [lmap pin $pin_names {get_pins $pin}] -location $location \
      -buffer_name clock_balance_[incr ::balance_cells]
    lappend cells [string map {sg13g2_ ""} $cell]
    if {[llength $cells] == 1 && $at_registers} {
      foreach iterm [[$register_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set pin_names [list [[$iterm getInst] getName]/A] }
      }
    }
    estimate_parasitics -placement
    set gained [expr {[wdb_arrival $register core_clk slow] - $start}]
  }
  return [list $gained $cells]
}

# Raise each group whose earliest register lies under the window, as far as its latest allows
proc ::wdb_balance {groups key_label report} {
  set corrected [dict create]
  foreach register [dict keys $::balance_detours] {
    dict set corrected $register [expr {[wdb_arrival $register core_clk slow] + [dict get $::balance_detours $register]}]
  }
  set sorted [lsort -real [dict values $corrected]]
  set latest [lindex $sorted [expr {int(0.99 * [llength $sorted])}]]
  set floor [expr {$latest - $::balance_window}]
  set raised 0
  dict for {pin members} $groups {
    set values [lmap register $members {dict get $corrected $register}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set raise [expr {min($floor - $low, $latest - $high)}]
    if {$raise < 0.05} continue
    set pins [expr {$key_label eq "gate" ? [list $pin] : $members}]
    lassign [wdb_delay $pins [lindex $members 0] $raise] gained cells
    puts $report [format "%-6s %-60s %4d registers, %.3f to %.3f ns, raised %.3f of %.3f ns by %s" \
      $key_label $pin [llength $members] $low $high $gained $raise [join $cells " "]]
    incr raised
  }
  return $raised
}
set ::balance_window $window
set ::balance_cells 0
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
set values [dict values $routed]
puts $report [format "global-route latency %.3f to %.3f ns, placement estimate %.3f to %.3f ns, window %.2f ns" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [tcl::mathfunc::min {*}[dict values $estimates]] [tcl::mathfunc::max {*}[dict values $estimates]] $window]
puts $report "delay buffers taken out in front of late clock gates: [llength $trimmed] ([join $trimmed " "])"

# Trunk branches against each other
# The root buffer and the repeaters shift whole subtrees: with them the free registers arrived
# about 0.2 ns before the gated ones, and one half of the gated tree, behind a repeater, 0.23 ns
# after the other half. Raising hundreds of leaves for that took hours and cells, so each trunk
# net with two or more large branches first gets delay cells in front of its earlier branches,
# deepest nets first, up to the median of its latest branch.
proc ::wdb_branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend found {*}[wdb_branch_registers [$term getNet]] }
      }
    } elseif {[string match sg13g2_slgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[wdb_branch_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}
proc ::wdb_corrected {registers} {
  return [lsort -real [lmap register $registers {
    expr {[wdb_arrival $register core_clk slow] + [dict get $::balance_detours $register]}}]]
}
proc ::wdb_balance_branches {net report} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output [$term getNet] }
    }
    if {$output eq ""} continue
    set registers [wdb_branch_registers $output]
    if {[llength $registers] < $::branch_size} continue
    wdb_balance_branches $output $report
    lappend branches [list [$inst getName] $registers]
  }
  if {[llength $branches] < 2} return

  set medians {}
  foreach branch $branches {
    set latencies [wdb_corrected [lindex $branch 1]]
    lappend medians [lindex $latencies [expr {[llength $latencies] / 2}]]
  }
  set target [tcl::mathfunc::max {*}$medians]
  foreach branch $branches median $medians {
    lassign $branch top registers
    set latencies [wdb_corrected $registers]
    set high [lindex $latencies [expr {int(0.99 * [llength $latencies])}]]
    set raise [expr {min($target - $median, $::branch_latest - $high)}]
    if {$raise < 0.05} continue
    set register [lindex $registers 0]
    set start [wdb_arrival $register core_clk slow]
    set cells {}
    while {[wdb_arrival $register core_clk slow] - $start < $raise - 0.03 && [llength $cells] < 6} {
      set remaining [expr {$raise - ([wdb_arrival $register core_clk slow] - $start)}]
      set cell [expr {$remaining > 0.25 ? "sg13g2_dlygate4sd1_1" : ($remaining > 0.1 ? "sg13g2_buf_1" : "sg13g2_buf_4")}]
      set box [[[ord::get_db_block] findInst $top] getBBox]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $top/A] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name clock_balance_[incr ::balance_cells]
      lappend cells [string map {sg13g2_ ""} $cell]
      estimate_parasitics -placement
    }
    puts $report [format "branch %-55s %4d registers, median %.3f ns against %.3f ns, raised %.3f of %.3f ns by %s" \
      $top [llength $registers] $median $target [expr {[wdb_arrival $register core_clk slow] - $start}] $raise [join $cells " "]]
  }
}
set ::branch_size 100
set corrected [wdb_corrected [dict keys $detours]]
set ::branch_latest [lindex $corrected [expr {int(0.99 * [llength $corrected])}]]
wdb_balance_branches [[$block findBTerm core_clk] getNet] $report

set gates [dict create]
foreach entry $::clock_registers {
  lassign $entry register gate driver
  if {$gate ne ""} { dict lappend gates $gate/CLK $register }
}
set raised [wdb_balance $gates gate $report]

# Registers by the buffer that drives them, raised together through a buffer of their own, so that
# other loads of the same net, which can be whole subtrees, keep their arrival
set leaves [dict create]
foreach entry $::clock_registers {
  lassign $entry register gate driver
  if {[regexp {/[XY]$} $driver]} { dict lappend leaves $driver $register }
}
incr raised [wdb_balance $leaves leaf $report]

set corrected [lmap register $registers {expr {[wdb_arrival $register core_clk slow] + [dict get $detours $register]}}]
puts $report [format "after: %d groups raised by %d cells, latency with detours %.3f to %.3f ns" $raised $::balance_cells \
  [tcl::mathfunc::min {*}$corrected] [tcl::mathfunc::max {*}$corrected]]
close $report
puts "Clock groups raised to balance the tree: $raised, with $::balance_cells cells"
detailed_placement
estimate_parasitics -placement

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
  if {[string match clock_balance_* [lindex $candidate 0]]} continue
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
  # A buf_16 drives the wire: with buf_8, trial T7 read 0.22 ns of slew at the far end of four of
  # these wires on global-route parasitics, the worst of the tree, which sign-off would read over 0.25 ns.
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/A_CLK] \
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
# Hold repair puts its delay on the first driver of the path whose hold-failing loads have setup
# slack above its setup margin, which is often an input's shared segment. In R10 a 0.65 ns delay
# cell sat right behind rd_ready's input buffer, before the readout FIFO's clock-gate enables, and
# left them 0.014 ns of setup at sign-off. The first hold pass keeps a setup floor of 0.7 ns, 0.2 ns
# above the 0.5 ns aim at sign-off, so that it delays the branches of the late registers instead.
# A second pass at the flow's margin mends only what the first could not.
estimate_parasitics -placement
repair_timing_helper -setup
set hold_setup_floor 0.7
repair_timing -hold -setup_margin $hold_setup_floor -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
