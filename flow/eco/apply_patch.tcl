# Functional ECO on the signed-off base layout: the patch of flow/eco/cone_patch.py is applied,
# the new cells are placed in the free rows next to the logic they join, the new registers are
# hung on existing clock leaves and stitched into existing scan chains, and the nets whose pins
# changed are routed again. Every base cell that the patch does not remove keeps its place.
# Runs through ORFS's "run" target: ECO_BASE (base database in RESULTS_DIR), ECO_PATCH, ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_BASE ECO_PATCH ECO_OUTPUT} {
  if {![info exists ::env($name)]} { error "ECO: $name is not set." }
}
load_design $::env(ECO_BASE) 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers

# Every net that the patch creates or changes is routed again at the end
source $::env(WDB_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Base cells and places, for the count of what the patch moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Patch commands
set ::eco_cells {}
set ::eco_registers {}
set ::eco_nets [dict create]
set ::eco_picks {}
set ::eco_clocks {}
set ::eco_removed 0

# Names from the netlists: the database escapes the brackets of every name but a port's bit
proc ::wdb_eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc ::wdb_eco_find {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} { set found [$block find$kind [::wdb_eco_db_name $name]] }
  return $found
}

proc wdb_eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    set net_name [::wdb_eco_db_name $name]
    if {[::wdb_eco_find Net $name] ne "NULL"} { set net_name eco_$net_name }
    dict set ::eco_nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  return [dict get $::eco_nets $name]
}

# A base net of several equal ones is chosen once the loads are placed
proc wdb_eco_pick {candidates} {
  set net [odb::dbNet_create [ord::get_db_block] eco_pick_[llength $::eco_picks]]
  lappend ::eco_picks [list $net $candidates]
  return $net
}

proc wdb_eco_clock {source} {
  set net [odb::dbNet_create [ord::get_db_block] eco_clock_[llength $::eco_clocks]]
  $net setSigType CLOCK
  lappend ::eco_clocks [list $net $source]
  return $net
}

proc wdb_eco_constant {value} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set count [llength $::eco_cells]
  set inst [odb::dbInst_create $block $master eco_tie_$count]
  lappend ::eco_cells $inst
  set net [odb::dbNet_create $block eco_tie_net_$count]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

proc wdb_eco_find_net {net} {
  if {[string match *_p_odb__dbNet $net]} { return $net }
  set found [::wdb_eco_find Net $net]
  if {$found eq "NULL"} { error "ECO: the base has no net $net." }
  return $found
}

proc wdb_eco_connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin." }
    $iterm connect [wdb_eco_find_net $net]
  }
}

proc wdb_eco_cell {name master pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [::wdb_eco_db_name eco_$name]]
  if {$inst eq "NULL"} { error "ECO: cannot create $name ($master)." }
  wdb_eco_connect $inst $pins
  lappend ::eco_cells $inst
}

# New registers take the scan twin of their cell, as the flow's scan replacement does
proc wdb_eco_register {name master pins} {
  set scan_master [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $scan_master] [::wdb_eco_db_name $name]]
  if {$inst eq "NULL"} { error "ECO: cannot create $name ($scan_master)." }
  wdb_eco_connect $inst $pins
  lappend ::eco_cells $inst
  lappend ::eco_registers $inst
}

set ::eco_touched [dict create]
proc ::wdb_eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

proc wdb_eco_rewire {name pin net} {
  set inst [::wdb_eco_find Inst $name]
  if {$inst eq "NULL"} { error "ECO: the base has no instance $name." }
  set iterm [$inst findITerm $pin]
  ::wdb_eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [wdb_eco_find_net $net]
  ::wdb_eco_touch [$iterm getNet]
}

proc wdb_eco_port {name net} {
  error "ECO: the patch changes output $name; output changes are not handled."
}

# A removed register leaves its scan chain joined round it
proc wdb_eco_remove {name} {
  set inst [::wdb_eco_find Inst $name]
  if {$inst eq "NULL"} { error "ECO: the base has no instance $name." }
  set scan_in [$inst findITerm SCD]
  set output [$inst findITerm Q]
  if {$scan_in ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set chain [$scan_in getNet]
    ::wdb_eco_touch $chain
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
          error "ECO: $name is removed but still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
        }
        $iterm disconnect
        $iterm connect $chain
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
      ::wdb_eco_touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  incr ::eco_removed
}

source $::env(ECO_PATCH)
puts "ECO patch: [llength $::eco_cells] cells added, [llength $::eco_registers] of them registers;\
  $::eco_removed base cells removed; $wdb_eco_changed_inputs inputs changed"

# Supplies of the new cells
set power [$block findNet VDD]
set ground [$block findNet VSS]
foreach inst $::eco_cells {
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
}

# Places
# Each new cell starts at the mean place of the placed pins on its nets, in a few passes so that
# cells joined only to other new cells follow them. The clock, the scan chain and picked nets do not pull.
proc ::wdb_eco_pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { return "" }
  return [lrange [$iterm getAvgXY] 1 2]
}
set pulling_nets {}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match eco_pick_* [$net getName]]} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    dict set pulling_nets [$net getName] $net
  }
}
set places [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $::eco_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $pulling_nets [$net getName]]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[dict exists $places [[$other getInst] getName]]} {
          lassign [dict get $places [[$other getInst] getName]] x y
        } else {
          set place [::wdb_eco_pin_place $other]
          if {$place eq ""} continue
          lassign $place x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $::eco_cells {
  if {![dict exists $places [$inst getName]]} { error "ECO: no place found for [$inst getName]." }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only new cells move in legalization
foreach inst [$block getInsts] {
  if {$inst ni $::eco_cells && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

proc ::wdb_eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::wdb_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc ::wdb_eco_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc ::wdb_eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
# Fanout limit of the library, with one load to spare
set fanout_limit 7

# Picked nets: of the equal base nets, the one with a free load nearest to the new loads
foreach pick $::eco_picks {
  lassign $pick placeholder candidates
  set loads [$placeholder getITerms]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [::wdb_eco_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best ""
  set best_distance ""
  foreach name $candidates {
    # A candidate whose cells the patch removed is gone
    set net [::wdb_eco_find Net $name]
    if {$net eq "NULL"} continue
    if {[::wdb_eco_load_count $net] + [llength $loads] > $fanout_limit} continue
    set driver [::wdb_eco_driver $net]
    set place [expr {$driver eq "" ? $center : [::wdb_eco_center [$driver getInst]]}]
    set distance [::wdb_eco_distance $place $center]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [::wdb_eco_find Net [lindex $candidates 0]]
    if {$best eq "NULL"} { error "ECO: no candidate net of [$placeholder getName] is left." }
    puts "ECO pick [$placeholder getName]: every candidate is at the fanout limit; [$best getName] taken"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $best
  }
  odb::dbNet_destroy $placeholder
}

# Clock leaves
# A new register joins the nearest leaf of its clock with a free load. A leaf belongs to the clock
# port or clock gate that its buffers lead back to. Leaves that clock a spare flop are left out, so
# that the spare keeps the clock wire and arrival that the base was signed off with.
proc ::wdb_eco_clock_source {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [::wdb_eco_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} { return [$inst getName] }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sinks 0
  set spares 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] getMaster] ne "NULL" &&
        [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
      if {[string match spare_* [[$iterm getInst] getName]]} { incr spares }
    }
  }
  if {!$sinks || $spares} continue
  set driver [::wdb_eco_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} continue
  dict lappend leaves [::wdb_eco_clock_source $net] $net
}
set joined {}
foreach clock $::eco_clocks {
  lassign $clock placeholder source
  if {![dict exists $leaves $source]} { error "ECO: no clock leaf leads back to $source." }
  set loads [$placeholder getITerms]
  set center [::wdb_eco_center [[lindex $loads 0] getInst]]
  set best ""
  foreach net [dict get $leaves $source] {
    if {[::wdb_eco_load_count $net] + [llength $loads] > $fanout_limit} continue
    set distance [::wdb_eco_distance [::wdb_eco_center [[::wdb_eco_driver $net] getInst]] $center]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "ECO: no leaf of $source has a free load." }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $best
    lappend joined "[[$iterm getInst] getName] on [$best getName] ([format %.0f [expr {$best_distance / 1000.0}]] um)"
  }
  odb::dbNet_destroy $placeholder
}
foreach line $joined { puts "ECO clock: $line" }

# Scan chains
# Each new register goes into a chain of its clock, after the nearest register within 300 um whose
# output feeds the next scan input directly, and takes the scan enable of the nearest register whose
# enable net has a free load. The enable is searched at any distance, because on R9's layout the
# enable nets within 300 um of the register file had three free loads for four new registers.
# A spare flop is never the register before or after a new one, so that its scan input and output
# keep their nets.
proc ::wdb_eco_clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [::wdb_eco_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set scan_registers {}
foreach other [$block getInsts] {
  if {[string match sg13g2_sdf* [[$other getMaster] getName]] && $other ni $::eco_registers} { lappend scan_registers $other }
}
foreach inst $::eco_registers {
  set center [::wdb_eco_center $inst]
  set root [::wdb_eco_clock_root [[$inst findITerm CLK] getNet]]
  set best ""
  set best_enable ""
  foreach other $scan_registers {
    if {$other eq $inst} continue
    set distance [::wdb_eco_distance [::wdb_eco_center $other] $center]
    set enable [[$other findITerm SCE] getNet]
    if {[::wdb_eco_load_count $enable] < $fanout_limit && ($best_enable eq "" || $distance < [lindex $best_enable 1])} {
      set best_enable [list $enable $distance]
    }
    if {$distance > 300000 || [string match spare_* [$other getName]]} continue
    if {$best ne "" && $distance >= [lindex $best 1]} continue
    set output [[$other findITerm Q] getNet]
    if {$output eq "NULL" || [::wdb_eco_clock_root [[$other findITerm CLK] getNet]] ne $root} continue
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" && ![string match spare_* [[$iterm getInst] getName]]} {
        set best [list $iterm $distance $other]
      }
    }
  }
  if {$best eq ""} { error "ECO: no scan register of $root near [$inst getName]." }
  if {$best_enable eq ""} { error "ECO: no scan enable with a free load near [$inst getName]." }
  lassign $best next distance previous
  set chain_net [$next getNet]
  ::wdb_eco_touch $chain_net
  $next disconnect
  [$inst findITerm SCD] connect $chain_net
  $next connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [lindex $best_enable 0]
  lappend scan_registers $inst
  puts "ECO scan: [$inst getName] after [$previous getName], before [[$next getInst] getName],\
    enable [[lindex $best_enable 0] getName] ([format %.0f [expr {[lindex $best_enable 1] / 1000.0}]] um)"
}

# What the patch changed, as sign-off's [frozen] check counts it
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
  }
}
puts "ECO disturbance after the patch: $added added, $moved moved, $resized resized, $::eco_removed removed"

# Routing of the nets whose pins were added or changed
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] { ::wdb_eco_touch [$iterm getNet] }
}
set rerouted 0
dict for {name value} $::eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "ECO nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_patch.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_patch_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)]-failed.odb
  error "ECO: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
