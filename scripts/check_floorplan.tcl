# Floorplan check of a placed database against the floorplan plan and the flow settings.
# Run: CHECK_ODB=... CHECK_PLAN=flow/floorplan_plan.tcl CHECK_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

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

foreach name {CHECK_ODB CHECK_PLAN CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name is not set or names no file"
    exit 1
  }
}
source $::env(CHECK_PLAN)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { return [expr {$value / 1000.0}] }

# Flow settings
set config [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} { dict set config $key $value }
}
close $file

# Outline
set die_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  lappend die_points [um [[$points get $i] getX]] [um [[$points get $i] getY]]
}
set die [$block getDieArea]
set die_low_x [um [$die xMin]]
set die_low_y [um [$die yMin]]
set die_high_x [um [$die xMax]]
set die_high_y [um [$die yMax]]
set notch_x $die_high_x
set notch_y $die_high_y
foreach {x y} $die_points {
  if {$y == $die_low_y && $x < $notch_x} { set notch_x $x }
  if {$x == $die_low_x && $y < $notch_y} { set notch_y $y }
}
result [expr {[llength $die_points] / 2 >= 6 && $notch_x > $die_low_x && $notch_y > $die_low_y}] outline \
  [format "die %.2f x %.2f um with a south-west notch of %.2f x %.2f um" \
    [expr {$die_high_x - $die_low_x}] [expr {$die_high_y - $die_low_y}] $notch_x $notch_y]

# Notched core area by the shoelace formula over the core polygon
set core_points [[$block getCoreAreaPolygon] getPoints]
set twice_area 0.0
set count [$core_points size]
for {set i 0} {$i < $count} {incr i} {
  set a [$core_points get $i]
  set b [$core_points get [expr {($i + 1) % $count}]]
  set twice_area [expr {$twice_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_area [expr {abs($twice_area) / 2.0e6}]
set core_box [$block getCoreArea]
set core_box_area [expr {double([$core_box dx]) * [$core_box dy] / 1.0e6}]

# Instances
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1.0e6}]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Utilization over the notched core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set box_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_box_area}]
# The target is set on the placed layout. A routed layout (CHECK_ROUTED=1) has the tree and the
# repair buffers too, and its figure is reported beside the target without a verdict.
set utilization_text [format "%.1f%% over the notched core of %.0f um2 (target %.0f%% +- %.0f), %.1f%% over its bounding box; cells %.0f um2, macros %.0f um2" \
    $utilization $core_area $utilization_target $utilization_tolerance $box_utilization $cell_area $macro_area]
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  puts "NOTE utilization of the routed layout, not judged: $utilization_text"
} else {
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization $utilization_text
}

# Macros: roles, orientation, legality
set boxes [dict create]
set planned_orientation [dict create]
foreach {role master_name pattern orientation} $macro_plan { dict set planned_orientation $role $orientation }
foreach inst $macros {
  set master [$inst getMaster]
  set role ""
  foreach {name master_name pattern orientation} $macro_plan {
    if {[$master getName] eq $master_name && [regexp $pattern [$inst getName]]} { set role $name }
  }
  if {$role eq "" || [dict exists $boxes $role]} {
    result 0 macro_role "[$inst getName] ([$master getName]) matches no free role"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $role [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  set planned [dict get $planned_orientation $role]
  set actual [$inst getOrient]
  result [expr {$actual eq $planned && $actual in {R0 MX}}] macro_orientation "$role is $actual, planned $planned"
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
    && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0
    && [$box xMin] >= [$core_box xMin] && [$box xMax] <= [$core_box xMax]
    && [$box yMin] >= [$core_box yMin] && [$box yMax] <= [$core_box yMax]
    && !([um [$box xMin]] < $notch_x && [um [$box yMin]] < $notch_y)}]
  result $legal macro_legal "$role at ([um [$box xMin]], [um [$box yMin]]) [$inst getPlacementStatus], in the core and off the notch"
}
foreach {role master_name pattern orientation} $macro_plan {
  if {![dict exists $boxes $role]} { result 0 macro_role "no instance of $master_name for $role" }
}

# Macro spacing: no overlap, vertical routing channels between macros side by side
set roles [dict keys $boxes]
for {set i 0} {$i < [llength $roles]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $roles]} {incr j} {
    lassign [dict get $boxes [lindex $roles $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $roles $j]] bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set pair "[lindex $roles $i] and [lindex $roles $j]"
    if {$x_gap < 0 && $y_gap < 0} {
      result 0 macro_overlap "$pair overlap"
    } elseif {$y_gap < 0} {
      set needed $routing_channel
      if {[lsort [list [string range [lindex $roles $i] 0 3] [string range [lindex $roles $j] 0 3]]] eq {bank buff}} {
        set needed $column_channel
      }
      result [expr {$x_gap >= $needed - 0.01}] routing_channel [format "%s side by side, %.2f um apart (at least %.0f)" $pair $x_gap $needed]
    }
  }
}

# A macro column is flush with the core's side or leaves a routing channel to it
foreach role [dict keys $boxes] {
  lassign [dict get $boxes $role] x0 y0 x1 y1
  foreach gap [list [expr {$x0 - [um [$core_box xMin]]}] [expr {[um [$core_box xMax]] - $x1}]] {
    result [expr {$gap < 1.0 || $gap >= $routing_channel - 0.01}] edge_channel [format "%s, %.2f um to the core's side" $role $gap]
  }
}

# Pin channels of the facing pairs and the abutting backs
foreach {upper lower} $facing_pairs {
  lassign [dict get $boxes $upper] ux0 uy0 ux1 uy1
  lassign [dict get $boxes $lower] lx0 ly0 lx1 ly1
  set gap [expr {$uy0 - $ly1}]
  result [expr {abs($gap - $pin_channel) < 1.0 && abs($ux0 - $lx0) < 1.0}] pin_channel \
    [format "%s over %s, %.2f um channel" $upper $lower $gap]
}
foreach {upper lower} $back_to_back_pairs {
  lassign [dict get $boxes $upper] ux0 uy0 ux1 uy1
  lassign [dict get $boxes $lower] lx0 ly0 lx1 ly1
  set gap [expr {$uy0 - $ly1}]
  result [expr {abs($gap - $back_gap) < 1.0}] back_to_back [format "%s over %s, %.2f um apart" $upper $lower $gap]
}

# Each macro's pin edge faces free core area: below an R0 macro, above an MX one
foreach role [dict keys $boxes] {
  lassign [dict get $boxes $role] x0 y0 x1 y1 name
  set orient [[$block findInst $name] getOrient]
  if {$orient eq "R0"} {
    set window [list $x0 [expr {$y0 - $pin_channel}] $x1 $y0]
  } else {
    set window [list $x0 $y1 $x1 [expr {$y1 + $pin_channel}]]
  }
  lassign $window wx0 wy0 wx1 wy1
  set blocked [expr {$wy0 < [um [$core_box yMin]] - 0.01 || $wy1 > [um [$core_box yMax]] + 0.01}]
  foreach other [dict keys $boxes] {
    if {$other eq $role} continue
    lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
    if {$ox0 < $wx1 && $ox1 > $wx0 && $oy0 < $wy1 - 0.01 && $oy1 > $wy0 + 0.01} { set blocked 1 }
  }
  result [expr {!$blocked}] pins_face_channel "$role ($orient) has $pin_channel um of free core at its pin edge"
}

# Keep-out: no standard cell within the keep-out of a macro
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]; set cy0 [um [$box yMin]]; set cx1 [um [$box xMax]]; set cy1 [um [$box yMax]]
  dict for {role macro} $boxes {
    lassign $macro x0 y0 x1 y1
    if {$cx0 < $x1 + $macro_keepout - 0.01 && $cx1 > $x0 - $macro_keepout + 0.01 &&
        $cy0 < $y1 + $macro_keepout - 0.01 && $cy1 > $y0 - $macro_keepout + 0.01} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] lies within $macro_keepout um of $role" }
    }
  }
}
result [expr {$intruders == 0}] keepout "$intruders cells within $macro_keepout um of an SRAM"

# Pins on their planned edges
set middle [expr {($die_low_x + $die_high_x) / 2.0}]
set planned_ports 0
set wrong_side 0
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  set base [regsub {\[\d+\]$} $name ""]
  foreach {candidate patterns} $pin_plan {
    foreach pattern $patterns {
      if {$pattern eq $name || ([string match {*\[\*\]} $pattern] && [regsub {\[\*\]$} $pattern ""] eq $base)} {
        set edge $candidate
      }
    }
  }
  if {$edge eq ""} {
    lappend unplanned $name
    continue
  }
  incr planned_ports
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    incr wrong_side
    puts "  $name has no pin shape"
    continue
  }
  set box [$bterm getBBox]
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  set ok [switch -- $edge {
    west         { expr {$x0 == $die_low_x && $y0 >= $notch_y} }
    east         { expr {$x1 == $die_high_x} }
    north_west   { expr {$y1 == $die_high_y && $x1 < $middle} }
    north_east   { expr {$y1 == $die_high_y && $x0 > $middle} }
    north_middle { expr {$y1 == $die_high_y && abs(($x0 + $x1) / 2.0 - $middle) < 0.15 * ($die_high_x - $die_low_x)} }
    notch_top    { expr {$y0 == $notch_y && $x1 <= $notch_x} }
    notch_east   { expr {$x0 == $notch_x && $y1 <= $notch_y} }
  }]
  if {!$ok} {
    incr wrong_side
    if {$wrong_side <= 5} { puts "  $name at ($x0, $y0) is not on the $edge edge" }
  }
}
result [expr {$wrong_side == 0}] pin_sides "$planned_ports ports checked, $wrong_side off their planned edge"
result [expr {[llength $unplanned] == 0}] pin_plan "ports missing from the pin plan: [llength $unplanned] [lrange $unplanned 0 4]"

# Scan chains: each from scan_in[i] to scan_out[i] on one clock, every scan flop on one chain
# with its enable on scan_en, and no chain ending on a flop whose D comes from another domain
# or from an input port
proc source_port {net {through {}}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[13])_} $master]} { set next [[$inst findITerm A] getNet] }
      if {[string match sg13g2_slgcp* $master] && "gates" in $through} { set next [[$inst findITerm CLK] getNet] }
    }
    set net $next
  }
  return ""
}
proc data_sources {net} {
  if {[info exists ::data_source($net)]} { return $::data_source($net) }
  set ::data_source($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found port }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
      lappend found [source_port [[$inst findITerm CLK] getNet] gates]
    } elseif {[$master isBlock]} {
      lappend found [source_port [[$inst findITerm A_CLK] getNet] gates]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend found {*}[data_sources [$input getNet]] }
      }
    }
  }
  set ::data_source($net) [lsort -unique $found]
  return $::data_source($net)
}

# Scan inputs and scan outputs reached from a net through buffers and delay cells
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend found {*}[scan_loads [$term getNet]] }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
set bad_enable 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict set scan_flops $inst 0
  if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { incr bad_enable }
}
result [expr {$bad_enable == 0}] scan_enable "$bad_enable of [dict size $scan_flops] scan flops have SCE off scan_en"
set flop_chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "core_clk" : "reg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set forks 0
  set last ""
  set end "no port"
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      incr forks
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set end $load
      break
    }
    dict incr scan_flops $load
    dict lappend flop_chains $load $chain
    incr length
    if {[source_port [[$load findITerm CLK] getNet] gates] ne $clock} { incr wrong_clock }
    set last $load
    set net [[$load findITerm Q] getNet]
  }
  set ending "no flop"
  set foreign {}
  if {$last ne ""} {
    set sources [data_sources [[$last findITerm D] getNet]]
    set foreign [lsearch -all -inline -not -exact $sources $clock]
    if {[string match *first_stage* [$last getName]]} { lappend foreign synchronizer }
    set ending "[$last getName], D from [expr {[llength $sources] ? [join $sources {, }] : {constants}}]"
  }
  result [expr {$end eq "scan_out\[$chain\]" && $length > 0 && !$wrong_clock && !$forks && ![llength $foreign]}] scan_chain \
    "chain $chain on $clock: $length flops to $end, $wrong_clock on another clock, $forks breaks or forks, last $ending"
}
set unstitched 0
set repeated 0
dict for {inst count} $scan_flops {
  if {$count == 0} { incr unstitched }
  if {$count > 1} { incr repeated }
}
result [expr {$unstitched == 0 && $repeated == 0}] scan_coverage \
  "$unstitched scan flops on no chain, $repeated on more than one"

# Spare clusters: cells of each cluster, cluster 00 with the reg_clk pair beside the register bridge
set cluster_plan {
  flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 tie_low0 sg13g2_tielo tie_low1 sg13g2_tielo
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  buf sg13g2_buf_1 delay sg13g2_dlygate4sd3_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
  tie_high0 sg13g2_tiehi tie_high1 sg13g2_tiehi
}
set bridge_cluster_plan [concat $cluster_plan {reg_flop0 sg13g2_sdfrbp_1 reg_flop1 sg13g2_sdfrbp_1}]
# The flops are left to the tree builder and repair, which may give one a stronger drive on a long
# scan hop. They are counted as planned and reported.
set flop_drives {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set resized_flops {}
set clusters [dict create]
set stray_spares {}
set spare_masters [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [$inst getMaster]
  dict incr spare_masters [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / 1.0e6}]
  if {[regexp {^spare_cluster(\d\d)_(\w+)$} $name -> number role]} {
    dict set clusters $number $role $inst
  } else {
    lappend stray_spares $name
  }
}
set off_plan 0
foreach number [lsort [dict keys $clusters]] {
  set members [dict get $clusters $number]
  set plan [expr {$number eq "00" ? $bridge_cluster_plan : $cluster_plan}]
  set expected [lsort [lmap {role master} $plan {list $role $master}]]
  set actual [lsort [lmap {role inst} $members {
    set master [[$inst getMaster] getName]
    if {[string match *flop* $role] && $master in $flop_drives && $master ne "sg13g2_sdfrbp_1"} {
      lappend resized_flops [$inst getName]
      set master sg13g2_sdfrbp_1
    }
    list $role $master
  }]]
  if {$actual eq $expected} continue
  incr off_plan
  if {$off_plan <= 5} {
    set missing {}
    set extra {}
    foreach entry $expected { if {$entry ni $actual} { lappend missing $entry } }
    foreach entry $actual { if {$entry ni $expected} { lappend extra $entry } }
    puts "  spare_cluster$number lacks {$missing} and has {$extra} beyond its plan"
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_masters]]
set master_counts [join [lmap master [lsort [dict keys $spare_masters]] {list $master [dict get $spare_masters $master]}] ", "]
result [expr {[dict exists $clusters 00] && $off_plan == 0 && ![llength $stray_spares]}] spare_count \
  "[dict size $clusters] clusters[expr {[dict exists $clusters 00] ? "" : " (no cluster 00)"}], $spare_count cells ($master_counts),\
 $off_plan clusters off their plan, [llength $stray_spares] spares outside a cluster [lrange $stray_spares 0 4],\
 [llength $resized_flops] flops with a stronger drive [lrange $resized_flops 0 4]"

# Spare share of the standard-cell area, judged on the placed layout like the utilization
lassign $spare_share share_low share_high
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set share_text [format "spares %.0f um2, %.2f%% of %.0f um2 of standard cells (plan %.1f%% to %.1f%%)" \
  $spare_area $share $cell_area $share_low $share_high]
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  puts "NOTE spare_share of the routed layout, not judged: $share_text"
} else {
  result [expr {$share >= $share_low && $share <= $share_high}] spare_share $share_text
}

# Reach: Manhattan distance from each logic cell's centre to the nearest cluster's centre, which is
# the mean of its cells' centres
set cluster_centres {}
dict for {number members} $clusters {
  set x 0
  set y 0
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend cluster_centres [list [expr {$x / [dict size $members]}] [expr {$y / [dict size $members]}]]
}
# Buffers and delay cells are measured apart and not judged: repair and the clock tree put them on
# long wires through empty areas, away from the logic that a change would touch.
set reach 0
set farthest [expr {[llength $cluster_centres] ? "no logic cell" : "no cluster"}]
set buffer_reach 0
set farthest_buffer "none"
if {[llength $cluster_centres]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest Inf
    foreach centre $cluster_centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set place [format "%s at (%.1f, %.1f) um" [$inst getName] [um $x] [um $y]]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      if {$nearest > $buffer_reach} {
        set buffer_reach $nearest
        set farthest_buffer $place
      }
    } elseif {$nearest > $reach} {
      set reach $nearest
      set farthest $place
    }
  }
}
result [expr {[llength $cluster_centres] && [um $reach] <= $spare_reach}] spare_reach \
  [format "farthest logic cell %.1f um from a cluster centre (at most %.0f), %s; farthest buffer %.1f um, %s" \
    [um $reach] $spare_reach $farthest [um $buffer_reach] $farthest_buffer]

# Kept routing channels: beside an SRAM side, over its height, where the gap to the next SRAM or to
# the core's edge is at most the column channel plus 1 um
set core_sides {}
for {set i 0} {$i < [$core_points size]} {incr i} {
  set a [$core_points get $i]
  set b [$core_points get [expr {($i + 1) % [$core_points size]}]]
  if {[$a getX] == [$b getX]} { lappend core_sides [list [$a getX] [expr {min([$a getY], [$b getY])}] [expr {max([$a getY], [$b getY])}]] }
}
set channel_limit [expr {round(($column_channel + 1.0) * 1000)}]
set keepout_dbu [expr {round($macro_keepout * 1000)}]
set sides {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side $core_sides {
    lassign $side x y0 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} { lappend sides [list $inst $x] }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    lappend sides [list $inst [$other_box xMin]] [list $inst [$other_box xMax]]
  }
}
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set west -Inf
  set east Inf
  foreach side $sides {
    lassign $side owner x
    if {$owner ne $inst} continue
    if {$x <= [$box xMin]} { set west [expr {max($west, $x)}] }
    if {$x >= [$box xMax]} { set east [expr {min($east, $x)}] }
  }
  if {[$box xMin] - $west <= $channel_limit} {
    lappend channels [list $west [$box yMin] [$box xMin] [$box yMax] "west of [$inst getName]"]
  }
  if {$east - [$box xMax] <= $channel_limit} {
    lappend channels [list [$box xMax] [$box yMin] $east [$box yMax] "east of [$inst getName]"]
  }
}

# No spare in an SRAM keep-out or a kept channel
set in_halo 0
set in_channel 0
foreach number [lsort [dict keys $clusters]] {
  set members [dict get $clusters $number]
  foreach role [lsort [dict keys $members]] {
    set inst [dict get $members $role]
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] + $keepout_dbu && [$box xMax] > [$macro_box xMin] - $keepout_dbu &&
          [$box yMin] < [$macro_box yMax] + $keepout_dbu && [$box yMax] > [$macro_box yMin] - $keepout_dbu} {
        incr in_halo
        if {$in_halo <= 5} { puts "  [$inst getName] lies within $macro_keepout um of [$macro getName]" }
        break
      }
    }
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1 where
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr in_channel
        if {$in_channel <= 5} { puts "  [$inst getName] lies in the routing channel $where" }
        break
      }
    }
  }
}
result [expr {$in_halo == 0 && $in_channel == 0}] spare_keepout \
  "$in_halo spares within $macro_keepout um of an SRAM, $in_channel in one of [llength $channels] kept routing channels"

# Gates, diodes and ties are dont_touch with their tie nets, flops are not
set spare_flops {}
set loose 0
set held_count 0
set loose_nets 0
set tie_net_count 0
set held_flops 0
foreach number [lsort [dict keys $clusters]] {
  set members [dict get $clusters $number]
  foreach role [lsort [dict keys $members]] {
    set inst [dict get $members $role]
    if {[string match *flop* $role]} {
      lappend spare_flops $number $role $inst
      if {[$inst isDoNotTouch]} { incr held_flops }
      continue
    }
    incr held_count
    if {![$inst isDoNotTouch]} {
      incr loose
      if {$loose <= 5} { puts "  [$inst getName] is not dont_touch" }
    }
    if {![string match tie_* $role]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr tie_net_count
      if {![[$iterm getNet] isDoNotTouch]} { incr loose_nets }
    }
  }
}
result [expr {$loose == 0 && $loose_nets == 0 && $held_flops == 0}] spare_dont_touch \
  "$loose of $held_count gates, diodes and ties and $loose_nets of $tie_net_count tie nets without dont_touch,\
 $held_flops of [expr {[llength $spare_flops] / 3}] flops with it"

# Gate inputs on their cluster's tie nets of at most 7 loads, gate outputs and diode pins open.
# Spares that a metal-only change has used (CHECK_USED_SPARES) are left out of this item and the
# data item, and named.
set used_spares [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
foreach name $used_spares {
  if {[$block findInst $name] eq "NULL" || ![string match spare_cluster* $name]} {
    result 0 spare_used "$name is named as a used spare but is no spare of this database"
  }
}
set untied 0
set driven 0
set heavy 0
foreach number [lsort [dict keys $clusters]] {
  set members [dict get $clusters $number]
  foreach role [lsort [dict keys $members]] {
    set inst [dict get $members $role]
    if {[string match *flop* $role] || [$inst getName] in $used_spares} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[string match tie_* $role]} {
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 > 7} { incr heavy }
      } elseif {[string match diode* $role] || [$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          incr driven
          if {$driven <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]" }
        }
      } else {
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match spare_cluster${number}_tie_* [[$other getInst] getName]]} { set tied 1 }
          }
        }
        if {!$tied} {
          incr untied
          if {$untied <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a tie net of its cluster" }
        }
      }
    }
  }
}
result [expr {$untied == 0 && $driven == 0 && $heavy == 0}] spare_ties \
  "$untied gate inputs off their cluster's tie nets, $driven gate outputs or diode pins connected, $heavy tie nets over 7 loads,\
 [llength $used_spares] spares used by a change left out"

# Spare flops: clock, scan enable and reset from their sources through buffers and delay cells alone
proc buffered_source {net {stop ""}} {
  if {$net eq "NULL"} { return open }
  for {set steps 0} {$steps < 1000} {incr steps} {
    if {[$net getName] eq $stop} { return "net $stop" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "no driver on [$net getName]" }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} { return "$master [$driver getName]" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "open input of [$driver getName]" }
  }
  return "a buffer loop"
}
set flop_count [expr {[llength $spare_flops] / 3}]
foreach {item pin source} {spare_clock CLK {their clock port} spare_scan_enable SCE scan_en spare_reset RESET_B {their domain's reset}} {
  set wrong 0
  foreach {number role inst} $spare_flops {
    set bridge [string match reg_* $role]
    set stop ""
    if {$pin eq "CLK"} {
      set expected [expr {$bridge ? "port reg_clk" : "port core_clk"}]
    } elseif {$pin eq "SCE"} {
      set expected "port scan_en"
    } else {
      set stop [expr {$bridge ? "u_register_bridge.reg_reset_n" : "core_reset_n"}]
      set expected "net $stop"
    }
    set found [buffered_source [[$inst findITerm $pin] getNet] $stop]
    if {$found ne $expected} {
      incr wrong
      if {$wrong <= 5} { puts "  [$inst getName]/$pin comes from $found, not from [lrange $expected 1 end]" }
    }
  }
  result [expr {$flop_count && $wrong == 0}] $item "$wrong of $flop_count spare flops with $pin off $source"
}

# D tied low by a tie cell of the cluster
set loose_data 0
foreach {number role inst} $spare_flops {
  if {[$inst getName] in $used_spares} continue
  set net [[$inst findITerm D] getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sg13g2_tielo" &&
          [string match spare_cluster${number}_tie_low* [$driver getName]]} { set tied 1 }
    }
  }
  if {!$tied} {
    incr loose_data
    if {$loose_data <= 5} { puts "  [$inst getName]/D is not on a tie-low net of its cluster" }
  }
}
result [expr {$flop_count && $loose_data == 0}] spare_data "$loose_data of $flop_count spare flops with D off a tie-low cell of their cluster"

# Chains of the spare flops, from the scan chain walk above: core_clk spares on chains 0 to 6,
# the reg_clk pair on chain 7
set unchained 0
foreach {number role inst} $spare_flops {
  set chains [expr {[dict exists $flop_chains $inst] ? [dict get $flop_chains $inst] : {}}]
  set allowed [expr {[string match reg_* $role] ? {7} : {0 1 2 3 4 5 6}}]
  if {[llength $chains] != 1 || [lindex $chains 0] ni $allowed} {
    incr unchained
    if {$unchained <= 5} { puts "  [$inst getName] is on chains {$chains}, expected one of {$allowed}" }
  }
}
result [expr {$flop_count && $unchained == 0}] spare_scan "$unchained of $flop_count spare flops off a chain of their clock"

# Signal layers
lassign $signal_layers lowest highest
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set flow_layers {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  lappend flow_layers [expr {[dict exists $config $key] ? [dict get $config $key] : "unset"}]
}
result [expr {$flow_layers eq $signal_layers}] routing_setting "flow routes signals on [join $flow_layers { to }], planned $lowest to $highest"
set high_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} { incr high_signal }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    if {[[$decoder getLayer] getRoutingLevel] > $high_level} { incr high_signal }
  }
}
result [expr {$high_signal == 0}] signal_layers "$high_signal signal pin shapes outside $lowest to $highest or wire shapes above $highest"

# No shape on the chip's layers
set forbidden 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$box eq "NULL"} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL" && ([[$via getTopLayer] getName] in $forbidden_layers)} { incr forbidden }
      } elseif {[[$box getTechLayer] getName] in $forbidden_layers} {
        incr forbidden
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $forbidden_layers} { incr forbidden }
    }
  }
}
# initialize_floorplan covers the notch with obstructions on every layer; those lie outside the die
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set in_notch [expr {[um [$box xMax]] <= $notch_x && [um [$box yMax]] <= $notch_y}]
  if {[[$box getTechLayer] getName] in $forbidden_layers && !$in_notch} { incr forbidden }
}
result [expr {$forbidden == 0}] forbidden_layers "$forbidden shapes on $forbidden_layers"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
