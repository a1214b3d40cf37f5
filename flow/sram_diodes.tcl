# Antenna diodes at the SRAMs' signal pins
#
# OpenROAD's view of an SRAM holds its pins' gate and diffusion areas, but check_antennas does not
# count the wire inside the macro, up to 35% of the kit's cumulative limit of 200 on an input pin
# (ANTENNAMAXAREACAR of 70.2 in the SRAMs' LEFs), and passes such nets while the GDS breaks the rule.
# A diode counts only from the metal that joins it, so one diode stands beside each SRAM input pin
# and beside each gate input that an SRAM output drives, where the short wire to it can stay on
# Metal1 and Metal2. Pins tied to a constant are driven
# by the diffusion of their tie cell beside them (flow/sram_ties.tcl) and get no diode.
#
# ::wdb_sram_diodes adds a diode where a pin has none of its net within wdb_sram_diode_reach, places
# it on the free side of the pin, connects its supply pins and returns the new instances, which the
# caller legalizes. It is called before global routing
# (flow/pre_global_route.tcl) and again in each round of the routed-layout repair (flow/route_eco.tcl),
# whose buffers can move a pin to a new net.

# A diode whose centre lies within this distance (um, in x plus y) of a pin counts as beside it: 30 um
# of Metal2 is a ratio of about 30 on the smallest SRAM input gate (0.2 um2), and legalization moved
# diodes up to 29 um from crowded pins in a trial on the placed layout.
set ::wdb_sram_diode_reach 30.0

proc ::wdb_sram_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { lappend targets [list $iterm $inst] }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          set master [[$other getInst] getMaster]
          if {[$other isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend targets [list $other $inst]
          }
        }
      }
    }
  }
  return $targets
}

# The free spot for the diode of an SRAM pin at x on the given edge of the SRAM: on the first row
# beyond the keep-out whose sites there hold no fixed or firm cell nor a diode placed in this call,
# else the next row out, so that the diode's input (Metal1 from 0.38 to 1.05 um in the cell) lies
# under the pin's Metal2 track. Returns {x y orientation}, the row's orientation, or an empty list.
proc ::wdb_sram_diode_spot {block rows sram x edge taken} {
  set box [$sram getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round(1.44 * $dbu)}]
  set candidates {}
  foreach row $rows {
    set rbox [$row getBBox]
    if {$x - $width < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
    if {$edge eq "top" && [$rbox yMin] >= [$box yMax]} {
      lappend candidates [list [expr {[$rbox yMin] - [$box yMax]}] $row]
    } elseif {$edge eq "bottom" && [$rbox yMax] <= [$box yMin]} {
      lappend candidates [list [expr {[$box yMin] - [$rbox yMax]}] $row]
    }
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 3] {
    set row [lindex $candidate 1]
    set rbox [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [expr {[$rbox xMin] + round(($x - round(0.7 * $dbu) - [$rbox xMin]) / double($site)) * $site}]
    if {$x0 < [$rbox xMin] || $x0 + $width > [$rbox xMax]} continue
    set free 1
    foreach other $taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 < $x0 + $width && $x0 < $ox1 && $oy0 < [$rbox yMax] && [$rbox yMin] < $oy1} { set free 0; break }
    }
    if {$free} { return [list $x0 [$rbox yMin] [$row getOrient]] }
  }
  return {}
}

# exact: 1 before global routing, where the diode of an SRAM pin takes its spot under the pin as a
# FIRM cell and detailed placement moves the logic out of it; 0 on a routed layout, where only new
# cells may move and the diode is put at the pin's row for legalization.
proc ::wdb_sram_diodes {{exact 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "SRAM diodes: no master sg13g2_antennanp." }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::wdb_sram_diode_reach * $dbu)}]
  set rows [$block getRows]
  set row_height [[lindex $rows 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  source $::env(WDB_ROOT)/flow/floorplan_plan.tcl
  set keepout [expr {round($macro_keepout * $dbu)}]
  # Cells that detailed placement does not move
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added {}
  set protected 0
  set exact_count 0
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^sram_diode_([0-9]+)$} [$inst getName] -> index] && $index >= $next} { set next [expr {$index + 1}] }
  }
  foreach target [::wdb_sram_diode_targets $block] {
    lassign $target iterm sram
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "SRAM diodes: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]." }
    set beside 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
      set box [$inst getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($dx - $x) + abs($dy - $y) <= $reach} { set beside 1 }
    }
    if {$beside} { incr protected; continue }
    set status PLACED
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$sram getBBox]
      set edge [expr {abs($y - [$box yMin]) <= abs($y - [$box yMax]) ? "bottom" : "top"}]
      set spot [expr {$exact ? [::wdb_sram_diode_spot $block $rows $sram $x $edge $taken] : {}}]
      if {[llength $spot]} {
        lassign $spot dx dy orient
        set status FIRM
        lappend taken [list $dx $dy [expr {$dx + round(1.44 * $dbu)}] [expr {$dy + $row_height}]]
        incr exact_count
      } else {
        # The row beyond the SRAM's keep-out on the side of the pin, for legalization
        set dx [expr {$x - round(0.72 * $dbu)}]
        set dy [expr {$edge eq "bottom" ? [$box yMin] - $keepout - $row_height : [$box yMax] + $keepout}]
      }
    } else {
      lassign [[$iterm getInst] getLocation] dx dy
    }
    set diode [odb::dbInst_create $block $master sram_diode_$next]
    incr next
    # A FIRM cell keeps the orientation given here, so it takes its row's, which puts its supply
    # pins on the row's rails
    if {$status eq "FIRM"} { $diode setOrient $orient }
    $diode setLocation $dx $dy
    $diode setPlacementStatus $status
    [$diode findITerm A] connect $net
    lappend added $diode
  }
  # The diode is not set dont_touch, since a repair could then buffer no net that it is on
  # (RSZ-3006); Liberty marks it dont_use and dont_touch, so no repair resizes or removes it.
  global_connect
  puts "SRAM diodes: [llength $added] added, $exact_count of them FIRM under their SRAM pins,\
    $protected pins with a diode beside them already"
  return $added
}
