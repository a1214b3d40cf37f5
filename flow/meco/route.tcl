# Metal-only revision: the spare patch on the base's final database, in wires and vias alone
#
# Runs through ORFS's "run" target: MECO_BASE (base database in RESULTS_DIR), MECO_PATCH (from
# flow/meco/spare_patch.py), MECO_OUTPUT. No cell is added, moved or resized, and nothing repairs,
# fills or inserts diodes: a miss here is mended in the patch's choice of spares.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {MECO_BASE MECO_PATCH MECO_OUTPUT} {
  if {![info exists ::env($name)]} { error "MECO: $name is not set." }
}
load_design $::env(MECO_BASE) 5_route.sdc
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

source $::env(WDB_ROOT)/flow/global_route.tcl
global_route -start_incremental

# Patch commands
# Spare gates and their tie nets are dont_touch, which the database enforces on every connection,
# so it is lifted around each change and set again.
set ::meco_touched [dict create]
proc ::wdb_meco_db_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc ::wdb_meco_find {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} { set found [$block find$kind [::wdb_meco_db_name $name]] }
  if {$found eq "NULL"} { error "MECO: no $kind $name in the base database." }
  return $found
}

proc ::wdb_meco_touch {net} {
  if {$net ne "NULL"} { dict set ::meco_touched [$net getName] 1 }
}

proc ::wdb_meco_connect {inst_name pin kind net_name} {
  set block [ord::get_db_block]
  set inst [::wdb_meco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "MECO: $inst_name has no pin $pin." }
  if {$kind eq "new"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  } else {
    set net [::wdb_meco_find Net $net_name]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    ::wdb_meco_touch $old
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  ::wdb_meco_touch $net
}

source $::env(MECO_PATCH)

# Nothing may have moved or changed master
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  error "MECO: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $before]}] added."
}

# Touched nets lose their wires and are routed again
set rerouted 0
dict for {name value} $::meco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "MECO nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_meco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_meco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna misses take a spare diode of the cluster nearest the gate, in at most two more rounds
proc ::wdb_meco_free_diode {x y} {
  set best NULL
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_cluster*_diode* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "MECO: no spare diode is left." }
  return $best
}

set antenna_report $::env(REPORTS_DIR)/meco_antennas.log
set rounds 0
while {[check_antennas -report_file $antenna_report]} {
  if {$rounds == 2} {
    orfs_write_db $::env(RESULTS_DIR)/[file rootname $::env(MECO_OUTPUT)]-failed.odb
    error "MECO: antenna violations remain after $rounds rounds of spare diodes."
  }
  set pins [dict create]
  set net ""
  foreach line [split [read [set file [open $antenna_report]]] "\n"] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> net]} continue
    if {$net ne "" && [regexp {^\s*Pin:\s*(\S+)/\S+} $line -> inst]} { dict set pins $net $inst }
  }
  close $file
  if {![dict size $pins]} { error "MECO: antenna violations, but no net read from $antenna_report." }
  global_route -start_incremental
  dict for {net_name inst_name} $pins {
    set box [[::wdb_meco_find Inst $inst_name] getBBox]
    set diode [::wdb_meco_free_diode [$box xMin] [$box yMin]]
    puts "MECO antenna: [$diode getName] on $net_name beside $inst_name"
    ::wdb_meco_connect [$diode getName] A base $net_name
    set wire [[::wdb_meco_find Net $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  incr rounds
}
puts "MECO antenna rounds with spare diodes: $rounds"
puts "MECO nets touched: [dict size $::meco_touched]"
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $::env(MECO_OUTPUT)]-failed.odb
  error "MECO: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(MECO_OUTPUT)

# New paths at both corners, on extracted wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -through [get_nets meco_*] -path_delay max -group_path_count 8 -format end
report_checks -through [get_nets meco_*] -path_delay min -group_path_count 8 -format end
report_checks -through [get_nets meco_*] -path_delay min -fields {slew cap} -digits 3
