# Scan chains, stitched by location after global placement

# Chains 0 to 6 take the core_clk flops and chain 7 the reg_clk flops, so no chain crosses a domain.
# A chain never ends on a flop whose D comes from another clock domain or from an input port, such
# as a synchronizer's first stage, because the scan output would then look like an unsynchronized
# crossing.
set block [ord::get_db_block]
set core_chains 7

# Clock port that drives a net, through buffers, inverters and clock gates
proc ::wdb_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Sources of a net through combinational logic, as a mask: 1 core_clk, 2 reg_clk, 4 input port
set ::wdb_domain_bit [dict create core_clk 1 reg_clk 2]
proc ::wdb_sources {net} {
  if {[info exists ::wdb_source_mask($net)]} { return $::wdb_source_mask($net) }
  set ::wdb_source_mask($net) 0
  set mask 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set mask [expr {$mask | 4}] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[info exists ::wdb_flop_clock($inst)]} {
      set mask [expr {$mask | [dict get $::wdb_domain_bit $::wdb_flop_clock($inst)]}]
    } elseif {[$master isBlock]} {
      set port [wdb_clock_port [[$inst findITerm A_CLK] getNet]]
      set mask [expr {$mask | [dict get $::wdb_domain_bit $port]}]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set mask [expr {$mask | [wdb_sources [$input getNet]]}]
        }
      }
    }
  }
  set ::wdb_source_mask($net) $mask
  return $mask
}

# Scan flops by clock domain
array unset ::wdb_flop_clock
array unset ::wdb_source_mask
set flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [wdb_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$port', neither core_clk nor reg_clk."
  }
  set ::wdb_flop_clock($inst) $port
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that may end a chain: D from their own domain alone, and not a synchronizer's first stage
set may_end [dict create]
foreach port {core_clk reg_clk} {
  foreach flop [dict get $flops $port] {
    set inst [lindex $flop 0]
    set data [[$inst findITerm D] getNet]
    set mask [expr {$data eq "NULL" ? 0 : [wdb_sources $data]}]
    set foreign [expr {$mask & ~[dict get $::wdb_domain_bit $port]}]
    if {!$foreign && ![string match *first_stage* [$inst getName]]} { dict set may_end $inst 1 }
  }
}

# Splits flops into compact groups of equal size by cutting the longer side of their box
proc ::wdb_split {flops count} {
  if {$count == 1} { return [list $flops] }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $flops]) * $first_count / $count)}]
  return [concat [wdb_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [wdb_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Orders a group from the scan input pin to the scan output pin: nearest neighbour, then 2-opt
proc ::wdb_order {flops start end} {
  set points [list $start]
  set left $flops
  set here $start
  while {[llength $left]} {
    set best_index 0
    set best_distance Inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - [lindex $here 1]) + abs([lindex $flop 2] - [lindex $here 2])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set here [lindex $left $best_index]
    lappend points $here
    set left [lreplace $left $best_index $best_index]
  }
  lappend points $end
  set last [expr {[llength $points] - 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] - ax ay
      lassign [lindex $points $i] - bx by
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        lassign [lindex $points $j] - cx cy
        lassign [lindex $points [expr {$j + 1}]] - dx dy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
          - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          lassign [lindex $points $i] - bx by
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $points 1 end-1]
}

proc ::wdb_pin_point {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains: core_clk groups from south to north, then the reg_clk flops
set groups [wdb_split [dict get $flops core_clk] $core_chains]
set groups [lsort -integer -index 0 [lmap group $groups {
  list [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / [llength $group]}] $group
}]]
set groups [concat [lmap group $groups {lindex $group 1}] [list [dict get $flops reg_clk]]]

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %10s  %s" chain clock flops wire_um "last flop"]
set total_wire 0.0
for {set chain 0} {$chain < [llength $groups]} {incr chain} {
  set start [wdb_pin_point $block "scan_in\[$chain\]"]
  set end [wdb_pin_point $block "scan_out\[$chain\]"]
  set order [wdb_order [lindex $groups $chain] $start $end]

  # Move the flop nearest the end that may end a chain to the end
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && ![dict exists $may_end [lindex $order $tail 0]]} { incr tail -1 }
  if {$tail < 0} { utl::error FLW 921 "Chain $chain has no flop that may end it." }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # Scan input port, SCD of each flop from the Q of the one before, scan output port
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $previous
  }
  set wire 0.0
  set here $start
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[$inst getId]"]
      $output connect $previous
    }
    set wire [expr {$wire + abs([lindex $flop 1] - [lindex $here 1]) + abs([lindex $flop 2] - [lindex $here 2])}]
    set here $flop
  }
  set wire [expr {($wire + abs([lindex $end 1] - [lindex $here 1]) + abs([lindex $end 2] - [lindex $here 2])) / 1000.0}]
  set total_wire [expr {$total_wire + $wire}]

  # The RTL ties the scan outputs low: drop the tie cell with the old net, and drive the port
  # through a buffer of its own next to it
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$output_term getNet]
  $output_term disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $output_term connect $port_net
  $buffer setLocation [expr {[lindex $end 1] - 20000}] [lindex $end 2]
  $buffer setPlacementStatus PLACED
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }

  set last [lindex $order end 0]
  puts $report [format "%-6d %-9s %6d %10.0f  %s" $chain $::wdb_flop_clock($last) [llength $order] $wire [$last getName]]
}
puts $report [format "scan wire estimate %.0f um" $total_wire]
close $report
puts "Scan chains: [llength $groups] stitched, [format %.0f $total_wire] um of scan wire"
