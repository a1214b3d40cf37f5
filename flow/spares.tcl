# Spare cells for metal-only changes, after global placement and before scan stitching

# A cluster holds the cells that the synthesized netlist uses most. The gates' inputs are tied, their
# outputs stay open, and they are dont_touch, so that no repair or sweep removes or resizes them.
# The flops are left free, because a dont_touch flop stops the tree builder. They take the ungated
# core clock, scan_en and the core reset, with D tied low, and are stitched into the chains next.
source $::env(WDB_ROOT)/flow/floorplan_plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set prefix spare_

set cluster_gates {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  buf sg13g2_buf_1 delay sg13g2_dlygate4sd3_1
}
set cluster_diodes {diode0 diode1}
set flop_master sg13g2_sdfrbp_1
set tie_loads 7

# Clock, scan enable and resets
# The resets are the nets that drive most reset pins of each domain's flops, followed back through
# buffers to their source: the core reset and the register bridge's reg_clk reset.
proc ::wdb_port_of_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        return gated
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc ::wdb_buffer_source {net} {
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} { return $net }
    set net $next
  }
}

array unset reset_count
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set port [wdb_port_of_clock [[$inst findITerm CLK] getNet]]
  if {$port eq "gated"} { set port core_clk }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || $port eq ""} continue
  set source [wdb_buffer_source $reset]
  set tied 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} continue
  incr reset_count($port,[$source getName])
}
foreach port {core_clk reg_clk} {
  set best ""
  set best_count 0
  foreach key [array names reset_count $port,*] {
    if {$reset_count($key) > $best_count} {
      set best [lindex [split $key ,] 1]
      set best_count $reset_count($key)
    }
  }
  if {$best eq ""} { utl::error FLW 930 "No reset net found for the $port flops." }
  set reset_net($port) [$block findNet $best]
  set clock_net($port) [[$block findBTerm $port] getNet]
  puts "Spare flops on $port take reset $best ($best_count flops)"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Places that a cluster may not take
# The SRAM halos have no rows. The vertical routing channels beside the SRAM columns are kept free:
# a gap of at most the column channel's width between an SRAM side and another SRAM or the core edge,
# the notch's edge included. Clusters keep a margin from them, because legalization in the later
# stages moves cells by a few sites.
set core [$block getCoreArea]
set ::rows {}
foreach row [$block getRows] { lappend ::rows [$row getBBox] }
set ::row_height [[lindex $::rows 0] dy]
set row_height $::row_height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
set channel_limit [expr {round(($column_channel + 1.0) * 1000)}]
set core_points [[$block getCoreAreaPolygon] getPoints]
set core_sides {}
for {set i 0} {$i < [$core_points size]} {incr i} {
  set a [$core_points get $i]
  set b [$core_points get [expr {($i + 1) % [$core_points size]}]]
  if {[$a getX] == [$b getX]} { lappend core_sides [list [$a getX] [expr {min([$a getY], [$b getY])}] [expr {max([$a getY], [$b getY])}]] }
}
set ::channels {}
foreach sram $srams {
  set west [$core xMin]
  set east [$core xMax]
  foreach side $core_sides {
    lassign $side x y0 y1
    if {$y1 <= [$sram yMin] || $y0 >= [$sram yMax]} continue
    if {$x <= [$sram xMin]} { set west [expr {max($west, $x)}] }
    if {$x >= [$sram xMax]} { set east [expr {min($east, $x)}] }
  }
  foreach other $srams {
    if {$other eq $sram || [$other yMax] <= [$sram yMin] || [$other yMin] >= [$sram yMax]} continue
    if {[$other xMax] <= [$sram xMin]} { set west [expr {max($west, [$other xMax])}] }
    if {[$other xMin] >= [$sram xMax]} { set east [expr {min($east, [$other xMin])}] }
  }
  if {[$sram xMin] - $west <= $channel_limit} { lappend ::channels [list $west [$sram yMin] [$sram xMin] [$sram yMax]] }
  if {$east - [$sram xMax] <= $channel_limit} { lappend ::channels [list [$sram xMax] [$sram yMin] $east [$sram yMax]] }
}
puts "Routing channels kept free of spares: [llength $::channels]"

# Cluster shape: two rows, the flops and low ties in the first, the rest in the second
proc ::wdb_width {name} { return [[[ord::get_db] findMaster $name] getWidth] }
set first_row [list flop0 $flop_master flop1 $flop_master tie_low0 sg13g2_tielo tie_low1 sg13g2_tielo]
set second_row [concat $cluster_gates [join [lmap diode $cluster_diodes {list $diode sg13g2_antennanp}]] \
  [list tie_high0 sg13g2_tiehi tie_high1 sg13g2_tiehi]]
set cluster_width 0
foreach row [list $first_row $second_row] {
  set width 0
  foreach {name master} $row { incr width [wdb_width $master] }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {2 * $row_height}]

# Free places: boxes that rows cover and that touch no kept channel, on a lattice of 10 um by two rows
array unset ::row_spans
foreach row $::rows { lappend ::row_spans([$row yMin]) [list [$row xMin] [$row xMax]] }
set ::channel_margin 10000
proc ::wdb_box_free {x0 y0 x1 y1} {
  foreach channel $::channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x0 < $cx1 + $::channel_margin && $x1 > $cx0 - $::channel_margin && $y0 < $cy1 && $y1 > $cy0} { return 0 }
  }
  for {set y $y0} {$y < $y1} {incr y $::row_height} {
    if {![info exists ::row_spans($y)]} { return 0 }
    set covered 0
    foreach span $::row_spans($y) {
      if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { set covered 1; break }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

set free_area 0.0
foreach row $::rows { set free_area [expr {$free_area + double([$row dx]) * [$row dy]}] }
foreach channel $::channels {
  lassign $channel cx0 cy0 cx1 cy1
  foreach row $::rows {
    set overlap_x [expr {min($cx1, [$row xMax]) - max($cx0, [$row xMin])}]
    set overlap_y [expr {min($cy1, [$row yMax]) - max($cy0, [$row yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} { set free_area [expr {$free_area - double($overlap_x) * $overlap_y}] }
  }
}

# The cluster beside the register bridge has a third row for the reg_clk flops.
set step_x [expr {(10000 / $site_width) * $site_width}]
set candidates {}
set bridge_candidates {}
for {set y [$core yMin]} {$y + $cluster_height <= [$core yMax]} {incr y [expr {2 * $row_height}]} {
  for {set x [$core xMin]} {$x + $cluster_width <= [$core xMax]} {incr x $step_x} {
    if {[wdb_box_free $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]} {
      lappend candidates [list [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}] $x $y]
      if {[wdb_box_free $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height + $row_height}]]} {
        lappend bridge_candidates [lindex $candidates end]
      }
    }
  }
}

# Clusters, one for each pitch square of free standard-cell area. They are spread as a grid would be,
# but over the area that rows cover: the first goes beside the register bridge, and each next one to
# the free place nearest the logic cell farthest from every cluster so far. A plain grid put most
# points on SRAMs and left the bank lanes 600 um from the nearest cluster.
set pitch [expr {round($spare_pitch * 1000)}]
set cluster_count [expr {max(1, round($free_area / (double($pitch) * $pitch)))}]
set logic {}
set bridge_x 0
set bridge_y 0
set bridge_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match $prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y]
  if {[string match u_register_bridge.* [$inst getName]]} {
    incr bridge_x $x
    incr bridge_y $y
    incr bridge_count
  }
}
if {!$bridge_count} { utl::error FLW 931 "No register bridge cells found." }
set target [list [expr {$bridge_x / $bridge_count}] [expr {$bridge_y / $bridge_count}]]
set distance [lrepeat [llength $logic] Inf]
set places {}
while {[llength $places] < $cluster_count} {
  set best ""
  set best_distance Inf
  foreach candidate [expr {[llength $places] ? $candidates : $bridge_candidates}] {
    set d [expr {abs([lindex $candidate 0] - [lindex $target 0]) + abs([lindex $candidate 1] - [lindex $target 1])}]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} { utl::error FLW 934 "No free place is left for spare cluster [llength $places]." }
  lassign $best center_x center_y x y
  lappend places [list $x $y]
  set candidates [lmap candidate $candidates {
    if {abs([lindex $candidate 2] - $x) < $cluster_width + 2 * $site_width && abs([lindex $candidate 3] - $y) < $cluster_height + 2 * $row_height} continue
    set candidate
  }]
  set farthest 0
  set index 0
  set new_distance {}
  foreach cell $logic old $distance {
    set d [expr {min($old, abs([lindex $cell 0] - $center_x) + abs([lindex $cell 1] - $center_y))}]
    lappend new_distance $d
    if {$d > $farthest} {
      set farthest $d
      set target $cell
    }
  }
  set distance $new_distance
}
set bridge_cluster 0
puts [format "Spare places: %d from %.0f um2 of free rows at a %.0f um pitch; farthest logic cell %.0f um from a cluster" \
  [llength $places] [expr {$free_area / 1.0e6}] $spare_pitch [expr {$farthest / 1000.0}]]

# Cells
# Gates, ties and diodes are FIRM, so that no later legalization moves them out of their cluster.
# The flops stay PLACED, since the tree builder and repair may size them.
array unset ::row_orient
foreach row [$block getRows] { set ::row_orient([[$row getBBox] yMin]) [$row getOrient] }
proc ::wdb_spare {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { utl::error FLW 932 "Spare $name could not be created." }
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus [expr {[string match *flop* $name] ? "PLACED" : "FIRM"}]
  return $inst
}

set spare_area 0
set held {}
set held_nets {}
set spare_count 0
array unset spare_types
for {set index 0} {$index < [llength $places]} {incr index} {
  lassign [lindex $places $index] x0 y0
  set cluster [format "%scluster%02d" $prefix $index]
  set cells [dict create]
  set x $x0
  foreach {name master} $first_row {
    dict set cells $name [wdb_spare ${cluster}_$name $master $x $y0]
    incr x [wdb_width $master]
  }
  set x $x0
  foreach {name master} $second_row {
    dict set cells $name [wdb_spare ${cluster}_$name $master $x [expr {$y0 + $row_height}]]
    incr x [wdb_width $master]
  }
  set flops {flop0 flop1}
  if {$index == $bridge_cluster} {
    set y [expr {$y0 + 2 * $row_height}]
    set x $x0
    foreach {name master} [list reg_flop0 $flop_master reg_flop1 $flop_master] {
      dict set cells $name [wdb_spare ${cluster}_$name $master $x $y]
      incr x [wdb_width $master]
    }
  }

  # Flops: clock, scan enable and reset; D tied low
  foreach name [dict keys $cells *flop*] {
    set inst [dict get $cells $name]
    set port [expr {[string match reg_* $name] ? "reg_clk" : "core_clk"}]
    [$inst findITerm CLK] connect $clock_net($port)
    [$inst findITerm RESET_B] connect $reset_net($port)
    [$inst findITerm SCE] connect $scan_enable
  }

  # Tie nets of at most seven loads: flop D pins first, then the gates' inputs in order
  set inputs {}
  foreach name [dict keys $cells *flop*] { lappend inputs [[dict get $cells $name] findITerm D] }
  foreach {name master} $cluster_gates {
    foreach iterm [[dict get $cells $name] getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set ties [lsort [dict keys $cells tie_*]]
  set ties [concat [lsearch -all -inline $ties tie_low*] [lsearch -all -inline $ties tie_high*]]
  set tie_index 0
  set loads 0
  set tie_net NULL
  set tie_nets {}
  foreach iterm $inputs {
    if {$tie_net eq "NULL" || $loads == $tie_loads} {
      if {$tie_index >= [llength $ties]} { utl::error FLW 933 "$cluster has too few tie cells." }
      set tie [dict get $cells [lindex $ties $tie_index]]
      set tie_net [odb::dbNet_create $block [$tie getName]_net]
      [$tie findITerm [expr {[string match *tielo [[$tie getMaster] getName]] ? "L_LO" : "L_HI"}]] connect $tie_net
      lappend tie_nets $tie_net
      incr tie_index
      set loads 0
    }
    $iterm connect $tie_net
    incr loads
  }

  # Gates, diodes, ties and tie nets stay; flops stay free for the tree builder
  lappend held_nets {*}$tie_nets
  dict for {name inst} $cells {
    if {![string match *flop* $name]} { lappend held $inst }
    set master [[$inst getMaster] getName]
    incr spare_types($master)
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
# Supply pins first, because global_connect skips dont_touch cells
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

puts [format "Spare clusters: %d on a %.0f um grid, %d cells, %.0f um2; the reg_clk flops in %scluster%02d" \
  [llength $places] $spare_pitch $spare_count [expr {$spare_area / 1.0e6}] $prefix $bridge_cluster]
foreach master [lsort [array names spare_types]] { puts [format "  %-24s %4d" $master $spare_types($master)] }
